#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from netlist import NetlistError, load  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SCOPE = "power_trace/tb/dut"
RUNS = ("workload", "half_rate", "idle")
TOLERANCE = 0.005
MIN_ANNOTATED = 0.95

MUX = "u_clock_reset.u_clock_mux.u_cell"
UNITS = ("in", "init", "flood", "node", "walk", "out", "bist", "ctl")
UNIT_GATES = [f"u_clock_reset.u_{unit}_gate.u_cell" for unit in UNITS]
MACRO_GATE = re.compile(r"(u_\w+)\.u_clock_gate\.u_cell")
MACRO_GROUPS = {
    "TB0/TB1": ("u_tb0", "u_tb1"),
    "LB0-3": ("u_lb0", "u_lb1", "u_lb2", "u_lb3"),
    "HQ+PN": ("u_hq", "u_pn"),
    "NB0-3": ("u_nb0", "u_nb1", "u_nb2", "u_nb3"),
    "RL": ("u_rl",),
}
GATE_CELL = "sg13g2_slgcp_1"
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf)")
MACRO_CLOCK = re.compile(r"[AB]_(BIST_)?CLK")
CHAIN_NAME = re.compile(r"(clock_balance|eco_clock)_")
HOLD_NAME = re.compile(r"(hold|grt_hold_|eco_hold_)\d")
SPARE = "spare_"

LEVELS = {
    "root": "root (mux, root buffer, taps)",
    "unit gate": "unit gates",
    "macro gate": "macro gates",
    "register gate": "register-enable gates",
    "ungated": "ungated subtree",
    "chain": "balancing chains",
    "trunk": "trunk",
    "leaf": "leaves",
    "dummy": "dummy loads (output open)",
    "unloaded": "unloaded buffers",
}


class Failure(Exception):
    pass


def mw(watts):
    return watts * 1e3


def close(value, reference, floor=1e-6):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), floor)


def short(name):
    match = re.fullmatch(r"u_clock_reset\.u_(\w+)_gate\.u_cell", name)
    if match:
        return match.group(1)
    match = MACRO_GATE.fullmatch(name)
    if match:
        return match.group(1)[2:].upper()
    return name


def family(name):
    match = re.match(r"(clock_balance|eco_clock|clkbuf_leaf|clock_level|clock_leaf|clock_root|spare_g)", name)
    if match:
        return match.group(1)
    return re.match(r"[A-Za-z_]*", name).group(0).rstrip("_") or "_N_"


def registers(counts, width=60):
    text = ", ".join(f"{name} {count}" for name, count in counts.items())
    return text if len(text) <= width else text[:width - 3] + "..."


def types(cells):
    return ", ".join(f"{cell.replace('sg13g2_', '')} {count}" for cell, count in Counter(cells).most_common())


# clock tree from the netlist

class Node:
    def __init__(self, name, cell, parent):
        self.name = name
        self.cell = cell
        self.parent = parent
        self.net = None
        self.children = []
        self.flops = []
        self.macro_pins = []
        self.subtree = None
        self.level = None
        self.role = None


def output_net(netlist, name):
    cell = netlist.cell(name)
    nets = [netlist.net(name, pin) for pin in cell.outputs() if netlist.net(name, pin)]
    return nets[0] if nets else None


