Checks of the placed levels
===========================

``make ci-head`` ends with two checks on the placed head, and ``make
top-check`` runs the same two on the top. ``flow/check.tcl`` reads the
placed database and the flow SDC in OpenROAD and fails on a constraint that
matches nothing, an unconstrained endpoint, a macro that is not fixed, lies
outside the core, is off the manufacturing grid or overlaps another, a
supply pin on no supply net, a grid that ``check_power_grid`` finds open, or
an illegal placement. ``scripts/check_floorplan.py`` holds the database and
the flow settings to the floorplan targets and reports global-route
overflow in the side channels.

The first check failed for real on the first placed head (14,098 supply
pins of added cells on no net, see the placement record). A later top run
showed ``global_connect`` skipping the stagger's delay cells because they
are dont_touch:

.. code-block:: text

   [WARNING ODB-0383] u_test_clocks.g_step\[1\].u_chain.g_cell\[0\].u_delay is marked do not touch and will be skipped in global connections.

so the flow now releases them around ``global_connect``.

The other branches were each shown to fail on the placed head with one
thing broken in a scratch copy: a flow SDC with an input delay on a port
that does not exist, an SDC with no clock, and the database with SRAM 0
moved by 3 nm east and 250 um north.

.. code-block:: text

   FAIL constraint: [WARNING STA-0366] port 'no_such_port' not found.
   Checks of ssv_head: 1 failures

   FAIL unconstrained endpoint: alarm_info[0]
   Checks of ssv_head: 25339 failures

   FAIL macro g_band\[0\].u_sram.u_macro is off the manufacturing grid at 202983 1467580
   FAIL placement: DPL-0033

The moved SRAM stayed inside the core and clear of the other SRAMs, so the
branches for a macro outside the core and for overlapping macros were not
seen to fail.

``check_floorplan.py`` was shown to fail on a copy of the head's settings
with two wrong values (aspect 1.2, signal layers up to TopMetal1), run
against the placed head with ``--settings``:

.. code-block:: text

   FAIL  settings: signal layers Metal2-TopMetal1 within Metal1 to Metal5
   FAIL  settings: aspect 1.20 (target 1.6)
   SystemExit: check_floorplan: 2 failures

It also failed for real on the top's taps (see the power-grid record) and,
before the congestion parsing was fixed, when the router wrote no
congestion report because there was no congestion. It now reads the
router's table of overflow by layer from the placement log and fails if
that table is missing. The router's report of congested gcells gives a
direction but no layer, so the side channels are reported by direction
(horizontal on Metal3 and Metal5, vertical on Metal2 and Metal4).

The chains are now stitched in the placement stage, and the script traces
each of them (see the record of the scan chains). The head's chains of
682 flops against 500 are reported as open while ``signoff/pending``
lists ``scan_chain_length``, and fail without that row.
