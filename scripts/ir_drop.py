#!/usr/bin/env python3
"""Static IR drop of both levels at 1.25 times the power of the functional peak and of scan shift."""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPLY_V = 1.2
SHIFT_PERIOD_NS = 50.0
HEADS = ["u_head0", "u_head1", "u_head2", "u_head3"]
LEVELS = {
    "head": {"design": "ssv_head", "clocks": ["clk"]},
    "top": {"design": "ssv_top", "clocks": ["core_clk", "reg_clk", "tck"]},
}
REGISTER = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(")
RTL_NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--head-odb", default="build/head/final.odb")
    parser.add_argument("--head-netlist", default="build/head/final.v")
    parser.add_argument("--head-spef", default="build/head/final.spef")
    parser.add_argument("--head-lib", default="build/head/views/ssv_head_typ.lib",
                        help="the head's Liberty at the typical corner, read by the top")
    parser.add_argument("--top-odb", default="build/top/final.odb")
    parser.add_argument("--top-netlist", default="build/top/final.v")
    parser.add_argument("--top-spef", default="build/top/final.spef")
    parser.add_argument("--no-spef", action="store_true",
                        help="development only: wire loads estimated from placement instead of the SPEF")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on each workload's power")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="limit on the drop of both levels together")
    parser.add_argument("--workloads", default="func,shift")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="development only: keep the counted workload activity of an earlier run")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--report", default="build/checks/ir_drop.rpt")
    parser.add_argument("--threads", type=int, default=4, help="at most 4")
    options = parser.parse_args()
    options.threads = max(1, min(4, options.threads))
    return options


def need(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} does not exist")
    return str(Path(path).resolve())


def run(argv, log, env=None, timeout=3600):
    started = time.time()
    with open(log, "w") as stream:
        try:
            done = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                  env={**os.environ, **(env or {})}, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(argv[0]).name} timed out after {timeout} s; see {log}")
    if done.returncode:
        raise CheckError(f"{Path(argv[0]).name} failed with exit code {done.returncode}; see {log}")
    return time.time() - started