def clock_tree(netlist):
    if MUX not in netlist.instances:
        raise Failure(f"{netlist.path} has no clock mux {MUX}")
    macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith("RM_IHPSG13_"))
    missing = [gate for gate in UNIT_GATES if gate not in netlist.instances]
    if missing:
        raise Failure(f"{netlist.path} has no unit clock gate {', '.join(missing)}")
    macro_gates = sorted(name for name in netlist.instances if MACRO_GATE.fullmatch(name))
    if len(macro_gates) != len(macros):
        raise Failure(f"{netlist.path} has {len(macro_gates)} macro clock gates for {len(macros)} macros")
    root_gates = UNIT_GATES + macro_gates

    nodes = {MUX: Node(MUX, netlist.instances[MUX][0], None)}
    pending = [MUX]
    while pending:
        node = nodes[pending.pop()]
        node.net = output_net(netlist, node.name)
        for load, pin in netlist.loads.get(node.net, []) if node.net else []:
            cell = netlist.instances[load][0]
            library = netlist.cell(load)
            if cell.startswith("RM_IHPSG13_") and MACRO_CLOCK.fullmatch(pin):
                node.macro_pins.append((load, pin))
            elif library.flop is not None and library.gate is None and pin == library.clock()[0]:
                node.flops.append(load)
            elif (TREE_CELL.match(cell) and pin == "A") or (cell == GATE_CELL and pin == "CLK"):
                if load in nodes:
                    raise Failure(f"clock cell {load} is reached twice")
                nodes[load] = Node(load, cell, node.name)
                node.children.append(load)
                pending.append(load)
            else:
                raise Failure(f"clock net {node.net} of {node.name} reaches {load}/{pin} ({cell}), which is no "
                              f"register clock pin, macro clock pin, buffer or clock gate")
    lost = [gate for gate in root_gates if gate not in nodes]
    if lost:
        raise Failure(f"root gates not below the clock mux: {', '.join(lost)}")

    # root: the mux and the buffers between it and the root gates
    for gate in root_gates:
        above = nodes[gate].parent
        while above is not None:
            nodes[above].level = "root"
            nodes[above].subtree = "root"
            above = nodes[above].parent
    heads = [(gate, gate) for gate in root_gates]
    for node in list(nodes.values()):
        if node.level == "root":
            heads += [("ungated", child) for child in node.children
                      if nodes[child].level != "root" and child not in root_gates]
            if node.flops or node.macro_pins:
                heads.append(("ungated", None))
    if sum(1 for subtree, _ in heads if subtree == "ungated") > 1:
        raise Failure("the ungated registers hang from more than one root buffer")

    def live(name):
        node = nodes[name]
        return node.cell == GATE_CELL or bool(node.children or node.flops or node.macro_pins)

    # the chain is the run of single-load balancing cells below the head, up
    # to the last clock_balance cell, which is the strong buffer
    subtrees = {}
    for subtree, head in heads:
        info = subtrees.setdefault(subtree, {"head": head, "chain": [], "strong": None})
        if head is None:
            continue
        run = []
        name = head if subtree == "ungated" else (nodes[head].children[0] if len(nodes[head].children) == 1
                                                   and not nodes[head].flops else None)
        while name and CHAIN_NAME.match(name):
            run.append(name)
            node = nodes[name]
            if len(node.children) != 1 or node.flops or node.macro_pins:
                break
            name = node.children[0]
        strong = [index for index, name in enumerate(run) if name.startswith("clock_balance_")]
        if strong:
            info["chain"] = run[:strong[-1]]
            info["strong"] = run[strong[-1]]

        pending = [head]
        while pending:
            node = nodes[pending.pop()]
            node.subtree = subtree
            pending += node.children
            if node.name in root_gates:
                node.level = node.role = "unit gate" if node.name in UNIT_GATES else "macro gate"
            elif node.cell == GATE_CELL:
                node.level = node.role = "register gate"
            elif node.name in info["chain"]:
                node.role = "chain"
            elif not live(node.name):
                node.role = "dummy" if node.net is None else "unloaded"
            elif node.name == info["strong"] or any(live(child) for child in node.children):
                node.role = "trunk"
            else:
                node.role = "leaf"
            if node.level is None:
                idle = node.role in ("dummy", "unloaded")
                node.level = "ungated" if subtree == "ungated" and not idle else node.role
    for node in nodes.values():
        if node.level == "root":
            node.role = "root"
    return nodes, root_gates, subtrees, macros


def below(nodes, name, through_gates):
    """Clock cells, flops and macro pins of a branch, through buffers (and gates when asked)."""
    cells, flops, pins = [], [], []
    pending = [name]
    while pending:
        node = nodes[pending.pop()]
        cells.append(node.name)
        flops += node.flops
        pins += node.macro_pins
        for child in node.children:
            if through_gates or nodes[child].cell != GATE_CELL:
                pending.append(child)
    return cells, flops, pins


# units of the data logic

def unit_of_name(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else None


def data_units(netlist, gate_flops):
    units = {}
    for name in netlist.instances:
        units[name] = unit_of_name(name)
    for gate, flops in gate_flops.items():
        if units[gate] is None:
            found = Counter(units[flop] for flop in flops if units[flop])
            units[gate] = max(found, key=lambda unit: (found[unit], unit)) if found else None

    # a cell without a unit takes the unit that most of its loads have, so
    # the cells are settled from the loads back
    loads = {}
    for name in netlist.instances:
        if units[name] is not None:
            continue
        cell = netlist.cell(name)
        targets = set()
        for pin in cell.outputs():
            net = netlist.net(name, pin)
            if net:
                targets |= {load for load, _ in netlist.loads.get(net, [])}
        loads[name] = targets
    drivers = defaultdict(list)
    for name, targets in loads.items():
        for load in targets:
            drivers[load].append(name)
    waiting = {name: sum(1 for load in targets if load in loads) for name, targets in loads.items()}
    ready = [name for name, count in waiting.items() if count == 0]
    done = set()

    def settle(name):
        found = Counter(units[load] for load in loads[name] if units.get(load) not in (None, "spare cells"))
        if found:
            units[name] = max(found, key=lambda unit: (found[unit], unit))
        else:
            units[name] = "spare cells" if name.startswith(SPARE) else "flow buffers"
        done.add(name)

    while ready or len(done) < len(loads):
        if not ready:
            # a loop among cells without a unit: settle the first that is left
            ready = [min(name for name in loads if name not in done)]
        name = ready.pop()
        if name in done:
            continue
        settle(name)
        for driver in drivers.get(name, []):
            if driver in loads and driver not in done:
                waiting[driver] -= 1
                if waiting[driver] == 0:
                    ready.append(driver)
    return units


# trace

def scan_trace(vcd, wanted):
    """First and last time (ns), and rising edges and changes of each wanted (instance, pin)."""
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    unit = None
    scopes = []
    codes = {}
    found = {}
    first = last = None
    with open(vcd, "rb") as stream:
        for raw in stream:
            words = raw.decode(errors="replace").split()
            if not words:
                continue
            if words[0] == "$timescale":
                if len(words) < 3:
                    words += next(stream).decode().split()
                match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:]))
                unit = int(match.group(1)) * scale[match.group(2)]
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and words[2] == "1":
                path = "/".join(scopes)
                instance = "" if path == SCOPE else path[len(SCOPE) + 1:] if path.startswith(SCOPE + "/") else None
                if instance is not None and (instance, words[4]) in wanted:
                    code = words[3].encode()
                    codes[code] = True
                    found[(instance, words[4])] = code
            elif words[0] == "$enddefinitions":
                break
        else:
            raise Failure(f"{vcd} ends inside its header")
        value = {}
        rises = Counter()
        changes = Counter()
        for raw in stream:
            head = raw[:1]
            if head == b"#":
                try:
                    last = int(raw[1:])
                except ValueError:
                    raise Failure(f"{vcd} has a time step that cannot be read: {raw.strip()[:40]!r}")
                if first is None:
                    first = last
            elif head == b"0" or head == b"1":
                code = raw[1:].rstrip()
                if code in codes:
                    level = head == b"1"
                    old = value.get(code)
                    if old is not None and old != level:
                        changes[code] += 1
                        if level:
                            rises[code] += 1
                    value[code] = level
    if unit is None or first is None:
        raise Failure(f"{vcd} has no timescale or no time step")
    missing = sorted(wanted - set(found))
    if missing:
        raise Failure(f"{vcd} has no trace of {len(missing)} pins, such as {'/'.join(missing[0]) or 'clk'}")
    counts = {key: (rises[code], changes[code]) for key, code in found.items()}
    return first * unit, last * unit, counts


