# ssv_top, functional mode

set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc

# The test controls are static in the functional modes. With test_mode low
# every domain selector passes core_clk and the register port takes reg_clk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Case analysis already blocks the test side of each mode selector, but
# check_setup still counts tck at every register behind a selector whose
# test input is driven through a cell. Disabling the unused arcs states the
# same selection to it.
set_disable_timing -from A1 -to X [get_cells {u_test_clocks.g_domain*.u_mode_select.u_mux u_test_clocks.u_reg_select.u_mux}]

source $constraints/conditions.sdc
source $constraints/ports.sdc
source $constraints/budgets.sdc
source $constraints/crossings.sdc

# Scan data from the heads. Each head chain now ends in a lockup latch that
# the head's timing view shows as launching on the falling edge, and the
# heads' scan outputs drive only the scan data inputs of the top's chain
# flops (the chain check traces every chain). With scan_en held low these
# flops load their functional input, but the kit's scan flops keep the
# setup check on the scan data input whatever the scan enable is, so the
# half-cycle path showed as a miss of -0.85 ns on run top-18. Shift times it.
# Paths into the register port's flops keep the crossing's bound to reg_clk.
set_false_path -setup -through [get_pins u_head*/scan_out*] -to [get_clocks core_clk]
