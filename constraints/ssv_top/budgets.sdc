# Functional port budgets

set core [at_mean_arrival core_clk]

# Display-list link
set_input_delay {*}$core -max 3.8 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 3.8 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# Pixel taps
foreach head {0 1 2 3} {
  set_input_delay {*}$core -max 3.4 $tap_inputs($head)
  set_input_delay {*}$core -min 0.0 $tap_inputs($head)
}

# Alarms
set_output_delay {*}$core -max 4.6 $alarm_outputs
set_output_delay {*}$core -min 0.0 $alarm_outputs

# Register port
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 20.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 20.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# TAP and scan pins
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 10.0 [concat $tap_controller_inputs $scan_inputs $test_inputs]
set_input_delay {*}$test -min 0.0 [concat $tap_controller_inputs $scan_inputs $test_inputs]
set_output_delay {*}$test -max 10.0 [concat $tap_controller_outputs $scan_outputs]
set_output_delay {*}$test -min 0.0 [concat $tap_controller_outputs $scan_outputs]

# Resets
# Each reset pin is asynchronous. It gets a zero delay on its own clock so
# that every input is clocked, and its bound is set with the crossings.
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$register 0.0 [get_ports reg_rst_n]
set_input_delay {*}$test 0.0 [get_ports trst_n]
