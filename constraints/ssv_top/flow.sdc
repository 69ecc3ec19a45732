# ssv_top, implementation flow

# Functional budgets and crossings with test_mode and scan_en left free, so
# that the scan paths are timed and get their hold repair in the flow.
# Sign-off holds both by case analysis in each mode.
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc

# The flow times the test side of each selector undelayed, as in capture.
# The shift stagger is timed at sign-off, where the crossings between
# domains hold through their lockup latches.
set_disable_timing -from A1 -to X [get_cells u_test_clocks.g_domain*.u_test_select.u_mux]

# Behind its mode selector a domain runs on core_clk or on tck, and the
# register port on reg_clk or on tck, never on both at once.
set_clock_groups -logically_exclusive -group {core_clk reg_clk} -group tck

source $constraints/conditions.sdc
source $constraints/ports.sdc
source $constraints/budgets.sdc
source $constraints/crossings.sdc

# The heads' scan outputs leave each chain's lockup latch, which opens on
# the falling edge of the head's clock, and carry data only in shift, where
# sign-off times them at the test clock's period. At the core clock the flow
# timed them as half-cycle paths into the top's chain flops (-0.89 ns after
# the tree on run top-18, the top's worst path), so only their hold is kept.
set_false_path -setup -through [get_pins u_head*/scan_out*]

# The flow's own slew limit, under Liberty's 2.5 ns: with the routed
# lengths sign-off's extraction gave long nets more capacitance than the
# flow's estimates, and nets left at 1 to 3 ns of slew by the repairs (the
# scan inputs of the register port's flops behind the scan-in lockup
# latches among them) came out up to 3.4 ns. Repair buffers them earlier.
set_max_transition 0.8 [current_design]
