Okra-SSV releases
=================

After release 1.3
-----------------

The flow places an antenna diode beside each macro input and each cell
input that a macro drives. After the repair stage, an antenna stage
counts each level's repaired layout in GDS, with the macros' metal and
gates and a driver or diode credited only from the metal layer that
joins it to the gate, and puts a diode beside each cell input over the
ratio of 200. The own check ``make antenna-gds`` counts both final layouts
in the same way (README, Antenna diodes and the antenna stage). The repair stage gives the cells that an SRAM output drives their
own size back after its repairs, so that they keep their place beside the
SRAM's pins, and the electrical round buffers any macro output still over
its limit. The first build of this flow from an empty build folder (runs
head-42 and top-33, record Clean build with the antenna stage) is not
signed off: the head's final GDS has no gate over 200 and its flow timing
meets every mode, but its sign-off is not complete, and the top did not
reach a final layout. Release 1.3 stays the signed-off layout, with the defect listed under its
Known defects.

Release 1.3
-----------

Release 1.3 is the ``ssv_top`` hard macro with its four placed copies of the
``ssv_head`` partition, as built by ``make signoff NUM_THREADS=7`` in a
fresh clone on an empty build folder (runs head-39 and top-30 in
``runs/runs.csv``, record Release 1.3 run), and then judged by ``signoff
run --release`` at each level on that build. The make started on commit
531e787. Its sign-off runs missed on three layout pins, and it was started
again in the same clone at commit 386c3e3, which mends the flow's
electrical round. Make rebuilt only the stages whose inputs had changed,
from the head's repair stage and the top's ECO stage on, and kept the
earlier stages, whose inputs are the same in both commits. The hand-off
views are those of that build, written by ``make views`` into
``build/views/``.

Both levels are signed off. The head ends SIGNOFF PASS in its whole run (28
checks) and at the release bars (29 checks), the top in its whole run
(29 checks) and at the release bars (30 checks). Every own check of
``make signoff`` passed on the same build: flat timing in every mode and
corner, the shift stagger, IR at 1.25 times both workloads, TM2.bR, hold
buffers, clock-tree slew, the memory BIST with its two faulty marches, the
four-state run, the scan simulation of both levels on the final netlists,
the views check, and the floorplan checks, which ``make signoff`` does not
run and which ran by hand on copies of the same build's placed databases.
``signoff/pending`` is empty. No ECO script or metal patch outside the
flow's stages was used.

What changed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================= ========================================== ==============================================
change                                    reason                                     effect in release 1.3
========================================= ========================================== ==============================================
a start of frame ends the first band 0    in release 1.2 a restart whose band 0      band 0 of the next frame is asked for in the
request's exemption after a restart, so   overran left the exemption set, and band   last band; ``restart_overrun`` (head bench)
band 0 of the next frame waits for the    0 of the next frame went out as soon as    and ``restart_list`` (top bench) fail on
last band (commit 531e787)                the last band's stream ended (Known        release 1.2's RTL and pass
                                          defects of release 1.2)
the electrical round names an SRAM's bus  the first build of the mended RTL (runs    the three pins pass; the round buffered one
pins and buffers an SRAM input's logic    head-38 and top-29) failed sign-off on     SRAM input's driver and two counter flops in
driver, and puts a buffer beside each     A_BM[24] of a band SRAM (0.631 ns of       the head and one latch input at the top
register clock pin over 0.17 ns of slew   slew against 0.595 ns), two counter flops
at slow and beside each gate left over    at 171 ps of clock slew at typical, and
an antenna ratio (commit 386c3e3)         one top latch input at an antenna ratio
                                          of 735.99 against 200
========================================= ========================================== ==============================================

The interface specification also states three outcomes at the ports that
it had left unstated: the pixel sampled with the first high ``bist_hold``,
when the colors of the next list may be written, and which band the head
asks for after a restart whose band 0 overran.

