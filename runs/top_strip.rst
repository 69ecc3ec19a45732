Top floorplan: room under the display-list SRAMs
================================================

The first placement of ``ssv_top`` met setup at placement (-0.09 ns, one
SRAM read register) but global route left 17,548 gcells of overflow:

.. code-block:: text

   Metal2          180502         78846           43.68%             1 /  5 / 3966
   Metal3          321569        169055           52.57%             6 /  2 / 9529
   Metal4          436312        106966           24.52%             1 /  5 / 3022
   Metal5          548856        163876           29.86%             7 /  1 / 1031
   Total          1487239        518743           34.88%            15 / 13 / 17548

Binned by position, the congested gcells lay between x = 0 and 1600 um, over
the two display-list SRAMs and over heads 0 and 1 just south of them. The
strip had been sized from the top's cell area alone (249 um), so under the
SRAMs, which stand against the north edge, only 48 um were left. Through
that gap ran head 0's partition pins, both SRAMs' pins (they face south)
and the display-list link from the west edge. The heads' abstracts block
Metal1 to Metal5, so nothing can go round through them.

The strip is now at least an SRAM, its keep-out and a 150 um channel high,
like the band channel in the head, which made it 351.5 um.

=================================== =========== ===========
figure                              before      after
=================================== =========== ===========
strip height (um)                   249.5       351.5
core (um)                           4818 x 2128 4818 x 2230
WNS placed (ns)                     -0.09       0.00
WNS after repair at global route    stopped     0.00
global-route overflow               17,548      0
=================================== =========== ===========

The run before the change was stopped while repairing at global route, so
its timing there was not recorded. Setup at placement passes with ideal
clocks, where the SRAM read registers have the least room (the plan clocks
the SRAMs early at the clock tree).
