Okra-SSV specification
======================

Okra-SSV checks that the symbols a quad-head display processor scans out are
the symbols it was commanded to draw. For each of four 1024x768, 60 Hz heads
it rasterizes the commanded symbols a second time, with its own edge-function
rasterizer, into a band buffer of symbol IDs, and compares that buffer with
the head's pixel tap as scanout passes. Pixels that disagree with their
symbol's commanded color, and background pixels that are lit, are filtered,
counted per symbol and per tile, and raise alarms at the top.

The chip is one hardened head partition, ``ssv_head``, placed four times
(``u_head0`` to ``u_head3``), and the top level ``ssv_top``, on IHP SG13G2 at
117.5 MHz (8.51 ns). It holds 14 SRAMs of type
RM_IHPSG13_1P_512x64_c2_bm_bist and about 84,000 instances. Everything seen
at the ports and registers of both levels is given in the interface
specification. This document explains how the design meets it and derives
the sizes, margins and budgets that the implementation works to.

Data flow
---------

The host writes a display list over the 64-bit valid/ready link into the
back one of two display-list banks. Each bank is one 512x64 SRAM and holds up
to 128 records of four words: a header with a head mask, a symbol ID, a
bounding box and a last-record flag, and one word for each of three edges.
The head mask lets one record serve every head that shows the same symbol,
so 63 live symbols on all four heads fit in one bank. The last word of a list
commits it.

A frame of 768 lines is handled as 96 bands of 8 lines. Each head asks the
distributor for the records of its next band. The distributor keeps one scan
position for each head, reads the headers of the head's current bank and
sends every record whose head mask includes the head and whose bounding box
meets the band. It serves the heads record by record in rotation, so a head
that applies backpressure never holds up another. The word read from a bank is
selected and registered beside the display-list SRAMs and broadcast from
there to the heads' buffers, as section Distributor describes.

In the head, the span engine walks each record's bounding box inside the band
in spans of ``SPAN_WIDTH`` pixels, aligned to multiples of the span width, and
evaluates the three edge functions at every pixel of the span. ``SPAN_WIDTH``
is 8, 16 or 32, so that a span never crosses a 32-pixel word. The plan named
16 and left the choice to the first synthesis, taking the value whose cell
count came nearest to 18,000. That was 8, with 31,167 logic cells against
33,904 at 16 and 38,902 at 32 (run record Span width at the first synthesis),
so the head is built with ``SPAN_WIDTH`` = 8, and its planned size is
corrected to about 32,300 cells at that width (section Size of the head).
The bounding box clips coverage
inside a span as well, so the result does not depend on the span width. The
covered pixels of a span are merged into the band buffer by a
read-modify-write that keeps the larger symbol ID, so record order does not
matter. One span is written every two cycles, which gives a fill rate of half
the span width per cycle, or fifteen sixteenths of that while the tap runs at
one pixel per cycle. At a width of 8 that is 4 and 3.75 pixels a cycle. The
``workload`` run measures 0.48 spans a cycle (``SPAN_COUNT`` over
``SPAN_CYCLES``).

The comparator takes the tap, at most one pixel a cycle. For each pixel it
looks up the symbol's color and class, decides whether the pixel matches,
and XORs that with coverage to get a mismatch bit. A mismatch counts only if
its left, right or upper neighbor also mismatches, which the comparator
decides once the right neighbor has arrived. Counted pixels with an ID go to
63 saturating symbol counters, and counted background pixels go to one
counter for each 32x8 tile of the band. Each symbol counter update is a
two-stage read and increment with a bypass, so that a run of pixels of one
symbol counts every pixel. Events leave the head on its own alarm lane.

Band buffer
-----------

The band buffer holds 16 lines of 1024 pixels with a 6-bit ID each, in three
512x64 SRAMs addressed together. One address is a 192-bit word of 32 pixels
split by bit plane, so SRAM 0 holds bits 1:0 of the 32 pixels, SRAM 1 bits
3:2 and SRAM 2 bits 5:4. The buffer is two halves of 8 lines. While the
comparator reads band k from one half, the span engine fills band k+1 into
the other, and a half changes hands only when the last write of its previous
owner has landed.

The halves alternate in fill order, starting with half 0 after every sweep,
and not by band number. So a frame with an odd number of bands simply starts
the next frame in the other half. A finished band is handed to the
comparator only when its half is empty and no span write to it is still in
flight. The span engine may ask for band k+1 before that half is free, and
its spans then wait at the port.

Port schedule
~~~~~~~~~~~~~

SRAM read data appears about 6.5 ns after the clock at the slow corner, so
every SRAM output is registered next to its macro with no logic in between.
Every band operation, a span merge or a comparator read-and-clear, is one
read followed by one write three cycles later. Reads start on even cycles and
writes on odd cycles, so two operations overlap, as in this example.

===== ================ ================ ================
cycle port             operation A      operation B
===== ================ ================ ================
0     read             read word a
1     write                             (write of the one before)
2     read                              read word b
3     write            write word a
4     read             (next read)
5     write                             write word b
===== ================ ================ ================

When an operation reads the word that the one before it is about to write,
the merged word is forwarded from the write register. The comparator has
priority and needs one operation every 32 pixels, and the span engine takes
all the remaining slots. The comparator's word buffer and unpack mux sit in
the band channel, so only the current pixel's ID leaves it. Since the
comparator never touches the half that the span engine owns, forwarding is
needed only between spans.

Bands and overrun
~~~~~~~~~~~~~~~~~

A band is finished when the span engine has marked it done and its last write
has landed. The comparator reads no word of a band, its prefetch included,
before that. A band that is not finished when the comparator needs its first
word has overrun. The span engine abandons its remaining records, the
comparator reads and clears it without counting, and the head raises an
overrun alarm.

The SRAMs hold random data at power-up, and the merge keeps the larger ID, so
the head writes zero to all 512 words (512 cycles) after the core reset, on
enable, after memory BIST, at every sync restart and when a head that holds
no bank moves to a new list. The sweeps after the core reset and after memory
BIST run even while the head is disabled. Neither half is released before
the sweep ends.

Display-list banks
------------------