Figures that moved
~~~~~~~~~~~~~~~~~~

Release 1.2 figures are those of runs head-37 and top-28 (record Release
1.2 run), release 1.3's those of runs head-39 and top-30.

================================= ======================== ========================
figure                            release 1.2              release 1.3
================================= ======================== ========================
head setup, slow                  +0.281 ns (setup);       +0.347 ns (recovery);
                                  recovery +0.696 ns       setup +0.358 ns
head hold, fast                   +0.076 ns                +0.075 ns
head logic cells, flops           32,126, 8,410            32,058, 8,410
head cell area                    976,786 um2              971,290 um2
head wire length                  3.195e6 um               3.074e6 um
head power, workload average      47.48 mW                 46.53 mW
head clock latency, slow          2.95 ns                  3.19 ns
head clock-tree slew, typ         96 ps                    122 ps
top setup, slow                   +0.892 ns                +0.287 ns
top hold, fast                    +0.069 ns                +0.095 ns
top cell area                     418,842 um2              421,465 um2
top wire length                   2.777e6 um               2.771e6 um
macro power, workload average     221.7 mW                 218.1 mW
flat timing across a head pin     setup +1.263 ns          setup +0.952 ns
                                  hold +0.156 ns           hold +0.142 ns
top port registers, tck capture   1.145 ns                 0.724 ns
top clock-tree slew, typ          72 ps                    63 ps
hold buffers, head and top        2.92%, 3.92%             3.11%, 4.68%
IR drop, functional, both levels  1.234%                   1.212%
mutants at the release bars       head 27, top 27 of 30    head 27, top 27 of 30
================================= ======================== ========================

Known defects
~~~~~~~~~~~~~

One defect of release 1.3 was found after it was signed off.

* Nets that cross the edge of a head or an SRAM can break the kit's
  cumulative metal antenna ratio of 200 in the top's GDS, because the
  flow's antenna rounds and sign-off's antenna check see a macro only
  through its LEF. A count with the macros' metal and gates, which credits
  a driver only from the metal layer that joins it to the gate, found 32
  such nets, the worst 585 on Metal4 at a top buffer on
  ``head_cfg_rdata[117]``. The gate oxide on those nets can be damaged in
  manufacture. No use of the macro avoids it, and the layout has to be
  built again with the flow's diodes of after release 1.3.

What was open at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing was listed in ``signoff/pending``. The README lists
what the project knows to be open outside sign-off: the delay cell that the
top's hold repair put on ``test_mode``, which is static in every mode; the
bench time over the command's 40 s note; seven mutant survivors with every
bench (record Mutant survivors); three assertions of the span walk and band
port that fire at the first edge from some random start states; metal
density, which the sign-off command's DRC does not check; the order of
``make signoff``'s own checks, whose longest, the top's scan simulation,
started 14 minutes after the top's sign-off and not beside it as the
target's comment says; and the time of CI, over its aim.

Release 1.2
-----------

Release 1.2 is the ``ssv_top`` hard macro with its four placed copies of the
``ssv_head`` partition, as built by one ``make signoff NUM_THREADS=7`` from a
clean checkout of commit 3604fe5 on an empty build folder (runs head-37 and
top-28 in ``runs/runs.csv``, record Release 1.2 run), and then judged by
``signoff run --release`` at each level on that build. The hand-off views
are those of that run, written by ``make views`` into ``build/views/``.

Both levels are signed off. The head ends SIGNOFF PASS in its whole run (28
checks) and at the release bars (29 checks), the top in its whole run
(29 checks) and at the release bars (30 checks). Every own check of
``make signoff`` passed on the same build: flat timing in every mode and
corner, the shift stagger, IR at 1.25 times both workloads, TM2.bR, hold
buffers, clock-tree slew, the memory BIST with its two faulty marches, the
four-state run, the scan simulation of both levels on the final netlists,
the views check, and the floorplan checks, which ``make signoff`` does not
run and which ran by hand on the same build. ``signoff/pending`` is empty.
No ECO script or metal patch outside the flow's stages was used.

