Head band tree off the SRAM stack and repair on extracted routes (run head-22)
==============================================================================

Run head-22 was built in a separate build folder from the placement of run
head-20, with 3 to 4 threads, to test two changes to the head's flow: the
band region's clock tree taken back off the far side of SRAM 0, and a last
repair round on the extracted parasitics of the routed head. Both changes
are in the flow from commit 1578a67 on, and the repair round's last rule
(buffers at SRAM outputs with distant loads) from commit 66a91af. The
top has not been built on this head, and ``make signoff`` has not been run
on either commit.

Cause
-----

On the routed head of run head-20 the registers in the band channel, between
SRAM 0 and SRAMs 1 and 2, were clocked about 1.1 ns after the rest at the
slow corner (record Head clock regions on routed lengths). Tracing the
clock from one of them to the port shows the reason. The band region's
root buffer stands in the channel (y 1166 um), but its tree's buffers,
its leaves included, stand on the row above SRAM 0 (y 1442 to 1454 um),
so the clock crossed the SRAM stack five times through the side channels:

.. code-block:: text

   frame_lines[3]$_DFFE_PN0P_ at (461.7, 1177.2), arrival 4.08 ns
     clkbuf_leaf_5_clkregion_band_net_regs      (  453.6, 1445.9) out 3.992
     clkbuf_4_5_0_clkregion_band_net_regs       (  474.2, 1453.5) out 3.844
     clkbuf_0_clkregion_band_net_regs           (  590.9, 1445.9) out 3.328
     clkbuf_regs_1_clk                          (  515.5, 1185.0) out 2.712
     delaybuf_57_clk .. delaybuf_61_clk         (~580,   1445)    out 1.980 to 2.412
     clkregion_band                             (  607.2, 1166.2) out 1.576

The tree builder reports a single blockage for the three SRAMs
(``[INFO CTS-0201] 1 blockages from hard placement blockages and placed
macros will be used.``). The buffers stand where a blockage round the
whole stack, band channel included, would have pushed them: to the nearest
free rows, north of SRAM 0. The tool's blockage itself was not printed, so
this cause is inferred from the placement.

Changes
-------

After the tree is built, every buffer below the region roots whose wire to
its loads crosses an SRAM is moved back to the centre of its loads, leaves
first, and off the SRAM where that centre falls on one; then the cells are
legalized. The regions are then timed on a global route, as in run head-21,
and an early region would get delay cells ahead of its root. None were
needed:

.. code-block:: text

   Clock tree: 78 of 1989 region tree buffers moved off the far side of an SRAM
   Clock tree: north region, 2800 registers, arrival 2.347 to 3.023 ns, median 2.801 ns
   Clock tree: band region, 783 registers, arrival 2.215 to 2.970 ns, median 2.668 ns
   Clock tree: south region, 4831 registers, arrival 2.277 to 2.857 ns, median 2.686 ns

The head's flow constraints gain a slew limit of 0.8 ns (run head-21) and
leave hold from ``scan_en`` and ``test_mode`` to sign-off, which holds both
by case analysis in every mode. The routing stage then found 1,093 hold
endpoints, against 1,772 in run head-20, and did not overflow.

