# ssv_top, scan shift

set constraints [file dirname [file normalize [info script]]]

source $constraints/test_clocks.sdc

# The tester holds test_mode and scan_en high through shift, so each domain
# selector passes its staggered copy of tck.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/stagger.sdc

# The tester holds every reset released while the chains shift. The
# synchronizers pass their pins in test mode, so a reset would clear the
# chains, and its removal checks across the stagger would be false.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n trst_n}]

source $constraints/conditions.sdc
source $constraints/ports.sdc

# Every port under the tester
# Functional ports count from the domain that they meet, and the TAP and
# scan pins from the test pin, since each scan port meets its chain through
# a lockup latch on the undelayed tck.
set top [at_mean_arrival shift_top]
set top_inputs [concat $link_inputs $register_inputs]
set top_outputs [concat $link_outputs $alarm_outputs $register_outputs]
set_input_delay {*}$top -max 10.0 $top_inputs
set_input_delay {*}$top -min 0.0 $top_inputs
set_output_delay {*}$top -max 10.0 $top_outputs
set_output_delay {*}$top -min 0.0 $top_outputs

foreach head {0 1 2 3} {
  set domain [at_mean_arrival shift_head$head]
  set_input_delay {*}$domain -max 10.0 $tap_inputs($head)
  set_input_delay {*}$domain -min 0.0 $tap_inputs($head)
}

set test [at_mean_arrival tck]
set test_pins [concat $clock_inputs $reset_inputs $tap_controller_inputs $test_inputs $scan_inputs]
set_input_delay {*}$test -max 10.0 $test_pins
set_input_delay {*}$test -min 0.0 $test_pins
set_output_delay {*}$test -max 10.0 [concat $tap_controller_outputs $scan_outputs]
set_output_delay {*}$test -min 0.0 [concat $tap_controller_outputs $scan_outputs]

# Partition pins
set partition_pins {}
foreach name {band_restart prim_valid prim_data* prim_end cfg_req cfg_write cfg_addr* cfg_wdata*
  bist_hold bist_mode bist_req bist_write bist_addr* bist_data bist_check bist_clear
  band_req band_index* band_hold prim_ready cfg_ack cfg_rdata*
  alarm_valid alarm_kind* alarm_info* bist_idle bist_fail*} {
  lappend partition_pins u_head*/$name
}

# In shift every flop on both sides of a functional partition pin takes its
# scan input, so nothing that these pins carry is captured. Their hold checks
# are dropped, since the stagger between the top and each head would show on
# them as misses of up to two steps. Setup holds across the stagger and stays
# timed.
set_false_path -hold -through [get_pins $partition_pins]

# TAP to core
# The TAP rests in Run-Test/Idle while the chains shift, so its registers
# hold their values and the MBIST request does not change. The top's copy of
# tck runs two steps behind the TAP's, which would show as a hold miss on
# the request's synchronizer.
set tap_registers [all_registers -clock tck -edge_triggered]
set_false_path -hold -from $tap_registers -to [get_clocks shift_top]