What changed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================= ========================================== ==============================================
change                                    reason                                     effect in release 1.2
========================================= ========================================== ==============================================
a head that loses its frame between its   release 1.1 dropped the end marker's       the head copies its staged colors at once;
band 0 request of a new list and that     new-list bit, so the live colors stayed    five cases of the ``color_staging`` run fail
stream's end marker keeps the marker's    old until the next commit (Known defects   on release 1.1's RTL and pass
new-list bit (commit 466e458)             of release 1.1)
the march makes done and the fail bits    one Capture-DR could read running 0 with   the assertion ``a_result_before_running``
final two ``core_clk`` cycles before      done 0 after a complete march (Known       fires on release 1.1's RTL and passes
running falls (commit 466e458)            defects of release 1.1)
the head's placement holds the 192 band   the first build of the repaired RTL        the head's routing-stage global route has
SRAM read-data registers beside their     spread SRAM 1's read-data registers        no overflow (6,738 in run head-34)
``A_DOUT`` pins through global placement  across the SRAM rows (run head-34)
(commit c2a9038)
the top's stitching removes buffers that  placement buffered 19 scan-input gates     the top's placement passes stitching and
placement puts between a scan-input gate  toward their head pins (run top-27)        its floorplan check
and its head pin (commit 7634f38)
========================================= ========================================== ==============================================

The interface specification also gained the outcomes that it had left
unstated, and its statements of the frame watchdog, of the alarm lane's
latency for overrun and sync events and of the register writes near the
end of memory BIST and near a color copy now give the cycles seen at the
pins.

Figures that moved
~~~~~~~~~~~~~~~~~~

Release 1.1 figures are those of runs head-33 and top-26 (record Release
1.1 run), release 1.2's those of runs head-37 and top-28.

================================= ======================== ========================
figure                            release 1.1              release 1.2
================================= ======================== ========================
head setup, slow                  +0.156 ns (recovery)     +0.281 ns (setup);
                                                           recovery +0.696 ns
head hold, fast                   +0.037 ns                +0.076 ns
head logic cells, flops           32,289, 8,411            32,126, 8,410
head cell area                    979,716 um2              976,786 um2
head wire length                  3.271e6 um               3.195e6 um
head power, workload average      48.99 mW                 47.48 mW
head clock latency, slow          3.61 ns                  2.95 ns
head clock-tree slew, typ         104 ps                   96 ps
top setup, slow                   +0.763 ns                +0.892 ns
top hold, fast                    +0.098 ns                +0.069 ns
top logic cells, flops            13,266, 3,076            13,264, 3,075
top cell area                     431,062 um2              418,842 um2
top wire length                   2.788e6 um               2.777e6 um
macro power, workload average     228.4 mW                 221.7 mW
flat timing across a head pin     setup +1.440 ns          setup +1.263 ns
                                  hold +0.146 ns           hold +0.156 ns
top port registers, core clock    0.264 ns                 0.168 ns
top clock-tree slew, typ          99 ps                    72 ps
hold buffers, head and top        3.07%, 6.57%             2.92%, 3.92%
IR drop, functional, both levels  1.295%                   1.234%
mutants at the release bars       head 27, top 27 of 30    head 27, top 27 of 30
================================= ======================== ========================

Known defects
~~~~~~~~~~~~~

One defect of release 1.2 was found after it was signed off. It is
repaired in release 1.3, and the workaround below applies to release 1.2
alone.

