Closure rebuild: the flow reads timing as sign-off does (runs head-26 and top-19)
==================================================================================

Runs head-26 and top-19 are one ``make signoff NUM_THREADS=7`` in a fresh
clone of commit dab99db, with ``build/`` linked to an empty folder; the
flow of both levels took 2 h 32 min to the views there, the head's sign-off running
beside the top's flow. The run
of record before them was head-25 and top-18 (record Top with 80 chains and
the registered broadcast), which left four misses whose causes this round
found: the flow read capture timing differently from sign-off, the hand-off
views used the nominal extraction at every corner, one repair buffer kept a
net over its capacitance limit, and the top repaired capture hold only at
the tree stage. The distributor's shorter context path (commit 72a54df) is
laid out here for the first time. Sections 1 to 4 give the causes and
fixes, section 5 the results, and section 6 what the results showed and
what was changed after the run.

1. The port budgets' reference register in the flow
---------------------------------------------------

Sign-off read removal of -0.151 ns at slow in capture at the register port's
reset synchronizer, and hold of -0.101 ns at fast into head 3's
``tap_valid``, where the flow's own capture timing of the same routed top
read +0.42 ns and +0.26 ns. The launch side of both paths is the input
delay of a port, which counts from the register nearest the mean clock
arrival (the sign-off installation's budget procedure, run as the
constraints are read). Sign-off reads the parasitics, then the
constraints, then the parasitics again. The flow read the constraints
first, so the procedure measured arrivals without wires and picked
``scan_head_lockup_60``, whose clock arrives at 4.79 ns at slow once the
wires are read, where sign-off picked
``u_distributor.g_head[2].buffer_word[22]$_DFFE_PP_`` at 4.22 ns. Every
input of capture mode then launched 0.57 ns later in the flow than in
sign-off, which hid both misses from the flow's hold repair.

``read_sdc_on_parasitics`` (flow/common.tcl) now loads the stage's
parasitics before and after the constraints in every session that reads
them once the tree is built. Read so, the flow's capture timing of the same
routed top of run top-18 equals sign-off's:

======================================= =========== =========== ============
top-18 routed top, capture              flow before flow after  sign-off
======================================= =========== =========== ============
removal at u_reg_reset, slow            +0.42 ns    -0.151 ns   -0.151 ns
hold into u_head3/tap_valid, fast       +0.26 ns    -0.101 ns   -0.101 ns
======================================= =========== =========== ============

2. The top's hold repair in every mode on the routed database
--------------------------------------------------------------

