import argparse
import os
import re
import sys
import tomllib

import klayout.db as kdb
import odb

DBU = 1000
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
COVERED_LAYERS = SIGNAL_LAYERS + ("TopMetal1",)
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
CHIP_LAYERS = ("TopVia2", "TopMetal2")

# GDS layer and datatype of pin shapes and their labels, and of the outline
GDS_PINS = {"Metal1": (8, 2), "Metal2": (10, 2), "Metal3": (30, 2), "Metal4": (50, 2), "Metal5": (67, 2),
            "TopMetal1": (126, 2), "TopMetal2": (134, 2)}
GDS_LABELS = {"Metal1": (8, 25), "Metal2": (10, 25), "Metal3": (30, 25), "Metal4": (50, 25), "Metal5": (67, 25),
              "TopMetal1": (126, 25), "TopMetal2": (134, 25)}
GDS_OUTLINE = (189, 4)

# edge and layer of every port, as the integration notes give them
EDGES = [
    (r"ctl_clken|clk|rst_n|s_axis_\w+|m_axis_\w+", "bottom", "Metal2"),
    (r"s_axil_(awaddr|awvalid|awready|wdata|wstrb|wvalid|wready|bresp|bvalid|bready)", "notch floor", "Metal2"),
    (r"s_axil_(araddr|arvalid|arready|rdata|rresp|rvalid|rready)|irq|ctl_rst_n", "notch wall", "Metal3"),
    (r"scan_clk|test_mode|scan_en|scan_in|scan_out", "left", "Metal3"),
]

failures = []


class Unreadable(Exception):
    pass


def report(ok, rule, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {rule}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(rule)


def microns(value):
    return f"{value / DBU:.3f}"


def box_text(box):
    return f"({microns(box.left)}, {microns(box.bottom)}) to ({microns(box.right)}, {microns(box.top)})"


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# LEF reader for the statements of a block abstract; anything else is an error
class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.pins = {}
        self.obstructions = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def statements(path):
    # PORT, OBS and UNITS open a block, MACRO and PIN take a name, END closes
    # a block alone or with a name; every other statement ends at a semicolon
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = re.findall(r'"[^"]*"|[^\s;]+|;', text)
    blocks = []
    position = 0
    while position < len(tokens):
        key = tokens[position]
        if key == "END":
            if blocks and blocks[-1] in ("PORT", "OBS"):
                words = ["END"]
                blocks.pop()
                position += 1
            else:
                words = tokens[position:position + 2]
                if blocks:
                    blocks.pop()
                position += 2
        elif key in ("PORT", "OBS", "UNITS"):
            words = [key]
            blocks.append(key)
            position += 1
        elif key in ("MACRO", "PIN"):
            words = tokens[position:position + 2]
            blocks.append(key)
            position += 2
        else:
            try:
                stop = tokens.index(";", position)
            except ValueError:
                raise Unreadable(f"unterminated statement {' '.join(tokens[position:position + 8])}")
            words = tokens[position:stop]
            position = stop + 1
        if not words or ";" in words:
            raise Unreadable(f"cannot read a statement near token {position}")
        yield words


def to_dbu(words):
    try:
        return [round(float(word) * DBU) for word in words]
    except ValueError:
        raise Unreadable(f"not a number in {' '.join(words)}")


def shape(words):
    kind, values = words[0], to_dbu(words[1:])
    if kind == "RECT" and len(values) == 4:
        return kdb.Polygon(kdb.Box(*values))
    if kind == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        return kdb.Polygon([kdb.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)])
    raise Unreadable(f"cannot read shape {' '.join(words)}")


