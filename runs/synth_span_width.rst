Span width at the first synthesis
=================================

The head was synthesized at each allowed ``SPAN_WIDTH`` with the flow's
synthesis script (``flow/synth.tcl``, slow-corner library, ABC mapped for
delay) on the RTL of commit 3a24c4f, to choose the width whose logic cell
count comes nearest the planned 18,000 per head. Logic cells exclude buffers
and ties; the SRAMs are counted apart.

=========== ======= ============= =========== =====================
SPAN_WIDTH  flops   other logic   logic cells area incl. SRAMs (um2)
=========== ======= ============= =========== =====================
8           8,035   23,132        31,167      1,057,558
16          8,062   25,842        33,904      1,080,075
32          8,226   30,676        38,902      1,129,765
=========== ======= ============= =========== =====================

Width 8 comes nearest, so ``ssv_head`` is built with ``SPAN_WIDTH`` = 8 and
the testbench's cases are drawn for it. The head is still 13,200 cells over
the plan at that width, and the parameter cannot close the gap: the
pixel-side datapath alone is about 14,000 cells (the staged and live color
tables are 3,276 flops, the line above is 1,024, the symbol and tile counters
1,359), against the plan's 18,000 for the whole partition. Nothing was cut
or padded. The figure stands as a miss against the planned size; it is
within the locked ceiling of 36,000 cells.

The top without the heads came to 9,566 logic cells in a separate Yosys run
of the same RTL (``synth -flatten`` with the head as a black box), against
the planned 12,000.
