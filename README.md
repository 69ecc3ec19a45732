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

*The routed top of release 1.2, 4979 x 2427 um (run top-28 in
`runs/runs.csv`, commit 3604fe5), with each head's cells drawn in place and
coloured by unit. In each head the pixel path fills most of the comparator
region to the south and the west half of the north region, the span engine
the east half of the north region, and the band datapath the channel
between SRAM 0 and SRAMs 1 and 2. The routed head alone (run head-37) is
`runs/ssv_head_layout.png`. Both pictures are drawn by `make pictures`.*

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst`,
the reset tests are in `doc/reset_tests.rst`, the notes for chip
integration are `doc/integration.rst`, with the macro's pin positions in
`doc/pins.rst`, and the release notes are `doc/release.rst`.

Release 1.2
-----------

Release 1.2 is commit 3604fe5, built by one `make signoff NUM_THREADS=7` in
a fresh clone with an empty build folder, followed by `signoff run
--release` at each level on that build (runs head-37 and top-28, record
Release 1.2 run). **Both levels are signed off.** The head ends SIGNOFF
PASS in its whole run (28 checks) and at the release bars (29 checks), and
the top in its whole run (29 checks) and at the release bars (30 checks).
Every own check of `make signoff` passed on the same build (the floorplan
checks by hand, since the target does not run them), and `signoff/pending`
is empty. The commits after 3604fe5 change documents and records only.

What changed since release 1.1, with the figures that moved, is in
`doc/release.rst`:

* a head that loses its frame between its band 0 request of a new list and
  that stream's end marker keeps the marker's new-list bit and copies its
  color table at once (commit 466e458, cases in the `color_staging` run,
  commit f344d57);
* the march controller makes done and the fail bits final two core cycles
  before running falls, so that a Capture-DR that reads running 0 reads
  the final result (commit 466e458, assertion `a_result_before_running`,
  commit 25437d7);
* the head's placement holds each band SRAM's read-data registers beside
  their pins through global placement (commit c2a9038), and the top's scan
  stitching removes buffers that placement puts between a scan-input gate
  and its head pin (commit 7634f38). Without them the first build of the
  repaired RTL stopped in the head's global route (overflow 6,738) and in
  the top's stitching (runs head-34 and top-27, record Build of the
  repaired RTL);
* the interface specification states the outcomes that it had left
  unstated, and gives the cycles seen at the pins for the frame watchdog,
  the alarm lane's overrun and sync events and the register writes near
  the end of memory BIST and near a color copy.

No ECO script or metal patch outside the flow's stages was used for
release 1.1 or release 1.2, so none is kept apart from the flow.

Release 1.1
-----------

Release 1.1 is commit 2d1e3ec (runs head-33 and top-26, record Release 1.1
run). Both levels were signed off, in the whole run and at the release
bars. It has two defects that release 1.2 repairs, listed with their
workarounds for release 1.1 in `doc/release.rst` (Known defects).

Release 1.0
-----------

Release 1.0 is commit 7b057da (runs head-28 and top-21, record Release
run). It signed off the head partition, in its whole run and at the
release bars, and not the top, which failed `electrical` on one pin (633.6
fF against 600 fF at the output of head 0's reset synchronizer) and whose
`equiv` and `rtl` were open on two `tool:` rows. Release 1.1 replaces it.

Targets and results
-------------------

Every figure comes from the release 1.2 build of commit 3604fe5 (runs
head-37 and top-28, record Release 1.2 run) unless a row names another
run; all runs are in `runs/runs.csv`, with records in `runs/`. Sign-off
timing is per mode and corner with its own extraction and 5% OCV. The slow
corner is 1.08 V and 125 C, the fast one 1.32 V and -40 C.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup at 117.5 MHz, slow corner | slack at least 0 | head +0.281 ns (func and bist; recovery +0.696 ns); top +0.892 ns (func); shift at the top +1.258 ns | sign-off `slack` |
| hold and removal at slow and fast | slack at least 0 | head +0.076 ns (func hold at fast); top +0.069 ns (hold at fast into a display-list SRAM data input, in every mode) | sign-off `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at either level; the top's worst slew 0.516 ns against 0.595 ns at a display-list SRAM input, at slow | sign-off `electrical` |
| flat timing, top with four heads | slack at least 0 | every mode met at both corners: setup +0.281 ns at slow (func and bist, inside the heads), hold +0.069 ns at fast; on paths across a head pin setup +1.263 ns and hold +0.156 ns; pass | `make timing-checks` |
| spans per cycle while the span engine holds a record | at least 0.45 | 0.4793 | bench `+test=workload` |
| alarm latency, tap port to alarm port | at most 12 core cycles | 8 | bench `+test=workload` |
| head size | about 18,000 cells in the customer's estimate; the specification corrects the plan to about 32,300 at `SPAN_WIDTH` 8 | 32,126 logic cells (8,410 flops) at `SPAN_WIDTH` 8 | sign-off `size` |
| top size, own logic | about 12,000 cells | 13,264 logic cells (3,075 flops), with the 80 scan input gates | sign-off `size` |
| partition shape | about 1.6:1, 56% at placement | 1.59:1 (core 1169 x 1864 um), 58.6% at placement, 65.5% routed | floorplan check, sign-off `placement` |
| die area | head at most 2,270,000 um2, top at most 12,300,000 um2 | head 2,243,546 um2, top 12,081,770 um2 | sign-off `goals` |
| channels between partitions | at most 30 um | 20.16 um | floorplan |
| scan chains | at most 500 flops | 20 chains a head of at most 422 cells (421 flops and the latch), 80 at the top of 452 to 463 cells with the heads' chains and latches | floorplan check, `make scan` |
| lockup latch at every domain crossing | every crossing | 320 of 320 crossings | floorplan check, sign-off `structure` |
| shift stagger at the flops | at least 2 ns apart | fast: 2.33 to 3.28 ns between neighbouring domains; slow: at least 5.73 ns; pass | `make timing-checks` |
| static IR drop at 1.25 times each workload, both levels | at most 2% a rail | functional 1.234% (VSS), shift 0.516%, for both levels together | `make power-checks` |
| hold buffers | under 10% of cell area | head 2.92%, top 3.92% | `make timing-checks` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no violation at either level | `make power-checks` |
| clock-tree slew | 150 ps at typ at every clock pin | head 96 ps, top 72 ps; the own check of the Liberty limits passes at both levels in every mode and corner | sign-off `clocks`, `make timing-checks` |
| port registers near the mean clock arrival | 0.5 ns (1.5 ns for tck) | head 0.402 ns; top 0.168 ns for core_clk and 0.009 ns for reg_clk in func, 1.145 ns for tck in capture, at slow | sign-off `clocks` |
| DRC and LVS | clean | clean at both levels; the command's DRC did not check density | sign-off `drc`, `lvs` |
| memory BIST on the final netlists | all 14 SRAMs pass, and a stuck bit fails its own SRAM alone | all 14 SRAMs pass, done 10,379 core cycles after the TAP instruction (MBIST register 0x4000); bit 41 of SRAM 6 stuck at one reads 0x4040 and bit 17 of SRAM 0 stuck at zero 0x4001, each its own SRAM alone; pass | `make gatesim` |
| no control output unknown after reset (four-state) | none | none at the top (689 samples) or the head (601) | `make gatesim` |
| scan shift simulation through every chain | every bit | head: all 8,420 bits of its 20 chains through a flush and a load, capture and unload at slow and fast delays, against the zero-delay run; pass. top: all 36,720 bits of its 80 chains (with the heads' chains inside them) through the same sequence at slow and fast delays; pass | `make scan` |
| hand-off views against each other and against flat timing | LEF pins on the GDS, GDS vias as in the DEF, the top with the head's views within 0.1 ns of flat timing | pins, outlines and vias pass at both levels; the top timed with the head's views is within 0.077 ns for setup and 0.067 ns for hold of flat timing in every mode and corner; pass | `make views-check` |
| mutants | 85% of 30, 70% of 20 in control logic | at the release bars, by the design's own bench: head 27 of 30 (90.0%), control 19 of 20; top 27 of 30 (90.0%), control 18 of 20. In the whole runs, with the head's own bench and the full frame: head 28 of 30 (control 19 of 20), top 28 of 30 (control 18 of 20). The survivors are in `runs/mutant_survivors.rst` | sign-off `mutants` |
| coverage | 90% of lines and branches | head 100% of lines and 99.7% of branches by the design's own bench; top 99.6% and 99.3% | sign-off `coverage` |

What is closed and what is open
-------------------------------

Closed:

* the specification, interface, review table, reset test table and
  integration notes (`doc/`), the reference model and its cases, the full
  RTL of both levels and a top-level testbench of twelve runs and a
  full-frame run, with directed checks of the distributor's restarts, a
  reset check on every port and two marches on a faulty SRAM, that pass in
  the sign-off bench at both levels;
* the flow from synthesis to GDS at both levels (`make all`), with scan
  stitched at placement into 20 chains a head that end in a lockup latch
  and 80 at the top, region clock trees in the head, the top's clock
  selectors and stagger chains placed by script, hold repair in every
  sign-off mode after the tree and on the top's routed database, routing,
  antenna repair, fill, a timing repair stage on the routed database with
  the top's clock nets held, a repair on the extracted parasitics and an
  electrical round; the hand-off views (`make views`) and their integration
  check (`make views-check`);
* **both levels signed off in release 1.2**, in the whole run and at the
  release bars, with every own check passing on the same build;
* the heads' scan inputs at the top: each is driven by a gate that holds
  it low while `test_mode` is low, so the top's `equiv` and `rtl` pass and
  `signoff/pending` has no `tool:` row. The floorplan check requires the
  gates and both chain tracers step through them, each seen to fail on a
  netlist with one gate removed;
* antenna figures on every loaded pin of the head's LEF view, which the
  top's ECO stage puts on its copy of the head's master, so the top's
  antenna rounds and sign-off's antenna check count the gates behind the
  heads' pins;
* the SRAM wrapper's collar assertions start at the wrapper's first reset,
  with the head's synthesized netlist unchanged;
* the head's planned size, which the specification derives by unit;
* release 1.1's two defects, the new-list bit of an end marker that a head
  drops after losing its frame and the order of the march status bits,
  repaired in the RTL with a test each that fails on release 1.1's RTL,
  and laid out in release 1.2;
* the interface specification's unstated outcomes, its false statement on
  the frame watchdog (commit 51a8c81) and four cycle figures, which now
  give what the design shows at its pins;
* the top's scan stitching, which removes buffers that placement puts
  between a scan-input gate and its head pin (commit 7634f38), and the
  head's placement, which holds each band SRAM's read-data registers
  beside its pins through global placement (commit c2a9038).

Open:

* the top's flow treats `test_mode` as timed, so its hold repair put a
  delay cell at the `test_mode` port, ahead of the scan input gates and the
  clock mode selectors, on a signal that is static in every mode;
* the bench's runs took 80 s in each whole run of release 1.2, and 92 s in
  the head's release-bar run and 91 s in the top's, run side by side, over
  the command's 40 s note;
* with every bench seven mutants survive in release 1.2's draws (head 3,
  24 and control 105, top 5, 17 and control 108 and 109). At a release
  only the design's own bench counts, and there the head and the top each
  catch 27 of 30, since the head partition's bench that catches head
  mutant 17 and the full frame that catches top mutant 26 run as extra
  benches. `runs/mutant_survivors.rst` gives for each survivor why the
  bench does not reach it. Top mutant 22, a lost reset in head 3's pixel
  path that the dry run of commit f344d57 counted as a survivor, was proved
  equivalent in release 1.2's runs;
