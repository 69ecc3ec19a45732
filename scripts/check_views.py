#!/usr/bin/env python3
"""Hand-off views of both levels against each other and against flat timing."""
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

OK, FAIL, CANNOT = 0, 1, 2
WORDS = {OK: "PASS", FAIL: "FAIL", CANNOT: "CANNOT RUN"}
ROOT = Path(__file__).resolve().parent.parent

LEVELS = ["head", "top"]
CHECKS = ["pins", "vias", "timing"]
MODES = ["func", "shift", "capture", "bist"]
KIT_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED_CUTS = ["Via1", "Via2", "Via3", "Via4"]
HEAD_INSTANCE = re.compile(r"^u_head[0-3]/")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--views", help="hand-off folder (default: BUILD/views)")
    parser.add_argument("--checks", nargs="+", choices=CHECKS, default=CHECKS)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--lef", action="append", default=[], metavar="LEVEL=FILE",
                        help="another abstract than the hand-off's")
    parser.add_argument("--gds", action="append", default=[], metavar="LEVEL=FILE",
                        help="another layout than the hand-off's")
    parser.add_argument("--def", dest="def_files", action="append", default=[], metavar="LEVEL=FILE",
                        help="another routed DEF than BUILD/LEVEL/final.def")
    parser.add_argument("--tech-lef", default="$PLATFORM_DIR/lef/sg13g2_tech.lef")
    parser.add_argument("--layer-map", default="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser.add_argument("--via-tolerance", type=float, default=2.0,
                        help="percent; a good stream matches the DEF exactly")
    parser.add_argument("--signoff", help="the top's sign-off folder (default: BUILD/signoff/ssv_top)")
    parser.add_argument("--flat-report", help="default: BUILD/checks/flat_timing.rpt")
    parser.add_argument("--flat-work", help="default: BUILD/checks/timing")
    parser.add_argument("--margin", type=float, default=0.1, help="ns")
    parser.add_argument("--report", help="default: BUILD/checks/views.rpt")
    args = parser.parse_args()

    build = Path(args.build)
    args.views = Path(args.views or build / "views")
    args.signoff = Path(args.signoff or build / "signoff" / "ssv_top")
    args.flat_report = Path(args.flat_report or build / "checks" / "flat_timing.rpt")
    args.flat_work = Path(args.flat_work or build / "checks" / "timing")
    args.report = Path(args.report or build / "checks" / "views.rpt")
    args.build = build
    if "PLATFORM_DIR" not in os.environ and "FLOW_HOME" in os.environ:
        os.environ["PLATFORM_DIR"] = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    args.tech_lef = Path(os.path.expandvars(args.tech_lef))
    args.layer_map = Path(os.path.expandvars(args.layer_map))
    for name in ["lef", "gds", "def_files"]:
        given = {}
        for item in getattr(args, name):
            level, _, path = item.partition("=")
            if level not in LEVELS or not path:
                parser.error(f"{item}: give LEVEL=FILE with LEVEL head or top")
            given[level] = Path(path)
        setattr(args, name, given)
    return args


class Unable(Exception):
    """An input is missing or cannot be read, so the check cannot run."""


def need(path):
    if not Path(path).is_file():
        raise Unable(f"missing {path}")
    return Path(path)


def layout_of(args, level):
    return need(args.gds.get(level, args.views / f"ssv_{level}" / f"ssv_{level}.gds"))


def abstract_of(args, level):
    return need(args.lef.get(level, args.views / f"ssv_{level}" / f"ssv_{level}.lef"))


def routed_of(args, level):
    return need(args.def_files.get(level, args.build / level / "final.def"))


# Kit layer map

def read_layer_map(path):
    """Drawing, pin, label and outline layers by name, as (layer, datatype)."""
    layers = {"pin": {}, "label": {}, "cut": {}, "outline": None}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, number, datatype = words[0], set(words[1].split(",")), int(words[2]), int(words[3])
        if name == "NAME" and words[1].endswith("/PIN"):
            layers["label"][words[1].split("/")[0]] = (number, datatype)
        elif name == "DIEAREA":
            layers["outline"] = (number, datatype)
        elif name in CUT_LAYERS and "VIA" in purposes:
            layers["cut"][name] = (number, datatype)
        elif purposes <= {"PIN", "LEFPIN"} and name not in CUT_LAYERS:
            layers["pin"][name] = (number, datatype)
    if not layers["pin"] or not layers["label"] or not layers["cut"] or layers["outline"] is None:
        raise Unable(f"{path}: no pin, label, cut or outline layers found")
    return layers


