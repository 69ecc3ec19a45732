# ssv_head, functional mode

set constraints [file dirname [file normalize [info script]]]

set clock_period 8.51
source $constraints/clock.sdc

# The test controls are static in the functional modes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The views are written from the flow's constraints, which leave the clock
# pin undriven, since a timing model counts that driver into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]

source $constraints/ports.sdc
source $constraints/budgets.sdc
