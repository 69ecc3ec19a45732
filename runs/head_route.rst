Head routing: nets across the SRAM stack
========================================

The routing stage starts with a global route of the head after the clock
tree, with the layer adjustments of the placement stage, and stops if any
overflow is left. It has stopped there in every run so far:

.. code-block:: text

   Metal2          133081         81052           60.90%             0 /  2 / 71
   Metal3          272222        138582           50.91%             1 /  0 / 9
   Metal4          327573        126720           38.68%             0 /  3 / 260
   Metal5          461766         94936           20.56%             2 /  1 / 8
   Total          1194642        441290           36.94%             3 /  6 / 348
   [ERROR GRT-0116] Global routing finished with congestion.

Binned by position, nearly all of it was vertical and lay over the SRAMs
themselves, at x = 500 to 600 um from y = 600 to 1,000 um, with one unit of
overflow on each gcell that a net crossed. The nets were two-pin nets from
the band channel to the comparator region (``entry_wdata`` of the colour
table), and the chains of delay buffers with which the tree builder
balances its branches. The SRAMs obstruct Metal2 to Metal4 with thousands
of small shapes, and the router counted tracks between them and went
straight across.

We closed Metal2 to Metal4 over each SRAM to the global router (a region
adjustment of 1.0, in the placement and the routing stage), so that only
Metal5 passes over them. The placement stage's global route then still
ended with no overflow, after its repair. The routing stage, after the new
clock tree, did not:

.. code-block:: text

   Metal2          134965         78141           57.90%             0 /  2 / 325
   Metal4          332404        126417           38.03%             0 /  2 / 682
   Total          1215561        424497           34.92%             2 /  5 / 1083

Now the overflow lay over SRAM 0 (y = 1,217 to 1,409 um), on gcells whose
capacity is 0, from clock nets and a few signal nets. The top levels of the
tree are placed at the centre of their sinks, which here is the band
channel, and a branch from there reaches leaf buffers both north of SRAM 0
and south of SRAM 2. Such a net has to leave through a side channel and
come back, 400 um each way, and the router did not find those detours in
100 extra iterations. ``-obstruction_aware`` keeps the tree's buffers off
the SRAMs but not its wires.

=================================== ========== ========== ========== ==========
figure                              run 1      run 2      run 3      run 4
=================================== ========== ========== ========== ==========
clock tree                          2 corners  slow       slow       slow
Metal2 to Metal4 over the SRAMs     open       open       closed     closed
extra iterations of global route    50         100        100        30
overflow after the placement stage  0          0          0          0
overflow in the routing stage       348        798        1,083      379
hold buffers in the tree stage      1,677      305        695        695
=================================== ========== ========== ========== ==========

Runs 3 and 4 share one placement and tree. Run 4 is a scratch copy of the
routing stage that goes on despite the overflow (``-allow_congestion``),
to see what detailed routing makes of it.

Run 4 also left out the repair at global route and the antenna repair
before detailed routing. An earlier scratch run that kept the repair at
global route stopped in it, in the incremental route (``GRT-0232 Routing
congestion too high``), after more than ten minutes in its first pass. At
global route run 4 read -0.95 ns of setup (TNS -11.39) and -0.45 ns of hold
at the fast corner, which the dropped repair would have had to mend.
Detailed routing of run 4 (8 threads) started from 19,957 violations and
fell quickly, then slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 181.
   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
   Cut Spacing          0      0      0      3      0
   Metal Spacing        0      0     16      0     12
   Short                2      2    144      0      2

It had 173 violations after the 12th pass and 381 after the 18th, 26
minutes after the stage started, and was stopped there. Where the
Metal4 shorts lie was not looked at. Metal4 is the layer on which the
global route crossed SRAM 0.

Open: the routing stage does not pass global route on the head, so there is
no routed head, no GDS of either level and no sign-off run on a layout. The
next step is to keep the clock tree's branches from spanning the SRAM
stack, for example by building the tree of the north region and the band
channel apart from the comparator region's, or by routing the crossing
branches through the side channels on purpose.
