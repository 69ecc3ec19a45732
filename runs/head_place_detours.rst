Head placement: nets that go round the SRAMs
============================================

With setup met at placement, the same database read 2.45 ns short at global
route, with 471 ns of TNS. The worst path is a 32-bit counter in the head
registers:

.. code-block:: text

   u_regs.span_cycles[24]$_DFFE_PN0P_/Q -> u_regs.span_cycles[25]$_DFFE_PN0P_/D  -2.448
   _33420_/Y   sg13g2_nor4_1   (504, 1461)   slew 4.51
   _33422_/C   sg13g2_nand4_1  (504, 1181)

The counter's cells were placed on both sides of SRAM 0, at the same x near
the middle of the macro. An SRAM blocks Metal1 to Metal4 and Metal5 runs east
to west, so the router takes such a net out to a side channel and back, about
800 um where placement had estimated 280. ``scripts/channel_crossings.py``
counts 260 to 281 nets that pass each SRAM row, and the worst pins lie 390 um
from a channel.

We added a repair with global-route parasitics to the placement stage:
``repair_design``, incremental global route and detailed placement, then
``repair_timing -setup`` and the same again. The stage took 4 minutes on 8
threads instead of 3.7.

=================================== ========== ==========
figure                              before     after
=================================== ========== ==========
WNS at placement (ns)               0.00       0.00
WNS at global route (ns)            -2.45      -0.07
TNS at global route (ns)            -471.59    -0.08
global-route overflow               0          0
design area, macros included (um2)  1,265,083  1,266,501
=================================== ========== ==========

Keeping a unit's cells on one side of an SRAM (regions for the head
registers and the span engine) would remove the cause rather than buffer
it. That was not tried.