def netlist_names(path, clocks):
    """RTL names of the netlist's registers (from name$_DFF_PN0_) and its input bits."""
    registers, inputs = [], []
    with open(path) as stream:
        for line in stream:
            match = REGISTER.match(line)
            if match and "$_" in match[2]:
                name = match[2].split("$_")[0]
                if RTL_NAME.match(name):
                    registers.append(name)
                continue
            declared = re.match(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if declared and declared[3] not in clocks:
                if declared[1] is None:
                    inputs.append(declared[3])
                else:
                    high, low = int(declared[1]), int(declared[2])
                    inputs += [f"{declared[3]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    return list(dict.fromkeys(registers)), inputs


# Cell models for the bench. The kit's Verilog uses UDPs and timing checks.
CELLS = """\
module sg13g2_dllrq_1 (output logic Q, input logic D, input logic GATE_N, input logic RESET_B);
  always_latch
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;
endmodule

module sg13g2_dlygate4sd3_1 (output logic X, input logic A);
  assign X = A;
endmodule

module sg13g2_and2_1 (output logic X, input logic A, input logic B);
  assign X = A & B;
endmodule

module sg13g2_mux2_2 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def probe_text(signals):
    """A second top that counts the toggles and high samples of every signal once per core cycle,
    from the first pixel on any tap until the taps have been idle for 2048 cycles, and the signal
    on each line of it."""
    words = (len(signals) + 63) // 64
    lines = ["// Generated by scripts/ir_drop.py", "module ir_probe;",
             f"  localparam int BITS = {len(signals)};", f"  localparam int WORDS = {words};",
             "  bit running = 1'b0;", "  int idle = 0;", "  int unsigned samples = 0;", "  realtime started;",
             "  bit [63:0] current [WORDS];", "  bit [63:0] previous [WORDS];",
             "  int unsigned toggles [WORDS * 64];", "  int unsigned high [WORDS * 64];",
             "  // Loops run to a variable, since Verilator unrolls a constant bound",
             "  int words = WORDS;",
             "",
             "  initial begin",
             "    wait (ssv_tb.dut.tap0_valid | ssv_tb.dut.tap1_valid | ssv_tb.dut.tap2_valid | ssv_tb.dut.tap3_valid);",
             "    started = $realtime;",
             "    running = 1'b1;",
             "  end",
             "",
             "  always @(negedge ssv_tb.dut.core_clk)",
             "    if (running) begin"]
    # A register bit name$_DFF of a packed array counts its bits as one
    # vector (name[100] of logic [2:0][63:0]), which a shift reads.
    places = {}
    for word in range(words):
        chunk = signals[word * 64:(word + 1) * 64]
        lines.append(f"      current[{word}] = {{")
        for name in reversed(chunk):
            vector = re.fullmatch(r"(.*)\[(\d+)\]", name)
            reference = f"ssv_tb.dut.{vector[1]} >> {vector[2]}" if vector else f"ssv_tb.dut.{name}"
            lines.append(f"        1'({reference}),")
            places[len(lines)] = name
        lines[-1] = lines[-1].rstrip(",")
        lines.append("      };")
    lines += ["      for (int w = 0; w < words; w++) begin",
              "        bit [63:0] changed;",
              "        changed = samples == 0 ? 64'd0 : current[w] ^ previous[w];",
              "        for (int b = 0; b < 64; b++) begin",
              "          toggles[w * 64 + b] += 32'(changed[b]);",
              "          high[w * 64 + b] += 32'(current[w][b]);",
              "        end",
              "        previous[w] = current[w];",
              "      end",
              "      samples++;",
              "      if (ssv_tb.dut.tap0_valid | ssv_tb.dut.tap1_valid | ssv_tb.dut.tap2_valid | ssv_tb.dut.tap3_valid)",
              "        idle = 0;",
              "      else",
              "        idle++;",
              "      if (idle == 2048) begin",
              "        int file;",
              "        string path;",
              "        void'($value$plusargs(\"ir_counts=%s\", path));",
              "        file = $fopen(path, \"w\");",
              "        $fwrite(file, \"%0.3f %0d\\n\", $realtime - started, samples);",
              "        for (int i = 0; i < BITS; i++)",
              "          $fwrite(file, \"%0d %0d\\n\", toggles[i], high[i]);",
              "        $fclose(file);",
              "        $display(\"IR_PROBE window %0.3f ns, %0d samples\", $realtime - started, samples);",
              "        $finish;",
              "      end",
              "    end",
              "endmodule", ""]
    return "\n".join(lines), places


def count_workload(folder, signals, threads):
    """Build the bench with the probe, run the workload and return {signal: (toggles, high)}, window, samples."""
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs/ssv_top.json").read_text())
    bench = design["bench"]
    (folder / "cells.sv").write_text("// Generated by scripts/ir_drop.py\n" + CELLS)
    platform = Path(os.environ["PLATFORM_DIR"])
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [platform / "verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    includes = sorted({str(Path(file).parent) for file in design["files"]})

    # A netlist name that the RTL lacks, or a bit of an unpacked array, stops
    # the build, so the probe is linted first and such names are dropped.
    argv = ["verilator", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
            "-Wwarn-SELRANGE", "--error-limit", "100000", "-DFUNCTIONAL", "-DUNIT_DELAY=",
            *(f"-I{path}" for path in includes), *map(str, models), str(folder / "cells.sv"),
            *design["files"], *bench["files"], str(folder / "ir_probe.sv")]
    kept = list(signals)
    for attempt in range(4):
        text, places = probe_text(kept)
        (folder / "ir_probe.sv").write_text(text)
        log = folder / "lint.log"
        with open(log, "w") as stream:
            subprocess.run([*argv, "--lint-only"], cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
        complaints = log.read_text(errors="replace")
        lines = {int(number) for number in
                 re.findall(r"^%(?:Error|Warning-SELRANGE)[^\n]*ir_probe\.sv:(\d+):", complaints, re.M)}
        if not lines:
            if re.search(r"^%Error", complaints, re.M):
                raise CheckError(f"the bench does not build; see {log}")
            break
        missing = {places[number] for number in lines if number in places}
        if not missing:
            raise CheckError(f"the probe does not build; see {log}")
        kept = [name for name in kept if name not in missing]
        print(f"ir_drop: {len(missing)} netlist names do not match the RTL")
    else:
        raise CheckError(f"the probe still has names that do not match the RTL; see {folder / 'lint.log'}")
    run([*argv, "--binary", "-j", str(threads), "--Mdir", str(folder / "obj"), "-o", "bench"],
        folder / "build.log", env={"MAKEFLAGS": f"-j{threads}"}, timeout=3600)

    counts = folder / "counts.txt"
    counts.unlink(missing_ok=True)
    log = folder / "workload.log"
    run([str(folder / "obj/bench"), "+test=workload", f"+period_ns={design['clocks'][0]['period_ns']}",
         f"+ir_counts={counts}"], log, timeout=1800)
    text = log.read_text(errors="replace")
    if "BENCH FAIL" in text or not counts.is_file():
        raise CheckError(f"the workload run failed or never reached its pixels; see {log}")
    with open(counts) as stream:
        window_ns, samples = stream.readline().split()
        rows = [line.split() for line in stream]
    if len(rows) != len(kept):
        raise CheckError(f"the probe wrote {len(rows)} counts for {len(kept)} signals")
    return {name: row for name, row in zip(kept, rows)}, float(window_ns), int(samples)


def tech_resistances(lef):
    text = re.sub(r"#.*", "", Path(lef).read_text())
    found = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        value = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)", body, re.M)
        if value and re.search(r"^\s*TYPE\s+(ROUTING|CUT)", body, re.M):
            found[name] = float(value[1])
    if not found:
        raise CheckError(f"no layer resistance in {lef}")
    return found


def openroad(script_env, log, threads):
    env = {name: " ".join(value) if isinstance(value, list) else str(value) for name, value in script_env.items()}
    return run(["openroad", "-exit", "-no_init", "-threads", str(threads), "scripts/ir_drop.tcl"], log, env=env)


def read_power(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path} holds no instance")
    return {row["instance"]: float(row["total_w"]) for row in rows}


def worst_drop(path, volts):
    """The worst drop at an instance pin, in volts, with the instance and its place."""
    worst = None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            drop = abs(float(row["Voltage"]) - volts)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise CheckError(f"{path} holds no instance voltage")
    return worst


def main():
    options = arguments()
    out = (ROOT / options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = ROOT / options.report
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    workloads = options.workloads.split(",")
    lines, failures, notes = [], [], []
    started = time.time()
    try:
        if "PLATFORM_DIR" not in os.environ:
            os.environ["PLATFORM_DIR"] = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
        platform = Path(os.environ["PLATFORM_DIR"])
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
        cell_lib = need(platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib", "standard-cell Liberty")
        sram_lib = need(kit / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", "SRAM Liberty")
        files = {level: {"odb": need(getattr(options, f"{level}_odb"), f"{level} database"),
                         "netlist": need(getattr(options, f"{level}_netlist"), f"{level} netlist"),
                         "spef": "" if options.no_spef else need(getattr(options, f"{level}_spef"), f"{level} SPEF")}
                 for level in LEVELS}
        head_lib = need(options.head_lib, "head Liberty")
        resistance = tech_resistances(platform / "lef/sg13g2_tech.lef")
        libraries = {"head": [cell_lib, sram_lib], "top": [cell_lib, sram_lib, head_lib]}
        if options.no_spef:
            notes.append("development run: wire loads estimated from placement, no SPEF read")

        # Workload activity, counted on the RTL at the netlists' register names
        names = {level: netlist_names(files[level]["netlist"], LEVELS[level]["clocks"]) for level in LEVELS}
        if "func" in workloads:
            table = out / "activity.txt"
            if not (options.reuse_activity and table.is_file()):
                signals = [f"{head}.{name}" for head in HEADS for group in names["head"] for name in group]
                signals += [name for group in names["top"] for name in group]
                counted, window_ns, samples = count_workload(out / "bench", signals, options.threads)
                with open(table, "w") as stream:
                    stream.write(f"{window_ns} {samples}\n")
                    for name, (toggles, high) in counted.items():
                        stream.write(f"{name} {toggles} {high}\n")
            with open(table) as stream:
                window_ns, samples = stream.readline().split()
            notes.append(f"functional peak: the bench's workload run on the RTL, counted from the first pixel "
                         f"to 2048 idle cycles after the last, {float(window_ns) / 1000:.1f} us ({samples} core cycles)")

        # Instance power of each level and workload at the typical corner
        power = {}
        for workload in workloads:
            for level in ("head", "top"):
                folder = out / f"{level}_{workload}"
                folder.mkdir(exist_ok=True)
                scopes = [(head, folder / f"{head}.power.tsv") for head in HEADS] \
                    if level == "head" and workload == "func" else [("-", folder / "power.tsv")]
                log = folder / "power.log"
                seconds = openroad({"IR_STEP": "power", "IR_ODB": files[level]["odb"], "IR_SPEF": files[level]["spef"],
                                    "IR_SDC": f"constraints/{LEVELS[level]['design']}/{workload}.sdc",
                                    "IR_LIBERTY": libraries[level], "IR_CLOCKS": LEVELS[level]["clocks"],
                                    "IR_WORKLOAD": workload, "IR_ACTIVITY": out / "activity.txt",
                                    "IR_SHIFT_PERIOD": SHIFT_PERIOD_NS,
                                    "IR_SCOPES": [str(item) for pair in scopes for item in pair]},
                                   log, options.threads)
                text = log.read_text(errors="replace")
                for scope, registers, total, inputs, ports in re.findall(
                        r"^IR matched (\S+) registers (\d+) (\d+) inputs (\d+) (\d+)", text, re.M):
                    where = level if scope == "-" else f"{level} {scope}"
                    notes.append(f"{where}: counted activity on {registers} of {total} registers and {inputs} of "
                                 f"{ports} inputs, propagated elsewhere")
                for registers, total in re.findall(r"^IR shifting registers (\d+) (\d+)", text, re.M):
                    notes.append(f"{level} shift: {registers} of {total} registers on chains shift")
                power[level, workload] = {scope: read_power(path) for scope, path in scopes}
                print(f"ir_drop: power of {level} {workload} in {seconds:.0f} s")

        # Drop of each level at the scaled power
        results = {}
        for workload in workloads:
            heads = power["head", workload]
            head_watts = {scope: sum(table.values()) for scope, table in heads.items()}
            busiest = max(head_watts, key=head_watts.get)
            top_table = dict(power["top", workload]["-"])
            for inst in HEADS:
                if inst not in top_table:
                    raise CheckError(f"the top has no instance {inst}")
                top_table[inst] = head_watts.get(inst, head_watts[busiest])
            top_own = sum(watts for inst, watts in top_table.items() if inst not in HEADS)
            lines.append(f"{workload}: head power {', '.join(f'{head_watts[h] * 1e3:.2f}' for h in sorted(head_watts))} mW, "
                         f"top's own {top_own * 1e3:.2f} mW, die {sum(top_table.values()) * 1e3:.2f} mW, "
                         f"analysed at {options.scale:g} times")
            for level, table in (("head", heads[busiest]), ("top", top_table)):
                folder = out / f"{level}_{workload}"
                grid_power = folder / "grid_power.tsv"
                with open(grid_power, "w") as stream:
                    stream.write("instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
                    for inst, watts in table.items():
                        stream.write(f"{inst}\t0\t0\t0\t{watts:.6e}\n")
                log = folder / "grid.log"
                seconds = openroad({"IR_STEP": "grid", "IR_LEVEL": level, "IR_ODB": files[level]["odb"],
                                    "IR_POWER": grid_power, "IR_SCALE": options.scale, "IR_SUPPLY": SUPPLY_V,
                                    "IR_OUT": folder,
                                    "IR_RESISTANCE": [str(item) for pair in resistance.items() for item in pair]},
                                   log, options.threads)
                text = log.read_text(errors="replace")
                if re.search(r"PSM-007[123]\]", text):
                    raise CheckError(f"the solver made up its own sources; see {log}")
                for net, volts in (("VDD", SUPPLY_V), ("VSS", 0.0)):
                    results[workload, level, net] = worst_drop(folder / f"{net}.voltage.csv", volts)
                print(f"ir_drop: grid of {level} {workload} in {seconds:.0f} s")
            if len(heads) > 1:
                notes.append(f"{workload}: the head is analysed at the power of {busiest}, the highest of the four")

        # Drop of both levels together against the limit
        limit_mv = options.limit_pct / 100 * SUPPLY_V * 1e3
        lines.append("")
        lines.append(f"{'workload':9} {'rail':5} {'top mV':>8} {'head mV':>8} {'sum mV':>8} {'sum %':>7} "
                     f"{'limit %':>8}  result")
        for workload in workloads:
            for net in ("VDD", "VSS"):
                top = results[workload, "top", net][0] * 1e3
                head = results[workload, "head", net][0] * 1e3
                total = top + head
                verdict = "pass" if total <= limit_mv else "FAIL"
                if total > limit_mv:
                    failures.append(f"{workload} {net}: {total:.2f} mV is over {limit_mv:.1f} mV")
                lines.append(f"{workload:9} {net:5} {top:8.2f} {head:8.2f} {total:8.2f} "
                             f"{100 * total / 1e3 / SUPPLY_V:7.3f} {options.limit_pct:8.2f}  {verdict}")
        lines.append("")
        for (workload, level, net), (drop, inst, x, y) in sorted(results.items()):
            lines.append(f"worst {workload} {level} {net}: {drop * 1e3:.3f} mV at {inst} ({x:.1f}, {y:.1f}) um")
        lines.append("")
        for level, share in (("top", 1.1), ("head", 0.5)):
            worst = max(drop for (_, where, _), (drop, *_) in results.items() if where == level)
            lines.append(f"{level} at 1x power: {100 * worst / options.scale / SUPPLY_V:.3f}% "
                         f"against its share of {share:g}% (information)")
    except KeyError as error:
        failures.append(f"cannot run: {error} is not set")
    except (CheckError, OSError, ValueError) as error:
        failures.append(f"cannot run: {error}")

    header = [f"Static IR drop of ssv_head and ssv_top at {options.scale:g} times workload power",
              f"Limit {options.limit_pct:g}% of {SUPPLY_V:g} V for both levels together. Typical corner "
              "(1.20 V, 25 C), as in the sign-off's ir check, with the kit's layer resistances.",
              "The head is fed at every TopMetal1 pin. The top is fed at the six TopMetal2 taps of each rail, "
              "and each head draws its own power through its pins, which the solver joins at the middle of each pin.",
              "The sum adds the worst drop anywhere in the top to the worst inside the head.",
              f"Inputs: {options.head_odb}, {options.top_odb}"
              + ("" if options.no_spef else f", {options.head_spef}, {options.top_spef}"), ""]
    text = "\n".join(header + lines + [""] + [f"note: {note}" for note in notes]
                     + [f"error: {failure}" for failure in failures]
                     + [f"run time {time.time() - started:.0f} s", "IR DROP " + ("FAIL" if failures else "PASS"), ""])
    report.write_text(text)
    print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
