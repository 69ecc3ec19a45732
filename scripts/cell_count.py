#!/usr/bin/env python3
"""Cell counts of a synthesized netlist from Yosys's JSON statistics."""
import json
import re
import sys

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
DELAY = re.compile(r"^sg13g2_dlygate")
MACRO = re.compile(r"^RM_IHPSG13_")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py synth_stat.json")
    with open(sys.argv[1]) as handle:
        stat = json.load(handle)
    design = stat.get("design") or next(iter(stat["modules"].values()))
    by_type = design["num_cells_by_type"]
    counts = {"buffers": 0, "ties": 0, "flops": 0, "latches": 0, "delay cells": 0, "macros": 0,
              "blocks": 0, "other logic": 0}
    for cell, number in by_type.items():
        if BUFFER.match(cell):
            counts["buffers"] += number
        elif TIE.match(cell):
            counts["ties"] += number
        elif FLOP.match(cell):
            counts["flops"] += number
        elif LATCH.match(cell):
            counts["latches"] += number
        elif DELAY.match(cell):
            counts["delay cells"] += number
        elif MACRO.match(cell):
            counts["macros"] += number
        elif not cell.startswith("sg13g2_"):
            counts["blocks"] += number
        else:
            counts["other logic"] += number
    logic = sum(counts[key] for key in ("flops", "latches", "delay cells", "other logic"))
    for key, number in counts.items():
        print(f"{key:12s} {number:8d}")
    print(f"{'logic cells':12s} {logic:8d}")
    print(f"{'cell area':12s} {design.get('area', 0.0):12.1f} um2 (macros and black boxes included)")


if __name__ == "__main__":
    main()