* After a restart (a disable and enable, a sync alarm, a ``band_restart``
  or the end of memory BIST), a head asks for its first band 0 once the
  sweep has ended and any older stream has its end marker. If the start of
  frame comes before that, band 0 overruns, and the head then asks for
  band 0 of the next frame as soon as the stream of the frame's last band
  has ended, which can be early in the frame, and not in the last band. A list committed after that request and before the frame's last
  band is first used one frame late, and the frame that the display draws
  from it is checked against the list before, so it raises false alarms or
  misses real errors. Software that sees an overrun event for band 0 from
  a head in the first frame after a restart should commit no list until
  that head's next start of frame.

What was open at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``signoff/pending``. The README lists what the
project knows to be open outside sign-off: the delay cell that the top's
hold repair put on ``test_mode``, which is static in every mode; the bench
time over the command's 40 s note; seven mutant survivors with every bench
(record Mutant survivors); three assertions of the span walk and band port
that fire at the first edge from some random start states; metal
density, which the sign-off command's DRC does not check; the order of
``make signoff``'s own checks, whose longest, the top's scan simulation,
started 19 minutes after the top's sign-off and not beside it as the
target's comment says; and the time of CI, over its aim.

Release 1.1
-----------

Release 1.1 is the ``ssv_top`` hard macro with its four placed copies of the
``ssv_head`` partition, as built by one ``make signoff NUM_THREADS=7`` from a
clean checkout of commit 2d1e3ec on an empty build folder (runs head-33 and
top-26 in ``runs/runs.csv``, record Release 1.1 run), and then judged by
``signoff run --release`` at each level on that build. The hand-off views
are those of that run, written by ``make views`` into ``build/views/``.

Both levels are signed off. The head ends SIGNOFF PASS in its whole run (28
checks) and at the release bars (29 checks), the top in its whole run
(29 checks) and at the release bars (30 checks). Every own check of
``make signoff`` passed on the same build: flat timing in every mode and
corner, the shift stagger, IR at 1.25 times both workloads, TM2.bR, hold
buffers, clock-tree slew, the memory BIST with its two faulty marches, the
four-state run, the scan simulation of both levels on the final netlists,
the views check, and the floorplan checks, which ``make signoff`` does not
run and which ran by hand on the same build. ``signoff/pending`` is empty.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================= ========================================== ==============================================
change                                    reason                                     effect in release 1.1
========================================= ========================================== ==============================================
a gate on each of the heads' 80 scan      the top's ``equiv`` and ``rtl`` found 80   ``equiv`` and ``rtl`` pass and both ``tool:``
inputs at the top (``ssv_scan_gate``, a   of 1,280 head inputs different: the RTL    rows are gone; the gates stand 18.6 to
kit AND cell), holding the input low      joined them to the scan ports, the final   35.2 um from their head pins; the top's
while ``test_mode`` is low                netlist to the chains' last cells          logic grows by the 80 gates
                                          (runs top-18 to top-23)
antenna figures in the head's LEF view,   the top's router and antenna check did     the top's ECO stage found 159
written from its final layout by          not see the gate area behind the head's    violations and placed 218 diodes in its
``flow/pin_antennas.py`` and put on the   pins                                       first round, 4 and 4 in its second;
top's copy of the head master by its ECO                                             sign-off's antenna check passes
stage
the electrical round buffers a register   release 1.0's one electrical miss: head    no pin over a slew, capacitance or fanout
or logic output over its limit            0's reset synchronizer at 633.6 fF         limit at either level
                                          against 600 fF
Metal3 derated to 0.3 in the top's        at 0.5 the routing stage's global route    the routing stage needed 4 extra
global routes from the clock tree on      detoured two core-clock nets by over       iterations and detoured no clock net;
(0.5 in the head, as before)              6 mm around head 0 (run top-24, record     top setup +0.763 ns, hold +0.098 ns
                                          Top routing detours)
the ECO stage's extraction under its own  run again in a used build folder, the      the top's ECO starts from the routing
name                                      ECO started from the last ECO's            stage's parasitics in every build folder
                                          parasitics (runs top-22 and top-23)
