Release 1.3 run: make signoff of the mended band 0 request (runs head-38, top-29, head-39, top-30)
==================================================================================================

Release 1.3 was built by ``make signoff NUM_THREADS=7`` in a fresh clone of
commit 531e787, which mends the band 0 request after a restart whose band
0 overran, with ``build/`` linked to an empty folder. Before the flow
reached sign-off the clone was moved on to commit f670cad, which adds the
testbench cases of the mend and the interface specification's three
outcomes and changes no input of a layout stage, so every sign-off run and
own check of the build used those cases. The floorplan checks
(``flow/check.tcl`` and ``scripts/check_floorplan.py``, which ``make
signoff`` does not run) ran by hand on copies of the placed databases.

The first sign-off runs (runs head-38 and top-29) missed on three layout
pins, each of a kind that the flow's electrical round did not handle. The make was stopped, the round was mended (commit 386c3e3), and
``make signoff`` was started again in the same clone and build folder. Make
took the stages whose inputs had not changed as built, so only the head's
repair stage and what follows it, and the top from its ECO stage on, ran
again (runs head-39 and top-30). After it, ``signoff run --release`` ran
at each level on the same build from a second clone at commit d949969,
which holds the build's sign-off record, each with its own ``--out``.

Both levels are signed off: SIGNOFF PASS in the whole run at each level
(head 28 checks, top 29) and at the release bars (head 29 checks, top 30),
and every own check of ``make signoff`` passed on the same build, the
floorplan checks by hand. ``signoff/pending`` is empty.

First build: three pins that the electrical round left
------------------------------------------------------

