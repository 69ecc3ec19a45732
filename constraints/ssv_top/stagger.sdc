# Staggered copies of tck in scan shift

# Each domain's copy is named at the output of its test selector, which
# passes the delay chain's tap while scan_en is high. The copies keep tck as
# their master, so crossings between domains are timed with the stagger in
# the clock latency. Steps: head0 0, head1 1, top 2, head2 3, head3 4.
set selectors {u_test_clocks.g_domain\[%d\].u_test_select.u_mux/X}
foreach {step domain} {0 shift_head0 1 shift_head1 2 shift_top 3 shift_head2 4 shift_head3} {
  create_generated_clock -name $domain -combinational -source [get_ports tck] \
    [get_pins [format $selectors $step]]
}

# The timer carries a master past its generated clocks, so tck itself is
# stopped at the mode selectors that follow, and each domain and the
# register port then have their own copy only.
set_sense -type clock -stop_propagation -clocks [get_clocks tck] \
  [get_pins {u_test_clocks.g_domain*.u_mode_select.u_mux/A1 u_test_clocks.u_reg_select.u_mux/A1}]
