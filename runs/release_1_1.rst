Release 1.1 run: make signoff of commit 2d1e3ec (runs head-33 and top-26)
=========================================================================

Release 1.1 was built by one ``make signoff NUM_THREADS=7`` in a fresh
clone of commit 2d1e3ec, with ``build/`` linked to an empty folder. While
it ran, ``signoff run --release -j 4`` ran at each level on the same build
from a second checkout of the same commit, each with its own ``--out``.
Both levels end SIGNOFF PASS in the whole run and at the release bars, and
every own check of the target passes. The make ended with exit status
0.

Commit 2d1e3ec differs from commit 83fa4b3, whose clean build made runs
head-32 and top-25 (record Build of commit 83fa4b3), in records, the README,
``signoff/pending`` (its three stale rows removed), ``runs/signoff.csv``,
the IR check's cell models and the order of the steps of ``make signoff``.
None of these is read by the flow, and every database of the two builds
came out byte for byte the same: the synthesized netlists and the placed,
tree, routed, ECO and final databases of both levels, both final netlists
and DEFs, and the head's LEF view. The GDS files are not byte for
byte equal, and were not compared further.

Timeline
--------

================================== ======== ===========================================
step                               ended    notes
================================== ======== ===========================================
start of ``make signoff``          14:58
top routed                         15:30    4 extra global-route iterations, no
                                            clock-net detour; waits for the head
head routed                        15:43
head final                         16:59
head GDS and views                 17:04
top final                          17:38    ECO: 159 antenna violations and 218
                                            diodes in its first round, 4 and 4 in
                                            its second
top GDS and views                  17:41
head sign-off (``--record``)       17:43    SIGNOFF PASS, 28 checks
head ``--release``                 18:25    SIGNOFF PASS, 29 checks (started 17:38)
top ``--release``                  18:42    SIGNOFF PASS, 30 checks (started 18:00)
top sign-off (``--record``)        18:30    SIGNOFF PASS, 29 checks
own checks                         18:56    all pass
views check, end of make           18:56
================================== ======== ===========================================

The flow of both levels took 2 h 43 min to the top's GDS, against 3 h 35
min for the build of commit 83fa4b3, which ran beside other
work. The whole target took 3 h 59 min.

``make signoff`` now runs the top's sign-off beside the own checks, four
jobs at a time. Its comment says that the top's scan simulation, the
longest check, starts with the top's run. It did not: make started the
gate-level runs, the power checks, flat timing and the head's scan
simulation first, and the top's scan simulation only at 18:04, when the
head's ended, so it set the end of the target. This is left as it is in
the release commit and listed as open.

Results
-------

========================= ======================== ========================
figure                    head-33                  top-26
========================= ======================== ========================
verdict                   SIGNOFF PASS (28)        SIGNOFF PASS (29)
``--release``             SIGNOFF PASS (29)        SIGNOFF PASS (30)
setup, slow               +0.156 ns (recovery)     +0.763 ns (func)
hold, fast                +0.037 ns                +0.098 ns (shift output)
pins over a limit         none                     none
clock slew at typ         104 ps                   99 ps
port-register distance    0.431 ns                 0.264 ns core_clk,
                                                   0.885 ns tck in capture
logic cells, flops        32,289, 8,411            13,266, 3,076
cell area                 979,716 um2              431,062 um2
wire length               3.271e6 um               2.788e6 um
power, workload average   48.99 mW                 228.43 mW (macro)
IR drop (sign-off)        0.068%                   0.823%
mutants, release bars     27 of 30, control 19     27 of 30, control 18
mutants, whole run        28 of 30, control 19     28 of 30, control 18
coverage, lines/branches  100% / 99.7%             99.6% / 99.3%
========================= ======================== ========================

The top's ``equiv`` and ``rtl`` pass with the heads' 80 scan inputs gated,
and ``signoff/pending`` is empty. Both levels' DRC passes with the note
that density was not checked. The bench's runs took 53 s in the top's
release-bar run and 44 s in the head's, over the command's 40 s note. Both
whole runs ran with ``--record`` and left ``runs/signoff.csv`` as
committed, since its figures are those of runs head-32 and top-25, which
this build repeats.

Own checks
----------

Every report of ``build/checks`` equals that of the hand-run checks on the
build of commit 83fa4b3 except in its run times (compared line by line with
the time lines left out), as expected from the identical databases.

============================= ============================================
check                         result
============================= ============================================
flat timing, every mode and   PASS; setup +0.177 ns at slow inside the
corner                        heads, hold +0.037 ns at fast; across a
                              head pin setup +1.440 ns, hold +0.146 ns
shift stagger                 PASS; fast 2.19 to 3.02 ns between
                              neighbouring domains, slow at least 5.60 ns
clock-tree slew               PASS at both levels, every mode and corner
hold buffers                  PASS; head 3.07%, top 6.57%
IR drop at 1.25 times         PASS; functional 1.295% (VSS), shift 0.528%
TM2.bR spacing                PASS
memory BIST, faulty marches   PASS; 0x4000 after 10,379 core cycles; the
                              stuck bits of SRAM 6 and SRAM 0 fail their
                              own SRAM alone (0x4040, 0x4001)
four-state run                PASS; no unknown control output in 689
                              samples
scan simulation               head PASS (8,420 bits), top PASS (36,720 bits, 3,196 s)
views check                   0.022 ns for setup and 0.031 ns for hold
floorplan checks              head and top passed; ``make signoff``
                              does not run them, so
                              ``scripts/check_floorplan.py`` ran by hand
                              on the build's placed databases
============================= ============================================

A whole run and a release-bar run of the top were also made on the build of
commit 83fa4b3 from a checkout of commit 2d1e3ec before this build reached
its sign-off: SIGNOFF PASS with 29 checks and with 30. The ``rtl`` check counted
3,077 registers in that whole run, and 3,066 in this build's whole run and
in the run of commit 83fa4b3's build, on the same netlist and RTL; each
passed. The cause was not looked into.
