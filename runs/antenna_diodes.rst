Antenna diodes at the macros' pins (runs head-40 and top-31)
============================================================

A count of the top's GDS of release 1.3 that takes in the metal and gates
inside the heads and the SRAMs, and credits a driver or diode only from
the metal layer that joins it to a gate, put 32 nets over the kit's
cumulative metal ratio of 200, the worst 585 on Metal4 at a top buffer on
``head_cfg_rdata[117]``. Sign-off's antenna check and the flow's antenna
rounds use ``check_antennas``, which sees of a macro only its LEF, and both
passed. That count was not repeated here, because release 1.3's layout was
not rebuilt.

Cause and change
----------------

Most of those nets cross a macro's edge. A head output drives a top cell
across hundreds of micrometres of Metal3 and Metal4, and the driver inside
the head joins the wire only through the head's own metal. Behind an
SRAM's pin the SRAM's own wire adds to the ratio, and its LEF does not
state it. The flow now puts an ``sg13g2_antennanp`` beside each SRAM input
and each cell input that an SRAM drives, at both levels, and beside each
head input and each top cell input that a head drives
(``flow/diodes.tcl``). The routing stage places them before the first
parasitics estimate, with every other cell held, and the routing, ECO,
repair and electrical stages add one for any such pin that their repairs
leave without a diode within reach (40 um for a macro pin, 30 um for a
cell pin).

The own check ``make antenna-gds`` (``scripts/antenna_gds.py``) runs a copy
of the kit's antenna deck, made at run time, on each final GDS with the
macros' metal and gates. In the copy a driver or diode counts only from
the layer that joins it, and never lifts the limit to that of a protected
gate. The check names the cell input at each gate over the limit from the
level's final database. Its self-test, which the test command runs, draws
one gate with a 60 um Metal2 plate, which fails at a ratio of 18,463, and
one with a 0.5 um plate, which passes.

The build
---------

``make signoff NUM_THREADS=7`` ran in a fresh clone of the checkout with
``build/`` linked to an empty folder. Synthesis, floorplan, power grid,
placement and tree stages of both levels were made first (``make
head-abstract top-cts`` at commit ba621f1), and no later commit changes
their inputs. The first routing stage
of both levels stopped at global route with EST-0104 (inconsistent
parasitics state), because the diodes were placed after the placement
estimate. Commit effb2b6 places them ahead of it, and both routing stages
ran again. The head's stages then went on in ``make head``, the top's
routing stage in its own make, and ``make signoff`` took over once both
had ended.

Timeline
--------

=================================== ======== =============================================
step                                ended    notes
=================================== ======== =============================================
``make head-abstract top-cts``      23:50    commit ba621f1
head and top synthesis              23:51    head 8,410 flops, top 3,075
head placement                      23:58    setup -0.53 ns (TNS -3.04 ns), as in
                                             release 1.3
head tree stage and abstract        00:05
top placement and tree stage        00:19
first routing stages of both        --       stopped with EST-0104 at global route,
levels                                       seen at 00:35
routing stages again, commit        00:36
effb2b6
top routed                          01:09    global route without overflow (demand
                                             376,892 of 2,290,722); setup -0.70 ns,
                                             hold -0.07 ns (flow SDC); func at slow
                                             +0.381 ns
head routed                         01:54    global route without overflow (demand
                                             412,233 of 1,297,948); setup -3.139 ns
                                             at slow (recovery on the reset tree, as
                                             in release 1.3), hold -0.177 ns at fast
``make signoff`` starts             01:55    it wrote the head's abstract again, for a
                                             reason not found. The content was the
                                             same, as the top's stage stamps show
head ECO stage                      03:33    func setup +0.224 ns at slow, hold
                                             -0.124 ns at fast
head repair stage                   running  at 05:14 still in detailed route: 869
                                             nets routed again, 3 violations after 16
                                             passes (7,726 at the start)
=================================== ======== =============================================


Diodes placed
-------------

======================= ================= =================
stage                   ``ssv_head``      ``ssv_top``
======================= ================= =================
pins that need a diode  1,044             1,728
routing, before global  1,044             1,728
route                   (966 within reach (1,690 within
                        after             reach)
                        legalization)
routing, after repair   78                38
ECO                     140               not yet run
repair                  154               not yet run
======================= ================= =================

Where the rows beside an SRAM or a head's edge are full, the legalizer
put some diodes beyond reach, and in this build each later stage added
another diode for those pins, also beyond reach, round the band SRAMs'
pins. The head's repair stage then routed 869 nets again, and its
detailed route still had 3 violations after 16 passes (7,726 at the
start). Commit d98dba1 gives a net no more of these diodes than it has
target pins, which on run head-40's routed database leaves no pin
wanting one. Since it changes an input of the routing stage, the next
build starts again from that stage.

Antenna count before the ECO stage
----------------------------------

While the head's ECO stage ran, each level's routed database was streamed
to GDS outside the flow (the top with the head's routed GDS) and checked
with the own check. The top's routed wires are all routed again by its
ECO stage, so this tells where the faults lie, not the final figures.

.. code-block:: text

   head: FAIL
     4 transistor gates over the cumulative metal ratio of 200, 2 of them over 220
       FAIL     269.7 on Metal3    ssv_head place18577/A net net18577 from place18578/X
       stands   200.4 on Metal4    ssv_head hold25696/A net cfg_wdata[17] from port cfg_wdata[17]
   top: FAIL
     10 transistor gates over the cumulative metal ratio of 200, 4 of them over 220
       FAIL     418.5 on Metal3    ssv_top place12373/A net u_regfile.rdata_seen\[1\] from u_regfile.rdata_seen\[1\]$_DFF_PN0_/Q
       FAIL     269.7 on Metal3    ssv_head place18577/A net net18577 from place18578/X
       stands   204.6 on Metal3    ssv_top hold15611/A net scan_in[40] from port scan_in[40]
       stands   202.7 on Metal5    ssv_top hold15621/A net scan_in[34] from port scan_in[34]
       stands   201.0 on Metal3    ssv_top hold15605/A net scan_in[20] from port scan_in[20]

No net across a head's or an SRAM's edge is left over 200. The two inputs
over 220 are on nets inside one level, where the driver joins the gate's
wire only through a higher layer. ``check_antennas`` passes them, so the
flow's antenna rounds leave them. The ratios between 200 and 220 are on
input ports, whose driver lies outside the level's GDS.

State of the build
------------------

At 05:14 the top had routed and waited for the head's views, and the
head's repair stage was still in its detailed route. No sign-off run, own check of ``make signoff`` or views check
has been made on this build, and no final layout has been counted, so
neither level is signed off with the diodes. The build folder is kept,
but commit d98dba1 changes an input of the routing stage. The build went
on instead from the head's repair stage and the top's ECO stage, as runs
head-41 and top-32 (record Antenna stage on the GDS count).

What was not checked
--------------------

* The own count of the final layouts, and whether the ECO, repair and
  electrical stages, which route the nets again, leave the nets across the
  macros' edges under the ratio as the routing stage did.
* The timing and slew effect of the diodes beyond the flow's own reports.
* The floorplan checks, which ``make signoff`` does not run, were not run
  by hand on this build's placed databases.
* Release 1.3's GDS was not counted here, so its 32 nets are not
  confirmed by this project's own check.
