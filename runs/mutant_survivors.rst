Mutant survivors at both levels
===============================

The sign-off command's mutant check draws 30 mutants and 20 more in control
logic at each level. On commit 7b057da the head kept 26 of 30 (19 of 20 in
control logic) and the top 26 of 30 (18 of 20), with eleven survivors between
them. What each survivor changes at the ports was worked out from the
interface specification, and every output port of the top was compared,
cycle by cycle, in all twelve bench runs with and without each survivor
switched on.
No survivor changed a port of the top in any run.

Two of them are now caught, both at the head level, by a bench of the head
alone, ``tb/ssv_head_tb.sv``. It drives the partition interface directly and
runs as an extra bench in the head's sign-off configuration
(``+test=partition``, about 2,300 cycles).

* The fail flag of band SRAM 1 that never sets shows only when a compare finds
  a difference, and the top's march never finds one in fault-free SRAMs. The
  head bench compares words with the background that they were not written
  with and expects the fail flags of all three band SRAMs.
* ``bist_check_q`` in ``ssv_head`` (line 80) that is never reset loads the
  ``bist_check`` pin through a reset and makes a compare in the first cycle
  after it. At the top the pin comes from a register that the same reset
  clears, so it is low. The head bench holds a compare on ``bist_check``
  through a reset that follows a failing compare, and expects the fail flags
  to stay clear, since the head takes nothing in reset.

The bench also checks the ``cfg`` acknowledge in the third or sixth cycle
after its request and in no other, and resets in each cycle of a register
write, a register read and a table read, with an access in the first cycle
after them.

================== ======= =======
draw               before  after
================== ======= =======
head               26/30   28/30
head, control      19/20   19/20
top                26/30   26/30
top, control       18/20   18/20
================== ======= =======

At a release only the top-level bench counts, and there the head stayed at
26 of 30. The sections below give the reason for each of the other nine
survivors, and say which of them are now caught.

The bench of commit 07b7c2e parks its idle clocks and draws a frame of 40
lines (record Bench time of the top-level testbench). Its mutant check at
both levels (``signoff run signoff/ssv_top.toml --only mutants -j 4`` and the
same with ``signoff/ssv_head.toml``) gave the counts of the table above, the
head 26 of 30 by the top-level bench alone, and the same nine survivors.
They are numbered 3, 24 and 105 at the head and 5, 16, 17, 26, 108 and 109
at the top.

The bench of commit ac48a1f adds two marches on a stuck SRAM bit to run
``bist`` and the full frame of ``full_frame`` as an extra bench (record Full
frame and faulty SRAMs in the top-level testbench). Its mutant check at both
levels, with the same commands, catches top mutants 16 and 26, and head
mutant 15 now falls to the top-level bench as well. Seven survivors remain,
3, 24 and 105 at the head and 5, 17, 108 and 109 at the top, and the sections
below still hold for them.

================================== ======= =======
draw                               before  after
================================== ======= =======
head, all benches                  28/30   28/30
head, top-level design bench alone 26/30   27/30
head, control                      19/20   19/20
top, all benches                   26/30   28/30
top, design bench alone            26/30   27/30
top, control                       18/20   18/20
================================== ======= =======

At a release only the design's own bench counts, so the full frame does not,
and top mutant 26 is then a survivor again.

Release 1.1 (runs head-33 and top-26, record Release 1.1 run) drew the same
mutants. In the whole runs the head caught 28 of 30 and the top 28 of 30,
with the seven survivors above. At the release bars each caught 27 of 30
(control 19 and 18 of 20): the head's survivors are 3, 24, 105 and head
mutant 17, ``bist_check_q`` that is never reset, which only the head
partition's bench catches (first section); the top's are 5, 17, 26, 108 and
109.

The function checks of commit f344d57, the repaired RTL with its new
testbench cases, ran in a dry run of ``.ci/run`` (``signoff run --only
lock,design,bench,coverage,mutants``, whole runs). The head caught 27 of 30
by the design's own bench (control 19 of 20), with survivors 3, 24 and 105.
The top caught 26 of 30 by the design's own bench (control 18 of 20), with
survivors 5, 17, 22, 108 and 109 across every bench. Top mutant 22, the
reset of ``read_count`` in head 3's pixel path (``ssv_pixel_path``, line
229) left out, is new in this draw and has no better test yet. It was not
analysed further.

Release 1.2 (runs head-37 and top-28, record Release 1.2 run), the same
RTL and testbench, drew the same mutants. In the whole runs the head caught
28 of 30 (control 19 of 20) and the top 28 of 30 (control 18 of 20), with
the seven survivors 3, 24 and 105 at the head and 5, 17, 108 and 109 at
the top. The command proved top mutant 22 equivalent in this run, so it is
no survivor here; why the dry run counted it as a survivor was not
analysed. At the release bars, by the design's own bench, the head caught 27
of 30 (control 19 of 20), with survivors 3, 17, 24 and 105, and the top 27 of
30 (control 18 of 20), with survivors 5, 17, 26, 108 and 109.

