"""Patch of release 1.2's final netlist mapped onto the spare cell types."""

import argparse
import collections
import importlib.util
import json
import os
import random
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))

import netlist  # noqa: E402

spec = importlib.util.spec_from_file_location("eco_patch", os.path.join(HERE, "..", "eco", "patch.py"))
eco = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco)

SPARE_TYPES = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_buf_4"]
SPARE_FLOP = "sg13g2_sdfrbpq_1"
# area recovery of the mapper: ABC's default script duplicates logic for delay,
# and every copy takes a spare
ABC_SCRIPT = "+strash;&get,-n;&dch,-f;&nf,-R,1000;&put"
CLOCK_PORTS = {"clk", "ctl_clk", "scan_clk"}
DELAY_CHAIN = re.compile(r"^sg13g2_(buf|dlygate)")

# Decodes of the register map are far too rare for random values, so a net
# whose support is this small is matched by its whole truth table, and one up
# to WIDE_LIMIT by ABC's equivalence check.
SUPPORT_LIMIT = 22
WIDE_LIMIT = 64
CHUNK_BITS = 16


class Logic:
    def __init__(self, design, leaf_key, limit):
        self.design = design
        self.leaf_key = leaf_key
        self.limit = limit
        self.supports = {}

    def leaf(self, net):
        """key of a net that ends a cone, None for a net of combinational logic"""
        driver = self.design.drivers.get(net)
        if driver is None:
            return f"undriven {net}"
        if driver[0] == "constant":
            return ("const", driver[1])
        if driver[0] == "port":
            return f"port {driver[1]}"
        _, name, pin = driver
        cell = self.design.cell(name)
        if cell.is_combinational():
            if not cell.inputs():
                return ("const", netlist.evaluate(cell.functions[pin], {}))
            return None
        return self.leaf_key(name, pin)

    def fanin(self, net):
        _, name, pin = self.design.drivers[net]
        cell = self.design.cell(name)
        return name, pin, cell, [self.design.connections[name].get(source) for source in cell.inputs()]

    def support(self, net):
        """leaf keys of a net's cone, None above the limit"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.supports[current] = frozenset() if isinstance(key, tuple) else frozenset([key])
                stack.pop()
                continue
            inputs = [source for source in self.fanin(current)[3] if source is not None]
            waiting = [source for source in inputs if source not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            found = frozenset()
            for source in inputs:
                if self.supports[source] is None:
                    found = None
                    break
                found |= self.supports[source]
                if len(found) > self.limit:
                    found = None
                    break
            self.supports[current] = found
            stack.pop()
        return self.supports[net]

    def value(self, net, leaves, memo, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                memo[current] = (mask if key[1] else 0) if isinstance(key, tuple) else leaves(key)
                stack.pop()
                continue
            name, pin, cell, inputs = self.fanin(current)
            waiting = [source for source in inputs if source is not None and source not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {source_pin: (memo[source] if source is not None else 0)
                      for source_pin, source in zip(cell.inputs(), inputs)}
            memo[current] = evaluate(cell.functions[pin], values, mask)
            stack.pop()
        return memo[net]

    def table(self, net, keys):
        """truth table over the sorted keys, in chunks of 2**CHUNK_BITS rows"""
        low = min(len(keys), CHUNK_BITS)
        width = 1 << low
        mask = (1 << width) - 1
        patterns = []
        for index in range(low):
            block = ((1 << (1 << index)) - 1) << (1 << index)
            pattern = 0
            for start in range(0, width, 2 << index):
                pattern |= block << start
            patterns.append(pattern)
        chunks = []
        for high in range(1 << (len(keys) - low)):
            assignment = {key: patterns[index] for index, key in enumerate(keys[:low])}
            for index, key in enumerate(keys[low:]):
                assignment[key] = mask if (high >> index) & 1 else 0
            chunks.append(self.value(net, assignment.__getitem__, {}, mask))
        return tuple(chunks), mask


def evaluate(expression, values, mask):
    kind = expression[0]
    if kind == "var":
        return values[expression[1]]
    if kind == "const":
        return mask if expression[1] else 0
    if kind == "not":
        return mask ^ evaluate(expression[1], values, mask)
    first = evaluate(expression[1], values, mask)
    second = evaluate(expression[2], values, mask)
    if kind == "and":
        return first & second
    if kind == "or":
        return first | second
    return first ^ second


def random_leaf(key):
    return random.Random(key).getrandbits(eco.WIDTH)


class Cones(eco.Patch):
    """the cones of the new and changed registers, cut where release 1.2 has the net"""

    def __init__(self, design, final, renamed, twins):
        self.design = design
        self.final = final
        self.final_names = {eco.register_name(name): name for name in final.instances}
        self.renamed = renamed
        self.twins = twins
        self.new = Logic(design, self.leaf_key, SUPPORT_LIMIT)
        self.old = Logic(final, self.final_key, SUPPORT_LIMIT)
        self.new_wide = Logic(design, self.leaf_key, WIDE_LIMIT)
        self.old_wide = Logic(final, self.final_key, WIDE_LIMIT)
        self.proofs = 0
        self.new_signature = {}
        self.old_signature = {}
        self.cells = {}
        self.flops = {}
        self.inputs = {}
        self.matched = collections.Counter()
        self.index_final()

    @staticmethod
    def final_key(name, pin):
        return f"reg {eco.register_name(name)} {pin}"

    def signature(self, side, net):
        logic, memo = (self.new, self.new_signature) if side == "new" else (self.old, self.old_signature)
        return logic.value(net, random_leaf, memo, eco.MASK)

    # nets of release 1.2 by support, and the balanced ones by value
    def index_final(self):
        self.by_support = collections.defaultdict(list)
        self.by_wide = collections.defaultdict(list)
        self.by_value = {}
        for net, driver in self.final.drivers.items():
            if driver[0] != "pin":
                continue
            _, name, pin = driver
            cell = self.final.cell(name)
            if not cell.is_combinational() or not cell.inputs():
                continue
            buffer = eco.is_buffer(cell, pin)
            support = self.old.support(net)
            if support is not None and support:
                self.by_support[support].append((buffer, net))
            elif support is None and self.old_wide.support(net) is not None:
                self.by_wide[self.old_wide.support(net)].append((buffer, net))
            else:
                signature = self.signature("old", net)
                if eco.balanced(signature) and (signature not in self.by_value or (self.by_value[signature][0]
                                                                                     and not buffer)):
                    self.by_value[signature] = (buffer, net)
        for entries in list(self.by_support.values()) + list(self.by_wide.values()):
            entries.sort()

    def same(self, net, old_net):
        """1 if equal, -1 if complementary, 0 otherwise"""
        support = self.new.support(net)
        if support is not None and support == self.old.support(old_net):
            keys = sorted(support)
            mine, mask = self.new.table(net, keys)
            theirs, _ = self.old.table(old_net, keys)
            if mine == theirs:
                return 1
            if all(first == mask ^ second for first, second in zip(mine, theirs)):
                return -1
            return 0
        if support is None and self.old.support(old_net) is None:
            first, second = self.signature("new", net), self.signature("old", old_net)
            wide = self.new_wide.support(net)
            if wide is not None and wide == self.old_wide.support(old_net):
                if first == second and self.prove(net, old_net, False):
                    return 1
                if first == eco.MASK ^ second and self.prove(net, old_net, True):
                    return -1
                return 0
            if first == second:
                return 1
            if first == eco.MASK ^ second:
                return -1
        return 0

    def prove(self, net, old_net, inverted):
        self.proofs += 1
        with tempfile.TemporaryDirectory(prefix="patch") as folder:
            first = os.path.join(folder, "new.blif")
            second = os.path.join(folder, "old.blif")
            keys = sorted(self.new_wide.support(net))
            write_blif(self.new_wide, net, keys, first, False)
            write_blif(self.old_wide, old_net, keys, second, inverted)
            result = subprocess.run(["yosys-abc", "-c", f"cec {first} {second}"], capture_output=True, text=True)
        if "Networks are equivalent" in result.stdout:
            return True
        if "Networks are NOT EQUIVALENT" in result.stdout or "are not equivalent" in result.stdout.lower():
            return False
        raise SystemExit(f"patch: ABC's cec gave no verdict: {result.stdout[-400:]} {result.stderr[-400:]}")

    def match(self, net):
        support = self.new.support(net)
        if support is not None:
            if any(key.startswith("new ") for key in support):
                return None
            inverted = None
            for _, candidate in self.by_support.get(support, []):
                found = self.same(net, candidate)
                if found == 1:
                    return candidate, False
                if found == -1 and inverted is None:
                    inverted = candidate
            return (inverted, True) if inverted is not None else None
        wide = self.new_wide.support(net)
        if wide is not None and not any(key.startswith("new ") for key in wide):
            inverted = None
            for _, candidate in self.by_wide.get(wide, []):
                found = self.same(net, candidate)
                if found == 1:
                    return candidate, False
                if found == -1 and inverted is None:
                    inverted = candidate
            if inverted is not None:
                return inverted, True
        signature = self.signature("new", net)
        if eco.balanced(signature):
            if signature in self.by_value:
                return self.by_value[signature][1], False
            if eco.MASK ^ signature in self.by_value:
                return self.by_value[eco.MASK ^ signature][1], True
        return None

    # a net of release 1.2 that the patch reads, named by its driver
    def tap(self, old_net, inverted=False):
        driver = self.final.drivers[old_net]
        if driver[0] == "port":
            old_net = self.after_delay(old_net)
            driver = self.final.drivers[old_net]
        if driver[0] == "port":
            reference = {"kind": "port", "port": driver[1], "net": old_net}
        else:
            reference = {"kind": "pin", "instance": driver[1], "pin": driver[2], "net": old_net}
        if old_net not in self.inputs:
            self.inputs[old_net] = dict(reference, name=f"tap_{len(self.inputs)}")
        name = self.inputs[old_net]["name"]
        return f"!{name}" if inverted else name

    # loads join the end of the port's buffer and delay chain
    def after_delay(self, net):
        while True:
            loads = self.final.loads.get(net, [])
            if len(loads) != 1 or not DELAY_CHAIN.match(self.final.instances[loads[0][0]][0]):
                return net
            net = self.final.connections[loads[0][0]]["X"]

    def source(self, net):
        driver = self.design.drivers.get(net)
        if driver is None:
            raise SystemExit(f"patch: net {net} has no driver")
        if driver[0] == "constant":
            return f"const_{driver[1]}"
        if driver[0] == "port":
            old = self.final.find(driver[1])
            self.matched["port"] += 1
            return self.tap(old)
        _, name, pin = driver
        cell = self.design.cell(name)
        if cell.is_combinational() and not cell.inputs():
            return f"const_{netlist.evaluate(cell.functions[pin], {})}"
        if cell.is_combinational():
            if eco.is_buffer(cell, pin):
                return self.source(self.design.connections[name]["A"])
            found = self.match(net)
            if found is not None:
                self.matched["inverted" if found[1] else "net"] += 1
                return self.tap(*found)
            self.copy(name)
            return f"w_{net}"
        if cell.gate is not None:
            raise SystemExit(f"patch: clock gate {name} drives data net {net}")
        old = self.old_name(name)
        if old is not None:
            self.matched["register"] += 1
            return self.tap(self.final.connections[old][pin])
        self.flop(name)
        return f"q_{eco.register_name(name)}"

    def copy(self, name):
        if name in self.cells:
            return
        self.cells[name] = None
        cell = self.design.cell(name)
        pins = {}
        for pin in cell.inputs():
            net = self.design.connections[name].get(pin)
            pins[pin] = self.source(net) if net is not None else "const_0"
        outputs = {pin: f"w_{self.design.connections[name][pin]}" for pin in cell.outputs()
                   if self.design.connections[name].get(pin) is not None}
        self.cells[name] = (cell, pins, outputs)

    def flop(self, name):
        if name in self.flops:
            return
        self.flops[name] = None
        cell = self.design.cell(name)
        clock_pin, _ = cell.clock()
        data_pin = cell.data_pin()
        self.flops[name] = {
            "name": eco.register_name(name),
            "siblings": self.clock_siblings(name, clock_pin),
            "reset_siblings": self.reset_siblings(name),
            "d": self.source(self.design.connections[name][data_pin]),
        }

    def reset_siblings(self, name):
        net = self.design.connections[name]["RESET_B"]
        found = []
        for load, pin in self.design.loads.get(net, []):
            old = self.old_name(load) if load != name else None
            if pin == "RESET_B" and old is not None:
                found.append(old)
        return sorted(found)

    def is_clock(self, net):
        driver, _, gates = self.design.trace(net, through_gates=True)
        return bool(gates) or (driver is not None and driver[0] == "port" and driver[1] in CLOCK_PORTS)

    def changed_pins(self):
        """data pins of release 1.2's registers and macros whose function changes"""
        changed = []
        for name in sorted(self.design.instances):
            cell = self.design.cell(name)
            if cell.is_combinational():
                continue
            old = self.old_name(name)
            if old is None:
                continue
            skip = set()
            if cell.gate is not None:
                skip.add(cell.gate["clock"])
            elif cell.flop is not None:
                skip.add(cell.clock()[0])
            for pin in cell.inputs():
                net = self.design.connections[name].get(pin)
                old_net = self.final.connections[old].get(pin)
                if pin in skip or net is None or old_net is None or self.is_clock(net):
                    continue
                if self.same(net, old_net) != 1:
                    if cell.gate is not None:
                        raise SystemExit(f"patch: the enable of clock gate {old} changes")
                    changed.append((old, pin, net))
        # the chains end on the scan outputs, which synthesis ties low
        for port, direction in sorted(self.design.port_directions.items()):
            if direction == "output" and not port.startswith("scan_out") and self.same(self.design.find(port), self.final.find(port)) != 1:
                raise SystemExit(f"patch: output port {port} changes, which needs more than a register")
        return changed


