Clean build with the antenna stage (runs head-42 and top-33)
============================================================

Runs head-41 and top-32 (record Antenna stage on the GDS count) carried on
older databases and ended with the head failing sign-off's ``electrical``
on ``A_DOUT[0]`` to ``A_DOUT[3]`` of band SRAM 0 and the top without a
final layout. Their build folder was not kept, so this build starts from
a fresh clone on an empty build folder, at the flow of commit 9e6212a for
the stages up to the ECO stage and of commit 6be145a from the head's
repair stage on.

The build
---------

A fresh clone of commit 614d5e9, with ``build/`` linked to an empty
folder, ran ``make -j2 head-eco top-route NUM_THREADS=7``: synthesis,
floorplan, placement, the tree stage and routing of both levels, and the
head's ECO stage. The clone was then moved to commit 9e6212a, and later
to 5597052 and 6be145a; the commits after 614d5e9 change
``flow/electrical.tcl``, ``flow/repair.tcl``, the repair stage's recipe
and documents, which no stage up to the ECO stage reads. The head's repair stage
and the stages after it then ran with ``NUM_THREADS=14``, and the top's
stages after routing with ``NUM_THREADS=8``, beside the head's sign-off
run.

================================== ======== ===========================================
step                               ended    notes
================================== ======== ===========================================
start of the make                  14:09    commit 614d5e9
head and top synthesis             14:10    head 32,058 logic cells, 8,410 flops;
                                            top 13,313, 3,075
head placement                     14:16    setup -0.53 ns (TNS -3.04) after repair
                                            at global route
head tree stage and abstract       14:22
top placement                      14:32
top routed                         15:01    global route without overflow; setup
                                            -0.37 ns at global route
head routed                        15:17    global route without overflow (demand
                                            412,448 of 1,297,948); 1,044 pins got
                                            a diode, 966 of them beside the pin
head ECO stage                     16:43    every net routed again; 59 antenna
                                            violations repaired; 935 of 1,044 pins
                                            with a diode beside them
first head repair stage (9e6212a)  17:24    stopped in the electrical round (below)
second try (5597052)               17:31    stopped in repair_timing (below)
head repair script (6be145a)       18:05    58 buffers beside SRAM pins; 20 of 384
                                            cells on SRAM outputs given their size
                                            back; 337 cells added, 735 nets routed
                                            again; setup +0.37 ns, hold +0.08 ns
head electrical round              18:20    13 cells sized up; 2 outputs buffered,
                                            one of them band SRAM 0's read-data
                                            register 0; 3 gates left over a ratio by
                                            the repair stage and 1 clock leaf moved
                                            behind a buffer; setup +0.36 ns, hold
                                            +0.09 ns
head antenna stage                 18:45    count of the repaired GDS (18 min): 6
                                            gates over 200 in one cell input,
                                            ``wire26874/A`` at 200.3 on Metal3, none
                                            over 220; a diode 25.4 um from it, 1 net
                                            routed again
head GDS and views                 18:52    every mode met in the flow: func setup
                                            +0.375 ns at slow, hold +0.094 ns at fast
CI dry run of commit 6be145a       18:51    8 of 8 steps in 28 min 46 s, fresh clone,
                                            empty ``HOME``
================================== ======== ===========================================

