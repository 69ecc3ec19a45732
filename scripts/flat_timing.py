#!/usr/bin/env python3
"""Flat timing of the top with its four heads, shift stagger and clock-tree slew."""
import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["slow", "fast"]
CHECKS = ["timing", "stagger", "clock_slew"]

PLATFORM_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib"
SRAM_LIB = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LIBERTY = {
    "slow": [f"{PLATFORM_LIB}/sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM_LIB}/{SRAM}_slow_1p08V_125C.lib"],
    "fast": [f"{PLATFORM_LIB}/sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM_LIB}/{SRAM}_fast_1p32V_m55C.lib"],
}

# Shift domains in launch order and the clock that each runs on in shift
DOMAINS = ["head0", "head1", "top", "head2", "head3"]
DOMAIN_CLOCKS = {domain: f"shift_{domain}" for domain in DOMAINS}
STAGGER_MIN_NS = 2.0
STEP_FAST_NS = 2.5

OK, FAIL, CANNOT = 0, 1, 2
HERE = Path(__file__).resolve().parent
ROOT = HERE.parent


PATH_OPTIONS = ["top_netlist", "head_netlist", "top_spef", "head_spef", "sdc_top", "sdc_head", "work", "reports"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/top/final.v")
    parser.add_argument("--head-netlist", default="build/head/final.v")
    parser.add_argument("--top-spef", default="build/top/final.spef",
                        help="may hold {corner} (slow, fast) or {kit_corner} (slow_1p08V_125C, fast_1p32V_m40C)")
    parser.add_argument("--head-spef", default="build/head/final.spef")
    parser.add_argument("--no-spef", action="store_true",
                        help="development only: time the netlists without parasitics")
    parser.add_argument("--checks", nargs="+", choices=CHECKS, default=CHECKS)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--levels", nargs="+", choices=["flat", "head"], default=["flat", "head"],
                        help="clock slew is read flat and on the head alone")
    parser.add_argument("--sdc-top", default="constraints/ssv_top/{mode}.sdc")
    parser.add_argument("--sdc-head", default="constraints/ssv_head/{mode}.sdc")
    parser.add_argument("--limits", nargs="+", default=["signoff/ssv_top.limits.toml", "signoff/ssv_head.limits.toml"])
    parser.add_argument("--max-unannotated", type=int, default=10,
                        help="loaded nets without parasitics that are tolerated in one session")
    parser.add_argument("--stagger-min-ns", type=float, default=STAGGER_MIN_NS)
    parser.add_argument("--work", default="build/checks/timing")
    parser.add_argument("--reports", default="build/checks")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one sta session")
    parser.add_argument("--reuse", action="store_true",
                        help="report from the sessions of an earlier run without running sta")
    args = parser.parse_args()

    # Paths are given from where the script is called, and used from the root
    for name in PATH_OPTIONS:
        value = getattr(args, name)
        if not value.startswith(("$", "/")):
            setattr(args, name, os.path.relpath(Path.cwd() / value, ROOT))
    args.limits = [os.path.relpath(Path.cwd() / path, ROOT) for path in args.limits]
    return args


# Corners as the kit's Liberty files name them
KIT_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def expand(path, corner):
    path = path.replace("{corner}", corner).replace("{kit_corner}", KIT_CORNERS[corner])
    return os.path.expandvars(path)


