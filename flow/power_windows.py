#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from itertools import product
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/mtf/base"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SCOPE = "power_trace/tb/dut"

# bench run and the figures that bound its window
RUNS = {
    "workload": ("load_start_ns", "load_end_ns"),
    "half_rate": ("half_start_ns", "half_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}
IDLE_LIMIT = 0.15
HALF_RATE_LIMIT = 0.60
MIN_ANNOTATED = 0.95

CORNERS = {
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}


class Failure(Exception):
    pass


def run_logged(command, log, cwd=ROOT, env=None, timeout=3600):
    with open(log, "w") as stream:
        stream.write(" ".join(str(word) for word in command) + "\n")
        stream.flush()
        result = subprocess.run([str(word) for word in command], cwd=cwd, env=env, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode, Path(log).read_text(errors="replace")


def liberty_files(corner, macros):
    cells, srams = CORNERS[corner]
    files = [KIT / f"sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib"]
    files += [KIT / f"sg13g2_sram/lib/{macro}_{srams}.lib" for macro in macros]
    for path in files:
        if not path.is_file():
            raise Failure(f"missing Liberty file {path}")
    return files


def cell_models(out, liberty):
    raw = out / "cells_liberty.v"
    code, text = run_logged(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {raw}"],
                            out / "cells.log")
    if code != 0 or not raw.is_file():
        raise Failure(f"yosys could not write the cell models, see {out / 'cells.log'}")

    # Only the cell pins are traced, because the internal state of the models
    # would double the trace and matches no pin in the power analysis.
    lines = []
    ports = set()
    inside = False
    tracing = True
    skip = False
    for line in raw.read_text().splitlines(keepends=True):
        words = line.strip()
        header = re.match(r"module\s+(\w+)\((.*)\);", words)
        if header:
            skip = header.group(1) == "sg13g2_slgcp_1"
            ports = {port.strip() for port in header.group(2).split(",") if port.strip()}
            inside = True
            tracing = True
        if skip:
            if words.startswith("endmodule"):
                skip = False
            continue
        if words.startswith("endmodule"):
            if not tracing:
                lines.append("  /* verilator tracing_on */\n")
            inside = False
            tracing = True
        elif inside and tracing and not header and words:
            declaration = re.match(r"(input|output|inout|wire|reg)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", words)
            if not (declaration and declaration.group(2) in ports):
                lines.append("  /* verilator tracing_off */\n")
                tracing = False
        lines.append(line)
    models = out / "cells.v"
    models.write_text("".join(lines))
    return models


def build(out, netlist, models, macros, bench=ROOT / "tb/mtf_tb.sv"):
    verilog = KIT / "sg13g2_sram/verilog"
    sources = [ROOT / "tests/power/power_trace.vlt", models, ROOT / "tests/power/sg13g2_slgcp_1.v",
               verilog / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               verilog / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    sources += [verilog / f"{macro}.v" for macro in macros]
    sources += [netlist, bench, ROOT / "tests/power/power_trace.sv"]
    for path in sources:
        if not path.is_file():
            raise Failure(f"missing simulation source {path}")

    objects = out / "obj"
    binary = objects / "power_trace"
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", "4",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--top-module", "power_trace", "-Mdir", objects, "-o", "power_trace", *sources]

    # an unchanged simulator is reused
    digest = hashlib.sha256(" ".join(str(word) for word in command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = objects / "sources.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"simulator up to date: {binary}")
        return binary

    start = time.time()
    code, _ = run_logged(command, out / "build.log", timeout=5400)
    if code != 0 or not binary.is_file():
        raise Failure(f"verilator build failed, see {out / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"simulator built in {time.time() - start:.0f} s: {binary}")
    return binary


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def simulate(binary, out, run, period_ns, activity):
    start = time.time()
    code, text = run_logged([binary, f"+test={run}", f"+period_ns={period_ns}"], out / f"{run}.log")
    found = figures(text)
    first, last = RUNS[run]
    if first not in found or last not in found:
        raise Failure(f"run {run} printed no {first} and {last} (exit {code}), see {out / f'{run}.log'}")
    passed = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"BENCH FAIL", text)
    if not passed:
        raise Failure(f"run {run} failed on the netlist, so its activity is not the workload's, see {out / f'{run}.log'}")
    window = (found[first], found[last])

    vcd = out / f"{run}.vcd"
    if activity:
        vcd = Path(activity)
    else:
        code, text = run_logged([binary, f"+test={run}", f"+trace_from_ns={window[0]:.0f}",
                                 f"+trace_to_ns={window[1]:.0f}", f"+trace_file={vcd}", f"+period_ns={period_ns}"],
                                out / f"{run}_trace.log")
        if not re.search(rf"^TRACE {window[0]:.0f} {window[1]:.0f}$", text, re.M) or not vcd.is_file():
            raise Failure(f"run {run} wrote no trace of its window, see {out / f'{run}_trace.log'}")
    return window, vcd, time.time() - start


def macro_instances(netlist):
    found = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)", netlist.read_text(), re.M)
    return {instance: macro for macro, instance in found}


def clock_energies(liberty, pin):
    # rising-edge energy of each internal_power group of a macro clock pin
    text = liberty.read_text()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r"voltage_unit\s*:\s*\"([\d.]+)V\"", text)
    farads = {"ff": 1e-15, "pf": 1e-12}
    unit = float(capacitance.group(1)) * farads[capacitance.group(2).lower()] * float(volts.group(1)) ** 2
    match = re.search(rf"\bpin\s*\(\s*{pin}\s*\)\s*\{{", text)
    if not match:
        raise Failure(f"{liberty} has no pin {pin}")
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    groups = re.findall(r"when\s*:\s*\"([^\"]*)\"\s*;\s*rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([\d.eE+-]+)",
                        text[match.end():end])
    return [(when, float(energy) * unit) for when, energy in groups]


def holds(condition, values):
    expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    try:
        return eval(expression, {"__builtins__": {}}, values)
    except (NameError, SyntaxError):
        raise Failure(f"cannot weigh the macro clock condition {condition}")


def scan_trace(vcd, macros):
    # Window, core clock edges and, for each macro port, the enables seen at
    # each rising edge of its clock. Values are taken as they stood before
    # the edge's time step, because the enables change in the same step.
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    unit = None
    scopes = []
    tracked = {}
    first = last = None
    stamps = 0
    value, since, pending = {}, {}, []
    high = Counter()
    edges = Counter()
    states = {}
    with open(vcd, "rb") as stream:
        for raw in stream:
            line = raw.strip()
            if not line:
                continue
            if first is None:
                words = line.decode(errors="replace").split()
                if words[0] == "$timescale":
                    if len(words) < 3:
                        words += next(stream).decode().split()
                    match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:]))
                    unit = int(match.group(1)) * scale[match.group(2)]
                elif words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var" and words[2] == "1":
                    path = "/".join(scopes)
                    if path == SCOPE and words[4] == "clk":
                        tracked.setdefault(words[3].encode(), []).append(("", "clk"))
                    elif path.startswith(SCOPE + "/") and path[len(SCOPE) + 1:] in macros and \
                            re.fullmatch(r"[AB]_(CLK|MEN|WEN|REN)", words[4]):
                        tracked.setdefault(words[3].encode(), []).append((path[len(SCOPE) + 1:], words[4]))
                if line[:1] == b"#":
                    first = last = int(line[1:])
                    stamps = 1
                    since = {key: first for keys in tracked.values() for key in keys}
                continue
            if line[:1] == b"#":
                for key, level in pending:
                    if value.get(key) != level:
                        if value.get(key):
                            high[key] += last - since[key]
                        since[key] = last
                        value[key] = level
                pending.clear()
                last = int(line[1:])
                stamps += 1
            elif line[:1] in b"01" and line[1:] in tracked:
                level = line[:1] == b"1"
                for key in tracked[line[1:]]:
                    pending.append((key, level))
                    if stamps > 1 and level and not value.get(key) and key[1] in ("clk", "A_CLK", "B_CLK"):
                        edges[key] += 1
                        port = key[1][0]
                        state = tuple(bool(value.get((key[0], f"{port}_{enable}"))) for enable in ("MEN", "WEN", "REN"))
                        states.setdefault(key, Counter())[state] += 1
    for key, level in pending:
        if value.get(key) != level:
            if value.get(key):
                high[key] += last - since[key]
            since[key] = last
            value[key] = level
    for key, level in value.items():
        if level:
            high[key] += last - since[key]
    if unit is None or first is None or ("", "clk") not in since:
        raise Failure(f"{vcd} has no timescale, no time or no {SCOPE}/clk")
    span = last - first
    duty = {key: high[key] / span for key in since} if span else {}
    return first * unit, last * unit, edges[("", "clk")], edges, states, duty


