# ssv_top, scan capture

set constraints [file dirname [file normalize [info script]]]

source $constraints/test_clocks.sdc

# The tester holds test_mode high and scan_en low through capture, so every
# domain and the register port run on tck without stagger, and the reset
# synchronizers pass their pins straight through.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/conditions.sdc
source $constraints/ports.sdc

# Every port under the tester
set test [at_mean_arrival tck]
set inputs [concat $link_inputs $tap_inputs(0) $tap_inputs(1) $tap_inputs(2) $tap_inputs(3) \
  $register_inputs $clock_inputs $reset_inputs $tap_controller_inputs $test_inputs $scan_inputs]
set outputs [concat $link_outputs $alarm_outputs $register_outputs $tap_controller_outputs $scan_outputs]
set_input_delay {*}$test -max 10.0 $inputs
set_input_delay {*}$test -min 0.0 $inputs
set_output_delay {*}$test -max 10.0 $outputs
set_output_delay {*}$test -min 0.0 $outputs
