import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

MARK = 5.0
LABEL = 24.0


def macro_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA (.*?);", text).group(1)
    die = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    cells = {}
    for statement in section.split(";"):
        match = placement.search(statement)
        if match:
            name, master, x, y = match.groups()
            cells[name] = (master, float(x) / scale, float(y) / scale)
    return die, cells


def main():
    def_path, png_path = sys.argv[1:3]
    die, cells = read_def(def_path)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spare")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    spare_layer = layout.layer(3, 0)
    tie_layer = layout.layer(4, 0)
    label_layer = layout.layer(5, 0)
    top.shapes(die_layer).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in die]))

    sizes = macro_sizes()
    groups = {}
    for name, (master, x, y) in cells.items():
        if master in sizes:
            width, height = sizes[master]
            top.shapes(macro_layer).insert(kdb.DBox(x, y, x + width, y + height))
            continue
        match = re.match(r"^spare_(g\d+)_(\D+)\d+$", name)
        if not match:
            continue
        layer = tie_layer if match.group(2) in ("tielo", "tiehi") else spare_layer
        top.shapes(layer).insert(kdb.DBox(x - MARK, y - MARK, x + MARK, y + MARK))
        groups.setdefault(match.group(1), []).append((x, y))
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
    for layer, colour, dither in ((macro_layer, 0xC0C0C0, 0), (die_layer, 0x000000, 1), (tie_layer, 0x377EB8, 0),
                                  (spare_layer, 0xE41A1C, 0), (label_layer, 0x000000, 0)):
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(png_path, 1200, int(1200 * box.height() / box.width()) + 1)
    spare = sum(1 for name in cells if name.startswith("spare_"))
    print(f"picture: {spare} spare and tie cells in {len(groups)} groups (spare cells red, tie cells blue)")


if __name__ == "__main__":
    main()