The flow repaired hold in each sign-off mode only after the tree; its stage
constraints after that hold no capture or shift paths. On run top-18's
routed database, capture hold read -0.225 ns at slow and -0.199 ns at fast
(the flow's mode sessions, now reading as sign-off does). The top's ECO
stage now starts with a hold repair in each mode and corner on the routed
database against the routed head's views (``eco_start`` in the Makefile),
and its full global route then wires the new cells: on that database the
repair placed 14 delay cells at slow and 90 at fast, and the ECO stage's
resizer ran on. The wires of every net go before the top's full global
route, since with the split nets' wires left in place the resizer stopped
with RSZ-0074. The head starts its ECO stage from its routed database as
before, since its global route there is incremental.

3. Views from each corner's own parasitics
------------------------------------------

The views check on runs head-25 and top-18 found the top timed with the
head's views up to 0.33 ns more optimistic than flat timing through a head
pin at slow (capture hold into head 3, 0.400 against 0.070 ns). The views
at slow and fast were written from the nominal extraction, while sign-off,
flat timing and the routed stages scale its capacitance by 1.12 at slow and
0.88 at fast. Both levels' views now read the corner's scaled extraction.
This was not the cause of the gap: on runs head-26 and top-19 the gap is
0.36 ns (section 6).

4. Slew and capacitance after the repair stage
----------------------------------------------

On run head-25 sign-off found ``wire28019/X`` at 354.9 fF against 300 fF.
The repair stage had inserted it as a ``sg13g2_buf_1`` on a long net to a
register of ``cfg_rdata``, sized on an estimate; the stage's own report
after routing read 2.24 ns of slew and 0.35 pF there, and 19 more of its
``sg13g2_buf_1`` over the flow's 0.8 ns. A new stage, ``flow/electrical.tcl``,
reads the repaired database's extraction, sizes each buffer or inverter
under size 8 that drives a pin over its limit up to size 8, and routes
their nets again. Clock gates, tree buffers and logic are reported and left.
On run head-25's final database it sized the 20 buffers, routed 40 nets
again (17 min at 4 threads), and left only four gated-clock nets over the
flow's 0.8 ns (1.53 ns at most at slow), whose clock-pin slew sign-off
judges at typical and passed at 95 ps.

5. Results
----------

Whole sign-off runs (``signoff run ... --record`` inside ``make signoff``):

=============================== ======================== ========================
figure                          head-26                  top-19
=============================== ======================== ========================
verdict                         FAIL: slack              FAIL: slack, clocks,
                                                         levels; open: equiv, rtl
setup WNS, slow                 -0.154 ns (1 endpoint)   -0.353 ns (5 endpoints)
hold and removal WNS            +0.037 ns (fast)         +0.100 ns (capture, fast)
capture removal at slow         met                      met (-0.151 on top-18)
capture hold at fast            +0.037 ns                +0.100 ns (-0.101 on
                                                         top-18)
electrical                      pass (354.9 fF pin on    pass
                                head-25 gone)
clock slew at typ               104 ps                   65 ps
port registers                  0.433 ns (limit 0.5)     1.658 ns on tck in capture
                                                         (limit 1.5)
checks passed                   27                       24
=============================== ======================== ========================

The flow's own last timing of every mode and corner (``final_modes.txt``)
equals sign-off's at both levels to the picosecond on the worst setup and
hold: head -0.154 and +0.037 ns, top -0.353 and +0.100 ns. On runs head-25
and top-18 they had differed by up to 0.57 ns in capture.

Own checks (``make checks`` inside the same run):

=============================== =============================================
check                           result
=============================== =============================================
flat timing                     FAIL: func and bist setup -0.713 ns at slow
                                (head_bist_addr[7] into head 0, and
                                tap0_sof -0.646 ns); hold -0.008 ns at fast in
                                func and -0.028 ns in capture (tap1_rgb into
                                head 1); shift meets timing
shift stagger                   PASS: fast gaps 2.23 to 2.97 ns, slow at
                                least 5.73 ns
clock-tree slew                 PASS
hold buffers                    PASS: head 3.07%, top 8.65% (5.16% on top-18)
IR at 1.25 times each workload  PASS: functional 1.291% (VSS), shift 0.528%
TM2.bR                          PASS
memory BIST, final netlists     PASS: done 10,379 core cycles after the TAP
                                instruction
four-state run                  PASS: 689 samples, no control output unknown
scan simulation                 PASS: head 8,420 bits of 20 chains, top
                                36,720 bits of 80 chains, each through a
                                flush and a load, capture and unload at
                                slow and fast (top: 42 min, the three
                                simulations at once)
views check                     pins, outlines and vias PASS; timing FAIL,
                                views up to 0.36 ns more optimistic than
                                flat timing through a head pin at slow
=============================== =============================================

6. What the results showed, and the changes after the run
-------------------------------------------------------------

*The head's setup path.* The one miss runs from ``u_pixel.count_column[0]``
through ten ``sg13g2_buf_1`` in a row, a fanout tree that placement built
for the kit's fanout limit of 8, to ``u_tile_counters.update_value[2]``.
The repair stages size cells on estimates and left them. Commit 646a61d
extends the electrical round: buffers and inverters of size 1 and 2 on
paths within the setup margin at slow take size 4. Run on run head-26's
final database in a scratch folder, it sized 13 buffers, routed 16 nets
again, and the flow then read +0.18 ns of setup at slow and +0.04 ns of
hold at fast. That database has not been through sign-off.

*The top's setup and port registers.* Head 0's domain is clocked late.
The core clock runs from the east end of the strip to the west through
repair buffers about 1 mm apart. The net from ``wire14897`` (x = 2589 um) to
``wire14896`` (x = 1593 um) and the selectors of heads 1 and 2 spans 990 um
but has 6.25 mm of wire in 95 segments on Metal2 to Metal5 (routed DEF), and
0.942 pF; in func at slow its wire delay to ``wire14896`` is 0.98 ns with
2.06 ns of slew there, and the stage to head 0's selector takes 1.48 ns. The
synchronizer of head 0's reset is clocked 1.658 ns after the mean of the
tck port registers in capture at slow, over the 1.5 ns limit, and the hold
repairs put 13 delay cells on ``head_bist_addr[7]`` into head 0, which then
misses setup by 0.353 ns. Why the router took that detour on a clock net
has not been read yet.

*The flow's setup guard.* The mode sessions' list of endpoints near setup
at slow was taken after the repair, on the placement estimate, and was
empty at both the tree stage and eco_start of run top-19. Commit 93b66b1
takes it on the stage's parasitics before the repair; on run top-18's
routed top it then lists 66 endpoints.

*The views.* After section 3 the gap between the top timed with the head's
views and flat timing is still up to 0.36 ns at slow, and of the same sign
for setup and for hold. A slow view written with the 5% derates and one
written after ``unset_timing_derate`` came out identical, so
``write_timing_model`` leaves the derates out: the head's internal clock and
data paths carry no OCV in its views, while flat timing derates them. Flat
timing is therefore the reference for paths through a head pin, and the
top's sign-off, which times the views as given, reads them up to 0.36 ns
better.

*Hold buffers at the top* rose from 5.16% to 8.65% of cell area with the
repair at eco_start and the empty guard.

*The views check under make.* It ran beside flat timing, before the flat
sessions it reads had been written, and could not run; its figures above
come from running its script once flat timing had ended. The Makefile now
runs it after the other checks.

7. The head after the electrical round (run head-26e)
-----------------------------------------------------

Run head-26e is run head-26's final database after ``flow/electrical.tcl``
of commit 646a61d, run by hand in a scratch folder with 4 threads (the
database, DEF, netlist and extraction that it writes), streamed to GDS with
the Makefile's recipe, and judged by a whole sign-off run on commit 93b66b1
(testbench of commit c6099a7) with 8 threads and without ``--record``. The
round sized 13 buffers on the paths within the setup margin and routed 16
nets again; no pin was over a limit.

================================== =============== ===============
figure                             head-26         head-26e
================================== =============== ===============
verdict                            FAIL: slack     PASS (29 checks)
setup WNS, slow                    -0.154 ns       +0.156 ns
hold WNS, fast                     +0.037 ns       +0.037 ns
port registers                     0.433 ns        0.433 ns
clock slew at typ                  104 ps          104 ps
mutants (control)                  26/30 (19/20)   26/30 (19/20)
bench runs in sign-off             51 s            43 s
================================== =============== ===============

The top of run top-19 was signed off against run head-26, not head-26e,
and ``make signoff`` has not yet built head-26e's result: at the current
commit it would build the head again from the tree stage, since the mode
sessions' guard changed.
