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

*The routed top, 4979 x 2427 um (run top-17 in `runs/runs.csv`), with each
head's cells drawn in place and coloured by unit: in each head the span
engine to the north, the band datapath in the channel between SRAM 0 and
SRAMs 1 and 2, and the pixel path around them. The routed head alone is
`runs/ssv_head_layout.png`. Both pictures are drawn by `make pictures`.*

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst` and
the notes for chip integration are `doc/integration.rst`.

Targets and results
-------------------

Figures come from the runs named in `runs/runs.csv` (records in `runs/`).
The figures of record come from one `make signoff` run with 8 threads in a
fresh clone of commit f81ef9e (runs head-23 and top-17, record Rebuild from
a clean checkout): both levels built from synthesis to GDS, the sign-off
command's whole runs on both, and the project's own checks (`make checks`)
on the same layouts. The head's layout repeats run head-20 exactly. Of the
later commits, ad42ed1 and 880b5d0 change the testbench and the pending
list (the top's mutants come from a run at ad42ed1), and 1578a67 and
66a91af change the head's clock tree stage and flow constraints and add a
last repair stage on the extracted parasitics at both levels. That flow
was run on the head alone, in a separate build from the placement of run
head-20 (run head-22, record Head band tree off the SRAM stack); its
figures are given beside those of record, and neither the top nor `make
signoff` has been run on it. Sign-off timing is per mode and corner with
its own extraction and 5% OCV; the slow corner is 1.08 V, 125 C and the
fast one 1.32 V, -40 C.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup at 117.5 MHz, slow corner | slack at least 0 | head -2.53 ns (218 of 17,402 endpoints), top -0.57 ns (252 of 6,885, in the distributor); shift meets timing at the top; miss. Run head-22: head +0.23 ns | sign-off `slack`, head-23, top-17, head-22 |
| hold at slow and fast | slack at least 0 | head -0.14 ns (at most 15 endpoints a mode), top -0.20 ns in capture (8 endpoints into the TAP's status synchronizer) and removal -0.035 ns at fast; miss. Run head-22: head +0.076 ns | sign-off `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | head 67 pins over slew and 52 over capacitance at slow, top 1 over slew (a display-list SRAM address input, 0.64 ns) and none over capacitance; miss. Run head-22: none at the head | sign-off `electrical` |
| flat timing, top with four heads | slack at least 0 | func setup -1.61 ns at slow (inside the heads), hold -0.59 ns on alarm outputs, capture hold -0.63 ns, shift hold -0.17 ns at fast inside the heads; no path across a head's pins misses (setup +0.05 ns, hold +0.16 ns at worst); miss | `make timing-checks`, head-23 and top-17 |
| spans per cycle while the span engine holds a record | at least 0.45 | 0.4793 | bench `+test=workload` |
| alarm latency, tap port to alarm port | at most 12 core cycles | 8 | bench `+test=workload` |
| head size | about 18,000 cells | 32,289 logic cells (8,411 flops) at `SPAN_WIDTH` 8; miss | synthesis, head-23 |
| top size, own logic | about 12,000 cells | 11,452 logic cells | synthesis, top-17 |
| partition shape | about 1.6:1, 56% | 1.59:1 (core 1169 x 1864 um), 56% planned with scan, 65% after the clock tree and repairs | floorplan and repair stage, head-23 |
| channels between partitions | at most 30 um | 20.16 um | floorplan, top-17 |
| scan chains | at most 500 flops | 12 chains of 700 to 701 flops a head, 48 of 760 to 762 at the top; miss | placement, head-23, top-17 |
| lockup latch at every domain crossing | every crossing | 192 at the top, four a chain, listed by sign-off `structure` | top-17 |
| shift stagger at the flops | at least 2 ns apart | fast: 2.38 to 3.02 ns between neighbouring domains, steps 2.59 to 4.33 ns at the selectors; slow: at least 6.26 ns | `make timing-checks` |
| static IR drop at 1.25 times each workload, both levels | at most 2% a rail | functional 1.37% (VSS), shift 0.53% | `make power-checks` |
| hold buffers | under 10% of cell area | head 3.63%, top 3.55% | `make timing-checks` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no violation at either level | `make power-checks` |
| clock-tree slew | Liberty limits (the SDC sets none) | pass; sign-off's 150 ps clock slew at typ is missed (head 328 ps, top 581 ps); run head-22: the head passes | `make timing-checks`, sign-off `clocks` |
| port registers near the mean clock arrival | 0.5 ns (1.5 ns for tck) | head 1.28 ns; top within every limit; run head-22: head 0.44 ns | sign-off `clocks` |
| DRC and LVS | clean | clean at both levels, and on run head-22 | sign-off `drc`, `lvs` |
| memory BIST on the final netlists | all 14 SRAMs pass | pass, 10,379 core cycles | `make gatesim` |
| no control output unknown after reset (four-state) | none | none at the top (689 samples) or the head | `make gatesim` |
| scan shift simulation through every chain | every bit | head alone: all 8,412 bits through a flush and a load, capture and unload at slow and fast delays; top: all 36,576 bits of its 48 chains through the flush at both corners and the capture at slow, but at fast the capture unloads 2 wrong bits from head1's SRAM write-mask flops, the hold misses inside the heads that flat timing shows; miss | `make scan` |
| mutants | 85% of 30, 70% of 20 in control logic | top 26 of 30 (86.7%), control 19 of 20, at commit ad42ed1; head 25 of 30 (83.3%), control 19 of 20; miss at the head | sign-off `mutants` |
| coverage | 90% of lines and branches | head 99.77% and 99.72%, top 98.60% and 98.62% | sign-off `coverage` |

