Flat timing: the port budgets' reference register
=================================================

Runs head-23 and top-17, flat timing of the top with its four heads
(``scripts/flat_timing.py``), before and after commit 6e59f00.

Flat timing on the clean rebuild read hold misses at the top's outputs that
neither level's own sign-off run had: -0.59 ns at slow in func on the alarm
outputs and -0.63 ns in capture on ``reg_rdata``. Its report named the
register that the port budgets counted from:

.. code-block:: text

   hold   -0.594  core_clk  alarm_kind[0]$_DFF_PN0_/Q -> alarm_kind[0]
   core_clk budgets count from u_head2/u_pixel.u_symbol_counters.g_read[2].selected[10]$_DFF_P_/CLK,
     +1.026 ns from the mean of the top's own registers
   tck budgets count from u_head0/u_pixel.u_symbol_counters.g_entry[5].g_counter.entry_value[8]$_DFF_PN0_/CLK,
     +0.969 ns from the mean of the top's own registers

The top's constraints set each port budget against the register nearest
the mean clock arrival of the clock, through the procedure that the sign-off
command supplies for constraints. In the top's own sign-off the heads are
macros, so the mean is taken over the top's registers. In the flat session
the heads' 33,644 registers are ordinary registers too, and since a head's
flops are clocked about 1 ns after the top's, the mean and the chosen
register moved 1.0 ns late. Every output's hold budget then started 1.0 ns
late, which no real path has.

The flat script now keeps that procedure's list of registers to the top's own,
and fails as unable to run if a budget still counts from a register inside a
head. The mean of the top's own registers is printed beside the chosen
register as a check:

.. code-block:: text

   core_clk budgets count from u_distributor.g_head[2].buffer[5]$_DFFE_PP_/CLK, +0.002 ns from the mean of the top's own registers
   reg_clk budgets count from reg_rdata[3]$_DFFE_PN0P_/CLK, +0.000 ns from the mean of the top's own registers
   tck budgets count from scan_out_lockup_39/GATE_N, +0.021 ns from the mean of the top's own registers

================================ ============= ==============
flat figure, slow corner         before        after
================================ ============= ==============
func hold WNS                    -0.594 ns     -0.035 ns
capture hold WNS                 -0.633 ns     -0.148 ns
func setup WNS                   -1.610 ns     -1.610 ns
================================ ============= ==============

What remains is what the levels' own runs also show: the head's hold misses
inside the head on run head-23 (-0.035 ns into a staged colour-table scan
input) and the top's capture hold into the TAP's status synchronizer
(-0.148 ns flat, -0.20 ns in the top's sign-off). Only func and capture at
the slow corner were run again on these layouts; the other modes and the
fast corner come with the next layouts. The shift hold miss at fast inside
the heads (-0.17 ns, into SRAM write-mask registers) was not in this run.
