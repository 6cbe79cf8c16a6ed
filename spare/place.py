import argparse
import bisect
import collections
import json
import math
import os
import re
import sys
import tomllib

import numpy as np
import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import is_filler, is_spare, shapes, tcl  # noqa: E402

SEED = 7
SHARE = 0.015
TIE_LOADS = 8

# cells of a group, widest first: type word, master, count
MIX = [
    ("dff", "sg13g2_sdfrbpq_1", 2),
    ("mux", "sg13g2_mux2_1", 1),
    ("xor", "sg13g2_xor2_1", 1),
    ("buf", "sg13g2_buf_4", 1),
    ("aoi", "sg13g2_a21oi_1", 1),
    ("oai", "sg13g2_o21ai_1", 1),
    ("nand", "sg13g2_nand2_1", 2),
    ("nor", "sg13g2_nor2_1", 2),
    ("inv", "sg13g2_inv_1", 2),
    ("diode", "sg13g2_antennanp", 2),
]
# delay cells for hold, an option on top of the mix above
DELAY = ("dly", "sg13g2_dlygate4sd3_1")
OPEN_INPUTS = {"sg13g2_antennanp"}
HIGH_PINS = {"RESET_B"}
# A Verilog netlist cannot hold a net and a cell of one name, so the net of
# tie cell spare_g07_tielo0 is spare_g07_tie_lo0.
TIES = {"low": ("tielo", "sg13g2_tielo", "L_LO", "tie_lo"), "high": ("tiehi", "sg13g2_tiehi", "L_HI", "tie_hi")}

# Units that get a group of their own, by instance name. The clock root comes
# first, because the macro clock gates sit inside the macro wrappers.
UNITS = [
    ("clock root", r"^(u_clock_reset\.|u_\w+\.u_clock_gate\.u_cell$)"),
    ("u_ctl_regs", r"^u_ctl_regs\."),
    ("u_axis_in", r"^u_axis_in\."),
    ("u_axis_out", r"^u_axis_out\."),
    ("u_flood_ctrl", r"^u_flood_ctrl\."),
    ("u_hq", r"^u_hq\."),
    ("u_label_xbar, u_lb*", r"^(u_label_xbar|u_lb\d)\."),
    ("u_restore_walk", r"^u_restore_walk\."),
    ("u_mbist", r"^u_mbist\."),
]

# keep-outs (um)
TAP_KEEPOUT = 25.0
HALO_X = 20.0
HALO_Y = 5.0
METAL1_MARGIN = 0.24
RAIL = 0.22
SEARCH = 200.0
CANDIDATES = 400
M2_PITCH = 480
M3_PITCH = 420


class Slot:
    def __init__(self, row, index, cost):
        self.row = row
        self.index = index
        self.cost = cost