def read_lef(path):
    macros = {}
    context = ["library"]
    macro = pin = None
    layer = None
    for words in statements(path):
        key, where = words[0], context[-1]
        if key == "END":
            if where in ("port", "obs") and len(words) == 1:
                context.pop()
                continue
            if where == "units" and words == ["END", "UNITS"]:
                context.pop()
                continue
            if len(words) == 2 and words[1] == "LIBRARY" and where == "library":
                context.pop()
                continue
            if where == "pin" and len(words) == 2 and words[1] == pin.name:
                context.pop()
                continue
            if where == "macro" and len(words) == 2 and words[1] == macro.name:
                context.pop()
                continue
            raise Unreadable(f"unexpected END {' '.join(words[1:])} in {where}")
        if where == "library":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(words) == 2:
                continue
            if key == "UNITS" and len(words) == 1:
                context.append("units")
                continue
            if key == "MACRO" and len(words) == 2:
                macro = macros.setdefault(words[1], Macro(words[1]))
                context.append("macro")
                continue
        elif where == "units":
            if len(words) == 3 and words[:2] == ["DATABASE", "MICRONS"]:
                continue
        elif where == "macro":
            if key in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY"):
                macro.fields[key] = words[1:]
                continue
            if key == "PIN" and len(words) == 2:
                pin = macro.pins.setdefault(words[1], Pin(words[1]))
                context.append("pin")
                continue
            if key == "OBS" and len(words) == 1:
                layer = None
                context.append("obs")
                continue
        elif where == "pin":
            if key == "DIRECTION" and len(words) == 2:
                pin.direction = words[1]
                continue
            if key == "USE" and len(words) == 2:
                pin.use = words[1]
                continue
            if key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "SHAPE"):
                continue
            if key == "PORT" and len(words) == 1:
                layer = None
                context.append("port")
                continue
        elif where in ("port", "obs"):
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if key in ("RECT", "POLYGON") and layer is not None:
                if where == "port":
                    pin.shapes.append((layer, shape(words)))
                else:
                    macro.obstructions.setdefault(layer, kdb.Region()).insert(shape(words))
                continue
        raise Unreadable(f"cannot read '{' '.join(words)}' in {where}")
    if context not in ([], ["library"]):
        raise Unreadable(f"file ends inside {context[-1]}")
    return macros


