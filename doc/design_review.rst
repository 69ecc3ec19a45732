Okra-SSV design review
======================

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through it, and only faults that could
be shown with a failing case were kept. The plan was then fixed, and the
specification describes the design as fixed. The tables give each failing
case, its severity, the fix, and the test or run that covers it. Testbench
runs are named by their ``+test=`` value. The gate-level and layout checks
are named by their make target or sign-off check.

On the final design, release 1.3 (``make signoff`` ending at commit
386c3e3, runs head-39 and top-30), every testbench run and RTL assertion
named here
passed in the sign-off bench at both levels, and in sign-off's gate
simulation on both levels' synthesized and final netlists from three random
starts and from all ones. The gate-level and layout checks named here are
those of the same run, and the README gives their results. Rows that name
an earlier run give the run that first covered them.

First review
------------

==== ======== ============================== ============================== ==============================
id   severity failing case                   fix                            covered by
==== ======== ============================== ============================== ==============================
R1   serious  With one head per header, 63   The header carries a head      ``workload`` (peak list,
              symbols on four heads need     mask, so one record serves     overflow status and all 63
              252 records, so the peak list  every head that shows its      counters on every head)
              overflows the 128-record bank  symbol.
              at word 512.
R2   serious  The band SRAMs start with      The head writes zero to all    ``bist`` (clean frame after
              random IDs at power-up, after  512 words after the core       BIST without a reset),
              BIST and after a sync restart, reset, on enable, after BIST   ``sync_restart`` (clean frame
              and the max merge keeps them,  and at every sync restart,     after a start of frame at line
              so a clean display raises      before either half is          300), sign-off ``gatesim``
              alarms or both bands overrun.  released.                      (the bench on the final
                                                                            netlist from random starts)
R3   serious  The prefetch of word 0 of      A band is finished only when   ``band_overrun``, assertions
              band k+1 clears it before the  it is marked done and its last in the head's band port
              span engine's last write       write has landed. The
              lands, so that span is missed  comparator reads nothing of it
              and its IDs leak into band     before then, and a band not
              k+3.                           finished in time overruns.
R4   serious  An enabled head whose display  A head that is not inside a    ``silent_head``
              is off never asks for band 0,  frame takes a committed list
              never moves to a new list and  at once, and the frame
              holds ``dl_ready`` low for     watchdog raises a sync alarm
              good.                          when the tap stops.
R5   serious  Entering or leaving BIST, or   The SRAMs' own BIST port is    ``bist`` (MBIST at random
              ``trst_n`` mid-march, changes  unused. A collar switches the  ``tck`` phases under traffic,
              an SRAM's enable next to an    functional port with every     ``trst_n`` and ``core_rst_n``
              access, and no timing arc      port idle two cycles on each   alone mid-march), assertion in
              shows it.                      side, on entry, exit and       the SRAM wrapper
                                             either reset.
R6   serious  Head3's copy of ``tck`` lags   The test protocol holds        ``make scan``, gate-level scan
              about 27 ns at slow, so a      ``tck`` low for a full period  simulation at slow and fast
              ``scan_en`` change gives some  before and after every change  delays across the mode
              domains an extra or short      of ``scan_en`` or              changes
              shift pulse.                   ``test_mode``.
R7   moderate The top domain lags the test   Each scan port meets its chain sign-off ``slack`` in shift mode
              pin by two steps, so a         through a lockup latch on the  at slow and fast, which times
              ``scan_in`` bit within its 10  undelayed ``tck``.             every scan port
              ns budget is taken a cycle
              early at slow only.
R8   moderate The bit-plane split sent 500   The word buffer and unpack mux ``scripts/check_floorplan.py``,
              to 560 wires past SRAMs 1 and  sit in the band channel, so    global-route overflow per
              2 through 794 side-channel     only about 200 wires cross.    layer in the side channels
              tracks.
R9   moderate Tile counters cleared once a   Tile counters and flags clear  ``tile_bands``
              frame add lit pixels of one    at the start of each band, and
              column across bands, and a     a tile alarm carries its band
              flag set early hides a later   and column.
              fault.
R10  moderate A span of 24 pixels, or one    ``SPAN_WIDTH`` is 8, 16 or 32  ``workload`` (spans per
              started at an unaligned edge,  and spans are aligned to it.   cycle), assertion in the
              straddles two words and cuts                                  head's band port that no span
              the fill rate to two thirds.                                  crosses a word
