#!/usr/bin/env python3
"""Antenna ratios of each level's GDS, macros' metal and gates included."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ET
from pathlib import Path

# The kit's antenna deck counts a driver or diode on every layer of a net
# once any layer joins it. We run a copy made at run time in which a diode
# or driver counts only on the layers from the one that joins it to the
# gate, and not at all in the flag that lifts the limit to that of a
# protected gate. The three edits and the deck's own folder must each be
# found exactly once, or the check fails.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Every category that the deck writes, so that a deck that stopped early
# or changed its rules is not read as clean
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
# The cumulative ratio that each metal category is judged by
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="*", metavar="NAME=FILE", help="a level's GDS, its top cell ssv_NAME")
    parser.add_argument("--out", default="build/checks/antenna", help="folder for the deck, reports and logs")
    parser.add_argument("--report", default="build/checks/antenna_gds.rpt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=200.0, help="the technology's cumulative metal ratio")
    parser.add_argument("--stands", type=float, default=220.0,
                        help="metal ratios up to this are listed and stand, see the README")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for one layout")
    parser.add_argument("--odb", action="append", default=[], metavar="CELL=ODB",
                        help="database of a cell, to name the instance pins at the gates over the limit")
    parser.add_argument("--gates", metavar="FILE",
                        help="write the cell inputs over --limit in the cell --gates-cell to FILE, one "
                             "'instance pin net layer ratio' a line, for the flow's antenna stage; the "
                             "exit status then tells only whether the deck ran and its report was read")
    parser.add_argument("--gates-cell", metavar="CELL", help="the cell whose inputs --gates lists")
    parser.add_argument("--self-test", action="store_true",
                        help="run the check on drawn gates: a long Metal2 plate alone and one joined to "
                             "a driver only through Metal3 must fail, a short plate and a long one joined "
                             "to its driver on Metal2 must pass")
    return parser.parse_args()


def strict_deck(out):
    kit = Path(os.environ["PDK_ROOT"]) / DECK
    text = kit.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise RuntimeError(f"{kit}: '{pattern}' found {count} times, not once; the kit's deck has changed")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit.parent}'", text)
    if count != 1:
        raise RuntimeError(f"{kit}: script_dir set {count} times, not once")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, gds, topcell, out, threads, timeout):
    report = out / f"{topcell}.lyrdb"
    log = out / f"{topcell}.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={out / (topcell + '.deck.log')}"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError(f"klayout exited with {result.returncode} on {gds}, see {log}")
    return report


def value(item, name):
    for entry in item.iter("value"):
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", entry.text or "")
        if match and match.group(1) == name:
            return float(match.group(2))
    return None


def centre(polygon):
    points = [tuple(float(value) for value in pair.split(","))
              for pair in re.findall(r"[-0-9.]+,[-0-9.]+", polygon)]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def gate_pins(odbs, gates):
    """Names the instance pin at each gate whose cell has a database."""
    names = {}
    for cell, database in odbs.items():
        places = [place for place in gates if place[0] == cell]
        if not places:
            continue
        points = ["%.3f,%.3f" % centre(polygon) for _, polygon in places]
        result = subprocess.run(["openroad", "-python", "-exit", "-no_init",
                                 str(Path(__file__).with_name("gate_pins.py")), database] + points,
                                capture_output=True, text=True, timeout=600)
        lines = {line.split(" ", 1)[0]: line.split(" ", 1)[1] for line in result.stdout.splitlines()
                 if line.split(" ", 1)[0] in points and " " in line}
        for place, point in zip(places, points):
            names[place] = lines.get(point, "pin not found")
    return names


def read_report(report, limit, stands, odbs):
    """Returns the lines to print, whether the layout passes, whether the
    report was complete, and the places over the limit with their ratios."""
    root = ET.parse(report).getroot()
    found = {category.findtext("name") for category in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in found]
    lines = []
    passed = True
    complete = True
    if missing:
        lines.append(f"FAIL report lacks categories {', '.join(missing)}")
        passed = False
        complete = False
    # One line for each gate: the lowest metal over the limit and its ratio
    gates = {}
    others = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        polygon = next((entry.text for entry in item.iter("value") if (entry.text or "").startswith("polygon")), "")
        place = (item.findtext("cell"), polygon)
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if match and match.group(1) in RATIO:
            ratio = value(item, RATIO[match.group(1)])
            if ratio is None:
                lines.append(f"FAIL {category} item without {RATIO[match.group(1)]}: {polygon}")
                passed = False
                complete = False
                continue
            layer = match.group(1)
            if place not in gates or METALS.index(layer) < METALS.index(gates[place][0]):
                gates[place] = (layer, ratio)
        else:
            others.setdefault(category, []).append(place)
    for category, places in sorted(others.items()):
        passed = False
        lines.append(f"FAIL {category}: {len(places)} items, first in {places[0][0]} at {places[0][1]}")
    over = sorted(gates.items(), key=lambda entry: -entry[1][1])
    failing = [entry for entry in over if entry[1][1] > stands]
    if failing:
        passed = False
    # A cell input has a gate for each of its transistors: one line each
    # input, at the worst of its gates
    names = gate_pins(odbs, [place for place, _ in over])
    inputs = {}
    for (cell, polygon), (layer, ratio) in over:
        x, y = centre(polygon)
        key = (cell, names[(cell, polygon)]) if names.get((cell, polygon), "pin not found") != "pin not found" \
            else (cell, f"at {x:.2f},{y:.2f}")
        if key not in inputs:
            inputs[key] = (layer, ratio)
    lines.append(f"{len(over)} transistor gates over the cumulative metal ratio of {limit:g}, "
                 f"{len(failing)} of them over {stands:g}, in {len(inputs)} places (a cell input that a "
                 f"database names counts once)")
    for (cell, name), (layer, ratio) in inputs.items():
        verdict = "FAIL" if ratio > stands else "stands"
        lines.append(f"  {verdict} {ratio:9.1f} on {layer:9} {cell} {name}")
    return lines, passed, complete, inputs


def check(layouts, out, threads, limit, stands, timeout, odbs=None):
    # KLayout reads a relative report path from elsewhere
    out = out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = strict_deck(out)
    lines = []
    passed = True
    complete = True
    found = {}
    for name, gds in layouts:
        topcell = f"ssv_{name}" if not name.startswith("test_") else name
        if not Path(gds).is_file():
            lines.append(f"{name}: FAIL no layout {gds}")
            passed = False
            complete = False
            continue
        try:
            report = run_deck(deck, Path(gds).resolve(), topcell, out, threads, timeout)
            level_lines, level_passed, level_complete, inputs = read_report(report, limit, stands, odbs or {})
            found.update(inputs)
        except (RuntimeError, subprocess.TimeoutExpired, ET.ParseError, OSError, ValueError,
                ZeroDivisionError) as error:
            level_lines, level_passed, level_complete = [f"FAIL {error}"], False, False
        lines.append(f"{name}: {'pass' if level_passed else 'FAIL'} ({gds})")
        lines.extend("  " + line for line in level_lines)
        passed = passed and level_passed
        complete = complete and level_complete
    return lines, passed, complete, found


def write_gates(path, cell, found):
    """The named cell inputs of one cell over the limit, for the flow's
    antenna stage; the others as comments, which the stage does not read."""
    rows = []
    for (place_cell, name), (layer, ratio) in sorted(found.items(), key=lambda entry: -entry[1][1]):
        match = re.fullmatch(r"(\S+)/(\S+) net (\S+) from .*", name)
        if place_cell == cell and match:
            rows.append(f"{match.group(1)} {match.group(2)} {match.group(3)} {layer} {ratio:.1f}")
        else:
            rows.append(f"# {place_cell} {name} {layer} {ratio:.1f}")
    Path(path).write_text("".join(row + "\n" for row in rows))


def draw_gate(path, topcell, plate_um, driver=None):
    """One gate whose poly joins a Metal2 plate of plate_um by 20 um, and
    with driver "metal2" or "metal3" a driver's diffusion of 1 um2 beyond
    the plate's end, joined to the plate on Metal2 or only through Metal3."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(topcell)

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*layer)).insert(db.Box(*(round(v * 1000) for v in (x1, y1, x2, y2))))

    box((1, 0), 0.0, 0.0, 1.0, 0.5)        # Activ
    box((5, 0), 0.4, -0.3, 0.53, 1.2)      # GatPoly
    box((6, 0), 0.375, 0.9, 0.535, 1.06)   # Cont
    box((8, 0), 0.3, 0.85, 0.6, 1.1)       # Metal1
    box((19, 0), 0.38, 0.9, 0.57, 1.09)    # Via1
    box((10, 0), 0.3, 0.85, 0.3 + plate_um, 20.85)  # Metal2
    if driver:
        end = 0.3 + plate_um
        x = end + 10.0
        box((1, 0), x, 0.0, x + 1.0, 1.0)                  # Activ, no GatPoly, no pSD
        box((6, 0), x + 0.42, 0.42, x + 0.58, 0.58)        # Cont
        box((8, 0), x + 0.3, 0.3, x + 0.7, 0.7)            # Metal1
        box((19, 0), x + 0.405, 0.405, x + 0.595, 0.595)   # Via1
        box((10, 0), x + 0.3, 0.3, x + 0.7, 0.7)           # Metal2 over the driver
        if driver == "metal2":
            box((10, 0), end - 1.0, 0.3, x + 0.7, 1.0)     # Metal2 from the plate to it
        elif driver == "metal3":
            box((29, 0), x + 0.405, 0.405, x + 0.595, 0.595)    # Via2 on the driver's Metal2
            box((29, 0), end - 0.6, 1.2, end - 0.41, 1.39)      # Via2 on the plate
            box((30, 0), end - 0.7, 0.3, x + 0.7, 1.5)          # Metal3 joining them
        else:
            raise ValueError(f"driver {driver}")
    layout.write(str(path))


