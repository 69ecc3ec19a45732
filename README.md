Okra-SSV
========

Okra-SSV is the rendered-symbol shape verifier of a quad-head avionics
display processor. For each of four 1024x768 heads it rasterizes the
commanded symbols a second time with its own edge-function span engine into
a band buffer of symbol IDs, compares that buffer with the head's pixel tap as
scanout passes, and raises symbol, tile, overrun and sync alarms at the top.
The design is one hardened head partition, `ssv_head`, placed four times, and
the top level `ssv_top`, with 14 SRAMs (RM_IHPSG13_1P_512x64_c2_bm_bist) on
IHP SG13G2 at 117.5 MHz (8.51 ns).

![Routed ssv_top: the strip of top logic with the two display-list SRAMs along the north edge, and the four heads below it](runs/ssv_top_layout.png)

*The routed top, 4979 x 2427 um (run top-18 in `runs/runs.csv`), with each
head's cells drawn in place and coloured by unit. In each head the pixel
path fills most of the comparator region to the south and the west half of
the north region, the span engine the east half of the north region, and
the band datapath the channel between SRAM 0 and SRAMs 1 and 2. The routed
head alone (run head-25) is `runs/ssv_head_layout.png`. Both pictures are
drawn by `make pictures`.*

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst` and
the notes for chip integration are `doc/integration.rst`.

Targets and results
-------------------

Figures come from the runs named in `runs/runs.csv` (records in `runs/`).
The figures below come from runs head-25 and top-18, built in one build
folder with 8 threads for the head and 7 for the top, on the RTL of commit
a464c95 and the flow of commits 3bc6c34 (head) and f8fb397 (the top's ECO
stage), with whole sign-off runs at both levels (`signoff run ... --record`)
and the project's own checks on the same layouts. They are not from one
`make signoff` of a clean checkout: the last such run was of commit f81ef9e
(runs head-23 and top-17, record Rebuild from a clean checkout), before the
20-chain scan, the distributor's broadcast and the flow changes of this
round. Commit 72a54df later shortens the distributor's context path that
run top-18 misses; it passes the bench and the mutant bar but has not been
laid out. Sign-off timing is per mode and corner with its own extraction and
5% OCV; the slow corner is 1.08 V, 125 C and the fast one 1.32 V, -40 C.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup at 117.5 MHz, slow corner | slack at least 0 | head +0.183 ns; top -0.481 ns (53 of 7,069 endpoints, in the distributor's head contexts); miss at the top | sign-off `slack`, head-25, top-18 |
| hold and removal at slow and fast | slack at least 0 | head +0.090 ns; top: removal -0.151 ns at slow in capture (`reg_rst_n` into its synchronizer, 2 endpoints) and hold -0.101 ns at fast in capture (`tap3_valid` into head 3, 2 endpoints), met in func, bist and shift; miss at the top | sign-off `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | head: one pin over the capacitance limit (354.9 fF against 300 fF); top: none; miss at the head | sign-off `electrical` |
| flat timing, top with four heads | slack at least 0 | func setup -0.481 ns (the distributor path above), capture hold -0.151 ns at slow and -0.202 ns at fast (the two top paths above); no path inside a head misses; miss | `make timing-checks` |
| spans per cycle while the span engine holds a record | at least 0.45 | 0.4793 | bench `+test=workload` |
| alarm latency, tap port to alarm port | at most 12 core cycles | 8 | bench `+test=workload` |
| head size | about 18,000 cells in the customer's estimate; the specification corrects the plan to about 32,300 at `SPAN_WIDTH` 8 | 32,289 logic cells (8,411 flops) at `SPAN_WIDTH` 8 | synthesis, head-25 |
| top size, own logic | about 12,000 cells | 12,842 logic cells | synthesis, top-18 |
| partition shape | about 1.6:1, 56% at placement | 1.59:1 (core 1169 x 1864 um), 56.0% at placement, 66% routed | floorplan and repair stage, head-25 |
| die area | head at most 2,270,000 um2, top at most 12,300,000 um2 | head 2,243,500 um2; top 12,081,770 um2 | sign-off figures |
| channels between partitions | at most 30 um | 20.16 um | floorplan, top-18 |
| scan chains | at most 500 flops | 20 chains a head of at most 422 cells (421 flops and the latch), 80 at the top of 453 to 462 cells with the heads' chains and the latches | CI chain check on the placed layouts |
| lockup latch at every domain crossing | every crossing | 320 of 320 crossings (240 latches at the top, 20 in each head) | CI chain check, sign-off `structure` |
| shift stagger at the flops | at least 2 ns apart | fast: 2.09 to 2.97 ns between neighbouring domains; slow: at least 5.44 ns; the two-step crossings at slow keep 1.98 ns (top into head0) | `make timing-checks` |
| static IR drop at 1.25 times each workload, both levels | at most 2% a rail | functional 1.307% (VSS), shift 0.532%, for both levels together | `make power-checks` |
| hold buffers | under 10% of cell area | head 3.25%, top 5.16% | `make timing-checks` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no violation at either level | `make power-checks` |
| clock-tree slew | 150 ps at typ at every clock pin | head 95 ps; top 48 ps; the own check of the Liberty limits passes | sign-off `clocks`, `make timing-checks` |
| port registers near the mean clock arrival | 0.5 ns (1.5 ns for tck) | head 0.383 ns; top within every limit | sign-off `clocks` |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| memory BIST on the final netlists | all 14 SRAMs pass | pass, all 14 SRAMs, done 10,379 core cycles after the TAP instruction | `make gatesim` |
| no control output unknown after reset (four-state) | none | none at the top (689 samples) or the head | `make gatesim` |
| scan shift simulation through every chain | every bit | head: all 8,420 bits of its 20 chains through a flush and a load, capture and unload at slow and fast delays; top: the zero-delay and slow runs of all 80 chains unloaded the same samples byte for byte, but the fast run did not finish in the session, so the script's own comparison did not run; open | `make scan` |
| hand-off views against each other and against flat timing | LEF pins on the GDS, GDS vias as in the DEF, the top with the head's views within 0.1 ns of flat timing | pins, outlines and vias pass at both levels; through a head pin the head's views read up to 0.33 ns better than flat timing at slow and 0.10 ns at fast; miss | `make views-check`, recipe run by hand on head-25 and top-18 |
| mutants | 85% of 30, 70% of 20 in control logic | head 26 of 30 (86.7%), top 26 of 30 (86.7%), control 19 of 20 at both | sign-off `mutants` |
| coverage | 90% of lines and branches | head 99.77% of lines and 99.72% of branches, top 99.24% and 98.93% | sign-off `coverage` |

