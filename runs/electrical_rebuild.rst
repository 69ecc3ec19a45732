Rebuild with the flow's electrical buffers (runs head-29 and top-22)
====================================================================

The release's top failed ``electrical`` on one pin, the output of head 0's
reset synchronizer, whose net the ECO stage's full global route had sent
around 5.9 mm of the strip (record Release run). Commit 54c9ce9 gives a
register or logic output over its own limit a ``sg13g2_buf_8`` in the
electrical round. This run rebuilt both levels with it through
``make signoff NUM_THREADS=7``, in the release's build folder, and ends with
commit 7ec91fc.

How it was run
--------------

The release's checkout was moved from commit 7b057da to commit 9550c9c.
Only the stages whose inputs changed in content ran again. These were the
head's repair stage with its electrical round (``flow/electrical.tcl`` is
an input), the head's GDS and views, and at the top the ECO stage, whose
inputs hold the head's views, and every stage after it. The head's stages
up to ECO and the top's up to routing are the release run's, built from a
clean checkout of commit 7b057da with the same inputs.

The first attempt stopped in the top's ECO stage at 08:52. Its full global
route ended with one overflow in the strip and GRT-0116::

    violation type: Horizontal congestion
        srcs: net:_06785_ net:_08401_ net:net13095 net:net15027 net:net15958 net:net15979
        comment: capacity:5 usage:6 overflow:1
        bbox = (1656.0000, 1987.2000) - (1663.2000, 1994.4000) on Layer -

The head's electrical round had buffered one register output of its own
(``g_band[0].u_sram.rdata[49]``, the band SRAM's output register), so the
head's views and with them the top's hold repairs had changed. The routing
stage gives its global route 100 congestion iterations, and the ECO stage
had been left at the default of 50. The same route of the same database
with 100 iterations, run by hand, finished without overflow. Commit
7ec91fc gives the ECO stage the routing stage's 100.

That edit lies in the top's branch of ``flow/eco.tcl``, which the head
never takes, but the file is an input of the head's ECO stage too. We
wrote the head's new stamp with ``scripts/stamp.py`` and marked its later
stages current with ``make -t`` rather than run them again. ``make
signoff`` then ran the top from ``eco_start`` on. The head's sign-off ran
beside the top's flow.

On the same database and thread count the top's ECO stage did not repeat
exactly. The first attempt added 58 buffers and 227 hold cells and held
802 clock nets, and the second added 79 buffers and 215 hold cells and held
all 803. The cause was not found.

Timeline
--------

================================ ======== ==========================================
step                             ended    notes
================================ ======== ==========================================
start (commit 9550c9c)           07:56
head repair and electrical       08:38    33 cells sized, 1 register output buffered
head GDS and views               08:46
top ECO stage                    08:52    stopped, GRT-0116 (overflow 1)
restart (commit 7ec91fc)         09:21
top ECO stage                    09:47    79 buffers, 215 hold cells, 803 clock nets held
head sign-off (``--record``)     09:57    SIGNOFF PASS, 28 checks
top repair and electrical        10:11    3 register outputs buffered
top GDS and views                10:13
top sign-off (``--record``)      10:58    SIGNOFF OPEN, on the ``tool:`` rows
own checks and views check       12:20    all pass; make exits with 0
================================ ======== ==========================================

The top's ECO stage again left a few long nets far longer than their pins
need. Before the repair stage, func setup at slow was -3.25 ns into head
0's ``rst_n``, where head 0's reset synchronizer drove 1.21 pF (7.59 ns of
slew), and -0.34 ns from ``u_regfile.rdata_seen[30]``, which drove
0.86 pF. The electrical round buffered both outputs and a third
(``head_cfg_wdata[52]``) and routed their nets again. The flow's last
timing met every mode, with func setup +1.287 ns at slow and hold
+0.105 ns at fast.

Results
-------

========================= ================ ================ ================
figure                    head-29          top-22           top-21 (release)
========================= ================ ================ ================
verdict                   SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF FAIL
checks passed             28               27               26
setup, slow               +0.156 ns        +1.287 ns        +0.719 ns
setup, shift at slow      +13.940 ns       +1.412 ns        +1.277 ns
hold, fast                +0.037 ns        +0.105 ns        +0.102 ns
electrical                pass             pass             1 pin over
clock slew at typ         104 ps           70 ps            69 ps
port-register distance    0.431 ns         0.995 ns         0.988 ns
utilization, routed       65.6%            89.1%            89.1%
power                     49.35 mW         229.44 mW        229.40 mW
wire                      3.2706e6 um      2.8805e6 um      2.8503e6 um
mutants (control)         28/30 (19/20)    26/30 (18/20)    26/30 (18/20)
coverage lines, branches  100%, 100%       99.45%, 99.25%   99.45%, 99.25%
bench runs together       51 s             52 s             61 s
========================= ================ ================ ================

The head's figures equal head-28's, apart from the one buffer's 23 um2 of
cell area and about 20 um of wire. Its mutant and coverage figures count the head partition's bench,
which was not yet in the release. By the top-level bench alone they are
26 of 30 and 99.8% and 99.7%, as at the release. At the top ``equiv`` and
``rtl`` are open on their ``tool:`` rows, with the same 80 of 1,280 macro
inputs (the heads' ``scan_in``) as on every run since top-18::

    OPEN  equiv        5 of 6 items passed, 876 s
          fail macros: 80 of 1280 macro inputs differ from the synthesised netlist:
          u_head3/scan_in[0], u_head2/scan_in[0], u_head1/scan_in[0], u_head0/scan_in[0], ...
    SIGNOFF OPEN ssv_top (not signed off): 27 passed; open: equiv, rtl;
          not applicable: lock, frozen, rebuilt, faults, record

Own checks
----------

All own checks of ``make signoff`` pass on this build. The top's scan
simulation took 58 min.

======================================== ===========================================
check                                    result
======================================== ===========================================
flat timing, every mode and corner       pass: setup +0.177 ns at slow inside the
                                         heads, hold +0.037 ns at fast; across a
                                         head pin +1.479 ns and +0.143 ns
shift stagger                            pass: fast gaps 2.24 to 2.95 ns, slow at
                                         least 5.71 ns
clock-tree slew                          pass at both levels
hold buffers                             pass: head 3.07%, top 6.78%
IR drop at 1.25 times each workload      pass: functional 1.291% (VSS), shift
                                         0.528%
TopMetal2 spacing                        pass
memory BIST on the final netlists        pass: 14 SRAMs, done after 10,379 cycles
four-state run                           pass: no control output unknown
scan simulation, head                    pass: 8,420 bits at slow and fast
scan simulation, top                     pass: 36,720 bits at slow and fast
views check                              pass: within 0.025 ns of flat timing
                                         (0.018 ns for hold), margin 0.1 ns
======================================== ===========================================

After the build, ``signoff run signoff/ssv_head.toml --release`` on it,
with its own ``--out``, ended SIGNOFF PASS with 29 checks.

Not run or not checked
----------------------

* This is not a build from a clean checkout. The stages that did not run
  again come from the release run of commit 7b057da.
* Sign-off's DRC ran the kit's main deck, without its extra rules (a
  release of over 10,000 cells) and without density.
* ``signoff run --release`` was not run at the top, where the two
  ``tool:`` rows would fail it.
* The flow's stages took 52 min to the top's GDS after the restart and the
  whole target 2 h 59 min, which says nothing of a clean build's time.
