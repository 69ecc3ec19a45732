Top with 80 chains and the registered broadcast
===============================================

Run top-18, the top with 80 scan chains, the distributor's registered
broadcast and the stagger steps of 12, 16, 9 and 12 cells, built with 7
threads in ``build/`` against the head of run head-25 (its abstract from the
tree stage, then its routed views from the ECO stage on).

The flow's constraints
----------------------

The first tree of the run read -0.89 ns at slow, on paths from the heads'
scan outputs into the top's chain flops:

.. code-block:: text

   -0.89  u_head0 (falling edge-triggered flip-flop clocked by core_clk) -> u_distributor.broadcast_word[7]$_DFF_P_
   -0.87  u_head0 (falling edge-triggered flip-flop clocked by core_clk) -> read_data[110]$_DFF_P_

Each head chain now ends in a lockup latch, which the head's timing view
shows as launching on the falling edge of its clock, so at the core clock
these are half-cycle paths. They carry data only in shift. An exception
written ``-from`` the heads' pins matched nothing, since a timing view starts
the path at the block's clock pin, and the exception now goes ``-through``
them. The same paths showed in the functional mode of sign-off (-0.85 ns on
the routed top), because the kit's scan flops keep the setup check on their
scan data input whatever the scan enable is. The functional constraints now
drop that setup check through the heads' scan outputs as well, with a proof
in the chain check: every head scan output drives only scan data inputs (80
of 80 on the placed top, and 79 of 80 when one is joined to a flop's D input
by hand). The bound from tck into reg_clk now starts at the scan-in latches,
and the flow's worst paths are the distributor's.

The ECO stage
-------------

The top's ECO stage stopped twice. First the resizer stopped in the
incremental global route (``GRT-0703``, a pin with no segment of its net's
route). Two repair buffers from placement had lost their loads, and so had
eight leaf buffers of the heads' reset synchronizers' old tree, but removing
them did not help, so the top now routes globally in full in that stage.
Then the detailed router stopped on a buffer whose only loads had been
those removed (``DRT-0222``), so buffers without loads are removed in passes.

Figures
-------

============================ ================= =================
figure, flow's last stage    top-17            top-18
============================ ================= =================
setup, func, slow            -0.17 ns (flow)   -0.481 ns
                             -12.05 ns read at
                             reg_rdata
hold, every mode and corner  -0.15 ns fast     +0.047 ns
global route overflow        0                 0
DRC after routing            0                 0
============================ ================= =================

The worst path is now inside the distributor's head contexts, from a
context's bank select through the record-complete compare, the read
arbitration and the next position, about 25 cells and 15 buffers.

Sign-off and own checks
-----------------------

The whole sign-off run of top-18 (``signoff run signoff/ssv_top.toml -j 8
--record``) passed 23 checks, DRC, LVS, crossings, structure, IR, gate
simulation, coverage and mutants (26 of 30) among them:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.48108 ns (at least 0), u_distributor.context_bank[1]$_DFFE_PN0P_/Q
        to u_distributor.position[23]$_DFFE_PN0P_/D; 53 of 7053 endpoints miss, by 13.74 ns in all
   fail removal/capture/slow_1p08V_125C: -0.15063 ns (at least 0), reg_rst_n to u_reg_reset.first_stage$_DFF_PN0_/RESET_B
   fail hold/capture/fast_1p32V_m40C: -0.1006 ns (at least 0), tap3_valid to u_head3/tap_valid
   fail crossings/func: core_clk to reg_clk: no bound on the paths to reg_rdata[0]$_DFFE_PN0P_/SCD,
        reg_rdata[16]$_DFFE_PN0P_/SCD and 14 more

The last one came from the functional exception through the heads' scan
outputs, which also took the crossing's bound off the 16 paths from a head
chain into the register port's flops. The exception now ends at
``core_clk`` (commit 80f9b65); ``signoff run --only
constrained,exceptions,sdc,slack`` on the same layout then passed
``constrained`` (33 of 33) with the same slack. The removal and hold misses
are capture-mode paths that the flow never repairs: its constraints hold no
removal check from the resets, and it repairs hold in each mode only at the
tree stage. Clock slew at typ is 48 ps (581 ps on top-17, whose worst pins
were the lockup latches after the heads' chains, now inside the heads), and
the tck port registers lie within 1.31 ns of their mean (limit 1.5 ns).

Flat timing of the top with both netlists and each corner's scaled
parasitics agrees with the two levels' own runs: func setup -0.481 ns (the
distributor), capture hold -0.151 ns at slow and -0.202 ns at fast across
head 3's tap_valid pin (-0.101 ns through the head's view), and no path
inside a head misses. The shift stagger passes with fast gaps of 2.09 to
2.97 ns and at least 5.44 ns at slow, and the top-into-head0 crossing at
slow now keeps 1.98 ns (0.38 ns on top-16). IR drop at 1.25 times the
workloads is 1.307% (functional, VSS) and 0.532% (shift) for both levels
together, the hold-buffer share is 3.25% at the head and 5.16% at the top,
and memory BIST (all 14 SRAMs) and the four-state run pass on the final
netlists.

============================== ================== ==================
sign-off figure                top-17             top-18
============================== ================== ==================
setup, func, slow              -0.57 ns (252)     -0.481 ns (53)
hold and removal, worst        -0.20 ns capture   -0.151 ns capture
clock slew at typ              581 ps             48 ps
SRAM input slew over limit     1 pin              none
checks passed                  22                 23
============================== ================== ==================

The hand-off views and their check were made by running the recipes of
``make views`` and ``make views-check`` by hand, since make would have
rebuilt the top for the constraint change of commit 80f9b65. The first try
ran without the platform's path set, so the top's views were not written,
and the check failed on the old LEF's scan pins, as it should. With the
views written, the LEF pins, outlines and GDS vias of both levels pass, and
the timing comparison fails: through a head pin the head's views read up to
0.33 ns better than flat timing at slow (capture hold into head 3, 0.400
against 0.070 ns) and about 0.10 ns better at fast, against a margin of 0.1
ns. Paths that stay in the top agree within 0.004 ns. The cause is not yet
found.
