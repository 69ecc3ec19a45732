Head clock tree: dummy loads, buffer distance and skew
======================================================

The first clock tree stage read the slow and fast corners in one session,
so that hold could be repaired at both, and stopped in the tree builder:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

With ``-dont_use_dummy_load`` it went through, but the tree was poor. The
latency ran from 1.20 to 3.61 ns (2.41 ns of skew), the clock path held 19
to 26 cells, and hold repair put in 1,677 buffers:

.. code-block:: text

   1.20         network latency u_pixel.u_symbol_counters.update_threshold[4]$_DFF_PN0_/CLK
           3.61 network latency pixel_rgb[23]$_DFF_P_/CLK
   [INFO RSZ-0032] Inserted 1677 hold buffers.

The head has 160 clock gates, and one of them (the live colour table)
clocks 1,639 flops, so the tree is balanced between deep gated branches and
shallow free ones. Without dummy loads the builder balances coarsely. We
built the tree on the placed head in scratch sessions with the slow corner
alone and compared, before any repair:

======================================== ========= ============ ===========
tree                                     skew (ns) latency (ns) delay cells
======================================== ========= ============ ===========
two corners, no dummy loads              2.41      1.20 - 3.61  105
one corner, buffers every 100 um         1.09      2.57 - 3.66  105
one corner, buffers every 200 um         1.03      2.10 - 3.13  76
the same with ``-balance_levels``        1.03      2.10 - 3.13  76
the same with ``-obstruction_aware``     1.03      2.10 - 3.13  76
======================================== ========= ============ ===========

The stage now reads the slow corner alone, builds the tree with buffers
every 200 um from ``buf_8`` and ``buf_16``, keeps buffers off the macros
(which matters at the top, see its record), and repairs setup and hold
there. Hold at the slow corner is the binding one on the SRAM inputs
(1.05 ns). Hold at the fast corner is repaired at global route, where both
corners are read.

=================================== ============= ==================
figure                              two corners   slow corner alone
=================================== ============= ==================
clock skew (ns)                     2.41          1.03 to 1.20
hold buffers                        1,677         305 to 695
worst setup slack after repair (ns) +0.12         +0.07 to +0.18
worst hold slack after repair (ns)  +0.07         +0.07
design area (um2)                   1,381,846     1,354,107
=================================== ============= ==================

The slow-corner figures are from two runs on the same scripts, the second
after global route closed the SRAMs' lower layers (see the routing record),
which moved the placement. The skew of about 1 ns is still large, and most
of it lies between the gated branches. The clock buffers take about 94,000
um2, a tenth of the cell area, because every leaf drives at most 8 flops
and the builder chose ``buf_16`` and ``buf_8`` only. Hold buffers take
1.2% of the cell area, against the limit of 10%.
