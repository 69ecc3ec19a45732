# ssv_head, implementation flow

# Functional budgets with test_mode and scan_en left free, so that the scan
# paths are timed on the core clock and get their hold repair in the flow.
# Sign-off holds both by case analysis in each mode.
set constraints [file dirname [file normalize [info script]]]

set clock_period 8.51
source $constraints/clock.sdc
source $constraints/ports.sdc
source $constraints/budgets.sdc