def split(cones, final, old_net, source):
    """the new function as the old net OR a smaller term, where the old net is a function of the taps"""
    taps = {entry["net"]: entry["name"] for entry in cones.inputs.values()}
    cells = {}
    for name, (cell, pins, results) in cones.cells.items():
        for pin, wire in results.items():
            cells[wire] = (cell.functions[pin], pins)

    def new_value(name, env, mask, memo):
        if name.startswith("!"):
            return mask ^ new_value(name[1:], env, mask, memo)
        if name.startswith("const_"):
            return mask if name.endswith("1") else 0
        if name in env:
            return env[name]
        if name not in memo:
            function, pins = cells[name]
            memo[name] = evaluate(function, {pin: new_value(value, env, mask, memo) for pin, value in pins.items()},
                                  mask)
        return memo[name]

    old_cone = {}
    stack = [old_net]
    while stack:
        net = stack.pop()
        if net in taps or net in old_cone:
            continue
        driver = final.drivers.get(net)
        if driver is None or driver[0] != "pin" or not final.cell(driver[1]).is_combinational() \
                or not final.cell(driver[1]).inputs() or len(old_cone) > 200:
            return None
        cell = final.cell(driver[1])
        inputs = {pin: final.connections[driver[1]].get(pin) for pin in cell.inputs()}
        old_cone[net] = (cell.functions[driver[2]], inputs)
        stack.extend(value for value in inputs.values() if value is not None)

    def old_value(net, env, mask, memo):
        if net is None:
            return 0
        if net in taps:
            return env[taps[net]]
        if net not in memo:
            function, inputs = old_cone[net]
            memo[net] = evaluate(function, {pin: old_value(value, env, mask, memo) for pin, value in inputs.items()},
                                 mask)
        return memo[net]

    names = sorted(set(taps.values()) | {f"q_{entry['name']}" for entry in cones.flops.values()})
    if len(names) > SUPPORT_LIMIT:
        return None
    width = 1 << len(names)
    mask = (1 << width) - 1
    env = {}
    for index, name in enumerate(names):
        pattern = 0
        for row in range(width):
            if (row >> index) & 1:
                pattern |= 1 << row
        env[name] = pattern
    old = old_value(old_net, env, mask, {})
    new = new_value(source, env, mask, {})
    if old & ~new:
        return None
    old_taps = sorted({taps[net] for _, inputs in old_cone.values() for net in inputs.values() if net in taps}
                      | ({taps[old_net]} if old_net in taps else set()))
    best = None
    for row in range(1 << len(old_taps)):
        fixed = {name: (mask if (row >> index) & 1 else 0) for index, name in enumerate(old_taps)}
        if old_value(old_net, dict(env, **fixed), mask, {}) != 0:
            continue
        rest = new_value(source, dict(env, **fixed), mask, {})
        if old | rest == new:
            size = sum(1 for index in range(len(names)) if names[index] not in fixed
                       and rest != new_value(source, dict(env, **fixed, **{names[index]: 0}), mask, {}))
            if best is None or size < best[0]:
                best = (size, {name: ("const_1" if value else "const_0") for name, value in fixed.items()})
    return None if best is None else best[1]


