#!/usr/bin/env python3
"""Shift patterns through every scan chain of a gate-level netlist of mtf."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

import spares
from netlist import Liberty

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"
BENCH = os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")
CLOCK_GATES = os.path.join(ROOT, "tests/scan/clock_gates.v")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """Single-bit connectivity of a flat structural netlist."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.alias = {}
        statement = []
        for token in TOKEN.findall(text):
            if token == "endmodule" and not statement:
                continue
            if token != ";":
                statement.append(token[1:] if token.startswith("\\") else token)
                continue
            if statement and statement[0] == "module":
                statement = statement[statement.index(")") + 1:] if ")" in statement else []
            if statement and statement[0] in ("input", "output"):
                self.declare(self.inputs if statement[0] == "input" else self.outputs, statement[1:])
            elif statement and statement[0] == "assign" and "=" in statement:
                equal = statement.index("=")
                left, right = net_name(statement[1:equal]), net_name(statement[equal + 1:])
                if left and right:
                    self.alias[self.find(left)] = self.find(right)
            elif len(statement) > 2 and statement[2] == "(":
                self.add_instance(statement)
            statement = []
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[self.find(net)] = (name, cell, pin)
                else:
                    self.loads[self.find(net)].append((name, cell, pin))

    def declare(self, ports, words):
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            for word in words[5:]:
                if word != ",":
                    ports.update(f"{word}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
        else:
            ports.update(word for word in words if word != ",")

    def add_instance(self, statement):
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            depth = 0
            for end in range(index + 2, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                if depth == 0:
                    break
            pins[statement[index + 1]] = net_name(statement[index + 3:end])
            index = end + 1
        self.instances[statement[1]] = (statement[0], pins)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def source(self, net):
        """Follow a net back through buffers to a port name or a driving (instance, cell, pin)."""
        for _ in range(256):
            if net is None:
                return None
            driver = self.drivers.get(self.find(net))
            if driver is None:
                return self.find(net)
            if not BUFFER.match(driver[1]):
                return driver
            net = self.instances[driver[0]][1].get("A")
        return None


def net_name(expression):
    """Name of a single-bit net, or None for constants, buses and concatenations."""
    if len(expression) == 1 and "'" not in expression[0] and not expression[0][0].isdigit():
        return expression[0]
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{expression[0]}[{expression[2]}]"
    return None


def find_spares(netlist, prefix, used=None):
    names = [name for name in netlist.instances if name.startswith(prefix)]
    directions = {}
    if names:
        liberty = Liberty([os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LIBERTY)])
        for name in names:
            cell = netlist.instances[name][0]
            if cell in liberty.cells:
                directions[cell] = liberty.cells[cell].directions
    outputs = {netlist.find(port) for port in netlist.outputs}

    def driver(net):
        net = netlist.find(net)
        if net in netlist.drivers:
            return netlist.drivers[net]
        return f"port {net}" if net in netlist.inputs else None

    def loads(net):
        net = netlist.find(net)
        return list(netlist.loads.get(net, [])) + ([f"port {net}"] if net in outputs else [])

    cells = {}
    for name in names:
        cell, pins = netlist.instances[name]
        cells[name] = (cell, {pin: (direction, pins.get(pin)) for pin, direction in directions.get(cell, {}).items()})
    return spares.Spares(prefix, cells, driver, loads, used)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_chain_list(path):
    chains = defaultdict(dict)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: expected chain, position and flop")
            chain, position = int(fields[0]), int(fields[1])
            if position in chains[chain]:
                fail(f"{path}:{number}: chain {chain} position {position} appears twice")
            chains[chain][position] = re.sub(r"\\(.)", r"\1", fields[2])
    listed = {}
    for chain, positions in chains.items():
        if chain not in range(CHAINS):
            fail(f"{path}: chain {chain} has no scan_in port")
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: positions of chain {chain} are not 0 to {len(positions) - 1}")
        listed[chain] = [positions[position] for position in range(len(positions))]
    return listed


def trace_chains(netlist, spare):
    """Follow scan_in through SCD pins and buffers to the scan_out gate of each chain."""
    def reached(net):
        found = []
        pending = [netlist.find(net)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, cell, pin in netlist.loads.get(net, []):
                output = netlist.instances[name][1].get("X")
                if BUFFER.match(cell) and pin == "A" and output is not None:
                    pending.append(netlist.find(output))
                else:
                    found.append((name, cell, pin))
        return found

    def from_port(net, port):
        return netlist.source(net) == netlist.find(port)

    chains = {}
    faults = defaultdict(list)
    for chain in range(CHAINS):
        gate = netlist.source(f"scan_out[{chain}]")
        if not isinstance(gate, tuple) or not gate[1].startswith("sg13g2_and2_"):
            faults[chain].append(f"scan_out[{chain}] is not driven by an AND gate")
            gate = (None,)
        order = []
        net = f"scan_in[{chain}]"
        while True:
            found = reached(net)
            flops = [load for load in found if load[2] == "SCD" and FLOP.match(load[1])]
            ends = [load for load in found if load[0] == gate[0]]
            last = order[-1] if order else f"scan_in[{chain}]"
            if len(flops) + len(ends) > 1:
                names = ", ".join(f"{name}/{pin}" for name, _, pin in flops + ends)
                faults[chain].append(f"scan path branches after {last} to {names}")
                break
            if ends:
                pins = netlist.instances[gate[0]][1]
                other = "B" if ends[0][2] == "A" else "A"
                if not from_port(pins.get(other), "test_mode"):
                    faults[chain].append(f"{gate[0]}/{other} is not on test_mode")
                break
            if not flops:
                faults[chain].append(f"scan path ends after {last}: no SCD pin or scan_out gate follows")
                break
            name = flops[0][0]
            if name in order:
                faults[chain].append(f"scan path loops back to {name}")
                break
            order.append(name)
            if name in spare:
                faults[chain].append(f"spare flop {name} is on the chain at position {len(order) - 1}")
            net = netlist.instances[name][1].get("Q")
            if net is None:
                faults[chain].append(f"{name}/Q is unconnected")
                break
        enables = [name for name in order
                   if not from_port(netlist.instances[name][1].get("SCE"), "scan_en")]
        if enables:
            faults[chain].append(f"{len(enables)} flops have SCE off scan_en, first {enables[0]}")
        chains[chain] = order
    return chains, faults


def build_models(netlist, folder):
    cells = os.path.join(folder, "cells.v")
    stubs = os.path.join(folder, "macros.v")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = os.path.join(pdk, LIBERTY)
    macros = sorted({cell for cell, _ in netlist.instances.values() if cell.startswith("RM_IHPSG13_")})
    sources = [liberty] + [os.path.join(pdk, SRAM_LIBERTY.format(macro)) for macro in macros]
    for source in sources:
        if not os.path.isfile(source):
            fail(f"missing file {source}")

    # macros only as ports, since no chain passes through them
    commands = [f"read_liberty -ignore_miss_func {liberty}"]
    commands += [f"read_liberty -lib {source}" for source in sources[1:]]
    commands.append(f"write_verilog -noattr {cells}")
    commands.append(f"write_verilog -noattr -blackboxes {stubs}")
    log = os.path.join(folder, "models.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys could not write the cell models, see {log}")
    for path in (cells, stubs):
        with open(path) as stream:
            text = stream.read()
        with open(path, "w") as stream:
            stream.write("// generated by flow/scan_shift.py from the kit's Liberty\n" + text)
    return [cells, stubs]


def build_bench(netlist_path, models, folder, jobs):
    objects = os.path.join(folder, "obj")
    log = os.path.join(folder, "verilator.log")
    optimize = "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "-Mdir", objects, "-o", "scan_shift_tb",
               "-MAKEFLAGS", optimize, *models, CLOCK_GATES, netlist_path, BENCH]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    binary = os.path.join(objects, "scan_shift_tb")
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(log) as stream:
            errors = [line.rstrip() for line in stream if "%Error" in line or "error:" in line]
        for line in errors[:10]:
            print(line)
        fail(f"verilator could not build the bench, see {log}")
    return binary


def streams_for(lengths, seed):
    """Flush (0011 repeated, a walking 1, a walking 0), then two random loads."""
    generator = random.Random(seed)
    streams = {}
    phases = {}
    for chain, length in lengths.items():
        flush = [(index >> 1) & 1 for index in range(2 * length)]
        flush += [0] * length + [1] + [0] * length
        flush += [1] * length + [0] + [1] * length
        loads = [generator.getrandbits(1) for _ in range(2 * length)]
        streams[chain] = flush + loads
        phases[chain] = len(flush)
    shifts = max(len(streams[chain]) + length for chain, length in lengths.items())
    for chain in streams:
        streams[chain] += [0] * (shifts - len(streams[chain]))
    return streams, phases, shifts


def as_integer(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2) if bits else 0


def best_delay(sent, seen, shifts):
    """Shift count after which scan_out follows scan_in, or None."""
    sent_bits, seen_bits = as_integer(sent), as_integer(seen)
    for delay in range(1, shifts // 2):
        window = (1 << (shifts - delay)) - 1
        if ((seen_bits >> delay) ^ sent_bits) & window == 0:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist with top mtf")
    parser.add_argument("--chains", help="chain list written by flow/scan_stitch.tcl")
    parser.add_argument("--out", help="build folder (default build/scan/<netlist name>)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--spare-prefix", default=spares.PREFIX,
                        help="instance name prefix of the spare cells, whose flops stay off the chains")
    spares.table_option(parser)
    arguments = parser.parse_args()

    started = time.monotonic()
    for path in (arguments.netlist, arguments.chains, BENCH, CLOCK_GATES):
        if path is not None and not os.path.isfile(path):
            fail(f"missing file {path}")
    name = os.path.splitext(os.path.basename(arguments.netlist))[0]
    folder = os.path.abspath(arguments.out or os.path.join(ROOT, "build/scan", name))
    os.makedirs(folder, exist_ok=True)

    # structure
    netlist = Netlist(arguments.netlist)
    for port in [f"scan_in[{chain}]" for chain in range(CHAINS)] + ["scan_en", "test_mode", "scan_clk"]:
        if port not in netlist.inputs:
            fail(f"{arguments.netlist}: no input port {port}")
    try:
        used = spares.load_table(arguments.spares_used)
    except ValueError as error:
        fail(str(error))
    spare = find_spares(netlist, arguments.spare_prefix, used)
    traced, faults = trace_chains(netlist, spare)
    if arguments.chains:
        listed = read_chain_list(arguments.chains)
    else:
        print("no chain list given: the traced chains are the reference")
        listed = traced
    for chain in range(CHAINS):
        expected, found = listed.get(chain, []), traced[chain]
        if expected == found:
            continue
        faults[chain].append(f"the list has {len(expected)} flops, the netlist {len(found)}")
        for position, (first, second) in enumerate(zip(expected, found)):
            if first != second:
                faults[chain].append(f"position {position} is {second} in the netlist, {first} in the list")
                break
    flops = [name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell) and name not in spare]
    chained = {name for order in traced.values() for name in order}
    unchained = sorted(set(flops) - chained)

    # simulation
    models = build_models(netlist, folder)
    binary = build_bench(os.path.abspath(arguments.netlist), models, folder, arguments.jobs)
    built = time.monotonic()
    lengths = {chain: len(listed.get(chain, [])) for chain in range(CHAINS)}
    streams, phases, shifts = streams_for(lengths, arguments.seed)
    stimulus = os.path.join(folder, "stimulus.hex")
    response = os.path.join(folder, "response.hex")
    with open(stimulus, "w") as stream:
        for shift in range(shifts):
            stream.write(f"{sum(streams[chain][shift] << chain for chain in range(CHAINS)):02x}\n")
    if os.path.exists(response):
        os.remove(response)
    result = subprocess.run([binary, f"+stimulus={stimulus}", f"+response={response}"],
                            cwd=folder, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(response):
        print(result.stdout + result.stderr)
        fail("the bench did not run to its end")
    with open(response) as stream:
        values = [int(line, 16) for line in stream if line.strip()]
    if len(values) != shifts:
        fail(f"the bench returned {len(values)} shifts of {shifts}")

    # compare
    print(f"{'chain':>5} {'flops':>6} {'traced':>7} {'flush bits':>11} {'wrong':>6} "
          f"{'load bits':>10} {'wrong':>6}  result")
    wrong_total = 0
    for chain in range(CHAINS):
        length = lengths[chain]
        sent = streams[chain]
        seen = [(value >> chain) & 1 for value in values]
        counts = {"flush": [0, 0], "load": [0, 0]}
        first = None
        for shift in range(length, shifts):
            phase = "flush" if shift - length < phases[chain] else "load"
            counts[phase][0] += 1
            if seen[shift] != sent[shift - length]:
                counts[phase][1] += 1
                if first is None:
                    first = shift
        wrong = counts["flush"][1] + counts["load"][1]
        wrong_total += wrong
        if length == 0:
            faults[chain].append("no flops in the list")
        if wrong:
            faults[chain].append(f"first wrong bit at shift {first}, "
                                 f"expected {sent[first - length]}, scan_out was {seen[first]}")
            delay = best_delay(sent, seen, shifts)
            if delay is None:
                faults[chain].append("scan_out follows scan_in at no fixed delay")
            else:
                faults[chain].append(f"scan_out follows scan_in {delay} shifts later, "
                                     f"the list has {length} flops")
        verdict = "pass" if not wrong and not faults[chain] else "FAIL"
        print(f"{chain:>5} {length:>6} {len(traced[chain]):>7} {counts['flush'][0]:>11} "
              f"{counts['flush'][1]:>6} {counts['load'][0]:>10} {counts['load'][1]:>6}  {verdict}")

    for chain in range(CHAINS):
        for fault in faults[chain]:
            print(f"chain {chain}: {fault}")
    if unchained:
        print(f"{len(unchained)} of {len(flops)} flip-flops are on no chain, first {unchained[0]}")
    print(spare.describe())
    if spare.flops:
        off = [name for name in spare.flops if name not in chained]
        print(f"{len(off)} of {len(spare.flops)} spare flip-flops off the chains: with them"
              f" {len(flops) + len(spare.flops)} flip-flops, {len(chained)} on chains")
    for fault in spare.faults:
        print(fault)

    failed = wrong_total > 0 or any(faults.values()) or unchained or spare.faults
    elapsed = time.monotonic() - started
    summary = (f"{CHAINS} chains, {sum(lengths.values())} flops, {shifts} shifts, "
               f"{wrong_total} wrong bits (build {built - started:.0f} s, total {elapsed:.0f} s)")
    if failed:
        fail(summary)
    print(f"PASS {summary}")


if __name__ == "__main__":
    main()