# OpenSTA

def liberty_files(macros):
    files = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    files += [KIT / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in sorted(macros)]
    for path in files:
        if not path.is_file():
            raise Failure(f"missing Liberty file {path}")
    return files


def run_sta(out, run, vcd, netlist, spef, libraries):
    files = {kind: out / f"{run}_{kind}.txt" for kind in ("cells", "nets", "flops")}
    log = out / f"{run}_sta.log"
    env = dict(os.environ, BREAKDOWN_LIBERTY=" ".join(str(path) for path in libraries),
               BREAKDOWN_NETLIST=str(netlist), BREAKDOWN_SDC=str(ROOT / "constraints/func.sdc"),
               BREAKDOWN_SPEF=str(spef), BREAKDOWN_SCOPE=SCOPE, BREAKDOWN_VCD=str(vcd),
               BREAKDOWN_CELLS=str(files["cells"]), BREAKDOWN_NETS=str(files["nets"]),
               BREAKDOWN_FLOPS=str(files["flops"]))
    start = time.time()
    command = ["sta", "-no_init", "-exit", str(ROOT / "power/breakdown.tcl")]
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        code = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=3600).returncode
    text = log.read_text(errors="replace")
    if code != 0 or re.search(r"^Error", text, re.M):
        raise Failure(f"OpenSTA failed on run {run} (exit {code}), see {log}")
    reports = [json.loads(block) for block in re.findall(r"^\{\n.*?^\}$", text, re.M | re.S)]
    if len(reports) != 2:
        raise Failure(f"OpenSTA printed {len(reports)} power reports for run {run}, 2 expected, see {log}")
    counts = {kind: int(number) for kind, number in re.findall(r"^(vcd|unannotated)\s+(\d+)$", text, re.M)}
    if "vcd" not in counts:
        raise Failure(f"OpenSTA reported no annotation for run {run}, see {log}")
    for path in files.values():
        if not path.is_file():
            raise Failure(f"OpenSTA wrote no {path}")
    return {"groups": reports[0], "groups_without_flop_clocks": reports[1], "annotation": counts,
            "cells": parse_cells(files["cells"]), "nets": parse_nets(files["nets"]),
            "flops": parse_flops(files["flops"]), "seconds": time.time() - start}


def parse_cells(path):
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] != "cell":
                raise ValueError
            cells[words[1]] = {"cell": words[2], "clock": words[3] == "1", "internal": float(words[4]),
                               "switching": float(words[5]), "leakage": float(words[6]), "nets": words[7:]}
        except (ValueError, IndexError):
            raise Failure(f"{path} line {number} cannot be read: {line!r}")
    return cells


CAPACITANCE = r"(\d+\.\d+)(?:-(\d+\.\d+))?"


def parse_nets(path):
    nets = {}
    net = section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"Net (\S+)", line)
        if match:
            net = nets[match.group(1)] = {"wire": None, "loads": {}}
            section = None
            continue
        if net is None:
            raise Failure(f"{path} line {number} is outside a net: {line!r}")
        match = re.fullmatch(rf" Wire capacitance: {CAPACITANCE}", line)
        if match:
            net["wire"] = float(match.group(2) or match.group(1))
            continue
        if re.fullmatch(rf" (Pin|Total) capacitance: {CAPACITANCE}| Number of \w+: \d+", line):
            continue
        if line in ("Driver pins", "Load pins"):
            section = line
            continue
        match = re.fullmatch(rf" (\S+)/(\w+) (input|output) \((\w+)\)(?: {CAPACITANCE})?", line)
        if match and section == "Load pins" and match.group(5):
            net["loads"][(match.group(1), match.group(2))] = float(match.group(6) or match.group(5))
            continue
        if match and section == "Driver pins":
            continue
        raise Failure(f"{path} line {number} cannot be read: {line!r}")
    for name, net in nets.items():
        if net["wire"] is None:
            raise Failure(f"{path} gives no wire capacitance for net {name}")
    return nets


def parse_flops(path):
    flops = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or words[0] != "flop":
            raise Failure(f"{path} line {number} cannot be read: {line!r}")
        try:
            flops[words[1]] = float(words[2])
        except ValueError:
            raise Failure(f"{path} line {number} cannot be read: {line!r}")
    return flops


# parts of one run