==== ======== ============================== ============================== ==============================

Second review
-------------

A second review of the plan found five more cases.

==== ================================ ================================== ======================
case failing case                     resolution                         covered by
==== ================================ ================================== ======================
1    A list committed during vertical A head that holds a bank keeps it  ``silent_head``
     blanking, after a head's band 0  until its next band 0 request. A
     request, gave one frame drawn    head that holds none drops its
     from two lists.                  filled bands, sweeps and refills
                                      band 0 before it accepts a start
                                      of frame.
2    A display that stops between     The watchdog runs whenever the     ``silent_head``
     frames, or loses its start of    head is enabled, also while it
     frame, raised no alarm.          waits and in blanking, and raises
                                      a sync alarm.
3    Colors changed at once while the Color and class writes are staged  ``color_staging``
     list changed at a frame          in each head and applied with the
     boundary.                        first frame drawn from the next
                                      committed list.
4    The top's IR budget counted      The top's TopMetal2 runs north to  ``make power-checks``
     TopMetal1 that belongs to the    south over the partitions'         (IR drop of both levels
     partitions.                      TopMetal1 straps, joined by vias   at 1.25 times both
                                      along their length, and both       workloads)
                                      shares come from one grid model.
5    It was open whether the bounding It does. A pixel is covered only   ``span_clip``
     box clips coverage inside a      inside the inclusive box and on
     span.                            the inner side of all three edges,
                                      so the first and last span of a
                                      line are masked.
==== ================================ ================================== ======================

Faults found later
------------------

Testbenches found three faults in the RTL after the review. Each was fixed
at its cause and the run that found it now passes.

===== ================================== ============================== ======================
found failing case                       fix                            covered by
===== ================================== ============================== ======================
bench A head asked for band 0 of its     Band 0 is asked for once a     ``silent_head``,
      next frame as soon as the band     frame, while the comparator    ``color_staging``
      before it was filled, a band or    scans the last band or the
      more before it scanned the last    blanking after it.
      band, so a list committed in band
      0 was drawn a frame late.
bench Loading MBIST while MBIST was      Each Update-IR with MBIST      ``bist``
      already the instruction started    drops the march request for
      no march.                          seven ``tck`` cycles and
                                         raises it again.
unit  The head's ``prim_ready`` fell     The word count takes the word  head unit bench
      every other cycle with one record  actually taken, not the ready
      slot left, which livelocked the    flop.
      distributor's retry.
===== ================================== ============================== ======================

Review of the changes after the first full pass
-----------------------------------------------

The first full pass called for three changes to the plan: 20 chains a head
and 80 at the top, the distributor's registered broadcast, and the corrected
size of the head. They were reviewed in the same way, with the run records
of the built design at hand. The distributor's broadcast held in every case
worked through it (a bank move or the end of BIST with a read in flight, a
core reset in mid-read, backpressure), and so did the chain counts (at most
421 flops a head chain, about 460 a top chain, 160 scan pins on the east
edge). Three faults were found.

