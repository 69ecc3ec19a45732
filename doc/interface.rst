Okra-SSV interface
==================

This document gives everything that can be seen at the ports and registers of
``ssv_top`` and of the head partition ``ssv_head``. A testbench can be written
from it alone. Where two requests can meet on one address or resource, the
outcome is stated, or it is stated that the order is free.

All times are in cycles of the clock named. ``core_clk`` runs at 117.5 MHz
(8.51 ns), ``reg_clk`` at 25 MHz (40 ns) or slower and ``tck`` at 20 MHz
(50 ns). The
three are asynchronous to each other. Every input is sampled on the rising
edge of its clock and every output changes just after it.

Top-level ports
---------------

Display-list link (west edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==================================================
port            dir   width  function
=============== ===== ====== ==================================================
``dl_valid``    in    1      a word is offered
``dl_data``     in    64     the word
``dl_last``     in    1      the word is the last of a list and commits it
``dl_ready``    out   1      the link takes the word in this cycle
=============== ===== ====== ==================================================

A word is transferred in every cycle in which ``dl_valid`` and ``dl_ready``
are both high. Both sides are registered at the port, and a two-entry skid
buffer lets ``dl_ready`` fall one cycle late without losing a word.
``dl_ready`` is low while the core reset is asserted and for 532 cycles after
the top's reset synchronizer releases it, so it first rises at the 535th
rising edge of ``core_clk`` after ``core_rst_n`` rises. The 532 cycles are
counted at the top and cover 4 cycles, the heads' 512-cycle band sweep and 16
cycles for the heads' later reset release and port registers. ``dl_ready`` is
also low while the back bank is still in use by some head (see Display-list
banks), during memory BIST and for 532 cycles after it.

Pixel taps (south edge, ``core_clk``), one set for each head ``N`` = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==================================================
port            dir   width  function
=============== ===== ====== ==================================================
``tapN_valid``  in    1      a pixel is on the tap in this cycle
``tapN_rgb``    in    24     the pixel, red in bits 23:16, green 15:8, blue 7:0
``tapN_sof``    in    1      the pixel is the first of a frame (line 0, x 0)
``tapN_eol``    in    1      the pixel is the last of its line (x 1023)
=============== ===== ====== ==================================================

``tapN_sof`` and ``tapN_eol`` are read only in a cycle with ``tapN_valid``
high. The tap cannot be stalled. Pixels arrive in raster order, at most one a
cycle, with any gaps.

Alarms (north edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==================================================
port            dir   width  function
=============== ===== ====== ==================================================
``alarm_valid`` out   4      bit N: head N reports an alarm event this cycle
``alarm_kind``  out   8      bits 2N+1:2N: the kind of head N's event
``alarm_info``  out   48     bits 12N+11:12N: the information of head N's event
``alarm_irq``   out   1      ``ALARM_STATUS & ALARM_MASK`` is not zero
=============== ===== ====== ==================================================

Each head has its own lane, so events of different heads never wait for each
other. An event is one cycle long.

======= ========= ============================================================
kind    name      ``alarm_info``
======= ========= ============================================================
0       symbol    bits 5:0: the symbol ID
1       tile      bits 11:5: the band, bits 4:0: the tile column (x / 32)
2       overrun   bits 6:0: the band
3       sync      bits 1:0: cause (0 unexpected start of frame, 1 misplaced
                  end of line, 2 frame watchdog)
======= ========= ============================================================

Unused bits of ``alarm_info`` are zero. While a lane's ``alarm_valid`` bit is
low, its kind and information are zero.

Register port (north edge, ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==================================================
port            dir   width  function
=============== ===== ====== ==================================================
``reg_clk``     in    1      register port clock
``reg_rst_n``   in    1      register port reset, asynchronous, active low
``reg_req``     in    1      request (four-phase)
``reg_write``   in    1      1 for a write, 0 for a read
``reg_addr``    in    11     word address
``reg_wdata``   in    32     write data
``reg_ack``     out   1      acknowledge (four-phase)
``reg_rdata``   out   32     read data, valid while ``reg_ack`` is high
=============== ===== ====== ==================================================

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, and holds all four until it sees ``reg_ack`` high. It then lowers
``reg_req``, and the port lowers ``reg_ack``. The host raises the next request
only after it has seen ``reg_ack`` low. Address and data are held in
``reg_clk`` registers and crossed to ``core_clk`` by a synchronized handshake.
An access to a top register takes about 4 ``reg_clk`` cycles plus 6
``core_clk`` cycles from ``reg_req`` to ``reg_ack``. A head register and
``HEAD_STATUS`` add 5 ``core_clk`` cycles, and a read of a color table entry
or a symbol counter of symbols 1 to 63 adds 8 (see the ``cfg`` port in the
partition interface). ``reg_ack`` falls only after the host has lowered
``reg_req`` and the core side's acknowledge has been seen low.

The core reset also clears the ``reg_clk`` side of the port, through a reset
synchronizer on ``reg_clk``, so the port does not acknowledge while either
reset is asserted. Since the host still holds its request, an access that
meets a core reset is taken again after it. The access may therefore run once
before the core reset and once after it, but it never runs twice between two
core resets. A reset of the ``reg_clk`` side alone makes the core side finish
an access that it has started without acknowledging it, and a host that keeps
``reg_req`` high through its own ``reg_rst_n`` gets the access run again.

Clocks, resets and test (north and east edges)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==================================================
port            dir   width  function
=============== ===== ====== ==================================================
``core_clk``    in    1      core clock
``core_rst_n``  in    1      core reset, asynchronous, active low
``tck``         in    1      test clock
``trst_n``      in    1      TAP reset, asynchronous, active low
``tms``         in    1      TAP mode select
``tdi``         in    1      TAP data in
``tdo``         out   1      TAP data out, changes on the falling edge of
                             ``tck``; 0 outside Shift-IR and Shift-DR
``test_mode``   in    1      1 in scan shift and capture
``scan_en``     in    1      1 in scan shift
``scan_in``     in    80     scan chain inputs
``scan_out``    out   80     scan chain outputs, the last stage of each chain
                             in every mode
=============== ===== ====== ==================================================

In the functional modes ``test_mode`` and ``scan_en`` are 0. The test protocol
holds ``tck`` low for at least one full period before and after every change
of ``scan_en`` or ``test_mode``. While ``scan_en`` is high it holds
``core_rst_n``, ``reg_rst_n`` and ``trst_n`` high, and leaves the TAP in
Run-Test/Idle with ``tms`` low, so that no reset clears the chains and the TAP
keeps its state.

Chain 20h+k, from ``scan_in[20h+k]`` to ``scan_out[20h+k]``, runs through
chain k of head h (h = 0 to 3, k = 0 to 19), with flops of the top before and
after the head's chain. A chain holds at most 500 flops, and a load takes one
``tck`` cycle for each flop of the chain. The order of the flops within a
chain is fixed when the chains are stitched and is read from the final
netlist. The TAP's registers are on no chain.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. A reset clears only its own domain, except
that the core reset also clears the ``reg_clk`` side of the register port.

============== ============================ ==================================
reset          minimum low time             what it does
============== ============================ ==================================
``core_rst_n`` 4 ``core_clk`` cycles        clears the link, both banks'
                                            state (both lists empty, bank 0
                                            current), the distributor, the
                                            register file, the alarm
                                            collection, the march controller,
                                            the ``reg_clk`` side of the
                                            register port and all four heads
                                            (configuration at reset values,
                                            ``CTRL.enable`` 0). After it ends
                                            each head runs the band sweep
                                            (512 cycles), in which ``STATUS``
                                            reads sweep, and is then disabled.
``reg_rst_n``  4 ``reg_clk`` cycles         clears the ``reg_clk`` side of the
                                            register port. ``reg_ack`` is low.
                                            The core side gives no
                                            acknowledge for an access in
                                            flight.
``trst_n``     4 ``tck`` cycles             puts the TAP in Test-Logic-Reset
                                            with IDCODE selected. The TAP
                                            ignores ``tms`` for two ``tck``
                                            cycles after ``trst_n`` rises. A
                                            march in progress is stopped by
                                            the normal exit sequence.
============== ============================ ==================================

The minimum lengths cover the two synchronizer stages, the handshake of the
register port (the other side must see its partner's request or acknowledge
fall before the reset ends) and the march controller's exit. Resets may
overlap in any order.

While a domain is in reset its ports accept nothing: ``dl_ready`` and
``reg_ack`` are low, ``alarm_valid`` and ``alarm_irq`` are low, ``tdo`` is 0
and tap pixels are ignored.

Display list
------------

A list is a sequence of 64-bit words written over the link into the back bank,
starting at word 0. Every record is four words.

Header word (record word 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= =========== ===========================================================
bits    field       meaning
======= =========== ===========================================================
3:0     head mask   bit N set: the record is drawn on head N
9:4     symbol      symbol ID, 1 to 63 (0: the record draws nothing)
19:10   x_min       first pixel of the bounding box, 0 to 1023
29:20   x_max       last pixel of the bounding box, inclusive
39:30   y_min       first line of the bounding box, 0 to 767
49:40   y_max       last line of the bounding box, inclusive
62:50   reserved    written as 0, ignored
63      last        the record is the last of the list
======= =========== ===========================================================

Edge words (record words 1 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ====== ===============================================================
bits    field  meaning
======= ====== ===============================================================
15:0    A      signed x coefficient
31:16   B      signed y coefficient
63:32   C      signed constant, with sample point and fill rule folded in
======= ====== ===============================================================

The edge function is E(x, y) = A*x + B*y + C, computed exactly. With x below
1024, y below 768 and the coefficients' widths the sum needs 34 signed bits,
so it never overflows. A pixel (x, y) is covered by a record when
x_min <= x <= x_max, y_min <= y <= y_max and E(x, y) >= 0 for all three edges.
The bounding box clips coverage inside a span too, so the result does not
depend on ``SPAN_WIDTH``. A record with x_min > x_max or y_min > y_max covers
nothing and is not sent to any head.

Where several records of one head cover a pixel, the pixel takes the largest
symbol ID. The result does not depend on record order.

The distributor reads records from word 0 upwards and stops after the record
whose last bit is set, or at the end of the words written, whichever comes
first. Words after a record's header that are missing (a list cut short) make
that record incomplete, and it is ignored.

Display-list banks
~~~~~~~~~~~~~~~~~~

There are two banks of 512 words. After the core reset bank 0 is current, both
banks are empty and the link writes bank 1. The word with ``dl_last`` commits
the list: the back bank becomes the current bank, and the commit count in
``LIST_STATUS`` increases. Words beyond 512 in one list are dropped, the
overflow bit is set, and the list is still committed by its ``dl_last``.

Each head reads the bank that it took at its request for band 0 of a frame,
which it makes while it scans the last band of the previous frame or the
blanking after it. A head that holds a bank (``band_hold`` in the partition
interface) moves to a newly committed list only at its next band 0 request, so
a list committed during vertical blanking, after that request, is first used
one frame later. A head that holds no bank (disabled, in the sweep, waiting
for its first start of frame) moves at once. An enabled head then drops what
it has filled, runs the band sweep and fills band 0 again from the new bank. A
start of frame that comes after the sweep but before band 0 is ready is taken,
and band 0 overruns, as in the waiting state. A disabled head only copies its
staged color table (see Color and class writes).

The link writes the old bank only after every head has moved to the new one,
and holds ``dl_ready`` low until then. While its ``WATCHDOG`` is not 0, every
head moves within one frame, because an enabled head whose tap stops is
caught by the frame watchdog. With ``WATCHDOG`` at 0, a head whose tap stops
keeps its bank, and the link waits, until the head is disabled.

Head operation
--------------

Frame format
~~~~~~~~~~~~

A line is 1024 pixels. A frame has ``FRAME_LINES`` lines (768 after reset,
any multiple of 8 from 8 to 768), handled as bands of 8 lines. Band b holds
lines 8b to 8b+7.

Head states
~~~~~~~~~~~

============ =================================================================
state        behaviour
============ =================================================================
disabled     ``CTRL.enable`` is 0 and no sweep runs. The tap is ignored, no
             band is requested and no new alarm is raised. The head holds no
             bank.
sweep        the band sweep writes zero to all 512 words of the band buffer.
             It runs after the core reset and after memory BIST whether or not
             the head is enabled, and on enable, after a sync alarm and at
             every ``band_restart`` of an enabled head. The tap is ignored. A
             head that is not enabled goes to disabled when the sweep ends.
waiting      bands 0 and 1 are being filled, and pixels are ignored until a
             start of frame is accepted. The head holds no bank.
in frame     the comparator checks pixels. The head holds its bank from its
             first accepted start of frame on, including the blanking between
             frames.
============ =================================================================

Clearing ``CTRL.enable`` takes the head to the disabled state at once,
whatever it was doing, and cancels a sweep in progress. The clear that the
head makes itself at the end of memory BIST does not cancel the sweep that
follows BIST. Setting ``CTRL.enable`` starts the band sweep. A write of the
value that ``CTRL.enable`` already holds changes nothing. A 1 does not
restart an enabled head, and a 0 does not cancel the sweep after the core
reset or after memory BIST. While memory BIST
holds the head (``bist_hold`` in the partition interface) the head is in the
sweep state, drops what it has filled, ignores the tap and waits. At the
partition's pins, a pixel sampled in the same cycle as the first high
``bist_hold`` is still taken, so the pixel before it is decided, and the tap
is ignored from the next cycle. The sweep runs when the hold ends.

In the waiting state the head takes the first pixel with ``tap_sof`` as the
start of a frame. If band 0 is not ready by then, band 0 of that frame has
overrun. In a frame, after the last pixel of the frame's last line, only a
pixel with ``tap_sof`` is taken, as the next start of frame. Other pixels
there are ignored, raise no alarm and do not restart the watchdog.

Sync alarms
~~~~~~~~~~~

A sync alarm is raised, and the head goes to sweep and then waiting, when:

* a pixel with ``tap_sof`` arrives in a frame before the frame's last pixel
  (cause 0);
* ``tap_eol`` is high at a pixel other than x 1023, or low at x 1023, at a
  pixel that the head would otherwise take, a start of frame included
  (cause 1);
* the frame watchdog expires (cause 2).

A pixel with a sync fault is not accepted. It is not checked, and it does not
start an overrun check.

The frame watchdog counts ``core_clk`` cycles in every state of an enabled
head, the sweep and the memory BIST hold included. The count starts again at
every accepted pixel (a pixel of a frame or an accepted start of frame), while
the head is disabled and after each expiry. The watchdog expires
``WATCHDOG`` + 1 cycles after the last accepted pixel at the tap pins, unless
another pixel is accepted before, and a pixel in that cycle does not stop the
expiry. The expiry raises a sync alarm (cause 2) and restarts the head.
``WATCHDOG`` must be set longer than the vertical blanking. A value of 0 stops
the expiry but not the count, and a value written below the count already
reached expires only when the 24-bit count wraps (2^24 cycles, about 143 ms).
Note that it also counts while the head waits for a start of frame, so a head
that is enabled in the middle of a frame raises a sync alarm when the next
start of frame is more than ``WATCHDOG`` cycles away.

Bands, overrun and the band buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The span engine fills band k+1 while the comparator reads band k. Band k is
ready when the span engine has drawn all of its records, the last write has
landed and the comparator has fetched its first word. If band k (k > 0) is not
ready when the comparator accepts the last pixel of band k-1, band k has
overrun: an overrun alarm is raised with band k, the span engine abandons the
rest of band k's records, and the comparator reads and clears band k without
counting any of its pixels. Band 0 overruns in the same way when a start of
frame is accepted before it is ready.

Pixel checking
~~~~~~~~~~~~~~

For each accepted pixel with symbol ID s (the largest ID of the records that
cover it, 0 where none does):

* for s > 0 the pixel matches when each of its three channels lies within
  ``TOLERANCE`` of the color of ``COLOR[s]`` (``|pixel - color| <= tolerance``);
  a pixel that does not match is a mismatch;
* for s = 0 the pixel is lit when any channel differs from ``BACKGROUND`` by
  more than ``TOLERANCE``; a lit pixel is a mismatch.

A mismatch is counted only when the pixel to its left, the pixel to its right
or the pixel above it in the same frame is also a mismatch. Pixel x 0 has no
left neighbor, pixel x 1023 has no right neighbor, and line 0 has no line
above. Neighbors in an overrun band are taken as matching, and pixels of an
overrun band are never counted. When a line is cut short, because a new line
starts (after a sync restart) while the last pixel taken is not x 1023, that
pixel is dropped without a decision.

A counted pixel with s > 0 adds one to symbol counter s (16 bits, saturating).
When the counter becomes equal to ``CLASS_THRESHOLD[c]``, where c is the class
of ``COLOR[s]``, a symbol alarm with ID s is raised, at most once for each
symbol in a frame. A threshold of 0 raises no alarm. The symbol counters and
their alarm flags clear when a start of frame is accepted.

A counted pixel with s = 0 adds one to the tile counter of column x / 32
(8 bits, saturating). When it becomes equal to ``TILE_THRESHOLD`` a tile
alarm is raised with the band and the column, at most once for each tile in a
band. The tile counters and their alarm flags clear at the first pixel of
each band, a start of frame included.

A counter that stays at its maximum (0xFFFF, or 0xFF for a tile) raises
nothing more. An alarm flag that is set stays set until its clear, so a
threshold that is raised in the middle of a frame or band gives no second
alarm. A clear at a frame or band start takes effect after any decision in
the same cycle, so the last pixel of the previous frame or band is still
counted and can still raise its alarm.

Alarm lane
~~~~~~~~~~

Each head's lane carries at most one event a cycle. Symbol and tile events
come from different pixels, so they never meet, and they are sent in pixel
order with a fixed latency. An overrun or sync event that meets a symbol or
tile event in one cycle waits until the lane is free. If both an overrun and a
sync event wait, the sync event goes first. One event of each of these two
kinds can wait, and a newer event of the same kind replaces the waiting one. A
waiting event still goes out after the head is disabled, and so do the symbol
and tile events of pixels decided before a disable or the memory BIST hold. An
overrun or sync event that finds its lane free leaves 6 cycles after the pixel
that raises it, or after the watchdog's expiry, at the top ports, and 4 cycles
at the partition's pins. The latency from a pixel at a top tap port to the
symbol or tile event that it completes at ``alarm_*`` is at most 12
``core_clk`` cycles. A pixel is decided when its right neighbor arrives (pixel
x 1023 one cycle after itself), so the latency counts from the later of the
pixel and its right neighbor.

Color and class writes
~~~~~~~~~~~~~~~~~~~~~~

``COLOR[s]`` writes go to a staging table in the head. The whole staging
table is copied to the live table, which the comparator reads, when the head
starts the first frame drawn from a list newer than its previous one. The
band 0 end marker with the new-list bit (see the partition interface) asks
for the copy. If it arrives while the head scans a frame, the copy goes out
with the frame's last pixel. The live table loads at the end of that cycle,
so that pixel is still checked against the old colors. If the frame is cut
before its last pixel, by a sync alarm or a disable, the waiting copy is made
then. In the blanking, or
when the head holds no bank, the copy is made at once. If band 0 overruns and
its end marker arrives after the start of frame, the copy waits for the
blanking after that frame. Every ``band_restart`` also copies the table,
whether or not the head is enabled.

A write goes live with the first copy after it. The host therefore writes the
changed colors and classes and then commits the list that uses them. A head
makes the copy for a list before the second frame that it draws from that
list begins, so it can come a frame or more after ``LIST_STATUS`` bit 20
clears. The colors of a later list are written only after that. A write
and a copy in the same cycle: the copy takes the table as it was before the
write, and the written value waits for the next copy. At the partition's pins,
a staged write whose ``cfg_req`` is sampled at least one cycle before the
frame's last pixel is copied with that pixel, and one sampled with it or later
waits for the next copy. The other head registers take effect at once. They
are meant to be written while the head is disabled.

Memory BIST
-----------

The TAP instruction MBIST starts a march over all 14 SRAMs (March C-, 10
operations a word, with backgrounds of all zeros and all ones). Every
Update-IR with MBIST drops the request for seven ``tck`` cycles and raises it
again, so every load of MBIST starts a march, also when MBIST was already the
instruction. The request crosses to ``core_clk`` through a synchronizer. The
controller stops the link and the distributor, holds the heads, waits until
every SRAM port has been idle for two cycles, switches the collars, runs the
march, and switches back with the ports idle for two cycles on each side.
Each operation takes two cycles, with writes in the first and reads in the
second, so a march takes about 10,270 ``core_clk`` cycles in all, 10,240 of
them in the march itself.

A change of instruction or ``trst_n`` stops a march at the end of the
current operation and takes the same exit. The core reset clears the
controller at once with the rest of the core. A request that stays high
through a core reset starts no march, and MBIST must be loaded again.

Every exit from BIST, a stop before the collars switched included, leaves the
list state as after the core reset: bank 0 current, both lists empty, the
commit count and the overflow bit cleared, and words held in the link's skid
buffer dropped. ``dl_ready`` then stays low for 532 cycles. Every head clears
its ``CTRL.enable`` and runs the band sweep when the hold falls at the end of
the exit.

``BIST_STATUS`` and the MBIST data register give running, done and a fail bit
for each SRAM. Running is set from the start of the drain to the end of the
exit. Done is set only after a complete march and cleared at the next start.
A stopped march leaves done at 0, with the fail bits that it had seen so far.
Done and the fail bits are final two ``core_clk`` cycles before running
falls, since each bit crosses to ``tck`` through a synchronizer of its own,
so a Capture-DR that reads running 0 after a march reads its final result.

SRAM numbering: 0 and 1 are the display-list banks, 2 + 3N to 4 + 3N are head
N's band SRAMs 0 to 2.

TAP
---

IEEE 1149.1 controller on ``tck`` with a 4-bit instruction register
(Capture-IR loads 0b0001).

=========== ======= ===========================================================
instruction code    data register
=========== ======= ===========================================================
IDCODE      0001    32 bits, ``0x1055D001``; selected after Test-Logic-Reset
MBIST       1000    16 bits: bit 15 running, 14 done, 13:0 fail per SRAM;
                    Update-IR with MBIST starts a march
BYPASS      1111    1 bit; every other code also selects BYPASS
=========== ======= ===========================================================

The instruction register loads on the rising edge of ``tck`` that leaves
Update-IR, half a cycle after the standard's falling edge. This cannot be
seen at ``tdo``, since no data register is captured before Capture-DR.

Registers
---------

Word addresses on ``reg_addr``. Bit 10 clear addresses the top registers;
bit 10 set addresses the head window, with bits 9:8 the head and bits 7:0 the
head register. Reads of unused addresses return 0 and writes to them are
ignored. Every register is 32 bits; unused bits read as 0.

Top registers
~~~~~~~~~~~~~

======= ============== ====== ========== ====================================
address name           type   reset      fields
======= ============== ====== ========== ====================================
0x000   ID             RO     0x55D10001 identification
0x001   LIST_STATUS    RO/W1C 0          0: current bank; 1: overflow (write 1
                                         to clear); 11:2: words written to the
                                         back bank so far; 19:12: commit count
                                         (modulo 256); 20: a head still
                                         holds the back bank
0x002   ALARM_STATUS   W1C    0          bit 4N+k: head N has raised an alarm
                                         of kind k (sticky)
0x003   ALARM_MASK     RW     0          bit 4N+k: ``alarm_irq`` enable
0x004   BIST_STATUS    RO     0          13:0 fail per SRAM; 14 done; 15
                                         running
0x005   HEAD_STATUS    RO     0x1111     bits 4N+1:4N: head N state (0
                                         disabled, 1 sweep, 2 waiting, 3 in
                                         frame); bit 4N+2: head N holds a bank
======= ============== ====== ========== ====================================

``HEAD_STATUS`` is built by reading ``STATUS`` of all four heads over their
``cfg`` ports, so it always agrees with them and takes as long as a head
register read. Right after the core reset every head reads sweep, and it
reads disabled once its band sweep has ended. Bit 20 of ``LIST_STATUS`` is
set while a head holds the back bank, whether or not a word is offered, and
the link takes no word then. A word dropped beyond 512 in the same cycle as a
write of one to the overflow bit leaves the bit set. An alarm event and a
write-one-to-clear that meet on one ``ALARM_STATUS`` bit in the same cycle
leave the bit set.

Head registers (window offset)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ================== ==== ========= ================================
offset      name               type reset     fields
=========== ================== ==== ========= ================================
0x00        CTRL               RW   0         0: enable
0x01        TOLERANCE          RW   0         7:0
0x02        BACKGROUND         RW   0         23:0 RGB
0x03        TILE_THRESHOLD     RW   0         7:0
0x04 - 0x07 CLASS_THRESHOLD[c] RW   0         15:0
0x08        WATCHDOG           RW   0x040000  23:0 cycles
0x09        FRAME_LINES        RW   768       9:0
0x0A        STATUS             RO   0x1       1:0 state; 2 holds a bank;
                                              12:3 current line
0x0B        SPAN_COUNT         RW   0         31:0 spans walked by the span
                                              engine, one for every span of
                                              a record's box in the band,
                                              covered pixels or not
                                              (saturating); a write clears
                                              it
0x0C        SPAN_CYCLES        RW   0         31:0 cycles from a record's
                                              first word in the span
                                              engine's input buffer to its
                                              last span, counted while the
                                              half that it fills is writable
                                              (saturating); a write clears
                                              it
0x41 - 0x7F COLOR[s] (staged)  RW   0         23:0 RGB; 25:24 class
0x81 - 0xBF COUNT[s]           RO   0         15:0 symbol counter
0xC1 - 0xFF COLOR[s] (live)    RO   0         23:0 RGB; 25:24 class
=========== ================== ==== ========= ================================

Writes to the live color and counter spaces are ignored, and so are writes to
the symbol 0 offsets 0x40, 0x80 and 0xC0, which read 0. A color write keeps
bits 25:0 and drops bits 31:26. Every write is acknowledged with read data 0.
``FRAME_LINES`` stores bits 9:0 as written, without a range check, and a value
that is not a multiple of 8 from 8 to 768 gives undefined behaviour. The clear
of ``CTRL.enable`` that the head makes at the end of memory BIST wins over a
``CTRL`` write in the same cycle. At the partition's pins, it wins over a
``CTRL`` write whose ``cfg_req`` is sampled no later than the first cycle in
which ``bist_hold`` is low, and a later write is kept. A span event in the
same cycle as a write to its counter is lost, because the write clears the
counter.

The line field of ``STATUS`` changes one cycle after the head's tap port
samples the pixel that moves it. It counts up one cycle after the last pixel
of a line. It reads 0 outside a frame, from one cycle after the frame's last
pixel and from one cycle after a pixel that raises a sync alarm.

Partition interface (``ssv_head``)
----------------------------------

Every partition port is registered on both sides of the boundary, except the
tap pins, which run from the top's tap ports straight to the head's own port
registers, and the test pins. All are on ``clk``.

=================== ===== ===== ===============================================
port                dir   width function
=================== ===== ===== ===============================================
``clk``             in    1     clock from the top's clock selector
``rst_n``           in    1     core reset, already synchronized
``band_req``        out   1     one-cycle request for the records of a band
``band_index``      out   7     the band requested, with ``band_req``
``band_hold``       out   1     the head holds its bank
``band_restart``    in    1     one-cycle pulse: the head's bank changed while
                                it held none; an enabled head drops the filled
                                bands and starts again from the sweep
``prim_valid``      in    1     a record word or end marker is offered
``prim_data``       in    64    the word
``prim_end``        in    1     end of the band's records; ``prim_data`` bit 0
                                is the new-list bit
``prim_ready``      out   1     the head takes the word in this cycle
``cfg_req``         in    1     one-cycle register access request
``cfg_write``       in    1     write
``cfg_addr``        in    8     head register offset
``cfg_wdata``       in    32    write data
``cfg_ack``         out   1     one-cycle acknowledge, 3 cycles after
                                ``cfg_req``, or 6 for a read of a color or
                                counter of symbols 1 to 63
``cfg_rdata``       out   32    read data, valid with ``cfg_ack``
``tap_valid``       in    1     pixel tap
``tap_rgb``         in    24
``tap_sof``         in    1
``tap_eol``         in    1
``alarm_valid``     out   1     alarm lane
``alarm_kind``      out   2
``alarm_info``      out   12
``bist_hold``       in    1     stop issuing band operations
``bist_idle``       out   1     no band operation in flight
``bist_mode``       in    1     collars switched to the march
``bist_req``        in    1     march access in this cycle
``bist_write``      in    1     write access
``bist_addr``       in    9     address
``bist_data``       in    1     background bit, written to all 64 bits
``bist_check``      in    1     compare the read data of the access made two
                                cycles earlier with the background
``bist_clear``      in    1     clear the fail flags
``bist_fail``       out   3     sticky fail flag of band SRAMs 0 to 2
``test_mode``       in    1
``scan_en``         in    1
``scan_in``         in    20
``scan_out``        out   20
=================== ===== ===== ===============================================

A head has at most one band request outstanding, and every request gets
exactly one end marker. The distributor answers it with the matching records,
four words each, then the end marker. It sends only the records whose head
mask includes the head and whose box is not empty and meets the band. The
head does not read the head mask, and it drops a record with symbol 0 or with
no line or pixel of its box in the band. A move of the head's bank or the end
of memory BIST cuts a stream short, and the end marker still follows, with the
new-list bit at 0. A request in the same cycle as a move is served from the
new bank. The distributor offers each word for one cycle and offers the next
only after it has seen ``prim_ready`` through its boundary register, so a
head receives at most 0.5 words a cycle.

The new-list bit is 1 at the end of band 0 when the commit count of the list
differs from the one at the head's last band 0 end marker. A move also takes
the count of the new list, so after a ``band_restart`` the next band 0 end
marker has the bit at 0, because the head has copied its table at the
restart.

The head asks for the bands of a frame in order and may ask for band k+1
before the comparator has freed the half of the band buffer that it will
fill. The spans of that band then wait inside the head. Band 0 of the next
frame is asked for once a frame, and only while the comparator scans the
frame's last band or the blanking after it. Band 1 of the next frame follows
band 0 and is drawn in the blanking, once the half of the last band is free,
so ``SPAN_COUNT`` read in the blanking includes it. The first band 0 after a
restart is asked for once the sweep has ended and any older stream has its
end marker. A band that overruns before the head could ask for it is not
asked for, and the head goes on with the next band. After a sync alarm, a
``band_req`` can still come in the two cycles after the one in which the tap
pins sample the pixel that raises it, or in which the watchdog expires, and
the head drops that stream like one in progress.

``band_restart`` restarts an enabled head in any state, without an alarm.
Since ``band_hold`` reaches the distributor a few cycles late, the pulse can
arrive just after the head has accepted a start of frame, and that frame is
then not checked. After ``band_restart`` the head accepts and drops the rest
of any stream in progress, up to its end marker, before it makes a new
request. A ``band_req`` can still come in the two cycles after the pulse,
and the head drops that stream like the rest of the old one. Every pulse
copies the staged color table, whether or not the head is enabled.

The top makes one ``cfg`` request at a time and waits for its acknowledge.
``cfg_ack`` comes 3 cycles after ``cfg_req`` for every write and for a read of
a register, and 6 cycles after it for a read of a color table entry or a
symbol counter of symbols 1 to 63. Reads of unused offsets and of the symbol
0 offsets 0x40, 0x80 and 0xC0 answer in 3.

The head has 20 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``. The
last cell of each chain is a lockup latch on ``clk``, transparent while
``clk`` is low. In shift, ``scan_out[k]`` therefore changes after the falling
edge of ``clk``, half a cycle later than the head's other outputs, and holds
until the next falling edge.
