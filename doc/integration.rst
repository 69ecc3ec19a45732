Okra-SSV integration notes
==========================

Okra-SSV reaches the chip as one hard macro, ``ssv_top``. It contains four
placed copies of the head partition ``ssv_head`` (``u_head0`` to
``u_head3``) in a row along its south edge, head0 at the west, and a strip
of top logic along its north edge that holds the two display-list SRAMs.
The ports are defined in the interface specification, and the clocking,
budgets and floorplan are derived in the specification.

Hand-off views
--------------

``make`` builds both levels to GDS, and ``make views`` collects the hand-off
views in ``build/views/ssv_top/`` and ``build/views/ssv_head/``. Each folder
holds the level's GDS, LEF, netlist and SPEF, its Liberty timing model at
each corner and its constraints for each mode.

========= ============================================ ============================================
view      ``ssv_top``                                  ``ssv_head``
========= ============================================ ============================================
GDS       ``ssv_top.gds`` (heads merged in)            ``ssv_head.gds``
LEF       ``ssv_top.lef``                              ``ssv_head.lef``
Liberty   ``ssv_top_slow.lib``, ``ssv_top_typ.lib``,   ``ssv_head_slow.lib``, ``ssv_head_typ.lib``,
          ``ssv_top_fast.lib``                         ``ssv_head_fast.lib``
netlist   ``ssv_top.v``                                ``ssv_head.v``
SPEF      ``ssv_top_slow.spef``, ``ssv_top_typ.spef``, ``ssv_head_slow.spef``, ``ssv_head_typ.spef``,
          ``ssv_top_fast.spef``                        ``ssv_head_fast.spef``
SDC       ``ssv_top_MODE.sdc``, sources in             ``ssv_head_MODE.sdc``, sources in
          ``constraints/``                             ``constraints/``
========= ============================================ ============================================

The netlists leave out the fill cells and carry no supply pins. Each SPEF
comes from OpenROAD's extraction with the platform's rules and covers its
own level; the typical one is the nominal extraction, and the slow and fast
ones carry its capacitance scaled by 1.12 and 0.88, as sign-off scales it.
A flat timing run reads the head's file once for each
instance (``read_spef -path u_head0`` and so on). After a full run the
sign-off command leaves the netlist that it timed and its own parasitics
for each corner in ``build/signoff/ssv_top/layout/final.v`` and
``build/signoff/ssv_top/parasitics/CORNER.spef``, and likewise for the head.

