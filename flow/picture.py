import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

UNITS = {
    "u_clock_reset": 0xE41A1C,
    "u_tile_sequencer": 0x999999,
    "u_axis_in": 0x377EB8,
    "u_tile_init": 0x4DAF4A,
    "u_label_xbar": 0xFF7F00,
    "u_flood_ctrl": 0xE6AB02,
    "u_node_store": 0x984EA3,
    "u_restore_walk": 0xA65628,
    "u_axis_out": 0x1B9E77,
    "u_ctl_regs": 0xF781BF,
    "u_mbist": 0x66A61E,
    "other": 0x505050,
}
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
MACRO_COLOUR = 0xB0B0B0
DIE_COLOUR = 0x000000
PIN_COLOUR = 0xD00000


def lef_sizes():
    paths = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    paths += glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(instance):
    first = re.split(r"\\?[./]", instance, maxsplit=1)[0]
    return first if first in UNITS else "other"


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA (.*?);", text).group(1)
    die = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for statement in section.split(";"):
        match = placement.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, float(x) / scale, float(y) / scale, orient))

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if match:
                pins.append((float(match.group(1)) / scale, float(match.group(2)) / scale))
    return die, components, pins


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    sizes = lef_sizes()
    die, components, pins = read_def(def_path)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    pin_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)

    top.shapes(die_layer).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in die]))
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = kdb.DBox(x, y, x + w, y + h)
        if master.startswith("RM_IHPSG13"):
            top.shapes(macro_layer).insert(box)
            label = re.split(r"\\?[./]", name)[0].replace("u_", "").upper()
            text = kdb.DText(f"{label} {ORIENTATIONS.get(orient, orient)}", kdb.DTrans(box.center().x, box.center().y))
            text.size = min(w, h) / 5
            text.halign = kdb.HAlign.HAlignCenter
            text.valign = kdb.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
        else:
            top.shapes(layers[unit_of(name)]).insert(box)
    for x, y in pins:
        top.shapes(pin_layer).insert(kdb.DBox(x - 3, y - 3, x + 3, y + 3))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()

    def style(layer, colour, dither, frame=None):
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = dither
        node.width = 2 if frame is not None else 1
        view.insert_layer(view.end_layers(), node)

    style(macro_layer, MACRO_COLOUR, 0, 0x606060)
    for unit, layer in layers.items():
        style(layer, UNITS[unit], 0)
    style(die_layer, DIE_COLOUR, 1, DIE_COLOUR)
    style(pin_layer, PIN_COLOUR, 0)
    style(text_layer, 0x000000, 0)

    view.zoom_fit()
    bbox = top.dbbox()
    height = int(width * bbox.height() / bbox.width()) + 1
    view.save_image(png_path, width, height)


main()