def write_blif(logic, net, keys, path, inverted):
    """the cone of a net over its leaves, for ABC"""
    names = {key: f"x{index}" for index, key in enumerate(keys)}
    lines = []
    seen = {}
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        key = logic.leaf(current)
        if key is not None:
            if isinstance(key, tuple):
                seen[current] = f"c{len(seen)}"
                lines.append(f".names {seen[current]}" + ("\n1" if key[1] else ""))
            else:
                seen[current] = names[key]
            continue
        seen[current] = f"n{len(seen)}"
        name, pin, cell, inputs = logic.fanin(current)
        stack.extend(source for source in inputs if source is not None)
        lines.append((current, name, pin, cell, inputs))
    text = [".model cone", ".inputs " + " ".join(names[key] for key in keys), ".outputs out"]
    for line in lines:
        if isinstance(line, str):
            text.append(line)
            continue
        current, name, pin, cell, inputs = line
        operands = [seen[source] if source is not None else None for source in inputs]
        used = [(input_pin, operand) for input_pin, operand in zip(cell.inputs(), operands) if operand is not None]
        text.append(f".names {' '.join(operand for _, operand in used)} {seen[current]}")
        for row in range(1 << len(used)):
            values = {input_pin: (row >> index) & 1 for index, (input_pin, _) in enumerate(used)}
            values.update({input_pin: 0 for input_pin, operand in zip(cell.inputs(), operands) if operand is None})
            if netlist.evaluate(cell.functions[pin], values):
                text.append("".join(str((row >> index) & 1) for index in range(len(used))) + " 1")
    text.append(f".names {seen[net]} out")
    text.append("0 1" if inverted else "1 1")
    text.append(".end")
    with open(path, "w") as stream:
        stream.write("\n".join(text) + "\n")