The Liberty files are timing models at 1.08 V and 125 C, 1.2 V and 25 C,
and 1.32 V and -40 C, each written in a session with that corner alone and
that corner's SPEF, with the level's own clock latency and no source
latency. OpenROAD's ``write_timing_model`` leaves the 5% derates out of
the arcs, so ``flow/view_ocv.tcl`` adds to each input's setup, recovery,
hold and removal arcs the difference that the derates make to that input's
slack (in release 1.3, runs head-39 and top-30, up to 0.368 ns at slow and
0.163 ns at fast in the head's 335 arcs, and up to 0.404 ns at slow in the
top's 605). The clock-to-output arcs carry no variation, and
the abstract of the head's tree stage, which serves only the top's layout,
carries none. The top's models are
written with its functional constraints, the head's with the flow's own
constraints, which leave hold from ``scan_en`` and ``test_mode`` to the
modes that hold both by case analysis, so the head's models carry no hold
check on those two pins. The head's LEF blocks Metal1 to
Metal5 over the whole outline and shows the supply straps on TopMetal1. The
top itself is laid out against an abstract written from the head's clock
tree stage (``build/head/abstract``), whose outline, pins and straps are
those of the routed head, and the routed head's views serve sign-off and
hand-off.

Each signal pin of the head's LEF carries the antenna figure of what lies
behind it, taken from the kit's cell LEF as the final database holds it. An
input carries ``ANTENNAGATEAREA``, the sum of the gate areas of the cell
inputs that its net reaches, and an output carries ``ANTENNADIFFAREA``, the
diffusion area of its port buffer. Every pin reaches exactly one logic
cell, so the figures are those of single cells. An antenna diode
(``sg13g2_antennanp``) that the head's antenna repair puts on an input's
net has no gate area, and its diffusion, which protects the net, is left
out of the figure. On the routed head of run head-42 no input reaches a
diode, 167 inputs end on a hold delay cell and 21 of the 82 outputs leave
through a ``sg13g2_buf_4``; the four pins below carry the same figures as
on release 1.3's head (run head-39):

================= =============================================== ================
pin               cell behind it on run head-42                   figure (um2)
================= =============================================== ================
``clk``           clock root, ``sg13g2_buf_16`` input             gate 1.4508
``scan_in[0]``    hold delay cell, ``sg13g2_dlygate4sd3_1`` input gate 0.1092
``alarm_info[0]`` port buffer, ``sg13g2_buf_1`` output            diffusion 0.7086
``scan_out[0]``   port buffer, ``sg13g2_buf_4`` output            diffusion 1.4136
================= =============================================== ================

``cfg_wdata[31:26]`` and ``test_mode`` reach no cell in the head and carry
no figure. ``flow/pin_antennas.py`` writes the figures, reads the LEF back
through OpenROAD's reader and stops on any other pin that it cannot
resolve. The tree stage's abstract carries none, because the head's later
stages still change the cells behind its pins. The top's ECO stage puts the
routed head's figures on its copy of the head's master before it routes
every net again, so its antenna rounds, its later stages and sign-off's
check all count the same figures.

The figures give the gates and drivers behind the pins, not the metal
inside the macro that joins them, and in the layout a driver protects a
gate only from the metal layer that joins the two. Release 1.3's top has
nets across the heads' and SRAMs' edges over the kit's antenna ratio for
that reason (Known defects of release 1.3 in the release notes). The flow
after release 1.3 places an antenna diode (``sg13g2_antennanp``) beside
each head input and each top cell input that a head output drives, and
the same at the pins of every SRAM at both levels (``flow/diodes.tcl``).
Its antenna stage then counts each level's repaired layout in GDS with
the macros' metal and gates, and puts a diode beside each cell input over
the ratio of 200 (``flow/antenna_eco.tcl``). The head's input pins are
counted there with only the head's own metal: a chip's or a top's wire to
a head input adds to the ratio of the gates behind it, which is why the
top counts its layout with the head's GDS. ``ssv_top.lef`` carries no
antenna figures, and a chip that places ``ssv_top`` should put a diode
beside each of its inputs and beside each gate that its outputs drive.

Each mode file reads its pieces from its own folder, and each level's port
file sources the sign-off command's ``/opt/signoff/sdc.tcl``, whose
``at_mean_arrival`` sets the port budgets against the mean clock arrival at
the registers. So the SDC needs its folder and that file. The flow's own
``flow.sdc`` is not a view.

Clocks
------

=============== ======== ======= ==============================================
port            period   edge    use
=============== ======== ======= ==============================================
``core_clk``    8.51 ns  north   datapath of the top and the four heads
``reg_clk``     40 ns    north   register port
``tck``         50 ns    east    TAP in every mode, scan shift and capture
=============== ======== ======= ==============================================

The three clocks are asynchronous to each other, and data crosses between
them only behind two-flop synchronizers, so they need no phase relation.
The port budgets (the specification, section Top-level ports) count from
the mean clock arrival at the registers that a port meets, so the chip's
boundary timing depends on the top's insertion delay, which is known only
once the top's clock tree is built. In release 1.3 (run top-30) the mean
arrivals from the clock port, which the budgets count from, are:

=============================== ========= ========= =========
clock, mode                     slow      typical   fast
=============================== ========= ========= =========
``core_clk``, func and bist     3.22 ns   2.05 ns   1.40 ns
``reg_clk``, func and bist      2.54 ns   1.56 ns   1.01 ns
``tck``, func, bist and shift   4.79 ns   2.94 ns   1.94 ns
``tck``, capture                4.49 ns   2.89 ns   1.99 ns
=============================== ========= ========= =========

The head's own clock latency is 3.19 ns at slow, 2.05 ns at typical and
1.41 ns at fast (run head-39), and its timing views carry it.

Each of the five scan domains (the top and each head) has a test selector,
which picks ``tck`` or the domain's delayed copy by ``scan_en``, and then a
mode selector, which picks ``core_clk`` or that test clock by ``test_mode``.
The register port takes ``reg_clk`` in the functional modes and the top
domain's test clock in the test modes, and the TAP always runs on ``tck``.
The selectors are plain ``sg13g2_mux2_2`` cells, not glitch free, so the test
protocol holds ``tck`` low around every change of their selects.
``core_clk`` and ``reg_clk`` may keep running through a mode change, after
which the functional state is undefined until a core reset.

In shift the domains launch one step apart in the order head0, head1, top,
head2, head3, to spread the shift current. The copies come from four chains
of ``sg13g2_dlygate4sd3_1`` cells in series behind ``tck``, spread along the
strip between the selectors. The specification derives their lengths from
the measured clock trees (section Scan and shift stagger). The top's only
registers on a head's clock are the head's reset synchronizer, on a short
buffered tree from the head's clock pin. In release 1.3 (runs head-39 and
top-30), with steps of 12, 16, 9 and 12 cells, the steps at the selectors
are 5.67 to 9.84 ns at the slow corner and 2.33 to 4.08 ns at the fast
one, neighbouring domains launch 2.21 to 3.22 ns apart at their flops at
the fast corner and at least 5.66 ns apart at the slow one, and head3's
flops launch up to 41.9 ns after ``tck`` at slow (``make timing-checks``,
report ``build/checks/stagger.rpt``). The gate on each head scan input adds
about 0.18 ns at slow to every shift crossing from the top into a head
(specification, section Scan and shift stagger).