# LEF abstract

def read_abstract(path):
    """Size and pin rectangles of the one macro in an abstract, in um."""
    text = need(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise Unable(f"{path}: no SIZE")
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise Unable(f"{path}: ORIGIN {origin.group(1)} {origin.group(2)} is not handled")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        layer = None
        rectangles = []
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                rectangles.append((layer, *values))
            elif words[0] == "POLYGON":
                raise Unable(f"{path}: pin {name} has a polygon, which is not handled")
        pins[name] = rectangles
    if not pins:
        raise Unable(f"{path}: no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def check_pins(args, level, layers):
    import klayout.db as db

    lines = []
    size, pins = read_abstract(abstract_of(args, level))
    layout = db.Layout()
    layout.read(str(layout_of(args, level)))
    top = layout.cell(f"ssv_{level}")
    if top is None:
        raise Unable(f"{layout_of(args, level)} has no cell ssv_{level}")
    dbu = layout.dbu

    def units(value):
        return round(value / dbu)

    def shapes(layer):
        index = layout.find_layer(*layer)
        return None if index is None else top.shapes(index)

    # Outline
    verdict = OK
    outline_shapes = shapes(layers["outline"])
    if outline_shapes is None or outline_shapes.is_empty():
        lines.append(f"  outline: no shape on {layers['outline'][0]}/{layers['outline'][1]}; FAIL")
        verdict = FAIL
    else:
        outline = db.Region(outline_shapes).bbox()
        expected = db.Box(0, 0, units(size[0]), units(size[1]))
        word = "ok" if outline == expected else "FAIL"
        lines.append(f"  outline: LEF {size[0]:g} x {size[1]:g} um, GDS {outline.width() * dbu:g} x "
                     f"{outline.height() * dbu:g} um at ({outline.left * dbu:g}, {outline.bottom * dbu:g}); {word}")
        if outline != expected:
            verdict = FAIL
        if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
            lines.append(f"  layout extends beyond the outline: {top.dbbox()}; FAIL")
            verdict = FAIL

    # Pin shapes and labels by metal layer
    regions = {}
    labels = {}
    for metal in {rectangle[0] for rectangles in pins.values() for rectangle in rectangles}:
        if metal not in layers["pin"]:
            raise Unable(f"LEF pin layer {metal} is not in the layer map")
        found = shapes(layers["pin"][metal])
        regions[metal] = db.Region() if found is None else db.Region(found)
        labels[metal] = {}
        found = shapes(layers["label"][metal]) if metal in layers["label"] else None
        if found is not None:
            for shape in found.each():
                if shape.is_text():
                    labels[metal].setdefault(shape.text_string, []).append(shape.text_pos)

    missing = []
    misplaced = []
    rectangle_count = 0
    for name, rectangles in sorted(pins.items()):
        boxes = {}
        for metal, left, bottom, right, top_edge in rectangles:
            rectangle_count += 1
            box = db.Box(units(left), units(bottom), units(right), units(top_edge))
            boxes.setdefault(metal, []).append(box)
            covered = (db.Region(box) - regions[metal]).is_empty()
            labelled = any(box.contains(point) for point in labels[metal].get(name, []))
            if not covered and not labelled:
                missing.append(f"{name} {metal} ({left:g} {bottom:g}) ({right:g} {top_edge:g})")
        # A label of this pin elsewhere on the same layer means that the
        # layout's pin is not where the abstract puts it.
        for metal, found in boxes.items():
            for point in labels[metal].get(name, []):
                if not any(box.contains(point) for box in found):
                    misplaced.append(f"{name} label on {metal} at ({point.x * dbu:g}, {point.y * dbu:g})")
    lines.append(f"  pins: {len(pins)} LEF pins, {rectangle_count} rectangles, "
                 f"{sum(len(points) for found in labels.values() for points in found.values())} GDS labels on "
                 f"their layers, {len(missing)} rectangles without a pin shape or label, "
                 f"{len(misplaced)} labels outside their pin")
    for text in missing[:10]:
        lines.append(f"    no pin shape or label: {text}")
    for text in misplaced[:10]:
        lines.append(f"    label outside its LEF pin: {text}")
    if missing or misplaced:
        verdict = FAIL
    return verdict, lines


# Vias of the routed DEF against the layout

def lef_via_cuts(path):
    """Cut rectangles per cut layer of each fixed via of the technology LEF."""
    vias = {}
    name = None
    layer = None
    for line in need(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "VIA" and len(words) > 1 and name is None:
            name = words[1]
            vias[name] = {}
        elif name and keyword == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and keyword == "LAYER":
            layer = words[1]
        elif name and keyword == "RECT" and layer in CUT_LAYERS:
            vias[name][layer] = vias[name].get(layer, 0) + 1
    return vias


def def_via_counts(path, fixed_vias):
    """Cuts per cut layer in a DEF's nets, special nets and pins."""
    vias = dict(fixed_vias)
    counts = dict.fromkeys(CUT_LAYERS, 0)
    references = 0
    section = None
    statement = []
    with open(need(path)) as routed:
        for line in routed:
            words = line.split()
            if not words:
                continue
            if words[0] in {"VIAS", "NETS", "SPECIALNETS", "PINS"}:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "VIAS":
                vias[statement[1]] = generated_via_cuts(statement)
            else:
                for index, word in enumerate(statement):
                    if word not in vias or index == 0 or statement[index - 1] in {"-", "+"}:
                        continue
                    repeat = 1
                    if statement[index + 1:index + 2] == ["DO"] and statement[index + 3:index + 4] == ["BY"]:
                        repeat = int(statement[index + 2]) * int(statement[index + 4])
                    references += repeat
                    for layer, cuts in vias[word].items():
                        counts[layer] += cuts * repeat
            statement = []
    return counts, references


def generated_via_cuts(statement):
    """Cuts of a DEF via, from its rule's rows and columns or its rectangles."""
    cuts = {}
    if "LAYERS" in statement:
        layer = statement[statement.index("LAYERS") + 2]
        rows, columns = 1, 1
        if "ROWCOL" in statement:
            at = statement.index("ROWCOL")
            rows, columns = int(statement[at + 1]), int(statement[at + 2])
        cuts[layer] = rows * columns
    for index, word in enumerate(statement[:-1]):
        if word in {"RECT", "POLYGON"} and statement[index + 1] in CUT_LAYERS:
            cuts[statement[index + 1]] = cuts.get(statement[index + 1], 0) + 1
    return cuts


def check_vias(args, level, layers):
    import klayout.db as db

    lines = []
    routed = routed_of(args, level)
    expected, references = def_via_counts(routed, lef_via_cuts(args.tech_lef))

    layout = db.Layout()
    layout.read(str(layout_of(args, level)))
    top = layout.cell(f"ssv_{level}")
    if top is None:
        raise Unable(f"{layout_of(args, level)} has no cell ssv_{level}")

    # Cuts inside the standard cells, SRAMs and the head are not the
    # level's own routing, so the masters of the DEF's components are left out.
    masters = set()
    with open(routed) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    skipped = [layout.cell(name).cell_index() for name in masters if layout.cell(name) is not None]

    # Cuts are counted after merging, since the stream merges cells of the
    # same name from the head's layout into the top's, and the top's via
    # cells then hold each cut twice.
    verdict = OK
    duplicates = 0
    lines.append(f"  {references} via references in {routed}")
    lines.append(f"  {'layer':<8} {'DEF cuts':>10} {'GDS cuts':>10} {'difference':>11}")
    for layer in CUT_LAYERS:
        index = layout.find_layer(*layers["cut"][layer])
        found = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(skipped)
            cuts = db.Region(shapes)
            found = cuts.merged().count()
            duplicates += cuts.count() - found
        if expected[layer] == 0 and layer not in REQUIRED_CUTS:
            lines.append(f"  {layer:<8} {0:>10} {found:>10} {'unused':>11}")
            continue
        if expected[layer] == 0:
            lines.append(f"  {layer:<8} {0:>10} {found:>10}  FAIL (the DEF has no {layer})")
            verdict = FAIL
            continue
        difference = 100.0 * (found - expected[layer]) / expected[layer]
        mark = "" if abs(difference) <= args.via_tolerance else f"  FAIL (over {args.via_tolerance:g}%)"
        lines.append(f"  {layer:<8} {expected[layer]:>10} {found:>10} {difference:>10.2f}%{mark}")
        if mark:
            verdict = FAIL
    if duplicates:
        lines.append(f"  note: {duplicates} cut shapes lie exactly on another one and were counted once")
    return verdict, lines


# Top timed with the head's views against flat timing

def level_of(pin):
    return "head" if HEAD_INSTANCE.match(pin) else "top"


def signoff_slacks(path):
    """Worst slack at each endpoint, with its startpoint, for setup (max) and hold (min)."""
    found = {"max": {}, "min": {}}
    for line in need(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) != 7:
            continue
        side, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
        if endpoint not in found[side] or slack < found[side][endpoint][0]:
            found[side][endpoint] = (slack, startpoint)
    if not found["max"] or not found["min"]:
        raise Unable(f"{path}: no endpoint slacks")
    return found


def json_checks(path):
    text = need(path).read_text()
    start = text.find("{")
    return json.loads(text[start:]).get("checks", []) if start >= 0 else []


def flat_slacks(folder):
    """Loads across a head pin and the listed worst paths of one flat session."""
    need(folder / "summary.txt")
    if "done 1" not in (folder / "summary.txt").read_text().splitlines():
        raise Unable(f"{folder}: the session did not finish")
    across = {"max": {}, "min": {}}
    with open(need(folder / "boundary.tsv")) as table:
        next(table)
        for line in table:
            pin, setup, hold = line.rstrip("\n").split("\t")
            for side, text in [("max", setup), ("min", hold)]:
                try:
                    value = float(text)
                except ValueError:
                    continue
                if abs(value) < 1e6:
                    across[side][pin] = value
    listed = {"max": {}, "min": {}}
    for side in ["max", "min"]:
        for check in json_checks(folder / f"paths_{side}.json"):
            pins = [step["pin"] for step in check.get("source_path", [])]
            if any(level_of(pin) == "head" for pin in pins):
                continue
            slack = check["slack"] * 1e9
            endpoint = check["endpoint"]
            if endpoint not in listed[side] or slack < listed[side][endpoint][0]:
                listed[side][endpoint] = (slack, check["startpoint"])
    return across, listed


def flat_inputs(report):
    """The netlists and parasitics named in the head of the flat timing report."""
    named = {}
    for line in need(report).read_text().splitlines():
        match = re.match(r"^(top netlist|head netlist|top SPEF|head SPEF)\s+(\S+)", line)
        if match:
            named[match.group(1)] = match.group(2)
    return named


def stale_signoff(args):
    """Inputs of the sign-off run that have changed since it ran."""
    import hashlib

    report = json.loads(need(args.signoff / "report.json").read_text())
    changed = []
    for name, digest in report.get("inputs", {}).items():
        if not name.startswith("build/"):
            continue
        path = args.build / name.removeprefix("build/")
        if not path.is_file():
            changed.append(f"{path} is gone")
            continue
        hasher = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 22), b""):
                hasher.update(block)
        if hasher.hexdigest() != digest:
            changed.append(f"{path} changed")
    return report, changed


def check_timing(args):
    lines = []
    report, changed = stale_signoff(args)
    if changed:
        raise Unable("the top's sign-off ran on other files: " + "; ".join(changed[:5]))

    # Flat timing must read the corner's parasitics as sign-off does, since
    # at nominal the routed top's func setup came out 0.40 ns better
    # (run top-17).
    named = flat_inputs(args.flat_report)
    for key in ["top netlist", "head netlist", "top SPEF", "head SPEF"]:
        if key not in named:
            raise Unable(f"{args.flat_report} names no {key}")
    for key in ["top SPEF", "head SPEF"]:
        if "{corner}" not in named[key] and "{kit_corner}" not in named[key]:
            raise Unable(f"flat timing read {named[key]} at every corner, not each corner's parasitics")

    # The margin is 0.1 ns for setup and hold. A head view that is further
    # off than twice the 50 ps hold uncertainty could pass a hold path at the
    # top that flat timing fails by the whole uncertainty.
    verdict = OK
    lines.append(f"  margin {args.margin:g} ns; 'across' is every path through a head pin, 'top' the worst paths")
    lines.append("  that flat timing lists without a head pin, taken at the same endpoints in both")
    lines.append(f"  {'mode':<8} {'corner':<6} {'check':<6} {'part':<7} {'sign-off':>9} {'flat':>9} {'difference':>10}  flat's worst path")
    for mode in MODES:
        for corner, kit_corner in KIT_CORNERS.items():
            folder = args.flat_work / f"flat_{mode}_{corner}"
            for key in ["top netlist", "head netlist", "top SPEF", "head SPEF"]:
                path = Path(named[key].replace("{corner}", corner).replace("{kit_corner}", kit_corner))
                if not path.is_absolute():
                    path = ROOT / path
                if need(path).stat().st_mtime > need(folder / "summary.txt").stat().st_mtime:
                    raise Unable(f"{path} is newer than the flat session {folder}")
            signoff = signoff_slacks(args.signoff / "timing" / mode / kit_corner / "sta.tsv")
            across, listed = flat_slacks(folder)

            for side, label in [("max", "setup"), ("min", "hold")]:
                figure = report.get("figures", {}).get(f"{label}_slack_{mode}_{kit_corner}_ns")
                worst = min(slack for slack, _ in signoff[side].values())
                if figure is None or not math.isclose(figure, worst, abs_tol=1e-5):
                    raise Unable(f"sign-off's {label} figure for {mode} at {kit_corner} is {figure}, "
                                 f"its endpoints give {worst:.6f}")

                # Sign-off names only each endpoint's worst path, so a path out of a
                # head is seen where no path inside the top is worse at its endpoint.
                crossing = [(slack, endpoint, startpoint) for endpoint, (slack, startpoint) in signoff[side].items()
                            if level_of(endpoint) == "head" or level_of(startpoint) == "head"]
                if not crossing or not across[side]:
                    raise Unable(f"no path across a head pin for {label} in {mode} at {corner}")
                signoff_across = min(crossing)
                flat_pin = min(across[side], key=across[side].get)
                parts = [("across", signoff_across[0], across[side][flat_pin], flat_pin)]

                shared = [(listed[side][endpoint][0], signoff[side][endpoint][0], endpoint)
                          for endpoint in listed[side] if endpoint in signoff[side]]
                if not shared:
                    raise Unable(f"no top endpoint of flat {label} in {mode} at {corner} is in sign-off's list")
                flat_top = min(shared)
                parts.append(("top", min(value for _, value, _ in shared), flat_top[0],
                              f"{listed[side][flat_top[2]][1]} -> {flat_top[2]}"))

                for part, signed, flat, where in parts:
                    difference = flat - signed
                    mark = ""
                    if abs(difference) > args.margin:
                        mark = "  FAIL"
                        verdict = FAIL
                    lines.append(f"  {mode:<8} {corner:<6} {label:<6} {part:<7} {signed:>9.3f} {flat:>9.3f}"
                                 f" {difference:>+10.3f}{mark}  {where}")
    return verdict, lines


def main():
    args = arguments()
    lines = ["Hand-off views: LEF against GDS, vias of the GDS against the DEF, and the top timed with",
             "the head's views against flat timing", ""]
    verdicts = []

    def run(title, function, *parameters):
        try:
            verdict, found = function(*parameters)
        except Unable as reason:
            verdict, found = CANNOT, [f"  cannot run: {reason}"]
        except (ImportError, OSError, ValueError, KeyError, IndexError) as error:
            verdict, found = CANNOT, [f"  cannot run: {type(error).__name__}: {error}"]
        lines.append(f"{title}: {WORDS[verdict]}")
        lines.extend(found)
        lines.append("")
        verdicts.append(verdict)
        print(f"check_views: {title}: {WORDS[verdict]}", flush=True)

    layers = None
    if "pins" in args.checks or "vias" in args.checks:
        try:
            layers = read_layer_map(args.layer_map)
        except Unable as reason:
            lines.append(f"layer map: cannot run: {reason}")
            verdicts.append(CANNOT)
    if layers:
        for level in args.levels:
            if "pins" in args.checks:
                run(f"ssv_{level} LEF pins and outline against the GDS", check_pins, args, level, layers)
            if "vias" in args.checks:
                run(f"ssv_{level} GDS vias against the DEF", check_vias, args, level, layers)
    if "timing" in args.checks:
        run("ssv_top with the head's views against flat timing", check_timing, args)

    verdict = CANNOT if CANNOT in verdicts else max(verdicts, default=CANNOT)
    lines.append(f"verdict: {WORDS[verdict]}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print(f"check_views: {args.report}: {WORDS[verdict]}", flush=True)
    return verdict


if __name__ == "__main__":
    sys.exit(main())