Each head reads the bank that was current when it asked for band 0 of its
frame. It asks for band 0 of the next frame once a frame, and only while the
comparator scans the frame's last band or the blanking after it, so the bank
it gets is the one current then. The first band 0 after a restart is asked
for once the sweep has ended and any older stream has its end marker. A head
that holds a bank keeps it until its next band 0 request, so a list committed
during vertical blanking, after that request, is first used one frame later
and a frame is never drawn from two lists. A head
that holds no bank (disabled, waiting for its first start of frame, or after
a sync alarm) moves at once. An enabled head drops the bands it has filled,
runs the band sweep and fills band 0 again from the new bank. A start of
frame that comes after the sweep but before band 0 is ready is taken, and
band 0 overruns, as in the waiting state.

The link writes the old bank only after every head has moved to the new one,
and holds ``dl_ready`` low until then. While its ``WATCHDOG`` is not 0, every
head moves within one frame, because the frame watchdog runs whenever a head
is enabled, also while it waits and during blanking, and an enabled head
whose display stops raises a sync alarm and then holds no bank. With
``WATCHDOG`` at 0, a head whose display stops keeps its bank, and the link
waits, until the head is disabled. Words beyond 512 in one list are dropped,
the overflow status is set, and the list is still committed.

Distributor
-----------

The distributor holds a context for each head with the head's bank, its band,
its scan position and a buffer of four words. The contexts share one read
port into the two banks and take it in rotation, at most one read a cycle. A
read passes four registered stages: the bank port, the SRAM access, the SRAM
wrapper's read register and the broadcast register. The word of the bank that
was read is selected and checked as a header beside the SRAMs, registered
there, and broadcast along the strip to the four buffers. There is no logic
between the broadcast register and the buffer entries, because head 3's
buffer lies about 4 mm east of the SRAMs. With the select, the header check
and the buffer write in one cycle, run top-17 missed setup by 0.57 ns on this
path.

A header is checked as it leaves the read register, and the check is
registered beside the broadcast word, so the context decides on it one cycle
later, from flops. A context that finds no match therefore reads its next
header five cycles after the one before. For one head that has the port to
itself and starts with an empty buffer, the first two matching records go
like this.

===== ================== ========================= ==================
cycle granted            in the read register      in the broadcast
                                                   register
===== ================== ========================= ==================
0     header n
3                        header n, checked
4                                                  header n, decided
5     edge word 1
6     edge word 2
7     edge word 3
8     header n+1         edge word 1
9                        edge word 2               edge word 1
10                       edge word 3               edge word 2
11                       header n+1, checked       edge word 3
12                                                 header n+1, decided
13    edge word 1 of n+1
===== ================== ========================= ==================

Each context also keeps in registers whether the record at its position is
complete and how many buffer entries it holds, so its read request comes
from flops. The rotation then settles a few gates after the requests, and
the grant selects the context's next state last, so the path through the
rotation into a context stays short.

Reservation
~~~~~~~~~~~

Every read holds an entry in its head's buffer from the cycle in which it is
granted until its word is written, or until its header has left the
broadcast register without a match. A context asks for a read only while its
buffered words and its reads in flight number fewer than four together. A
word therefore always finds a free entry, and the read pipeline never stalls.
Since the entry is taken at the grant, the context reads ahead while the head
is still taking earlier words. The entries are counted in a register, in
which the end marker is seen one cycle late. That cycle follows the end of
the stream, and the context asks for no read in it. A head takes at most one
word every two cycles (interface specification, section Partition
interface), so four entries hold eight cycles of its words, more than the
five cycles from a grant to its word in the buffer. A header without a match
frees its entry only as it leaves the broadcast register, and the next
header waits for the decision, so a head alone on the port gets a little
less than its own limit of a record every eight cycles.

Restarts, memory BIST and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each of the cases below a word reaches only the head that it was read
for, at most once and in list order. Nothing read before a restart reaches
the head after the end marker that closes the stream, and nothing read before
a reset is sent after it.

A head that stops taking words fills its buffer. Its reads in flight still
land in the entries that they hold, and its context asks for no more reads
until an entry is free again. The port meanwhile goes to the other heads.

When a committed list moves a head whose context is in a stream, the context
empties its buffer, stops reading and drives ``band_restart``. The reads of
that head still in flight come from the old bank, so none of them is written
to the buffer, including one that leaves the read register in the cycle of
the move. Once the last of them has left the pipeline, the context writes the
end marker with the new-list bit at 0. A word that was already in the output
register goes out ahead of the marker, and the head drops it with the rest of
the old stream. A context that has finished its stream keeps its buffered
words and end marker, and the move only changes its bank.

A sync restart in the head is not seen by the distributor. The stream in
progress runs on to its end marker, reads in flight included, and the head
drops its words. The marker's new-list bit still asks for the table copy,
which the head makes at once, since it holds no bank. The head makes its next
band request only after that marker, and a context writes an end marker only
when none of its reads is in flight, so a new request never meets a read of an
earlier one.

Memory BIST stops new reads as soon as ``bist_hold`` rises. The reads in
flight finish and are written to their buffers as usual, and
``distributor_idle`` rises when the bank port, the SRAM access and the read
register are empty. The march controller waits at least ten cycles before it
switches the collars, so the broadcast register is empty by then as well. At
the end of BIST every context in a stream is cut as for a move, with an empty
buffer and an end marker with the new-list bit at 0. The read stages and the
broadcast register are cleared, and every context points at bank 0. A
context that had finished keeps its buffered words and end marker.

The core reset clears every valid flag of the read pipeline and of the
broadcast register, every context, the buffer pointers and the output
registers at once. The read data and the buffer entries have no reset, but
nothing uses them without a valid flag. The heads are reset with the
distributor.

Five assertions in the distributor check that a context never holds more
than four entries, that an end marker is never written in the same cycle as
a broadcast word, that no word is written to a context that is not in a
stream, that the entry count register agrees with the buffered words and
reads in flight, and that the registered record-complete flag of a scanning
context agrees with its position and its bank's word count.

Head operation
--------------

A head is disabled, sweeping, waiting for a start of frame, or in a frame, as
the interface specification describes in section Head operation. Color and
class writes go to a staging table in the head and are copied to the live
table with the first frame drawn from the next committed list, so colors and
geometry normally change together at a frame boundary. The copy goes out with
the last pixel of the frame before. An overrun of band 0 delays it by a frame,
as the interface specification describes in section Color and class writes.
The other head
registers take effect at once and are meant to be written while the head is
disabled.

Sync alarms cover a start of frame where none is expected, an end of line
at the wrong pixel, and a tap that stops for longer than ``WATCHDOG`` cycles.
Each returns the head to the sweep and then to waiting for a start of frame.
Overrun and sync events share the alarm lane with symbol and tile events.
Symbol and tile events leave with a fixed latency, and the rare overrun and
sync events wait for a free cycle.

