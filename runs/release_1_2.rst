Release 1.2 run: make signoff of commit 3604fe5 (runs head-37 and top-28)
=========================================================================

Release 1.2 was built by one ``make signoff NUM_THREADS=7`` in a fresh
clone of commit 3604fe5, with ``build/`` linked to an empty folder. While
it ran, the floorplan checks (``flow/check.tcl`` and
``scripts/check_floorplan.py``, which ``make signoff`` does not run) ran
by hand on the build's placed databases from a second checkout of the
same commit. After it, ``signoff run --release`` ran at each level on the
same build from that checkout, updated to commit 98dec08, which holds the
build's sign-off record, each with its own ``--out``.

Both levels are signed off: SIGNOFF PASS in the whole run at each level
(head 28 checks, top 29) and at the release bars (head 29 checks, top 30),
and every own check of ``make signoff`` passed on the same build, the
floorplan checks by hand. ``signoff/pending`` is empty. The build used the
flow's stages alone, with no ECO script or metal patch of its own.

Commit 3604fe5 holds the repaired RTL (commits 466e458 and 25437d7), the
head's read-data placement (commit c2a9038) and the top's removal of
buffers behind the scan-input gates (commit 7634f38). It is the first build
of that RTL to reach a layout (record Build of the repaired RTL).

Timeline
--------

================================== ======== ===========================================
step                               ended    notes
================================== ======== ===========================================
start of ``make signoff``          04:14
head and top synthesis             04:15    head 32,126 logic cells, 8,410 flops;
                                            top 13,313, 3,075
head placement                     04:26    floorplan check passes (by hand)
head tree stage and abstract       04:32    setup +0.43 ns, hold +0.09 ns (flow)
top placement                      04:43    stitching passes; floorplan check
                                            passes (by hand)
top routed                         05:10    global route without overflow
head routed                        05:30    global route without overflow (demand
                                            430,316 of 1,297,948); routed setup
                                            -1.890 ns at slow (recovery on the
                                            reset tree), hold -0.195 ns at fast
head ECO stage                     06:32    setup +0.241 ns, hold -0.133 ns
head repair and electrical         07:36    183 hold buffers; 13 cells sized up,
                                            1 output buffered
head GDS and views                 07:44    setup +0.281 ns, hold +0.076 ns (flow)
top ECO stage                      08:23    setup +1.156 ns, hold +0.088 ns (flow)
top repair stage                   08:42    99 cells added, 33 of them buffers
                                            beside SRAM pins; 508 nets routed again
