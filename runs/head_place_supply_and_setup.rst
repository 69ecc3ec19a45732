Head placement: unconnected supplies and the counter read path
==============================================================

The first placement of ``ssv_head`` ran global placement, ``repair_design``
and detailed placement, and reported timing at the slow corner. Two things
failed.

The CI check on the placed database found 14,098 supply pins on no net:

.. code-block:: text

   FAIL supply pin input2111/VDD is not on a POWER net
   FAIL supply pin input2111/VSS is not on a GROUND net
   Checks of ssv_head: 14098 failures

Every cell that placement added (port buffers, the placer's repair buffers,
``repair_design``'s buffers) came without supply connections, since
``global_connect`` ran only in the power-grid stage. The placement stage now
runs ``global_connect`` after its last change to the netlist.

Setup missed by 1.40 ns on six endpoints, all in the register read of a
symbol counter:

.. code-block:: text

   u_pixel.access_symbol[0]$_DFFE_PN0P_/Q -> u_pixel.symbol_count[1]$_DFF_PN0_/D  -1.403
   _29497_/Y   sg13g2_nor4_1   arrival 6.539  slew 2.37

``access_symbol`` selects one of 63 counters of 16 bits, so it fans out to
about a thousand mux inputs. The placer buffered it in a chain of five
``buf_1`` and ``buf_2`` (3.8 ns), and a ``nor4_1`` then drove a long net with
a 2.4 ns slew. This is sizing and buffering, not depth (12 levels), so we
added ``repair_timing -setup`` after detailed placement, followed by another
detailed placement.

=================================== ========== ==========
figure                              before     after
=================================== ========== ==========
WNS at placement (ns)               -1.40      0.00
TNS at placement (ns)               -2.51      0.00
WNS at global route (ns)            -1.91      -2.45
TNS at global route (ns)            -992.19    -471.59
global-route overflow               0          0
supply pins on no net               14,098     0
design area, macros included (um2)  1,265,374  1,265,083
=================================== ========== ==========

The RTL changed between the two runs (255 endpoints failed before
``repair_timing`` in the second), so the global-route figures are not a
like-for-like comparison. Hold is not judged before the clock tree.
