"""Spare cells: the instances named spare_*, and how each must be tied off."""

import collections
import os
import re

PREFIX = "spare_"
TIES = {"sg13g2_tielo": ("L_LO", "tielo"), "sg13g2_tiehi": ("L_HI", "tiehi")}
DIODE = "sg13g2_antennanp"
FLOP = re.compile(r"sg13g2_s?df\w*$")

# most loads on one tie net
TIE_LOADS = 8

# a spare flop is clocked by nothing, held out of reset and off the scan chains
FLOP_TIES = {"CLK": "tielo", "D": "tielo", "SCD": "tielo", "SCE": "tielo", "RESET_B": "tiehi"}


class Spares:
    """Spare cells of one netlist and the faults of their ties.

    cells maps each spare to (cell name, {pin: (direction, net or None)}) with every
    signal pin of the cell. driver(net) gives (instance, cell, pin) of the driving
    pin, a text such as "port rst_n" or "constant 0", or None; loads(net) gives
    the (instance, cell, pin) of the other pins on the net, "port NAME" for ports.
    used is the table of spares in use (read_table), or None where the design
    takes no spare. A spare in the table leaves cells and is judged as logic.
    """

    def __init__(self, prefix, cells, driver, loads, used=None):
        self.prefix = prefix
        self.table = used
        self.faults = []

        # a spare in the table of spares in use is ordinary logic from here on
        self.used = {}
        if used is not None:
            for name, (cell, group, function) in sorted(used.items()):
                if name not in cells and cell == DIODE and not any(kind == DIODE for kind, _ in cells.values()):
                    # a Verilog netlist holds no diode
                    continue
                if name not in cells:
                    self.faults.append(f"{name} ({cell}, {function}) is in the table of spares in use"
                                       f" but is no spare cell of the design")
                    continue
                if cells[name][0] != cell:
                    self.faults.append(f"{name} is a {cells[name][0]}, the table of spares in use has {cell}")
                if not same_group(group_of(name, prefix), group):
                    self.faults.append(f"{name} is in group {group_of(name, prefix)}, the table of spares in use"
                                       f" has {group}")
                if not in_use(cells[name], driver, loads, name, prefix):
                    self.faults.append(f"{name} is in the table of spares in use, but its inputs are still on"
                                       f" tie cells and its outputs open")
                self.used[name] = cells[name]
        self.cells = {name: value for name, value in cells.items() if name not in self.used}
        self.flops = sorted(name for name, (cell, _) in self.cells.items() if FLOP.match(cell))
        for name in sorted(self.cells):
            self.check(name, driver, loads)

        # Verilog keeps nets and instances in one name space, so the simulators
        # and Yosys refuse a tie net named as its tie cell
        nets = {net for _, pins in cells.values() for _, net in pins.values() if net is not None}
        for net in sorted(nets & set(cells)):
            self.faults.append(f"net {net} has the name of a spare cell, which a Verilog netlist cannot hold")

    def __contains__(self, name):
        return name in self.cells

    def __len__(self):
        return len(self.cells)

    def counts(self):
        return collections.Counter(cell for cell, _ in self.cells.values())

    def describe(self):
        text = f"{len(self.cells)} spare cells ({self.prefix}*)"
        if self.table is not None:
            text = f"{len(self.cells)} free spare cells ({self.prefix}*)"
        if self.cells:
            text += ": " + ", ".join(f"{cell} {count}" for cell, count in sorted(self.counts().items()))
        if self.table is not None:
            taken = collections.Counter(cell for cell, _ in self.used.values())
            text += f"; {len(self.used)} spares in use, counted as logic"
            if taken:
                text += ": " + ", ".join(f"{cell} {count}" for cell, count in sorted(taken.items()))
        return text

    def missing(self):
        """Text added to a fault of a free spare when a table of spares in use is given."""
        return "" if self.table is None else ", and the spare is missing from the table of spares in use"

    def check(self, name, driver, loads):
        cell, pins = self.cells[name]
        if not pins:
            self.faults.append(f"spare cell {name}: no pins known for {cell}")
        for pin, (direction, net) in sorted(pins.items()):
            others = [] if net is None else [load for load in loads(net) if load[:2] != (name, cell)]
            others = [load for load in others if isinstance(load, str) or load[1] != DIODE]
            if cell == DIODE:
                if others or (net is not None and driver(net) is not None):
                    self.faults.append(f"{name}/{pin} is on net {net}: a spare diode's pin must be open{self.missing()}")
            elif cell in TIES:
                strangers = [describe(load) for load in others
                             if isinstance(load, str) or (load[0] not in self.cells and load[0] not in self.used)]
                if strangers:
                    self.faults.append(f"spare tie {name} drives {', '.join(strangers[:3])}, which is no spare cell")
                if self.table is not None and len(others) > TIE_LOADS:
                    self.faults.append(f"spare tie {name} drives {len(others)} loads on {net}, more than {TIE_LOADS}")
            elif direction != "input":
                if others:
                    self.faults.append(f"{name}/{pin} drives {', '.join(describe(load) for load in others[:3])}:"
                                       f" a spare's outputs must be open{self.missing()}")
            else:
                self.check_input(name, cell, pin, net, driver)

    def check_input(self, name, cell, pin, net, driver):
        if net is None:
            self.faults.append(f"{name}/{pin} is left open: every spare input must be on a tie cell")
            return
        source = driver(net)
        kind = None
        if isinstance(source, tuple) and source[1] in TIES and TIES[source[1]][0] == source[2]:
            kind = TIES[source[1]][1]
        if kind is None:
            self.faults.append(f"{name}/{pin} is on net {net} from {describe(source)}: every spare input must be"
                               f" on a tie cell{self.missing()}")
            return
        if not FLOP.match(cell):
            return
        expected = FLOP_TIES.get(pin)
        if expected is None:
            self.faults.append(f"{name}/{pin}: no tie is defined for this pin of a spare flop ({cell})")
        elif kind != expected:
            self.faults.append(f"{name}/{pin} is on {net} from {describe(source)}: a spare flop's {pin} must be on a {expected}")