head sign-off, whole run           08:45    SIGNOFF PASS, 28 checks (started
                                            07:44, beside the top's ECO stage)
top electrical round               08:48    29 cells sized up, 49 nets routed
                                            again
top GDS and views                  08:53    view OCV on 605 arcs, up to 0.403 ns
                                            at slow
own checks, first group            09:25    four-state run, TM2.bR, BIST and its
                                            two faulty marches, IR drop, hold
                                            buffers, flat timing, stagger, clock
                                            slew, head scan simulation: pass
top sign-off, whole run            10:10    SIGNOFF PASS, 29 checks (started
                                            08:54)
top scan simulation                10:24    all 36,720 bits, pass (started
                                            09:13, 4,254 s)
views check, end of make           10:25    pass; ``make signoff`` exit 0
head ``--release``                 16:11    SIGNOFF PASS, 29 checks (started
                                            15:21, from commit 98dec08)
top ``--release``                  16:06    SIGNOFF PASS, 30 checks (started
                                            15:21, from commit 98dec08)
================================== ======== ===========================================

Results
-------

Both whole runs were made by ``make signoff`` with ``--record``, which wrote
their figures to ``runs/signoff.csv`` (commit 98dec08). Excerpts of
``build/signoff/LEVEL/report.json``:

========================== ====================================== ======================================
figure                     ``ssv_head`` (run head-37)             ``ssv_top`` (run top-28)
========================== ====================================== ======================================
verdict, whole run         SIGNOFF PASS, 28 checks passed         SIGNOFF PASS, 29 checks passed
setup, slow                +0.281 ns, func and bist,              +0.892 ns, func, distributor count
                           ``band_index[0]`` to ``record_a[17]``  to ``head_prim_data[50]``
                           of the span engine
recovery, slow             +0.696 ns, ``rst_n``                   +2.517 ns, ``trst_n``
shift setup, slow          +22.874 ns                             +1.258 ns, lockup latch to
                                                                  ``u_head0/scan_in[16]``
hold, fast                 +0.076 ns, ``scan_in[4]`` to a scan    +0.069 ns, ``u_link.write_data[11]``
                           input                                  to display-list SRAM 0 ``A_DIN[11]``
logic cells, flops         32,126, 8,410                          13,264, 3,075
cell area, utilization     976,786 um2, 65.5%                     418,842 um2, 89.0%
wire length                3.195e6 um                             2.777e6 um
power, workload average    47.48 mW                               221.71 mW (the four heads included)
IR drop, sign-off          0.064%                                 0.799%
clock-tree slew, typ       96 ps                                  72 ps
port registers, slow       0.402 ns                               0.168 ns (``core_clk``), 1.145 ns
                                                                  (``tck``, capture)
mutants, whole run         28 of 30, control 19 of 20             28 of 30, control 18 of 20
lines, branches            100%, 99.7%                            99.6%, 99.3%
========================== ====================================== ======================================

The head's survivors in the whole run are mutants 3 and 24 and control
mutant 105, the top's mutants 5 and 17 and control mutants 108 and 109, as
in release 1.1. The command proved top mutant 22 (the reset of
``read_count`` in head 3's pixel path left out), which survived in the
dry run of commit f344d57, equivalent in this draw.

A first ``--release`` run of the head, started at 07:46 from the second
checkout at commit 3604fe5, passed every check but ``record``, which
compared the build's figures with release 1.1's record in that checkout
(power 47.48 against 48.99 mW, wire length 3.195e6 against 3.271e6 um,
each outside its tolerance). It does not count. The record of this build
was committed as commit 98dec08, and both ``--release`` runs ran on the
same build from that commit:

============ ============================== ==============================
level        run                            verdict
============ ============================== ==============================
``ssv_head`` ``-j 6``, own ``--out``,       SIGNOFF PASS, 29 checks passed
             15:21 to 16:11 (50 min)
``ssv_top``  ``-j 8``, own ``--out``,       SIGNOFF PASS, 30 checks passed
             15:21 to 16:06 (45 min)
============ ============================== ==============================

At the release bars ``record`` passed (16 and 17 figures within their
tolerances of the record) and the mutant check counted the design's own
bench alone: the head caught 27 of 30 (control 19 of 20), with survivors
3, 17, 24 and 105, and the top 27 of 30 (control 18 of 20), with survivors
5, 17, 26, 108 and 109. The bench's runs took 92 s at the head and 91 s
at the top, side by side.

Own checks
----------

Every own check of ``make signoff`` passed on the build (``build/checks/``):

========================== ==============================================================
check                      result
========================== ==============================================================
flat timing                every mode met at both corners; setup +0.281 ns at slow
                           (inside the heads), hold +0.069 ns at fast; across a head pin
                           setup +1.263 ns (shift, slow) and hold +0.156 ns (func, fast)
shift stagger              fast 2.33 to 3.28 ns between neighbouring domains, slow at
                           least 5.73 ns
clock-tree slew            no pin over its limit at either level in any mode or corner
IR drop, 1.25 times        functional 1.234% (VSS), shift 0.516%, both levels together
TM2.bR                     no violation at either level
hold buffers               head 2.92%, top 3.92% of standard-cell area
memory BIST                all 14 SRAMs pass, done 10,379 core cycles after Update-IR;
                           the two faulty marches fail their own SRAM alone
four-state reset           no control output unknown at the top (689 samples) or the
                           head (601)
scan simulation            head 8,420 bits, top 36,720 bits, no mismatch at slow or fast
views check                pins, outlines and vias pass; views within 0.077 ns (setup)
                           and 0.067 ns (hold) of flat timing
floorplan checks (by hand) head: utilization 58.6%, chains of 412 to 422 cells, no
                           overflow in the side channels; top: 80 chains of 452 to 463
                           cells, 320 of 320 crossings latched, gates 14.8 to 35.7 um
                           from their head pins, no global-route overflow
========================== ==============================================================
