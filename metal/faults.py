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

ROOT = Path(__file__).resolve().parents[1]

# the runs that read the new bit and ID, quickest first; a fault is caught by the first that fails
RUNS = ["test=idle", "test=registers", "test=backpressure +seed=1", "test=resets +seed=1", "test=bist",
        "test=workload"]


def fail(message):
    print(f"metal_faults: FAIL, {message}")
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


# a copy of the patched sources of release 1.3 with one fault patched in
def prepare(name, patch, sources, out):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(sources / "rtl", folder / "rtl")
    shutil.copytree(sources / "tb", folder / "tb")
    if patch is None:
        return folder
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "-d", str(folder), "-i", str(patch)],
                            capture_output=True, text=True)
    (folder / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or list(folder.rglob("*.rej")):
        fail(f"{patch.name} does not apply to the patched sources, see {folder / 'patch.log'}")
    return folder


def build(name, folder, design, sources, models, threads):
    # compiled at -O0 as in tests/mutants/compare_ports.py: the build takes about a minute
    # against several at -O1, and the runs only a few times longer
    def local(path):
        return folder / Path(path).relative_to(sources.relative_to(ROOT))

    files = [local(path) for path in design["files"]] + [local(path) for path in design["bench"]["files"]]
    for path in files:
        if not path.is_file():
            fail(f"{name}: {path} is missing")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--build-jobs", str(threads), "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"),
               "-o", "bench"]
    command += [str(path) for path in models + files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = folder / "build.log"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    image = folder / "obj" / "bench"
    if result.returncode != 0 or not image.is_file():
        fail(f"{name}: Verilator cannot build the bench, see {log}")
    return image


# PASS, FAIL or TIMEOUT, with the first failing line
def simulate(image, run, cases, period_ns, folder, seconds):
    command = [str(image), "+verilator+seed+1"] + ["+" + word for word in run.split()]
    command += [f"+cases={cases}", f"+period_ns={period_ns:g}"]
    log = folder / f"{run.replace(' +', ',')}.log"
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text(" ".join(command) + "\ntime-out\n")
        return "TIMEOUT", f"no end in {seconds} s"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return "FAIL", failures[0]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        return "FAIL", f"exit {result.returncode}, last line {lines[-1] if lines else '(none)'}"
    return "PASS", ""


def judge(name, patch, arguments, design, models):
    folder = prepare(name, patch, arguments.sources, arguments.out)
    image = build(name, folder, design, arguments.sources, models, arguments.build_threads)
    results = []
    for run in arguments.runs:
        verdict, line = simulate(image, run, arguments.cases, arguments.period_ns, folder, arguments.seconds)
        results.append((run, verdict, line))
        # a fault needs only one failing run
        if patch is not None and verdict != "PASS":
            break
    return name, results


def main():
    parser = argparse.ArgumentParser(description="Hand-made faults of release 1.3's new logic against its bench")
    parser.add_argument("--faults", type=Path, default=ROOT / "metal" / "faults")
    parser.add_argument("--sources", type=Path, default=ROOT / "build" / "metal")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "metal-faults")
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-threads", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()

    arguments.sources = arguments.sources.absolute()
    arguments.out = arguments.out.absolute()
    for tool in ("verilator", "patch", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    design = json.loads((ROOT / "metal" / "design.json").read_text())
    arguments.cases = str(ROOT / design["bench"]["data"][0])
    arguments.period_ns = design["clocks"][0]["period_ns"]
    if not Path(arguments.cases).is_dir():
        fail(f"{arguments.cases} is missing: make metal-sources first")
    patches = sorted(arguments.faults.absolute().glob("*.patch"))
    if not patches:
        fail(f"no fault patches in {arguments.faults}")
    models = kit_files(design)
    arguments.out.mkdir(parents=True, exist_ok=True)

    start = time.time()
    variants = [("clean", None)] + [(patch.stem, patch) for patch in patches]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(pool.map(lambda variant: judge(*variant, arguments, design, models), variants))

    problems = []
    print(f"{'fault':<20} {'failing run':<28} first failure")
    for run, verdict, line in results["clean"]:
        if verdict != "PASS":
            problems.append(f"the clean copy fails {run}: {line}")
    for name, _ in variants[1:]:
        caught = [(run, verdict, line) for run, verdict, line in results[name] if verdict != "PASS"]
        if caught:
            run, verdict, line = caught[0]
            shown = run if verdict == "FAIL" else f"{run} (time-out)"
            print(f"{name:<20} {shown:<28} {line[:100]}")
        else:
            print(f"{name:<20} {'none':<28} passed {len(results[name])} runs")
            problems.append(f"{name} passes every run")
    print(f"clean copy: {sum(verdict == 'PASS' for _, verdict, _ in results['clean'])} of {len(arguments.runs)} runs "
          f"pass; {len(patches)} faults in {(time.time() - start) / 60:.1f} min")
    for problem in problems:
        print(f"metal_faults: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print(f"metal_faults: PASS, each of {len(patches)} faults fails a run")


if __name__ == "__main__":
    main()