Top-level units
---------------

=================== ==========================================================
unit                job
=================== ==========================================================
link                registered valid/ready input with a two-entry skid
                    buffer, writes the back bank, commits on ``dl_last``
display-list banks  two 512x64 SRAMs behind wrappers
distributor         band requests from four heads, header scan, record
                    streaming
register port       four-phase request and acknowledge on ``reg_clk``,
                    crossed to the core by a synchronized handshake with
                    held address and data
register file       control, status, list status, BIST results and a window
                    into each head's registers
alarm collection    one lane for each head, registered to the north edge,
                    sticky status and an interrupt
memory BIST         one March C- controller on the core clock for all 14
                    SRAMs, through a collar in each SRAM wrapper
TAP                 IEEE 1149.1 controller on ``tck`` with IDCODE, BYPASS and
                    MBIST
test clocks         clock selection and shift stagger for the five scan
                    domains and the register port
=================== ==========================================================

The SRAMs' own BIST port is unused (``A_BIST_EN`` tied low), so the collar
switches the functional port. The march controller takes the TAP's request
through a synchronizer, stops and drains the link, the distributor and the
heads, and switches the collars with every port idle for two cycles on each
side. The same exit runs at the end of the march, on ``trst_n`` and on the
core reset.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============== ============ ======== ========================================
clock          port         period   used for
============== ============ ======== ========================================
core clock     ``core_clk`` 8.51 ns  the datapath of both levels
register port  ``reg_clk``  40 ns    register port interface, asynchronous
                                     to the core
test clock     ``tck``      50 ns    TAP in every mode, scan shift and
                                     capture
============== ============ ======== ========================================

The partition has one clock port, ``clk``, driven from the top. Each of the
five scan domains (the top and each head) has a selector in the test clock
unit. A test selector chooses between ``tck`` and a delayed copy of it, and a
mode selector then chooses between ``core_clk`` and that test clock. So a
domain runs on ``core_clk`` in the functional modes, on ``tck`` in capture
and on its staggered copy in shift. The register port has a selector of its
own, which passes ``reg_clk`` in the functional modes and the top domain's
test clock in the test modes. The TAP stays on ``tck`` in every mode and off
the chains, because it holds the test setup while the chains shift.

The selectors are plain multiplexer cells. Their selects change only while
the test protocol holds ``tck`` low, so the test side of a selector is quiet
when it switches. The rule covers ``tck`` only. ``core_clk`` and ``reg_clk``
keep running, so a change of ``test_mode`` can clip one pulse of either at
the mode selectors, and the state of the functional flops after such a change
is not defined. On entry to the test modes the chains are loaded before any
capture, and after leaving them the functional state is undefined until a
core reset anyway, so the clipped pulse does no harm.

Resets
~~~~~~

Each of ``core_rst_n``, ``reg_rst_n`` and ``trst_n`` is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. Each head takes the top's synchronized core reset through a second
synchronizer on its own clock, so its ``rst_n`` pin is synchronous. In the
test modes every synchronizer passes its input straight through, so the
tester controls every flop that a reset clears. The minimum reset lengths and
what each port does in reset are given in the interface specification,
section Resets.

Modes
~~~~~

=========== ============= =========== ===== ===================================
mode        ``test_mode`` ``scan_en`` BIST  clocks
=========== ============= =========== ===== ===================================
``func``    0             0           off   core, register port, test
``shift``   1             1           off   five staggered copies of ``tck``
``capture`` 1             0           off   ``tck``, not staggered
``bist``    0             0           on    core, register port, test
=========== ============= =========== ===== ===================================

BIST is entered by a TAP instruction, not by a pin, so ``bist`` has the
clocks and pins of ``func`` and is timed separately only because the march
drives the SRAMs through the collars.

Scan and shift stagger
----------------------

Chains
~~~~~~

We use full scan with chains of at most 500 flops. A head holds about 8,410
scan flops (8,411 in the current synthesis), so it has 20 chains of at most
421 flops, on ``scan_in[19:0]`` and ``scan_out[19:0]``. The top has 80
chains on ``scan_in[79:0]`` and ``scan_out[79:0]`` at the east edge, one
through each head chain. Top chain 20h+k starts with a segment of top flops,
runs through chain k of head h and ends with a second segment of top flops.
The top's own 2,928 scan flops give each chain about 37 in its two segments,
and chain 20h also takes the two flops of head h's reset synchronizer, so a
top chain holds at most about 460 flops. That leaves about 8% of the limit
for flops that closure or a later change adds.

The first full pass had 12 chains a head and 48 at the top, as the plan
first had them. The chain check on the placed layouts of runs head-23 and
top-17 read 700 to 701 flops in a head chain and 760 to 762 in a top chain,
against the limit of 500, which is why the chains were split again.

A lockup latch sits at every crossing between shift domains, on the
launching domain's clock and transparent while that clock is low. A top
chain therefore passes four latches, in this order:

========================================= ======================= ============
cell                                      clock                   placed in
========================================= ======================= ============
latch after ``scan_in[20h+k]``            ``tck``, undelayed      top
first segment of top flops                top domain              top
latch ahead of the head                   top domain              top
head h's reset synchronizer (k = 0 only)  head h                  top
gate of the head's ``scan_in[k]``         none (``test_mode``)    top
chain k of head h                         head h                  head
latch at the end of the head chain        head h                  head
second segment of top flops               top domain              top
latch ahead of ``scan_out[20h+k]``        ``tck``, undelayed      top
========================================= ======================= ============

The latches at the scan ports time every scan port against the test pin,
whichever domain it feeds. The latch after a head chain is the chain's last
cell inside the head, on the head's own clock tree, so it shares the clock
arrival and slew of the head's flops. In the first full pass it sat at the
top, driven over the head's north edge through four delay cells, and read
581 ps of clock slew at the typical corner against 150 ps (run top-17). That
makes 320 latches, 240 at the top and 20 in each head.

Scan inputs of the heads
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 80 head scan inputs is driven through a gate that holds it low
while ``test_mode`` is low. The gate is ``ssv_scan_gate`` in the top's RTL,
one ``sg13g2_and2_1`` with ``test_mode`` on its enable input, and its data
input comes from the chain's scan port. Stitching moves that data input to
the chain's last cell ahead of the head, which is the latch ahead of the head
or, on chain 20h, head h's reset synchronizer after that latch.

