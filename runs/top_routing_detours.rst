Top routing detours (run top-24's routing stage, by hand)
=========================================================

Run top-24 (record Build of commit 2d6fa30 for release 1.1) failed the
top's ``slack``, ``clocks`` and ``electrical`` checks on a few nets that the
routing stage's global route had sent on detours of several millimetres,
two clock nets of the core clock among them. This record finds the cause
and the change that removes it (commit 83fa4b3).

How it was run
--------------

OpenROAD sessions by hand on run top-24's tree-stage database
(``build/top/cts.odb`` of that build), 4 threads, with the routing stage's
global-route settings: Metal2 to Metal5, derating Metal2 0.45, Metal3 0.5,
Metal4 and Metal5 0.15, and Metal2 to Metal4 closed over the display-list
SRAMs. After each global route a scratch script (not in the repository)
summed each clock net's guides and listed the nets with the most guide
length for the half-perimeter of their pins. Only the global route was
run; no detailed route, extraction or timing came from these sessions.

The detours
-----------

In top-24's routed database:

=============================== ============ ============ ==========================================
net                             pins' span   guides       path
=============================== ============ ============ ==========================================
``clknet_3_0_1_top_clk``        298 um       6,840 um     from x = 790 um and 982 um at y = 2013
                                                          to 2119 um, down the west margin
                                                          (x = 72 um) to the south margin and up
                                                          the channel between heads 0 and 1
``clknet_6_14__leaf_top_clk``   1,300 um     6,226 um     down the channel between heads 0 and 1,
                                (routed)     (routed)     up the channel between heads 1 and 2
``clknet_1_0_3_tck``            1,222 um     8,950 um     over the display-list SRAMs through the
                                                          die's north margin (y up to 2354 um)
=============================== ============ ============ ==========================================

The leaf net's driver ``clkbuf_6_14__f_top_clk`` carries 923 fF at fast
and the leaf buffer behind it 1.717 ns, so the registers below it, among
them ``head_prim_data[37]`` and the display-list port registers of
``u_link``, clock about 1.7 ns late. That is top-24's capture removal miss
(-0.478 ns from ``core_rst_n`` through the hold cells to
``head_prim_data[37]``), its 1.970 ns port skew and, with the late SRAM
clocks below ``clknet_3_0_1_top_clk``, its functional setup miss.

The congestion behind them
--------------------------

The initial global route, without extra iterations, left this overflow
(7.2 um global cells):

======== ========== ========== ========
layer    demand     overflow   max
======== ========== ========== ========
Metal2   48,970     532        6 (V)
Metal3   141,836    24         2 (H)
Metal4   26,199     910        4 (V)
Metal5   163,063    58         2 (H)
======== ========== ========== ========

Of the 1,214 congested cells, 708 have no vertical track at all: they lie
over display-list SRAM 1 (x = 885 to 1,670 um, y = 2,152 to 2,343 um), where
26 nets crossed. The horizontal overflow sits in the 150 um channel below
the two display-list SRAMs, at x = 780 to 1,100 um and y = 2,002 to
2,150 um, where the list banks, ``u_link`` and the distributor's head-0
side meet. The router takes those nets out of the channel during its extra
iterations, and with Metal3 derated to half its tracks it found the room
in the margins and the channels between the heads, a few clock nets among
the nets it moved.

Three attempts
--------------

=================================== ========== =========== =========== ====================================
global route                        extra      overflow    wire        longest clock net for its span
                                    iterations left        length
=================================== ========== =========== =========== ====================================
as the stage (by hand, top-24)      50         0           3.40 m      ``clknet_3_0_1_top_clk`` 6,840 um
                                                                       for 298 um
channels and west margin closed     100        4           3.38 m      ``clknet_1_0_2_tck`` 7,042 um for
on every layer                                                         240 um; the leaf net 7,178 um
Metal3 derated 0.3                  5          0           3.19 m      ``tck`` 1,331 um for 425 um (a
                                                                       branching net), no detour
Metal3 and Metal2 derated 0.3       5          0           3.19 m      as above
=================================== ========== =========== =========== ====================================

Closing the paths of the detours does not help: the nets move to other
detours and 4 tracks of overflow stay. The channel is short of tracks, and
with Metal3 derated to 0.3 it has them: 596,234 Metal3 resources against
435,582, of which the route uses 29.8%. Metal2, which was not short, stays
at 0.45. A trial by hand held the clock nets to Metal4 and Metal5
(record Build of commit 2d6fa30 for release 1.1); that moved the detour to
another clock net.

The change
----------

The derating of every stage that routes from the tree on (tree-stage
estimates, routing, ECO, repair and electrical rounds) is one procedure,
``route_adjustments`` in the flow's common script, and Metal3's share is
a level setting, ``route_metal3_adjustment``: 0.5 in the head, whose
stages and results are unchanged, and 0.3 in the top. The placement
stage's estimates keep their own derating. The top's settings say the
global route needed 6 extra iterations with 0.3; it printed 5, and the line
that starts them.

In the build of commit 83fa4b3
------------------------------

The routing stage of the release build (run top-25, record Build of commit 83fa4b3)
started from a tree-stage database byte for byte run top-24's, since the
change does not reach the top's stages before routing:

=================================== ================= =================
routing stage                       run top-24        run top-25
=================================== ================= =================
extra global-route iterations       50                4
global-route wire length            3,402,129 um      3,194,215 um
worst setup at global route         -6.27 ns          -0.86 ns
worst hold at global route          -6.08 ns          -0.09 ns
after detailed route, setup         -8.65 ns          +0.61 ns
after detailed route, hold          -1.35 ns          -0.07 ns
detailed-route violations           0                 0
longest clock net for its span      6,739 um of       ``tck``, 1,331 um
(guides)                            guides for 298 um for 422 um
=================================== ================= =================

The slacks are the routing stage's own, with the flow's constraints and
the tree-stage views of the head, at slow for setup and fast for hold.
The top's hold repair in every mode comes after it, at the ECO stage's
start.

