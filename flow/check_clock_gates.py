#!/usr/bin/env python3
"""Check the clock gates of mtf: test enable on scan_en, and the share of flip-flops behind a gate."""

import argparse
import collections
import sys

import spares
from netlist import NetlistError, hierarchy, liberty_files, load

CLOCK = "clk"
SCAN_ENABLE = "scan_en"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat Verilog netlist or .odb database")
    parser.add_argument("--liberty", action="append", help="Liberty files (glob), in place of the PDK's typical corner")
    parser.add_argument("--min-gated", type=float, default=0.92,
                        help="least share of flip-flops behind a clock gate (0 to 1)")
    parser.add_argument("--spare-prefix", default=spares.PREFIX,
                        help="instance name prefix of the spare cells, which are left out of the share")
    spares.table_option(parser)
    arguments = parser.parse_args()

    try:
        used = spares.load_table(arguments.spares_used)
        netlist = load(arguments.netlist, liberty_files(arguments.liberty))
        netlist.propagate({"test_mode": 0})
        spare = spares.from_netlist(netlist, arguments.spare_prefix, used)
    except (NetlistError, ValueError) as error:
        print(f"FAIL {arguments.netlist}: {error}")
        sys.exit(1)
    if SCAN_ENABLE not in netlist.port_directions:
        print(f"FAIL {arguments.netlist}: no input port {SCAN_ENABLE}")
        sys.exit(1)

    # test enables
    faults = list(spare.faults)
    gates = {}
    for name in sorted(netlist.instances):
        cell = netlist.cell(name)
        if not cell.gate or name in spare:
            continue
        if "test" not in cell.gate:
            faults.append(f"{name}: {cell.name} has no test enable")
            continue
        driver, inverted, _ = netlist.trace(netlist.net(name, cell.gate["test"]))
        if driver != ("port", SCAN_ENABLE) or inverted:
            polarity = "inverted " if inverted else ""
            faults.append(f"{name}/{cell.gate['test']}: on {polarity}{netlist.describe(driver)}, not on {SCAN_ENABLE}")

        # a gate whose enable is constant high with test_mode low gates nothing
        driver, inverted, _ = netlist.trace(netlist.net(name, cell.gate["enable"]))
        gates[name] = not (driver is not None and driver[0] == "constant" and driver[1] ^ inverted == 1)

    # clock of every flop, test_mode low
    flops = collections.Counter()
    gated = collections.Counter()
    ungated = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(set)
    latches = []
    for name in sorted(netlist.instances):
        if name in spare:
            continue
        cell = netlist.cell(name)
        if cell.latch is not None and not cell.gate:
            latches.append(name)
        if cell.flop is None:
            continue
        flops[cell.name] += 1
        try:
            pin, _ = cell.clock()
        except NetlistError as error:
            faults.append(f"{name}: {error}")
            continue
        driver, _, path = netlist.trace(netlist.net(name, pin), through_gates=True)
        if driver is None or driver[0] != "port":
            faults.append(f"{name}/{pin}: clock from {netlist.describe(driver)}")
            continue
        working = [gate for gate in path if gates.get(gate)]
        if working:
            gated[working[-1]] += 1
            places[working[-1]].add(hierarchy(name).split(".")[0])
        else:
            ungated[driver[1]][hierarchy(name)] += 1

    # figures
    total = sum(flops.values())
    behind = sum(gated.values())
    share = behind / total if total else 0.0
    print(f"{len(gates)} clock gates, {sum(not working for working in gates.values())} of them always enabled")
    print(f"{total} flip-flops: " + ", ".join(f"{cell} {count}" for cell, count in sorted(flops.items())))
    print(f"{behind} flip-flops behind a clock gate ({100 * share:.1f}%), "
          f"at least {100 * arguments.min_gated:.1f}% required")
    anonymous = [gate for gate in gated if gate.startswith("_")]
    for gate, count in gated.most_common():
        if gate not in anonymous:
            print(f"  {count:6d} under {gate}")
    if anonymous:
        units = sorted(set().union(*(places[gate] for gate in anonymous)))
        print(f"  {sum(gated[gate] for gate in anonymous):6d} under {len(anonymous)} register gates without a unit gate above,"
              f" in {', '.join(units)}")
    for root, places in sorted(ungated.items()):
        print(f"{sum(places.values())} flip-flops on the ungated root {root}:")
        for place, count in places.most_common():
            print(f"  {count:6d} in {place}")
    if latches:
        print(f"{len(latches)} latches outside clock gates, not counted: {', '.join(latches[:5])}")
    print(spare.describe())
    if spare.flops:
        everything = total + len(spare.flops)
        print(f"{len(spare.flops)} spare flip-flops, tied off and left out above: with them {behind} of {everything}"
              f" flip-flops behind a clock gate ({100 * behind / everything:.1f}%)")

    if total == 0:
        faults.append("no flip-flop found")
    if not gates:
        faults.append("no clock gate found")
    if ungated and set(ungated) != {CLOCK}:
        faults.append(f"flip-flops on roots other than {CLOCK}: {', '.join(sorted(set(ungated) - {CLOCK}))}")
    if share < arguments.min_gated:
        faults.append(f"gated share {100 * share:.1f}% is under {100 * arguments.min_gated:.1f}%")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    tied = f", {len(spare)} spare cells tied off" if len(spare) else ""
    if spare.used:
        tied += f", {len(spare.used)} spares in use counted as logic"
    print(f"PASS every clock gate has its test enable on {SCAN_ENABLE}, {100 * share:.1f}% of flip-flops gated{tied}")


if __name__ == "__main__":
    main()
