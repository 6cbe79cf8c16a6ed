"""Functional patch of release 1.0's routed netlist from the synthesized 1.1 netlist.

Registers, macros and ports keep their names from synthesis to layout, so the
patch is found from the 1.1 netlist alone. Every register that 1.0 lacks is
new. A register, macro input or output port of 1.0 changes when its logic
reads a new register, and its whole fan-in cone up to registers, macros and
ports is copied from the 1.1 netlist. The old cone is left to the sweep of
the ECO stage. The result is a Tcl file of calls to the procedures of
eco/edit.tcl.
"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

import netlist  # noqa: E402

SUFFIX = re.compile(r"\$_\w+_$")
AUTO_NAME = re.compile(r"^_\d+_$")
WIDTH = 1024
MASK = (1 << WIDTH) - 1


def register_name(name):
    return SUFFIX.sub("", name)


def read_renamed(path):
    renamed = {}
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if len(words) == 2:
                renamed[words[0]] = words[1]
            elif words:
                raise SystemExit(f"patch: cannot read {line.strip()!r} in {path}")
    return renamed


def scan_twins(path):
    twins = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^\s*(sg13g2_dfrbpq_\d)\s+(sg13g2_sdfrbpq_\d)\s*$", line)
            if found:
                twins[found.group(1)] = found.group(2)
    if not twins:
        raise SystemExit(f"patch: no scan twins in {path}")
    return twins


def evaluate(expression, values):
    kind = expression[0]
    if kind == "var":
        return values[expression[1]]
    if kind == "const":
        return MASK if expression[1] else 0
    if kind == "not":
        return MASK ^ evaluate(expression[1], values)
    first = evaluate(expression[1], values)
    second = evaluate(expression[2], values)
    if kind == "and":
        return first & second
    if kind == "or":
        return first | second
    return first ^ second


def leaf_value(key):
    return random.Random(key).getrandbits(WIDTH)


def signatures(design, leaf_key):
    """Values of every net over WIDTH random states of the registers, macros and ports."""
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = design.drivers.get(current)
            if driver is None:
                values[current] = leaf_value(f"undriven {design.path} {current}")
            elif driver[0] == "constant":
                values[current] = MASK if driver[1] else 0
            elif driver[0] == "port":
                values[current] = leaf_value(f"port {driver[1]}")
            else:
                _, name, pin = driver
                cell = design.cell(name)
                if not cell.is_combinational():
                    values[current] = leaf_value(leaf_key(name, pin))
                else:
                    inputs = {}
                    waiting = False
                    for input_pin in cell.inputs():
                        input_net = design.connections[name].get(input_pin)
                        if input_net is None:
                            inputs[input_pin] = 0
                        elif input_net in values:
                            inputs[input_pin] = values[input_net]
                        else:
                            stack.append(input_net)
                            waiting = True
                    if waiting:
                        if len(stack) > 10 * len(design.instances):
                            raise SystemExit(f"patch: combinational loop at {current}")
                        continue
                    values[current] = evaluate(cell.functions[pin], inputs)
            stack.pop()
        return values[net]

    return value


def balanced(signature):
    ones = bin(signature).count("1")
    return WIDTH // 50 < ones < WIDTH - WIDTH // 50


def is_buffer(cell, pin):
    return cell.is_combinational() and cell.functions.get(pin) == ("var", "A") and cell.inputs() == ["A"]


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, design, final, renamed, twins):
        self.design = design
        self.final = final
        self.final_names = {register_name(name): name for name in final.instances}
        self.renamed = renamed
        self.twins = twins
        self.copied = {}
        self.new_flops = {}
        self.commands = []
        self.net_count = 0
        self.net_names = {}
        self.matched = 0
        self.inverted = 0
        self.value = signatures(design, self.leaf_key)
        self.known = self.final_nets()

    def leaf_key(self, name, pin):
        old = self.old_name(name)
        if old is None:
            return f"new {name} {pin}"
        return f"reg {register_name(old)} {pin}"

    # nets of 1.0 by their signature, drivers ahead of buffers
    def final_nets(self):
        value = signatures(self.final, lambda name, pin: f"reg {register_name(name)} {pin}")
        known = {}
        for net, driver in self.final.drivers.items():
            if driver[0] != "pin":
                continue
            _, name, pin = driver
            cell = self.final.cell(name)
            if cell.gate is not None or (cell.is_combinational() and not cell.inputs()):
                continue
            signature = value(net)
            if not balanced(signature):
                continue
            buffer = is_buffer(cell, pin)
            if signature not in known or (known[signature][2] and not buffer):
                known[signature] = (name, pin, buffer)
        return known

    # 1.0's name of a 1.1 register or macro, None for a new one
    def old_name(self, name):
        base = register_name(name)
        if base in self.renamed:
            return self.final_names.get(self.renamed[base])
        if AUTO_NAME.match(base):
            return None
        return self.final_names.get(base)

    def is_sequential(self, name):
        cell = self.design.cell(name)
        return not cell.is_combinational()

    def new_registers(self):
        found = []
        for name in self.design.instances:
            cell = self.design.cell(name)
            if cell.flop is not None and self.old_name(name) is None:
                found.append(name)
        return sorted(found)

    def tainted_nets(self, seeds):
        tainted = set()
        pending = []
        for name in seeds:
            for pin, net in self.design.connections[name].items():
                if self.design.cell(name).directions.get(pin) == "output":
                    pending.append(net)
        while pending:
            net = pending.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for load, pin in self.design.loads.get(net, []):
                cell = self.design.cell(load)
                if not cell.is_combinational():
                    continue
                for out_pin in cell.outputs():
                    out = self.design.connections[load].get(out_pin)
                    if out is not None:
                        pending.append(out)
        return tainted

    # a net of the copy, named after the 1.1 net
    def new_net(self, net):
        if net not in self.net_names:
            self.net_count += 1
            self.net_names[net] = f"eco_net_{self.net_count}"
            self.commands.append(f"eco_net {self.net_names[net]}")
        return self.net_names[net]

    # where a 1.1 net comes from in the patched database
    def source(self, net):
        driver = self.design.drivers.get(net)
        if driver is None:
            raise SystemExit(f"patch: net {net} has no driver")
        if driver[0] == "constant":
            return f"const {driver[1]}"
        if driver[0] == "port":
            return f"port {tcl_word(driver[1])}"
        _, name, pin = driver
        cell = self.design.cell(name)
        if cell.is_combinational() and cell.inputs():
            if is_buffer(cell, pin):
                return self.source(self.design.connections[name]["A"])
            signature = self.value(net)
            if balanced(signature) and signature in self.known:
                self.matched += 1
                found, found_pin, _ = self.known[signature]
                return f"pin {tcl_word(found)} {found_pin}"
            if balanced(signature) and MASK ^ signature in self.known:
                self.inverted += 1
                found, found_pin, _ = self.known[MASK ^ signature]
                return f"inverted {tcl_word(found)} {found_pin}"
            self.copy(name)
            return f"new {self.new_net(net)}"
        if cell.is_combinational():
            value = netlist.evaluate(cell.functions[pin], {})
            return f"const {value}"
        if cell.gate is not None:
            raise SystemExit(f"patch: clock gate {name} drives data net {net}")
        old = self.old_name(name)
        if old is not None:
            return f"pin {tcl_word(old)} {pin}"
        self.flop(name)
        return f"new {self.new_net(net)}"

    def copy(self, name):
        if name in self.copied:
            return
        cell_name, _ = self.design.instances[name]
        cell = self.design.cell(name)
        instance = f"eco_{len(self.copied) + 1}"
        self.copied[name] = instance
        pins = []
        for pin in cell.outputs():
            net = self.design.connections[name].get(pin)
            if net is not None:
                pins.append(f"{pin} {{new {self.new_net(net)}}}")
        for pin in cell.inputs():
            net = self.design.connections[name].get(pin)
            if net is not None:
                pins.append(f"{pin} {{{self.source(net)}}}")
        self.commands.append(f"eco_cell {instance} {cell_name} {{{' '.join(pins)}}}")

    # registers of 1.0 on the new one's clock, the nearest names first
    def clock_siblings(self, name, clock_pin):
        net = self.design.connections[name][clock_pin]
        siblings = []
        for load, pin in self.design.loads.get(net, []):
            if load == name or pin != clock_pin:
                continue
            old = self.old_name(load)
            if old is not None:
                siblings.append((-len(os.path.commonprefix([name, load])), old))
        if not siblings:
            raise SystemExit(f"patch: no register of release 1.0 shares the clock of {name}")
        return [old for _, old in sorted(siblings)]

    def flop(self, name):
        if name in self.new_flops:
            return
        cell_name, _ = self.design.instances[name]
        cell = self.design.cell(name)
        if cell_name not in self.twins:
            raise SystemExit(f"patch: {name} is a {cell_name}, which has no scan twin")
        self.new_flops[name] = register_name(name)
        clock_pin, _ = cell.clock()
        siblings = self.clock_siblings(name, clock_pin)
        pins = []
        for pin in cell.outputs():
            net = self.design.connections[name].get(pin)
            if net is not None:
                pins.append(f"{pin} {{new {self.new_net(net)}}}")
        for pin in cell.inputs():
            if pin == clock_pin:
                continue
            net = self.design.connections[name].get(pin)
            if net is not None:
                pins.append(f"{pin} {{{self.source(net)}}}")
        self.commands.append(f"eco_flop {tcl_word(name)} {self.twins[cell_name]} "
                             f"{{{' '.join(tcl_word(sibling) for sibling in siblings)}}} "
                             f"{clock_pin} {{{' '.join(pins)}}}")

    def run(self):
        seeds = self.new_registers()
        tainted = self.tainted_nets(seeds)
        changed = []
        for name in sorted(self.design.instances):
            cell = self.design.cell(name)
            if cell.is_combinational():
                continue
            if cell.gate is not None:
                if any(net in tainted for net in self.design.connections[name].values()):
                    raise SystemExit(f"patch: the enable of clock gate {name} changes")
                continue
            old = self.old_name(name)
            if old is None:
                continue
            for pin in cell.inputs():
                net = self.design.connections[name].get(pin)
                if net in tainted:
                    changed.append((name, old, pin, net))
        for name, old, pin, net in changed:
            self.commands.append(f"eco_rewire {tcl_word(old)} {pin} {{{self.source(net)}}}")
        ports = []
        for port, direction in sorted(self.design.port_directions.items()):
            if direction == "output" and self.design.find(port) in tainted:
                ports.append(port)
                self.commands.append(f"eco_port {tcl_word(port)} {{{self.source(self.design.find(port))}}}")
        return changed, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist of release 1.1")
    parser.add_argument("final", help="final netlist of release 1.0")
    parser.add_argument("--renamed", required=True, help="registers that synthesis named otherwise")
    parser.add_argument("--scan-replace", required=True, help="flow script with the scan twins")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = netlist.Netlist(arguments.netlist)
    final = netlist.Netlist(arguments.final)
    patch = Patch(design, final, read_renamed(arguments.renamed),
                  scan_twins(arguments.scan_replace))
    changed, ports = patch.run()
    with open(arguments.out, "w") as stream:
        stream.write(f"# generated by eco/patch.py from {os.path.basename(arguments.netlist)}\n")
        stream.write("\n".join(patch.commands) + "\n")
    print(f"patch: {len(patch.new_flops)} new registers, {len(changed)} register or macro pins and "
          f"{len(ports)} ports of release 1.0 changed, {len(patch.copied)} cells copied, "
          f"{patch.matched} nets taken from release 1.0 and {patch.inverted} through an inverter")
    for name in sorted(patch.new_flops):
        print(f"patch: new register {name}")
    for name, old, pin, net in changed:
        print(f"patch: changed {old}/{pin}")
    for port in ports:
        print(f"patch: changed port {port}")


if __name__ == "__main__":
    main()
