# ssv_head, scan capture

set constraints [file dirname [file normalize [info script]]]

set clock_period 50.0
source $constraints/clock.sdc

# The tester holds scan_en low and test_mode high through capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The views are written from the flow's constraints, which leave the clock
# pin undriven, since a timing model counts that driver into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]

source $constraints/ports.sdc

# Every port gets the tester's 10 ns, as at the top
set_input_delay {*}$outside -max 10.0 [concat $top_inputs $tap_inputs]
set_input_delay {*}$outside -min 0.0 [concat $top_inputs $tap_inputs]
set_output_delay {*}$outside -max 10.0 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs
