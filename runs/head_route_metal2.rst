Head with 20 chains: placement slew limit and Metal2 past the SRAMs
=====================================================================

Runs head-24 and head-25, the head with 20 scan chains ending in lockup
latches, on the flow of commit 66a91af (run head-24) and of commits 9a8d5f4
and 3bc6c34 (run head-25), built with 8 threads in ``build/``.

Run head-24: global route overflow
----------------------------------

Run head-24 was the first build of the flow of commit 66a91af from
synthesis. Run head-22, which met timing on that flow, had started from the
placement of run head-20. Head-24's routing stage stopped in global route:

.. code-block:: text

   Metal2          134965         90197           66.83%             0 /  1 / 182
   Metal3          277522        145218           52.33%             2 /  0 / 21
   Metal4          332404        136333           41.01%             0 /  2 / 1111
   Metal5          470670         95634           20.32%             2 /  0 / 15
   [ERROR GRT-0116] Global routing finished with congestion.

All but a few of the 1,324 congested cells lay over SRAMs 1 and 2 (x 400 to
700 um, y 600 to 1,100 um), where Metal2 to Metal4 are closed. They belonged
to about 22 nets, each over 53 cells, between buffers just south of SRAM 2
and gates in the band channel, the route that the plan gives to the side
channels.

Two things differed from run head-22. First, the flow's 0.8 ns slew limit,
which commit 1578a67 added for the routed stages, was also read at
placement, where head-22's placement had not had it. Under it the
timing-driven placer's repairs added 545 buffers in 470 nets in their
second pass, against 30 in 30 without it, and the placement that came out
had 463 nets spanning SRAM 0, against 361 on head-20's placement. Second,
the band region's clock buffers were moved back to the centre of their
loads, but the legalizer then put some of them up to 195 um away, north of
SRAM 0 again, so 58 clock nets spanned SRAM 0, against 14.

Run head-25: fixes and the second overflow
------------------------------------------

Three changes went into run head-25:

* The 0.8 ns slew limit starts at the clock tree (commit 9a8d5f4). The new
  placement had 437 nets spanning SRAM 0, 279 of them logic nets (391 on
  head-24), and 18 clock nets.
* Moved tree buffers are legalized within 100 um vertically where the
  legalizer finds room. On this placement it found none for two tile-counter
  clock buffers, so the unbounded legalizer ran as before, and 37 tree
  buffers kept a load across an SRAM.
* The regions are balanced in up to three passes. On head-25's tree the
  regions' medians were within 0.26 ns (north 3.57 ns, band 3.31 ns, south
  3.44 ns at slow, estimated on a global route), so no delay cells went in.

Hold repair in every mode after the tree (commit 9a8d5f4) added 1,014
buffers at the tree stage, 933 of them for hold at the fast corner, which
the routing stage used to add after its global route. The routing stage's
global route overflowed again, by 1,629, in the same place.

A global route of the same tree-stage database with the Metal2 adjustment
lowered from 0.65 to 0.45 (Metal2 keeps 55% of its tracks instead of 35%)
finished in 17 s without overflow, so the side channels had run out of
Metal2. From the tree on the flow now uses 0.45 (commit 3bc6c34), and the
placement keeps 0.65. Head-25's routing stage then passed global route:

.. code-block:: text

   Metal2          217352        122309           56.27%             0 /  0 /  0
   Metal3          277522        133678           48.17%             0 /  0 /  0
   Metal4          332404        103916           31.26%             0 /  0 /  0
   Metal5          470670         78929           16.77%             0 /  0 /  0

=========================================== ============ ============ ============
figure                                      head-22      head-24      head-25
=========================================== ============ ============ ============
placement from                              head-20      own          own
slew limit at placement                     no           0.8 ns       no
nets spanning SRAM 0 (placement)            361          463          437
clock nets spanning SRAM 0 (tree stage)     14           58           36
hold buffers at the tree stage              none         none         1,014
Metal2 adjustment from the tree on          0.65         0.65         0.45
global route overflow, routing stage        0            1,329        0
=========================================== ============ ============ ============

Not yet checked: whether the bounded legalization helps on another
placement, and whether detailed routing takes longer with the extra Metal2
in the global route.

Run head-25: routed head and its sign-off
------------------------------------------

After detailed routing the flow read -1.78 ns at slow in func on the
extracted routes, from the band port's slot register into SRAM 0's
write-mask registers. The ECO stage's slew and capacitance repair (812
buffers in 631 nets) and setup repair brought it to -0.47 ns on two
endpoints, and the last repair stage on the extracted parasitics (37
buffers beside SRAM pins, 339 cells in all, 1,069 nets routed again) to
+0.317 ns. The flow's last figures per mode and sign-off's agree within
0.14 ns:

=========================== ============== ==============
figure                      flow, last     sign-off
                            stage
=========================== ============== ==============
setup, func, slow           +0.317 ns      +0.183 ns
hold, worst mode and corner +0.090 ns      +0.090 ns
port registers from mean    not read       0.383 ns (0.5)
clock slew at typ           not read       95 ps (150)
=========================== ============== ==============

The whole sign-off run (``signoff run signoff/ssv_head.toml -j 8 --record``)
passed 26 checks, DRC, LVS, IR, gate simulation and mutants (26 of 30)
among them. It failed on the rows for slack and clocks that the list of
open items still held, which the landing removes, and one pin stays open in
electrical: ``wire28019/X`` at 354.9 fF against 300 fF, a buffer that the
last repair stage added on a long net and did not bring under the limit
after routing it again. The region trees came out within 0.26 ns of each
other at the tree stage, and the head's clock skew in sign-off is 0.68 ns.
