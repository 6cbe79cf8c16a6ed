#!/usr/bin/env python3
"""The own checks on spare groups added to release 1.1: the good inputs must pass, each bad one must fail."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run([str(word) for word in command], cwd=ROOT, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=3600)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="release 1.1's results: 6_final.v, 6_final.odb, scan_chains.txt")
    parser.add_argument("--work", default="build/spares")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    results, work = Path(arguments.results).resolve(), (ROOT / arguments.work).resolve()
    netlists, databases = work / "netlist", work / "database"
    work.mkdir(parents=True, exist_ok=True)
    chains = results / "scan_chains.txt"
    generator = ROOT / "tests/spares/add_spares.py"
    made = run([sys.executable, generator, "netlist", results / "6_final.v", "--chains", chains, "--out", netlists],
               work / "netlist.log")
    made |= run(["openroad", "-python", "-exit", "-threads", "1", generator, "database", results / "6_final.odb",
                 "--chains", chains, "--out", databases], work / "database.log")
    if made:
        sys.exit(f"run_trials: the spare variants were not made, see {work}/netlist.log and database.log")

    def gated(name):
        return [sys.executable, "flow/check_clock_gates.py", netlists / f"{name}.v"]

    def reset(name):
        return [sys.executable, "flow/check_reset_domains.py", netlists / f"{name}.v"]

    def scan(name, chain_list=chains):
        return [sys.executable, "flow/scan_shift.py", netlists / f"{name}.v", "--chains", chain_list,
                "--out", work / f"scan_{name}", "--jobs", arguments.jobs]

    def floorplan(name):
        return ["openroad", "-python", "-exit", "flow/check_floorplan.py", "flow/config.mk", databases / f"{name}.odb"]

    def leakage(database):
        return [sys.executable, "flow/spare_leakage.py", "--database", database, "--out", work / "leakage"]

    # name, command, whether it must pass, text that the log must hold
    cases = [
        ("good netlist, gated flops", gated("good"), True, "52 spare flip-flops, tied off"),
        ("good netlist, reset domains", reset("good"), True, "52 spare flip-flops in no domain"),
        ("good netlist, scan shift", scan("good"), True, "52 of 52 spare flip-flops off the chains"),
        ("good database, floorplan", floorplan("good"), True, "PASS spare cells"),
        ("good database, spare leakage", leakage(databases / "good.odb"), True, "LEAKAGE spare cells"),
        ("spare_g03_nand1/B open, gated flops", gated("open_nand"), False, "spare_g03_nand1/B is left open"),
        ("spare_g05_dff0/CLK on a tiehi, gated flops", gated("clock_tiehi"), False, "spare_g05_dff0/CLK is on"),
        ("tie nets of g07 named as their tie cells, gated flops", gated("tie_names"), False,
         "has the name of a spare cell"),
        ("spare_g04_dff1/RESET_B open, reset domains", reset("open_reset"), False, "spare_g04_dff1/RESET_B is left open"),
        ("spare_g05_dff0/CLK on a tiehi, reset domains", reset("clock_tiehi"), False, "spare_g05_dff0/CLK is on"),
        ("spare_g02_xor0/A open, scan shift", scan("open_xor"), False, "spare_g02_xor0/A is left open"),
        ("spare_g06_dff0 on chain 3, scan shift", scan("on_chain", netlists / "on_chain_chains.txt"), False,
         "spare flop spare_g06_dff0 is on the chain"),
        ("spare_g01_mux0/S open, floorplan", floorplan("open_mux"), False, "spare_g01_mux0/S is left open"),
        ("spare_g06_dff0 on chain 3, floorplan", floorplan("on_chain"), False, "spare flop spare_g06_dff0 is on chain 3"),
        ("no spare cells (release 1.1), spare leakage", leakage(results / "6_final.odb"), False, "no instance named"),
    ]

    misses = 0
    for index, (name, command, good, text) in enumerate(cases):
        log = work / f"trial{index:02d}.log"
        code = run(command, log)
        lines = [line for line in log.read_text(errors="replace").splitlines() if text in line]
        if good and code == 0 and lines:
            print(f"passed: {name}: {lines[0]}")
        elif not good and code != 0 and lines:
            print(f"caught: {name} (exit {code}): {lines[0]}")
        else:
            misses += 1
            verdict = "passed" if code == 0 else f"failed with exit {code}"
            print(f"MISSED: {name}: {verdict}, {'with' if lines else 'without'} '{text}', see {log}")
    print(f"{len(cases) - misses} of {len(cases)} trials as expected")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
