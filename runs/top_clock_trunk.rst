The top's clock trunk in the ECO stage, and the views' on-chip variation (run top-19c)
=======================================================================================

Run top-19 (record Closure rebuild) missed setup at the top by 0.353 ns
into head 0 through 13 hold cells, and its capture port skew on tck by
0.158 ns at head 0's reset synchronizer. Both come from one cause, found
here: head 0's clock arrived late because the ECO stage had routed the
core clock's trunk again with a 6.25 mm detour. Run top-19c is top-19's
``eco_start`` database taken by hand through the ECO, repair and
electrical stages of commit 978e4a2 (8 threads), with run head-26's views
and abstract as in top-19. It was judged by the flow's timing of every
mode; it was not streamed or signed off.

1. Cause
--------

The routed top of run top-19 was read as DEF at each stage, and every net's
wire length compared with the half-perimeter of its pins (a scratch
script, not in the repository). One clock net stood out, and only from
the ECO stage on:

=========================  ========  =========  ============  =============
net                        routed    eco_start  ECO (top-19)  ECO (top-19c)
=========================  ========  =========  ============  =============
``net14896`` (core clock)  1,009 um  1,009 um   6,251 um      1,009 um
``clknet_1_0_3_tck``       1,365 um  1,365 um   3,249 um      1,365 um
=========================  ========  =========  ============  =============

``net14896`` runs from the repair buffer ``wire14897`` (x = 2589 um) to
``wire14896`` (x = 1593 um) and the mode selectors of domains 1 and 2,
all on the row at y = 2011 um just above the heads (the heads' top edge
is at y = 1992 um). In the ECO stage of top-19 it went down the channel
between heads 0 and 1 on Metal2 to y = 100 um, east under the heads on
Metal3 and up the channel between heads 1 and 2: 0.942 pF, 0.98 ns of
wire delay and 2.06 ns of slew at ``wire14896`` at slow, which put head
0's selector 1.48 ns behind the other heads'.

The top's ECO stage destroys every signal wire and routes the whole top
again from a full global route (commit dab99db, for the resizer's stop
on split nets, RSZ-0074). The strip of top logic above the heads is
160 um high and needs 30 extra global-route iterations at the routing
stage; in the ECO's global route the clock nets were routed among all
the others, and this one lost. The guides that the routing stage had
stored for it run straight along y = 2008 um on Metal5.

2. Fix (commits 916de63 and 978e4a2)
------------------------------------

In the top's ECO stage a clock net keeps its wires through both global
routes while each of its pins stands on the same cell, master and place
as at the start of the stage and it has guides. The global router leaves
a net that has wires unrouted, counts its tracks as used and leaves its
guides from the routing stage in place. Ahead of the detailed route the
held nets lose their wires too, and the detailed router routes them again
inside those guides: kept as wires into the detailed router, one of them
stopped it at a head's clock pin (DRT-1010, non-orthogonal wire). All 803
routed clock nets of top-19 were held. The head's ECO stage is
unchanged.

3. Results
----------

The flow's last timing of every mode (``final_modes.txt``; on run top-19
this equalled sign-off's in every mode and corner):

================  =====================  =====================
                  top-19                 top-19c
================  =====================  =====================
ECO's global      setup -2.17, hold      no setup miss, hold
route estimate    -7.83 ns               -0.251 ns
func/bist slow    setup -0.353 ns        setup +0.861 ns
shift slow        setup +0.420 ns        setup +1.360 ns
hold, slow        +0.210 ns              +0.316 ns
hold, fast        +0.100 ns              +0.096 ns
================  =====================  =====================

The ECO's detailed route ended with no violation. Signal nets of 5 to
6.5 mm against 0.8 to 2.8 mm between their pins remain at every stage of
both runs (for example ``bist_addr[4]``, 6,428 um against 827 um); they
come from the same crowded strip, and the repair on the extracted
parasitics buffers them (the ECO's -3.39 ns from ``u_head1/alarm_info[6]``
was repaired).

4. The views' on-chip variation (commits 0551d26 and 89bb8b0)
-------------------------------------------------------------

The views check of runs head-26 and top-19 found the top timed with the
head's views up to 0.36 ns more optimistic than flat timing at slow and
0.13 ns at fast, and that ``write_timing_model`` leaves the 5% derates
out. The top derates the views' delay arcs as its own cells, but a setup
or hold arc folds in the head's own capture clock and data paths. Each
view now takes, for every input, its setup and hold slack against the
clock's ideal edge with the derates and without them, and adds the
difference to that input's setup, recovery, hold and removal arcs
(flow/view_ocv.tcl). On run head-26's final database: 335 arcs, up to
0.381 ns at slow and 0.163 ns at fast; the top's slow view of top-19
gains up to 0.429 ns over 605 arcs.

Timed with those views of head-26, the final database of top-19c read:
func slow setup +0.861 ns (unchanged; its worst path does not enter a
head), func fast hold +0.063 ns (from +0.096) and capture fast hold
+0.015 ns (from +0.096). The release run builds the top against the new
views, so its hold repair sees these arcs.