==== ======== ============================== ============================== ==============================
id   severity failing case                   fix                            covered by
==== ======== ============================== ============================== ==============================
R11  serious  The plan's 2.5 ns step between Each step is the earlier       ``make shift-stagger`` and
              selectors ignored the spread   domain's arrival spread at     shift-mode slack in sign-off
              of a head's flop clock         fast plus at least 2 ns. Each  and flat timing. Release run
              arrivals, 1.0 to 2.4 ns behind head's tree keeps its spread   (head-28, top-21): fast gaps
              its clock pin at fast on run   to about 0.5 ns (head-22's     2.23 to 2.92 ns, at least
              head-20, so head0's last flop  port registers lie within 0.44 5.69 ns at slow; flat shift
              and head1's first would launch ns), and the steps are derived timing across a head pin
              1.1 ns apart. The built steps  again from the measured trees. keeps 2.24 ns of setup and
              of 13 to 17 cells meet 2 ns at                                1.22 ns of hold at slow, and
              fast, but top-16 met the slow                                 shift meets timing at every
              two-step crossings (top into                                  corner
              head0, head3 into top) by only
              0.38 and 1.06 ns, and more
              chains add latches and first
              flops there.
R12  moderate The latch after each head      The latch after a head chain   sign-off ``clocks`` at both
              chain sat at the top on the    is the chain's last cell       levels and ``make scan``.
              head's clock, driven over the  inside the head, on the head's Release run: clock slew at
              head's north edge through four own tree. The top keeps no     typ 104 ps in the head and
              delay cells. Run top-17 reads  leaves on a head's clock       69 ps at the top; the scan
              581 ps of clock slew at typ on beyond the head's reset        simulation passes every bit
              these latches against 150 ps,  synchronizer, which gets a     of both levels at slow and
              and 20 chains a head would put buffered tree.                 fast
              20 latches on each net instead
              of 12.
R13  moderate The core is sized from the     56% is the utilization at      ``scripts/check_floorplan.py``
              synthesized cells with scan,   placement, cells as scan twins in CI (utilization of the
              and the routed head reaches    and macros included, over the  placed head within 4 points of
              65% (run head-23) once the     core, and the routed figure is 56%), and the routed
              clock tree, hold and repair    reported beside it. The die is utilization of every run in
              buffers are in. A reader of    not grown, since the target    the runs table
              "56%" cannot tell at which     holds utilization high for die
              stage it holds, and the plan   cost and the routed head is
              still gave 190 um for the side clean. The side channels are
              channels.                      385 um together (1,604
                                             tracks).
==== ======== ============================== ============================== ==============================

Review of the partition scan inputs
-----------------------------------

Sign-off's comparison of the top with its RTL and with its synthesized
netlist held 80 of 1,280 macro inputs apart on every run from top-18 to
top-23: the heads' ``scan_in`` pins, which the RTL took from the scan ports
and the final netlist from the chains' last top cells. The plan now puts a
gate on each of these inputs that holds it low while ``test_mode`` is low
(specification, section Scan inputs of the heads). The gate was reviewed
with the placed top of the stitching that came before it, and two faults
were found.

==== ======== ============================== ============================== ==============================
id   severity failing case                   fix                            covered by
==== ======== ============================== ============================== ==============================
R14  serious  At global placement the gate   Stitching places each gate     The floorplan check (each gate
              sits on a net from the         beside its head pin, next to   within 100 um of its pin) and
              east-edge scan port with no    its latch or synchronizer,     shift setup at slow across the
              critical path through it, so   before the repairs. The gate's crossings into head0 and out
              it lands 1.2 to 1.6 mm east of slow delay counts in the       of head3. Run top-24 (commit
              head0's pin. Stitching then    two-step crossings into head0  2d6fa30): gates 18.6 to 42.8
              puts the latch at the pin and  and out of head3.              um from their pins on the
              moves the gate's input to it,                                 final layout; into head0
              so the crossing into head0                                    +1.145 ns with 0.18 ns in the
              would gain 2.4 to 3.2 mm of                                   gate, out of head3 +4.293 ns
              wire and 1.2 to 1.6 ns at                                     (OpenSTA by hand with the
              slow, against +1.40 ns of                                     head's views). Release 1.3
              shift setup on run top-23. On                                 (run top-30): gates 17.2 to
              chain 0 the detour would also                                 43.5 um from their pins on
              load head0's reset                                            the placed top; flat timing's
              synchronizer, whose net once                                  worst shift setup across a
              missed its capacitance limit.                                 head pin at slow is +1.273
                                                                            ns, into head0 through a gate
                                                                            (make timing-checks).
R15  moderate The floorplan check's chain    Both tracers step through the  The floorplan check and the
              tracer and the scan simulation gate from its data input to    scan simulation, each seen to
              follow a chain only through    its output, and the floorplan  fail on a netlist with one
              buffers, inverters, delay      check requires each head scan  gate removed (record Build of
              cells, flop scan inputs,       input to be driven by a gate   commit 2d6fa30 for release
              latches and partition pins, so of its own with test_mode on   1.1). On run top-24 the
              every chain would end at the   its enable.                    floorplan check passes on the
              new gate. The chain check                                     final layout with all 80
              would fail and the scan                                       inputs gated; its scan
              simulation would stop at its                                  simulation on the final
              first break.                                                  netlists did not finish. In
                                                                            release 1.3 (run top-30) both
                                                                            pass, the scan simulation
                                                                            through all 80 gates.
==== ======== ============================== ============================== ==============================