# database facts
def read_database(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block.getDbUnitsPerMicron() != DBU:
        raise Unreadable(f"{path} has {block.getDbUnitsPerMicron()} units per micron")
    points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    outline = kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in points]))
    pins, supply, directions = {}, {}, {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            region = kdb.Region()
            for wire in bterm.getNet().getSWires():
                for segment in wire.getWires():
                    if not segment.isVia() and segment.getTechLayer().getName() == "TopMetal1":
                        region.insert(kdb.Box(segment.xMin(), segment.yMin(), segment.xMax(), segment.yMax()))
            supply[name] = region.merged()
            continue
        directions[name] = bterm.getIoType()
        pins[name] = [(box.getTechLayer().getName(), kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                      for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return block.getName(), outline.merged(), pins, directions, supply


# layout facts: the outline and the labelled pin shapes of the top cell
def read_gds(path, top_name):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.layer_map = kdb.LayerMap()
    wanted = [GDS_OUTLINE] + list(GDS_PINS.values()) + list(GDS_LABELS.values())
    for number, datatype in wanted:
        options.layer_map.map(kdb.LayerInfo(number, datatype), layout.layer(number, datatype))
    options.create_other_layers = False
    layout.read(path, options)
    if layout.dbu != 1.0 / DBU:
        raise Unreadable(f"{path} has a database unit of {layout.dbu} um")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} has no cell {top_name}")
    outline = kdb.Region(top.shapes(layout.layer(*GDS_OUTLINE))).merged()
    pins = {}
    shapes_by_layer = {}
    for layer, (number, datatype) in GDS_PINS.items():
        shapes = kdb.Region(top.shapes(layout.layer(number, datatype)))
        shapes_by_layer[layer] = shapes
        for text in top.shapes(layout.layer(*GDS_LABELS[layer])).each():
            if not text.is_text():
                continue
            point = text.text_pos
            probe = kdb.Region(kdb.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
            touched = shapes.interacting(probe)
            pins.setdefault(text.text_string, []).extend((layer, polygon) for polygon in touched.each())
    return outline, pins, shapes_by_layer


def edge_of(box, outline):
    # the boundary segment that a pin's outer side lies on
    for edge in outline.edges().each():
        if edge.x1 == edge.x2 and box.left <= edge.x1 <= box.right and min(edge.y1, edge.y2) <= box.bottom \
                and box.top <= max(edge.y1, edge.y2) and edge.x1 in (box.left, box.right):
            return edge
        if edge.y1 == edge.y2 and box.bottom <= edge.y1 <= box.top and min(edge.x1, edge.x2) <= box.left \
                and box.right <= max(edge.x1, edge.x2) and edge.y1 in (box.bottom, box.top):
            return edge
    return None


def edge_name(edge, bounds):
    width, height = bounds.width(), bounds.height()
    if edge.y1 == edge.y2 == 0:
        return "bottom"
    if edge.x1 == edge.x2 == 0:
        return "left"
    if edge.y1 == edge.y2 == height // 2 and min(edge.x1, edge.x2) == width // 2:
        return "notch floor"
    if edge.x1 == edge.x2 == width // 2 and min(edge.y1, edge.y2) == height // 2:
        return "notch wall"
    return "outer top or right"


def expected_edge(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, edge, layer in EDGES:
        if re.fullmatch(pattern, base):
            return edge, layer
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--database", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    args = parser.parse_args()

    try:
        for path in (args.lef, args.database, args.gds, args.config):
            if not os.path.isfile(path):
                raise Unreadable(f"no file {path}")
        macros = read_lef(args.lef)
        top, db_outline, db_pins, db_directions, db_supply = read_database(args.database)
        gds_outline, gds_pins, gds_layers = read_gds(args.gds, top)
        sources = tomllib.loads(open(args.config).read())["power"]["sources"]
    except (OSError, Unreadable, KeyError, RuntimeError) as error:
        print(f"FAIL check_lef cannot run: {error}")
        sys.exit(2)

    # outline
    report(list(macros) == [top], "one macro named after the block", listed(macros))
    if top not in macros:
        sys.exit(1)
    macro = macros[top]
    bounds = db_outline.bbox()
    notch = kdb.Region(bounds) - db_outline
    report(macro.fields.get("CLASS") == ["BLOCK"], "class BLOCK", " ".join(macro.fields.get("CLASS", [])))
    report(macro.fields.get("ORIGIN", ["0", "0"]) in (["0", "0"], ["0.0", "0.0"]), "origin at 0 0")
    size = macro.fields.get("SIZE", [])
    report(len(size) == 3 and to_dbu([size[0], size[2]]) == [bounds.width(), bounds.height()],
           "SIZE is the bounding rectangle", f"{' '.join(size)} against {microns(bounds.width())} x {microns(bounds.height())}")
    overlap = macro.obstructions.get("OVERLAP", kdb.Region()).merged()
    report(not overlap.is_empty() and (overlap ^ db_outline).is_empty(), "OVERLAP obstruction is the database's outline",
           f"{overlap.count()} polygons, {overlap.area() / DBU ** 2:.1f} um2 against {db_outline.area() / DBU ** 2:.1f} um2")
    report(not gds_outline.is_empty() and (gds_outline ^ db_outline).is_empty(), "GDS outline is the database's outline",
           f"{gds_outline.count()} polygons on {GDS_OUTLINE[0]}/{GDS_OUTLINE[1]}")
    report(not notch.is_empty(), "outline has a notch", f"{notch.area() / DBU ** 2:.1f} um2")

    # signal pins against the database and the GDS
    lef_signals = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    only_lef, only_db = set(lef_signals) - set(db_pins), set(db_pins) - set(lef_signals)
    report(not only_lef and not only_db, "signal pins are the database's ports",
           f"{len(lef_signals)} in LEF, {len(db_pins)} in the database" +
           (f"; only in LEF: {listed(only_lef)}" if only_lef else "") +
           (f"; only in the database: {listed(only_db)}" if only_db else ""))
    moved, turned, off_gds, wrong_edge, wrong_direction, covered = [], [], [], [], [], []
    sides = {}
    for name in sorted(set(lef_signals) & set(db_pins)):
        pin = lef_signals[name]
        lef_shapes = sorted((layer, polygon.bbox().to_s()) for layer, polygon in pin.shapes)
        db_shapes = sorted((layer, box.to_s()) for layer, box in db_pins[name])
        if lef_shapes != db_shapes:
            moved.append(name)
        if pin.direction != db_directions[name]:
            wrong_direction.append(name)
        gds_shapes = sorted((layer, polygon.bbox().to_s()) for layer, polygon in gds_pins.get(name, []))
        if lef_shapes != gds_shapes:
            off_gds.append(name)
        edge_wanted, layer_wanted = expected_edge(name)
        for layer, polygon in pin.shapes:
            edge = edge_of(polygon.bbox(), db_outline)
            side = edge_name(edge, bounds) if edge else "inside"
            sides.setdefault(side, []).append(name)
            if side != edge_wanted:
                wrong_edge.append(f"{name} on {side}")
            if layer != layer_wanted:
                turned.append(f"{name} on {layer}")
            blocked = macro.obstructions.get(layer, kdb.Region()) & kdb.Region(polygon)
            if not blocked.is_empty():
                covered.append(name)
    report(not moved, "every signal pin has the database's shape and layer", listed(moved))
    report(not off_gds, "every signal pin has the GDS's labelled shape and layer", listed(off_gds))
    report(not wrong_direction, "every signal pin has the database's direction", listed(wrong_direction))
    report(not wrong_edge, "every signal pin on its edge",
           "; ".join(f"{side} {len(names)}" for side, names in sorted(sides.items())) +
           (f"; misplaced: {listed(wrong_edge)}" if wrong_edge else ""))
    report(not turned, "every signal pin on its edge's layer", listed(turned))
    report(not covered, "no obstruction over a signal pin on its layer", listed(covered))

    # supply pins at the feed points, on the straps of their net
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro.pins.get(net)
        if pin is None or pin.use != use:
            report(False, f"{net} pin with USE {use}")
            continue
        feeds = sources.get(net, [])
        missing, extra, off_strap, off_gds = [], [], [], []
        used = set()
        for layer, x, y in feeds:
            point = kdb.Box(round(x * DBU) - 1, round(y * DBU) - 1, round(x * DBU) + 1, round(y * DBU) + 1)
            hits = [i for i, (pin_layer, polygon) in enumerate(pin.shapes)
                    if pin_layer == layer and polygon.bbox().contains(point.center())]
            if len(hits) != 1:
                missing.append(f"({x}, {y})")
            used.update(hits)
        extra = [i for i in range(len(pin.shapes)) if i not in used]
        # the GDS labels one strap a net, so a GDS pin shape is taken as the
        # net's when it equals one of the database's straps of that net
        straps = db_supply.get(net, kdb.Region())
        for layer, polygon in pin.shapes:
            shape_region = kdb.Region(polygon)
            if layer != "TopMetal1" or not (shape_region - straps).is_empty():
                off_strap.append(box_text(polygon.bbox()))
            holder = gds_layers["TopMetal1"].interacting(shape_region).merged()
            if holder.is_empty() or not (shape_region - holder).is_empty() or not (holder - straps).is_empty():
                off_gds.append(box_text(polygon.bbox()))
        report(not missing and not extra and len(feeds) == 5,
               f"{net} pins at the five feed points", f"{len(pin.shapes)} shapes for {len(feeds)} feed points" +
               (f"; no single pin at {listed(missing)}" if missing else "") + (f"; {len(extra)} shapes off the feed points" if extra else ""))
        report(not off_strap, f"{net} pins lie on the database's TopMetal1 straps of {net}", listed(off_strap))
        report(not off_gds, f"{net} pins lie on the GDS's TopMetal1 pin shapes of {net}", listed(off_gds))

    # obstructions: the L on Metal1 to TopMetal1, nothing above or over the notch
    halo = {layer: kdb.Region() for layer in COVERED_LAYERS}
    all_pins = [(layer, polygon) for pin in macro.pins.values() for layer, polygon in pin.shapes]
    for layer, polygon in all_pins:
        if layer in halo:
            halo[layer].insert(polygon)
    for layer in COVERED_LAYERS:
        obstruction = macro.obstructions.get(layer, kdb.Region()).merged()
        # pins and a halo of at most 2 um around them may be left open
        open_area = db_outline - obstruction - halo[layer].sized(2 * DBU)
        report(open_area.is_empty(), f"obstruction covers the L on {layer}",
               f"{open_area.area() / DBU ** 2:.2f} um2 open" if not open_area.is_empty() else "")
    unknown = set(macro.obstructions) - set(COVERED_LAYERS) - set(CUT_LAYERS) - {"OVERLAP"}
    report(not unknown, "obstructions only on OVERLAP, Metal1 to TopMetal1 and the cuts between", listed(unknown))
    over_notch = []
    for layer, region in macro.obstructions.items():
        if not (region & notch).is_empty() or not (region - kdb.Region(bounds)).is_empty():
            over_notch.append(f"obstruction on {layer}")
    for name, pin in macro.pins.items():
        for layer, polygon in pin.shapes:
            if not (kdb.Region(polygon) - db_outline).is_empty():
                over_notch.append(f"pin {name}")
    report(not over_notch, "nothing over the notch or outside the L", listed(over_notch))
    chip_layers = {layer for layer in macro.obstructions if layer in CHIP_LAYERS}
    chip_layers |= {f"{name} on {layer}" for name, pin in macro.pins.items() for layer, _ in pin.shapes if layer in CHIP_LAYERS}
    report(not chip_layers, "nothing on TopMetal2 or TopVia2", listed(chip_layers))

    print(f"check_lef: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