Runs head-38 and top-29 came out of the flow with setup met at both levels
(head +0.36 ns and top +0.06 ns in the flow's own timing), and the head's
sign-off run ended SIGNOFF FAIL on two checks:

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst g_band[0].u_sram.u_macro/A_BM[24] 0.6312 ns (at most 0.5952)
   FAIL  clocks       16 of 20 items passed
         fail slew/func/typ_1p20V_25C: 171.09 ps (at most 150), u_pixel.u_symbol_counters.g_entry[23].g_counter.entry_value[1]$_DFF_PN0_/CLK; 2 of 8430 pins over
   SIGNOFF FAIL ssv_head (not signed off): 26 passed; failed: clocks, electrical

The top's sign-off run, which started beside the own checks, failed its
antenna check within its first minutes, and the make was stopped there:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net14316 on Metal3 at scan_head_lockup_65/D (ratio 735.99, at most 200.00)

The causes, read from the final databases:

* ``A_BM[24]`` of band SRAM 0 hung on a net that an ``sg13g2_nand2_1``
  drove across 380 um. The electrical round saw the pin and logged "is not
  an instance pin, left as it is", since it escaped the brackets of the
  bus bit along with those of the instance path. The top's ``A_DIN[59]``
  of list SRAM 0 was skipped the same way. Even when named, a pin whose
  driver was a logic cell and not a small buffer was left alone.
* The leaf buffer (``sg13g2_buf_16``) of symbol counter 23's gated clock
  stood 280 um from two of its five flops. The other flops of the head
  read at most 122 ps. The electrical round leaves every clock net to the
  tree stage.
* ``net14316`` ran 714 um, mostly on Metal3, from a repair buffer to a
  lockup latch beside head 3. The ECO stage routes every net again, and
  three rounds of antenna repair put four diodes beside the latch, which
  the router joined to the net on Metal4, so they did not count at Metal3.

Commit 386c3e3 mends the round. Pin names escape the instance path alone,
an SRAM input whose driver is a logic cell gets a buffer beside that cell,
each register clock pin over 0.17 ns of slew at slow gets a buffer beside
it on its leaf net (sign-off's 150 ps at typical is about 0.19 ns at slow
on these cells, 1.24 times on run head-38), and each gate that the repair
stage's antenna report still lists gets an ``sg13g2_buf_16`` beside it.
Run on copies of the two final databases it buffered the nand2 and the two
counter flops in the head and the latch in the top, and left the head's
worst clock slew at 122 ps at typical and ``A_BM[24]`` at 0.084 ns at slow,
and no antenna violation in the top.

Timeline
--------

================================== ======== ===========================================
step                               ended    notes
================================== ======== ===========================================
start of ``make signoff``          05:38    commit 531e787
head and top synthesis             05:38    head 32,058 logic cells, 8,410 flops;
                                            top 13,313, 3,075
head placement                     05:42    floorplan check passes (by hand)
head tree stage and abstract       05:44
top placement                      05:49    stitching passes; floorplan check
                                            passes (by hand)
top routed                         06:05    global route without overflow
head routed                        06:11    global route without overflow; routed
                                            setup -2.525 ns at slow (recovery on
                                            the reset tree), hold -0.169 ns at fast
clone moved to commit f670cad      06:05    tests and documents only
head ECO stage                     06:48    setup -0.394 ns, hold -0.021 ns
head repair and electrical         07:07    98 hold buffers; 108 cells sized up,
                                            1 output buffered
head GDS and views                 07:13    setup +0.36 ns, hold +0.08 ns (flow)
top ECO, repair, GDS and views     07:55    setup +0.325 ns after the ECO stage
head sign-off (head-38)            07:55    SIGNOFF FAIL: clocks, electrical
top sign-off (top-29) stopped      07:58    antenna failed; make stopped
restart at commit 386c3e3          08:21
head repair and electrical         08:41    2 outputs buffered, 2 clock pins moved
                                            behind a buffer, 108 cells sized up
head GDS and views                 08:46    setup +0.347 ns, hold +0.075 ns (flow)
top ECO stage                      09:03    setup +0.325 ns, hold +0.319 ns (flow)
top repair, electrical, GDS, views 09:17    latch input moved behind a buffer;
                                            setup +0.287 ns, hold +0.095 ns (flow)
head sign-off (head-39)            09:19    SIGNOFF PASS, 28 checks
own checks, first group            09:40    four-state run, TM2.bR, BIST and its
                                            two faulty marches, IR drop, hold
                                            buffers, flat timing, stagger, clock
                                            slew, head scan simulation: pass
top sign-off (top-30)              10:05    SIGNOFF PASS, 29 checks (started
                                            09:19)
top scan simulation                10:28    all 36,720 bits, pass (simulations
                                            from 09:37, 3,047 s)
views check, end of make           10:28    pass; ``make signoff`` exit 0
head ``--release``                 10:38    SIGNOFF PASS, 29 checks (started
                                            10:08, from commit d949969)
top ``--release``                  10:37    SIGNOFF PASS, 30 checks (started
                                            10:08, from commit d949969)
================================== ======== ===========================================

Results
-------

Both whole runs were made by ``make signoff`` with ``--record``, which wrote
their figures to ``runs/signoff.csv``. Excerpts of
``build/signoff/LEVEL/report.json``:

========================== ====================================== ======================================
figure                     ``ssv_head`` (run head-39)             ``ssv_top`` (run top-30)
========================== ====================================== ======================================
verdict, whole run         SIGNOFF PASS, 28 checks passed         SIGNOFF PASS, 29 checks passed
setup, slow                +0.358 ns, span engine                 +0.287 ns, func, distributor context
                           ``bit_index[1]`` to ``record_e[67]``   to ``u_link.write_data[34]``
recovery, slow             +0.347 ns, ``rst_n`` to the color      +2.073 ns, ``trst_n``
                           table
shift setup, slow          +22.925 ns                             +1.270 ns, lockup latch to
                                                                  ``u_head0/scan_in[12]``
hold, fast                 +0.075 ns, ``bist_addr_q[7]`` to band  +0.095 ns, inside the register file
                           SRAM 0 ``A_ADDR[7]``
logic cells, flops         32,058, 8,410                          13,264, 3,075
cell area, utilization     971,290 um2, 65.2%                     421,465 um2, 89.0%
wire length                3.074e6 um                             2.771e6 um
power, workload average    46.53 mW                               218.08 mW (the four heads included)
IR drop, sign-off          0.057%                                 0.784%
clock-tree slew, typ       122 ps                                 63 ps
port registers, slow       0.302 ns                               0.068 ns (``core_clk``), 0.724 ns
                                                                  (``tck``, capture)
mutants, whole run         28 of 30, control 19 of 20             28 of 30, control 18 of 20
mutants, own bench alone   27 of 30, control 19 of 20             27 of 30, control 18 of 20
lines, branches            100%, 99.7%                            99.6%, 99.3%
bench runs                 49 s                                   53 s
========================== ====================================== ======================================

The survivors are those of release 1.2 (record Mutant survivors); the
top's control survivor numbered 108 in release 1.2's draw is numbered 110
in this one.

At the release bars (``-j 6`` each, side by side, 30 and 29 min)
``record`` passed (16 and 17 figures within 2% of the record) and the
mutant check counted the design's own bench alone: the head caught 27 of
30 (control 19 of 20), with survivors 3, 17, 24 and 105, and the top 27 of
30 (control 18 of 20), with survivors 5, 17, 26, 109 and 110. The bench's
runs took 58 s at the head and 62 s at the top.

Own checks
----------

Every own check of ``make signoff`` ran on the build (``build/checks/``):

========================== ==============================================================
check                      result
========================== ==============================================================
flat timing                every mode met at both corners; setup +0.287 ns at slow
                           (in the top), hold +0.075 ns at fast (inside the heads);
                           across a head pin setup +0.952 ns (func, slow) and hold
                           +0.142 ns (func and bist, fast); pass
shift stagger              fast 2.21 to 3.22 ns between neighbouring domains, slow at
                           least 5.66 ns; pass
clock-tree slew            no pin over its limit at either level in any mode or
                           corner; pass
IR drop, 1.25 times        functional 1.212% (VSS), shift 0.508%, both levels
                           together; pass
TM2.bR                     no violation at either level; pass
hold buffers               head 3.11%, top 4.68% of standard-cell area; pass
memory BIST                all 14 SRAMs pass, done 10,379 core cycles after Update-IR;
                           the two faulty marches fail their own SRAM alone; pass
four-state reset           no control output unknown at the top (689 samples) or the
                           head (601); pass
scan simulation            head 8,420 bits, top 36,720 bits, no mismatch at slow or
                           fast; pass
views check                pins, outlines and vias pass; views within 0.023 ns (setup)
                           and 0.081 ns (hold) of flat timing; pass
floorplan checks (by hand) head: utilization 58.5%, chains of 412 to 422 cells, no
                           overflow in the side channels; top: 80 chains of 452 to 463
                           cells, 320 of 320 crossings latched, gates 17.2 to 43.5 um
                           from their head pins, no global-route overflow; pass
========================== ==============================================================

Not run
-------

``make signoff`` was not run a second time from an empty build folder at
commit 386c3e3. The stages that make kept have the same inputs in commits
531e787 and 386c3e3 (the content hashes in ``build/LEVEL/*.inputs``), and
the flow repeats exactly at a fixed thread count, but this was not shown
by a second build.