The timing repair on the routed database still repaired from global-route
estimates. On the routed head its estimates of wire capacitance fell
short of the extraction on long nets (the ratio of extracted to estimated
wire capacitance, by the estimate's size):

=================== ====== ============ ===============
estimate (fF)       nets   median ratio 90th percentile
=================== ====== ============ ===============
0 to 5              20,700 0.54         0.93
5 to 20             17,829 0.70         0.93
20 to 50            5,129  0.83         1.12
50 to 100           1,086  0.99         1.39
100 to 200          645    1.27         1.68
over 200            102    1.12         1.46
=================== ====== ============ ===============

A new last stage, ``flow/repair.tcl``, reads the extracted parasitics at
both corners, repairs slew, capacitance, setup and hold with global routes
started for the nets that change, legalizes only new and resized cells and
routes again only the nets on cells that were added, resized or moved.
With the global routes in place the resizer buffered nets this time (an
earlier attempt with the extracted parasitics alone fell back on wire load
models and buffered nothing, record First whole sign-off runs). The stage
was run three times on the same routed database:

1. The repairs alone. Sign-off then met setup and hold at every corner, but
   26 SRAM inputs stayed over their slew limit (SRAM 2's ``A_ADDR[2]`` at
   0.78 ns against 0.595 ns) and 2 SRAM outputs over their load. The nets
   reach the SRAMs' pins round the stack, and the resizer left them.
2. With a buffer just outside the SRAM's edge at every pin whose extracted
   slew or load is within 20% of the SRAM's limit (35 buffers). The slews
   passed, but SRAM 0's ``A_DOUT[62]`` and ``[39]`` kept 76 and 70 fF
   against 64 fF: their read registers stand north of SRAM 0, whose pins
   face south, and the nets came out longer when they were routed again
   for the hold buffers at their registers.
3. As the second, with a buffer also at every SRAM output whose loads lie
   more than 150 um from the pin (50 buffers). This is the stage as
   committed:

.. code-block:: text

   Repair: 50 buffers beside SRAM pins
   [INFO RSZ-0032] Inserted 329 hold buffers.
   Repair: 466 cells added, 1099 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

Clock arrival at the registers on the final layouts (slow corner, func
constraints, the flow's extraction; head-22 after the first round):

=================================== ================= =================
registers                           head-20           head-22
=================================== ================= =================
north region, median (range) (ns)   2.96 (2.56-3.18)  3.00 (2.64-3.17)
band channel, median (range) (ns)   4.04 (2.56-4.23)  3.02 (2.57-3.31)
south region, median (range) (ns)   2.82 (2.65-3.46)  2.88 (2.61-3.31)
whole head (ns)                     2.43-4.23         2.49-3.31
=================================== ================= =================

Timing through the stages (slow corner for setup, both corners for hold):

=============================================== ========= =========
figure                                          head-20   head-22
=============================================== ========= =========
setup at the routing stage's global route (ns)  -1.24     -0.99
setup after its repair (ns)                     -0.91     -0.35
setup, routed and extracted (ns)                -2.36     -2.30
setup after the repair on the routed database   -1.61     +0.52
setup and hold after the extracted repair (ns)  ---       +0.59, +0.07
=============================================== ========= =========

Sign-off, whole runs on the final databases (head-20 as repeated by run
head-23; head-22 after the second and third rounds of the new stage):

=============================== =================== =================== ===================
figure                          head-20             head-22, round 2    head-22, round 3
=============================== =================== =================== ===================
setup, worst mode and corner    -2.53 ns (218 ends) +0.23 ns            +0.23 ns
hold, worst mode and corner     -0.14 ns (15 ends)  +0.076 ns           +0.076 ns
port registers from the mean    1.28 ns             0.42 ns             0.44 ns
clock slew at typ               327.5 ps, 238 pins  149.4 ps            149.6 ps
pins over the slew limit        67                  0                   0
pins over the load limit        52                  2 (SRAM 0 outputs)  0
DRC, LVS, antennas              clean               clean               clean
verdict                         OPEN, 23 passed     FAIL, 23 passed     FAIL, 23 passed
=============================== =================== =================== ===================

The runs on head-22 end FAIL rather than OPEN only because the rows of
``signoff/pending`` for the head's slack and clocks, written for the runs
of record, now have nothing to hold (``nothing fails under the pending row
ssv_head:slack: remove the row``), and because its figures have moved
from those recorded in ``runs/signoff.csv``. The mutants stay at 25 of 30.

Open
----

The top has not been laid out on this head, so the shift stagger, the
top's timing against the head's new views and the own checks were not run
on it. The new stage applies to the top as well and has not been run there.
The head's mutants (25 of 30) keep its run from passing. The head's timing
views are written with the flow's constraints, so from commit 1578a67 on
they carry no hold check on ``scan_en`` and ``test_mode``, which the top's
modes hold by case analysis. The rows of ``signoff/pending`` for the head's
slack, clocks and electrical limits describe the runs of record, and the
next run of record on this flow will have to drop them.