def self_test(args):
    out = Path(args.out) / "self_test"
    out.mkdir(parents=True, exist_ok=True)
    # The gate is 0.065 um2: a 60 um plate gives a ratio near 18,500, a
    # 0.5 um plate about 155. A driver protects the plate only from the
    # layer that joins it: through Metal3 the Metal2 plate still fails,
    # which the kit's own deck passes.
    cases = [("test_long_plate", 60.0, None, False), ("test_short_plate", 0.5, None, True),
             ("test_driver_metal3", 60.0, "metal3", False), ("test_driver_metal2", 60.0, "metal2", True)]
    ok = True
    for topcell, plate, driver, expected in cases:
        gds = out / f"{topcell}.gds"
        draw_gate(gds, topcell, plate, driver)
        lines, passed, _, _ = check([(topcell, gds)], out, 1, args.limit, args.stands, 600)
        print("\n".join(lines))
        # The long plate must fail on its ratio, not on an error
        over = any(re.match(r"\s*FAIL\s+[0-9.]+ on Metal2", line) for line in lines)
        if passed != expected or over == expected:
            print(f"self-test: {topcell} {'passed' if passed else 'failed'}, "
                  f"{'with' if over else 'without'} a gate over the limit on Metal2, expected the opposite")
            ok = False
    print("self-test:", "pass" if ok else "FAIL")
    return 0 if ok else 1


def main():
    args = arguments()
    if args.self_test:
        return self_test(args)
    if not args.layouts:
        print("no layout given")
        return 1
    layouts = [tuple(entry.split("=", 1)) for entry in args.layouts]
    odbs = dict(entry.split("=", 1) for entry in args.odb)
    if bool(args.gates) != bool(args.gates_cell):
        print("--gates and --gates-cell go together")
        return 1
    lines, passed, complete, found = check(layouts, Path(args.out), args.threads, args.limit, args.stands,
                                           args.timeout, odbs)
    if args.gates:
        if complete:
            write_gates(args.gates, args.gates_cell, found)
        lines.append(f"antenna_gds: {'pass' if passed else 'FAIL'}; gate list "
                     f"{args.gates if complete else 'not written, the count did not complete'}")
        passed = complete
    else:
        lines.append(f"antenna_gds: {'pass' if passed else 'FAIL'}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
