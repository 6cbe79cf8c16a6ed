#!/usr/bin/env python3
"""Check that every clock gate of a flat netlist is sg13g2_slgcp_1 with SCE on scan_en."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

GATE = "sg13g2_slgcp_1"
UNTESTABLE_GATES = {"sg13g2_lgcp_1"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "module") and not statement:
            continue
        else:
            statement.append(token)


def net_name(expression):
    """Name of a single-bit net, or None for constants and concatenations."""
    if not expression or expression[0] in ("{", "}") or "'" in expression[0]:
        return None
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{expression[0]}[{expression[2]}]"
    if len(expression) == 1:
        return expression[0]
    return None


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.instances = {}
        self.loads = {}
        self.alias = {}
        with open(path) as stream:
            text = stream.read()
        for statement in statements(text):
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                if keyword == "input":
                    self.declare_inputs(statement[1:])
            elif keyword == "assign":
                equal = statement.index("=")
                left = net_name(statement[1:equal])
                right = net_name(statement[equal + 1:])
                if left and right:
                    self.join(left, right)
            elif len(statement) > 2 and statement[2] == "(":
                self.add_instance(statement)

    def declare_inputs(self, words):
        low = high = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            if low is None:
                self.inputs.add(word)
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    self.inputs.add(f"{word}[{bit}]")

    def add_instance(self, statement):
        cell, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth, start = 0, index + 2
                for end in range(start, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[end], 0)
                    if depth == 0:
                        break
                pins[pin] = net_name(statement[start + 1:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def index(self):
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None and pin in OUTPUT_PINS:
                    self.drivers[self.find(net)] = (name, cell, pin)

    def is_port(self, net, port):
        return self.find(net) == self.find(port)

    def source(self, net, through):
        """Follow a net back through cells that match through to its source."""
        inverted = False
        for _ in range(256):
            if net is None:
                return None, inverted
            driver = self.drivers.get(self.find(net))
            if driver is None:
                return net, inverted
            name, cell, pin = driver
            if not through(cell):
                return driver, inverted
            inverted ^= bool(INVERTER.match(cell))
            net = self.instances[name][1].get("A")
        return None, inverted


def write_verilog(database):
    folder = tempfile.mkdtemp(prefix="check_clock_gates")
    script = os.path.join(folder, "write.tcl")
    netlist = os.path.join(folder, "netlist.v")
    with open(script, "w") as stream:
        stream.write(f"read_db {database}\nwrite_verilog {netlist}\nexit\n")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True,
                   stdout=subprocess.DEVNULL)
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat Verilog netlist or .odb database")
    parser.add_argument("--min-gated", type=float,
                        help="least share of flip-flops behind a clock gate (0 to 1)")
    arguments = parser.parse_args()

    path = arguments.netlist
    if path.endswith(".odb"):
        path = write_verilog(path)
    netlist = Netlist(path)
    netlist.index()
    if "scan_en" not in netlist.inputs:
        sys.exit(f"{arguments.netlist}: no input port scan_en")

    faults = []
    gates = 0
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if cell in UNTESTABLE_GATES:
            faults.append(f"{name}: {cell} has no test enable")
        if cell != GATE:
            continue
        gates += 1
        source, _ = netlist.source(pins.get("SCE"), BUFFER.match)
        if source is None:
            faults.append(f"{name}/SCE: tied to a constant or unconnected")
        elif isinstance(source, tuple):
            faults.append(f"{name}/SCE: driven by {source[0]}/{source[2]} ({source[1]})")
        elif not netlist.is_port(source, "scan_en"):
            faults.append(f"{name}/SCE: on {source}, not on scan_en")

    flops = gated = 0
    for name, (cell, pins) in netlist.instances.items():
        if not FLOP.match(cell):
            continue
        flops += 1
        source, _ = netlist.source(pins.get("CLK"),
                                   lambda cell: BUFFER.match(cell) or INVERTER.match(cell))
        if isinstance(source, tuple) and source[1] == GATE:
            gated += 1

    share = gated / flops if flops else 0.0
    print(f"{gates} clock gates, {flops} flip-flops, {gated} behind a gate ({100 * share:.1f}%)")
    if arguments.min_gated is not None and share < arguments.min_gated:
        faults.append(f"gated share {100 * share:.1f}% is under {100 * arguments.min_gated:.1f}%")
    if gates == 0:
        faults.append("no clock gate found")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS every clock gate is sg13g2_slgcp_1 with SCE on scan_en")


if __name__ == "__main__":
    main()