def write_module(cones, outputs, path):
    """the copied cells as expressions, for Yosys"""
    wires = set()
    lines = []
    for name, (cell, pins, results) in cones.cells.items():
        for pin, wire in results.items():
            lines.append(f"  assign {verilog_name(wire)} = {expression(cell.functions[pin], pins)};")
            wires.add(wire)
    taps = [entry["name"] for entry in cones.inputs.values()]
    flops = [f"q_{entry['name']}" for entry in cones.flops.values()]
    ports = taps + flops + [name for name, _ in outputs]
    with open(path, "w") as stream:
        stream.write(f"module patch ({', '.join(verilog_name(port) for port in ports)});\n")
        for name in taps + flops:
            stream.write(f"  input {verilog_name(name)};\n")
        for name, _ in outputs:
            stream.write(f"  output {verilog_name(name)};\n")
        for wire in sorted(wires):
            stream.write(f"  wire {verilog_name(wire)};\n")
        for line in lines:
            stream.write(line + "\n")
        for index, (name, source) in enumerate(outputs):
            if isinstance(source, tuple):
                _, old, term, fixed = source
                stream.write(f"  assign {verilog_name(name)} = {operand(old)} | "
                             f"{fixed_expression(cones, term, fixed, {})};\n")
            else:
                stream.write(f"  assign {verilog_name(name)} = {operand(source)};\n")
        stream.write("endmodule\n")


