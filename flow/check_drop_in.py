import argparse
import os
import sys

import klayout.db as kdb
import odb

# free chip area around the bounding rectangle, in um
MARGIN = 50

failures = []


def report(ok, rule, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {rule}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(rule)


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def box_of(box):
    return kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def notch_lef(path, name, width, height, layers):
    # a hard block of the notch's size, obstructed on every layer, with no pin
    size = f"{width / 1000:.3f} BY {height / 1000:.3f}"
    rect = f"RECT 0 0 {width / 1000:.3f} {height / 1000:.3f} ;"
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {size} ;", "  OBS"]
    for layer in ["OVERLAP"] + layers:
        lines += [f"    LAYER {layer} ;", f"      {rect}"]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


ORIENTATIONS = {"R0": kdb.Trans.R0, "R90": kdb.Trans.R90, "R180": kdb.Trans.R180, "R270": kdb.Trans.R270,
                "MX": kdb.Trans.M0, "MY": kdb.Trans.M90, "MXR90": kdb.Trans.M45, "MYR90": kdb.Trans.M135}


def placed(inst, box):
    x, y = inst.getOrigin()
    moved = kdb.Trans(ORIENTATIONS[inst.getOrient()], kdb.Vector(x, y))
    return moved * kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def footprint(inst):
    # the OVERLAP obstruction where there is one, else the bounding rectangle
    region = kdb.Region()
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "OVERLAP":
            region.insert(placed(inst, box))
    if region.is_empty():
        region.insert(box_of(inst.getBBox()))
    return region.merged()


def obstructions(inst):
    found = {}
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is None or layer.getType() == "OVERLAP":
            continue
        found.setdefault(layer.getName(), kdb.Region()).insert(placed(inst, box))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--work", required=True, help="folder for the notch block's LEF")
    parser.add_argument("--macro", default="mtf")
    args = parser.parse_args()

    for path in (args.lef, args.tech_lef):
        if not os.path.isfile(path):
            print(f"FAIL check_drop_in cannot run: no file {path}")
            sys.exit(2)
    os.makedirs(args.work, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_lef(db, args.tech_lef)
    if db.getTech() is None or db.getTech().findLayer("TopMetal2") is None:
        print(f"FAIL check_drop_in cannot run: {args.tech_lef} did not read")
        sys.exit(2)
    block_lib = odb.read_lef(db, args.lef)
    master = db.findMaster(args.macro)
    if block_lib is None or master is None:
        print(f"FAIL check_drop_in cannot run: {args.lef} has no macro {args.macro}")
        sys.exit(2)
    width, height = master.getWidth(), master.getHeight()
    dbu = db.getTech().getDbUnitsPerMicron()

    # the SoC's cluster takes the top-right quarter of the bounding rectangle
    routing = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
    notch_path = os.path.join(args.work, "cluster.lef")
    notch_lef(notch_path, "cluster", width // 2, height // 2, routing)
    odb.read_lef(db, notch_path)
    cluster_master = db.findMaster("cluster")

    chip = odb.dbChip.create(db, db.getTech(), "trial")
    top = odb.dbBlock.create(chip, "trial")
    margin = MARGIN * dbu
    top.setDieArea(odb.Rect(0, 0, width + 2 * margin, height + 2 * margin))
    block = odb.dbInst.create(top, master, "u_block")
    cluster = odb.dbInst.create(top, cluster_master, "u_cluster")
    block.setLocation(margin, margin)
    cluster.setLocation(margin + width // 2, margin + height // 2)
    for inst in (block, cluster):
        inst.setOrient("R0")
        inst.setPlacementStatus("FIRM")

    die = kdb.Region(box_of(top.getDieArea()))
    block_area = footprint(block)
    cluster_area = footprint(cluster)
    inside = (block_area - die).is_empty() and (cluster_area - die).is_empty()
    report(inside, "both blocks inside the chip", f"die {(width + 2 * margin) / dbu:.2f} x {(height + 2 * margin) / dbu:.2f} um")
    overlap = block_area & cluster_area
    report(overlap.is_empty(), "no overlap between the block's outline and the cluster",
           f"block {block_area.area() / dbu ** 2:.1f} um2 in {block_area.count()} polygon, cluster "
           f"{cluster_area.area() / dbu ** 2:.1f} um2, {overlap.area() / dbu ** 2:.1f} um2 shared")
    clashes = []
    cluster_layers = obstructions(cluster)
    for layer, region in obstructions(block).items():
        shared = region & cluster_layers.get(layer, kdb.Region())
        if not shared.is_empty():
            clashes.append(f"{layer} {shared.area() / dbu ** 2:.1f} um2")
    report(not clashes, "no obstruction of the block over the cluster", listed(clashes))

    # A signal pin is reachable when it lies inside the outline and the strip
    # beyond one of its sides, one pin depth wide, is outside the block. A
    # supply pin is reached from above, so nothing of the block may cover it.
    die_area = kdb.Region(box_of(top.getDieArea()))
    block_layers = obstructions(block)
    free_side, cluster_side, from_above, unreachable = set(), set(), set(), set()
    for iterm in block.getITerms():
        mterm = iterm.getMTerm()
        name = mterm.getName()
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                box = placed(block, geometry)
                pin = kdb.Region(box)
                layer = geometry.getTechLayer().getName()
                if not (block_layers.get(layer, kdb.Region()) & pin).is_empty() \
                        or not (pin - block_area).is_empty() or not (pin & cluster_area).is_empty():
                    unreachable.add(name)
                    continue
                if mterm.getSigType() in ("POWER", "GROUND"):
                    above = [other for other in block_layers if other in ("TopVia2", "TopMetal2")]
                    (unreachable if above else from_above).add(name)
                    continue
                depth = min(box.width(), box.height())
                strips = [kdb.Box(box.left - depth, box.bottom, box.left, box.top),
                          kdb.Box(box.right, box.bottom, box.right + depth, box.top),
                          kdb.Box(box.left, box.bottom - depth, box.right, box.bottom),
                          kdb.Box(box.left, box.top, box.right, box.top + depth)]
                outward = [kdb.Region(strip) for strip in strips
                           if (kdb.Region(strip) & block_area).is_empty() and (kdb.Region(strip) - die_area).is_empty()]
                if not outward:
                    unreachable.add(name)
                elif all((strip & cluster_area).is_empty() for strip in outward):
                    free_side.add(name)
                else:
                    cluster_side.add(name)
    free_side -= unreachable
    cluster_side -= unreachable
    from_above -= unreachable
    ports = {iterm.getMTerm().getName() for iterm in block.getITerms()}
    report(not unreachable, "every block pin reachable from outside the block",
           f"{len(free_side)} signal pins facing the chip, {len(cluster_side)} facing the cluster across an inner edge, "
           f"{len(from_above)} supply pins open from above" + (f"; unreachable: {listed(unreachable)}" if unreachable else ""))
    missing = ports - free_side - cluster_side - from_above
    report(not missing, "every port has a reachable pin", f"{len(ports) - len(missing)} of {len(ports)}" +
           (f"; none for {listed(missing)}" if missing else ""))

    print(f"check_drop_in: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
