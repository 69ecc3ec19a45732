Scan chains
===========

The chains are stitched in the placement stage, right after global
placement and before the repairs, so that the resizer buffers the chain
wires with the rest. The floorplan stage has already swapped every flop for
its scan twin.

In the head (``flow/head/scan.tcl``) the scan flops are sorted north to
south and cut into one band for each ``scan_in`` port, with equal counts.
Each band is walked in rows of 20 um, west to east and back, and the chain
runs from ``scan_in[k]`` through a ``buf_4`` to the band's first flop and
from its last flop through a ``buf_4`` to ``scan_out[k]``. The RTL ties
``scan_out`` low, so the tie cell of each output goes.

At the top (``flow/top/scan.tcl``) each flop's domain is found up its clock
net to the clock selector. The flops of the top's selector and of the
register port's (which takes the top's copy of ``tck`` in the test modes)
are cut west to east into two segments for each of the 48 chains, a quarter
of them for each head. Chain k runs through a lockup latch on ``tck``, the
first segment, a latch on the top's clock, chain k mod 12 of head k / 12, a
latch on that head's clock, the second segment and a latch on ``tck`` to
``scan_out[k]``. The 88 flops of the TAP and the other ``tck`` registers stay
off the chains. No chain ends on a synchronizer's first stage.

The chains are too long
-----------------------

``scripts/check_floorplan.py`` now traces every chain from its ``scan_in``
through buffers, inverters and lockup latches, and through a head from its
``scan_in`` pin to the matching ``scan_out`` pin. On the placed head:

.. code-block:: text

   ok    scan: 12 chains (ports 12)
   ok    scan: 12 chains end on their own scan_out
   note  scan: chains of 677 to 682 flops, 0 lockup latches
   ok    scan: 8179 of 8179 scan flops on the chains
   FAIL  scan: longest chain 682 flops (at most 500)

The head has 8,179 flops and 12 scan ports, so its chains cannot be shorter
than 682 flops. The RTL of the later runs maps to 8,408 flops, and its
chains hold 697 to 701. At most 500 flops a chain would need 17 chains, and the
partition interface fixes ``scan_in`` and ``scan_out`` at 12 bits. A top
chain adds its two segments of about 29 flops each to a head chain. On the
placed top (a scratch run with the head's placed views, traced through the
head of 8,408 flops):

.. code-block:: text

   ok    scan: 48 chains end on their own scan_out
   note  scan: chains of 755 to 760 flops, 192 lockup latches
   note  scan: 2815 of the top's 2903 scan flops on the chains (the TAP's stay off)
   FAIL  scan: longest chain 760 flops (at most 500)

This is a consequence of the head's size (8,179 flops where the
plan had room for about 6,000 at 12 chains), and it stays open until the
interface gets more scan ports or the head fewer flops. It stands in
``signoff/pending`` as ``scan_chain_length``, and the script reports the
length as open, not failed, while that row is there.

The tracing was shown to fail on a scratch copy of the placed head in which
the scan input of one flop of chain 3 was disconnected:

.. code-block:: text

   FAIL  scan: 11 chains end on their own scan_out (scan_in[3] (no end))
   note  scan: chains of 1 to 682 flops, 0 lockup latches
   FAIL  scan: 7498 of 8179 scan flops on the chains

Not checked: shift through the chains in simulation, and the hold of the
crossings at the top, which depends on the stagger and is left to sign-off.