In ``func`` and ``bist`` every head input therefore carries the same value in
the RTL, the synthesized netlist and the final netlist, and sign-off's
comparisons of the top with its RTL and with synthesis cover all of the
heads' inputs. It also keeps the functional toggling of the last top flop
(and on chain 20h the reset synchronizer's output) off the heads' scan
inputs. In ``shift`` and ``capture`` the gate passes the chain, so the chain
order, stagger steps, latches and chain lengths are those given above.

At global placement the gate sits on a net from the east-edge scan port
with no critical path through it, so it lands up to 1.6 mm east of head0's
pin. Stitching therefore places each gate beside its head pin, next to the
latch, before the repairs. The floorplan check requires each head scan input
to be driven by a gate of its own with ``test_mode`` on its enable, within
100 um of the pin, and both chain tracers (the floorplan check and the scan
simulation) step through the gate from its data input to its output.

Shift stagger
~~~~~~~~~~~~~

In shift the launch edges are staggered to spread the shift current. The
offsets are head0 0, head1 one step, top two steps, head2 three steps and
head3 four steps, and the top sits in the middle so that no crossing spans
more than two steps. Each step is a chain of ``sg13g2_dlygate4sd3_1`` cells
between the test selectors.

The launch edges of two domains must be at least 2 ns apart at their flops,
not at the selectors. A domain's flops are clocked over a window that its
tree sets, and on the routed head of run head-20 that window ran from about
1.0 to 2.4 ns behind the head's clock pin at the fast corner. A step of 2.5
ns at the selectors would then have left head0's last flop and head1's first
only 1.1 ns apart. Two rules set the length of each step:

* at the fast corner, a step covers the spread of the earlier domain's flop
  clock arrivals plus at least 2 ns;
* at the slow corner, the two-step crossings (the top into head0, and head3
  into the top) launch from a lockup latch that opens half a period (25 ns)
  after the launching edge, and the capturing flop is clocked two steps
  earlier, so the two steps, the latch, the wire and both trees must fit in
  the other half period with margin.

A wide window lengthens every step, and long steps eat into the half period
at the slow corner, so each head's tree keeps its spread to about 0.5 ns.
The port registers of run head-22 lie within 0.44 ns of the head's mean
clock arrival. With the steps of the first full
pass (13, 17, 10 and 16 cells) every fast-corner gap passed, but the routed
top of run top-16 met the two slow two-step crossings by only 0.38 and 1.06
ns, and more chains put more latches and first flops on those crossings. The
steps are therefore derived again from the spread and cell delay measured on
the routed trees, and the table below gives the cells of each step with the
limit that binds it.

The derivation uses one ``sg13g2_dlygate4sd3_1`` with its wire at 0.25 to
0.31 ns at the fast corner and 0.60 to 0.76 ns at the slow one (run top-17),
and the head's flop clock arrivals behind its clock pin at the fast corner,
1.05 to 1.47 ns on run head-22 and about 1.22 to 1.99 ns estimated for the
head built with 20 chains from its tree stage. Each step gets the fewest
cells that leave at least 2.3 ns for either head.

============== ========= ========= ====================== ==========================
step           before    cells     fast gap (head-22 /    slow margin gained on the
                                   new head estimate, ns) crossings over this step
============== ========= ========= ====================== ==========================
head0 to head1 13        12        2.89 / 2.54            +0.76 ns (top into head0)
head1 to top   17        16        3.06 / 2.54            +0.67 ns (top into head0
                                                          and head1)
top to head2   10        9         2.31 / 2.48            +0.69 ns (head2 and head3
                                                          into the top)
head2 to head3 16        12        2.74 / 2.39            +2.88 ns (head3 into the
                                                          top)
============== ========= ========= ====================== ==========================

With these steps the two-step crossings at the slow corner are expected to
meet with about 1.7 ns (the top into head0) and 4.6 ns (head3 into the
top), against 0.30 and 1.06 ns before. The stagger check and the shift-mode
timing on the final layouts give the measured figures.

The gate ahead of each head scan input adds its delay to every crossing
from the top into a head, 0.18 ns at the slow corner beside its pin. On the
two-step crossing into head0 the top of run top-24 keeps +1.145 ns of
shift setup at slow with the gate in it, and the crossing out of head3,
which has no gate, +4.293 ns.

Two adjustments keep the top's window narrow. The register port's
tree, which joins the top domain in the test modes, starts two delay cells
after its selector, since it was about 0.6 ns shorter than the top's at the
fast corner. The TAP's registers and the lockup latches at the scan ports
hang on a short tree of their own from ``tck``, behind four delay cells,
rather than on the tree that ``tck`` shares with the selectors. The top's
only registers on a head's clock are now the two flops of the head's reset
synchronizer, on a short buffered tree from the head's clock pin that lands
inside the head's window.

Test protocol
~~~~~~~~~~~~~

At the slow corner head3's copy lags ``tck`` by 30 ns or more, more than half
the ``tck`` period, so the five copies of ``tck`` are never low together
while ``tck`` runs. The tester therefore holds ``tck`` low for at least one
full period before and after every change of ``scan_en`` or ``test_mode``,
and the selectors switch only then. While ``scan_en`` is high it also holds
the three resets high and leaves the TAP in Run-Test/Idle with ``tms`` low,
so that no reset clears the chains and the TAP keeps its state. The
interface specification states both rules in section Clocks, resets and
test.

Floorplan
---------

Size of the head
~~~~~~~~~~~~~~~~

The plan first sized the head from an estimate of 18,000 cells. The first
synthesis gave 31,167 logic cells at ``SPAN_WIDTH`` 8, the width nearest that
estimate (run record Span width at the first synthesis), and most of the
difference sits in flops of the pixel path: the staged and live color tables,
the line above in the adjacency filter and the counters. No function can go
and none is padded, so the planned size is corrected to about 32,300 logic
cells at ``SPAN_WIDTH`` 8. Logic cells are flops and logic gates, without
buffers, ties and SRAMs, and each flop counts once although it is placed as
its scan twin.

The table derives that figure unit by unit. It comes from a Yosys run on
the current RTL with the flow's synthesis steps and one change, which is not
part of the flow: the generic netlist of the whole head, after flattening
and optimization, was cut into the units below (``submod`` by each cell's
source module) before the kit's cells were mapped, so ABC mapped each unit
on its own. The flop counts are exact. Mapped apart, the units need 2,018
cells more than the same netlist mapped whole, because ABC can no longer
share logic across their edges. The largest such savings lie between the
span engine and the band port and fetch (856 cells), between the pixel path
and the counters (368) and between the pixel path and the registers (280).
The flow's own synthesis, which elaborates the RTL flat from the start,
comes out 295 cells lower still.

=================================== ================================= ====== ======
unit                                RTL modules                       flops  logic
                                                                             cells
=================================== ================================= ====== ======
span engine                         ``ssv_span_engine``,               1,091  8,670
                                    ``ssv_span_setup``,
                                    ``ssv_span_walk``,
                                    ``ssv_span_eval``
band port and band sweep            ``ssv_band_port``,                   151  1,265
                                    ``ssv_band_sweep``
band fetch (comparator word buffer  ``ssv_band_fetch``                   404  1,405
and unpack mux)
SRAM collars (three)                ``ssv_sram_512x64``                  195    638
pixel path with the color tables    ``ssv_pixel_path``,                3,400 12,396
                                    ``ssv_color_table``,
                                    ``ssv_pixel_compare``
adjacency filter with the line      ``ssv_adjacency_filter``           1,083  1,169
above
symbol counters (63)                ``ssv_counter_bank``               1,259  5,426
tile counters (32)                  ``ssv_counter_bank``                 319  1,080
alarm lane                          ``ssv_alarm_lane``                    26     87
frame control                       ``ssv_head_frame``                   153    908
registers                           ``ssv_head_regs``                    274  1,492
partition top level                 ``ssv_head``                          56     66
units mapped apart                                                     8,411 34,602
saved when mapped whole                                                       -2,018
elaborated flat, as in the flow                                                 -295
head, flow synthesis                                                   8,411 32,289
=================================== ================================= ====== ======

The head's 32,289 logic cells are the count of runs head-12 and head-23, and
the flow's synthesis of the current RTL (``flow/synth.tcl`` counted by
``scripts/cell_count.py``) gives the same figure. The corrected plan of about
32,300 cells is therefore the measured size, rounded, with no margin in it.
The color tables alone hold 3,276 flops (63 entries of 26 bits, staged and
live), the line above 1,024 and the two counter banks 1,578. The sign-off
limit of 36,000 cells lies about 11% above the plan.

