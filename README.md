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

*The routed top of release 1.3, 4979 x 2427 um (run top-30 in
`runs/runs.csv`, commit 386c3e3), with each head's cells drawn in place and
coloured by unit. In each head the pixel path fills most of the comparator
region to the south and the west half of the north region, the span engine
the east half of the north region, and the band datapath the channel
between SRAM 0 and SRAMs 1 and 2. The routed head alone is
`runs/ssv_head_layout.png`, drawn from run head-42's final database
(commit 6be145a), which has the diodes. Both pictures are drawn by `make
pictures`.*

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst`,
the reset tests are in `doc/reset_tests.rst`, the notes for chip
integration are `doc/integration.rst`, with the macro's pin positions in
`doc/pins.rst`, and the release notes are `doc/release.rst`.

Antenna diodes and the antenna stage
------------------------------------

The flow places an antenna diode (`sg13g2_antennanp`) beside each SRAM
input and each cell input that an SRAM drives, at both levels, and beside
each head input and each top cell input that a head drives
(`flow/diodes.tcl`). The routing stage places them before the global
route, and each later stage adds one for any such pin that its repairs
leave without one. A pin whose diode the legalizer put beyond reach of it
keeps that diode.

Sign-off's antenna check sees of a macro only its LEF, so the own check
`make antenna-gds` (`scripts/antenna_gds.py`) runs the kit's antenna deck
on both final layouts with the macros' metal and gates, in a copy made at
run time in which a driver or diode counts only from the metal layer that
joins it to a gate. It fails on a cumulative metal ratio over 220. Those
between the kit's 200 and 220 are listed and stand, as the sign-off
command's help on closing (ihp-sg13g2) allows for this count.

After the repair stage, an antenna stage (`flow/antenna_eco.tcl`, make
targets `head-antenna` and `top-antenna`) streams the repaired layout and
counts it in the same way. Each cell input of the level over 200 gets a
diode beside it, legalized with every other cell held, its net is routed
again, and the stage writes the final database, DEF, netlist and
parasitics. `check_antennas`, which the flow's antenna rounds and
sign-off's antenna check use, passed such inputs on nets inside one level
in runs head-40 and top-31, so those rounds did not mend them.

The first build of the current flow from a fresh clone on an empty build
folder, runs head-42 and top-33 (record Clean build with the antenna
stage), is of commit 6be145a from the head's repair stage on. It found the
cause of run head-41's capacitance miss: the repair stage sized up the
read-data registers of band SRAM 0, and the legalizer put the larger cells
over 200 um from their pins, since the rows outside the SRAM's pin edge
are full. The repair stage now gives the cells that an SRAM output drives
their own size back after its repairs, and the electrical round buffers
any macro output still over its limit beside the pin. No ECO script or
metal patch outside the flow's stages was used in this build.

The head reached its final layout (every mode met in the flow: setup
+0.375 ns at slow, hold +0.094 ns at fast), and `make antenna-gds-head`
counts no gate over 200 in its final GDS; `make scan-head` passes. Its
whole sign-off run had reported 27 checks when this was written (19:56),
among them `slack`, `lvs`, `drc`, `clocks`, `gatesim` and `antenna`, all
passing but `electrical`, whose every pin passes but which fails because
the clone's `signoff/pending` still held the row of run head-41's
capacitance miss, under which nothing now fails; the row is removed from
the repository, and no whole run without it, no release-bar run and not
every own check were made on this build. The top passed its ECO and
repair stages (flow timing after the electrical round: setup +0.08 ns at
slow, hold +0.10 ns at fast) and was in its antenna stage's count when
the runs stopped, so it has no final layout, and its GDS count, sign-off
and the checks that need both levels were not made (run top-33). **Neither level is signed off with the diodes.** Release 1.3
(commit 386c3e3) stays the last signed-off layout, with its antenna
defect.

Release 1.3
-----------

Release 1.3 is commit 386c3e3, built by `make signoff NUM_THREADS=7` in
a fresh clone that started with an empty build folder (runs head-39 and
top-30, record Release 1.3 run), followed by `signoff run --release` at each
level on that build. The make started at commit 531e787, and after its
first sign-off runs missed on three layout pins it was started again in
the same clone at commit 386c3e3, which mends the flow's electrical round;
make rebuilt only the stages whose inputs had changed. **Both levels are
signed off.** The head ends SIGNOFF PASS in its whole run (28 checks) and
at the release bars (29 checks), and the top in its whole run (29 checks)
and at the release bars (30 checks). Every own check of `make signoff`
passed on the same build (the floorplan checks by hand, since the target
does not run them), and `signoff/pending` was empty. The commits after
386c3e3 up to ba621f1 change documents and records only. Release 1.3's
layout has nets over the kit's antenna ratio across the macros' edges,
which sign-off does not see (Known defects of release 1.3 in
`doc/release.rst`). The build was not repeated
from an empty folder at commit 386c3e3.

What changed since release 1.2, with the figures that moved, is in
`doc/release.rst`:

* after a restart whose band 0 overran, the head asked for band 0 of the
  next frame as soon as the stream of the frame's last band ended, so a
  list committed in that frame was used a frame late. A start of frame now
  ends the first band 0 request's exemption from the last-band rule
  (commit 531e787), and the runs `restart_overrun` of the head partition's
  bench and `restart_list` of the top-level bench, both extra benches, fail
  on release 1.2's RTL and pass (commit f670cad);
* the flow's electrical round names an SRAM's bus pins, buffers a logic
  cell that drives an SRAM input over its slew limit, puts a buffer beside
  each register clock pin over 0.17 ns of clock slew at slow and beside
  each gate that the repair stage's antenna rounds leave over a ratio
  (commit 386c3e3). The first build of the mended RTL (runs head-38 and
  top-29) missed sign-off on one such pin of each kind;
* the interface specification states three more outcomes at the ports.

No ECO script or metal patch outside the flow's stages was used for
release 1.1, 1.2 or 1.3, so none is kept apart from the flow.

Release 1.2
-----------

Release 1.2 is commit 3604fe5 (runs head-37 and top-28, record Release 1.2
run). Both levels were signed off, in the whole run and at the release
bars. It has one defect that release 1.3 repairs, the band 0 request after
a restart whose band 0 overran, listed with its workaround for release 1.2
in `doc/release.rst` (Known defects).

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

Every figure comes from the release 1.3 build (runs head-39 and top-30,
record Release 1.3 run, `make signoff` ending at commit 386c3e3) unless a
row names another run; all runs are in `runs/runs.csv`, with records in
`runs/`. Sign-off timing is per mode and corner with its own extraction
and 5% OCV. The slow corner is 1.08 V and 125 C, the fast one 1.32 V and
-40 C.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup at 117.5 MHz, slow corner | slack at least 0 | head +0.347 ns (recovery from `rst_n`, func and bist; setup +0.358 ns); top +0.287 ns (func); shift at the top +1.270 ns | sign-off `slack` |
| hold and removal at slow and fast | slack at least 0 | head +0.075 ns (hold at fast into band SRAM 0's address, func, capture and bist); top +0.095 ns (hold at fast inside the register file, in every mode) | sign-off `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over at either level; the worst slews are 0.552 ns in the head and 0.537 ns in the top against 0.595 ns, at SRAM inputs at slow | sign-off `electrical` |
| flat timing, top with four heads | slack at least 0 | every mode met at both corners: setup +0.287 ns at slow (func and bist, in the top), hold +0.075 ns at fast (inside the heads); on paths across a head pin setup +0.952 ns and hold +0.142 ns; pass | `make timing-checks` |
| spans per cycle while the span engine holds a record | at least 0.45 | 0.4793 | bench `+test=workload` |
| alarm latency, tap port to alarm port | at most 12 core cycles | 8 | bench `+test=workload` |
| head size | about 18,000 cells in the customer's estimate; the specification corrects the plan to about 32,300 at `SPAN_WIDTH` 8 | 32,058 logic cells (8,410 flops) at `SPAN_WIDTH` 8 | sign-off `size` |
| top size, own logic | about 12,000 cells | 13,264 logic cells (3,075 flops), with the 80 scan input gates | sign-off `size` |
| partition shape | about 1.6:1, 56% at placement | 1.59:1 (core 1169 x 1864 um), 58.5% at placement, 65.2% routed | floorplan check, sign-off `placement` |
| die area | head at most 2,270,000 um2, top at most 12,300,000 um2 | head 2,243,546 um2, top 12,081,770 um2 | sign-off `goals` |
| channels between partitions | at most 30 um | 20.16 um | floorplan |
| scan chains | at most 500 flops | 20 chains a head of at most 422 cells (421 flops and the latch), 80 at the top of 452 to 463 cells with the heads' chains and latches | floorplan check, `make scan` |
| lockup latch at every domain crossing | every crossing | 320 of 320 crossings | floorplan check, sign-off `structure` |
| shift stagger at the flops | at least 2 ns apart | fast: 2.21 to 3.22 ns between neighbouring domains; slow: at least 5.66 ns; pass | `make timing-checks` |
| static IR drop at 1.25 times each workload, both levels | at most 2% a rail | functional 1.212% (VSS), shift 0.508%, for both levels together | `make power-checks` |
| hold buffers | under 10% of cell area | head 3.11%, top 4.68% | `make timing-checks` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no violation at either level | `make power-checks` |
| clock-tree slew | 150 ps at typ at every clock pin | head 122 ps, top 63 ps; the own check of the Liberty limits passes at both levels in every mode and corner | sign-off `clocks`, `make timing-checks` |
| port registers near the mean clock arrival | 0.5 ns (1.5 ns for tck) | head 0.302 ns; top 0.068 ns for core_clk and 0.005 ns for reg_clk in func, 0.724 ns for tck in capture, at slow | sign-off `clocks` |
| antenna ratio in the GDS, with the macros' metal and gates and a driver counted from the layer that joins it | kit's cumulative metal ratio of 200; up to 220 stands | release 1.3: 32 nets over 200 at the top, the worst 585 on Metal4, by a count not repeated here. Run head-42 (clean build with the antenna stage, commit 6be145a): no gate over 200 in the head's final GDS, pass. Run top-33: no final layout, not counted; miss | `make antenna-gds` |
| DRC and LVS | clean | clean at both levels; the command's DRC did not check density | sign-off `drc`, `lvs` |
| memory BIST on the final netlists | all 14 SRAMs pass, and a stuck bit fails its own SRAM alone | all 14 SRAMs pass, done 10,379 core cycles after the TAP instruction (MBIST register 0x4000); bit 41 of SRAM 6 stuck at one reads 0x4040 and bit 17 of SRAM 0 stuck at zero 0x4001, each its own SRAM alone; pass | `make gatesim` |
| no control output unknown after reset (four-state) | none | none at the top (689 samples) or the head (601) | `make gatesim` |
| scan shift simulation through every chain | every bit | head: all 8,420 bits of its 20 chains through a flush and a load, capture and unload at slow and fast delays, against the zero-delay run; pass. top: all 36,720 bits of its 80 chains (with the heads' chains inside them) through the same sequence at slow and fast delays; pass | `make scan` |
| hand-off views against each other and against flat timing | LEF pins on the GDS, GDS vias as in the DEF, the top with the head's views within 0.1 ns of flat timing | pins, outlines and vias pass at both levels; the top timed with the head's views is within 0.023 ns for setup and 0.081 ns for hold of flat timing in every mode and corner; pass | `make views-check` |
| mutants | 85% of 30, 70% of 20 in control logic | by the design's own bench, as binds at a release: head 27 of 30 (90.0%), control 19 of 20; top 27 of 30 (90.0%), control 18 of 20. In the whole runs, with the extra benches: head 28 of 30 (control 19 of 20), top 28 of 30 (control 18 of 20). The survivors are in `runs/mutant_survivors.rst` | sign-off `mutants` |
| coverage | 90% of lines and branches | head 100% of lines and 99.7% of branches by the design's own bench; top 99.6% and 99.3% | sign-off `coverage` |

What is closed and what is open
-------------------------------

Closed:

* the specification, interface, review table, reset test table and
  integration notes (`doc/`), the reference model and its cases, the full
  RTL of both levels and a top-level testbench of twelve runs and two
  extra runs (a full frame, and a restart whose band 0 overruns ahead of a
  new list), with directed checks of the distributor's restarts, a reset
  check on every port and two marches on a faulty SRAM, and the head
  partition's bench of two runs, all of which pass in the sign-off bench
  at both levels;
* the flow from synthesis to GDS at both levels (`make all`), with scan
  stitched at placement into 20 chains a head that end in a lockup latch
  and 80 at the top, region clock trees in the head, the top's clock
  selectors and stagger chains placed by script, hold repair in every
  sign-off mode after the tree and on the top's routed database, routing,
  antenna repair, fill, a timing repair stage on the routed database with
  the top's clock nets held, a repair on the extracted parasitics that
  gives the cells on SRAM outputs their own size back, and an electrical
  round that also buffers SRAM inputs, macro outputs over their limit, far
  register clock pins and gates left over an antenna ratio; the hand-off views (`make views`)
  and their integration check (`make views-check`);
* **both levels signed off in release 1.3**, in the whole run and at the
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
* release 1.2's defect, the band 0 request after a restart whose band 0
  overran, repaired in the RTL with a case in each bench that fails on
  release 1.2's RTL, and laid out in release 1.3;
* the interface specification's unstated outcomes, its false statement on
  the frame watchdog (commit 51a8c81), four cycle figures, three more
  outcomes at the ports and the cycles in which a band request of the old
  order can still follow a sync alarm (commit 4702c7c), which now give what
  the design shows at its pins;
* a diode beside each macro input and each cell input that a macro drives
  at both levels (`flow/diodes.tcl`), an antenna stage that puts a diode
  beside each cell input that the GDS count of the repaired layout puts
  over 200 (`flow/antenna_eco.tcl`), and the own check `make antenna-gds`
  that counts antenna ratios in both GDS with the macros' metal and gates,
  with a self-test in the test command that fails on a drawn gate over the
  limit and on one joined to its driver only through a higher metal;
* the top's scan stitching, which removes buffers that placement puts
  between a scan-input gate and its head pin (commit 7634f38), and the
  head's placement, which holds each band SRAM's read-data registers
  beside its pins through global placement (commit c2a9038).

Open:

* the layout with the antenna stage: the clean build's head (run
  head-42) has its final layout, with no gate over 200 by the GDS count,
  but no complete whole sign-off run, no release-bar run and not every own
  check; the top (run top-33) has no final layout, so its GDS antenna count
  (in `signoff/pending`) and sign-off were not made. Neither level is
  signed off with the diodes, and release 1.3's layout keeps its antenna
  defect;
