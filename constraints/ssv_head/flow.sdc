# ssv_head, implementation flow

# Functional budgets with test_mode and scan_en left free, so that the scan
# paths are timed on the core clock and get their hold repair in the flow.
# Sign-off holds both by case analysis in each mode.
set constraints [file dirname [file normalize [info script]]]

set clock_period 8.51
source $constraints/clock.sdc
source $constraints/ports.sdc
source $constraints/budgets.sdc

# The flow's own slew limit, under Liberty's 2.5 ns. On the routed head of
# run head-20 the repairs had left long nets at 1.1 to 1.7 ns of slew on
# small drivers, and with the capacitance of sign-off's extraction those
# paths came out about 1.5 ns slower than the flow's estimates. Repair
# buffers them earlier. It starts at the clock tree, since at placement the
# timing-driven placer's repairs under it added 545 buffers in its second
# pass (30 without), 463 nets then crossed SRAM 0 (361 without) and the
# global route of run head-24 overflowed.
if {![info exists ::flow_stage] || $::flow_stage ne "place"} {
    set_max_transition 0.8 [current_design]
}

# Hold from the test pins is left to sign-off, which holds both by case
# analysis in every mode. With the clock's latency against the pins' budget,
# the flow's hold repair strung delay cells in front of about 1,900 scan
# enable pins.
set_false_path -hold -from [get_ports {scan_en test_mode}]