def split_run(run, sta, trace, netlist, tree, units, counted):
    nodes, root_gates, subtrees, macros = tree
    cells = sta["cells"]
    groups = {name: mw(values["total"]) for name, values in sta["groups"].items()}
    second = {name: mw(values["total"]) for name, values in sta["groups_without_flop_clocks"].items()}
    failures = []

    missing = sorted(set(netlist.instances) - set(cells))
    if missing:
        raise Failure(f"run {run}: OpenSTA gave no power for {len(missing)} cells, such as {missing[0]}")
    for name, node in nodes.items():
        if not cells[name]["clock"]:
            raise Failure(f"run {run}: clock cell {name} is outside OpenSTA's clock network")
    stray = sorted(name for name, cell in cells.items() if cell["clock"] and name not in nodes
                   and not cell["cell"].startswith("RM_IHPSG13_"))

    # clock network: each cell's own power, and its output switching split by capacitance
    level_power = Counter()
    subtree_power = Counter()
    node_power = {}
    wires = sinks_flop = sinks_macro = 0.0
    wire_by_subtree = Counter()
    for name, node in nodes.items():
        cell = cells[name]
        own = cell["internal"] + cell["leakage"]
        parts = {"cells": 0.0, "dummy": 0.0, "unloaded": 0.0, "wire": 0.0, "flop pins": 0.0, "macro pins": 0.0}
        if cell["switching"]:
            if node.net not in sta["nets"]:
                raise Failure(f"run {run}: no capacitance report for clock net {node.net}")
            net = sta["nets"][node.net]
            caps = Counter({"wire": net["wire"]})
            for (load, pin), capacitance in net["loads"].items():
                if load in node.flops:
                    caps["flop pins"] += capacitance
                elif (load, pin) in node.macro_pins:
                    caps["macro pins"] += capacitance
                elif load in node.children:
                    role = nodes[load].role
                    caps[role if role in ("dummy", "unloaded") else "cells"] += capacitance
                else:
                    raise Failure(f"run {run}: net {node.net} has a load {load}/{pin} that the netlist does not show")
            total = sum(caps.values())
            if total <= 0:
                raise Failure(f"run {run}: net {node.net} switches with no capacitance")
            parts = {key: cell["switching"] * caps[key] / total for key in parts}
        power = own + parts["cells"]
        level_power[node.level] += power
        level_power["dummy"] += parts["dummy"]
        level_power["unloaded"] += parts["unloaded"]
        wires += parts["wire"]
        sinks_flop += parts["flop pins"]
        sinks_macro += parts["macro pins"]
        whole = own + sum(parts.values())
        node_power[name] = whole
        subtree_power[node.subtree] += whole
        wire_by_subtree[node.subtree] += parts["wire"]
    other_clock = sum(cells[name]["internal"] + cells[name]["switching"] + cells[name]["leakage"] for name in stray)

    clock = {LEVELS[level]: mw(level_power[level]) for level in LEVELS}
    clock["clock wires"] = mw(wires)
    clock["flop clock pins (switching)"] = mw(sinks_flop)
    clock["macro clock pins (switching)"] = mw(sinks_macro)
    if stray:
        clock["other cells in the clock network"] = mw(other_clock)
    clock_sum = sum(clock.values())
    if not close(clock_sum, groups["Clock"]):
        failures.append(f"run {run}: the clock parts add up to {clock_sum:.4f} mW, OpenSTA's Clock group is "
                        f"{groups['Clock']:.4f} mW")

    # flops: clock-pin internal power from the report without flop clock edges
    flop_names = sorted(sta["flops"])
    clock_pin = {}
    for name in flop_names:
        if name not in cells:
            raise Failure(f"run {run}: flop {name} has no power")
        clock_pin[name] = mw(cells[name]["internal"] - sta["flops"][name])
    clock_pin_sum = sum(clock_pin.values())
    drop = groups["Sequential"] - second["Sequential"]
    if not close(clock_pin_sum, drop):
        failures.append(f"run {run}: the flops' clock-pin internal power adds up to {clock_pin_sum:.4f} mW, the "
                        f"Sequential group falls by {drop:.4f} mW without flop clock edges")
    for group in ("Clock", "Combinational", "Macro"):
        if not close(second[group], groups[group]):
            failures.append(f"run {run}: OpenSTA's {group} group moves from {groups[group]:.4f} to "
                            f"{second[group]:.4f} mW when the flops lose their clock edges")

    # data logic by unit
    data = defaultdict(Counter)
    hold_types = Counter()
    families = defaultdict(Counter)
    sequential = combinational = 0.0
    for name, cell in cells.items():
        if cell["clock"] or cell["cell"].startswith("RM_IHPSG13_"):
            continue
        whole = mw(cell["internal"] + cell["switching"] + cell["leakage"])
        row = data[units[name]]
        library = netlist.cell(name)
        if library.flop is not None or library.latch is not None:
            sequential += whole
            if name not in clock_pin:
                raise Failure(f"run {run}: sequential cell {name} ({cell['cell']}) is not among OpenSTA's flops")
            row["flops"] += 1
            row["flop data internal"] += mw(sta["flops"][name])
            row["flop output and leakage"] += mw(cell["switching"] + cell["leakage"])
            row["flop clock-pin internal"] += clock_pin[name]
        elif cell["cell"].startswith("sg13g2_dlygate") or HOLD_NAME.match(name):
            combinational += whole
            row["hold cells"] += 1
            row["hold"] += whole
            hold_types[cell["cell"]] += 1
        else:
            combinational += whole
            row["logic cells"] += 1
            row["logic"] += whole
            if unit_of_name(name) is None:
                families[units[name]][family(name)] += 1
    for group, value in (("Sequential", sequential), ("Combinational", combinational)):
        if not close(value, groups[group]):
            failures.append(f"run {run}: the cells of OpenSTA's {group} group add up to {value:.4f} mW, "
                            f"the group is {groups[group]:.4f} mW")

    # macros by group, with the counted clock-pin energy
    entry = counted["runs"][run]
    access = entry.get("macro_access", {})
    macro_rows = {}
    grouped = set()
    for group, prefixes in MACRO_GROUPS.items():
        members = [name for name in macros if name.split(".")[0] in prefixes]
        if len(members) != len(prefixes):
            raise Failure(f"macro group {group} has {len(members)} macros, {len(prefixes)} expected")
        grouped |= set(members)
        opensta = sum(mw(cells[name]["internal"] + cells[name]["switching"] + cells[name]["leakage"])
                      for name in members)
        correction = sum(access[name]["counted_mw"] - access[name]["independent_mw"] for name in members
                         if name in access)
        macro_rows[group] = {"macros": len(members), "opensta_mw": opensta, "correction_mw": correction,
                             "counted_mw": opensta + correction}
    unknown = sorted(set(access) - grouped)
    if unknown:
        raise Failure(f"power.json counts macro {unknown[0]}, which is in no macro group")
    macro_opensta = sum(row["opensta_mw"] for row in macro_rows.values())
    if not close(macro_opensta, groups["Macro"]):
        failures.append(f"run {run}: the macro groups add up to {macro_opensta:.4f} mW, OpenSTA's Macro group is "
                        f"{groups['Macro']:.4f} mW")

    # totals
    data_total = sum(row["logic"] + row["hold"] + row["flop data internal"] + row["flop output and leakage"]
                     for row in data.values())
    total = clock_sum + clock_pin_sum + data_total + macro_opensta
    correction = sum(row["correction_mw"] for row in macro_rows.values())
    if not close(total, groups["Total"]):
        failures.append(f"run {run}: the parts add up to {total:.4f} mW, OpenSTA's total is {groups['Total']:.4f} mW")
    if not close(groups["Total"], entry["total_mw"]):
        failures.append(f"run {run}: OpenSTA's total is {groups['Total']:.4f} mW here and {entry['total_mw']:.4f} mW "
                        f"in power.json, so the setup or the trace differs")
    if not close(total + correction, entry["counted_total_mw"]):
        failures.append(f"run {run}: the parts with the counted macro clock pins add up to {total + correction:.4f} mW,"
                        f" power.json's counted total is {entry['counted_total_mw']:.4f} mW")
    annotated = sta["annotation"]["vcd"] / (sta["annotation"]["vcd"] + sta["annotation"].get("unannotated", 0))
    if annotated < MIN_ANNOTATED:
        failures.append(f"run {run}: the trace annotates {100 * annotated:.1f}% of the pins, below "
                        f"{100 * MIN_ANNOTATED:.0f}%")

    # subtrees
    first, last, counts = trace
    clock_edges = counts[("", "clk")][0]
    subtree_rows = {}
    for subtree, info in subtrees.items():
        members = [node for node in nodes.values() if node.subtree == subtree]
        flops = [flop for node in members for flop in node.flops]
        subtree_rows[subtree] = {
            "flops": len(flops),
            "macro_pins": sum(len(node.macro_pins) for node in members),
            "register_gates": sum(1 for node in members if node.role == "register gate"),
            "chain_cells": len(info["chain"]),
            "chain_types": types(nodes[name].cell for name in info["chain"]),
            "buffers": sum(1 for node in members if node.role in ("trunk", "leaf")),
            "dummies": sum(1 for node in members if node.role == "dummy"),
            "unloaded": sum(1 for node in members if node.role == "unloaded"),
            "clock_mw": mw(subtree_power[subtree]),
            "wire_mw": mw(wire_by_subtree[subtree]),
            "flop_clock_pin_mw": sum(clock_pin[flop] for flop in flops),
        }
    subtree_rows["root"] = {"flops": 0, "macro_pins": 0, "register_gates": 0, "chain_cells": 0, "chain_types": "",
                            "buffers": sum(1 for node in nodes.values() if node.level == "root"), "dummies": 0,
                            "unloaded": 0,
                            "clock_mw": mw(subtree_power["root"]), "wire_mw": mw(wire_by_subtree["root"]),
                            "flop_clock_pin_mw": 0.0}

    # gates: duty, and how often their flops change at the edges they receive
    def flop_figures(flops):
        received = sum(counts[(flop, "CLK")][0] for flop in flops)
        changed = sum(min(counts[(flop, "Q")][1], counts[(flop, "CLK")][0]) for flop in flops)
        return received, changed

    gate_rows = {}
    for name, node in nodes.items():
        if node.cell != GATE_CELL:
            continue
        cells_below, direct, pins = below(nodes, name, through_gates=False)
        _, everything, _ = below(nodes, name, through_gates=True)
        flops = everything if node.role != "register gate" else direct
        received, changed = flop_figures(flops)
        direct_received, direct_changed = flop_figures(direct)
        passed = counts[(name, "GCLK")][0]
        registers = Counter(re.sub(r"\[\d+\]|\$.*", "", flop) for flop in flops)
        gate_rows[name] = {
            "kind": node.role, "unit": units.get(name), "subtree": short(node.subtree) if node.subtree else "",
            "flops": len(flops), "direct_flops": len(direct), "macro_pins": len(pins),
            "edges": passed, "duty": passed / clock_edges if clock_edges else 0.0,
            "edges_received": received, "changes": changed,
            "change_share": changed / received if received else 0.0,
            "wasted_edges": received - changed,
            "direct_change_share": direct_changed / direct_received if direct_received else 0.0,
            "registers": dict(registers.most_common()),
            "clock_mw": sum(mw(node_power[cell]) for cell in cells_below) + sum(clock_pin[flop] for flop in direct),
        }
    ungated = [flop for node in nodes.values() if node.subtree == "ungated" for flop in node.flops]
    received, changed = flop_figures(ungated)
    ungated_row = {"flops": len(ungated), "edges_received": received, "changes": changed,
                   "change_share": changed / received if received else 0.0}

    units_table = {}
    for unit, row in data.items():
        units_table[unit] = dict(row)
        units_table[unit]["total_mw"] = (row["logic"] + row["hold"] + row["flop data internal"]
                                         + row["flop output and leakage"])
        if unit in families:
            units_table[unit]["families"] = dict(families[unit].most_common())

    return {
        "window_ns": [first, last], "clock_edges": clock_edges,
        "opensta_groups_mw": groups, "opensta_groups_without_flop_clocks_mw": second,
        "annotated": annotated, "clock_network_mw": clock, "clock_network_sum_mw": clock_sum,
        "flop_clock_pin_internal_mw": clock_pin_sum, "flop_clock_pin_group": "Sequential",
        "data_units": units_table, "data_total_mw": data_total, "hold_types": dict(hold_types),
        "macro_groups": macro_rows, "macro_opensta_mw": macro_opensta, "macro_correction_mw": correction,
        "opensta_total_mw": groups["Total"], "parts_total_mw": total, "counted_total_mw": total + correction,
        "power_json_counted_total_mw": entry["counted_total_mw"], "subtrees": subtree_rows,
        "gates": gate_rows, "ungated_flops": ungated_row,
        "other_clock_cells": stray, "sta_seconds": sta["seconds"], "failures": failures,
    }


