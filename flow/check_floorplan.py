import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spares  # noqa: E402

UTILIZATION_MAX = 0.525
UTILIZATION_NOTE = 0.50
CHANNEL_MIN = 40.0
ORIENTATIONS = ("R0", "MX")
SITE = 0.48
MANUFACTURING_GRID = 0.005
CLOCK_OFFSET_MAX = 50.0
SCAN_CHAINS = 8
EDGE_TOLERANCE = 1.0

# buffers that the resizer, the clock tree and the ECO add after synthesis,
# left out of the utilization that sizes the outline
INSERTED = (r"^(input|output|fanout|wire|max_cap|max_length|split|rebuffer|load_slew|hold|clkbuf|clkload|delaybuf"
            r"|clock_root_buffer|clock_root_tap|clock_balance|clock_leaf|eco_clock|eco_hold)[_\d]")
PHYSICAL = r"^sg13g2_(fill|decap|antennanp)"

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GRID_LAYERS = ("Metal1", "Metal5", "TopMetal1")
FORBIDDEN_LAYER = "TopMetal2"
STRAP_LENGTH = 10.0

SIDES = [
    ("bottom", r"^(clk|ctl_clken|rst_n|s_axis_\w+|m_axis_\w+)(\[\d+\])?$"),
    ("notch", r"^(s_axil_\w+|ctl_rst_n|irq)(\[\d+\])?$"),
    ("left", r"^(scan_clk|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$"),
]

failures = []


def report(ok, rule, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {rule}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(rule)


def note(text):
    print(f"NOTE {text}")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def simplify(points):
    # drop repeated and collinear vertices
    points = [p for i, p in enumerate(points) if p != points[i - 1]]
    kept = []
    for i, (x, y) in enumerate(points):
        (px, py), (nx, ny) = points[i - 1], points[(i + 1) % len(points)]
        if (x - px) * (ny - y) - (y - py) * (nx - x) != 0:
            kept.append((x, y))
    return kept


def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y):
            if x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                crossings += 1
    if crossings % 2 == 1:
        return True
    # on an edge counts as inside
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(x0, x1) - 1e-6 <= x <= max(x0, x1) + 1e-6 and min(y0, y1) - 1e-6 <= y <= max(y0, y1) + 1e-6:
            if abs((x1 - x0) * (y - y0) - (y1 - y0) * (x - x0)) < 1e-6:
                return True
    return False


def box_inside(box, polygon):
    x0, y0, x1, y1 = box
    return all(inside(corner, polygon) for corner in ((x0, y0), (x1, y0), (x1, y1), (x0, y1)))


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


class Design:
    def __init__(self):
        self.die = []
        self.core = []
        self.cell_area = 0.0
        self.placed_area = 0.0
        self.macros = []
        self.pins = {}
        self.layers = None
        self.supply_pins = set()
        self.scan = None
        self.spares = None
        self.spare_area = 0.0
        self.spares_placed = 0


def load_plan(path):
    text = open(path).read()
    design = Design()

    def variable(name):
        match = re.search(rf"variable {name} \{{([^{{}}]*)\}}", text)
        return [float(v) for v in match.group(1).split()]

    def points(values):
        return [(values[i], values[i + 1]) for i in range(0, len(values), 2)]

    design.die = points(variable("die"))
    design.core = points(variable("core"))
    design.cell_area = float(re.search(r"variable cell_area (\S+)", text).group(1))
    block = re.search(r"variable macros \{\n(.*?)\n  \}", text, re.S).group(1)
    for line in block.splitlines():
        role, inst, x, y, orient, width, height = line.strip().strip("{}").split()
        x, y, width, height = map(float, (x, y, width, height))
        if orient not in ("R0", "MX", "R180", "MY"):
            width, height = height, width
        design.macros.append({"name": f"{role} ({inst})", "box": (x, y, x + width, y + height),
                              "orient": orient, "fixed": True})
    block = re.search(r"variable pins \{\n(.*?)\n  \}", text, re.S).group(1)
    for line in block.splitlines():
        match = re.match(r"\s*\{\{(\S+)\} (\S+) (\S+) (\S+)\}", line)
        port, layer, x, y = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
        design.pins.setdefault(port, []).append((layer, (x, y, x, y)))
    return design