def macro_access(trace, macros, sram_libraries):
    # OpenSTA weighs the when-conditions of a macro clock pin by the duty of
    # each enable as if they were independent, but an enable is high only
    # with its access, which understates the access energy. The clock-pin
    # energy is counted here edge by edge as well, and the difference is
    # added to the total.
    first, last, _, edges, states, duty = trace
    seconds = (last - first) * 1e-9
    access = {}
    for (instance, pin), count in edges.items():
        if not instance:
            continue
        port = pin[0]
        energies = clock_energies(sram_libraries[macros[instance]], pin)
        counted = independent = 0.0
        for state in product([False, True], repeat=3):
            values = {f"{port}_{enable}": level for enable, level in zip(("MEN", "WEN", "REN"), state)}
            energy = sum(joules for when, joules in energies if holds(when, values))
            chance = 1.0
            for enable, level in zip(("MEN", "WEN", "REN"), state):
                high = duty.get((instance, f"{port}_{enable}"), 0.0)
                chance *= high if level else 1.0 - high
            counted += states[(instance, pin)][state] * energy
            independent += count * chance * energy
        entry = access.setdefault(instance, {"counted_mw": 0.0, "independent_mw": 0.0})
        entry["counted_mw"] += 1e3 * counted / seconds
        entry["independent_mw"] += 1e3 * independent / seconds
    return access