class Session:
    """One sta run of flat_timing.tcl and what it wrote."""

    def __init__(self, args, level, mode, corner):
        self.level, self.mode, self.corner = level, mode, corner
        self.name = f"{level}_{mode}_{corner}"
        self.folder = Path(args.work) / self.name
        self.checks = [check for check in args.checks if self.wanted(check)]
        sdc = args.sdc_top if level == "flat" else args.sdc_head
        self.inputs = {
            "TIMING_LIBERTY": [expand(path, corner) for path in LIBERTY[corner]],
            "TIMING_HEAD_NETLIST": [args.head_netlist],
            "TIMING_SDC": [sdc.format(mode=mode)],
        }
        if level == "flat":
            self.inputs["TIMING_TOP_NETLIST"] = [args.top_netlist]
        if not args.no_spef:
            self.inputs["TIMING_HEAD_SPEF"] = [expand(args.head_spef, corner)]
            if level == "flat":
                self.inputs["TIMING_TOP_SPEF"] = [expand(args.top_spef, corner)]
        self.problems = []
        self.summary = {}
        self.seconds = 0.0

    def wanted(self, check):
        if check == "timing":
            return self.level == "flat"
        if check == "stagger":
            return self.level == "flat" and self.mode == "shift"
        return True

    def run(self, args):
        missing = [path for paths in self.inputs.values() for path in paths if not Path(path).is_file()]
        if missing:
            self.problems += [f"missing {path}" for path in missing]
            return
        environment = dict(os.environ)
        for key in ["TIMING_TOP_NETLIST", "TIMING_TOP_SPEF", "TIMING_HEAD_SPEF"]:
            environment[key] = ""
        environment.update({key: " ".join(paths) for key, paths in self.inputs.items()})
        environment.update({"TIMING_LEVEL": self.level, "TIMING_CHECKS": " ".join(self.checks),
                            "TIMING_OUT": str(self.folder)})
        self.folder.mkdir(parents=True, exist_ok=True)
        for stale in self.folder.iterdir():
            stale.unlink()
        command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                   str(HERE / "flat_timing.tcl")]
        start = time.time()
        print(f"flat_timing: {self.name} ({', '.join(self.checks)})", flush=True)
        try:
            with open(self.folder / "sta.log", "w") as log:
                result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
            if result.returncode:
                self.problems.append(f"sta exited with {result.returncode} (see {self.folder}/sta.log)")
        except subprocess.TimeoutExpired:
            self.problems.append(f"sta ran past {args.timeout} s")
        except OSError as error:
            self.problems.append(f"sta did not start: {error}")
        self.seconds = time.time() - start

    def read(self, args):
        path = self.folder / "summary.txt"
        if not path.is_file():
            self.problems.append(f"no {path}")
            return
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            self.summary.setdefault(key, []).append(value)
        if "done" not in self.summary:
            self.problems.append(f"session stopped early (see {self.folder}/sta.log)")
        unlinked = int(self.value("unlinked", -1))
        if unlinked:
            cells = "; ".join(self.summary.get("unlinked_cell", []))
            self.problems.append(f"{unlinked} cells without Liberty: {cells}")
        unannotated = int(self.value("unannotated", -1))
        if not args.no_spef and unannotated > args.max_unannotated:
            drivers = ", ".join(self.summary.get("unannotated_driver", [])[:5])
            self.problems.append(f"{unannotated} loaded nets without parasitics "
                                 f"(at most {args.max_unannotated}): {drivers}")
        if args.no_spef and self.value("parasitics") != "none":
            self.problems.append("parasitics were read in a run without SPEF")

    def value(self, key, default=None):
        values = self.summary.get(key)
        return values[0] if values else default

    def file(self, name):
        return self.folder / name


def number(text):
    text = text.strip()
    if text.upper() in {"INF", "-INF", "+INF"}:
        return None
    return float(text)


def last_number(path):
    """The figure at the end of a report_worst_slack or report_tns line."""
    for line in reversed(Path(path).read_text().splitlines()):
        match = re.match(r"^(?:worst slack|tns) (?:max|min) (\S+)$", line.strip())
        if match:
            return number(match.group(1))
    raise ValueError(f"no figure in {path}")


def json_checks(path):
    text = Path(path).read_text()
    start = text.find("{")
    if start < 0:
        return []
    return json.loads(text[start:]).get("checks", [])


def read_boundary(path):
    """Setup and hold slacks of the loads across a head boundary."""
    slacks = {"max": [], "min": []}
    with open(path) as table:
        next(table)
        for line in table:
            _, setup, hold = line.rstrip("\n").split("\t")
            for side, text in [("max", setup), ("min", hold)]:
                try:
                    value = float(text)
                except ValueError:
                    continue
                if abs(value) < 1e6:
                    slacks[side].append(value)
    return slacks


def level_of(pin, heads):
    first = pin.split("/", 1)[0]
    return first if "/" in pin and first in heads else "top"