# report

def table(headers, rows, widths, left=(0,)):
    def line(values):
        cells = [f"{value:<{width}}" if index in left else f"{value:>{width}}"
                 for index, (value, width) in enumerate(zip(values, widths))]
        return "  ".join(cells).rstrip()
    return [line(headers)] + [line(row) for row in rows]


def report(results, tree, runs):
    nodes, root_gates, subtrees, _ = tree
    lines = []
    by_level = defaultdict(list)
    for node in nodes.values():
        by_level[node.level].append(node.cell)
    first = results[runs[0]]

    lines.append("Clock network (OpenSTA Clock group), mW")
    rows = []
    for level, label in LEVELS.items():
        rows.append([label, len(by_level[level])] + [f"{results[run]['clock_network_mw'][label]:.3f}" for run in runs])
    flops = sum(len(node.flops) for node in nodes.values())
    macro_pins = sum(len(node.macro_pins) for node in nodes.values())
    nets = sum(1 for node in nodes.values() if node.net)
    extra = [("clock wires", nets), ("flop clock pins (switching)", flops), ("macro clock pins (switching)", macro_pins)]
    if "other cells in the clock network" in first["clock_network_mw"]:
        extra.append(("other cells in the clock network", len(first["other_clock_cells"])))
    for label, count in extra:
        rows.append([label, count] + [f"{results[run]['clock_network_mw'][label]:.3f}" for run in runs])
    rows.append(["sum of the parts", ""] + [f"{results[run]['clock_network_sum_mw']:.3f}" for run in runs])
    rows.append(["OpenSTA Clock group", ""] + [f"{results[run]['opensta_groups_mw']['Clock']:.3f}" for run in runs])
    rows.append(["flop clock-pin internal (Sequential)", flops]
                + [f"{results[run]['flop_clock_pin_internal_mw']:.3f}" for run in runs])
    lines += table(["part", "count"] + list(runs), rows, [36, 6] + [9] * len(runs))
    lines.append("  (count: cells, or nets for the wires and pins for the sink pins)")
    for level, label in LEVELS.items():
        names = Counter(family(node.name) for node in nodes.values() if node.level == level)
        lines.append(f"  {label}: {types(by_level[level])}; by name: "
                     + ", ".join(f"{name} {count}" for name, count in names.most_common(8)))

    lines += ["", "Subtrees: sinks, cells and clock power (mW, cells, wires and sink pins; flop clock-pin internal apart)"]
    rows = []
    order = ["root"] + root_gates + ["ungated"]
    for subtree in order:
        row = first["subtrees"][subtree]
        rows.append([short(subtree), row["flops"], row["macro_pins"], row["register_gates"], row["chain_cells"],
                     row["buffers"], row["dummies"] + row["unloaded"]]
                    + [f"{results[run]['subtrees'][subtree]['clock_mw']:.3f}" for run in runs]
                    + [f"{results[run]['subtrees'][subtree]['flop_clock_pin_mw']:.3f}" for run in runs])
    headers = ["subtree", "flops", "macro", "gates", "chain", "bufs", "unused"] + \
              [f"clk {run[:4]}" for run in runs] + [f"pin {run[:4]}" for run in runs]
    lines += table(headers, rows, [8, 5, 5, 5, 5, 5, 5] + [9] * (2 * len(runs)))
    lines.append("  chains: " + "; ".join(f"{short(subtree)} {first['subtrees'][subtree]['chain_types']}"
                                          for subtree in root_gates + ["ungated"]))

    for run in runs:
        result = results[run]
        lines += ["", f"Data logic by unit, {run} (mW; flop clock-pin internal is not in the total)"]
        rows = []
        units = sorted(result["data_units"].items(), key=lambda item: -item[1]["total_mw"])
        for unit, row in units:
            rows.append([unit, row.get("logic cells", 0), f"{row.get('logic', 0):.3f}", row.get("flops", 0),
                         f"{row.get('flop data internal', 0):.3f}", f"{row.get('flop output and leakage', 0):.3f}",
                         row.get("hold cells", 0), f"{row.get('hold', 0):.3f}", f"{row['total_mw']:.3f}",
                         f"{row.get('flop clock-pin internal', 0):.3f}"])
        sums = Counter()
        for _, row in units:
            sums.update({key: value for key, value in row.items() if isinstance(value, (int, float))})
        rows.append(["all", sums["logic cells"], f"{sums['logic']:.3f}", sums["flops"],
                     f"{sums['flop data internal']:.3f}", f"{sums['flop output and leakage']:.3f}",
                     sums["hold cells"], f"{sums['hold']:.3f}", f"{sums['total_mw']:.3f}",
                     f"{sums['flop clock-pin internal']:.3f}"])
        lines += table(["unit", "cells", "logic", "flops", "flop int", "flop out", "hold", "hold mW", "total",
                        "clk pin"], rows, [16, 6, 8, 6, 8, 8, 5, 8, 8, 8])
        if run == runs[0]:
            lines.append("  hold cells: " + types(Counter(result["hold_types"]).elements()))
            for unit in ("flow buffers", "spare cells"):
                if unit in result["data_units"]:
                    lines.append(f"  {unit} by name: " + ", ".join(
                        f"{name} {count}" for name, count in list(result["data_units"][unit]["families"].items())[:8]))

        lines += ["", f"Macros by group, {run} (mW)"]
        rows = [[group, row["macros"], f"{row['opensta_mw']:.3f}", f"{row['correction_mw']:+.3f}",
                 f"{row['counted_mw']:.3f}"] for group, row in result["macro_groups"].items()]
        rows.append(["all", sum(row["macros"] for row in result["macro_groups"].values()),
                     f"{result['macro_opensta_mw']:.3f}", f"{result['macro_correction_mw']:+.3f}",
                     f"{result['macro_opensta_mw'] + result['macro_correction_mw']:.3f}"])
        lines += table(["group", "macros", "OpenSTA", "counted", "total"], rows, [8, 6, 9, 9, 9])

        lines += ["", f"Totals, {run} (mW)"]
        groups = result["opensta_groups_mw"]
        units = result["data_units"].values()
        flop_data = sum(row.get("flop data internal", 0) + row.get("flop output and leakage", 0) for row in units)
        logic = sum(row.get("logic", 0) + row.get("hold", 0) for row in units)
        rows = [["clock network", f"{result['clock_network_sum_mw']:.3f}", f"Clock {groups['Clock']:.3f}"],
                ["flop clock-pin internal", f"{result['flop_clock_pin_internal_mw']:.3f}",
                 f"Sequential {groups['Sequential']:.3f}"],
                ["flop data side", f"{flop_data:.3f}", "(with the line above)"],
                ["logic and hold cells", f"{logic:.3f}", f"Combinational {groups['Combinational']:.3f}"],
                ["macros (OpenSTA)", f"{result['macro_opensta_mw']:.3f}", f"Macro {groups['Macro']:.3f}"],
                ["sum of the parts", f"{result['parts_total_mw']:.3f}", f"Total {groups['Total']:.3f}"],
                ["counted macro clock pins", f"{result['macro_correction_mw']:+.3f}", ""],
                ["counted total", f"{result['counted_total_mw']:.3f}",
                 f"power.json {result['power_json_counted_total_mw']:.3f}"]]
        lines += table(["part", "mW", "OpenSTA"], rows, [26, 9, 24])

        lines += ["", f"Register-enable gates, {run}, by wasted edges (edges received without a change, summed "
                      f"over the flops)"]
        gates = sorted((item for item in result["gates"].items() if item[1]["kind"] == "register gate"),
                       key=lambda item: (-item[1]["wasted_edges"], item[0]))
        rows = [[name, row["subtree"], row["flops"], f"{row['duty']:.3f}", f"{row['change_share']:.3f}",
                 row["wasted_edges"], f"{row['clock_mw']:.4f}", registers(row["registers"])] for name, row in gates]
        lines += table(["gate", "subtree", "flops", "duty", "change", "wasted", "clock mW", "registers"], rows,
                       [10, 7, 5, 6, 6, 9, 8, 1], left=(0, 7))
        lines += ["", f"Unit and macro gates, {run} (flops: all below the gate, direct: not behind a register-enable "
                      f"gate; change: share of the edges received with a change of Q)"]
        rows = []
        for name in root_gates:
            row = result["gates"][name]
            rows.append([short(name), row["flops"], row["direct_flops"], row["macro_pins"], f"{row['duty']:.3f}",
                         f"{row['change_share']:.3f}", f"{row['direct_change_share']:.3f}", row["wasted_edges"]])
        row = result["ungated_flops"]
        rows.append(["ungated", row["flops"], row["flops"], 0, "1.000", f"{row['change_share']:.3f}",
                     f"{row['change_share']:.3f}", row["edges_received"] - row["changes"]])
        lines += table(["gate", "flops", "direct", "macro", "duty", "change", "direct", "wasted"], rows,
                       [8, 6, 6, 5, 6, 6, 6, 9])

    lines += ["", "Checks (parts against their totals, within 0.5%)"]
    for run in runs:
        result = results[run]
        lines.append(f"  {run}: clock parts {result['clock_network_sum_mw']:.4f} / Clock group "
                     f"{result['opensta_groups_mw']['Clock']:.4f}; flop clock pins "
                     f"{result['flop_clock_pin_internal_mw']:.4f} / Sequential drop "
                     f"{result['opensta_groups_mw']['Sequential'] - result['opensta_groups_without_flop_clocks_mw']['Sequential']:.4f}; "
                     f"parts {result['parts_total_mw']:.4f} / Total {result['opensta_total_mw']:.4f}; counted "
                     f"{result['counted_total_mw']:.4f} / power.json {result['power_json_counted_total_mw']:.4f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--power", type=Path, required=True,
                        help="folder of power.json and the traces that flow/power_windows.py wrote")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--runs", nargs="+", choices=RUNS, default=list(RUNS))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    start = time.time()

    try:
        counted_path = args.power / "power.json"
        traces = {run: args.power / f"{run}.vcd" for run in args.runs}
        for path in [args.netlist, args.spef, counted_path, *traces.values()]:
            if not path.is_file():
                raise Failure(f"missing input {path}")
        counted = json.loads(counted_path.read_text())
        for run in args.runs:
            if run not in counted.get("runs", {}) or run not in counted.get("windows_ns", {}):
                raise Failure(f"{counted_path} has no run {run}")
        args.out.mkdir(parents=True, exist_ok=True)

        netlist = load(str(args.netlist))
        tree = clock_tree(netlist)
        nodes, root_gates, subtrees, macros = tree
        gate_flops = {name: below(nodes, name, through_gates=False)[1]
                      for name, node in nodes.items() if node.cell == GATE_CELL}
        units = data_units(netlist, gate_flops)
        libraries = liberty_files({netlist.instances[name][0] for name in macros})
        print(f"clock tree: {len(nodes)} cells below {MUX}, {sum(len(node.flops) for node in nodes.values())} flops, "
              f"{sum(len(node.macro_pins) for node in nodes.values())} macro clock pins, "
              f"{len(gate_flops)} clock gates")

        wanted = {("", "clk")} | {(name, "GCLK") for name in gate_flops}
        wanted |= {(flop, pin) for node in nodes.values() for flop in node.flops for pin in ("CLK", "Q")}
        with ProcessPoolExecutor(max_workers=min(args.jobs, len(args.runs))) as pool:
            jobs = {run: pool.submit(scan_trace, traces[run], wanted) for run in args.runs}
            scans = {run: job.result() for run, job in jobs.items()}
        period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
        for run in args.runs:
            first, last, counts = scans[run]
            window = counted["windows_ns"][run]
            if abs(first - window[0]) > 0.5 or abs(last - window[1]) > 0.5:
                raise Failure(f"{traces[run]} spans {first:.0f} to {last:.0f} ns, not the window {window[0]:.0f} to "
                              f"{window[1]:.0f} ns of run {run} in power.json")
            cycles = (window[1] - window[0]) / period
            edges = counts[("", "clk")][0]
            if abs(edges - cycles) > max(2, 0.01 * cycles):
                raise Failure(f"{traces[run]} has {edges} rising edges of clk in {cycles:.0f} cycles")
            print(f"{run}: trace {first:.0f} to {last:.0f} ns, {edges} clock edges, "
                  f"{time.time() - start:.0f} s")

        with ThreadPoolExecutor(max_workers=min(args.jobs, len(args.runs))) as pool:
            jobs = {run: pool.submit(run_sta, args.out, run, traces[run].resolve(), args.netlist.resolve(),
                                     args.spef.resolve(), libraries) for run in args.runs}
            stas = {run: job.result() for run, job in jobs.items()}
        results = {run: split_run(run, stas[run], scans[run], netlist, tree, units, counted) for run in args.runs}
    except (Failure, NetlistError, subprocess.TimeoutExpired, OSError, ValueError, KeyError) as error:
        print(f"BREAKDOWN FAIL {error}")
        return 1

    lines = report(results, tree, list(args.runs))
    failures = [failure for run in args.runs for failure in results[run]["failures"]]
    seconds = time.time() - start
    lines += ["", f"netlist {args.netlist}", f"spef {args.spef}", f"traces and power.json {args.power}",
              f"OpenSTA " + ", ".join(f"{run} {results[run]['sta_seconds']:.0f} s" for run in args.runs)
              + f", {seconds:.0f} s in all"]
    (args.out / "breakdown.txt").write_text("\n".join(lines) + "\n")
    summary = {"netlist": str(args.netlist), "spef": str(args.spef), "power": str(args.power),
               "runs": results, "seconds": seconds, "failures": failures}
    (args.out / "breakdown.json").write_text(json.dumps(summary, indent=2) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"BREAKDOWN FAIL {failure}")
    if failures:
        return 1
    print(f"BREAKDOWN PASS {args.out / 'breakdown.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