What is closed and what is open
-------------------------------

The design is not signed off. `make signoff NUM_THREADS=8` was run from a
clean checkout of commit f81ef9e: it rebuilt both levels to GDS, wrote the
views, ran `signoff run` on each level in all four modes and ran the own
checks (record Rebuild from a clean checkout). The head's whole run ends
SIGNOFF OPEN: 23 checks pass, and slack, clocks, electrical and mutants
fail with their figures in `signoff/pending`. The top's whole run ends
SIGNOFF OPEN as well: 22 checks pass, DRC and LVS among them, and slack,
clocks, electrical and mutants fail, as do equivalence and the comparison
with the RTL on the heads' 48 scan inputs (`tool:` rows) and levels, which
waits for the head's own run to pass. Every miss stands in
`signoff/pending` with its figure.

The RTL is frozen at commit de9caee, the last RTL change (the shift
stagger's step lengths). Later RTL changes need a reason from a report, a
review or a failing test.

Closed:

* the specification, interface, review table and integration notes
  (`doc/`), the reference model and its cases, the full RTL of both levels
  and a top-level testbench of twelve runs that pass in the sign-off bench
  at both levels and on the final netlists;
* the flow from synthesis to GDS at both levels (`make all`), with scan
  stitched at placement, region clock trees in the head with its SRAMs
  clocked ahead of their read registers, the top's clock selectors and
  stagger chains placed by script, the top's registers on each head's
  clock behind the head's insertion delay, a tree of its own for the
  TAP and the scan ports' lockup latches, routing, antenna repair, fill,
  a timing repair stage on the routed database and, from commit 1578a67,
  a last repair on the extracted parasitics with buffers beside SRAM pins;
  the hand-off views (`make views`: GDS, LEF, Liberty for each corner,
  netlist, SPEF and SDC of both levels);
* `make signoff` from a clean checkout, at commit f81ef9e;
* at both levels: DRC, LVS, antennas, crossings, structure, grid,
  routing, power and IR in sign-off; at the head also equivalence and the
  comparison with the RTL; at the top shift-mode timing at every corner;
* the project's own checks on the final layouts: the shift stagger, memory
  BIST and the four-state run on the final netlists, the head's scan shift
  simulation, IR drop at 1.25 times both workloads, TopMetal2 spacing, the
  hold-buffer share and clock-tree slew;
* the mutant bar at the top (26 of 30);
* coverage in CI beside the mutants.

Open (each listed in `signoff/pending`):

* timing at both levels in the runs of record: the head's setup (-2.53 ns)
  and hold, its slew and capacitance, its clock slew and its port
  registers' distance from the mean clock arrival; the top's distributor
  paths (-0.57 ns), the capture-mode hold into the TAP's status
  synchronizer, a removal check of the core reset's synchronizer, one SRAM
  input slew and the 150 ps clock slew; flat timing and the top's scan
  simulation, which unloads 2 wrong bits at the fast capture from head 1's
  SRAM write-mask flops, where flat timing finds hold misses inside the
  heads. Run head-22, on the flow of commit 66a91af, meets setup, hold,
  the clock checks and the electrical limits at the head (record Head
  band tree off the SRAM stack), but the top has not been built on it and
  `make signoff` has not been run on that flow;
* the flow's own constraints of the top, whose bound on the functional
  crossing from tck to reg_clk also lands on the register port's read
  data outputs while `test_mode` is free, so that the flow reads -12.05 ns
  there (record Rebuild from a clean checkout); sign-off does not see
  these paths;
* the scan chain length, which the 12 chains of the plan cannot meet with a
  head of this size, and the head's planned size;
* the mutant bar at the head, one mutant short (25 of 30), whose
  survivors no test from the specification can reach;
* the top's equivalence and RTL comparison of the heads' scan inputs,
  which the command cannot be told about (`tool:` rows), and the levels
  check, which needs the head's own run to pass.

`make signoff` rebuilds both levels from a clean checkout, writes the views,
runs the command at both levels and then `make checks`, on one pinned thread
count (`NUM_THREADS`). At commit f81ef9e with 8 threads it took 4 h 51
min, and the head's layout came out identical to run head-20's.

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
