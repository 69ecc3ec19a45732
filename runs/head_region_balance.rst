Head clock regions on routed lengths (run head-21, stopped)
===========================================================

On the routed head of run head-20 the registers of the band region, between
SRAM 0 and SRAMs 1 and 2, were clocked about 1.2 ns after those of the north
and south regions at the slow corner (0.85 ns at the fast one), while on
the tree stage's placement estimates every register of the head was clocked
between 2.36 and 3.06 ns. The
own stagger check shows it in shift mode, where every register of a head is
on one clock (latest arrival at head0's registers by band of the core, in
the flat shift-mode session of runs head-20 and top-11 at the slow corner):

======================= ============= ============= =============
core y (um)             registers     median (ns)   latest (ns)
======================= ============= ============= =============
0 to 900 (south)        4,858         5.36          6.01
900 to 1,200 (band)     540           6.61          6.78
1,200 to 1,886 (north)  3,013         5.50          6.73
======================= ============= ============= =============

Cause
-----

The tree builder balances the three region trees on straight-line wire
estimates. The band region's root is fed from the ``clk`` pin on the north
edge, and its nets reach the channel round SRAM 0 through the side
channels, so the routed wires are much longer than the estimates. One
branch of the band tree alone took 0.61 ns of wire delay on the routed head
(``clkbuf_regs_1_clk`` to ``clkbuf_0_clkregion_band_net_regs``). The same
1.2 ns appears in sign-off as the head's setup miss between the regions
(launch at 4.25 ns in the band region, capture at 2.71 ns in the north one)
and as the port registers' distance from the mean clock arrival (1.28 ns).

Change tried
------------

A scratch copy of the flow (not committed) timed the regions on a global
route at the tree stage and put delay cells ahead of the roots of the early
regions. The same copy set a flow slew limit of 0.8 ns in the head's flow
constraints. The run started from the power grid of run head-20:

.. code-block:: text

   Clock tree: north region, 2947 registers, arrival 2.544 to 2.961 ns, median 2.782 ns
   Clock tree: band region, 579 registers, arrival 2.603 to 4.331 ns, median 3.463 ns
   Clock tree: south region, 4888 registers, arrival 2.419 to 2.923 ns, median 2.808 ns
   Clock tree: 1 delay cells ahead of the north region's root
   Clock tree: 1 delay cells ahead of the south region's root
   Clock tree: north region, 2947 registers, arrival 3.285 to 3.702 ns, median 3.519 ns
   Clock tree: band region, 579 registers, arrival 2.598 to 4.111 ns, median 3.320 ns
   Clock tree: south region, 4888 registers, arrival 3.187 to 3.708 ns, median 3.569 ns

The medians came within 0.25 ns, but the band region's own registers still
spread over 1.5 ns. Setup at the routing stage's global route improved from
-1.24 ns (run head-18) to -0.40 ns. The hold repair that follows then
found 1,922 endpoints, most of them at the flops' ``SCE`` pins behind
``scan_en``, whose paths the flow left free, and its buffers filled the
routing (``GRT-0232 Routing congestion too high``). A second try held
``scan_en`` and ``test_mode`` out of the flow's hold repair, since sign-off
fixes both by case analysis in every mode. It still found 1,689 endpoints
(worst -0.43 ns at the band SRAMs' write data) and was stopped, because the
hold repair had not finished in 40 minutes and was not converging.

=================================== =========== ===========
figure                              head-18     head-21
=================================== =========== ===========
region medians at the tree stage    not timed   within 0.25 ns
band region spread (ns)             not timed   1.51
setup at the routing global route   -1.24       -0.40
hold endpoints before repair        not listed  1,922 / 1,689
result                              routed      stopped
=================================== =========== ===========

What is open
------------

The band region needs a balanced tree of its own, not only a delay ahead
of the other regions: its late registers are the SRAMs' read registers,
which also set the late edge of each head's window in the shift stagger.
The hold endpoints at the band SRAMs' inputs follow from the same spread.
Nothing of this run is in the committed flow, and the head is signed off
on run head-20.