Release 1.3 (runs head-39 and top-30, record Release 1.3 run) changes one
line of the span engine and adds the runs ``restart_overrun`` and
``restart_list`` as extra benches. In the whole runs the head caught 28 of
30 (control 19 of 20) and the top 28 of 30 (control 18 of 20), with the
seven survivors 3, 24 and 105 at the head and 5, 17, 109 and 110 at the
top. Top control mutant 110 is ``fill_state_next == STREAM`` stuck at 1 in
``ready_next`` of head 3 (``ssv_span_engine``, line 240), the change of
section Words outside a stream that release 1.2's draw numbered 108, and
head control mutant 105 is its neighbour at line 274. By the design's own
bench alone the head caught 27 of 30 (control 19 of 20) and the top 27 of
30 (control 18 of 20), as the notes of the whole runs give; no
``--release`` run was made on this build.

Lost resets in the head
-----------------------

Two survivors drop the reset of a flop: ``access_valid`` in ``ssv_head_regs``
(line 74) and ``bist_hold_q`` in ``ssv_head_frame`` (line 105). Each of them
loads, at every clock edge, a register inside the head that the reset clears,
so after one edge in reset it holds the reset value anyway. The head's
``rst_n`` is the top's synchronized core reset passed through a second
synchronizer on the head's clock (specification, section Resets), so it
always spans clock edges. Cut to 2 ns inside one access in a scratch copy of
the head bench, the reset does show the first of them as a stray ``cfg_ack``.

Words outside a stream
----------------------

``fill_state == STREAM`` stuck at 1 in the word valid of the span engine's
record setup (``ssv_span_engine``, line 274, head level) lets the head take a
record word when it neither expects a stream nor drops one. The same stuck
term in ``ready_next`` of head 3 (line 240, top level) raises head 3's
``prim_ready`` in that state. The distributor offers words only in answer to a
band request, and every request ends with one end marker, after which no word
comes until the next request (interface specification, section Partition
interface). No input that the interface allows reaches either change, and
``prim_ready`` is not a port of the top.

Grant in a flush cycle
----------------------

``flush`` stuck at 0 in the read slot of head 0's band port
(``ssv_band_port``, line 115) lets a slot be granted in the cycle of a flush.
The flush cancels the span engine, the comparator's fetch and the port's own
stages in that cycle, so the grant only starts an SRAM read whose data nothing
takes, and the sweep that follows may start a cycle later. The sweep's length
is given, not its first cycle, and no port shows it.

BIST background of head 1
-------------------------

``bist_data_q`` stuck at 1 in head 1 (``ssv_head``, line 104, top mutant 16)
writes and compares head 1's band SRAMs with ones only.
With fault-free SRAMs every compare passes, and the band sweep after the
march writes zeros before the head uses them. Run ``bist`` now ends with a
march in which bit 41 of head 1's band SRAM 1 reads as one whatever was
written (record Full frame and faulty SRAMs in the top-level testbench). A
march with both backgrounds fails that SRAM, and one with ones alone passes
it, so run ``bist`` now catches the change. The same march also catches head
mutant 15, the fail flag of band SRAM 1 that never sets, which only the head
bench caught before.

Shift stagger
-------------

``stage[1]`` stuck at 1 in the delay chain of the second stagger step, from
head 1 to the top (``ssv_delay_chain``, line 19), stops the shift clocks of
the top, of heads 2 and 3 and of the register port. Those clocks run only in
scan shift, where every flop takes its scan input, and the RTL has no chains
(``scan_out`` is tied low until scan insertion). The specification leaves the
functional state undefined across the test modes (section Clocks, resets and
modes), so the bench has nothing to observe. The scan simulation on the
final netlists (``make scan``) shifts every chain through these clocks and
compares every bit.

Band bits of a tile event
-------------------------

``lane_info[35]`` stuck at 0 in the alarm collection (``ssv_alarm_collect``,
line 30, top mutant 26) clears bit 11 of head 2's ``alarm_info``, which is
bit 6 of the band of a tile event. Only a tile alarm of head 2 in band 64 or
later shows it. The run ``full_frame`` draws one frame of 768 lines on every
head, and head 2's tile alarm in band 64 catches the change. The run takes
803,630 core cycles, and the design's bench already has the twelve runs that
the bench check allows, so it is an extra bench in both sign-off
configurations. It therefore counts for the top's mutant check but not at a
release, where this mutant stays a survivor.

Head 0's reads in the distributor
---------------------------------

``stage2_head == 2'(h)`` stuck at 1 for head 0's context
(``ssv_distributor``, line 262) counts every read in the second stage of the
read pipeline as head 0's own. Head 0's end marker then waits while another
head's read is in that stage, and a move that cuts its stream with such a read
in flight leaves one buffer entry reserved until the next move. Both only
delay words to head 0, and no word is lost, repeated or reordered. Two
scratch runs looked for the delay at the ports, both by moving head 0's start
of frame until band 0 overran. With heads 1 to 3 each streaming 120 one-span
records while head 0 scanned the same 121 headers for its one record, head
0's band 0 was ready between 700 and 900 cycles after its sweep with and
without the change. With head 0 alone on the port after a commit that cut the
streams of heads 0 and 1, at six points of the streams, its band 0 of 120
records was ready between 2,200 and 2,800 cycles after the sweep either way,
since the span engine, not the distributor, sets that pace. The
specification gives the delivery rate of a head alone on the port, not the
cycle in which a head that shares it gets its end marker, so no test from it
can pin the delay.
