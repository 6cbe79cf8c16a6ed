import argparse
import importlib.util
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

ROOT = Path(__file__).resolve().parent.parent
sys.path.append(str(ROOT / "flow"))

from spares import read_table  # noqa: E402

# release 1.2's picture of the spares, loaded by path because flow/ has a picture.py too
specification = importlib.util.spec_from_file_location("spare_picture", ROOT / "spare/picture.py")
spare_picture = importlib.util.module_from_spec(specification)
specification.loader.exec_module(spare_picture)
LABEL, MARK, macro_sizes, read_def = spare_picture.LABEL, spare_picture.MARK, spare_picture.macro_sizes, spare_picture.read_def

# wires drawn wider than they are, to be seen on the whole die
WIRE_WIDTH = 4.0
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routes(path, spares):
    """{net: set of wire segments (layer, x0, y0, x1, y1) in um} of the nets on a pin of the spares."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"picture: no NETS section in {path}")
    found = {}
    for statement in section.group(1).split(";"):
        if "( spare_" not in statement:
            continue
        name = statement.split()[1]
        pins = set(re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", statement))
        if not pins & spares:
            continue
        segments = set()
        for element in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = element.split(None, 1)
            if len(words) < 2:
                continue
            points = []
            x = y = None
            for first, second in POINT.findall(words[1].split("RECT")[0]):
                x = x if first == "*" else int(first) / scale
                y = y if second == "*" else int(second) / scale
                points.append((x, y))
            segments.update((words[0], *start, *end) for start, end in zip(points, points[1:]) if start != end)
        found[name] = segments
    return found


def main():
    parser = argparse.ArgumentParser(description="taken spares and their new wires")
    parser.add_argument("old", help="final DEF of release 1.2")
    parser.add_argument("new", help="final DEF of the changed release")
    parser.add_argument("table", help="table of the spares in use")
    parser.add_argument("png")
    arguments = parser.parse_args()

    taken = read_table(arguments.table)
    if not taken:
        raise SystemExit(f"picture: no spare in {arguments.table}")
    die, cells = read_def(arguments.new)
    missing = sorted(set(taken) - set(cells))
    if missing:
        raise SystemExit(f"picture: {', '.join(missing)} not placed in {arguments.new}")
    old_routes, new_routes = routes(arguments.old, set(taken)), routes(arguments.new, set(taken))

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("metal")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    free_layer = layout.layer(3, 0)
    wire_layer = layout.layer(4, 0)
    taken_layer = layout.layer(5, 0)
    label_layer = layout.layer(6, 0)
    top.shapes(die_layer).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in die]))

    sizes = macro_sizes()
    for name, (master, x, y) in cells.items():
        if master in sizes:
            width, height = sizes[master]
            top.shapes(macro_layer).insert(kdb.DBox(x, y, x + width, y + height))
        elif name.startswith("spare_") and name not in taken:
            top.shapes(free_layer).insert(kdb.DBox(x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2))

    # new wires: segments that release 1.2 does not have on a net of that name
    segments = 0
    for net, wires in new_routes.items():
        for _, x0, y0, x1, y1 in wires - old_routes.get(net, set()):
            top.shapes(wire_layer).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y1)], WIRE_WIDTH))
            segments += 1

    groups = {}
    for name in taken:
        _, x, y = cells[name]
        top.shapes(taken_layer).insert(kdb.DBox(x - MARK, y - MARK, x + MARK, y + MARK))
        groups.setdefault(taken[name][1], []).append((x, y))
    for group, points in groups.items():
        x = max(px for px, _ in points) + 2 * MARK
        y = sum(py for _, py in points) / len(points)
        top.shapes(label_layer).insert(kdb.DText(group, kdb.DTrans(kdb.DVector(x, y)), LABEL, -1))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(LABEL))
    view.set_config("text-font", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for layer, colour, dither in ((macro_layer, 0xC0C0C0, 0), (die_layer, 0x000000, 1), (free_layer, 0xF4A6A6, 0),
                                  (wire_layer, 0x377EB8, 0), (taken_layer, 0xE41A1C, 0), (label_layer, 0x000000, 0)):
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(arguments.png, 1200, int(1200 * box.height() / box.width()) + 1)
    print(f"picture: {len(taken)} taken spares in {len(groups)} groups (red), {segments} new wire segments on"
          f" {len(new_routes)} nets (blue), free spares pale")


if __name__ == "__main__":
    main()