Partition
~~~~~~~~~

The partition is portrait, about 1.6:1, at 56% utilization at placement.
That figure counts the cells with every flop as its scan twin, and the three
SRAMs, over the core. The floorplan script derives the core from the
synthesized area the same way. The clock tree, hold and timing repair
then add about 190,000 um2 of cells, and the routed head of run head-23
stands at 65%. Both figures are reported, the first as the target and the
second beside it. The die is not grown to bring the routed figure down,
because the requirements hold the utilization high for die cost and the
routed head has no DRC error.

============================== ================== ==========================
item                           first plan         corrected plan, built
                                                  in run head-23
============================== ================== ==========================
logic cells                    18,000             about 32,300 (32,289)
cells, flops as scan twins     0.40 mm2           0.77 mm2 (648,516 um2
                                                  and 122,087 um2 for the
                                                  scan flops)
three SRAMs                    0.45 mm2           0.45 mm2
together                       0.85 mm2           1.22 mm2
core at 56%                    1.52 mm2           2.18 mm2
core                           975 um x 1560 um   1169.28 um x 1863.54 um
side channels together         190 um             385 um
============================== ================== ==========================

Each SRAM is 784.48 um x 191.34 um. The cell areas are those that the
floorplan stage of run head-23 reads from the synthesized netlist, and its
core is at an aspect of 1.59 and 56.0%. From north to south the core holds
these regions.

=========================== ========== =======================================
region                      height     contents
=========================== ========== =======================================
north region                448 um     partition pins toward the top,
                                       primitive input and span engine
SRAM 0                      191 um     pins facing south
band channel                150 um     band datapath of SRAMs 0 and 1, the
                                       comparator's word buffer and unpack mux
SRAM 1                      191 um     pins facing north
gap                         about 20   two keep-outs
                            um
SRAM 2                      191 um     pins facing south
comparator region           672 um     color tables, filter, line buffer,
                                       counters, alarm lane, tap pins at the
                                       south edge
=========================== ========== =======================================

The SRAM stack takes 3 x 191 + 150 + 20 = 744 um, and the remaining 1119 um
is split 40 to 60 between the north region and the comparator region, which
holds most of the flops. A north region of 25% was tried and routed worse
(run record Head floorplan: height of the north region). The SRAMs are
centred, so the side channels beside them are 1169.28 - 784.48 = 385 um
together. On Metal2 and Metal4 at 0.48 um pitch that is 2 x 385 / 0.48 = 1604
vertical tracks, the only vertical routes past the SRAMs. The first plan,
with a core 975 um wide, had only 190 um and 794 tracks there. About 200
wires must cross, the span's bits of SRAM 2, its address and controls, the
current pixel's ID, the configuration window and the test signals. The
placed head has 260 to 281 nets past each SRAM row (run record Head
placement: nets that go round the SRAMs), under a fifth of the tracks. The
floorplan script rounds the width so that the heads repeat at 16 strap
pitches of the top's grid (1209.6 um) with 20.16 um channels.

Top level
~~~~~~~~~

The four partitions stand in a row along the south edge, head0 at the west,
with channels of at most 30 um. A strip along the north edge holds the top
logic. The display-list SRAMs sit side by side at the west end of the strip,
against the north edge with their pins facing south, next to the display-list
pins, and the distributor lies between them and the heads. The top's outline
follows the head's, so the first plan's figures below grew with the head.

=========================================== ================== ===============
item                                        first plan         run top-17
=========================================== ================== ===============
partition outline (core and margins)        995 um x 1580 um   1189.44 um x
                                                               1886.22 um
row of four with three channels             4040 um wide,      4818.24 um
                                            20 um channels     wide, 20.16 um
                                                               channels
top logic cells                             12,000, 0.27 mm2   11,452, 0.24
                                                               mm2
display-list SRAMs                          0.30 mm2           0.30 mm2
north strip                                 about 300 um deep  351.5 um deep
tap strip along the south edge              about 23 um        22.68 um
core                                                           4818.24 um x
                                                               2260.44 um
die                                         about 4100 um x    4978.56 um x
                                            2000 um            2426.76 um
=========================================== ================== ===============