* with random start states the span walk's `a_span_in_word` and the band
  port's `a_span_owns_half` and `a_comparator_owns_half` still fire at the
  first clock edge in 17 of 40 starts of the workload run, for the same
  reason as the wrapper's did (record SRAM wrapper assertions from a random
  start state);
* the sign-off command's DRC does not check metal density at either level,
  and says so in its notes; no density check of the project's own stands
  in;
* `make signoff` is meant to start the top's scan simulation, the longest
  own check, beside the top's sign-off run, as its comment says; in the
  release 1.2 build make started it at 09:13, 19 min after the top's
  sign-off run and as the last faulty march of `make gatesim` ended, and
  its 71 min set the end of the target;
* CI passed in 2154 s (36 min) for commit 8bb7a9d, the last landed before
  release 1.2's records, against the aim of about 20 minutes. A dry run of
  `.ci/run` for commit 4b21895, with release 1.2's records, in a fresh
  clone with an empty `HOME` passed its 7 steps in 2174 s on an otherwise
  idle machine; that of commit 200e651 took 2180 s, the head's function
  checks 1114 s and the top's 1284 s side by side, and that of commit
  faaf32a 1091 s.

`make signoff` rebuilds both levels from a clean checkout, writes the views,
runs the command at both levels, the top's run beside the own checks of
`make checks` (four jobs at a time, the views check last), on one pinned
thread count (`NUM_THREADS`). It does not run the floorplan checks, which
CI runs on the placed head and which were run by hand on the release build.
For release 1.2 with 7 threads the flow of both levels took 4 h 38 min to
the top's GDS, the head's sign-off running beside the top's ECO stage, the
top's sign-off 76 min, and the whole target 6 h 11 min, its end set by the
top's scan simulation (record Release 1.2 run). The head's routing stage
took 58 min and its ECO and repair stages 2 h 6 min, against 2 h 43 min
for the whole flow of release 1.1. Both `--release` runs ran after it on
the same build, side by side with 6 and 8 jobs, in 50 and 45 min.

Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file: `head/` the partition, `top/` the top level, `common/` the wrappers of SRAMs, clock gates, clock selectors, delay chains, synchronizers and lockup latches |
| `tb/` | the self-checking top-level testbench (`ssv_tb`), twelve runs and the full frame, its SRAM model with a stuck-bit hook, the head partition's bench (`ssv_head_tb`), one run, and in `tb/gate/` the gate-level benches of the own checks |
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

The suite runs in two lanes: the top's function checks in one, and the
head's function checks and then the flow steps in the other. A dry run of
`.ci/run` in a fresh clone of commit 1df0daa with an empty `HOME` passed
its 7 steps in 13 min 53 s, with the head's function checks taking 480 s,
the top's 692 s and the flow steps 349 s after the head's. The clean
build's last own checks, the top's scan simulation on two cores and the
views check, ran beside its first 9 min. The dry
run of commit 3fe5ead, with the flow steps after both function checks, took
21 min 49 s on an otherwise idle machine, and that of commit 8710a6b, with
everything one after the other, 31 min 39 s.
