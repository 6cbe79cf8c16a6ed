"""Spare cells: the instances named spare_*, and how each must be tied off."""

import collections
import re

PREFIX = "spare_"
TIES = {"sg13g2_tielo": ("L_LO", "tielo"), "sg13g2_tiehi": ("L_HI", "tiehi")}
DIODE = "sg13g2_antennanp"
FLOP = re.compile(r"sg13g2_s?df\w*$")

# a spare flop is clocked by nothing, held out of reset and off the scan chains
FLOP_TIES = {"CLK": "tielo", "D": "tielo", "SCD": "tielo", "SCE": "tielo", "RESET_B": "tiehi"}


class Spares:
    """Spare cells of one netlist and the faults of their ties.

    cells maps each spare to (cell name, {pin: (direction, net or None)}) with every
    signal pin of the cell. driver(net) gives (instance, cell, pin) of the driving
    pin, a text such as "port rst_n" or "constant 0", or None; loads(net) gives
    the (instance, cell, pin) of the other pins on the net, "port NAME" for ports.
    """

    def __init__(self, prefix, cells, driver, loads):
        self.prefix = prefix
        self.cells = cells
        self.faults = []
        self.flops = sorted(name for name, (cell, _) in cells.items() if FLOP.match(cell))
        for name in sorted(cells):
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
        if self.cells:
            text += ": " + ", ".join(f"{cell} {count}" for cell, count in sorted(self.counts().items()))
        return text

    def check(self, name, driver, loads):
        cell, pins = self.cells[name]
        if not pins:
            self.faults.append(f"spare cell {name}: no pins known for {cell}")
        for pin, (direction, net) in sorted(pins.items()):
            others = [] if net is None else [load for load in loads(net) if load[:2] != (name, cell)]
            others = [load for load in others if isinstance(load, str) or load[1] != DIODE]
            if cell == DIODE:
                if others or (net is not None and driver(net) is not None):
                    self.faults.append(f"{name}/{pin} is on net {net}: a spare diode's pin must be open")
            elif cell in TIES:
                strangers = [describe(load) for load in others if isinstance(load, str) or load[0] not in self.cells]
                if strangers:
                    self.faults.append(f"spare tie {name} drives {', '.join(strangers[:3])}, which is no spare cell")
            elif direction != "input":
                if others:
                    self.faults.append(f"{name}/{pin} drives {', '.join(describe(load) for load in others[:3])}:"
                                       " a spare's outputs must be open")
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
            self.faults.append(f"{name}/{pin} is on net {net} from {describe(source)}: every spare input must be on a tie cell")
            return
        if not FLOP.match(cell):
            return
        expected = FLOP_TIES.get(pin)
        if expected is None:
            self.faults.append(f"{name}/{pin}: no tie is defined for this pin of a spare flop ({cell})")
        elif kind != expected:
            self.faults.append(f"{name}/{pin} is on {net} from {describe(source)}: a spare flop's {pin} must be on a {expected}")


def describe(item):
    if item is None:
        return "nothing"
    if isinstance(item, str):
        return item
    name, cell, pin = item
    return f"{name}/{pin} ({cell})"


def from_netlist(netlist, prefix=PREFIX):
    """Spares of a netlist read by flow/netlist.py."""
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
    return Spares(prefix, cells, driver, loads)