class Rows:
    def __init__(self, block):
        self.rows = []
        for row in block.getRows():
            x, y = row.getOrigin()
            site = row.getSite()
            self.rows.append({
                "x": x, "y": y, "site": site.getWidth(), "height": site.getHeight(),
                "orient": row.getOrient(), "free": np.ones(row.getSiteCount(), bool),
            })
        self.rows.sort(key=lambda row: (row["y"], row["x"]))
        self.ys = [row["y"] for row in self.rows]

    def between(self, low, high):
        start = bisect.bisect_left(self.ys, low - self.rows[0]["height"])
        for row in self.rows[start:]:
            if row["y"] >= high:
                break
            if row["y"] + row["height"] > low:
                yield row

    def block(self, x0, y0, x1, y1, rail=0):
        for row in self.between(y0, y1):
            if y1 <= row["y"] + rail or y0 >= row["y"] + row["height"] - rail:
                continue
            first = max(0, (x0 - row["x"]) // row["site"])
            last = min(len(row["free"]), -(-(x1 - row["x"]) // row["site"]))
            if first < last:
                row["free"][first:last] = False

    def nearest(self, width, px, py, accept):
        window = 20000
        while window <= 4 * SEARCH * 1000:
            candidates = []
            for row in self.between(py - window, py + window):
                sites = -(-width // row["site"])
                free = row["free"]
                if sites > len(free):
                    continue
                sums = np.concatenate(([0], np.cumsum(free)))
                fits = np.flatnonzero(sums[sites:] - sums[:-sites] == sites)
                if fits.size == 0:
                    continue
                costs = (np.abs(row["x"] + fits * row["site"] + width / 2 - px)
                         + abs(row["y"] + row["height"] / 2 - py))
                for index in np.argsort(costs)[:CANDIDATES]:
                    candidates.append((costs[index], row["y"], row["x"], int(fits[index]), row))
            candidates.sort(key=lambda candidate: candidate[:4])
            for cost, _, _, index, row in candidates:
                if cost > window:
                    break
                if accept(row, index):
                    return Slot(row, index, cost)
            window *= 2
        sys.exit(f"spare: no free slot of {width / 1000:.2f} um near ({px / 1000:.1f}, {py / 1000:.1f})")

    def take(self, slot, width):
        row = slot.row
        sites = -(-width // row["site"])
        row["free"][slot.index:slot.index + sites] = False
        return row["x"] + slot.index * row["site"], row["y"], row["orient"]


class Obstacles:
    BIN = 5000

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, layer, x0, y0, x1, y1):
        for bx in range(x0 // self.BIN, x1 // self.BIN + 1):
            for by in range(y0 // self.BIN, y1 // self.BIN + 1):
                self.bins[(layer, bx, by)].append((x0, y0, x1, y1))

    def clear(self, layer, x0, y0, x1, y1):
        for bx in range(x0 // self.BIN, x1 // self.BIN + 1):
            for by in range(y0 // self.BIN, y1 // self.BIN + 1):
                for ox0, oy0, ox1, oy1 in self.bins.get((layer, bx, by), ()):
                    if ox0 < x1 and ox1 > x0 and oy0 < y1 and oy1 > y0:
                        return False
        return True


def pin_shapes(master):
    # Metal1 shapes of each signal pin, in R0 and mirrored about the x axis
    height = master.getHeight()
    pins = {"R0": [], "MX": []}
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for mpin in mterm.getMPins()
                 for box in mpin.getGeometry() if box.getTechLayer() and box.getTechLayer().getName() == "Metal1"]
        pins["R0"].append(boxes)
        pins["MX"].append([(x0, height - y1, x1, height - y0) for x0, y0, x1, y1 in boxes])
    return pins


def accessible(obstacles, boxes):
    # The router picks one access point a pin without regard to other nets'
    # wires, so no Metal2 of the start database may come within spacing of the
    # pin. A Via1 there needs a way on: a Via2 with room on Metal3 or a stretch
    # of free Metal2 track.
    for x0, y0, x1, y1 in boxes:
        if not obstacles.clear("Metal2", x0 - 310, y0 - 355, x1 + 310, y1 + 355):
            return False
    for x0, y0, x1, y1 in boxes:
        xs = {(x0 + x1) // 2, *range(-(-x0 // M2_PITCH) * M2_PITCH, x1 + 1, M2_PITCH)}
        ys = {(y0 + y1) // 2, *range(-(-y0 // M3_PITCH) * M3_PITCH, y1 + 1, M3_PITCH)}
        for x in xs:
            for y in ys:
                if (obstacles.clear("Metal3", x - 355, y - 310, x + 355, y + 310)
                        or obstacles.clear("Metal2", x - 310, y - 2000, x + 310, y + 2000)):
                    return True
    return False


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def medoid(points, weights):
    dx = np.abs(points[:, None, 0] - points[None, :, 0])
    dy = np.abs(points[:, None, 1] - points[None, :, 1])
    return int(np.argmin(((dx + dy) * weights[None, :]).sum(axis=1)))


def kmeans(points, weights, anchors, count):
    rng = np.random.default_rng(SEED)
    centres = [points[index] for index in anchors]
    nearest = np.min([((points - c) ** 2).sum(axis=1) for c in centres], axis=0)
    while len(centres) < count:
        chance = weights * nearest
        index = rng.choice(len(points), p=chance / chance.sum())
        centres.append(points[index])
        nearest = np.minimum(nearest, ((points - points[index]) ** 2).sum(axis=1))
    centres = np.array(centres, float)
    fixed = len(anchors)
    for _ in range(1000):
        labels = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
        moved = centres.copy()
        for k in range(fixed, count):
            members = labels == k
            if members.any():
                moved[k] = (points[members] * weights[members, None]).sum(axis=0) / weights[members].sum()
        if np.allclose(moved, centres):
            break
        centres = moved

    # free centres go onto the logic cell nearest to them
    labels = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
    for k in range(fixed, count):
        members = np.flatnonzero(labels == k)
        closest = members[np.argmin(((points[members] - centres[k]) ** 2).sum(axis=1))]
        centres[k] = points[closest]
    return centres, labels


def cell_mix(delay_cells):
    # by width, the delay cell after the mux
    mix = list(MIX)
    if delay_cells:
        mix.insert(2, (*DELAY, delay_cells))
    return mix


def tied_inputs(mix, masters):
    low = high = 0
    for _, master, count in mix:
        if master in OPEN_INPUTS:
            continue
        for mterm in masters[master].getMTerms():
            if mterm.getIoType() == "INPUT" and mterm.getSigType() in ("SIGNAL", "CLOCK"):
                if mterm.getName() in HIGH_PINS:
                    high += count
                else:
                    low += count
    return low, high


def cells_a_group(mix, low, high):
    return sum(count for _, _, count in mix) + math.ceil(low / TIE_LOADS) + math.ceil(high / TIE_LOADS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--sources", required=True, help="sign-off configuration with the supply taps")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--delay-cells", type=int, default=0, help=f"{DELAY[1]} cells added to every group")
    parser.add_argument("--start-release", default="1.1", help="release of the start database, for the messages")
    args = parser.parse_args()
    start_name = f"release {args.start_release}"
    mix = cell_mix(args.delay_cells)

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.start)
    block = design.getBlock()
    db = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()

    start = {}
    for inst in block.getInsts():
        if is_spare(inst.getName()):
            sys.exit(f"spare: the start database already has {inst.getName()}")
        start[inst.getName()] = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
    filler_masters = {inst.getMaster().getName() for inst in block.getInsts() if is_filler(inst.getMaster())}

    # filler
    tcl(design, "remove_fillers")
    left = {inst.getName() for inst in block.getInsts()}
    removed = collections.Counter(start[name][0] for name in start if name not in left)
    if set(removed) - filler_masters:
        sys.exit(f"spare: remove_fillers took cells that are not filler: {sorted(set(removed) - filler_masters)}")
    print(f"spare: {sum(removed.values())} filler cells removed ("
          + ", ".join(f"{count} {master}" for master, count in sorted(removed.items())) + ")")

    # logic cells and the number of groups
    logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    masters = {master: db.findMaster(master) for _, master, _ in mix}
    masters.update({master: db.findMaster(master) for _, master, _, _ in TIES.values()})
    unknown = sorted(name for name, master in masters.items() if master is None)
    if unknown:
        sys.exit(f"spare: no master {unknown} in the database")
    low, high = tied_inputs(MIX, masters)
    group_cells = cells_a_group(MIX, low, high)
    group_count = round(len(logic) * SHARE / group_cells)
    print(f"spare: {len(logic)} logic cells placed in {start_name} (tie and diode cells included, filler excluded),"
          f" {100 * SHARE:.1f}% of them is {len(logic) * SHARE:.1f} cells, {group_count} groups of {group_cells}"
          f" ({low} inputs tied low, {high} high a group)")

    # Delay cells are added to each of these groups and do not count towards
    # the share, so the groups stay as many and as close as without them.
    if args.delay_cells:
        low, high = tied_inputs(mix, masters)
        group_cells = cells_a_group(mix, low, high)
        print(f"spare: {args.delay_cells} {DELAY[1]} added to every group, {group_count} groups of {group_cells}"
              f" ({low} inputs tied low, {high} high a group), {group_count * group_cells} cells,"
              f" {100 * group_count * group_cells / len(logic):.2f}% of the logic cells")

    points = np.array([centre(inst) for inst in logic]) / dbu
    weights = np.array([inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic], float) / dbu ** 2
    names = [inst.getName() for inst in logic]

    # one anchor a unit, on its weighted medoid
    unit_of = [None] * len(logic)
    anchors, labels_of_anchor = [], []
    for label, pattern in UNITS:
        members = [i for i, name in enumerate(names) if unit_of[i] is None and re.match(pattern, name)]
        if not members:
            sys.exit(f"spare: no cell of {label}")
        for i in members:
            unit_of[i] = label
        chosen = members[medoid(points[members], weights[members])]
        anchors.append(chosen)
        labels_of_anchor.append(label)
        print(f"spare: {label}: {len(members)} cells, anchor at ({points[chosen][0]:.1f}, {points[chosen][1]:.1f})")
    centres, labels = kmeans(points, weights, anchors, group_count)

    prefix = [re.split(r"[./]", name)[0] for name in names]
    groups = []
    for k, (x, y) in enumerate(centres):
        if k < len(anchors):
            purpose = labels_of_anchor[k]
        else:
            named = collections.Counter(p for i, p in enumerate(prefix) if labels[i] == k and p.startswith("u_"))
            purpose = "density" + (f", mostly {named.most_common(1)[0][0]}" if named else "")
        groups.append({"x": float(x), "y": float(y), "for": purpose,
                       "served": int((labels == k).sum())})
    groups.sort(key=lambda group: (round(group["y"] / 250), group["x"]))

    # free sites after the filler, outside macro halos and the supply taps
    rows = Rows(block)
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            rows.block(box.xMin() - int(HALO_X * dbu), box.yMin() - int(HALO_Y * dbu),
                       box.xMax() + int(HALO_X * dbu), box.yMax() + int(HALO_Y * dbu))
        else:
            rows.block(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    taps = [(x, y) for points_of_net in sources.values() for _, x, y in points_of_net]
    keep = int(TAP_KEEPOUT * dbu)
    for x, y in taps:
        rows.block(int(x * dbu) - keep, int(y * dbu) - keep, int(x * dbu) + keep, int(y * dbu) + keep)

    # The start database's wiring near the groups: its Metal1 would short a
    # spare cell, its Metal2 and Metal3 can bar the way to the cell's pins.
    reach = int(SEARCH * dbu)
    windows = [(int(g["x"] * dbu) - reach, int(g["y"] * dbu) - reach, int(g["x"] * dbu) + reach, int(g["y"] * dbu) + reach)
               for g in groups]

    def near(x0, y0, x1, y1):
        return any(x0 < wx1 and x1 > wx0 and y0 < wy1 and y1 > wy0 for wx0, wy0, wx1, wy1 in windows)

    margin = int(METAL1_MARGIN * dbu)
    rail = int(RAIL * dbu)
    obstacles = Obstacles()
    counts = collections.Counter()

    def obstacle(layer, x0, y0, x1, y1, special=False):
        if layer == "Metal1":
            if special:
                return
            rows.block(x0 - margin, y0 - margin, x1 + margin, y1 + margin, rail)
        elif layer in ("Metal2", "Metal3"):
            obstacles.add(layer, x0, y0, x1, y1)
        else:
            return
        counts[layer] += 1

    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    if not near(*corners):
                        continue
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        for layer in {via.getBottomLayer().getName(), via.getTopLayer().getName()}:
                            obstacle(layer, *corners, special=True)
                    else:
                        obstacle(box.getTechLayer().getName(), *corners, special=True)
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in shapes(wire):
            if shape[0] == "via":
                corners = shape[4]
                if near(*corners):
                    for layer in {shape[1].getBottomLayer().getName(), shape[1].getTopLayer().getName()}:
                        obstacle(layer, *corners)
            elif near(*shape[2:]):
                obstacle(shape[1].getName(), *shape[2:])
    print(f"spare: shapes of {start_name} near the groups: "
          + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items())))

    # cells of each group, nearest free sites first, ties by their loads
    pins = {master.getName(): pin_shapes(master) for master in masters.values()}
    rejected = collections.Counter()

    def place(name, master, x, y):
        def accept(row, index):
            left_x = row["x"] + index * row["site"]
            for boxes in pins[master.getName()][row["orient"]]:
                moved = [(x0 + left_x, y0 + row["y"], x1 + left_x, y1 + row["y"]) for x0, y0, x1, y1 in boxes]
                if not accessible(obstacles, moved):
                    rejected[master.getName()] += 1
                    return False
            return True

        slot = rows.nearest(master.getWidth(), x, y, accept)
        left_x, bottom_y, orient = rows.take(slot, master.getWidth())
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(orient)
        inst.setLocation(left_x, bottom_y)
        inst.setPlacementStatus("PLACED")
        return inst

    added = collections.Counter()
    tie_nets = 0
    for number, group in enumerate(groups):
        tag = f"g{number:02d}"
        group["group"] = tag
        px, py = group["x"] * dbu, group["y"] * dbu
        cells = []
        inputs = {"low": [], "high": []}
        for word, master, count in mix:
            for index in range(count):
                inst = place(f"spare_{tag}_{word}{index}", masters[master], px, py)
                cells.append(inst)
                added[master] += 1
                if master in OPEN_INPUTS:
                    continue
                for iterm in inst.getITerms():
                    mterm = iterm.getMTerm()
                    if mterm.getIoType() == "INPUT" and mterm.getSigType() in ("SIGNAL", "CLOCK"):
                        inputs["high" if mterm.getName() in HIGH_PINS else "low"].append(iterm)
        for level, loads in inputs.items():
            word, master, pin, net_word = TIES[level]
            loads.sort(key=lambda iterm: pin_centre(iterm))
            for index in range(math.ceil(len(loads) / TIE_LOADS)):
                share = loads[index * TIE_LOADS:(index + 1) * TIE_LOADS]
                x = sum(pin_centre(iterm)[0] for iterm in share) / len(share)
                y = sum(pin_centre(iterm)[1] for iterm in share) / len(share)
                tie = place(f"spare_{tag}_{word}{index}", masters[master], x, y)
                cells.append(tie)
                added[master] += 1
                net = odb.dbNet_create(block, f"spare_{tag}_{net_word}{index}")
                net.setSigType("SIGNAL")
                tie.findITerm(pin).connect(net)
                for iterm in share:
                    iterm.connect(net)
                tie_nets += 1
        group["cells"] = [inst.getName() for inst in cells]
        xs = [centre(inst)[0] / dbu for inst in cells]
        ys = [centre(inst)[1] / dbu for inst in cells]
        print(f"spare: {tag} for {group['for']}: point ({group['x']:.1f}, {group['y']:.1f}),"
              f" cells x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f}")

    print("spare: sites passed over for want of pin access: "
          + (", ".join(f"{count} for {master}" for master, count in sorted(rejected.items())) or "none"))
    tcl(design, "global_connect")
    tcl(design, "check_placement -verbose")

    # odb refuses connections to a dont_touch cell, so this comes last
    for inst in block.getInsts():
        if is_spare(inst.getName()):
            inst.setDoNotTouch(True)
    for net in block.getNets():
        if is_spare(net.getName()):
            net.setDoNotTouch(True)

    # nothing of the start database moved
    changed = []
    for inst in block.getInsts():
        name = inst.getName()
        if name in start and start[name] != (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient()):
            changed.append(name)
    kept = sum(1 for name in start if name in left)
    print(f"spare: {len(changed)} of {kept} cells of {start_name} moved, turned or changed master")
    if changed:
        sys.exit(f"spare: cells of {start_name} changed: {changed[:10]}")
    print(f"spare: {sum(added.values())} cells added in {len(groups)} groups, {tie_nets} tie nets ("
          + ", ".join(f"{count} {master}" for master, count in sorted(added.items())) + ")")

    design.writeDb(args.odb)
    tcl(design, f"write_def {args.def_path}")
    with open(args.groups, "w") as handle:
        json.dump(groups, handle, indent=1)


main()
