import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

MARK = 6.0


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
    start_path, final_path, png_path = sys.argv[1:4]
    _, start = read_def(start_path)
    die, final = read_def(final_path)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    added_layer = layout.layer(3, 0)
    removed_layer = layout.layer(4, 0)
    top.shapes(die_layer).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in die]))

    # filler comes and goes with every edit
    def counted(master):
        return not master.startswith("sg13g2_fill")

    sizes = macro_sizes()
    for name, (master, x, y) in final.items():
        if master in sizes:
            width, height = sizes[master]
            top.shapes(macro_layer).insert(kdb.DBox(x, y, x + width, y + height))
        elif counted(master) and name not in start:
            top.shapes(added_layer).insert(kdb.DBox(x - MARK, y - MARK, x + MARK, y + MARK))
    for name, (master, x, y) in start.items():
        if counted(master) and name not in final:
            top.shapes(removed_layer).insert(kdb.DBox(x - MARK, y - MARK, x + MARK, y + MARK))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for layer, colour, dither in ((macro_layer, 0xC0C0C0, 0), (die_layer, 0x000000, 1),
                                  (removed_layer, 0x377EB8, 0), (added_layer, 0xE41A1C, 0)):
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(png_path, 1200, int(1200 * box.height() / box.width()) + 1)
    added = sum(1 for name, (master, _, _) in final.items() if counted(master) and name not in start)
    removed = sum(1 for name, (master, _, _) in start.items() if counted(master) and name not in final)
    print(f"picture: {added} cells added (red), {removed} removed (blue), filler not counted")


main()
