Clean make signoff of commit 58ba67f (runs head-30 and top-23)
==============================================================

This run builds both levels from synthesis at full size in a fresh clone
of commit 58ba67f with an empty build folder, through one
``make signoff NUM_THREADS=7``. It is the first build from a clean
checkout since the release run (record Release run) and the first one of
the electrical round's register buffers (commit 54c9ce9) and the ECO
stage's 100 congestion iterations (commit 7ec91fc). The commits after the
release change no RTL and no constraints.

How it was run
--------------

``git clone`` of the main checkout into a folder under ``/var/cache``,
``build`` linked to an empty folder there, and then::

    (date; make signoff NUM_THREADS=7; echo "make exit $?"; date) > ../signoff.log 2>&1

The clone has no specification lock beside it, so sign-off's ``lock``
check is not applicable at either level, as in the release run. After
make ended, ``signoff run signoff/ssv_head.toml --release -j 7`` ran on the
same build with its own ``--out``.

Timeline
--------

================================ ======== ==========================================
step                             ended    notes
================================ ======== ==========================================
start                            13:56
head and top synthesis           13:57
head placement, tree             14:07    head abstract for the top
top placement, tree              14:16
top routing                      14:31    routed.odb byte for byte as run top-21's
head routing                     14:42    routed.odb byte for byte as run head-28's
head ECO stage                   15:23    eco.odb byte for byte as run head-28's
head repair and electrical       15:56    final.odb and final.v byte for byte as
                                          run head-29's
head GDS and views               16:00    LEF and Liberty views as run head-29's
top ECO stage                    16:17    41 buffers, 226 hold cells, 801 clock nets
                                          held (see below)
head sign-off (``--record``)     16:28    SIGNOFF PASS, 28 checks
top repair and electrical        16:35    1 register output buffered, 36 small
                                          buffers sized up
top GDS and views                16:37
top sign-off (``--record``)      17:20    SIGNOFF OPEN, on the ``tool:`` rows
own checks and views check       18:10    all pass; make exits with 0
================================ ======== ==========================================

The head repeats run head-29 exactly, and the top's routed database repeats
the release run's. The top's ECO stage did not repeat run top-22, and the
next section gives the cause.

The top's ECO stage and the routing stage's parasitics
------------------------------------------------------

On the same routed database and thread count the top's ECO stage had added
58 buffers and 227 hold cells in the first attempt of run top-22, 79 and 215
in its second, and now 41 and 226. The mode sessions of ``eco_start``, the
hold repair in every mode on the routed database that starts the stage,
differed from their first session on: func at slow read setup -0.436 ns and
hold -0.148 ns in run top-22 and -0.441 ns and +0.196 ns here, on the same
database and the same head views.

The sessions read ``routed.spef``, which ``eco_start`` copies, and
``flow/eco.tcl`` wrote its own extraction of ``eco_start.odb``, with the
hold cells of that run, under the same name. In a used build folder the
next ECO stage therefore started from the last ECO's parasitics instead of
the routing stage's. Run top-22 ran twice in the release's build folder,
after the release's ECO stage, and this run is the first since the release
to start from the routing stage's own extraction.

Commit 35f06d0 writes the ECO stage's extraction as ``eco_start.spef``.
To see that a clean build does not change with it, the changed stage ran by
hand in a scratch folder, with 7 threads, on this run's routed databases,
the routing stage's extraction of the top written again from its routed
database, and this run's head views. At both levels it gave ``eco.odb``
byte for byte as this run's, and every mode session of the top's
``eco_start`` printed the same timing.

The ECO stage's full global route again sent some long nets round the
strip. The electrical round sized 36 small buffers up to
``sg13g2_buf_8`` and gave one register output a buffer, and the flow's last
timing met every mode (func setup +1.349 ns at slow, hold +0.099 ns at
fast).

Results
-------

========================= ================ ================ ================
figure                    head-30          top-23           top-22
========================= ================ ================ ================
verdict                   SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF OPEN
checks passed             28               27               27
setup, slow               +0.156 ns        +1.349 ns        +1.287 ns
setup, shift at slow      +13.940 ns       +1.397 ns        +1.412 ns
hold, fast                +0.037 ns        +0.099 ns        +0.105 ns
electrical                pass             pass             pass
clock slew at typ         104 ps           74 ps            70 ps
port-register distance    0.431 ns         0.997 ns         0.995 ns
utilization, routed       65.6%            89.1%            89.1%
power                     48.99 mW         227.79 mW        229.44 mW
wire                      3.2706e6 um      2.8446e6 um      2.8805e6 um
mutants (control)         28/30 (19/20)    26/30 (18/20)    26/30 (18/20)
coverage lines, branches  100%, 100%       99.45%, 99.25%   99.45%, 99.25%
bench runs together       31.1 s           36.6 s           52 s
========================= ================ ================ ================

The head's mutant and coverage figures count the head partition's bench.
The bench times are sign-off's ``rtl_simulation_s`` figure, and the 40 s
note did not appear at either level. This run's bench is that of commit
07b7c2e, which parks the idle clocks; run top-22's sign-off ran the bench
before that commit, so its power figures, from the bench's workload run,
differ from these although the head's layout is the same. At the
top ``equiv`` and ``rtl`` are open on their ``tool:`` rows, with the same
80 of 1,280 macro inputs (the heads' ``scan_in``) as on every run since
top-18::

    OPEN  equiv        5 of 6 items passed, 781 s
    OPEN  rtl          5 of 6 items passed, 1076 s
    SIGNOFF OPEN ssv_top (not signed off): 27 passed; open: equiv, rtl;
          not applicable: lock, frozen, rebuilt, faults, record

``signoff run signoff/ssv_head.toml --release -j 7`` on this build, with
its own ``--out``, ended SIGNOFF PASS with 29 checks in 20 min.

The flow of both levels took 2 h 41 min to the top's GDS, with the head's
sign-off beside the top's flow, and the whole target 4 h 13 min, against
3 h 18 min and 5 h 44 min for the release run on the same thread count.
The top's scan simulation took 35 min here and 58 min in run top-22.

Own checks
----------

======================================== ===========================================
check                                    result
======================================== ===========================================
flat timing, every mode and corner       pass: setup +0.177 ns at slow inside the
                                         heads, hold +0.037 ns at fast; across a
                                         head pin +1.485 ns and +0.115 ns
shift stagger                            pass: fast gaps 2.23 to 2.91 ns, slow at
                                         least 5.69 ns
clock-tree slew                          pass at both levels
hold buffers                             pass: head 3.07%, top 6.77%
IR drop at 1.25 times each workload      pass: functional 1.291% (VSS), shift
                                         0.528%
TopMetal2 spacing                        pass
memory BIST on the final netlists        pass: 14 SRAMs, done after 10,379 cycles
four-state run                           pass: no control output unknown (top 689
                                         samples, head 601)
scan simulation, head                    pass: 8,420 bits at slow and fast
scan simulation, top                     pass: 36,720 bits of 80 chains of 449 to
                                         459 flops at slow and fast, 35 min
views check                              pass: within 0.049 ns of flat timing
                                         (0.036 ns for hold), margin 0.1 ns
======================================== ===========================================

Not run or not checked
----------------------

* Sign-off's DRC ran the kit's main deck, without its extra rules (a
  release of over 10,000 cells) and without density.
* ``signoff run --release`` was not run at the top, where the two
  ``tool:`` rows would fail it.
* No ``make signoff`` has built commit 35f06d0. Its one change to the
  flow was run by hand on this build's routed databases, as above, and
  the later stages read the same ``eco.odb``.
