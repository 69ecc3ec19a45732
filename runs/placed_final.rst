Both levels placed on the RTL of this landing
=============================================

We placed both levels again from an empty build folder at commit 3b3e6de,
whose RTL carries every fix that the top-level testbench asked for, with
``make ci-head head-views top-place top-check NUM_THREADS=6``. The scan
chains are stitched in the placement stage, so the figures include the
chain wiring and, at the top, the 192 lockup latches. Timing is the slow
corner with ideal clocks, 5% derates and 0.26 ns setup uncertainty, read
from the stage's path reports (``place_paths.json``, ``route_paths.json``).

.. code-block:: text

   Timing at global route                 (head)
   tns max -60.08
   wns max -2.38
   Timing after repair at global route
   tns max -0.40
   wns max -0.07
   Checks of ssv_head: passed
   note  global route overflow by layer: Metal1 0, Metal2 0, Metal3 0, Metal4 0, Metal5 0
   open  scan: longest chain 701 flops (at most 500), listed in signoff/pending as scan_chain_length

=================================== ============ ============
figure                              ssv_head     ssv_top
=================================== ============ ============
logic cells at synthesis            32,289       11,715
worst setup slack placed (ns)       +0.17        -0.01
at global route, before repair (ns) -2.38        -0.47
after the repair at global route    -0.07        +0.02
TNS after the repair (ns)           -0.40        0.00
global-route overflow               0            0
utilization of the core             59%          88% (heads as macros)
scan chains                         12, 700-701  48, 758-760
=================================== ============ ============

Both levels are within the 0.43 ns that placement is allowed to miss by.
The head's drop at global route comes from nets that go round the SRAM
stack (``head_place_detours.rst``). Hold is not timed, since there is no
clock tree in these runs, and a few SRAM input pins stay up to 0.08 ns over
their 0.6 ns slew limit after ``repair_design``.