Resets
------

============== ============================= ================= ======================================
reset          synchronizer                  minimum low time  ports while it is low
============== ============================= ================= ======================================
``core_rst_n`` two stages on the top's clock 4 ``core_clk``    ``dl_ready``, ``alarm_valid``,
               and two more in each head     cycles            ``alarm_irq`` and ``reg_ack`` low,
                                                               tap pixels ignored
``reg_rst_n``  two stages on ``reg_clk``     4 ``reg_clk``     ``reg_ack`` low
                                             cycles
``trst_n``     two stages on ``tck``         4 ``tck`` cycles  TAP in Test-Logic-Reset, ``tdo`` 0
============== ============================= ================= ======================================

Every reset is asserted asynchronously and released through its
synchronizer, and the resets may overlap in any order. The core reset also
clears the ``reg_clk`` side of the register port, and after it ends
``dl_ready`` stays low for 532 core cycles while each head sweeps its band
buffer. The heads come up disabled. The TAP ignores ``tms`` for two ``tck`` cycles after
``trst_n`` rises. In the test modes every synchronizer passes its pin
straight through, so the tester drives the resets directly.

Test
----

=========== ============= =========== ==============================================
mode        ``test_mode`` ``scan_en`` clocks of the domains
=========== ============= =========== ==============================================
``func``    0             0           ``core_clk``, register port on ``reg_clk``
``bist``    0             0           as ``func``, march started by a TAP instruction
``capture`` 1             0           ``tck``, not staggered
``shift``   1             1           five staggered copies of ``tck``
=========== ============= =========== ==============================================