def crossing(check, heads):
    levels = []
    for step in check.get("source_path", []):
        level = level_of(step["pin"], heads)
        if level not in levels:
            levels.append(level)
    return levels if len(levels) > 1 else []


def path_line(check, heads):
    slack = check["slack"] * 1e9
    levels = crossing(check, heads)
    across = f"  [{' > '.join(levels)}]" if levels else ""
    group = check.get("path_group", "")
    return f"{slack:9.3f}  {group:<12} {check['startpoint']} -> {check['endpoint']}{across}"


def header(title, args):
    lines = [title, ""]
    if args.no_spef:
        lines += ["DEVELOPMENT RUN WITHOUT PARASITICS: wire delays are left out, so these figures are no",
                  "sign-off result.", ""]
    lines.append(f"top netlist   {args.top_netlist}")
    lines.append(f"head netlist  {args.head_netlist}")
    if not args.no_spef:
        lines.append(f"top SPEF      {args.top_spef}")
        lines.append(f"head SPEF     {args.head_spef} (read under each head instance)")
    lines.append("")
    return lines


def finish(lines, verdict, path):
    word = {OK: "PASS", FAIL: "FAIL", CANNOT: "CANNOT RUN"}[verdict]
    lines += ["", f"verdict: {word}"]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"flat_timing: {path}: {word}", flush=True)
    return verdict


def session_problems(sessions):
    grouped = {}
    for session in sessions:
        for problem in session.problems:
            grouped.setdefault(problem, []).append(session.name)
    lines = []
    for problem, names in grouped.items():
        where = names[0] if len(names) == 1 else f"{len(names)} sessions"
        lines.append(f"{problem} ({where})")
    return lines


def cannot_run(lines, problems, path):
    return finish(lines + ["Sessions that could not run:"] + [f"  {line}" for line in problems], CANNOT, path)


def report_timing(args, sessions):
    lines = header("Flat timing: ssv_top with four ssv_head instances", args)
    lines += [
        "Every mode is timed with the top's own constraints, read from the project's root, with the",
        "clocks propagated and the 5% derates of the constraints (early 0.95, late 1.05 on cells and",
        "nets). Uncertainty comes from the constraints (0.26 ns setup, 0.05 ns hold). The port budgets",
        "count from the register nearest the mean clock arrival of the top's own registers, as in the",
        "top's sign-off, where the heads are macros.",
        "",
    ]
    problems = session_problems(sessions)
    if problems:
        return cannot_run(lines, problems, Path(args.reports) / "flat_timing.rpt")

    verdict = OK
    lines += [f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}"
              f" {'across WNS':>11} {'across hold':>12}"]
    details = []
    for session in sessions:
        heads = session.value("heads", "").split(",")
        figures = {}
        across = read_boundary(session.file("boundary.tsv"))
        for side in ["max", "min"]:
            figures[f"wns_{side}"] = last_number(session.file(f"worst_{side}.txt"))
            figures[f"tns_{side}"] = last_number(session.file(f"tns_{side}.txt"))
            figures[f"across_{side}"] = min(across[side], default=None)
            paths = json_checks(session.file(f"paths_{side}.json"))
            figures[f"paths_{side}"] = sorted(paths, key=lambda check: check["slack"])
            boundary = []
            for path in sorted(session.folder.glob(f"boundary_{side}_*.json")):
                boundary += json_checks(path)
            figures[f"boundary_{side}"] = sorted(boundary, key=lambda check: check["slack"])

        def show(value, width):
            return f"{'-':>{width}}" if value is None else f"{value:>{width}.3f}"

        lines.append(f"{session.mode:<8} {session.corner:<6} {show(figures['wns_max'], 10)} {show(figures['tns_max'], 11)}"
                     f" {show(figures['wns_min'], 10)} {show(figures['tns_min'], 11)}"
                     f" {show(figures['across_max'], 11)} {show(figures['across_min'], 12)}")
        for key in ["wns_max", "wns_min", "across_max", "across_min"]:
            if figures[key] is not None and figures[key] < 0:
                verdict = max(verdict, FAIL)

        details.append(f"{session.mode} at {session.corner}:")
        for side, label in [("max", "setup"), ("min", "hold")]:
            details += [f"  {label:<13}{path_line(check, heads)}" for check in figures[f"paths_{side}"][:2]]
            details += [f"  {label + ' across':<13}{path_line(check, heads)}" for check in figures[f"boundary_{side}"][:1]]
        for reference in session.summary.get("port_reference", []):
            clock, pin, at, mean = (reference.split(" ") + ["", ""])[:4]
            if level_of(pin, heads) != "top":
                verdict = max(verdict, CANNOT)
                details.append(f"  {clock} budgets count from {pin}, inside a head, so the cut to the top's own registers failed")
            elif at and mean:
                offset = float(at) - float(mean)
                details.append(f"  {clock} budgets count from {pin}, {offset:+.3f} ns from the mean of the top's own registers")
    lines += ["", "Slacks in ns. 'across' is the worst slack at a load on the far side of a net that passes a pin",
              "of a head instance. The levels that a path runs through are given in brackets.", ""]
    lines += details
    lines += ["", f"Full paths: {args.work}/flat_MODE_CORNER/paths_*.rpt and *.json."]
    seconds = sum(session.seconds for session in sessions)
    if seconds:
        lines.append(f"Run time {seconds / 60:.1f} min for {len(sessions)} sessions.")
    return finish(lines, verdict, Path(args.reports) / "flat_timing.rpt")