SRAM wrapper assertions from the first    they fired at the first edge of runs from  no firing of them in 40 random starts; the
reset                                     random start states                        head's synthesized netlist is unchanged
two marches on a faulty SRAM in run       the top's march had never met a failing    top mutant 16 and head mutant 15 are caught
``bist`` and in ``make gatesim``          SRAM                                       by the top-level bench; on the final
                                                                                     netlists a stuck bit fails its own SRAM
                                                                                     alone
a full frame of 768 lines on every head   bands 8 to 95 and the end of a frame were  top mutant 26 is caught in the whole run; at
(an extra bench)                          never drawn                                the release bars it stays a survivor
the IR check's activity bench models      the bench did not build on the netlist     IR DROP PASS
the kit's AND cell of the scan gates      with the gates
``make signoff`` runs the top's sign-off  the own checks waited for the top's run    the own checks end with the top's run
beside the own checks
========================================= ========================================== ==============================================

Figures that moved
~~~~~~~~~~~~~~~~~~

Release 1.0 figures are those of runs head-28 and top-21 (record Release
run), release 1.1's those of runs head-33 and top-26.

================================= ======================== ========================
figure                            release 1.0              release 1.1
================================= ======================== ========================
top verdict, whole run            SIGNOFF FAIL             SIGNOFF PASS
top setup, slow                   +0.719 ns                +0.763 ns
top hold, fast                    +0.102 ns                +0.098 ns
top pins over a limit             1 (633.6 fF, 600 fF)     none
top ``equiv`` and ``rtl``         open on ``tool:`` rows   pass
top logic cells                   13,186                   13,266
top cell area                     430,559 um2              431,062 um2
top wire length                   2.850e6 um               2.788e6 um
macro power, workload average     229.4 mW                 228.4 mW
head setup and hold               +0.156 ns, +0.037 ns     +0.156 ns, +0.037 ns
flat timing across a head pin     setup +0.730 ns          setup +1.440 ns
                                  hold +0.117 ns           hold +0.146 ns
top port registers, core clock    0.988 ns                 0.264 ns
top clock-tree slew, typ          69 ps                    99 ps
hold buffers, top                 6.77%                    6.57%
IR drop, functional, both levels  1.291%                   1.295%
mutants at the release bars       head 26, top 26 of 30    head 27, top 27 of 30
================================= ======================== ========================

Known defects
~~~~~~~~~~~~~

Two defects of release 1.1 were found after it was signed off. Both are
repaired in release 1.2, and the workarounds below apply to release 1.1
alone.

* A head that loses its frame by a disable, a sync alarm or a watchdog
  expiry after it has asked for band 0 of a newly committed list, and
  before the end marker of that band arrives, drops the marker's new-list
  bit. Its live color table then keeps the old colors, and every frame of
  the new list raises symbol alarms for the symbols whose colors changed,
  until another list is committed. Software that sees such a loss after a
  commit can commit the list again.
* The TAP takes running, done and the fail bits through one synchronizer
  each, and running falls in the same ``core_clk`` cycle in which done
  takes its value. One Capture-DR of the MBIST register can therefore read
  running 0 with done 0 after a complete march. A tester should capture
  the register once more after it first reads running 0 and take done and
  the fail bits from that second capture.

What was open at release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``signoff/pending``. The README lists what the
project knows to be open outside sign-off: the delay cell that the top's
hold repair put on ``test_mode``, which is static in every mode; the bench
time over the command's 40 s note; seven mutant survivors with every bench
(record Mutant survivors); three assertions of the span walk and band port
that fire at the first edge from some random start states; metal
density, which the sign-off command's DRC does not check; and the order of
``make signoff``'s own checks, whose longest, the top's scan simulation,
started after the head's and not beside the top's sign-off as the target's
comment says.

Release 1.0
-----------