``test_mode`` and ``scan_en`` are static within a mode. The tester holds
``tck`` low for at least one full period (50 ns) before and after every
change of either. While ``scan_en`` is high it holds the three resets high
and leaves the TAP in Run-Test/Idle with ``tms`` low, so that no reset clears
the chains and the TAP keeps its instruction.

The macro has 80 scan chains. Chain 20h+k runs from ``scan_in[20h+k]``
through chain k of head h to ``scan_out[20h+k]``, and passes these cells,
as stitched in release 1.3 (run top-30; the chain lengths from the
floorplan check on the placed top, the segments as counted by ``make scan``
in release 1.2, run top-28):

=========================================== ============== ====================
cells of chain 20h+k                        clock          length
=========================================== ============== ====================
lockup latch after ``scan_in``              ``tck``        1 latch
first segment of top flops                  top domain     17 to 19 flops
lockup latch ahead of the head              top domain     1 latch
head h's reset synchronizer, k = 0 only     head h         2 flops
gate of the head's ``scan_in[k]``                          1 ``sg13g2_and2_1``
chain k of head h                           head h         at most 421 flops
lockup latch inside the head                head h         1 latch
second segment of top flops                 top domain     18 or 19 flops
lockup latch ahead of ``scan_out``          ``tck``        1 latch
port buffer ``sg13g2_buf_4``                               1 cell
chain                                                      448 to 459 flops
                                                           with 4 latches
=========================================== ============== ====================

The latches at the ports time every scan port against ``tck``, whichever
domain it feeds. The latches are ``sg13g2_dllrq_1``, transparent while their clock is low, 320 in
all: 240 in the top and 20 inside each head. A load takes one ``tck`` cycle
a flop, about 460 cycles (23 us). The TAP's 88 flops and the other ``tck``
registers stay off the chains. The RTL ties ``scan_out`` low at both levels,
but after stitching each ``scan_out`` follows the last stage of its chain in
every mode, as the interface specification gives.

A head's scan inputs are driven by the gates of the top, which pass the
chain only while ``test_mode`` is high. In ``func`` and ``bist`` every head
scan input is held low, in the RTL and in both netlists alike. In
``capture`` a head scan input follows the latch ahead of the head, or on
chain 20h head h's reset synchronizer, and in ``shift`` it carries the chain.

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register
(Capture-IR loads 0001) and no boundary register. ``tdo`` changes on the
falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.

=========== ====== ===============================================================
instruction code   data register
=========== ====== ===============================================================
IDCODE      0001   32 bits, ``0x1055D001``, selected after Test-Logic-Reset
MBIST       1000   16 bits: bit 15 running, 14 done, 13:0 fail for each SRAM
BYPASS      1111   1 bit, also selected by every other code
=========== ====== ===============================================================

Every Update-IR with MBIST starts a March C- over all 14 SRAMs on
``core_clk``, which must run with ``test_mode`` and ``scan_en`` low. A march
takes about 10,270 core cycles (87 us). SRAMs 0 and 1 are the display-list
banks, and SRAMs 2 + 3N to 4 + 3N are head N's band SRAMs. Another
instruction or ``trst_n`` stops a march. Every exit leaves the lists empty,
the heads disabled and ``dl_ready`` low for 532 cycles. The SRAMs' own BIST
port is not used (``A_BIST_EN`` is tied low). The march controller makes
done and the fail bits final two core cycles before running falls, so a
capture that reads running 0 reads the final result. Release 1.1 lacks
this: there one capture can read running 0 with done and fail bits that
are not yet final, so with release 1.1 the test program should capture
the register once more after it first reads running 0 and take the result
from that second capture (the release notes, Known defects).

On the final netlists of release 1.3 the march passes all 14 SRAMs and
reports done 10,379 core cycles after Update-IR (``make gatesim``), a
march with bit 41 of SRAM 6 stuck at one fails SRAM 6 alone and one with
bit 17 of SRAM 0 stuck at zero SRAM 0 alone, no
control output is unknown after reset in the four-state run, and the head's
scan simulation passes all 8,420 bits of its 20 chains and the top's all
36,720 bits of its 80 chains, the heads' chains inside them, through a
flush and a load, capture and unload at slow and fast delays
(``make scan``).

