Head floorplan: height of the north region
==========================================

The picture of the first placements (flops coloured by unit) showed the
comparator's cells (``u_pixel``: colour table, counters, filter) spilling
from the south region into the north-east corner, next to the span engine.
The cells of ``u_pixel`` with a unit name alone took 382,000 um2, and the
south region held about 490,000 um2 of cells at the placement density. We
tried a smaller north region, 25% of the height left beside the SRAMs and
the band channel instead of 40%, so that the comparator fits south of SRAM 2.

It made routing worse, not better. The span engine and the fetch logic were
then packed into 268 um under the partition pins:

.. code-block:: text

   Metal2          131744         81359           61.76%             1 /  3 / 1497
   Metal3          268510        137735           51.30%             4 /  1 / 554
   Metal4          324431        107023           32.99%             1 /  6 / 1829
   Metal5          455605         85263           18.71%             4 /  2 / 148
   Total          1180290        411380           34.85%            10 / 12 / 4028

=============================== =============== ===============
figure                          north 40%       north 25%
=============================== =============== ===============
WNS placed (ns)                 0.00            -0.45
WNS at global route (ns)        -3.05           -4.31
TNS at global route (ns)        -113.34         -1051.66
after repair at global route    -0.38 / -1.47   stopped at 28 min
global-route overflow           0               4,028
=============================== =============== ===============

The two runs were on different versions of the RTL, so the figures show the
direction only. We went back to 40%. The comparator's spill north is then
the price of a north region that routes, and the nets it adds past the SRAMs
are what the repair at global route buffers.