* the top's flow treats `test_mode` as timed, so its hold repair put a
  delay cell at the `test_mode` port, ahead of the scan input gates and the
  clock mode selectors, on a signal that is static in every mode;
* the bench's runs took 49 s at the head and 53 s at the top in the whole
  runs of release 1.3, and 58 s and 62 s in the release-bar runs, run side
  by side, over the command's 40 s note;
* with every bench seven mutants survive in release 1.3's draws (head 3,
  24 and control 105, top 5, 17 and control 109 and 110, where 110 is the
  change that release 1.2's draw numbered 108). At a release
  only the design's own bench counts, and there the head and the top each
  catch 27 of 30, since the head partition's bench that catches head
  mutant 17 and the full frame that catches top mutant 26 run as extra
  benches. `runs/mutant_survivors.rst` gives for each survivor why the
  bench does not reach it. Top mutant 22, a lost reset in head 3's pixel
  path that the dry run of commit f344d57 counted as a survivor, was proved
  equivalent in release 1.2's and release 1.3's runs;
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
  release 1.3 build make started it at 09:33, 14 min after the top's
  sign-off run, and its 51 min set the end of the target;
* CI passed in 2111 s (35 min) for commit 83d5453, the last landed before
  release 1.3, against the aim of about 20 minutes. `make test
  NUM_THREADS=4` for commit f670cad in a fresh clone with an empty `HOME`,
  beside the release 1.3 build, passed its 7 steps in 1765 s, and a dry
  run of `.ci/run` for commit a07331a, with release 1.3's records, in a
  fresh clone with an empty `HOME` passed them in 1119 s on an otherwise
  idle machine. A dry run of
  `.ci/run` for commit 4b21895, with release 1.2's records, in a fresh
  clone with an empty `HOME` passed its 7 steps in 2174 s on an otherwise
  idle machine; that of commit 200e651 took 2180 s, the head's function
  checks 1114 s and the top's 1284 s side by side, and that of commit
  faaf32a 1091 s. A dry run of `.ci/run` for commit ae6ad53, with the
  antenna check's self-test as an eighth step, in a fresh clone with an
  empty `HOME` beside the head's repair stage, took 35 min, and its
  self-test failed because KLayout wrote the report of a relative output
  folder elsewhere. Commit 4e37bbc mends that, and the self-test then
  passed in a fresh clone with an empty `HOME`. A dry run of commit
  99c6706 in a fresh clone with an empty `HOME` passed all 8 steps in
  34 min 42 s, beside the head's repair stage, and one of commit d607292,
  with the self-test's four drawn gates, in 31 min 31 s, beside the next
  build's head repair stage. A dry run of commit 6be145a in a fresh clone
  with an empty `HOME` passed all 8 steps in 28 min 46 s, beside run
  head-42's antenna stage.