def fixed_expression(cones, source, fixed, cells):
    """a net of the copied cone as one expression, with some taps held constant"""
    if not cells:
        for name, (cell, pins, results) in cones.cells.items():
            for pin, wire in results.items():
                cells[wire] = (cell.functions[pin], pins)
    if source.startswith("!"):
        return f"~({fixed_expression(cones, source[1:], fixed, cells)})"
    if source in fixed:
        return operand(fixed[source])
    if source in cells:
        function, pins = cells[source]
        return expression(function, {pin: f"({fixed_expression(cones, value, fixed, cells)})"
                                     for pin, value in pins.items()}, raw=True)
    return operand(source)


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def operand(name):
    if name.startswith("const_"):
        return f"1'b{name[-1]}"
    if name.startswith("!"):
        return f"~{verilog_name(name[1:])}"
    return verilog_name(name)


def expression(tree, pins, raw=False):
    kind = tree[0]
    if kind == "var":
        return pins[tree[1]] if raw else operand(pins[tree[1]])
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({expression(tree[1], pins, raw)})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(tree[1], pins, raw)} {symbol} {expression(tree[2], pins, raw)})"


def liberty_cells(path):
    with open(path) as stream:
        return re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", stream.read(), re.M)


def remap(module, liberty, mapped, log):
    dont_use = [cell for cell in liberty_cells(liberty) if cell not in SPARE_TYPES]
    script = [f"read_verilog {module}", "hierarchy -top patch", "proc", "opt -full", "techmap", "opt -fast",
              f"abc -liberty {liberty} -script {ABC_SCRIPT} " + " ".join(f"-dont_use {cell}" for cell in dont_use),
              "opt_clean -purge", f"write_verilog -noattr {mapped}"]
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode:
        raise SystemExit(f"patch: yosys failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist of release 1.3")
    parser.add_argument("final", help="final netlist of release 1.2")
    parser.add_argument("--renamed", required=True, help="registers that synthesis named otherwise")
    parser.add_argument("--scan-replace", required=True, help="flow script with the scan twins")
    parser.add_argument("--liberty", default=netlist.STANDARD_CELLS)
    parser.add_argument("--groups", required=True, help="spare group table")
    parser.add_argument("--work", required=True, help="folder for the cone module and its mapping")
    parser.add_argument("--out", required=True, help="patch as JSON")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    design = netlist.Netlist(arguments.netlist)
    final = netlist.Netlist(arguments.final)
    cones = Cones(design, final, eco.read_renamed(arguments.renamed), eco.scan_twins(arguments.scan_replace))
    print(f"patch: {sum(len(entries) for entries in cones.by_support.values())} nets of release 1.2 indexed by"
          f" support, {len(cones.by_value)} by value")

    changed = cones.changed_pins()
    new_registers = [name for name in cones.new_registers()]
    for name in new_registers:
        cones.flop(name)
    outputs = []
    for name, entry in cones.flops.items():
        outputs.append((f"d_{entry['name']}", entry.pop("d")))
    pins = []
    splits = 0
    for old, pin, net in changed:
        label = f"{eco.register_name(old)}/{pin}"
        source = cones.source(net)
        old_net = final.connections[old][pin]
        fixed = split(cones, final, old_net, source)
        if fixed is not None:
            splits += 1
            outputs.append((f"d_{label}", ("or", cones.tap(old_net), source, fixed)))
        else:
            outputs.append((f"d_{label}", source))
        pins.append({"instance": old, "pin": pin, "net": f"d_{label}"})
    print(f"patch: {len(cones.flops)} new registers, {len(changed)} pins of release 1.2 changed,"
          f" {len(cones.cells)} cells of the synthesis copied, taps: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(cones.matched.items())))
    for old, pin, net in changed:
        print(f"patch: changed {old}/{pin}")
    print(f"patch: {splits} of them built as their release 1.2 net OR a new term")

    module = os.path.join(arguments.work, "cones.v")
    mapped = os.path.join(arguments.work, "mapped.v")
    write_module(cones, outputs, module)
    remap(module, arguments.liberty, mapped, os.path.join(arguments.work, "yosys.log"))
    gates, connections = read_mapped(mapped)

    needed = collections.Counter(gate["type"] for gate in gates)
    needed[SPARE_FLOP] = len(cones.flops)
    patch = {
        "generated": "metal/patch.py",
        "taps": list(cones.inputs.values()),
        "flops": list(cones.flops.values()),
        "changed": pins,
        "gates": gates,
        "outputs": connections,
        "needed": dict(needed),
    }
    with open(arguments.out, "w") as stream:
        json.dump(patch, stream, indent=1)
    print_counts(needed, arguments.groups, final)


def read_mapped(path):
    """gates of the mapped module, and what drives each output"""
    mapped = netlist.Netlist(path)
    gates = []
    names = {}
    for name, (cell_name, _) in sorted(mapped.instances.items()):
        if cell_name not in SPARE_TYPES:
            raise SystemExit(f"patch: the mapping used {cell_name}, which is no spare type")
        names[name] = f"gate_{len(names)}"
    for name in names:
        cell = mapped.cell(name)
        pins = {}
        for pin, net in mapped.connections[name].items():
            pins[pin] = mapped_net(mapped, net, names)
        gates.append({"name": names[name], "type": mapped.instances[name][0], "pins": pins,
                      "outputs": cell.outputs()})
    connections = {}
    for port, direction in mapped.port_directions.items():
        if direction == "output":
            connections[port] = mapped_net(mapped, mapped.find(port), names)
    return gates, connections


def mapped_net(mapped, net, names):
    driver = mapped.drivers.get(net)
    if driver is None:
        raise SystemExit(f"patch: mapped net {net} has no driver")
    if driver[0] == "constant":
        return f"const_{driver[1]}"
    if driver[0] == "port":
        return driver[1]
    return f"{names[driver[1]]}/{driver[2]}"


def print_counts(needed, groups_path, final):
    groups = []
    with open(groups_path) as stream:
        for line in stream:
            words = line.split()
            if words and re.match(r"^g\d\d$", words[0]):
                groups.append((words[0], float(words[1]), float(words[2]), " ".join(words[3:-3])))
    free = collections.Counter()
    for name, (cell_name, _) in final.instances.items():
        found = re.match(r"^spare_(g\d\d)_", name)
        if found and cell_name in SPARE_TYPES + [SPARE_FLOP]:
            tied = all(final.connections[name].get(pin, "").startswith("spare_")
                       for pin in final.cell(name).inputs())
            if tied:
                free[(found.group(1), cell_name)] += 1
    anchor = next(((x, y) for name, x, y, placed in groups if placed == "u_ctl_regs"), None)
    if anchor is None:
        raise SystemExit(f"patch: no group placed for u_ctl_regs in {groups_path}")
    nearest = sorted(groups, key=lambda group: abs(group[1] - anchor[0]) + abs(group[2] - anchor[1]))[:4]
    print("patch: spare type        needed  free in " + " ".join(f"{name:>4}" for name, *_ in nearest))
    for cell_name in SPARE_TYPES + [SPARE_FLOP]:
        print(f"patch: {cell_name:<20} {needed.get(cell_name, 0):>3}          "
              + " ".join(f"{free[(name, cell_name)]:>4}" for name, *_ in nearest))


if __name__ == "__main__":
    main()