def group_of(name, prefix=PREFIX):
    match = re.match(re.escape(prefix) + r"(g\d+)_", name)
    return match.group(1) if match else None


def same_group(found, listed):
    """Groups as g07, 07 or spare_g07 name the same group."""
    numbers = [re.findall(r"\d+", text or "") for text in (found, listed)]
    return all(len(digits) == 1 for digits in numbers) and int(numbers[0][0]) == int(numbers[1][0])


def in_use(spare, driver, loads, name, prefix=PREFIX):
    """Whether a spare has left its ties: an input off the tie cells, a load on an output or diode pin,
    or a tie cell driving a cell that is no spare."""
    cell, pins = spare
    for pin, (direction, net) in pins.items():
        if net is None:
            continue
        others = [load for load in loads(net) if isinstance(load, str) or load[0] != name]
        if cell in TIES:
            if any(isinstance(load, str) or not load[0].startswith(prefix) for load in others):
                return True
            continue
        if cell == DIODE or direction != "input":
            if others or (cell == DIODE and driver(net) is not None):
                return True
            continue
        source = driver(net)
        if not (isinstance(source, tuple) and source[1] in TIES and TIES[source[1]][0] == source[2]):
            return True
    return False


def read_table(path):
    """{instance: (cell, group, function)} of the spares in use, one a line, # for comments."""
    used = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = line.split(None, 3)
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: expected instance, cell, group and function, found '{line.strip()}'")
            name, cell, group, function = words
            if name in used:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            used[name] = (cell, group, function.strip())
    return used


def table_option(parser):
    parser.add_argument("--spares-used", metavar="TABLE",
                        help="table of the spares in use (instance, cell, group, function), which count as logic;"
                             " the other spares keep their ties")


def load_table(path):
    """The table of spares in use, or None without one. Raises ValueError on a line that is not understood."""
    if path is None:
        return None
    if not os.path.isfile(path):
        raise ValueError(f"missing table of spares in use {path}")
    return read_table(path)


def describe(item):
    if item is None:
        return "nothing"
    if isinstance(item, str):
        return item
    name, cell, pin = item
    return f"{name}/{pin} ({cell})"


def from_netlist(netlist, prefix=PREFIX, used=None):
    """Spares of a netlist read by flow/netlist.py, used the table of spares in use or None."""
    outputs = {netlist.find(bit) for bit, direction in netlist.port_directions.items() if direction != "input"}

    def driver(net):
        found = netlist.drivers.get(net)
        if found is None:
            return None
        if found[0] == "pin":
            return (found[1], netlist.instances[found[1]][0], found[2])
        return f"{found[0]} {found[1]}"

    def loads(net):
        found = [(name, netlist.instances[name][0], pin) for name, pin in netlist.loads.get(net, ())]
        return found + ([f"port {net}"] if net in outputs else [])

    cells = {}
    for name, (cell_name, _) in netlist.instances.items():
        if name.startswith(prefix):
            cell = netlist.liberty.cells[cell_name]
            cells[name] = (cell_name, {pin: (direction, netlist.net(name, pin))
                                       for pin, direction in cell.directions.items()})
    return Spares(prefix, cells, driver, loads, used)
