import argparse
import os
import sys
import tomllib

import klayout.db as kdb
import odb

OBSTRUCTED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CLOCK_PORTS = ("clk", "scan_clk")


def fail(message):
    sys.exit(f"write_lef: {message}")


def box_of(shape):
    return kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect_line(box, dbu):
    return "RECT " + " ".join(microns(v, dbu) for v in (box.left, box.bottom, box.right, box.top)) + " ;"


def rectangles(region):
    # horizontal strips, so every piece of a rectilinear region is a rectangle
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
            if not piece.is_box():
                fail(f"obstruction piece {piece} is not a rectangle")
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda b: (b.bottom, b.left))


def outline(block):
    points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points.pop()
    return kdb.Polygon([kdb.Point(x, y) for x, y in points])


def strap_at(block, net_name, layer_name, x, y):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != layer_name:
                continue
            if shape.xMin() <= x <= shape.xMax() and shape.yMin() <= y <= shape.yMax():
                return shape
    fail(f"no {layer_name} wire of {net_name} at ({x}, {y}) in database units")


def signal_pins(block):
    pins = []
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                fail(f"pin {bterm.getName()} is not placed")
            shapes += [(box.getTechLayer().getName(), box_of(box)) for box in bpin.getBoxes()]
        if not shapes:
            fail(f"port {bterm.getName()} has no pin shape")
        pins.append((bterm, shapes))
    return pins


def feed_pins(block, config):
    sources = tomllib.loads(open(config).read()).get("power", {}).get("sources", {})
    if sorted(sources) != ["VDD", "VSS"]:
        fail(f"{config} gives sources for {sorted(sources)}, expected VDD and VSS")
    dbu = block.getDbUnitsPerMicron()
    pins = {}
    for net, points in sources.items():
        for layer, x, y in points:
            x, y = round(x * dbu), round(y * dbu)
            strap = strap_at(block, net, layer, x, y)
            # a square of the strap's width, centred on the feed point
            half = (strap.xMax() - strap.xMin()) // 2
            pins.setdefault(net, []).append((layer, kdb.Box(strap.xMin(), y - half, strap.xMax(), y + half)))
    return pins


def antenna_lines(bterm):
    net = bterm.getNet()
    gate = diff = 0.0
    if net is not None:
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            # diffusion counts for drivers and for antenna diodes alike
            if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
                gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
            diff += sum(area for area, _ in mterm.getDiffArea())
    lines = []
    if gate > 0:
        lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("config", help="sign-off configuration with the [power] sources")
    parser.add_argument("lef")
    args = parser.parse_args()

    for path in (args.database, args.config):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()
    shape = outline(block)
    bounds = shape.bbox()
    if bounds.left != 0 or bounds.bottom != 0:
        fail(f"outline starts at ({bounds.left}, {bounds.bottom}), not at the origin")

    signals = signal_pins(block)
    feeds = feed_pins(block, args.config)

    # pin shapes with their layer's spacing around them stay free of obstruction
    cutouts = {layer: kdb.Region() for layer in OBSTRUCTED_LAYERS}
    pin_shapes = [shape for _, shapes in signals for shape in shapes]
    pin_shapes += [shape for shapes in feeds.values() for shape in shapes]
    for layer, box in pin_shapes:
        if layer not in cutouts:
            fail(f"pin on {layer}, which the abstract does not cover")
        spacing = tech.findLayer(layer).getSpacing()
        cutouts[layer].insert(box.enlarged(spacing, spacing))

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {block.getName()}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {block.getName()} 0 0 ;",
        f"  SIZE {microns(bounds.width(), dbu)} BY {microns(bounds.height(), dbu)} ;",
    ]

    for bterm, shapes in signals:
        name = bterm.getName()
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {bterm.getIoType()} ;",
            f"    USE {'CLOCK' if name in CLOCK_PORTS else 'SIGNAL'} ;",
        ]
        lines += antenna_lines(bterm)
        lines.append("    PORT")
        for layer, box in shapes:
            lines += [f"      LAYER {layer} ;", f"        {rect_line(box, dbu)}"]
        lines += ["    END", f"  END {name}"]

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for layer, box in feeds[net]:
            lines += ["    PORT", f"      LAYER {layer} ;", f"        {rect_line(box, dbu)}", "    END"]
        lines.append(f"  END {net}")

    lines += ["  OBS", "    LAYER OVERLAP ;"]
    lines.append("      POLYGON " + " ".join(f"{microns(p.x, dbu)} {microns(p.y, dbu)}" for p in shape.each_point_hull()) + " ;")
    whole = kdb.Region(shape)
    for layer in OBSTRUCTED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect_line(box, dbu)}" for box in rectangles(whole - cutouts[layer])]
    lines += ["  END", f"END {block.getName()}", "", "END LIBRARY", ""]

    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))
    count = sum(len(v) for v in feeds.values())
    print(f"write_lef: {args.lef}: {len(signals)} signal pins, {count} supply pins, "
          f"outline {microns(bounds.width(), dbu)} x {microns(bounds.height(), dbu)} um with {shape.num_points()} vertices")


if __name__ == "__main__":
    main()