def read_arrivals(path):
    rows = []
    with open(path) as table:
        next(table)
        for line in table:
            pin, clock, early, late = line.rstrip("\n").split("\t")
            rows.append((pin, clock, None if early == "-" else float(early), None if late == "-" else float(late)))
    return rows


def common_pessimism(path):
    """For each pair of domain clocks, late minus early at the last pin common to their paths."""
    traces = {}
    with open(path) as table:
        next(table)
        for line in table:
            clock, depth, pin, early, late = line.rstrip("\n").split("\t")
            traces.setdefault(clock, {})[pin] = (int(depth), float(late) - float(early))
    pessimism = {}
    for first, one in traces.items():
        for second, two in traces.items():
            common = [one[pin] for pin in one if pin in two]
            if common:
                pessimism[first, second] = max(common)[1]
    return pessimism


def report_stagger(args, sessions):
    lines = header("Shift stagger at the flops and latches, flat, in shift mode", args)
    lines += [
        "Each register's launch edge is the rising edge of its domain's copy of tck as it arrives at",
        "its clock pin, early and late with the 5% derates. A register belongs to the domain whose",
        "copy clocks it, so the heads' reset synchronizers in the top count with that head, as do the",
        "lockup latches that end the head's chains. A domain's window runs from its earliest to its latest",
        f"arrival. Every two domains must be at least {args.stagger_min_ns} ns apart, in the order {', '.join(DOMAINS)}.",
        "The copies run through one delay chain, so the derates on the part of the chain that two",
        "domains have in common are given back, as the timer does for a path between registers.",
        "",
    ]
    problems = session_problems(sessions)
    if problems:
        return cannot_run(lines, problems, Path(args.reports) / "stagger.rpt")

    verdict = OK
    for session in sessions:
        heads = session.value("heads", "").split(",")
        rows = read_arrivals(session.file("arrivals.tsv"))
        windows = {}
        counts = {}
        strays = []
        unclocked = []
        for pin, clock, early, late in rows:
            level = level_of(pin, heads)
            if early is None:
                unclocked.append(pin)
                continue
            # Heads are instances u_head0 to u_head3 of domains head0 to head3
            if level != "top" and clock != DOMAIN_CLOCKS.get(level.removeprefix("u_"), ""):
                strays.append(f"{pin} on {clock}")
                continue
            counts[clock] = counts.get(clock, 0) + 1
            low, high = windows.get(clock, (early, late))
            windows[clock] = (min(low, early), max(high, late))

        lines.append(f"{session.corner} corner:")
        lines.append(f"  {'domain':<8} {'clock':<12} {'registers':>9} {'earliest':>9} {'latest':>9}")
        for domain in DOMAINS:
            clock = DOMAIN_CLOCKS[domain]
            if clock not in windows:
                lines.append(f"  {domain:<8} {clock:<12} no registers")
                verdict = max(verdict, FAIL)
                continue
            low, high = windows[clock]
            lines.append(f"  {domain:<8} {clock:<12} {counts[clock]:>9} {low:>9.3f} {high:>9.3f}")
        others = sorted(clock for clock in windows if clock not in DOMAIN_CLOCKS.values())
        for clock in others:
            low, high = windows[clock]
            lines.append(f"  {'(other)':<8} {clock:<12} {counts[clock]:>9} {low:>9.3f} {high:>9.3f}")

        common = common_pessimism(session.file("clock_traces.tsv"))
        lines.append("  gaps between domains, the later one's earliest minus the earlier one's latest, ns:")
        present = [domain for domain in DOMAINS if DOMAIN_CLOCKS[domain] in windows]
        for index, first in enumerate(present):
            for second in present[index + 1:]:
                credit = common.get((DOMAIN_CLOCKS[first], DOMAIN_CLOCKS[second]), 0.0)
                gap = windows[DOMAIN_CLOCKS[second]][0] - windows[DOMAIN_CLOCKS[first]][1] + credit
                mark = "" if gap >= args.stagger_min_ns else f"  FAIL (under {args.stagger_min_ns} ns)"
                if DOMAINS.index(second) == DOMAINS.index(first) + 1 or mark:
                    lines.append(f"    {first:>5} -> {second:<5} {gap:8.3f}{mark}")
                if mark:
                    verdict = max(verdict, FAIL)
        credits = [common.get((DOMAIN_CLOCKS[one], DOMAIN_CLOCKS[two]), 0.0) for one, two in zip(DOMAINS, DOMAINS[1:])]
        lines.append("  common path pessimism given back for each step, ns: " + " ".join(f"{value:.3f}" for value in credits))

        sources = read_arrivals(session.file("clock_sources.tsv"))
        copies = {clock: (early, late) for _, clock, early, late in sources if early is not None}
        steps = []
        for first, second in zip(DOMAINS, DOMAINS[1:]):
            one, two = copies.get(DOMAIN_CLOCKS[first]), copies.get(DOMAIN_CLOCKS[second])
            if one and two:
                credit = common.get((DOMAIN_CLOCKS[first], DOMAIN_CLOCKS[second]), 0.0)
                steps.append(f"{two[0] - one[1] + credit:.3f}")
        if steps:
            note = f" (the specification plans at least {STEP_FAST_NS} ns at fast)" if session.corner == "fast" else ""
            lines.append(f"  steps between the copies at their selectors, ns: {' '.join(steps)}{note}")
        if strays:
            verdict = max(verdict, FAIL)
            lines.append(f"  {len(strays)} head registers off their head's domain, for example:")
            lines += [f"    {stray}" for stray in strays[:5]]
        if unclocked:
            verdict = max(verdict, FAIL)
            lines.append(f"  {len(unclocked)} registers without a clock in shift, for example:")
            lines += [f"    {pin}" for pin in unclocked[:5]]
        lines.append("")
    lines.append(f"Arrivals of every register: {args.work}/flat_shift_CORNER/arrivals.tsv")
    return finish(lines, verdict, Path(args.reports) / "stagger.rpt")


