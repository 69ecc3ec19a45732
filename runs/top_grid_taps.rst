Top power grid: taps and ring width
===================================

The top's grid is a TopMetal2 line over every TopMetal1 strap of the heads,
from the south edge of the die to the north edge, joined to the strap by a
row of vias along its whole length, with a ring whose north and south sides
(TopMetal1) tie the lines together and carry the current from the taps. The
heads repeat at 16 strap pitches (1209.6 um) with 20.16 um channels, so one
set of lines serves all four.

The first placed top failed the floorplan check on its taps:

.. code-block:: text

   FAIL  VDD: 66 taps north and 66 south on ['TopMetal2']
   FAIL  VSS: 67 taps north and 67 south on ['TopMetal2']

``pdngen`` makes a block pin of every line that it extends to the die edge.
Sign-off feeds a grid at its block pins, so the grid would have been fed all
along both edges instead of at three taps a rail on each. The power-grid
stage now removes those pins and adds the six taps of each rail itself, at
the line ends nearest a quarter, a half and three quarters of the width.

With the taps right, the sheet model (``scripts/grid_budget.py``) put the
top's drop at 1.09% of 1.2 V for 350 mW (four heads at 80 mW, the top's own
logic and SRAMs at 30 mW), against a share of 1.1%. The head's figure of
60 mW comes from ``report_power`` on the placed head at the typical corner
with an input activity of 0.2 and ideal clocks, and 80 mW allows for the
clock tree. Almost 80% of the drop was in the ring's sides, which carry each
tap's current sideways along the edge, so we widened them from 20 to 30 um
and the die margin from 60 to 80 um to hold them.

=================================== =========== ===========
figure                              before      after
=================================== =========== ===========
taps a rail, north and south        66 / 66     3 / 3
ring sides (um)                     20          30
top drop, sheet model               1.09%       0.80%
partition drop, sheet model         0.006%      0.006%
TopMetal2 pairs under 5 um (TM2.bR) 0           0
=================================== =========== ===========

These are estimates from a sheet model and from power with ideal clocks.
Sign-off's drop analysis has not been run on either level.
