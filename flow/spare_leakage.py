#!/usr/bin/env python3
"""Leakage power of the spare cells and of the whole design at the power corner."""

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

import spares
from power_windows import CORNERS, KIT

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"


def fail(message):
    print(f"LEAKAGE FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", type=Path, help="final .odb")
    source.add_argument("--netlist", type=Path, help="final netlist, top mtf")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ",
                        help="Liberty corner (default typ, that of flow/power_windows.py and of sign-off's power)")
    parser.add_argument("--platform", action="store_true",
                        help="the flow platform's standard-cell Liberty, as sign-off's power reads it, in place of the kit's")
    parser.add_argument("--spare-prefix", default=spares.PREFIX)
    spares.table_option(parser)
    parser.add_argument("--out", type=Path, default=ROOT / "build/power/spares")
    arguments = parser.parse_args()

    design = arguments.database or arguments.netlist
    if not design.is_file():
        fail(f"missing input {design}")
    try:
        used = spares.load_table(arguments.spares_used)
    except ValueError as error:
        fail(str(error))
    cells, srams = CORNERS[arguments.corner]
    standard = (PLATFORM if arguments.platform else KIT / "sg13g2_stdcell/lib") / f"sg13g2_stdcell_{cells}.lib"
    libraries = [standard] + sorted((KIT / "sg13g2_sram/lib").glob(f"*_{srams}.lib"))
    if not standard.is_file() or len(libraries) == 1:
        fail(f"missing Liberty {standard} or the kit's SRAM Liberty at {srams}")

    # a database needs openroad, a netlist is read by OpenSTA without the LEF
    arguments.out.mkdir(parents=True, exist_ok=True)
    log = arguments.out / f"{design.name}_{arguments.corner}.log"
    env = dict(os.environ, LEAKAGE_LIBERTY=" ".join(str(path) for path in libraries),
               LEAKAGE_PREFIX=arguments.spare_prefix)
    if used is not None:
        env["LEAKAGE_TIES"] = "1"
    if arguments.database:
        env["LEAKAGE_DATABASE"] = str(design.resolve())
        command = ["openroad", "-no_init", "-exit", "-threads", "1"]
    else:
        env["LEAKAGE_NETLIST"] = str(design.resolve())
        command = ["sta", "-no_init", "-exit"]
    with open(log, "w") as stream:
        result = subprocess.run(command + [ROOT / "flow/spare_leakage.tcl"], env=env, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        fail(f"{command[0]} stopped (exit {result.returncode}), see {log}")

    # design groups, then the spare cells one by one
    report = re.search(r"^\{\n.*?^\}$", text, re.M | re.S)
    count = re.search(r"^SPARES (\d+)$", text, re.M)
    if not report or not count:
        fail(f"no power report or spare count in {log}")
    groups = json.loads(report.group(0))
    kinds = dict(re.findall(r"^SPARE (\S+) (\S+)$", text, re.M))
    if int(count.group(1)) == 0:
        fail(f"no instance named {arguments.spare_prefix}* in {design}")
    listing = re.search(r"^\[\n.*?^\]$", text[report.end():], re.M | re.S)
    if not listing:
        fail(f"no report of the spare instances in {log}")
    leakage = {entry["name"]: entry["leakage"] for entry in json.loads(listing.group(0))}
    if set(leakage) != set(kinds) or len(kinds) != int(count.group(1)):
        fail(f"{len(leakage)} spare instances reported of {count.group(1)}, see {log}")
    figures = [groups["Total"]["leakage"], groups["Macro"]["leakage"], groups["Pad"]["leakage"], *leakage.values()]
    if any(math.isnan(value) or value < 0 for value in figures):
        fail(f"a leakage figure is not a number or negative, see {log}")

    # the spares in the table count as logic, the others keep their ties
    tied = None
    if used is not None:
        if not re.search(r"^TIES DONE$", text, re.M):
            fail(f"no report of the spares' pins and nets in {log}")
        tied = tied_spares(text, arguments.spare_prefix, used)
        if set(tied.cells) | set(tied.used) != set(kinds):
            fail(f"pins reported for {len(tied.cells) + len(tied.used)} of {len(kinds)} spare cells, see {log}")
        for fault in tied.faults:
            print(f"LEAKAGE FAIL {fault}")
        if tied.faults:
            fail(f"{len(tied.faults)} faults of the spare cells, {tied.describe()}")
        kinds = {name: cell for name, cell in kinds.items() if name in tied}

    # figures in uW
    by_cell = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in kinds.items():
        by_cell[cell][0] += 1
        by_cell[cell][1] += leakage[name] * 1e6
    total = groups["Total"]["leakage"] * 1e6
    macros = (groups["Macro"]["leakage"] + groups["Pad"]["leakage"]) * 1e6
    standard_cells = total - macros
    spare = sum(value for _, value in by_cell.values())
    copy = "the flow platform's" if arguments.platform else "the kit's"
    print(f"{design}: leakage at {cells}, {copy} standard-cell Liberty")
    print(f"{'cell':<20} {'count':>6} {'leakage uW':>11}")
    for cell, (number, value) in sorted(by_cell.items()):
        print(f"{cell:<20} {number:6d} {value:11.5f}")
    print(f"{'spare cells':<20} {len(kinds):6d} {spare:11.5f}")
    print(f"design: {total:.4f} uW, standard cells {standard_cells:.4f} uW, macros {macros:.4f} uW")
    print(f"without the spare cells: {total - spare:.4f} uW, standard cells {standard_cells - spare:.4f} uW")
    if tied is not None:
        in_use = sum(leakage[name] for name in tied.used) * 1e6
        print(f"{len(tied.used)} spares in use, counted as logic: {in_use:.5f} uW")
    print(f"LEAKAGE spare cells {spare:.4f} uW, {100 * spare / total:.3f}% of the design's {total:.4f} uW,"
          f" {100 * spare / standard_cells:.3f}% of the standard cells' {standard_cells:.4f} uW")


def tied_spares(text, prefix, used):
    """Spares of the PIN and NET lines of flow/spare_leakage.tcl."""
    cells = {}
    for name, cell, pin, direction, net in re.findall(r"^PIN (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        cells.setdefault(name, (cell, {}))[1][pin] = (direction, None if net == "-" else net)
    drivers = {}
    loads = collections.defaultdict(list)
    for net, direction, rest in re.findall(r"^NET (\S+) (\S+) (.*)$", text, re.M):
        words = rest.split()
        if direction == "port":
            if words[0] == "input":
                drivers[net] = f"port {words[1]}"
            else:
                loads[net].append(f"port {words[1]}")
        elif direction == "output":
            drivers[net] = tuple(words)
        else:
            loads[net].append(tuple(words))
    return spares.Spares(prefix, cells, drivers.get, lambda net: loads.get(net, []), used)


if __name__ == "__main__":
    main()