`make signoff` rebuilds both levels from a clean checkout, writes the views,
runs the command at both levels, the top's run beside the own checks of
`make checks` (four jobs at a time, the views check last), on one pinned
thread count (`NUM_THREADS`). It does not run the floorplan checks, which
CI runs on the placed head and which were run by hand on the release build.
For release 1.3 with 7 threads the first make took 1 h 35 min to the
head's views (its routing stage 23 min, its ECO and repair stages 60 min)
and 2 h 17 min to the head's sign-off, which failed. After the restart at
commit 386c3e3 make took 25 min to the head's views and 56 min to the
top's, the top's sign-off took 46 min (09:19 to 10:05), and the restarted
target ended at 10:28, 2 h 7 min after its start, its end set by the top's
scan simulation. Both `--release` runs ran after it on the same build, side
by side with 6 jobs each, in 30 and 29 min (record Release 1.3 run). For
release 1.2 the whole target took 6 h 11 min from an empty build folder.

Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file: `head/` the partition, `top/` the top level, `common/` the wrappers of SRAMs, clock gates, clock selectors, delay chains, synchronizers and lockup latches |
| `tb/` | the self-checking top-level testbench (`ssv_tb`), twelve runs and two extra runs, its SRAM model with a stuck-bit hook, the head partition's bench (`ssv_head_tb`), two runs, and in `tb/gate/` the gate-level benches of the own checks |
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

It runs the model's unit tests, the antenna check's self-test on four drawn
gates (two must fail), `signoff run --only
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