Release 1.0 is the ``ssv_top`` hard macro with its four placed copies of the
``ssv_head`` partition, as built by one ``make signoff`` from a clean
checkout of commit 7b057da (runs head-28 and top-21 in ``runs/runs.csv``,
record Release run), and then judged by ``signoff run --release`` at each
level. The hand-off views are those of that run, written by ``make views``
into ``build/views/``.

The head partition is signed off. It ends SIGNOFF PASS in the run and at
the release bars. The top is not signed off. It fails the electrical check
on one pin, the output of head 0's reset synchronizer, at 633.6 fF against
600 fF at the slow corner. Its equivalence check and RTL comparison are
open on the heads' 80 scan inputs, which the sign-off command cannot be told
about, and the release bars count both as failures. Every other check
passes at both levels, timing in every mode and corner among them (setup
+0.156 ns in the head and +0.719 ns at the top, hold +0.037 ns and +0.102 ns).

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit de9caee. The first full pass on the frozen RTL
(runs head-23 and top-17) called for three changes to it, each made for a
report of that pass and given in the specification and the design review
(R11 to R13).

============================== ================================================ ====================================
change                         reason                                           where
============================== ================================================ ====================================
scan chains                    the chain check read 700 flops in a head chain   20 chains a head of at most 421
                               and 760 in a top chain, against 500              flops ending in a lockup latch
                                                                                inside the head; 80 chains at the
                                                                                top on ``scan_in[79:0]`` and
                                                                                ``scan_out[79:0]``, east edge
distributor read path          setup missed by 0.57 ns from the bank select     the word read is registered beside
                               into head 3's primitive buffer, about 4 mm from  the display-list SRAMs and
                               the SRAMs through about 25 cells                 broadcast registered to the four
                                                                                head contexts, each read in flight
                                                                                holding a buffer entry
planned size of the head       first synthesis gave 31,167 cells at             the specification derives about
                               ``SPAN_WIDTH`` 8, against the customer's         32,300 cells by unit; nothing was
                               estimate of about 18,000                         padded or cut
============================== ================================================ ====================================

The review of these changes moved the stagger steps onto the measured trees
(R11), moved the latch after each head chain into the head (R12) and stated
the utilization target at placement with the routed figure beside it (R13).

The layout flow changed as well. The main steps, in the order they were made:

* the head's band tree is built off the SRAM stack, and the repair stage runs
  on the extracted parasitics;
* hold is repaired after the clock tree in every sign-off mode, one session a
  mode and corner, with endpoints near their setup limit guarded;
* routing from the tree on uses a Metal2 adjustment of 0.45, since the side
  channels beside SRAMs 1 and 2 ran out of Metal2;
* the flow reads its constraints between two loads of the parasitics as
  sign-off does, so its last slack in every mode equals sign-off's;
* an electrical round after the repair stage sizes the drivers of nets over
  their slew or capacitance limit and of tight setup paths;
* the top's routed ECO starts with hold repair in every mode and keeps the
  wires of clock nets whose pins did not move, then reroutes them in their
  own guides, which removed a 6.25 mm detour on the core clock's trunk to
  head 0;
* the head's routed timing views carry the 5% on-chip variation on their
  check arcs, which ``write_timing_model`` leaves out.

The testbench gained a reset check on every port in every run, the reset
length swept over each transfer between clocks, directed cases for the
distributor's restarts, and a watchdog case for a silent head. The reset
cases are tabled in the reset test notes.

What was open at release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each open item is listed in ``signoff/pending`` with its figure.

* The top's electrical miss, 633.6 fF against 600 fF at the output of head
  0's reset synchronizer, whose route left the ECO stage with 5,905 um of
  wire for a 454 um span. Commit 54c9ce9 buffers such an output in the
  electrical round. Run top-21e, that round by hand on the release's final
  top, passes the electrical check, but no ``make signoff`` has built it.
* The top's equivalence check and RTL comparison of the heads' 80
  ``scan_in`` pins, which are joined to the chains through lockup latches at
  stitching and which the sign-off command cannot be told about. The chain
  check on the placed top and the scan simulation stand in.
