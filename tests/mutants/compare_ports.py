#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PROBE = HERE / "port_probe.sv"

# columns of a PORTS line, in the probe's order
COLUMNS = ["s_axis_tvalid", "s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready",
           "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready", "s_axil_rdata",
           "s_axil_rresp", "s_axil_rvalid", "s_axil_rready", "irq", "scan_out"]
INPUTS = {"s_axis_tvalid", "m_axis_tready", "s_axil_rready"}
OUTPUTS = [name for name in COLUMNS if name not in INPUTS]

# Mutant 14 moves the walk stage to the falling edge, which changes when beats leave
# but not what they carry, and the specification fixes no latency. It is held to
# equal output beats instead of equal cycles.
SURVIVORS = {"10": "cycles", "12": "cycles", "13": "cycles", "14": "beats", "24": "cycles"}


def fail(message):
    print(f"mutant_ports: FAIL, {message}")
    sys.exit(1)


def kit_files(design):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    sram = libs / "sg13g2_sram" / "verilog"
    cells = libs / "sg13g2_stdcell" / "verilog"
    files = [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    files += [sram / f"{name}.v" for name in design["macros"]]
    files += [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for path in files:
        if not path.is_file():
            fail(f"kit model {path} is missing")
    return files


def source_folder(design):
    # the folder that holds the design's RTL: rtl/ for release 1.0, a patched copy
    # for a later release; the mutant patches name rtl/ and are applied to a copy of it
    folders = {(ROOT / name).parent for name in design["files"]}
    if len(folders) != 1:
        fail(f"the design's files lie in {len(folders)} folders, not one")
    folder = folders.pop()
    if not folder.is_dir():
        fail(f"{folder} is missing")
    return folder


def prepare(variant, patch, out, source):
    folder = out / variant
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(source, folder / "rtl")
    if patch is None:
        return folder
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i", str(patch)],
                            capture_output=True, text=True)
    (folder / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or list(folder.rglob("*.rej")):
        fail(f"{patch.name} does not apply to rtl/, see {folder / 'patch.log'}")
    return folder


def build(variant, folder, design, models, threads):
    # Assertions and the SYNTHESIS-guarded macro clock checks are left out, as in the
    # mutant check, which reads the RTL through Yosys. Every variant is built alike.
    # The C++ is compiled at -O0, because the bench's main process becomes one 9 MB
    # file that takes about 9 minutes at -O1 against 80 s, and the runs take only
    # about six times longer.
    sources = [folder / "rtl" / Path(name).name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    for path in sources + bench:
        if not path.is_file():
            fail(f"{variant}: {path} is missing")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-DSYNTHESIS", "--no-assert",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--build-jobs", str(threads),
               "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"), "-o", "bench"]
    command += [str(path) for path in models + sources + bench + [PROBE]]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = folder / "build.log"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    image = folder / "obj" / "bench"
    if result.returncode != 0 or not image.is_file():
        fail(f"{variant}: Verilator cannot build the bench, see {log}")
    return image


def simulate(variant, image, run, plusargs, period_ns, folder, seconds):
    command = [str(image), "+verilator+seed+1", "+verilator+rand+reset+1"] + plusargs.split()
    command.append(f"+period_ns={period_ns:g}")
    log = folder / f"{run}.log"
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{variant} {run} did not finish in {seconds} s")
    log.write_text(result.stdout + result.stderr)
    return parse(variant, run, result.stdout, log)


def parse(variant, run, text, log):
    changes = []
    end = None
    passed = False
    for line in text.splitlines():
        if line == "BENCH PASS":
            passed = True
        elif line.startswith("BENCH FAIL"):
            passed = False
        if not line.startswith("PORTS"):
            continue
        fields = line.split()
        if len(fields) == 3 and fields[1] == "END" and fields[2].isdigit():
            end = int(fields[2])
            continue
        if len(fields) != len(COLUMNS) + 2 or not fields[1].isdigit():
            fail(f"{variant} {run}: unparsed line '{line}' in {log}")
        values = fields[2:]
        if any(set(value) - set("0123456789abcdef") for value in values):
            fail(f"{variant} {run}: unknown value in '{line}' in {log}")
        changes.append((int(fields[1]), dict(zip(COLUMNS, values))))
    if end is None or not changes:
        fail(f"{variant} {run}: no port trace in {log}")
    return {"changes": changes, "end": end, "passed": passed}


def outputs_by_cycle(trace):
    steps = []
    for edge, values in trace["changes"]:
        row = tuple(values[name] for name in OUTPUTS)
        if not steps or steps[-1][1] != row:
            steps.append((edge, row))
    return steps


def first_difference(clean, mutant):
    reference = outputs_by_cycle(clean)
    changed = outputs_by_cycle(mutant)
    for index in range(min(len(reference), len(changed))):
        if reference[index] != changed[index]:
            edge = min(reference[index][0], changed[index][0])
            before = reference[index][1] if reference[index][0] == edge else reference[index - 1][1]
            after = changed[index][1] if changed[index][0] == edge else changed[index - 1][1]
            ports = [name for name, a, b in zip(OUTPUTS, before, after) if a != b] or OUTPUTS
            return edge, ports
    if len(reference) != len(changed) or clean["end"] != mutant["end"]:
        return min(clean["end"], mutant["end"]), ["run length"]
    return None


def beats(trace, valid, ready, fields):
    sequence = []
    changes = trace["changes"]
    for index, (edge, values) in enumerate(changes):
        stop = changes[index + 1][0] if index + 1 < len(changes) else trace["end"] + 1
        if values[valid] == "1" and values[ready] == "1":
            sequence += [tuple(values[name] for name in fields)] * (stop - edge)
    return sequence


def judge(clean, mutant, criterion):
    difference = first_difference(clean, mutant)
    out_clean = beats(clean, "m_axis_tvalid", "m_axis_tready", ["m_axis_tdata", "m_axis_tlast"])
    out_mutant = beats(mutant, "m_axis_tvalid", "m_axis_tready", ["m_axis_tdata", "m_axis_tlast"])
    same_beats = out_clean == out_mutant
    if difference is None:
        return True, "no port differs"
    edge, ports = difference
    where = f"first at cycle {edge} ({', '.join(ports)})"
    if same_beats:
        note = f"{len(out_mutant)} output beats equal, timing differs {where}"
    else:
        count = sum(1 for a, b in zip(out_clean, out_mutant) if a != b) + abs(len(out_clean) - len(out_mutant))
        note = f"ports differ {where}, {count} of {len(out_clean)} output beats differ"
    return criterion == "beats" and same_beats, note


def main():
    parser = argparse.ArgumentParser(description="compare the ports of mtf's bench runs on patched RTL with the clean RTL")
    parser.add_argument("mutants", nargs="*", default=list(SURVIVORS),
                        help="mutant numbers, each applied from tests/mutants/mNUMBER.patch (default: the survivors)")
    parser.add_argument("--criterion", choices=["cycles", "beats"], default="cycles",
                        help="criterion of a mutant that is not a survivor")
    parser.add_argument("--self", action="store_true", help="add an unpatched copy, held to equal cycles")
    parser.add_argument("--design", default="design.json",
                        help="design description, relative to the repository; its files name the RTL that is copied")
    parser.add_argument("--out", default="build/mutant-ports", help="build folder, relative to the repository")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one bench run")
    args = parser.parse_args()

    for tool in ("verilator", "patch", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    design = json.loads((ROOT / args.design).read_text())
    source = source_folder(design)
    models = kit_files(design)
    runs = {plusargs.replace("+", "").replace(" ", ","): plusargs for plusargs in design["bench"]["plusargs"]}
    period_ns = design["clocks"][0]["period_ns"]

    variants = {"clean": (None, None)}
    for number in args.mutants:
        patch = HERE / f"m{number}.patch"
        if not patch.is_file():
            fail(f"{patch.relative_to(ROOT)} is missing")
        variants[f"m{number}"] = (patch, SURVIVORS.get(number, args.criterion))
    if args.self:
        variants["self"] = (None, "cycles")

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # copy, patch and build
    folders = {variant: prepare(variant, patch, out, source) for variant, (patch, _) in variants.items()}
    parallel = min(args.threads, len(variants))
    build_threads = max(1, args.threads // parallel)
    with ThreadPoolExecutor(parallel) as pool:
        images = dict(zip(variants, pool.map(
            lambda variant: build(variant, folders[variant], design, models, build_threads), variants)))
    built = time.monotonic()
    print(f"built {len(variants)} benches in {built - started:.0f} s")

    # bench runs
    jobs = [(variant, run) for variant in variants for run in runs]
    with ThreadPoolExecutor(args.threads) as pool:
        traces = dict(zip(jobs, pool.map(
            lambda job: simulate(job[0], images[job[0]], job[1], runs[job[1]], period_ns, folders[job[0]],
                                 args.timeout), jobs)))
    print(f"ran {len(jobs)} bench runs in {time.monotonic() - built:.0f} s")

    # the clean runs are the reference
    for run in runs:
        if not traces[("clean", run)]["passed"]:
            fail(f"the clean RTL fails bench run {run}, see {folders['clean'] / (run + '.log')}")

    # compare
    missed = []
    report = []
    for variant, (_, criterion) in variants.items():
        if variant == "clean":
            continue
        held = {"cycles": "every output equal in every cycle", "beats": "equal output beats"}[criterion]
        report.append(f"{variant} (held to {held})")
        for run in runs:
            mutant = traces[(variant, run)]
            kept, note = judge(traces[("clean", run)], mutant, criterion)
            bench = "bench passes" if mutant["passed"] else "bench fails"
            report.append(f"  {run:<24} {'ok  ' if kept else 'MISS'} {note}, {bench}")
            if not kept:
                missed.append(f"{variant} {run}")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    seconds = time.monotonic() - started
    if missed:
        fail(f"{len(missed)} runs break their criterion: {', '.join(missed)} ({seconds:.0f} s)")
    print(f"mutant_ports: PASS, {len(variants) - 1} variants meet their criterion in {len(runs)} runs ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
