Top: shift stagger, kept registers and the test clock trees (runs top-12 to top-16)
===================================================================================

The top's whole sign-off run of top-11 and the own checks on it left five
findings that the top's own RTL and flow could address without touching the
head (head-20 is used throughout):

* the shift stagger missed at the fast corner, with neighbouring domains
  0.46 to 0.56 ns apart at their flops against 2 ns;
* the comparison with the RTL found 49 RTL registers without a partner,
  the per-head copies of the BIST controls (``head_bist_*``) and the march's
  ``running`` flag, which synthesis had merged with equal registers;
* setup missed by 3.08 ns in func, on long nets that the flow left at 1 to
  3 ns of slew;
* the ``reg_rdata`` outputs missed hold in shift by 0.78 ns;
* the heads' reset synchronizers, two flops on each head's clock, were on
  no scan chain (the scan simulation lists them as chain faults).

Changes
-------

Stagger. The step lengths were set from the windows of run top-11: a head's
flops are clocked from about 1.0 to 2.4 ns behind its clock pin at the fast
corner, the SRAMs' read registers last, and the top's registers on a head's
clock (its reset synchronizer and the lockup latches) were about 1 ns ahead
of the head's flops. Those registers are now clocked behind four delay cells
from the head's clock pin (``head_delay_cells``), and each step has its own
length (``STEP_CELLS`` in ``ssv_test_clocks``).

Kept registers. ``keep_registers`` in the top's synthesis settings maps the
listed registers to single-bit flops before generic synthesis and keeps
them, since ``wreduce`` took the equal bits of ``head_bist_*`` for a sign
extension and ``opt_merge`` joined ``running`` with ``bist_hold``:

.. code-block:: text

   only in the RTL: head_bist_hold[3]        (run top-11, 49 such registers)
   only in the RTL: bist_running
   65 objects.                               (build/top/kept_registers.txt)

Slew. The top's flow constraints set a slew limit of 0.8 ns, under the
Liberty's 2.5 ns, so that repair buffers the long nets before routing.

Test clock trees, after the first runs:

* the lockup latches at the scan ports sat on the tck tree, balanced with
  the TAP, 2 ns after the top's flops at the fast corner, so the flow's hold
  repair strung about 20 delay cells in front of each scan output's latch,
  and the functional crossing into it then missed setup by 7.1 ns (top-13);
  the TAP's registers and these latches now hang on a tree of their own
  from ``tck``, split in halves down to leaves of eight, behind four delay
  cells so that they lie near the top's flops in capture;
* the register port's tree, which joins the top domain in the test modes,
  was 0.6 ns shorter than the top's at the fast corner, so its registers
  set the top's early edge and its outputs missed hold in shift; it now
  starts two delay cells after its selector;
* each chain's last delay cell drove the wire to the next domain alone
  (331 fF against 300 fF); the cells of a chain are now spread evenly
  between the two domains' selectors.

Scan. The top's flops on a head's clock go on the head's first chain,
between the head's scan output and its lockup latch.

Runs
----

Figures are from the flow's reports (two corners in one session, extracted
after detailed routing) and from sign-off runs of the top against the
routed head-20 (``--only`` runs named so; the others whole). Stagger is the
own check ``scripts/flat_timing.py --checks stagger`` at the fast corner.

=================================== ======= =========== ========== =========== ===========
figure                              top-11  top-13      top-14     top-15      top-16
=================================== ======= =========== ========== =========== ===========
stagger steps (cells)               11 each 16/19/12/18 15/17/9/17 13/17/10/16 13/17/10/16
flow setup after repair (ns)        -1.81   -0.08       -0.17      -0.14       -0.17
sign-off setup, func, slow (ns)     -3.08   -7.12       -0.60      -2.00       -0.61
sign-off setup, shift, slow (ns)    met     -1.24       -0.90      met         met
output hold in shift (ns)           -0.78   -0.83       met        met         met
slew / capacitance pins over, slow  29 / 38 5 / 1       8 / 0      2 / 0       3 / 0
tck port skew, slow (ns, limit 1.5) 2.22    3.35        4.41       2.85        1.33
least stagger gap, fast (ns)        0.46    2.43        2.34       2.34        2.37
least step at the selectors, fast   2.72    3.33        2.35       2.55        2.57
registers without partner (rtl)     49      0           0          not run     0
sign-off run                        whole   stopped     whole      --only      whole
=================================== ======= =========== ========== =========== ===========

Top-12 was the first run of the kept registers and longer steps. It was
routed but not streamed, because the heads' reset synchronizers were put on
the chains before its GDS, and top-13 repeats it with them. Top-13's
sign-off run was stopped after its timing, LVS and comparison with the RTL,
once the port lockup latches had shown the 7.1 ns miss. At top-14 the
crossings from the top into head0 and from head3 into the top missed setup
in shift at the slow corner: these two-step crossings launch from a lockup
latch that opens half a period after the launching edge, so the two steps
must fit in the other half with the head's insertion delay. Top-15 takes
two cells off that span and gives the step into head2 the planned 2.5 ns,
but its tck leaves mixed TAP flops and latches 2 mm apart (1.17 ns of clock
slew at the typical corner), because the tree was split at the median;
top-16 splits at the widest gap where the registers lie in groups.

Top-16's sign-off setup in func includes the bound on the functional
crossing from tck to reg_clk that commit 3405389 added: without it the
register port's scan inputs behind the scan-port latches were timed as
synchronous to ``reg_clk``, with 5 ns between the two clocks' edges, and
missed by 0.91 ns.

What is open
------------

The worst functional paths (-0.61 ns) run through about 20 levels of logic
in the distributor, from the display-list read data into the heads'
primitive buffers. In capture the BIST status registers and the TAP's
status synchronizer are both clocked from ``tck``, and 28 endpoints miss
hold by up to 0.55 ns at slow; the removal checks of the reset
synchronizers miss by up to 0.10 ns. The lockup latches after the heads'
chains see 590 ps of clock slew at the typical corner, driven by the delay
cells on each head's clock over the head's north edge. Three inputs of the
display-list SRAMs are over their 0.595 ns slew limit (0.80 ns at worst).
The two-step crossings in shift pass at the slow corner with 0.38 ns (top
into head0) and 1.06 ns (head3 into the top) in the top's own run (0.44 ns
into head0 in flat timing), and the least gap at the fast corner is
2.37 ns, so a head with a narrower clock window would leave more room on
both.