* Nine surviving mutants (three at the head and six at the top). The record
  Mutant survivors gives for each why the bench does not reach it. One
  needs a frame of at least 520 lines, longer than a mutant run may take,
  and the bench's frames are never taller than 24 lines.
* The bench's runs take 61 to 63 s together, over the sign-off command's
  note of 40 s.

Builds between the releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release, a bench of the head partition alone was added to the
head's sign-off. It catches two more of the head's mutants (28 of 30), but a
release run does not count it.

A later ``make signoff`` of commit 7ec91fc, run in the release's build
folder from the head's repair stage and the top's ECO stage on (runs
head-29 and top-22), buffers the synchronizer's output and two other
register outputs at the top and one band SRAM output register in the head.
The top then passes the electrical check, and only the two ``tool:`` rows
stay open. That build is not a release, and the views of release 1.0 are
the ones described here.

A ``make signoff`` of commit 58ba67f from a clean checkout (runs head-30
and top-23, record Clean make signoff of commit 58ba67f) rebuilt both
levels from synthesis. The head's databases and views came out byte for
byte as run head-29's, and the head signs off in the whole run and at the
release bars. The top ends SIGNOFF OPEN on the two ``tool:`` rows alone,
with setup +1.349 ns and hold +0.099 ns, and every own check passes. Its
LEF view is byte for byte the one of run top-22. That build is not a
release either.


Commit 2d6fa30 was built as release 1.1 (runs head-31 and top-24, record
Build of commit 2d6fa30 for release 1.1). The head signed off again, in the
whole run and at the release bars, and the top did not, so no release 1.1
was made. It made the following changes since release 1.0, all of them in release 1.1.

========================================= ==========================================================
change                                    effect on run head-31 and top-24
========================================= ==========================================================
gate on each head scan input, held low    the top's ``equiv`` and ``rtl`` pass and their ``tool:``
while ``test_mode`` is low                rows are gone; shift setup at slow into head 0 +1.145 ns,
                                          of which the gate takes 0.18 ns
antenna figures in the head's LEF view,   the top's ECO stage found 156 nets over their ratio and
put on the top's copy of the head master  placed 230 diodes in its first round, where the routing
by its ECO stage                          stage, without the figures, found none; the top's
                                          antenna check passes
the electrical round buffers a register   two such outputs buffered on the top of this build
or logic output over its limit
the ECO stage's extraction under its      the top's ECO starts from the routing stage's parasitics
own name                                  in every build folder
SRAM wrapper assertions from the first    no firing of them in 40 random starts (96 before); the
reset                                     head's synthesized netlist is unchanged
faulty marches in run ``bist`` and in     the top's march meets a failing SRAM; top mutant 16 is
``make gatesim-bist``                     caught
full frame of 768 lines (extra bench)     top mutant 26 is caught outside a release; coverage
                                          99.6% of lines and 99.3% of branches by the bench alone
========================================= ==========================================================

The top fails ``slack`` (func setup -1.163 ns at slow, capture removal
-0.478 ns at fast) and ``electrical`` (14 pins over their slew limit at
slow), on long detours that the routing stage's global route gave two clock
nets of the core clock's tree and that the ECO stage's global route gave
one data net. These need a change of the flow and a new build.

Commit 83fa4b3 derates Metal3 to 0.3 in the top's global routes from the
clock tree on. Its clean ``make signoff NUM_THREADS=7`` (runs head-32 and
top-25, record Build of commit 83fa4b3) signed the head off again and the
top passed every design check, func setup +0.763 ns at slow and hold
+0.098 ns at fast, but its whole run ended SIGNOFF FAIL on three rows of
``signoff/pending`` that the fix had made stale, and the IR check's
activity bench lacked the model of the scan gates' AND cell. Both were
put right for release 1.1, whose build gave the same databases.
