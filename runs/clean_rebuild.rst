Rebuild from a clean checkout (runs head-23 and top-17)
=======================================================

``make signoff NUM_THREADS=8`` was run in a fresh clone of commit f81ef9e,
with an empty build folder. It synthesized and laid out both levels, wrote
the views, ran ``signoff run --record`` on the head and then on the top,
and ran ``make -k checks``. The layouts are runs head-23 and top-17 in
``runs/runs.csv``. The rebuild took 4 h 51 min on this machine:

=============================================== ============
step                                            time
=============================================== ============
both levels to GDS and the views                1 h 21 min
sign-off of the head                            26 min
sign-off of the top                             37 min
own checks (``make checks``)                    2 h 27 min
=============================================== ============

The target ends with an error, as it should while checks fail: the
sign-off runs end SIGNOFF OPEN at both levels, and flat timing and the
top's scan simulation fail.

The head
--------

Run head-23 repeats run head-20 exactly. Its flow figures match to the
last digit (setup -1.61 ns and TNS -27.08 ns after the repair, flow
extraction) and so do all its sign-off figures (setup -2.5346 ns, hold
-0.13759 ns, port distance 1.2814 ns, clock slew 327.53 ps), so run head-20
was built with the same files at the same thread count. Its whole run ends
SIGNOFF OPEN with 23 checks passing and mutants, slack, clocks and
electrical open.

The top
-------

Run top-17 differs from run top-16, which was built with 7 threads from the
placement of run top-15, and before the bound on the functional crossing
from tck to reg_clk came in (commit 7af5b07). Its whole run ends SIGNOFF
OPEN with 22 checks passing, DRC and LVS among them:

=================================== ================== ==================
sign-off figure                     top-16             top-17
=================================== ================== ==================
setup, func, slow (ns)              -0.61 (334 ends)   -0.57 (252 ends)
hold, capture, slow (ns)            -0.55 (28 ends)    -0.20 (8 ends)
removal (ns)                        -0.10 slow capture -0.035 fast capture
clock slew at typ (ps)              590                581
port registers (tck, ns)            1.33               1.37 (limit 1.5)
SRAM input slew over the limit      3 pins             1 pin (0.64 ns)
=================================== ================== ==================

The flow's own timing of the top now reads -12.05 ns, at the register
port's read data outputs:

.. code-block:: text

   Startpoint: reg_rdata[26]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by tck)
   Endpoint: reg_rdata[26] (output port clocked by reg_clk)
                           8.51    8.51   max_delay
                         -20.00  -11.49   output external delay
                                 -12.05   slack (VIOLATED)

The flow leaves ``test_mode`` free, so these flops are clocked from tck as
well as from reg_clk, and the bound on the tck to reg_clk crossing lands on
the output ports. Sign-off holds ``test_mode`` in every mode and does not
see the path. No repair can meet these paths, and in the flow's reports
they stand ahead of the distributor's (-0.17 ns in the flow). The flow's constraints should keep the
bound off the output ports. This is open.

Own checks
----------

The own checks ran on the rebuilt layouts. The memory BIST (10,379 core
cycles to done), the four-state run, IR drop (functional 1.37% on VSS,
shift 0.53%), TopMetal2 spacing, the shift stagger, clock-tree slew, the
hold-buffer share (head 3.63%, top 3.55%) and the head's scan simulation
(8,412 bits at slow and fast) pass. Two fail, as on runs head-20 and
top-16:

.. code-block:: text

   mode     corner  setup WNS   setup TNS   hold WNS    hold TNS  across WNS  across hold
   func     slow       -1.610    -109.746     -0.594     -26.139       0.047        0.382
   capture  slow       10.569       0.000     -0.633     -45.858      21.941        0.382
   shift    fast       12.880       0.000     -0.170      -4.644      14.644        0.207
   run   check    compared  unknown  mismatches  seconds
   fast  capture     36576        0           2     3671
         chain 16 flop 415 (u_head1/g_band[0].u_sram.wmask[38]$_SDFFE_PP1P_): expected 1, got 0
         chain 16 flop 411 (u_head1/g_band[0].u_sram.wmask[40]$_SDFFE_PP1P_): expected 1, got 0

The shift stagger's gaps at the fast corner are 2.38 to 3.02 ns between
neighbouring domains (2.37 to 3.00 on top-16), and at least 6.26 ns at the
slow corner. The top's scan simulation took 1 h 40 min of the checks' time.
