#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ("both", "rst_n", "ctl_rst_n")


def fail(message):
    print(f"reset_x: FAIL, {message}")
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
    libraries = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for path in files + libraries:
        if not path.is_file():
            fail(f"kit model {path} is missing")
    return files, libraries


def design_files(design, replacements):
    files = []
    for name in design["files"]:
        path = replacements.pop(name, ROOT / name)
        if not Path(path).is_file():
            fail(f"design file {path} is missing")
        files.append(Path(path))
    if replacements:
        fail(f"--replace names files outside design.json: {', '.join(replacements)}")
    return files


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of mtf in Icarus")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL, relative to the repository")
    parser.add_argument("--out", default="build/xreset/sim", help="build folder, relative to the repository")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--case", action="append", choices=CASES, help="run only these cases")
    args = parser.parse_args()

    design_file = ROOT / args.design
    if not design_file.is_file():
        fail(f"design file {design_file} is missing")
    design = json.loads(design_file.read_text())
    replacements = {}
    for item in args.replace:
        name, _, copy = item.partition("=")
        replacements[name] = Path(copy).resolve()
    rtl = design_files(design, replacements)
    models, libraries = kit_files(design)

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # compile
    # Concurrent assertions are left to the Verilator bench, because Icarus cannot evaluate them.
    # FUNCTIONAL selects the kit's SRAM models without timing checks.
    image = out / "reset_x.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(image),
               str(ROOT / "tests" / "reset" / "reset_x_tb.sv")]
    command += [str(path) for path in rtl + models]
    for path in libraries:
        command += ["-l", str(path)]
    log = out / "compile.log"
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if "error" in line or "syntax" in line or "assert" in line]
        for line in errors[:40]:
            print(line)
        fail(f"Icarus cannot build the design, see {log.relative_to(ROOT)}")

    # simulate
    failing = 0
    for case in args.case or CASES:
        log = out / f"{case}.log"
        try:
            result = subprocess.run(["vvp", "-n", str(image), f"+reset={case}"], cwd=out, capture_output=True,
                                    text=True, timeout=300)
        except subprocess.TimeoutExpired:
            fail(f"case {case} did not finish in 300 s")
        log.write_text(result.stdout + result.stderr)
        verdict = re.search(r"^reset_x \S+: (\d+) failing", result.stdout, re.M)
        print(f"case {case}")
        for line in result.stdout.splitlines():
            if line.startswith("  ") or line.startswith("reset_x"):
                print(line)
        if result.returncode != 0 or not verdict:
            fail(f"case {case} ended without a verdict, see {log.relative_to(ROOT)}")
        failing += int(verdict.group(1))

    seconds = time.monotonic() - started
    if failing:
        fail(f"{failing} unknown outputs after reset ({seconds:.0f} s)")
    print(f"reset_x: PASS, every checked output known after reset ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
