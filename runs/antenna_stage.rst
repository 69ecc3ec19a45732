Antenna stage on the GDS count (runs head-41 and top-32)
========================================================

Runs head-40 and top-31 (record Antenna diodes at the macros' pins) put a
diode beside every macro pin and every cell input that a macro drives,
and their routed databases, counted in GDS with the macros' metal and
gates, had no net across a macro's edge over the ratio of 200. Two cell
inputs on nets inside one level were over 220 there (``place18577/A`` in
the head at 269.7 and ``place12373/A`` at the top at 418.5, both on
Metal3), and ``check_antennas`` passed both, so the flow's antenna rounds
could not reach them.

Change
------

Commit d607292 adds an antenna stage after the repair stage. The repair
stage keeps its result as ``build/LEVEL/repaired.*``. The antenna stage
streams the repaired layout, runs the own count on it
(``scripts/antenna_gds.py --gates``), puts an ``sg13g2_antennanp`` beside
each cell input of the level that the count puts over 200, legalized
with every other cell held, destroys the wires of those nets, routes them
again and writes the final database, DEF, netlist and parasitics
(``flow/antenna_eco.tcl``). The top's count takes the head's final
layout. With nothing listed the stage writes the repaired database
unchanged.

The antenna check's self-test gained two drawn gates with a 60 um Metal2
plate and a 1 um2 driver diffusion beyond the plate's end. Joined to the
driver only through Metal3 the gate must fail, and it does (18,462.7 on
Metal2); joined on Metal2 it must pass, and it does. With the three edits
of the kit's deck left out, the Metal3 case passes the deck and the
self-test fails.

Trials of the stage
-------------------

Before the build reached the stage, it was run outside the flow on the
routed databases of runs head-40 and top-31, with the lists that the
count of those databases gave:

* head, ``place18577/A`` (269.7 on Metal3): the diode stood 24.4 um from
  the pin, since the rows there are full, the net routed with no
  detailed-route violation, and the count of a 600 um window of the new
  GDS around the cell no longer lists the input. A window cuts nets at
  its edge, so the other items of that count are not figures of the
  layout;
* top, ``place12373/A`` (418.5 on Metal3) and three hold cells on
  ``scan_in[40]``, ``scan_in[34]`` and ``scan_in[20]`` (201.0 to 204.6):
  diodes 0.5 to 14.0 um from the pins, four nets routed again with no
  violation in 10 min on six threads. The count of the whole new top
  GDS, with run head-40's routed head, lists none of the four; it lists
  only the head's ``place18577/A``, which the head's own stage mends. That
  count took 26 min with eight threads, about as long as with six.

The build
---------

The build carries on runs head-40 and top-31 in a copy of their build
folder, in a fresh clone at commit d607292: the head's routing and ECO
stages and the top's routing stage are those of runs head-40 and top-31,
made with the flow of commit effb2b6 (the same as at commit 4e37bbc), and
every later stage runs here. Commit d98dba1 changed ``flow/diodes.tcl``,
an input of those three stages, after they ran: with it a net gets no
more diodes of the stages after placement than it has target pins, so
those databases hold the second diodes that their stages added beside
pins whose first diode stood beyond reach (head: 78 in the routing stage
and 140 in the ECO stage; top: 38 in the routing stage). Every later
stage runs with commit d98dba1's procedure.

To keep make from running those three stages again, their input stamps
were first left out with ``make -o``. With GNU Make 4.4.1 that did not
hold: once the stamps below an ``-o`` file were rewritten, make remade
the head's repair stage after it had ended, "due to unknown reasons",
and that run was stopped six minutes in, before it wrote anything. The
three stamps were then written for commit d607292's inputs with the dates
of the stage stamps before them (``touch -r``), and make ran without
``-o``.

The head's repair stage ran on 12 threads, its antenna stage, GDS and
views on 14, and the top's stages on 8.

Timeline
--------

=================================== ======== =============================================
step                                ended    notes
=================================== ======== =============================================
head repair stage                   09:25    66 buffers beside SRAM pins, 108 buffers in
(started 06:13)                              130 nets, 91 hold buffers, 77 diodes; 342
                                             cells added, 808 nets routed again; detailed
                                             route 7,363 violations to 0 in 17 passes,
                                             then 17 nets over a ratio, 33 diodes of
                                             ``repair_antennas`` and 1,567 violations to 0
                                             in 21 passes, many of them on one thread
head electrical round               10:14    39 cells sized up, 5 outputs buffered, two
                                             clock pins moved behind a buffer, 2 diodes;
                                             80 nets routed again, 1,467 violations to 0
                                             in 13 passes; two antenna rounds of one
                                             diode each. Flow SDC: setup +0.29 ns,
                                             hold +0.08 ns
head antenna stage: count of the    10:45    nothing over 220; two inputs over 200:
repaired layout                              ``hold25696/A`` (``cfg_wdata[17]``, 200.4 on
                                             Metal4) and ``place22233/A`` (200.3 on
                                             Metal4); 22 min on 14 threads
head antenna stage: diodes and       10:58    ``antenna_eco_diode_0`` 5.5 um from
routing                                      ``hold25696/A``, ``antenna_eco_diode_1`` 1.4 um
                                             from ``place22233/A``; two nets routed again
                                             with no violation, then one antenna round of
                                             ``repair_antennas``; flow SDC: setup +0.29 ns,
                                             hold +0.08 ns
head final mode timing, GDS, views  11:06    every mode met at both corners: func and bist
                                             setup +0.271 ns at slow, hold +0.082 ns at
                                             fast
head ``make antenna-gds-head``      11:23    no gate over 200 in the final GDS; pass
head sign-off, whole run            --       not ended when the runs stopped; of the
(``-j 7``, from 11:06)                       24 checks reported by 11:56, 23 pass and
                                             ``electrical`` fails
top ECO stage (8 threads)           --       hold repair in every mode at the start, then
                                             every net routed again; still in detailed
                                             route when the runs stopped
=================================== ======== =============================================

Results
-------

Head, final layout of run head-41:

.. code-block:: text

   head: pass (build/head/final.gds)
     0 transistor gates over the cumulative metal ratio of 200, 0 of them over 220, in 0 places
   antenna_gds: pass

The head's whole sign-off run (``make signoff-head``, with ``--record``)
had not ended when the runs stopped. By 11:56 it had reported 24 checks:
``design``, ``size``, ``structure``, ``antenna``, ``equiv``, ``placement``,
``crossings``, ``grid``, ``routing``, ``lvs``, ``parasitics``, ``corners``,
``slack`` (78 of 78 items), ``bench``, ``coverage``, ``macros``,
``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``power``, ``rtl``
and ``gatesim`` passed, and
``electrical`` fails in every mode at every corner on the
outputs of band SRAM 0:

.. code-block:: text

   FAIL  electrical   25 of 37 items passed, 1230 s
         fail capacitance/func/slow_1p08V_125C: 4 pins over; worst g_band[0].u_sram.u_macro/A_DOUT[3] 127.7 fF (at most 64), g_band[0].u_sram.u_macro/A_DOUT[0] 88.4 fF (at most 64)
         fail capacitance/func/fast_1p32V_m40C: 2 pins over; worst g_band[0].u_sram.u_macro/A_DOUT[3] 101.6 fF (at most 64), g_band[0].u_sram.u_macro/A_DOUT[0] 70.72 fF (at most 64)
         note: antenna diodes count as capacitance, and not as fanout

On the final database the read-data registers of ``A_DOUT[0]`` to
``A_DOUT[3]`` stand 238 to 285 um from their pins, and each net carries
two or three diodes 62 to 90 um from the pin: one placed by the routing
stage and one or two more that the routing stage after its repair and
the ECO stage added, with the flow of commit effb2b6, beside pins whose
first diode the legalizer had put beyond reach. Whether those registers
stood as far on run head-40's placed database, and how much of the load
is the diodes' wire, was not measured. The flow's timing reads the SRAM's
Liberty from the kit's folder, which sets the same 64 fF on the read-data
bus (OpenSTA reports a netlist of one such output driving thirty
``sg13g2_buf_16`` over it), but the electrical round of this build
skipped each output of a macro and each load that a macro drives, so it
left these pins. The electrical log of this build was not kept, so what
the round printed for them was not read. The miss is listed in
``signoff/pending``. ``drc``, ``mutants`` and the rest had not reported, so the run has no verdict and wrote
no figures to ``runs/signoff.csv``. No release-bar run was made. The
head's scan simulation (``make scan-head``) passed on the final netlist:
all 8,420 bits at slow and fast, in 1,419 s.

The top's stages did not reach a final layout, so the top's GDS count,
its sign-off, the views of both levels, ``make views-check`` and the own
checks that need both levels were not run on this build.
