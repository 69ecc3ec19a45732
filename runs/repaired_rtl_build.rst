Build of the repaired RTL: head routing overflow and top scan stitching
=======================================================================

Runs head-34 and top-27 were the first build of the RTL that repairs the
new-list bit of a dropped end marker and the order of the march status
(commits 466e458 and 25437d7). They ran as ``make -j2 head top views
NUM_THREADS=7`` in a fresh clone with an empty build folder. Neither level
reached a layout.

The make started on commit 466e458 and was stopped during the head's
placement, when the march assertion was added, and started again on commit
25437d7. The head's RTL is the same in both commits, and the head's
placement went on to its end in the stopped make, so the second make took
it as built. Some lines of its log were lost while the placement had no
reader on its output, among them the figures printed after the repair at
global route. The top was synthesized again: its netlist is byte for byte
that of commit 466e458, since the assertion is left out of synthesis.

Head: global route of the routing stage
---------------------------------------

The head's synthesis gave 32,126 logic cells with 8,410 flops (32,289 and
8,411 in release 1.1), on the same floorplan (core 1169.28 x 1863.54 um).
Its placement stage's global route already overflowed, by 2,487, nearly
all of it (2,318) on gcells over the SRAMs, whose Metal2 to Metal4 the flow
closes. Timing there read -3.69 ns before the stage's repair, since nets
that the router could not complete got no parasitics. The routing stage's
global route ran 70 extra iterations and stopped with GRT-0116:

.. code-block:: text

   Metal2          217352        146775           67.53%             1 /  3 / 2301
   Metal3          277522        179117           64.54%             8 /  1 / 1231
   Metal4          332404        144034           43.33%             1 /  5 / 2805
   Metal5          470670        119092           25.30%             7 /  1 / 401
   Total          1297948        589018           45.38%            17 / 10 / 6738

Of the 6,738, 5,869 lie on gcells of zero capacity over the SRAMs, so the
router found no room in the side channels for the nets that pass the SRAM
rows. ``scripts/channel_crossings.py`` counts 454 nets that pass SRAM 0 on
the placed head and 614 that pass the row of SRAMs 1 and 2, 98 of those
from the SRAM wrappers' read-data registers. The nets with most congested
gcells are read-data nets of band SRAMs 0 and 1 and buffered nets between
the band channel and the comparator region.

The nets that pass the SRAMs come from the placement. The release 1.1
head, placed again on this machine from commit 2d1e3ec with the same thread
count (run head-35, to its tree stage only), compares as follows:

===================================== ================ ================
figure (placed head)                  head-35          head-34
===================================== ================ ================
logic cells, flops                    32,289, 8,411    32,126, 8,410
HPWL after detailed placement         2,224,625 um     2,396,576 um
placement-stage global route demand   413,431          491,075
placement-stage global route overflow 0                2,487
nets passing SRAM 0                   417              454
nets passing SRAMs 1 and 2            361              614
read-data registers of SRAM 1, y      1,096 to 1,145   654 to 1,746
===================================== ================ ================

Release 1.1's placement kept SRAM 1's read-data registers in the band
channel beside the SRAM's pins; head-34's spread them from below SRAM 2 to
the north region, and so for 98 of the nets that pass SRAMs 1 and 2. The
RTL change itself removed one flop (``drop_quiet``) and a few gates, so the
difference is one of placement, not of the design.

Global routes of head-34's tree-stage database with other layer
adjustments did not remove the overflow:

============================== ========
Metal2 / Metal3 adjustment      overflow
============================== ========
0.45 / 0.5 (the flow's)         6,738
0.45 / 0.3                      3,700
0.3 / 0.3                       4,357
============================== ========

The routing stage's global route of head-35's tree-stage database, with
the flow's adjustments, ended with no overflow, so the flow and the tools on
this machine still route release 1.1's placement, and the fix lies in the
placement.

Two ways of keeping each band SRAM's read-data registers beside its pins
were tried on head-34's synthesized netlist (run head-36):

* A fence (an OpenROAD region and group) in the band channel for SRAMs 0
  and 1 and in a strip 80 um deep below SRAM 2, first as three regions and
  then as two. Global placement diverged both times (GPL-0305), after it
  had set the regions' target density to -0.06 and -0.02.
* Each register placed beside its ``A_DOUT`` pin and held there (FIRM)
  through global placement only (``flow/head/read_data.tcl``, sourced by
  the placement stage). In a first try from the floorplan script, the power
  grid's check found the held cells' rails unconnected, so the placement
  stage now places them (commit c2a9038).

The second way worked. The placed head compares with head-34 and head-35
as follows:

===================================== ========== ========== ==========
figure                                head-34    head-36    head-35
===================================== ========== ========== ==========
HPWL after detailed placement (um)    2,396,576  2,204,545  2,224,625
placement-stage global route demand   491,075    405,698    413,431
placement-stage global route overflow 2,487      213        0
nets passing SRAM 0                   454        341        417
nets passing SRAMs 1 and 2            614        346        361
routing-stage global route overflow   6,738      0          0
===================================== ========== ========== ==========

Head-36's 213 of placement-stage overflow lie on gcells over the SRAMs and
none in the side channels, so ``scripts/check_floorplan.py`` passes on it.
At global route its setup read -0.84 ns before the stage's repair and
-0.21 ns after. The tree stage met setup (+0.432 ns at slow in ``func``
and ``bist``) and hold in every mode and corner, adding 1,010 cells in
``func`` at fast (hold -0.318 ns before) and 9 in ``func`` at slow. The routing stage's global route of
its tree database, with the flow's adjustments and run by hand, ended with
no overflow and a demand of 429,978. Detailed routing and the later stages
were not run.


Top: scan stitching
-------------------

The top's placement stopped in ``flow/top/scan.tcl``:

.. code-block:: text

   Error: place.tcl, 16 scan input 0 of u_head1 is not driven by the gate of chain 20

The timing-driven global placement's repair had put a buffer between the
scan-input gate of chain 20 and head 1's pin, and likewise for 18 other
gates, since the gates stood far from their pins before stitching moves
them there. Release 1.1's netlist placed no buffer there. The stitching now
removes a plain chain of buffers between a gate and its head pin before it
checks the gate (commit 7634f38). With it, the same top placement
passed stitching, removing one buffer at each of 19 gates, and ended
with setup met at global route.

Not done
--------

No layout of the repaired RTL exists. The head of run head-36 was taken
only to its tree stage and a global route, and the top's placement of run
top-27 was not taken further, since the top must be laid out against the
new head's abstract. Neither level was signed off on the repaired RTL, and
no own check other than the floorplan checks ran on it. Release 1.1 stays
the signed-off macro. The next build is one ``make signoff`` of the
repaired RTL with these two fixes from a clean checkout.