What is closed and what is open
-------------------------------

The design is not signed off. Run head-25's whole sign-off run meets
timing in every mode and corner, the clock checks, DRC, LVS, IR, gate
simulation and mutants, and one pin over its capacitance limit is its only
open item. Run top-18's whole run passes 23 checks, DRC and LVS among them.
Its slack stays open on three paths, and equivalence, the comparison with
the RTL and levels stay open as listed. Both runs also failed on rows of
`signoff/pending` that their checks now meet (the head's slack and clocks,
the top's clocks and electrical), and those rows are removed. The top's run
found 16 crossing paths into the register port's flops left without a bound
by a new exception, which commit 80f9b65 fixes in the constraints; a run of
the `constrained` check on the same layout then passes. Every miss stands in
`signoff/pending` with its figure.

The RTL changed after its freeze at commit de9caee for three reasons from
the first full pass, each given in its commit, the specification and the
design review (R11 to R13): 20 scan chains a head and 80 at the top, the
distributor's registered broadcast, and the stagger's step lengths derived
from the measured trees.

Closed:

* the specification, interface, review table and integration notes
  (`doc/`), the reference model and its cases, the full RTL of both levels
  and a top-level testbench of twelve runs, with directed checks of the
  distributor's restarts, that pass in the sign-off bench at both levels
  and on the final netlists;
* the flow from synthesis to GDS at both levels (`make all`), with scan
  stitched at placement into 20 chains a head that end in a lockup latch
  and 80 at the top, region clock trees in the head, the top's clock
  selectors and stagger chains placed by script, hold repair in every
  sign-off mode after the tree, routing, antenna repair, fill, a timing
  repair stage on the routed database and a last repair on the extracted
  parasitics; the hand-off views (`make views`) and their integration
  check (`make views-check`);
* at the head: setup, hold, clocks, DRC, LVS, equivalence, the comparison
  with the RTL, IR, gate simulation, coverage and mutants in sign-off;
* at the top: clocks (the 581 ps clock slew of run top-17 is gone with the
  latches inside the heads), electrical, DRC, LVS, crossings,
  structure, IR, gate simulation, coverage and mutants in sign-off;
* the chain length and the lockup latches, the shift stagger, the
  hold-buffer share, TopMetal2 spacing, the clock-tree slew check and the
  head's scan simulation, IR drop at 1.25 times both workloads, and memory
  BIST and the four-state run on the final netlists among the own checks;
* the head's planned size, which the specification now derives by unit.

Open (each listed in `signoff/pending`):

* the top's setup in the distributor's head contexts (-0.481 ns on run
  top-18; commit 72a54df restructures that path, not yet laid out), a
  removal check of the register port's reset synchronizer in capture
  (-0.151 ns) and a capture-mode hold into head 3's tap port (-0.101 ns),
  which flat timing finds too;
* one pin over its capacitance limit in the head (354.9 fF);
* the top's equivalence and RTL comparison of the heads' 80 scan inputs,
  which the command cannot be told about (`tool:` rows; tried again on run
  top-18), and the levels check, which needs the head's own run to pass;
* flat timing, which finds the top's three paths above, the top's scan
  simulation, whose fast run did not finish, and the views check, where
  the head's views read up to 0.33 ns better than flat timing through a
  head pin;
* `make signoff` from a clean checkout on the flow and RTL of this round.

`make signoff` rebuilds both levels from a clean checkout, writes the views,
runs the command at both levels and then `make checks`, on one pinned thread
count (`NUM_THREADS`). At commit f81ef9e with 8 threads it took 4 h 51
min. It has not been run on this round's commits.

Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file: `head/` the partition, `top/` the top level, `common/` the wrappers of SRAMs, clock gates, clock selectors, delay chains, synchronizers and lockup latches |
| `tb/` | the self-checking top-level testbench (`ssv_tb`), twelve runs, and in `tb/gate/` the gate-level benches of the own checks |
| `model/` | the Python reference model, its unit tests and the case generator |
| `tests/cases/` | generated testbench cases (`model/gen_cases.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) and the flow's own SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Python analysis, the own checks and the test suite |
| `mk/` | the make fragments of the own checks |
| `signoff/` | sign-off configuration of each level, the specification's locked limits and `signoff/pending` |
| `designs/` | the design descriptions that the sign-off configuration reads |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |
| `doc/` | specification, interface, design review, integration notes |

Tools
-----

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level counts as signed off. It also needs
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT` with
the OpenROAD flow's platform files under `$FLOW_HOME`. `.ci/run` installs
pytest and the Debian packages that the checks use.

The test command, which CI runs, is

    make test

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of `ssv_head`
through global placement with its checks, and `signoff run --early` on the
placed head and on the top's synthesized netlist. Build output goes to
`build/`.
