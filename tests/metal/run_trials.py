#!/usr/bin/env python3
"""The own checks on copies of release 1.2 with spares taken into logic: good tables pass, each bad one must fail."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MISSING = "missing from the table of spares in use"


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run([str(word) for word in command], cwd=ROOT, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=3600)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="release 1.2's results: 6_final.v, 6_final.odb, scan_chains.txt")
    parser.add_argument("--work", default="build/metal-trials")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    results, work = Path(arguments.results).resolve(), (ROOT / arguments.work).resolve()
    netlists, databases = work / "netlist", work / "database"
    work.mkdir(parents=True, exist_ok=True)
    chains = results / "scan_chains.txt"
    generator = ROOT / "tests/metal/take_spares.py"
    made = run([sys.executable, generator, "netlist", results / "6_final.v", "--chains", chains, "--out", netlists],
               work / "netlist.log")
    made |= run(["openroad", "-python", "-exit", "-threads", "1", generator, "database", results / "6_final.odb",
                 "--chains", chains, "--out", databases], work / "database.log")
    if made:
        sys.exit(f"run_trials: the variants were not made, see {work}/netlist.log and database.log")

    def table(folder, name):
        return ["--spares-used", folder / f"table_{name}.txt"] if name else []

    def gated(netlist, name="good"):
        return [sys.executable, "flow/check_clock_gates.py", netlist, *table(netlists, name)]

    def reset(name):
        return [sys.executable, "flow/check_reset_domains.py", netlists / "taken.v", *table(netlists, name)]

    def scan(netlist, name, chain_list):
        return [sys.executable, "flow/scan_shift.py", netlists / f"{netlist}.v", "--chains", chain_list,
                "--out", work / f"scan_{netlist}_{name}", "--jobs", arguments.jobs, *table(netlists, name)]

    def floorplan(database, name):
        return ["openroad", "-python", "-exit", "-threads", "1", "flow/check_floorplan.py", "flow/config.mk",
                databases / f"{database}.odb", *table(databases, name)]

    def leakage(name):
        return [sys.executable, "flow/spare_leakage.py", "--database", databases / "taken.odb",
                "--out", work / f"leakage_{name}", *table(databases, name)]

    taken = netlists / "taken.v"
    taken_chains = netlists / "taken_chains.txt"

    # name, command, whether it must pass, text that one line of the log must hold
    cases = [
        ("release 1.2 without a table, gated flops", gated(results / "6_final.v", None), True, "468 spare cells tied off"),
        ("spares taken, good table, gated flops", gated(taken), True, "3 spares in use counted as logic"),
        ("spares taken, good table, reset domains", reset("good"), True, "3 spares in use counted as logic"),
        ("spares taken, good table, scan shift", scan("taken", "good", taken_chains), True, "PASS 8 chains, 3993 flops"),
        ("spares taken, good table, floorplan", floorplan("taken", "good"), True, "4 spares in use, counted as logic"),
        ("spares taken, good table, spare leakage", leakage("good"), True, "4 spares in use, counted as logic"),

        ("spare flop in use missing from the table, gated flops", gated(taken, "no_flop"), False,
         ("spare_g23_dff0/CLK is on net clknet", MISSING)),
        ("spare flop in use missing from the table, reset domains", reset("no_flop"), False,
         ("spare_g23_dff0/RESET_B is on net", MISSING)),
        ("spare flop in use missing from the table, scan shift", scan("taken", "no_flop", taken_chains), False,
         ("spare_g23_dff0/SCE is on net", MISSING)),
        ("spare flop in use missing from the table, floorplan", floorplan("taken", "no_flop"), False,
         ("spare_g23_dff0/CLK is on net clknet", MISSING)),
        ("spare flop in use missing from the table, spare leakage", leakage("no_flop"), False,
         ("spare_g23_dff0/D is on net trial_held_next", MISSING)),
        ("spare NAND in use missing from the table, gated flops", gated(taken, "no_nand"), False,
         ("spare_g07_nand1/Y drives spare_g23_mux0/S", MISSING)),

        ("spare flop in the table off the chains, scan shift", scan("off_chain", "good", chains), False,
         "flip-flops are on no chain, first spare_g23_dff0"),
        ("spare flop in the table off the chains, floorplan", floorplan("off_chain", "good"), False,
         "1 of 3993 scan flops are on no chain"),
        ("free spare in the table, gated flops", gated(taken, "free_xor"), False,
         "spare_g23_xor0 is in the table of spares in use, but its inputs are still on tie cells"),
        ("free spare left open beside the taken ones, gated flops", gated(netlists / "taken_open.v"), False,
         "spare_g23_nor1/B is left open"),
        ("ninth load on a tie net, gated flops", gated(netlists / "tie_overload.v"), False,
         "spare tie spare_g07_tielo0 drives 9 loads on spare_g07_tie_lo0, more than 8"),
        ("spares taken, no table (release 1.2's check), gated flops", gated(taken, None), False,
         "spare_g23_mux0/A0 is on net trial_held_q"),
    ]

    misses = 0
    for index, (name, command, good, texts) in enumerate(cases):
        log = work / f"trial{index:02d}.log"
        code = run(command, log)
        texts = (texts,) if isinstance(texts, str) else texts
        text = " ... ".join(texts)
        lines = [line for line in log.read_text(errors="replace").splitlines() if all(part in line for part in texts)]
        if good and code == 0 and lines:
            print(f"passed: {name}: {lines[0][:200]}")
        elif not good and code != 0 and lines:
            print(f"caught: {name} (exit {code}): {lines[0][:200]}")
        else:
            misses += 1
            verdict = "passed" if code == 0 else f"failed with exit {code}"
            print(f"MISSED: {name}: {verdict}, {'with' if lines else 'without'} '{text}', see {log}")
    print(f"{len(cases) - misses} of {len(cases)} trials as expected")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
