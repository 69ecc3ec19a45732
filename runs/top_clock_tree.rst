Top clock tree: the stagger and the lockup latches
==================================================

The top's clock tree has not been built yet. Five attempts on the placed
top with stitched chains failed, each in a scratch copy of the build folder.

The first stopped in the tree builder, because the stagger's delay cells are
dont_touch and sit on ``tck``'s net:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_test_clocks.g_step\[1\].u_chain.g_cell\[0\].u_delay

The stage now releases them for the tree builder, as the supply connection
already did. The second and third built a tree, but the builder traced
``tck`` through the four delay chains and both selectors of every domain
and balanced the domains against the stagger. It strung up to 200
``buf_16`` delay buffers on one path:

.. code-block:: text

     1    0.03    0.03    0.12    5.14 v delaybuf_977_core_clk/X (sg13g2_buf_16)
     ...
   12.94   51.17 latency
          38.23 skew
   [ERROR RSZ-0060] Max buffer count reached.

The stage now starts the trees below the selectors, at the outputs of the
mode selectors and the register port's selector, and at ``tck``
(``-clk_nets``). The fourth run inserted no more than 21 delay buffers on
any clock, and the register port's clock came out at 0.59 to 0.69 ns, but
``core_clk`` still read 0.85 to 16.05 ns at the head-side lockup latches,
and hold repair again ran out of buffers after 2,693:

.. code-block:: text

   0.85         network latency g_head_reset[0].u_head_reset.first_stage$_DFF_PN0_/CLK
          16.05 network latency scan_top_lockup_10/GATE_N

Those latches take head 0's clock, whose selector sits in the middle of the
strip, 2.1 mm from the latches at the head's west end, and the same net
feeds the head's clock pin and the head's reset synchronizer. Legalization
after the tree moved some cell by 981 um. The stitching had placed the
lockup latches and their tie cells on the head's pins, inside its outline,
so it now places them just north of the head's keep-out. A fifth run with
that change gave the same figures (981 um, 16.05 ns), so the latch
placement was not the cause, and why that clock reads 16 ns was not found.
A report of the path from one of those latches did not finish in eight
minutes and was stopped.

=================================== ======= ========== ========== ==========
figure                              run 1   run 2      run 3      run 4
=================================== ======= ========== ========== ==========
tree built                          no      yes        yes        yes
trees from                          ports   ports      ports      selectors
delay buffers on one clock          ---     over 200   over 200   21
``core_clk`` latency (ns)           ---     12.9-51.2  27.3-50.4  0.85-16.05
hold buffers when repair stopped    ---     ---        3,136      2,693
=================================== ======= ========== ========== ==========

Run 2 read both corners without dummy loads, like the head's first tree.
Runs 3 and 4 read the slow corner alone and kept buffers off the macros.

Not done at the top: the clock tree, hold repair, routing and the GDS.