On the final database every cell but the diodes on a read-data net
stands 11 to 33 um from its ``A_DOUT`` pin (lower left corner of the cell
to the pin's centre). The route stage's diodes that the
legalizer put farther off stay on their nets, up to 101 um from the pin
(band SRAM 0's ``A_DOUT[63]``).

Read-data registers legalized far from band SRAM 0
--------------------------------------------------

The read-data registers of each band SRAM stand at most 31 um from their
``A_DOUT`` pins on the placed, tree-stage, routed and ECO-stage databases
(lower left corner of the cell to the pin's centre).
On the repair stage's own output at commit 9e6212a, the registers of
``A_DOUT[0]`` to ``A_DOUT[3]`` of band SRAM 0 stood 226 to 243 um from
their pins, and those of band SRAM 1's ``A_DOUT[0]`` and ``A_DOUT[1]`` and
band SRAM 0's ``A_DOUT[5]`` 145 to 165 um, each now an
``sg13g2_sdfrbpq_2``: the stage's ``repair_timing`` had sized them up from
``sg13g2_sdfrbpq_1``, and the legalizer, which holds every unchanged cell,
found no room for the larger cell in the full rows outside the SRAM's pin
edge. The flow's timing then read ``A_DOUT[3]`` at 0.07 pF against its
0.064 pF. That is the same four pins that run head-41's sign-off found
over, so the cause there was most likely the same; run head-41's
databases were not kept, so this was not read on them.

Commit 6be145a notes the masters of the cells that SRAM outputs drive
before the repair stage's repairs and swaps them back after them, so
legalization holds them where they stood. Holding them ``dont_touch``
through the repairs, as commit 5597052 tried first, stopped
``repair_timing`` with RSZ-3009 (``insert_buffer failed on drvr_pin
'u_pixel.u_filter.line_above\[156\]$_DFF_PN0_/Q'``, no loads specified)
before anything was written. Commit 8136cc0 also lets the electrical round
buffer any macro output still over its limit, beside the pin: OpenSTA
reads the SRAM's 64 fF from the kit's Liberty (a netlist of one SRAM output
driving thirty ``sg13g2_buf_16`` reports it violated at 0.06), and the
round had skipped every macro output and every load that a macro drives.
A scratch run of the round on run top-33's routed database, with a copy
of the SRAM Liberty whose read-data limit was 10 fF, buffered 151 outputs,
the list SRAMs' read-data outputs among them, with each buffer legalized
20 to 28 um outside the SRAM's edge at its pin.

The electrical round at commit 9e6212a stopped with ``TypeError in method
'sta_to_db_pin'``: the repair stage's antenna report escapes brackets
(``u_pixel.u_filter.line_above\[912\]$_DFF_PN0_/D``), and the round looked
the escaped name up. Commit 5597052 takes the escapes out and stops with
a message on a reported pin that it still cannot find; a scratch session
up to that point found all three reported gates. After that failure make
took the repair script's ``final.odb``, left in place, as the antenna
stage's output, since ``.SECONDARY`` lets a missing ``repaired.odb``
stand, and began the head's views from it; those runs were stopped, and
the recipe now removes ``final.*`` before it starts and when either script
fails.

After the head's views, the top's stages went on with ``make top
NUM_THREADS=8``, beside the head's whole sign-off run (``make
signoff-head NUM_THREADS=5``, which runs ``signoff run
signoff/ssv_head.toml -j 5 --record``) and ``make -k antenna-gds-head
scan-head``. No ECO script or metal patch outside the flow's stages was
used.

Head checks
-----------

``make antenna-gds-head`` on the head's final GDS (19:15):

.. code-block:: text

   head: pass (build/head/final.gds)
     0 transistor gates over the cumulative metal ratio of 200, 0 of them over 220, in 0 places (a cell input that a database names counts once)
   antenna_gds: pass

``make scan-head`` passed on the final netlist: all 8,420 bits at slow
and fast, in 1,176 s.

Head sign-off
-------------

The head's whole run started at 18:53 with five jobs, beside the top's
ECO stage on eight threads and the head's own checks. By 19:38 it had
reported 19 checks, 18 passing, among them ``slack`` (78 of 78),
``lvs``, ``routing``, ``antenna``, ``equiv``, ``rtl``, ``bench`` and
``coverage``, and by 19:56 27 checks, 26 passing, with ``ir``, ``clocks``
(20 of 20), ``drc``, ``gatesim``, ``sdc``, ``macros``, ``exceptions`` and
``constrained`` added; ``mutants`` and the rest had not reported:

.. code-block:: text

   FAIL  electrical   37 of 38 items passed, 2492 s
         fail pending/*: nothing fails under the pending row ssv_head:electrical: remove the row
         note: antenna diodes count as capacitance, and not as fanout
   PASS  corners      18 of 18 items passed, 2494 s
   PASS  slack        78 of 78 items passed, 2495 s

Every slew, capacitance and fanout item of ``electrical`` passes, band
SRAM 0's ``A_DOUT`` pins included. The one failing item is the pending row
of run head-41's miss, which the clone's ``signoff/pending`` still held
and under which nothing fails now; the repository's row is removed. A
whole run without the row was not made, so the head is not signed off on
this build.

Not done
--------

* the head's whole sign-off run without the stale pending row, its
  release-bar run, and the head's own checks other than
  ``antenna-gds-head`` and ``scan-head``;
* the top's antenna stage and what follows it: the top's ECO stage (func
  setup +0.160 ns at slow, hold +0.098 ns at fast in the flow) and repair
  stage (after the electrical round setup +0.08 ns, hold +0.10 ns) ended,
  and the runs stopped in the antenna stage's count of the repaired top.
  The top has no final layout, so its GDS count, its sign-off, ``make
  views`` and the own checks that need both levels were not made;
* the head's sign-off run had not ended when the runs stopped, so it has
  no verdict and wrote no figures to ``runs/signoff.csv``.