Pins
----

``flow/top/floorplan.tcl`` puts every port on an edge by its name. Within
the region the pin placer chooses the positions, at least 2 um apart and
20 um from a corner, so they follow the placement.

================================ ===== ====== =======================
ports                            edge  layer  region
================================ ===== ====== =======================
``dl_*`` (67)                    west  Metal3 beside the strip above
                                              the heads
``tapN_*`` (27 for each head)    south Metal2 under head N
``reg_*``, ``alarm*``,           north Metal2 from 10 um east of the
``core_clk``, ``core_rst_n``                  display-list SRAMs to
(143)                                         the core's east end
``tck``, ``tms``, ``tdi``,       east  Metal3 whole edge, the
``tdo``, ``trst_n``, ``scan_*``,              scan pins beside the
``test_mode``, ``scan_en`` (167)              north strip
================================ ===== ====== =======================

The positions that the final layout gives each group are in the generated
note Pin positions of the top macro (``scripts/pin_table.py``, which reads
the final DEF and stops on a pin outside the groups or off the edge).

The 160 scan pins of the 80 chains stay on the north strip's part of the
east edge, beside the chains' top segments. Spread over the whole edge, the
scan outputs landed at the south-east corner, 1.9 mm from the chains' ends,
and the placed top overflowed in global route beside head3.

Power grid and supply taps
--------------------------

The macro has one supply domain with the rails ``VDD`` and ``VSS``. Each
rail has six taps on TopMetal2, three on the north edge of the die and three
on the south, and nothing else feeds the macro. ``flow/top/pdn.tcl`` puts
the taps at the ends of the TopMetal2 lines nearest a quarter, a half and
three quarters of the die width, at the same x on both edges. Each tap is
as wide as its line (7.5 um) and reaches 10 um into the die. In release
1.3 (run top-30), as since run top-9, the VDD taps start at x = 1277.19, 2486.79 and 3696.39 um
and the VSS taps at x = 1239.39, 2448.99 and 3734.19 um.

The TopMetal2 lines run north to south over the whole die, 7.5 um wide at a
pitch of 75.6 um for each rail, with VDD and VSS alternating 30.3 um apart.
Their width and offset are read from head0's TopMetal1 straps, and vias join
them to the straps of every head along their length. A ring 30 um wide
stands 4 um outside the core, on TopMetal1 along the north and south sides
and on TopMetal2 along the west and east sides, with 6 um between the
rails. The Metal1 rails of the strip and the tap strip reach the lines
through via stacks, and Metal5 straps 3 um wide at a pitch of 20 um cross
the display-list SRAMs' Metal4 supply pins.

Power and IR drop
-----------------

The figures are those of release 1.3 (runs head-39 and top-30) at the
typical corner. Sign-off's power check averages the workload run of the
testbench over its whole 760 us, and the IR check of ``make power-checks``
(report ``build/checks/ir_drop.rpt``) takes the functional peak from the
first pixel to 2048 idle cycles after the last (446.5 us) and the shift
workload from the scan simulation's activity, each at 1.25 times its power.

=================== ============= ============= ==============
power               one head      top's own     macro
=================== ============= ============= ==============
workload average    46.53 mW      31.97 mW      218.08 mW
functional peak     55.44 mW      36.33 mW      258.08 mW
shift               23.69 mW      8.81 mW       103.57 mW
=================== ============= ============= ==============

The top's own share in the first row is the macro's figure less four heads.
The functional peak of a head is that of heads 0 and 3, the highest of the
four (55.43 mW for the others). The drop adds the worst point of the top's
grid, fed only at its twelve TopMetal2 taps, to the worst point inside a
head, fed at its TopMetal1 pins.