def load_database(path, spare_prefix, used=None):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    design = Design()

    def um(value):
        return value / dbu

    def box_of(rect):
        return (um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax()))

    design.die = [(um(p.x()), um(p.y())) for p in block.getDieAreaPolygon().getPoints()]
    design.core = [(um(p.x()), um(p.y())) for p in block.getCoreAreaPolygon().getPoints()]

    design.spares = database_spares(block, spare_prefix, used)
    pin_edge_ok = True
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName() in design.spares:
            design.spare_area += um(master.getWidth()) * um(master.getHeight())
            design.spares_placed += inst.isPlaced()
        elif master.isBlock():
            design.macros.append({
                "name": inst.getName(),
                "box": box_of(inst.getBBox()),
                "orient": inst.getOrient(),
                "fixed": inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
            })
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                for mpin in mterm.getMPins():
                    for geometry in mpin.getGeometry():
                        if geometry.yMin() > dbu:
                            pin_edge_ok = False
        elif master.isCore() and not re.match(PHYSICAL, master.getName()):
            area = um(master.getWidth()) * um(master.getHeight())
            design.placed_area += area
            if not re.match(INSERTED, inst.getName()):
                design.cell_area += area
    report(pin_edge_ok, "every SRAM has its signal pins on the bottom edge of its R0 view")

    design.supply_pins = set()
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() in ("NONE", "UNPLACED") and not supply:
                continue
            for shape in bpin.getBoxes():
                if supply:
                    design.supply_pins.add(shape.getTechLayer().getName())
                else:
                    design.pins.setdefault(bterm.getName(), []).append((shape.getTechLayer().getName(), box_of(shape)))

    # wiring by layer: signal nets, supply straps and vias under each SRAM
    design.layers = {"signal": set(), "strap": set(), "pin": set(), "obstruction": set()}
    design.sram_vias = {m["name"]: set() for m in design.macros}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        if via and via.getBottomLayer().getName() == "Metal4":
                            centre = ((um(sbox.xMin()) + um(sbox.xMax())) / 2, (um(sbox.yMin()) + um(sbox.yMax())) / 2)
                            for macro in design.macros:
                                x0, y0, x1, y1 = macro["box"]
                                if x0 <= centre[0] <= x1 and y0 <= centre[1] <= y1:
                                    design.sram_vias[macro["name"]].add(net.getName())
                        continue
                    length = max(um(sbox.xMax() - sbox.xMin()), um(sbox.yMax() - sbox.yMin()))
                    if length >= STRAP_LENGTH:
                        design.layers["strap"].add(sbox.getTechLayer().getName())
        else:
            wire = net.getWire()
            if wire:
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                while True:
                    opcode = decoder.next()
                    if opcode == odb.dbWireDecoder.END_DECODE:
                        break
                    layer = decoder.getLayer()
                    if layer:
                        design.layers["signal"].add(layer.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                design.layers["pin"].add(shape.getTechLayer().getName())

    # the polygon die brings its own obstruction on every layer over the notch
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        corners = box_of(shape)
        centre = ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
        if shape.getTechLayer() and inside(centre, design.die):
            design.layers["obstruction"].add(shape.getTechLayer().getName())

    design.scan = scan_chains(block, design.spares)
    return design


def database_spares(block, prefix, used=None):
    def driver(name):
        net = block.findNet(name)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return (iterm.getInst().getName(), iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return f"port {bterm.getName()}"
        return None

    def loads(name):
        net = block.findNet(name)
        found = [(iterm.getInst().getName(), iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
                 for iterm in net.getITerms() if iterm.isInputSignal()]
        return found + [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() != "INPUT"]

    cells = {}
    for inst in block.getInsts():
        if not inst.getName().startswith(prefix):
            continue
        pins = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[mterm.getName()] = (mterm.getIoType().lower(), net.getName() if net else None)
        cells[inst.getName()] = (inst.getMaster().getName(), pins)
    return spares.Spares(prefix, cells, driver, loads, used)


def scan_chains(block, spare):
    def is_scan(inst):
        return re.match(r"sg13g2_sdf", inst.getMaster().getName()) is not None

    def passes(inst):
        return re.match(r"sg13g2_(buf|inv|dlygate|dllrq)", inst.getMaster().getName()) is not None

    def output_nets(inst, names=None):
        nets = []
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() and (names is None or iterm.getMTerm().getName() in names):
                nets.append(iterm.getNet())
        return nets

    flops = [inst for inst in block.getInsts() if is_scan(inst) and inst.getName() not in spare]
    if not flops:
        return None

    def successors(net):
        # next scan input or scan output port, through buffers, inverters,
        # lockup latches and the gate in front of each scan output
        found, ports, frontier, seen = [], [], [net], set()
        while frontier:
            current = frontier.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    ports.append(bterm.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if is_scan(inst) and iterm.getMTerm().getName() == "SCD":
                    found.append(inst)
                elif passes(inst):
                    frontier.extend(output_nets(inst))
                else:
                    frontier.extend(out for out in output_nets(inst) if reaches_scan_out(out))
        return found, ports

    def reaches_scan_out(net, depth=4):
        if any(re.match(r"scan_out\[\d+\]$", bterm.getName()) for bterm in net.getBTerms()):
            return True
        if depth == 0:
            return False
        return any(reaches_scan_out(out, depth - 1)
                   for iterm in net.getITerms() if iterm.isInputSignal() and passes(iterm.getInst())
                   for out in output_nets(iterm.getInst()))

    chains, problems, visited = [], [], set()
    for index in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            problems.append(f"scan_in[{index}] drives nothing")
            continue
        net, length, end = start.getNet(), 0, None
        while True:
            found, ports = successors(net)
            if len(found) > 1:
                problems.append(f"chain {index} forks after {length} flops")
                break
            if found:
                inst = found[0]
                if inst.getName() in visited:
                    problems.append(f"chain {index} reaches {inst.getName()} a second time")
                    break
                visited.add(inst.getName())
                length += 1
                if inst.getName() in spare:
                    problems.append(f"spare flop {inst.getName()} is on chain {index}")
                nets = output_nets(inst, ("Q", "Q_N"))
                if not nets:
                    problems.append(f"chain {index} stops at {inst.getName()}")
                    break
                net = nets[0] if len(nets) == 1 else next(n for n in nets if successors(n)[0] or successors(n)[1])
                continue
            end = ports[0] if ports else None
            break
        if end != f"scan_out[{index}]" and not any(p.startswith(f"chain {index} ") for p in problems):
            problems.append(f"chain {index} ends at {end or 'nothing'} after {length} flops")
        chains.append(length)
    on_chains = len(visited & set(spare.cells))
    missing = len(flops) - (len(visited) - on_chains)
    if missing:
        problems.append(f"{missing} of {len(flops)} scan flops are on no chain")
    return {"flops": len(flops), "chains": chains, "problems": problems, "spares_on_chains": on_chains}


def check(design, settings):
    # outline
    die = simplify(design.die)
    xs, ys = [p[0] for p in die], [p[1] for p in die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    notch = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    is_l = len(die) == 6 and len(notch) == 1
    if is_l:
        nx, ny = notch[0]
        is_l = (abs(nx - (min(xs) + width / 2)) < 0.01 * width and abs(ny - (min(ys) + height / 2)) < 0.01 * height
                and (max(xs), max(ys)) not in die and not inside((nx + width / 4, ny + height / 4), die))
    report(is_l, "die is an L of six vertices with the notch in the top-right quarter",
           f"{len(die)} vertices, bounding box {width:.2f} x {height:.2f} um")

    core = simplify(design.core)
    report(all(inside(p, die) for p in core), "core lies inside the die")

    core_area = polygon_area(core)
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in design.macros)
    utilization = (macro_area + design.cell_area) / core_area
    report(utilization <= UTILIZATION_MAX, f"utilization over the core of the L at most {100 * UTILIZATION_MAX:.1f}%",
           f"{100 * utilization:.2f}% (macros {macro_area / 1e6:.4f} mm2, cells {design.cell_area / 1e6:.4f} mm2,"
           f" core {core_area / 1e6:.4f} mm2)")
    if design.placed_area > design.cell_area:
        placed = (macro_area + design.placed_area) / core_area
        note(f"utilization with the buffers of the resizer {100 * placed:.2f}%")
    if utilization < UTILIZATION_NOTE:
        note(f"utilization {100 * utilization:.2f}% is under {100 * UTILIZATION_NOTE:.0f}%: the outline is larger than the cells need")

    # spare cells, left out of the figures above
    spare = design.spares
    if spare is not None:
        note(spare.describe())
    if spare:
        report(not spare.faults, f"spare cells ({spare.prefix}*) tied off: inputs on tie cells, flops as spare flops, outputs open",
               "; ".join(spare.faults[:5]) + (f" and {len(spare.faults) - 5} more" if len(spare.faults) > 5 else ""))
        with_spares = (macro_area + design.cell_area + design.spare_area) / core_area
        placed = (macro_area + design.placed_area + design.spare_area) / core_area
        note(f"spare cells {design.spare_area:.1f} um2, {design.spares_placed} of {len(spare)} placed:"
             f" utilization with them {100 * with_spares:.2f}%, {100 * placed:.2f}% with the buffers of the resizer")

    # macros
    report(len(design.macros) == 13, "13 macros", f"{len(design.macros)} found")
    bad = [f"{m['name']} {m['orient']}" for m in design.macros if m["orient"] not in ORIENTATIONS]
    report(not bad, "macros in R0 or MX only", ", ".join(bad))
    bad = [m["name"] for m in design.macros if not m["fixed"]]
    report(not bad, "macros fixed", ", ".join(bad))
    bad = [m["name"] for m in design.macros if not box_inside(m["box"], core)]
    report(not bad, "macros inside the core of the L", ", ".join(bad))
    core_left = min(x for x, _ in core)
    bad = [m["name"] for m in design.macros
           if not (on_grid(m["box"][0] - core_left, SITE) and on_grid(m["box"][1], MANUFACTURING_GRID))]
    report(not bad, "macros on the site grid", ", ".join(bad))

    close = []
    for i, a in enumerate(design.macros):
        for b in design.macros[i + 1:]:
            gap_x = max(b["box"][0] - a["box"][2], a["box"][0] - b["box"][2])
            gap_y = max(b["box"][1] - a["box"][3], a["box"][1] - b["box"][3])
            gap = max(gap_x, gap_y)
            if gap < CHANNEL_MIN - 1e-6:
                close.append(f"{a['name']} and {b['name']} {gap:.2f} um")
    report(not close, f"channels of at least {CHANNEL_MIN:.0f} um between macros", "; ".join(close))

    # in R0 the pins are on the bottom edge, in MX on the top edge
    blocked = []
    for macro in design.macros:
        x0, y0, x1, y1 = macro["box"]
        if macro["orient"] == "R0":
            front = (x0, y0 - CHANNEL_MIN, x1, y0)
        elif macro["orient"] == "MX":
            front = (x0, y1, x1, y1 + CHANNEL_MIN)
        else:
            continue
        others = [m for m in design.macros if m is not macro and
                  m["box"][0] < front[2] and m["box"][2] > front[0] and m["box"][1] < front[3] and m["box"][3] > front[1]]
        if not box_inside(front, core) or others:
            blocked.append(macro["name"])
    report(not blocked, f"every macro's pin edge faces at least {CHANNEL_MIN:.0f} um of core", ", ".join(blocked))

    # pins
    left, bottom = min(xs), min(ys)
    notch_x, notch_y = (notch[0] if notch else (left + width / 2, bottom + height / 2))

    def side(box):
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        near = EDGE_TOLERANCE
        if box[1] - bottom < near:
            return "bottom"
        if box[0] - left < near:
            return "left"
        if abs(box[3] - notch_y) < near and cx >= notch_x:
            return "notch"
        if abs(box[2] - notch_x) < near and cy >= notch_y:
            return "notch"
        return "elsewhere"

    wrong, unplaced, unassigned = [], [], []
    for port, shapes in sorted(design.pins.items()):
        expected = next((name for name, pattern in SIDES if re.match(pattern, port)), None)
        if expected is None:
            unassigned.append(port)
            continue
        sides = {side(box) for _, box in shapes}
        if sides != {expected}:
            wrong.append(f"{port} on {'/'.join(sorted(sides))}")
    report(not unassigned, "every port has a side", ", ".join(unassigned))
    report(not wrong, "pins on their sides (streams, clock and reset at the bottom, control at the notch, test at the left)",
           ", ".join(wrong[:10]) + (f" and {len(wrong) - 10} more" if len(wrong) > 10 else ""))
    if "clk" in design.pins:
        layer, box = design.pins["clk"][0]
        offset = abs((box[0] + box[2]) / 2 - (left + width / 2))
        report(offset <= CLOCK_OFFSET_MAX, f"clk within {CLOCK_OFFSET_MAX:.0f} um of the centre of the long leg",
               f"{offset:.2f} um off")
    else:
        report(False, "clk placed")
    bad = sorted({layer for shapes in design.pins.values() for layer, _ in shapes} - set(SIGNAL_LAYERS))
    report(not bad, "pins on Metal1 to Metal5", ", ".join(bad))

    # routing layers of the flow
    top = settings.get("MAX_ROUTING_LAYER")
    bottom_layer = settings.get("MIN_ROUTING_LAYER")
    report(top == "Metal5", "flow routes signals up to Metal5", f"MAX_ROUTING_LAYER = {top}")
    report(bottom_layer in SIGNAL_LAYERS, "flow routes signals from Metal1 or above", f"MIN_ROUTING_LAYER = {bottom_layer}")
    if design.layers is not None:
        bad = sorted(design.layers["signal"] - set(SIGNAL_LAYERS))
        report(not bad, "signal wiring on Metal1 to Metal5 only", ", ".join(bad))
        bad = sorted(design.layers["strap"] - set(GRID_LAYERS))
        report(not bad, "supply straps on Metal1, Metal5 and TopMetal1 only", ", ".join(bad))
        report({"Metal5", "TopMetal1"} <= design.layers["strap"], "grid has Metal5 and TopMetal1 straps",
               ", ".join(sorted(design.layers["strap"])))
        report(design.supply_pins == {"TopMetal1"}, "supply pins on TopMetal1", ", ".join(sorted(design.supply_pins)))
        used = [kind for kind, layers in design.layers.items() if FORBIDDEN_LAYER in layers]
        report(not used, "nothing on TopMetal2", ", ".join(used))
        bad = [f"{name} ({', '.join(sorted(nets)) or 'none'})" for name, nets in design.sram_vias.items()
               if nets != {"VDD", "VSS"}]
        report(not bad, "Metal5 straps reach the Metal4 supply pins of every SRAM on VDD and VSS", ", ".join(bad))
    else:
        note("plan only: wiring layers and scan chains are judged on the database")

    # scan
    scan_expected = any("scan" in settings.get(hook, "") for hook in settings if hook.endswith("_TCL"))
    if design.layers is None:
        pass
    elif design.scan is None:
        report(not scan_expected, "scan chains", "the flow inserts scan but the database has no scan flops"
               if scan_expected else "")
        if not scan_expected:
            note("no scan flops yet: chains not judged")
    else:
        scan = design.scan
        off = ""
        if design.spares and design.spares.flops:
            off = f", {len(design.spares.flops) - scan['spares_on_chains']} spare flops off the chains"
        report(len(scan["chains"]) == SCAN_CHAINS and not scan["problems"],
               f"{SCAN_CHAINS} scan chains from scan_in[i] to scan_out[i] through every scan flop",
               f"{scan['flops']} flops, chain lengths {scan['chains']}{off}" +
               ("; " + "; ".join(scan["problems"]) if scan["problems"] else ""))


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("config", metavar="CONFIG_MK")
    parser.add_argument("path", metavar="PLAN.tcl|DESIGN.odb")
    parser.add_argument("--spare-prefix", default=spares.PREFIX,
                        help="instance name prefix of the spare cells, which are left out of the utilization")
    spares.table_option(parser)
    arguments = parser.parse_args()
    settings = read_config(arguments.config)
    path = arguments.path
    try:
        used = spares.load_table(arguments.spares_used)
    except ValueError as error:
        report(False, "table of spares in use", str(error))
        sys.exit(1)
    design = load_database(path, arguments.spare_prefix, used) if path.endswith(".odb") else load_plan(path)
    check(design, settings)
    print(f"check_floorplan: {len(failures)} rule(s) failed" if failures else "check_floorplan: all rules hold")
    sys.exit(1 if failures else 0)


main()
