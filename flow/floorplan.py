import math
import os
import re
import sys

import odb

SITE = 0.48
ROW = 3.78
MARGIN_X = 21 * SITE
MARGIN_Y = 3 * ROW
CHANNEL = 40.0

# vertical share of the left column left over after the four macro rows
FLOOD_CHANNEL = 0.55
BUS_CHANNEL = 0.15

# right quarter, bottom up
STREAM_CHANNEL = 150.0
WALK_CHANNEL = 150.0

PIN_PITCH_ACROSS = 10 * SITE
PIN_PITCH_UP = 10 * 0.42
PIN_DEPTH = 0.72

MACROS = {
    "TB0": ("u_tb0", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "TB1": ("u_tb1", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "RL": ("u_rl", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "LB0": ("u_lb0", "RM_IHPSG13_1P_1024x32_c2_bm_bist"),
    "LB1": ("u_lb1", "RM_IHPSG13_1P_1024x32_c2_bm_bist"),
    "LB2": ("u_lb2", "RM_IHPSG13_1P_1024x32_c2_bm_bist"),
    "LB3": ("u_lb3", "RM_IHPSG13_1P_1024x32_c2_bm_bist"),
    "HQ": ("u_hq", "RM_IHPSG13_2P_256x32_c2_bm_bist"),
    "PN": ("u_pn", "RM_IHPSG13_1P_256x64_c2_bm_bist"),
    "NB0": ("u_nb0", "RM_IHPSG13_1P_1024x64_c2_bm_bist"),
    "NB1": ("u_nb1", "RM_IHPSG13_1P_1024x64_c2_bm_bist"),
    "NB2": ("u_nb2", "RM_IHPSG13_1P_1024x64_c2_bm_bist"),
    "NB3": ("u_nb3", "RM_IHPSG13_1P_1024x64_c2_bm_bist"),
}

# grid: Metal5 straps sit between two Metal1 rails, since a strap over a rail
# blocks every via stack from that rail to TopMetal1 and leaves it floating
GRID = {
    "rail_width": 0.44,
    "metal5_width": 2.2,
    "metal5_pitch": 8 * ROW,
    "metal5_offset": ROW / 2,
    "topmetal1_width": 6.0,
    "topmetal1_pitch": 50.4,
    "topmetal1_offset": 12.6,
}
FEEDS_PER_RAIL = 5

# The feed row sits high in the long leg, nearer the short leg, whose far end
# has the worst drop.
FEED_HEIGHT = 0.8


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def snap(value, grid):
    return round(value / grid) * grid


def microns(dbu_value, dbu):
    return dbu_value / dbu


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def find_macros(block, dbu):
    found = {}
    wrapper_of = {wrapper: role for role, (wrapper, _) in MACROS.items()}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        path = re.split(r"[./]", inst.getName())
        roles = [wrapper_of[part] for part in path if part in wrapper_of]
        role = roles[0] if len(roles) == 1 and path[-1] == "u_macro" else None
        if role is None:
            sys.exit(f"floorplan: macro {inst.getName()} has no place in the plan")
        if master.getName() != MACROS[role][1]:
            sys.exit(f"floorplan: {inst.getName()} is {master.getName()}, expected {MACROS[role][1]}")
        found[role] = {
            "inst": inst.getName(),
            "width": microns(master.getWidth(), dbu),
            "height": microns(master.getHeight(), dbu),
        }
    missing = sorted(set(MACROS) - set(found))
    if missing:
        sys.exit(f"floorplan: no instance for {', '.join(missing)}")
    return found


def cell_area(block, dbu):
    # flops counted as the scan flops that replace them before placement
    db = block.getDataBase()
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore():
            continue
        twin = db.findMaster(master.getName().replace("sg13g2_df", "sg13g2_sdf", 1))
        if master.getName().startswith("sg13g2_df") and twin:
            master = twin
        total += microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
    return total


def outline(macros, area_target):
    lb, pn = macros["LB0"], macros["PN"]
    widest_row = 2 * lb["width"] + pn["width"] + 2 * CHANNEL
    quarter_width = snap_up(MARGIN_X + widest_row + CHANNEL, SITE)

    # core of the L: (2W - 2mx)(H - 2my) + (W - 2mx) H
    quarter_height = (area_target + 4 * MARGIN_Y * (quarter_width - MARGIN_X)) / (
        3 * quarter_width - 4 * MARGIN_X
    )
    quarter_height = snap_up(quarter_height, ROW)
    return quarter_width, quarter_height


def polygon(width, height, inset_x, inset_y):
    return [
        (inset_x, inset_y),
        (2 * width - inset_x, inset_y),
        (2 * width - inset_x, height - inset_y),
        (width - inset_x, height - inset_y),
        (width - inset_x, 2 * height - inset_y),
        (inset_x, 2 * height - inset_y),
    ]


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def place_macros(macros, width, height):
    placed = {}

    # origins move up and right onto the site grid, so that no channel shrinks
    def put(role, x, y, orient):
        placed[role] = (snap_up(x, SITE), snap_up(y, ROW), orient)

    core_left = MARGIN_X
    core_bottom = MARGIN_Y
    core_top = 2 * height - MARGIN_Y
    notch_bottom = height - MARGIN_Y
    column_right = width - MARGIN_X
    core_right = 2 * width - MARGIN_X

    lb_w, lb_h = macros["LB0"]["width"], macros["LB0"]["height"]
    nb_w, nb_h = macros["NB0"]["width"], macros["NB0"]["height"]
    tb_w, tb_h = macros["TB0"]["width"], macros["TB0"]["height"]

    # left column: LB rows, bus channel, NB rows
    spare = core_top - core_bottom - 2 * lb_h - 2 * nb_h
    flood_channel = snap(FLOOD_CHANNEL * spare, ROW)
    bus_channel = snap(BUS_CHANNEL * spare, ROW)

    def after(role):
        return placed[role][0] + macros[role]["width"] + CHANNEL

    # corner quarter: LB0, LB1 and PN face up, LB2, LB3 and HQ face down
    lower_y = core_bottom
    upper_y = snap_up(lower_y + lb_h + flood_channel, ROW)
    put("LB0", core_left, lower_y, "MX")
    put("LB1", after("LB0"), lower_y, "MX")
    put("PN", after("LB1"), lower_y, "MX")
    put("LB2", core_left, upper_y, "R0")
    put("LB3", after("LB2"), upper_y, "R0")
    put("HQ", after("LB3"), upper_y, "R0")

    # short leg: NB0 and NB1 face up, NB2 and NB3 face down from the top edge
    nb_lower_y = upper_y + lb_h + bus_channel
    nb_upper_y = snap_down(core_top - nb_h, ROW)
    put("NB0", core_left, nb_lower_y, "MX")
    put("NB1", after("NB0"), nb_lower_y, "MX")
    put("NB2", core_left, nb_upper_y, "R0")
    put("NB3", after("NB2"), nb_upper_y, "R0")

    # long leg, right quarter: TB0 and TB1 face the stream pins, RL above TB1
    tb_left = width + (core_right - width - 2 * tb_w - CHANNEL) / 2
    tb_y = core_bottom + STREAM_CHANNEL
    put("TB0", tb_left, tb_y, "R0")
    put("TB1", after("TB0"), tb_y, "R0")
    put("RL", placed["TB1"][0], tb_y + tb_h + WALK_CHANNEL, "R0")

    for role, (x, y, _) in placed.items():
        top = y + macros[role]["height"]
        right = x + macros[role]["width"]
        inside_column = right <= column_right and top <= core_top
        inside_leg = right <= core_right and top <= notch_bottom
        if x < core_left or y < core_bottom or not (inside_column or inside_leg):
            sys.exit(f"floorplan: {role} at ({x:.2f}, {y:.2f}) leaves the core")
    return placed, flood_channel, bus_channel


def bus(ports, name):
    pattern = re.compile(rf"^{re.escape(name)}(\[(\d+)\])?$")
    bits = []
    for port in ports:
        match = pattern.match(port)
        if match:
            bits.append((int(match.group(2) or 0), port))
    return [port for _, port in sorted(bits)]


def group(ports, names):
    members = []
    for name in names:
        bits = bus(ports, name)
        if not bits:
            sys.exit(f"floorplan: no port {name}")
        members.extend(bits)
    return members


def place_pins(ports, macros, placed, width, height):
    pins = {}

    def row_across(members, centre, y, layer):
        start = snap(centre - (len(members) - 1) * PIN_PITCH_ACROSS / 2, SITE)
        for index, port in enumerate(members):
            pins[port] = (layer, start + index * PIN_PITCH_ACROSS, y)

    def column_up(members, start, x, layer):
        for index, port in enumerate(members):
            pins[port] = (layer, x, snap(start + index * PIN_PITCH_UP, 0.42))

    bottom = PIN_DEPTH / 2
    notch_y = height - PIN_DEPTH / 2
    notch_x = width - PIN_DEPTH / 2
    left = PIN_DEPTH / 2

    # bottom edge: clock and resets at the centre, each stream under its buffer
    row_across(group(ports, ["ctl_clken", "clk", "rst_n"]), width, bottom, "Metal2")
    stream_in = group(ports, ["s_axis_tdata", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready"])
    stream_out = group(ports, ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready"])
    tb_w = macros["TB0"]["width"]
    row_across(stream_in, placed["TB0"][0] + tb_w / 2, bottom, "Metal2")
    row_across(stream_out, placed["TB1"][0] + tb_w / 2, bottom, "Metal2")

    # inner edges of the notch: write channels along the floor, read channels up the wall
    write = group(ports, [
        "s_axil_awaddr", "s_axil_awvalid", "s_axil_awready",
        "s_axil_wdata", "s_axil_wstrb", "s_axil_wvalid", "s_axil_wready",
        "s_axil_bresp", "s_axil_bvalid", "s_axil_bready",
    ])
    read = group(ports, [
        "s_axil_araddr", "s_axil_arvalid", "s_axil_arready",
        "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid", "s_axil_rready",
        "irq", "ctl_rst_n",
    ])
    floor_start = width + 2 * CHANNEL
    row_across(write, floor_start + (len(write) - 1) * PIN_PITCH_ACROSS / 2, notch_y, "Metal2")
    column_up(read, height + 2 * CHANNEL, notch_x, "Metal3")

    # left edge: test pins low on the long leg, near the clock root
    test = group(ports, ["scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"])
    column_up(test, 2 * CHANNEL, left, "Metal3")

    unplaced = sorted(set(ports) - set(pins))
    if unplaced:
        sys.exit(f"floorplan: no side for ports {', '.join(unplaced)}")
    return pins


def feed_points(width, height):
    # each rail's TopMetal1 straps: ground first, power half a pitch on
    pitch = GRID["topmetal1_pitch"]
    first = {"VSS": MARGIN_X + GRID["topmetal1_offset"]}
    first["VDD"] = first["VSS"] + pitch / 2
    y = snap(FEED_HEIGHT * height, ROW)
    feeds = []
    for net in ("VDD", "VSS"):
        for index in range(FEEDS_PER_RAIL):
            target = (index + 0.5) * 2 * width / FEEDS_PER_RAIL
            strap = round((target - first[net]) / pitch)
            feeds.append((net, round(first[net] + strap * pitch, 3), y))
    return feeds


def tcl_list(values):
    return "{" + " ".join(values) + "}"


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_plan(path, source, figures, die, core, placed, macros, pins, feeds):
    lines = [
        f"# generated by flow/floorplan.py from {source}",
        "namespace eval plan {",
        f"  variable die {tcl_list(number(v) for point in die for v in point)}",
        f"  variable core {tcl_list(number(v) for point in core for v in point)}",
    ]
    for key, value in figures.items():
        lines.append(f"  variable {key} {number(value)}")
    for key, value in GRID.items():
        lines.append(f"  variable grid_{key} {number(value)}")
    lines.append("  variable macros {")
    for role in MACROS:
        x, y, orient = placed[role]
        inst, width, height = (macros[role][key] for key in ("inst", "width", "height"))
        lines.append(f"    {{{role} {inst} {number(x)} {number(y)} {orient} {number(width)} {number(height)}}}")
    lines.append("  }")
    lines.append("  variable pins {")
    for port, (layer, x, y) in sorted(pins.items()):
        lines.append(f"    {{{{{port}}} {layer} {number(x)} {number(y)}}}")
    lines.append("  }")
    lines.append("  variable feeds {")
    for net, x, y in feeds:
        lines.append(f"    {{{net} TopMetal1 {number(x)} {number(y)}}}")
    lines.append("  }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit flow/floorplan.py SYNTH_ODB PLAN_TCL")
    source, plan = sys.argv[1], sys.argv[2]
    block, dbu = load(source)

    macros = find_macros(block, dbu)
    macro_area = sum(m["width"] * m["height"] for m in macros.values())
    measured = cell_area(block, dbu)
    setting = os.environ.get("FLOORPLAN_CELL_AREA", "550000")
    cells = measured if setting == "measured" else float(setting)
    utilization = float(os.environ.get("FLOORPLAN_UTILIZATION", "0.52"))

    width, height = outline(macros, (macro_area + cells) / utilization)
    die = polygon(width, height, 0.0, 0.0)
    core = polygon(width, height, MARGIN_X, MARGIN_Y)
    core_area = polygon_area(core)
    placed, flood_channel, bus_channel = place_macros(macros, width, height)
    ports = [bterm.getName() for bterm in block.getBTerms()]
    pins = place_pins(ports, macros, placed, width, height)
    feeds = feed_points(width, height)

    figures = {
        "quarter_width": width,
        "quarter_height": height,
        "die_area": polygon_area(die),
        "core_area": core_area,
        "macro_area": macro_area,
        "cell_area": cells,
        "measured_cell_area": measured,
        "utilization": (macro_area + cells) / core_area,
        "flood_channel": flood_channel,
        "bus_channel": bus_channel,
    }
    write_plan(plan, source, figures, die, core, placed, macros, pins, feeds)

    print(f"floorplan: bounding box {2 * width:.2f} x {2 * height:.2f} um, quarter {width:.2f} x {height:.2f} um")
    print(f"floorplan: L die {polygon_area(die) / 1e6:.4f} mm2, core {core_area / 1e6:.4f} mm2")
    print(f"floorplan: macros {macro_area / 1e6:.4f} mm2, cells {cells / 1e6:.4f} mm2"
          f" (synthesized with scan flops {measured / 1e6:.4f} mm2), utilization {100 * figures['utilization']:.2f}%")
    for net, x, y in feeds:
        print(f"floorplan: feed {net} TopMetal1 {x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
