#!/usr/bin/env python3
"""Write the table of the top macro's pin positions from its final DEF.

    python3 scripts/pin_table.py build/top/final.def RUN doc/pins.rst

RUN names the run that made the DEF, for the table's heading. The output
is a generated file: it says so and names this script. Every pin of the
DEF must fall in one of the groups below, every signal pin must sit on the
die's edge, and each group must have the count that the interface
specification gives; otherwise the script stops with an error and writes
nothing.
"""
import re
import sys

# group, ports (regular expression), count in the interface specification
GROUPS = [
    ("display-list link", r"dl_.*", 67),
    ("head 0 tap", r"tap0_.*", 27),
    ("head 1 tap", r"tap1_.*", 27),
    ("head 2 tap", r"tap2_.*", 27),
    ("head 3 tap", r"tap3_.*", 27),
    ("register port", r"reg_.*", 80),
    ("alarms", r"alarm.*", 61),
    ("core clock and reset", r"core_clk|core_rst_n", 2),
    ("test access port, test mode", r"tck|tms|tdi|tdo|trst_n|test_mode|scan_en", 7),
    ("scan inputs", r"scan_in\[\d+\]", 80),
    ("scan outputs", r"scan_out\[\d+\]", 80),
    ("supply taps", r"VDD|VSS", 2),
]

PIN_RE = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
LAYER_RE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE_RE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_def(path):
    with open(path) as f:
        text = f.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(v) / scale for v in die.groups()]
    pins = {}
    current = None
    for line in section.group(2).splitlines():
        m = PIN_RE.match(line)
        if m:
            current = m.group(1)
            pins[current] = {"layers": [], "places": []}
            continue
        if current is None:
            fail(f"unparsed line before the first pin: {line!r}")
        for m in LAYER_RE.finditer(line):
            pins[current]["layers"].append(m.group(1))
        for m in PLACE_RE.finditer(line):
            pins[current]["places"].append((int(m.group(1)) / scale, int(m.group(2)) / scale))
        if not (LAYER_RE.search(line) or PLACE_RE.search(line)
                or re.match(r"^\s*\+ PORT\s*$", line)):
            fail(f"unparsed line in pin {current}: {line!r}")
    if len(pins) != int(section.group(1)):
        fail(f"PINS says {section.group(1)} pins, {len(pins)} read")
    for name, pin in pins.items():
        if not pin["places"] or len(pin["layers"]) != len(pin["places"]):
            fail(f"pin {name} has {len(pin['layers'])} shapes and {len(pin['places'])} places")
    return die, pins


def edge_of(x, y, die):
    x0, y0, x1, y1 = die
    edges = [name for name, d in (("west", x - x0), ("east", x1 - x), ("south", y - y0),
                                  ("north", y1 - y)) if d < 10.0]
    if len(edges) != 1:
        fail(f"place ({x}, {y}) is on edges {edges or 'none'}")
    return edges[0]


def main():
    if len(sys.argv) != 4:
        fail("usage: pin_table.py FINAL.def RUN OUT.rst")
    path, run, out = sys.argv[1:]
    die, pins = read_def(path)
    rows = []
    taken = set()
    for group, pattern, count in GROUPS:
        names = sorted(n for n in pins if re.fullmatch(pattern, n))
        if len(names) != count:
            fail(f"{group}: {len(names)} pins, {count} expected")
        taken.update(names)
        places = [(p, layer) for n in names for p, layer in zip(pins[n]["places"], pins[n]["layers"])]
        edges = sorted({edge_of(x, y, die) for (x, y), _ in places})
        layers = sorted({layer for _, layer in places})
        if group == "supply taps":
            xs = sorted({x for (x, _), _ in places})
            where = "x = " + ", ".join(f"{x:.2f}" for x in xs) + " (centres)"
        else:
            if len(edges) != 1:
                fail(f"{group}: pins on {edges}")
            along = 1 if edges[0] in ("west", "east") else 0
            coords = sorted(p[along] for p, _ in places)
            axis = "y" if along else "x"
            where = f"{axis} = {coords[0]:.2f} to {coords[-1]:.2f}"
        rows.append((group, str(len(names)) if group != "supply taps" else
                     f"{len(places)} taps", "/".join(edges), "/".join(layers), where))
    left = sorted(set(pins) - taken)
    if left:
        fail(f"pins in no group: {left[:5]}")

    heads = ("group", "pins", "edge", "layer", "positions (um)")
    widths = [max(len(r[i]) for r in rows + [heads]) for i in range(5)]
    rule = " ".join("=" * w for w in widths)
    lines = [
        "Pin positions of the top macro",
        "==============================",
        "",
        "Generated by ``scripts/pin_table.py`` from the final DEF of run "
        f"{run}; do not edit.",
        "",
        f"The die is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um. Each row gives the",
        "lowest and highest pin centre along its edge; the macro's LEF view gives",
        "every pin's shape.",
        "",
        rule,
        " ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(),
        rule,
    ]
    for r in rows:
        lines.append(" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    lines += [rule, ""]
    with open(out, "w") as f:
        f.write("\n".join(lines))


if __name__ == "__main__":
    main()