def slew_limits(args):
    found = []
    for path in args.limits:
        if Path(path).is_file():
            limits = tomllib.loads(Path(path).read_text())
            value = limits.get("timing", {}).get("max_slew_ns")
            if value is not None:
                found.append((path, float(value)))
    return found


def clock_path_limits(sdc):
    """set_max_transition -clock_path values in a mode's file and its level's constraint folder."""
    found = []
    files = sorted(set([Path(sdc)] + list(Path(sdc).parent.glob("*.sdc")) +
                       list((Path("constraints") / Path(sdc).parent.name).glob("*.sdc"))))
    for path in files:
        if not path.is_file():
            continue
        for line in path.read_text().splitlines():
            words = line.split()
            if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
                continue
            for word in words[1:]:
                try:
                    found.append((str(path), float(word)))
                    break
                except ValueError:
                    continue
    return found


def read_slews(path):
    """Pin, limit, slew and slack rows of report_check_types -max_slew."""
    rows = []
    if not Path(path).is_file():
        return rows
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$", line.strip())
        if match:
            rows.append((match.group(1), float(match.group(2)), float(match.group(3)), float(match.group(4))))
    return rows


def report_clock_slew(args, sessions):
    lines = header("Clock-tree slew at every pin of the clock network", args)
    sdc_limits = {session.name: clock_path_limits(session.inputs["TIMING_SDC"][0]) for session in sessions}
    toml_limits = slew_limits(args)
    named = sorted({f"{path} {value:g} ns" for found in sdc_limits.values() for path, value in found})
    given = [f"{path} max_slew_ns {value}" for path, value in toml_limits]
    lines.append("Clock-path limits in the constraints: " + ("; ".join(named) or "none (no set_max_transition -clock_path)"))
    lines.append("Slew limits in the limits files: " + ("; ".join(given) or "none (no max_slew_ns)"))
    lines += [
        "Each pin is held to the limit that the timer checks, the Liberty max_transition of the pin or",
        "its library's default, tightened by a design-wide set_max_transition. The timer leaves out",
        "set_max_transition -clock_path, so the least such value in a level's constraint files and",
        "max_slew_ns of the limits files are applied here to every clock pin of that level.",
        "",
    ]
    problems = session_problems(sessions)
    if problems:
        return cannot_run(lines, problems, Path(args.reports) / "clock_slew.rpt")

    verdict = OK
    lines.append(f"{'level':<6} {'mode':<8} {'corner':<6} {'pins':>7} {'over':>6} {'worst slew':>10} {'its limit':>9}"
                 f" {'least slack':>11}  at")
    for session in sessions:
        rows = read_slews(session.file("clock_slew.txt"))
        ceiling = min([value for _, value in toml_limits + sdc_limits[session.name]], default=None)
        if ceiling is not None:
            rows = [(pin, min(limit, ceiling), slew, min(limit, ceiling) - slew) for pin, limit, slew, _ in rows]
        if not rows:
            lines.append(f"{session.level:<6} {session.mode:<8} {session.corner:<6} no pins read")
            verdict = CANNOT
            continue
        worst = max(rows, key=lambda row: row[2])
        tightest = min(rows, key=lambda row: row[3])
        over = sum(1 for row in rows if row[3] < 0)
        if over:
            verdict = max(verdict, FAIL)
        lines.append(f"{session.level:<6} {session.mode:<8} {session.corner:<6} {len(rows):>7} {over:>6} {worst[2]:>10.3f}"
                     f" {worst[1]:>9.3f} {tightest[3]:>11.3f}  {tightest[0]}")
    lines += ["", "Slews and limits in ns, the worst of rise and fall. 'pins' counts the clock-network pins with a",
              "limit, 'over' those over it, and the last column names the pin with the least slack.",
              f"Every pin: {args.work}/LEVEL_MODE_CORNER/clock_slew.txt"]
    return finish(lines, verdict, Path(args.reports) / "clock_slew.rpt")


def main():
    args = arguments()
    os.chdir(ROOT)
    if args.no_spef:
        print("flat_timing: development run without parasitics", flush=True)

    sessions = []
    for corner in args.corners:
        for mode in args.modes:
            for level in args.levels:
                session = Session(args, level, mode, corner)
                if session.checks:
                    sessions.append(session)

    for session in sessions:
        if not args.reuse:
            session.run(args)
        if not session.problems:
            session.read(args)

    verdicts = []
    reports = [("timing", report_timing, "flat_timing.rpt"), ("stagger", report_stagger, "stagger.rpt"),
               ("clock_slew", report_clock_slew, "clock_slew.rpt")]
    for check, report, name in reports:
        if check not in args.checks:
            continue
        try:
            verdicts.append(report(args, [session for session in sessions if check in session.checks]))
        except (OSError, ValueError, KeyError, IndexError) as error:
            lines = header(f"{check}: the sessions' output could not be read", args)
            lines.append(f"{type(error).__name__}: {error}")
            verdicts.append(finish(lines, CANNOT, Path(args.reports) / name))
    return CANNOT if CANNOT in verdicts else max(verdicts, default=OK)


if __name__ == "__main__":
    sys.exit(main())