The plan set the strip's depth from (0.27 + 0.30) / 0.5 = 1.13 mm2 over
4040 um, which gives 282 um. Run top-2 showed that a strip sized from the
cell area alone leaves too little under the display-list SRAMs (48 um, with
17,548 gcells of overflow), so the strip is now an SRAM, its keep-out and a
150 um channel high, 351.5 um (run record Top floorplan: room under the
display-list SRAMs). The logic cell count is from the synthesis of run
top-17, with the heads as black boxes, and the die has 80 um margins for the
ring of the power grid (run record Top power grid: taps and ring width). The
tap strip holds the tap port buffers under the partitions.

Pins
~~~~

============================= ================= ==============================
pins                          edge              place
============================= ================= ==============================
``dl_*``                      west              beside the display-list SRAMs
``tap0_*`` to ``tap3_*``      south             under each head, in head order
``reg_*``, ``alarm*``         north             east of the display-list SRAMs
``core_clk``, ``core_rst_n``  north             near the middle of the strip
test pins and ``scan_*``      east
partition pins toward the top partition north   about 231 pins
partition ``tap_*``           partition south   27 pins, over the top's tap
                                                ports
============================= ================= ==============================

Power grid
----------

The partition's grid is Metal1 rails under TopMetal1 straps, which are its
supply pins, with Metal5 straps across the SRAMs' Metal4 supply pins. The
top's grid is TopMetal2, with TopMetal1 of its own only in the north strip.
The top's TopMetal2 lines run north to south directly above the partitions'
TopMetal1 straps and are joined to them by vias along their whole length, so
the two grids meet everywhere and not at a few points. Each rail has six taps
on TopMetal2, three on the north edge and three on the south, at the ends of
TopMetal2 lines. A supply ring carries the tap current along each edge to the
other lines. Its north and south sides are TopMetal1, and its west and east
sides TopMetal2. Signals use Metal1 to Metal5 at both levels.

The top's TopMetal2 lines and the partition's TopMetal1 straps are 7.5 um
wide at a pitch of 75.6 um for each rail, about 10% of the width. The VDD
and VSS lines alternate at half that pitch, 30.3 um apart, and the ring's
sides of the two rails stand 6 um apart, both above the 5 um that the kit's
TM2.bR rule asks of wide TopMetal2 lines running side by side.

IR budget
~~~~~~~~~

The limit is 2% static drop per rail at 1.25 times each workload's power, for
both levels together. Since the drop scales with the current, that is 1.6% at
the workload's own power. We give 1.1% (13.2 mV at 1.2 V) to the top and 0.5%
(6.0 mV) to the partition. The power figures below are the first plan's
estimates at the typical corner, made for a head of 18,000 cells and 6,000
flops before its size was corrected.

===================================== ===================== ==================
load                                  functional peak       basis
===================================== ===================== ==================
band SRAMs of one head                26 mW                 3 macros, one
                                                            access a cycle,
                                                            about 75 pJ each
flops and clock tree of one head      20 mW                 about 6,000 flops,
                                                            4,000 clocked
                                                            every cycle at 32
                                                            fJ, plus the tree
logic of one head                     4 mW                  18,000 cells
one head                              50 mW
top                                   30 mW                 display-list
                                                            reads, 12,000
                                                            cells
die                                   230 mW                192 mA at 1.2 V
===================================== ===================== ==================

The shift workload runs at 20 MHz, so with every chain loading random data it
draws less than the functional peak, which therefore sizes the grid.

Inside the partition the current of a row leaves the TopMetal1 straps through
a via stack at every crossing and runs along the Metal1 rail, which is fed
from both ends. With the head's 41.7 mA over 1.52 mm2, each rail (3.78 um of
row) carries 0.104 uA per um. A Metal1 rail of 0.44 um has 0.307 ohm per um,
so between straps 75.6 um apart it drops
0.104e-6 x 0.307 x 75.6^2 / 8 = 0.02 mV. Each via stack feeds 0.104 uA x
75.6 = 7.9 uA through 18 cuts on each of Via1 to Via4 (20 ohm each) and 8 on
TopVia1 (4 ohm each), about 4.9 ohm, which adds 0.04 mV. The SRAMs draw about
7.3 mA each through their Metal5 straps, which reach a TopMetal1 strap within
38 um and add a few hundredths of a millivolt. The partition's drop is about
0.1 mV, or 0.01%, well inside its 0.5% share.

At the top the die's 192 mA is spread over 4100 um x 2000 um, 2.34e-8 A per
um2. Each TopMetal2 line, fed from both edges, carries 2.34e-8 x 75.6 =
1.77 uA per um through 0.0145 / 7.5 = 1.93e-3 ohm per um, so it drops
1.77e-6 x 1.93e-3 x 2000^2 / 8 = 1.7 mV. Each side of the ring along an
edge (TopMetal1, 30 um wide, 0.021 ohm per square, 7.0e-4 ohm per um) carries half the current from three taps, and
each tap feeds 1367 um of edge, half to each side, so a half carries 16 mA
over 683 um with a uniform draw and drops 16e-3 x 7.0e-4 x 683 / 2 = 3.8 mV.
The top's drop is about 5.5 mV, or 0.46%, under half its share. Scaled to
1.25 times the power, the two levels together drop about 0.59% against the
2% limit.

These hand figures use the first plan's sizes and power. A sheet model of the built
grid (``scripts/grid_budget.py``) puts the top's drop at 0.80% and the
partition's at 0.006% for a die of 350 mW, four heads at 80 mW and the top's
own logic and SRAMs at 30 mW (run record Top power grid: taps and ring
width). The head's 80 mW allows for the clock tree on top of the 60 mW that
``report_power`` gives on the placed head at the typical corner with ideal
clocks. The model and these powers are estimates too. The IR check on the
routed layouts of runs head-23 and top-17 (``make power-checks``) measured
1.37% for the functional peak (on VSS) and 0.53% for shift, each at 1.25
times the workload's power and for both levels together, against 2%.

Timing budgets
--------------

Every figure below is taken at the slow corner (1.08 V, 125 C) with the 5%
derate and the 0.26 ns setup uncertainty, unless it says otherwise. Cell
delays come from the kit's Liberty, and wires from the platform's RC of 2.07
ohm and 0.173 fF per um.

SRAM read path
~~~~~~~~~~~~~~