========== ====== ========= ========== ======== ===============
workload   rail   top       head       sum      of 1.2 V
========== ====== ========= ========== ======== ===============
functional VDD    12.76 mV  1.07 mV    13.83 mV 1.153%
functional VSS    13.94 mV  0.60 mV    14.54 mV 1.212%
shift      VDD    5.59 mV   0.24 mV    5.83 mV  0.486%
shift      VSS    5.93 mV   0.16 mV    6.09 mV  0.508%
========== ====== ========= ========== ======== ===============

The limit is 2% a rail. The top's worst points lie over head 0 (VSS) and
head 3 (VDD), each about 600 um from the nearest pair of taps and half the
die height from either edge, so feeds that the chip adds along the macro's
edges can only lower them. At the functional peak at 1x power the top
alone drops 0.929% and the head alone 0.072%.

Die size and keep-outs
----------------------

The floorplan script derives the die from the head's abstract and
``flow/top/settings.tcl``. The heads repeat at the smallest whole number of
75.6 um strap pitches that leaves a channel of at least 15 um, so one set of
TopMetal2 lines serves all four. The core is four heads and three channels
wide. Its height is the 22.68 um tap strip, the head and the north strip,
rounded up to rows of 3.78 um. The strip takes the larger of two heights,
the top's cells and SRAMs at 50% over the core width, or one SRAM
(191.34 um) with its 10 um keep-out and a 150 um channel, and the second
wins now (351.34 um). The die adds 80 um margins for the ring, rounded up to
the track and row grids (80.16 um west and east, 83.16 um north and south).

=========================== ==============================
figure                      run top-30 (as since run top-9)
=========================== ==============================
head outline                1189.44 x 1886.22 um
head pitch, channel         1209.60 um, 20.16 um
core                        4818.24 x 2260.44 um
die                         4978.56 x 2426.76 um
=========================== ==============================

The width holds while the head stays 16 strap pitches wide. No rows lie in
the channels between the heads or within 10 um of a head's north and south
edges, and no cells within 10 um of the display-list SRAMs. The heads'
abstracts block Metal1 to Metal5, so the top's signals run on those layers
only in the strip, the channels and the tap strip. TopMetal2 carries the
grid over the whole die and TopMetal1 the heads' straps, so chip wires
should go round the macro.

What changed after the first full pass
--------------------------------------

The scan chains were split again, because the chain check on the placed
layouts read 700 to 701 flops in a head chain and 760 to 762 in a top chain
against the limit of 500. For the chip this changes the following:

* the macro's scan ports, now ``scan_in[79:0]`` and ``scan_out[79:0]`` on
  the east edge (160 pins instead of 96), and the head's, now 20 each way;
* the lockup latch after each head chain, which now sits inside the head on
  the head's own clock, so the head's ``scan_out`` pins change after the
  falling edge of its ``clk`` (interface specification, section Partition
  interface);
* the test program, whose loads shrink from about 760 to about 460 ``tck``
  cycles, on 80 chains instead of 48;
* the lengths of the stagger steps, derived again from the measured trees.

The head's size and the rules of both floorplans are unchanged.

Which run the figures come from
-------------------------------

The figures above come from release 1.3 (runs head-39 and top-30, the
``make signoff`` that ended at commit 386c3e3) unless they name another
run. Both levels are signed off, and the hand-off views are that build's.
Release 1.3's views replace release 1.2's (runs head-37 and top-28); the
LEF, the timing views, the netlists and the SPEF should all be taken from
the same release.

The top timed with the head's views agrees with flat timing within
0.023 ns for setup and 0.081 ns for hold in every mode and corner in release
1.3, against a margin of 0.1 ns (``make views-check``, report
``build/checks/views.rpt``). Before the views carried the on-chip
variation of their check arcs (run top-19) the top read up to 0.36 ns
better through a head pin than flat timing did.
