First synthesis of the head
===========================

The first full synthesis of ``ssv_head`` from the RTL mapped 31,883 logic
cells, well over the planned 18,000 but inside the specification's ceiling.
We count logic cells without buffers and ties (``scripts/cell_count.py`` on
Yosys's statistics):

.. code-block:: text

   buffers            12
   ties                2
   flops            8240
   other logic     23643
   logic cells     31883
   cell area       1074857.4 um2 (macros and black boxes included)

Most of the flops sit in a few units, counted by register name in the
netlist:

================================ =====
unit                             flops
================================ =====
``u_pixel.u_color_table``        3,276
``u_pixel.u_symbol_counters``    1,106
``u_pixel.u_filter``             1,063
``u_span`` and ``u_span.u_walk``   891
``u_fetch``                        399
``u_pixel.u_tile_counters``        307
================================ =====

The colour table alone is 63 entries of 26 bits, staged and live, in flops.
The standard cells take 624,550 um2 and the scan flops would add 119,605 um2,
against about 0.40 mm2 with scan in the plan. The floorplan derives its core
from these figures, so the partition grows from the planned 975 x 1560 um to
1169 x 1848 um at 56% and keeps its aspect of about 1.6. The side channels
beside the SRAMs widen with it, from about 190 um together to 385 um.

Later versions of the RTL came out at 33,656 logic cells (8,062 flops) and
the floorplan followed. Nothing failed here, but the size decides the top's
width (four heads), so we record it.