def check_trace(run, window, trace, period_ns, vcd):
    first, last, rises = trace[:3]
    if abs(first - window[0]) > 0.5 or abs(last - window[1]) > 0.5:
        raise Failure(f"{vcd} spans {first:.0f}..{last:.0f} ns, not the window {window[0]:.0f}..{window[1]:.0f} ns of run {run}")
    cycles = (window[1] - window[0]) / period_ns
    if abs(rises - cycles) > max(2, 0.01 * cycles):
        raise Failure(f"{vcd} has {rises} rising edges of clk in {cycles:.0f} cycles of run {run}: the clock is not running")
    return rises


def power(out, run, vcd, netlist, spef, libraries):
    env = dict(os.environ, POWER_LIBERTY=" ".join(str(path) for path in libraries), POWER_NETLIST=str(netlist),
               POWER_SDC=str(ROOT / "constraints/func.sdc"), POWER_SPEF=str(spef), POWER_SCOPE=SCOPE,
               POWER_VCD=str(vcd))
    code, text = run_logged(["sta", "-no_init", "-exit", ROOT / "flow/power_windows.tcl"], out / f"{run}_power.log", env=env)
    report = re.search(r"^\{\n.*?^\}$", text, re.M | re.S)
    if code != 0 or not report or re.search(r"^Error", text, re.M):
        raise Failure(f"power analysis of run {run} failed, see {out / f'{run}_power.log'}")
    groups = json.loads(report.group(0))
    counts = {kind: int(number) for kind, number in re.findall(r"^(\w+)\s+(\d+)$", text, re.M)}
    pins = sum(counts.values())
    if "vcd" not in counts or pins == 0:
        raise Failure(f"power analysis of run {run} reported no annotation, see {out / f'{run}_power.log'}")
    total = groups["Total"]["total"]
    cells = total - groups["Macro"]["total"] - groups["Pad"]["total"]
    return {"total_mw": total * 1e3, "cells_mw": cells * 1e3, "macro_mw": groups["Macro"]["total"] * 1e3,
            "clock_mw": groups["Clock"]["total"] * 1e3, "annotated": counts["vcd"] / pins,
            "pins": pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=RESULTS / "6_final.v")
    parser.add_argument("--spef", type=Path, default=RESULTS / "6_final.spef")
    parser.add_argument("--out", type=Path, default=ROOT / "build/power/base")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ")
    parser.add_argument("--bench", type=Path, default=ROOT / "tb/mtf_tb.sv",
                        help="top-level testbench, the patched copy for a release whose registers changed")
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=VCD",
                        help="take this trace for the run instead of tracing the netlist")
    args = parser.parse_args()

    try:
        activity = dict(item.split("=", 1) for item in args.activity)
        unknown = set(activity) - set(RUNS)
        if unknown:
            raise Failure(f"no run named {', '.join(sorted(unknown))}")
        for path in [args.netlist, args.spef, args.bench]:
            if not path.is_file():
                raise Failure(f"missing input {path}")
        args.out.mkdir(parents=True, exist_ok=True)
        design = json.loads((ROOT / "design.json").read_text())
        period_ns = design["clocks"][0]["period_ns"]

        macros = macro_instances(args.netlist)
        kinds = sorted(set(macros.values()))
        libraries = liberty_files(args.corner, kinds)
        sram_libraries = dict(zip(kinds, libraries[1:]))
        models = cell_models(args.out, libraries[0])
        binary = build(args.out, args.netlist.resolve(), models, kinds, args.bench.resolve())

        # the three runs side by side, one thread each
        with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            jobs = {run: pool.submit(simulate, binary, args.out, run, period_ns, activity.get(run)) for run in RUNS}
            traces = {run: job.result() for run, job in jobs.items()}
        with ProcessPoolExecutor(max_workers=len(RUNS)) as pool:
            jobs = {run: pool.submit(scan_trace, traces[run][1], macros) for run in RUNS}
            scans = {run: job.result() for run, job in jobs.items()}
        access = {}
        for run, (window, vcd, seconds) in traces.items():
            rises = check_trace(run, window, scans[run], period_ns, vcd)
            access[run] = macro_access(scans[run], macros, sram_libraries)
            print(f"{run}: window {window[0]:.0f}..{window[1]:.0f} ns, {rises} clock cycles, "
                  f"simulated in {seconds:.0f} s, trace {vcd}")

        with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            jobs = {run: pool.submit(power, args.out, run, traces[run][1], args.netlist, args.spef, libraries)
                    for run in RUNS}
            results = {run: job.result() for run, job in jobs.items()}
    except (Failure, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"POWER FAIL {error}")
        return 1

    failures = []
    for run, result in results.items():
        if result["annotated"] < MIN_ANNOTATED:
            failures.append(f"the trace of {run} annotates {100 * result['annotated']:.1f}% of "
                            f"{result['pins']} pins, below {100 * MIN_ANNOTATED:.0f}%")
        counted = sum(entry["counted_mw"] for entry in access[run].values())
        independent = sum(entry["independent_mw"] for entry in access[run].values())
        result["macro_clock_counted_mw"] = counted
        result["macro_clock_independent_mw"] = independent
        result["counted_total_mw"] = result["total_mw"] + counted - independent
        result["macro_access"] = access[run]

    full = results["workload"]
    idle_ratio = results["idle"]["cells_mw"] / full["cells_mw"]
    half_ratio = results["half_rate"]["counted_total_mw"] / full["counted_total_mw"]
    half_ratio_sta = results["half_rate"]["total_mw"] / full["total_mw"]
    if idle_ratio > IDLE_LIMIT:
        failures.append(f"idle standard-cell power is {100 * idle_ratio:.1f}% of full load, above {100 * IDLE_LIMIT:.0f}%")
    if half_ratio > HALF_RATE_LIMIT:
        failures.append(f"half-rate power is {100 * half_ratio:.1f}% of full load, above {100 * HALF_RATE_LIMIT:.0f}%")

    print(f"\n{'run':<10} {'total':>8} {'cells':>8} {'macros':>8} {'clock':>8} {'macro clock pins':>17} "
          f"{'total':>8} {'annotated':>10}")
    print(f"{'':<10} {'OpenSTA':>8} {'':>8} {'':>8} {'':>8} {'OpenSTA':>8} {'counted':>8} {'counted':>8}")
    for run, result in results.items():
        print(f"{run:<10} {result['total_mw']:8.3f} {result['cells_mw']:8.3f} {result['macro_mw']:8.3f} "
              f"{result['clock_mw']:8.3f} {result['macro_clock_independent_mw']:8.3f} "
              f"{result['macro_clock_counted_mw']:8.3f} {result['counted_total_mw']:8.3f} "
              f"{100 * result['annotated']:9.1f}%")
    print("(mW; macro clock pins: access energy of the SRAM clock pins as OpenSTA weighs it and counted edge by edge)")
    print(f"\nidle_cell_power_ratio {idle_ratio:.4f} (limit {IDLE_LIMIT})")
    print(f"half_rate_power_ratio {half_ratio:.4f} (limit {HALF_RATE_LIMIT}; {half_ratio_sta:.4f} from OpenSTA alone)")
    summary = {"netlist": str(args.netlist), "spef": str(args.spef), "corner": args.corner, "runs": results,
               "windows_ns": {run: traces[run][0] for run in RUNS}, "idle_cell_power_ratio": idle_ratio,
               "half_rate_power_ratio": half_ratio, "half_rate_power_ratio_opensta": half_ratio_sta,
               "failures": failures}
    (args.out / "power.json").write_text(json.dumps(summary, indent=2) + "\n")

    for failure in failures:
        print(f"POWER FAIL {failure}")
    if failures:
        return 1
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
