"""Flat gate-level netlist of IHP SG13G2 cells, read with the cell functions from Liberty."""

import glob
import itertools
import os
import re
import subprocess
import tempfile

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STANDARD_CELLS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{cell}_typ_1p20V_25C.lib")

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]")


class NetlistError(Exception):
    pass


# liberty groups

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    words = LIBERTY_TOKEN.findall(text)

    root = Group("root", [])
    stack = [root]
    statement = []
    for word in words:
        if word == "{":
            name = statement[0]
            arguments = [argument.strip('"') for argument in statement[2:-1] if argument != ","]
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            statement = []
        elif word == "}":
            stack.pop()
            statement = []
        elif word == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1].attributes[statement[0]] = " ".join(statement[2:]).strip('"')
            statement = []
        else:
            statement.append(word)
    return root


# boolean functions

def parse_function(text):
    """Liberty function string to a nested tuple expression."""
    words = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "!":
            return ("not", primary())
        if word == "(":
            inner = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
            node = inner
        elif word in ("0", "1"):
            node = ("const", int(word))
        else:
            node = ("var", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    expression = disjunction()
    if position != len(words):
        raise NetlistError(f"cannot read function {text!r}")
    return expression


def variables(expression):
    if expression[0] == "var":
        return {expression[1]}
    if expression[0] == "const":
        return set()
    return set().union(*(variables(operand) for operand in expression[1:]))


def evaluate(expression, values):
    kind = expression[0]
    if kind == "var":
        return values[expression[1]]
    if kind == "const":
        return expression[1]
    if kind == "not":
        return 1 - evaluate(expression[1], values)
    first = evaluate(expression[1], values)
    second = evaluate(expression[2], values)
    if kind == "and":
        return first & second
    if kind == "or":
        return first | second
    return first ^ second


def literal(text):
    """(pin, level that makes the function true) of a single-pin function such as !RESET_B, else None."""
    expression = parse_function(text)
    names = variables(expression)
    if len(names) != 1:
        return None
    name = names.pop()
    return name, evaluate(expression, {name: 1})


# cells

class Cell:
    def __init__(self, group, bus_types):
        self.name = group.arguments[0]
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.three_state = set()
        self.flop = None
        self.latch = None
        self.gate = None
        self.functional_flop = None

        pins = list(group.children("pin"))
        for bus in group.children("bus"):
            bits = bus_types.get(bus.get("bus_type"))
            if bits is None:
                raise NetlistError(f"{self.name}: bus {bus.arguments[0]} has no known type")
            self.buses[bus.arguments[0]] = bits
            for bit in bits:
                self.directions[f"{bus.arguments[0]}[{bit}]"] = bus.get("direction")
        for pin in pins:
            name = pin.arguments[0]
            self.directions[name] = pin.get("direction")
            if pin.get("function") is not None:
                self.functions[name] = parse_function(pin.get("function"))
            if pin.get("three_state") is not None:
                self.three_state.add(name)

        flops = group.children("ff")
        latches = group.children("latch")
        if flops:
            self.flop = flops[0]
        if latches:
            self.latch = latches[0]
        if group.get("clock_gating_integrated_cell") is not None:
            roles = {}
            for pin in pins:
                for role in ("clock", "enable", "test", "out"):
                    if pin.get(f"clock_gate_{role}_pin", "false").strip('"') == "true":
                        roles[role] = pin.arguments[0]
            self.gate = roles
        # a scan flop's test cell gives its next state with scan enable low
        for test in group.children("test_cell"):
            if test.children("ff"):
                self.functional_flop = test.children("ff")[0]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def is_combinational(self):
        return self.flop is None and self.latch is None and self.gate is None and bool(self.functions)

    def storage_output(self, pin):
        """Parity of a flop output against the stored state, None for other pins."""
        storage = self.flop or self.latch
        if storage is None or pin not in self.functions:
            return None
        state, inverse = storage.arguments[0], storage.arguments[1]
        expression = self.functions[pin]
        if not variables(expression) <= {state, inverse}:
            return None
        return evaluate(expression, {state: 0, inverse: 1})

    def clock(self):
        """(clock pin, 1 for a falling-edge flop) from clocked_on."""
        found = literal(self.flop.get("clocked_on"))
        if found is None:
            raise NetlistError(f"{self.name}: clock {self.flop.get('clocked_on')!r} is not a single pin")
        pin, level = found
        return pin, 1 - level

    def data_pin(self):
        """Pin that sets the next state in functional mode (scan enable low)."""
        flop = self.functional_flop or self.flop
        expression = parse_function(flop.get("next_state"))
        names = variables(expression)
        if len(names) != 1:
            raise NetlistError(f"{self.name}: next state {flop.get('next_state')!r} has no single data pin")
        return names.pop()

    def asynchronous_pins(self):
        """[(pin, active level)] from the clear and preset functions."""
        pins = []
        for attribute in ("clear", "preset"):
            text = self.flop.get(attribute) if self.flop else None
            if text is None:
                continue
            found = literal(text)
            if found is None:
                raise NetlistError(f"{self.name}: {attribute} {text!r} is not a single pin")
            pins.append(found)
        return pins


class Liberty:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        for library in parse_liberty(path).children("library"):
            bus_types = {}
            for kind in library.children("type"):
                start, end = int(kind.get("bit_from")), int(kind.get("bit_to"))
                step = 1 if end >= start else -1
                bus_types[kind.arguments[0]] = list(range(start, end + step, step))
            for group in library.children("cell"):
                self.cells[group.arguments[0]] = Cell(group, bus_types)


def default_liberty(cell_names):
    paths = [STANDARD_CELLS]
    for name in sorted(cell_names):
        if name.startswith("RM_IHPSG13_"):
            paths.append(MACRO_LIBERTY.format(cell=name))
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise NetlistError(f"no Liberty file {missing[0]}")
    return paths


# verilog

def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in VERILOG_TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"unknown constant {token}")
    number = int(digits, base)
    width = int(width) if width else max(number.bit_length(), 1)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, liberty_paths=None):
        with open(path) as stream:
            text = stream.read()
        self.path = path
        self.module = None
        self.port_directions = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.values = {"1'b0": 0, "1'b1": 1}
        self.reductions = {}
        self.read(text)

        cell_names = {cell for cell, _ in self.instances.values()}
        self.liberty = Liberty(liberty_paths or default_liberty(cell_names))
        unknown = sorted(cell_names - set(self.liberty.cells))
        if unknown:
            raise NetlistError(f"cells without Liberty: {', '.join(unknown)}")
        self.index()

    # reading

    def read(self, text):
        statement = []
        for token in verilog_tokens(text):
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule" and not statement:
                continue
            else:
                statement.append(token)

    def statement(self, words):
        if not words:
            return
        keyword = words[0]
        if keyword == "module":
            if self.module is not None:
                raise NetlistError(f"more than one module, {self.module} and {words[1]}; the netlist must be flat")
            self.module = words[1]
        elif keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            self.declare(keyword, words[1:])
        elif keyword == "assign":
            equal = words.index("=")
            left, right = self.bits(words[1:equal]), self.bits(words[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(words)}")
            for first, second in zip(left, right):
                self.join(first, second)
        elif len(words) > 2 and words[2] == "(":
            self.instance(words)
        elif len(words) > 2 and words[1] == "#":
            raise NetlistError(f"parameterized instance {words[0]}; the netlist must contain cells only")
        else:
            raise NetlistError(f"cannot read statement: {' '.join(words[:8])}")

    def declare(self, keyword, words):
        bits = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            step = 1 if high >= low else -1
            bits = list(range(high, low - step, -step))
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            if bits is not None:
                self.widths[word] = bits
            if keyword in ("input", "output", "inout"):
                for bit in self.expand(word):
                    self.port_directions[bit] = keyword

    def expand(self, name):
        bits = self.widths.get(name)
        return [name] if bits is None else [f"{name}[{bit}]" for bit in bits]

    def bits(self, words):
        """Net bits of an expression, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                raise NetlistError(f"cannot read concatenation {' '.join(words)}")
            result, depth, start = [], 0, 1
            for index in range(1, len(words)):
                word = words[index]
                depth += {"{": 1, "}": -1, "(": 1, ")": -1}.get(word, 0)
                if (word == "," and depth == 0) or index == len(words) - 1:
                    result += self.bits(words[start:index])
                    start = index + 1
            return result
        if "'" in words[0]:
            return constant_bits(words[0])
        if len(words) == 1:
            return self.expand(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{words[0]}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            high, low = int(words[2]), int(words[4])
            step = 1 if high >= low else -1
            return [f"{words[0]}[{bit}]" for bit in range(high, low - step, -step)]
        raise NetlistError(f"cannot read expression {' '.join(words)}")

    def instance(self, words):
        cell, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth, start = 0, index + 2
                for end in range(start, len(words)):
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    if depth == 0:
                        break
                pins[pin] = self.bits(words[start + 1:end])
                index = end + 1
            else:
                index += 1
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants stay the representative of their class
        if first.startswith("1'b"):
            first, second = second, first
        self.alias[first] = second

    # connectivity

    def index(self):
        """Map every net to its driver and loads, pins split into bits."""
        self.connections = {}
        self.drivers = {}
        self.loads = {}
        for bit, direction in self.port_directions.items():
            if direction == "input":
                self.drivers[self.find(bit)] = ("port", bit)
        for value in ("1'b0", "1'b1"):
            self.drivers[value] = ("constant", int(value[-1]))

        for name, (cell_name, pins) in self.instances.items():
            cell = self.liberty.cells[cell_name]
            connection = {}
            for pin, nets in pins.items():
                if pin in cell.buses:
                    indices = cell.buses[pin]
                    if len(indices) != len(nets):
                        raise NetlistError(f"{name}/{pin}: {len(nets)} bits on a {len(indices)}-bit bus")
                    for bit, net in zip(indices, nets):
                        connection[f"{pin}[{bit}]"] = self.find(net)
                elif len(nets) == 1:
                    connection[pin] = self.find(nets[0])
                elif nets:
                    raise NetlistError(f"{name}/{pin}: {len(nets)} bits on a single pin")
            for pin, net in connection.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name}: {cell_name} has no pin {pin}")
                if direction in ("output", "inout"):
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers, {self.describe(self.drivers[net])} and {name}/{pin}")
                    self.drivers[net] = ("pin", name, pin)
                if direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((name, pin))
            self.connections[name] = connection

    def cell(self, name):
        return self.liberty.cells[self.instances[name][0]]

    def net(self, name, pin):
        return self.connections[name].get(pin)

    def describe(self, driver):
        if driver is None:
            return "nothing (undriven)"
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "constant":
            return f"constant {driver[1]}"
        if driver[0] == "loop":
            return f"a loop through {driver[1]}"
        return f"{driver[1]}/{driver[2]} ({self.instances[driver[1]][0]})"

    # constants and transparent cells

    def propagate(self, fixed):
        """Constant value of every net that the fixed port values and tie cells decide."""
        values = {"1'b0": 0, "1'b1": 1}
        pending = list(values)
        for port, value in fixed.items():
            if port not in self.port_directions:
                raise NetlistError(f"no port {port}")
            values[self.find(port)] = value
            pending.append(self.find(port))
        for name, (cell_name, _) in self.instances.items():
            cell = self.liberty.cells[cell_name]
            if cell.is_combinational() and not cell.inputs():
                pending += self.settle(name, values)

        while pending:
            net = pending.pop()
            for name, _ in self.loads.get(net, ()):
                if self.cell(name).is_combinational():
                    pending += self.settle(name, values)
        self.values = values
        return values

    def settle(self, name, values):
        cell = self.cell(name)
        known = []
        for pin in cell.outputs():
            net = self.net(name, pin)
            if net is None or net in values or pin in cell.three_state or pin not in cell.functions:
                continue
            kind = self.reduce(name, pin, values)
            if kind[0] == "constant":
                values[net] = kind[1]
                known.append(net)
        return known

    def reduce(self, name, pin, values):
        """What a combinational output is under the known constants.

        ("constant", v), ("wire", input pin, inverted) or ("logic",).
        """
        cell = self.cell(name)
        expression = cell.functions[pin]
        inputs = sorted(variables(expression))
        state = tuple(values.get(self.net(name, source)) for source in inputs)
        key = (cell.name, pin, state)
        if key in self.reductions:
            return self.reductions[key]
        if pin in cell.three_state:
            self.reductions[key] = ("logic",)
            return self.reductions[key]

        free = [source for source, value in zip(inputs, state) if value is None]
        fixed = {source: value for source, value in zip(inputs, state) if value is not None}
        table = {}
        for combination in itertools.product((0, 1), repeat=len(free)):
            table[combination] = evaluate(expression, {**fixed, **dict(zip(free, combination))})
        outcomes = set(table.values())
        if len(outcomes) == 1:
            result = ("constant", outcomes.pop())
        else:
            needed = [index for index in range(len(free))
                      if any(table[row] != table[row[:index] + (1 - row[index],) + row[index + 1:]]
                             for row in table)]
            result = ("logic",)
            if len(needed) == 1:
                index = needed[0]
                if all(table[row] == row[index] for row in table):
                    result = ("wire", free[index], 0)
                elif all(table[row] == 1 - row[index] for row in table):
                    result = ("wire", free[index], 1)
        self.reductions[key] = result
        return result

    def trace(self, net, through_gates=False):
        """Follow a net back to its source through cells that act as a buffer or an inverter.

        Returns (driver, inverted, gates): the driver tuple of the first cell that is not
        transparent (or a port, a constant, None if undriven) and, with through_gates, the
        clock gates passed from output to clock pin.
        """
        inverted = 0
        gates = []
        seen = set()
        values = self.values
        while True:
            if net is None:
                return None, inverted, gates
            if net in values:
                return ("constant", values[net]), inverted, gates
            if net in seen:
                return ("loop", net), inverted, gates
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "pin":
                return driver, inverted, gates
            _, name, pin = driver
            cell = self.cell(name)
            if through_gates and cell.gate and pin == cell.gate.get("out"):
                gates.append(name)
                net = self.net(name, cell.gate["clock"])
                continue
            if not cell.is_combinational() or pin not in cell.functions:
                return driver, inverted, gates
            kind = self.reduce(name, pin, values)
            if kind[0] == "constant":
                return ("constant", kind[1]), inverted, gates
            if kind[0] == "logic":
                return driver, inverted, gates
            inverted ^= kind[2]
            net = self.net(name, kind[1])


def load(path, liberty_paths=None):
    """Netlist from a Verilog file, or from an OpenROAD database through write_verilog."""
    if not path.endswith(".odb"):
        return Netlist(path, liberty_paths)
    with tempfile.TemporaryDirectory(prefix="netlist") as folder:
        script = os.path.join(folder, "write.tcl")
        verilog = os.path.join(folder, "netlist.v")
        with open(script, "w") as stream:
            stream.write(f"read_db {path}\nwrite_verilog {verilog}\nexit\n")
        subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)
        return Netlist(verilog, liberty_paths)


def hierarchy(name):
    """Enclosing instance path of a flattened instance name."""
    scope = re.sub(r"\[[^\]]*\]", "", name)
    scope = scope.split("$")[0]
    parts = scope.split(".")
    return ".".join(parts[:-1]) or "(top)"


def liberty_files(arguments):
    paths = []
    for pattern in arguments or []:
        paths += sorted(glob.glob(pattern))
    return paths or None
