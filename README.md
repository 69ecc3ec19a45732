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

![Placed ssv_head: SRAMs 0 to 2 stacked with the band channel, span engine to the north, comparator to the south](runs/ssv_head_placed.png)

*The placed head partition, 1189 x 1886 um (run head-12 in `runs/runs.csv`):
span engine (cyan) to the north, band datapath (green) in the channel between
SRAM 0 and SRAMs 1 and 2, pixel path (purple) filling the rest.*

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

Targets and results
-------------------

Figures come from the runs named in `runs/runs.csv` (records in `runs/`)
and from the sign-off command's function checks, all at commit 3b3e6de,
whose RTL and testbench are those of this landing. Placement timing is the
slow corner (1.08 V, 125 C) with 5% derates, 0.26 ns setup uncertainty,
ideal clocks and global-route parasitics. Nothing has been routed, so no
figure below is a sign-off figure.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, setup after placement | 8.51 ns, WNS no worse than -0.43 ns | head -0.07 ns, top +0.02 ns after the repair at global route (head +0.17 ns, top -0.01 ns placed) | runs head-12, top-7 |
| hold at slow and fast | met | not timed on the placed levels; the head's trial clock tree reached +0.07 ns at slow (`runs/head_clock_tree.rst`) | run head-10 |
| spans per cycle while the span engine holds a record | at least 0.45 | 0.4793 | bench `+test=workload` |
| alarm latency, tap port to alarm port | at most 12 core cycles | 8 | bench `+test=workload` |
| head size | about 18,000 cells | 32,289 logic cells (8,411 flops) at `SPAN_WIDTH` 8; miss, see `signoff/pending` | run head-12 |
| top size, own logic | about 12,000 cells | 11,715 logic cells | run top-7 |
| partition shape | about 1.6:1, 56% | 1.59:1 (core 1169 x 1864 um), 59% of the core with cells and macros | run head-12 |
| channels between partitions | at most 30 um | 20.16 um | run top-7 |
| global-route overflow beside the SRAMs | none | 0 on every layer | run head-12 |
| scan chains | at most 500 flops | 12 chains of 700 to 701 flops a head, 48 of 758 to 760 at the top; miss, see `signoff/pending` | runs head-12, top-7 |
| lockup latch at every domain crossing | every crossing | 192 at the top, four a chain | run top-7 |
| shift stagger at the flops | at least 2 ns apart | not measured on a layout; 2.64 ns a step from the library's fastest delay-cell arc | `rtl/common/ssv_delay_chain.sv` |
| static IR drop | 0.5% partition, 1.1% top at 1x power | estimates only: 0.006% and 0.80% from a sheet model at planned power | `scripts/grid_budget.py` |
| hold buffers | under 10% of cell area | not measured on a final layout; 1.2% in the head's trial tree | run head-10 |
| `signoff run --only lock,design,bench` | pass | pass at both levels, twelve runs | sign-off function checks |
| mutants | 85% of 30, 70% of 20 in control logic | 25 of 30 at each level (83.3%), control logic passes; miss, see `signoff/pending` | sign-off mutants |
| coverage | 90% of lines and branches | pass at the top (run at commit 3d370b7's RTL) | sign-off coverage |

What is closed and what is open
-------------------------------

The design is not signed off: no level has been routed, and only the
function checks of the sign-off command have been run on it.

Closed:

* the specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and
  the review table with rows R1 to R10, the five cases of the second review
  and the faults found later (`doc/design_review.rst`);
* the reference model and its generated cases;
* the full RTL of both levels at full size, and a top-level testbench of
  twelve runs that all pass in the sign-off bench (about 32 s together);
* constraints for both levels in all four modes;
* the flow through synthesis, floorplan, power grid, placement and scan
  stitching at both levels, with setup within the placement target.

Open:

* clock trees, routing, GDS, the hand-off views and a whole `signoff run` at
  each level: the head's global route overflows where clock branches cross
  the SRAM stack, and the top's tree does not build yet (`runs/head_route.rst`,
  `runs/top_clock_tree.rst`);
* hold, the shift stagger, IR drop and the hold-buffer share, which need the
  clock tree and the routed layout;
* the scan chain length, which the 12 chains of the plan cannot meet with a
  head of this size, and the head's planned size (`signoff/pending`);
* the mutant bar over all modules, one mutant short at each level, with the
  survivors explained in `signoff/pending`;
* the own scripts that the requirements ask for beside the sign-off command
  (scan shift simulation through every chain, four-state Icarus simulation,
  flat timing across the hierarchy, stagger measurement, TopMetal2 spacing,
  IR at 1.25 times each workload's power, clock-tree slew), which need the
  routed layout and are not written yet.


Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file: `head/` the partition, `top/` the top level, `common/` the wrappers of SRAMs, clock gates, clock selectors, delay chains, synchronizers and lockup latches |
| `tb/` | the self-checking top-level testbench (`ssv_tb`), twelve runs, and `tb/pending` |
| `model/` | the Python reference model, its unit tests and the case generator |
| `tests/cases/` | generated testbench cases (`model/gen_cases.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) and the flow's own SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Python analysis and the test suite |
| `signoff/` | sign-off configuration of each level, the specification's locked limits and `signoff/pending` |
| `designs/` | the design descriptions that the sign-off configuration reads |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review |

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

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants`
at both levels, the flow of `ssv_head` through global placement with its
checks, and `signoff run --early` on the placed head and on the top's
synthesized netlist. Build output goes to `build/`.