``A_DOUT`` appears 6.42 to 6.59 ns after ``A_CLK``, so with the derate the
read takes 6.9 ns, and with the uncertainty 7.2 ns of the 8.51 ns period.
That leaves about 1.3 ns for the wire to the output register and its setup
(0.21 ns). The SRAMs are clocked about 0.4 ns ahead of their registers, which
gives the path about 1.7 ns. The SRAM inputs need at most 0.97 ns of setup,
so even with the clock 0.4 ns early they keep about 6.9 ns for their logic
and wires.

SRAM input hold
~~~~~~~~~~~~~~~

The data and mask inputs need up to 1.05 ns of hold at the slow corner and
0.41 ns at the fast one, and the address 0.85 ns and 0.34 ns. The early SRAM
clock puts 0.4 ns plus the register's clock to output (0.27 ns slow, 0.12 ns
fast) and the collar mux between the clock edge and the first change, so the
fast corner is met as it stands and the slow corner is short by about 0.4 ns
on the worst pins. One ``sg13g2_dlygate4sd3_1`` (0.65 ns at the slow corner,
0.27 ns at the fast one) covers that.

Top-level ports
~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers of the
clock named, and every port has a driver of ``sg13g2_buf_4`` and a load of 10
fF.

============================== ========== ========== ========== ===========
ports                          clock      input      output     shift and
                                                                capture
============================== ========== ========== ========== ===========
``dl_*``                       core       3.8 ns     3.8 ns     10 ns
``tap0_*`` to ``tap3_*``       core       3.4 ns                10 ns
``alarm*``                     core                  4.6 ns     10 ns
``reg_*``                      register   20 ns      20 ns      10 ns
``tms``, ``tdi``, ``tdo``      test       10 ns      10 ns      10 ns
``scan_in``, ``scan_out``      test       10 ns      10 ns      10 ns
============================== ========== ========== ========== ===========

Every minimum delay is zero. ``test_mode`` and ``scan_en`` are static in
every mode. The three reset pins are asynchronous in the functional modes,
where they get a zero delay on their own clock and the bound given under
Crossings. In capture the tester drives them like other pins with 10 ns, and
in shift it holds them high. The link and alarm registers sit next to their
pins, so with 3.8 ns outside a display-list input has 8.51 - 3.8 - 0.26 -
0.21 = 4.2 ns for its port buffer and wire. An alarm output leaves its
register after 0.30 ns and its buffer after about 0.17 ns, against 3.9 ns
available. In shift each functional port counts from the domain that it
meets (the top's copy for ``dl_*``, ``alarm*`` and ``reg_*``, each head's
copy for its taps), and the TAP and scan pins from ``tck``.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered inside the head. The pins toward the top
are also registered on the top side, in the north strip above them, and the
tap pins run straight from the top's tap ports under the partition. The
budgets are set by what lies outside the partition. We allow the partition's
registers to be clocked up to 0.5 ns before or after the top's. The top's
tree may place a macro's clock pin up to 0.5 ns ahead of its own mean, so the
partition's own insertion delay must stay under about 1.0 ns.

======================================== ============= ============= ==========
outside the partition                    top to head   head to top   taps
======================================== ============= ============= ==========
top port budget                                                      3.40 ns
top register clock to output             0.30 ns
top buffer (``sg13g2_buf_4``, 30 fF)     0.17 ns       0.17 ns       0.17 ns
wire, 300 um (taps 55 um)                0.05 ns       0.05 ns       0.01 ns
top register setup                                     0.21 ns
derate on the above                      0.03 ns       0.02 ns       0.01 ns
clock offset between the levels          0.50 ns       0.50 ns       0.50 ns
total                                    1.05 ns       0.95 ns       4.09 ns
budget, maximum                          2.5 ns        2.5 ns        4.1 ns
budget, minimum                          -0.3 ns       0.0 ns        -0.45 ns
======================================== ============= ============= ==========

The pins toward the top get 2.5 ns each way, which leaves the top about 1.5
ns for a longer wire and leaves the head 8.51 - 2.5 - 0.26 = 5.75 ns for its
pin path. The tap budget is the sum, because a pixel reaches the head pin
3.4 ns after the top's mean plus the port buffer and wire, and the head's
registers may run 0.5 ns early. That leaves 4.15 ns inside the head. The
minimum input delays come from the fastest outside path at the fast corner
(0.13 ns clock to output and 0.07 ns of buffer) less the 0.5 ns offset, and
from the top's zero minimum at the tap ports. Each level repairs hold at the
registers that capture, so the outputs keep a minimum of zero and the top
repairs its boundary registers. In shift and capture every partition port
gets 10 ns with a minimum of zero, like the top's ports.

Crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ============================= ================
crossing                        scheme                        bound
=============================== ============================= ================
register port handshake         two-flop synchronizers        8.51 ns, no hold
                                                              check
register port address and data  held while the synchronized   8.51 ns, no hold
                                handshake runs                check
MBIST request, TAP to core      two-flop synchronizer         8.51 ns, no hold
                                                              check
BIST status, core to TAP        synchronizers, fail bits held 8.51 ns, no hold
                                                              check
the three reset pins            asynchronous assertion,       8.51 ns to the
                                synchronized release          synchronizer, no
                                                              removal check
=============================== ============================= ================

The register port handshake is its request and acknowledge, and its held data
includes the read data on the way back.

One core period is less than the two cycles of the far clock that a
synchronizer takes, so held data always settles before it is used.

Alarm latency
~~~~~~~~~~~~~

The latency from the pixel that completes a count, at a top tap port, to its
event at ``alarm_*`` is at most 12 core cycles. The plan allowed ten register
stages. The RTL has eight, and the ``workload`` run measures 8 cycles, which
leaves four for a repeater stage on a long lane across the north strip.

====== ===================================================== =======
stage  register                                              level
====== ===================================================== =======
1      tap port register                                     head
2      accepted pixel with its ID from the band fetch        head
3      pixel with the live color of its ID                   head
4      mismatch bits, where the arriving right neighbor      head
       decides the held pixel
5      counter read with bypass, then increment and          head
       threshold
6      alarm lane output                                     head
7      boundary register                                     top
8      north edge output register                            top
====== ===================================================== =======

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10% of the standard-cell area at each level.
The table below estimates the repair for the corrected head, whose cells
take 0.77 mm2 with their scan twins, and for the top as first planned, at
0.27 mm2.

===================================== ================== =================
hold repair                           partition          top
===================================== ================== =================
SRAM inputs                           420 pins,          280 pins,
                                      6,900 to 13,700    4,600 to 9,100
                                      um2                um2
scan hops inside a domain             8,400 flops,       4,000 flops,
                                      12,300 um2         5,800 um2
boundary inputs                       170 pins,          248 registers
                                      2,800 um2          that capture
                                                         partition pins,
                                                         4,000 um2
total                                 22,000 to 28,800   14,400 to 18,900
                                      um2, 2.9 to 3.7%   um2, 5.4 to 7.1%
===================================== ================== =================

Each SRAM has 140 inputs that take one or two delay cells of 16.3 um2, one
scan hop in five inside a domain takes a ``sg13g2_buf_1`` (7.3 um2), and each
boundary input takes one delay cell.

The lockup latches leave the staggered crossings about 10 ns of hold, so they
need none. On the built head, whose cells take 0.62 mm2 before scan, the
clock tree stage put in 305 to 695 hold buffers at the slow corner, 1.2% of
the cell area (run record Head clock tree: dummy loads, buffer distance and
skew). On the routed layouts of runs head-23 and top-17, hold buffers take
3.63% of the head's cell area and 3.55% of the top's (``make
timing-checks``).

Constraints
-----------

Each level has one SDC for each mode, built from common pieces by clock and
interface, and a flow SDC. The mode files hold ``test_mode`` and
``scan_en`` by case analysis, and the flow SDC leaves both free, so that the
scan paths are timed on the core clock and get their hold repair in the
flow. The flow SDC is read again after clock tree synthesis with
``::clock_tree_built`` set, which propagates the clocks and moves every port
budget onto the mean arrival of the tree.

===================== ====== ==================================================
file                  level  holds
===================== ====== ==================================================
``clock.sdc``         head   the clock, its uncertainty and the derates
``clocks.sdc``        top    the functional clocks
``test_clocks.sdc``   top    ``tck`` alone, for capture and shift
``stagger.sdc``       top    the five staggered copies of ``tck`` in shift,
                             named at the test selectors
``conditions.sdc``    top    uncertainty, propagation and derates
``ports.sdc``         both   ports by interface, drivers and loads
``budgets.sdc``       both   functional port budgets
``crossings.sdc``     top    crossings and asynchronous resets
``func.sdc`` and the  both   one mode each, built from the pieces above
other modes
``flow.sdc``          both   the implementation flow's constraints
===================== ====== ==================================================

In shift the hold checks on the partitions' functional pins and from the TAP
into the core are dropped, because every flop on those paths takes its scan
input and the stagger would show on them as false misses. Each exception
carries its reason in the file.

In ``func`` and ``bist`` the top drops the setup check through the heads'
``scan_out`` pins. Each head chain ends in a lockup latch, which the head's
timing view shows as launching on the falling edge of ``clk``, and each
``scan_out`` pin drives only the scan data input of the first flop of the
top's second segment, as the chain check on the placed top confirms for
every chain. With ``scan_en`` held low that flop loads its functional input,
so the scan data never reaches a register in these modes. The kit's scan
flops keep the setup check on the scan data input whatever the scan enable
is, so without the exception the half-cycle path showed as a miss of -0.85
ns (run top-18). Its hold check stays, and shift times the path at the test
clock's period.

The top's flow SDC times the test side of every selector undelayed, as in
capture, and declares ``tck`` exclusive with ``core_clk`` and ``reg_clk``,
since behind a mode selector a domain runs on one of them at a time. The
flow then repairs hold on the scan paths inside each domain and on the
crossings that become synchronous in capture, and the staggered crossings are
left to their lockup latches and timed at sign-off in shift. The partition's
views for the top are written from its flow SDC, which leaves the clock pin
undriven, because a timing model counts that driver into every arc.

Test plan
---------

The self-checking testbench is written from the interface specification, and
each of its runs is selected with ``+test=NAME``.

================== ============================================================
run                what it checks
================== ============================================================
``workload``       the functional peak, 63 records on all four heads, which
                   measures spans per cycle and alarm latency and gives the
                   activity for power
``regs``           every register, reset values, read and write,
                   write-one-to-clear and the head windows
``reset_alone``    each reset alone in the middle of traffic, and an access in
                   the first cycle after it ends
``reset_min``      the minimum reset lengths, alone, together and across
                   transfers between clocks
``bist``           TAP instructions, the march, the march under traffic,
                   resets in mid-march, and two marches with a stuck read-data
                   bit (head 1's band SRAM 1 at one, display-list bank 0 at
                   zero) that must fail that SRAM alone
``sync_restart``   a first frame from random SRAM contents, each sync fault and
                   the frame after it
``band_overrun``   a certain overrun, and a last span inside the prefetch
                   window
``silent_head``    a head without pixels never holds back the list, a commit
                   in vertical blanking, and the watchdog at its reset value
``tile_bands``     lit pairs in one tile column of several bands, below, at
                   and above the threshold
``span_clip``      boxes that start and end off every span boundary
``color_staging``  color and class writes take effect with the next list
``random_errors``  random triangles and error pixels against the reference
                   model's counts
================== ============================================================

The run ``full_frame`` draws one 1024x768 frame on all four heads, with alarm
events down to the last band and in band 64 and later on head 2. It takes
about 800,000 core cycles, and the bench check allows no more than twelve
runs, so it is listed as an extra bench of the same testbench in both sign-off
configurations and counts in their mutant and coverage checks. The stuck bits
of ``bist`` come from the testbench's SRAM model, which both configurations
name for the kit's SRAM and which reads the fault from the testbench package
``ssv_sram_fault``.

A second bench, ``tb/ssv_head_tb.sv``, drives the partition interface of one
head alone in its run ``partition``. It checks the ``cfg`` acknowledge in the
third or sixth cycle and in no other, resets in each cycle of an access with
an access in the first cycle after them, and the fail flags of the three band
SRAMs. Its compares use the background that a word was not written with, so
the flags are seen to set, which the top's march cannot show with fault-free
SRAMs. It runs in the head's mutant and coverage checks as an extra bench.

Assertions in the head's band port check that no span touches a half after
the comparator's first read of it, that the comparator never touches the half
that the span engine owns, and that no span crosses a word. The SRAM wrapper
asserts that no access falls in the two cycles around a collar switch.
Beyond the testbench, a gate-level scan simulation loads, captures and
unloads every chain across the mode changes at slow and fast delays, and the
shift-mode timing reports give hold and setup on every scan port. The scan
simulation (``make scan``) runs on the final netlists and parasitics of both
levels, through the 20 chains of the head alone and the 80 of the top.
