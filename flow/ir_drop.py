#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from power_windows import CORNERS, MIN_ANNOTATED, RESULTS, ROOT, SCOPE, Failure, liberty_files, run_logged

SCALE = 1.25
LIMIT_MV = 24.0
SUPPLY = {"typ": 1.20, "slow": 1.08, "fast": 1.32}
SOURCE_SIZE_UM = 2.0

# drop map: colour steps from blue to red, one tile per 20 um
TILE_UM = 20.0
COLOURS = [0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026]


def read_sources(config):
    settings = tomllib.loads(config.read_text())
    macros = [macro["name"] for macro in settings.get("macro", [])]
    sources = settings.get("power", {}).get("sources", {})
    if not sources:
        raise Failure(f"{config} names no [power] sources")
    return macros, sources


def outline_of(path):
    units = 1.0
    die, macros, layers = [], [], {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "units":
            units = float(words[1])
        elif words[0] == "die":
            die.append((float(words[1]) / units, float(words[2]) / units))
        elif words[0] == "macro":
            macros.append((words[1], *[float(value) / units for value in words[2:6]]))
        elif words[0] == "layer":
            layers[words[1]] = words[2]
    return die, macros, layers


def rail_reports(text):
    reports = {}
    for block in re.findall(r"^#+ IR report #+$(.*?)^#+$", text, re.M | re.S):
        fields = dict(re.findall(r"^(\w[\w ]*?)\s*:\s*(\S+)", block, re.M))
        reports[fields["Net"]] = {"power_w": float(fields["Total power"]),
                                  "supply_v": float(fields["Supply voltage"]),
                                  "worst_drop_v": float(fields["Worstcase IR drop"]),
                                  "average_drop_v": float(fields["Average IR drop"])}
    return reports


def drop_points(path, supply):
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            points.append((float(row["X location"]), float(row["Y location"]),
                           abs(float(row["Voltage"]) - supply) * 1e3 * SCALE))
    return points


def draw_map(png, die, macros, rails, sources):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    steps = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
    die_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    source_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    frame_layer = layout.layer(104, 0)

    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    gap = 0.2 * height
    full_scale = max(1.0, math.ceil(max(worst for _, worst in rails.values())))

    def label(text, x, y, size):
        item = kdb.DText(text, kdb.DTrans(x, y))
        item.size = size
        top.shapes(text_layer).insert(item)

    # one panel a rail, stacked, the first on top
    for index, (net, (points, worst)) in enumerate(rails.items()):
        offset = (len(rails) - 1 - index) * (height + gap)
        shift = kdb.DTrans(0, offset)
        top.shapes(die_layer).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in die]).transformed(shift))
        tiles = {}
        for x, y, drop in points:
            key = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
        for (column, row), drop in tiles.items():
            step = min(len(COLOURS) - 1, int(drop / full_scale * len(COLOURS)))
            box = kdb.DBox(column * TILE_UM, row * TILE_UM, (column + 1) * TILE_UM, (row + 1) * TILE_UM)
            top.shapes(steps[step]).insert(box.transformed(shift))
        for name, x0, y0, x1, y1 in macros:
            top.shapes(macro_layer).insert(kdb.DBox(x0, y0, x1, y1).transformed(shift))
        for _, x, y in sources[net]:
            top.shapes(source_layer).insert(kdb.DBox(x - 15, y - 15, x + 15, y + 15).transformed(shift))
        label(f"{net}, worst {worst:.2f} mV", 0.53 * width, offset + 0.9 * height, 0.035 * height)

    # colour scale beside the short leg of the lower panel
    key_x = 0.53 * width
    key_y = 0.55 * height
    digits = 1 if full_scale < 10 else 0
    label(f"drop in mV at {SCALE} x full load, limit {LIMIT_MV:.0f} mV", key_x, key_y + 0.27 * height, 0.025 * height)
    for index, colour in enumerate(COLOURS):
        x = key_x + index * 0.052 * width
        top.shapes(steps[index]).insert(kdb.DBox(x, key_y + 0.08 * height, x + 0.048 * width, key_y + 0.2 * height))
        label(f"{full_scale * index / len(COLOURS):.{digits}f}", x, key_y, 0.022 * height)
    label(f"{full_scale:.{digits}f}", key_x + len(COLOURS) * 0.052 * width, key_y, 0.022 * height)
    top.shapes(frame_layer).insert(kdb.DBox(-0.02 * width, -0.02 * height, 1.06 * width,
                                            (len(rails) - 1) * (height + gap) + 1.02 * height))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()

    def style(layer, colour, dither, frame):
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    for layer, colour in zip(steps, COLOURS):
        style(layer, colour, 0, colour)
    style(macro_layer, 0x000000, 1, 0x404040)
    style(die_layer, 0x000000, 1, 0x000000)
    style(source_layer, 0x00A000, 0, 0x006000)
    style(text_layer, 0x000000, 0, 0x000000)
    style(frame_layer, 0xFFFFFF, 1, 0xFFFFFF)
    view.zoom_fit()
    box = top.dbbox()
    pixels = 1400
    view.save_image(str(png), pixels, int(pixels * box.height() / box.width()) + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", type=Path, default=RESULTS / "6_final.odb")
    parser.add_argument("--spef", type=Path, default=RESULTS / "6_final.spef")
    parser.add_argument("--activity", type=Path, default=ROOT / "build/power/base/workload.vcd",
                        help="trace of the full-load window, as power_windows.py writes it")
    parser.add_argument("--macros", type=Path,
                        help="counted SRAM access power of the window, by default the .macros file beside the trace")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff/mtf.toml",
                        help="sign-off configuration with the macros and the [power] sources")
    parser.add_argument("--out", type=Path, default=ROOT / "build/power/base/ir")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ")
    parser.add_argument("--connect-supply", action="store_true",
                        help="run global_connect before the analysis, for databases older than the supply fix")
    args = parser.parse_args()

    args.macros = args.macros or args.activity.with_suffix(".macros")
    try:
        for path in [args.database, args.spef, args.activity, args.macros, args.config]:
            if not path.is_file():
                raise Failure(f"missing input {path}")
        args.out.mkdir(parents=True, exist_ok=True)
        macros, sources = read_sources(args.config)
        libraries = liberty_files(args.corner, macros)
        supply = SUPPLY[args.corner]

        voltages = {}
        for net, points in sources.items():
            voltages[net] = 0.0 if net.upper().startswith(("VSS", "GND")) else supply
            with open(args.out / f"{net}.sources", "w") as stream:
                for _, x, y in points:
                    stream.write(f"{x}, {y}, {SOURCE_SIZE_UM}, {voltages[net]}\n")

        # one solver a rail, side by side
        env = dict(os.environ, IR_DATABASE=str(args.database), IR_SPEF=str(args.spef), IR_VCD=str(args.activity),
                   IR_SCOPE=SCOPE, IR_SDC=str(ROOT / "constraints/func.sdc"), IR_OUT=str(args.out),
                   IR_LIBERTY=" ".join(str(path) for path in libraries),
                   IR_MACROS=str(args.macros), IR_CONNECT="1" if args.connect_supply else "0")
        with ThreadPoolExecutor(max_workers=len(sources)) as pool:
            jobs = {net: pool.submit(run_logged, ["openroad", "-threads", "2", "-no_init", "-exit",
                                                  ROOT / "flow/ir_drop.tcl"], args.out / f"{net}.log",
                                     env=dict(env, IR_NET=net, IR_VOLTAGE=str(voltages[net])))
                    for net in sources}
            logs = {net: job.result() for net, job in jobs.items()}

        reports = {}
        for net, (code, text) in logs.items():
            log = args.out / f"{net}.log"
            if code != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
                raise Failure(f"the grid analysis of {net} failed, see {log}")
            counts = {kind: int(number) for kind, number in re.findall(r"^(\w+)\s+(\d+)$", text, re.M)}
            annotated = counts.get("vcd", 0) / max(1, sum(counts.values()))
            if annotated < MIN_ANNOTATED:
                raise Failure(f"{args.activity} annotates {100 * annotated:.1f}% of the pins, below {100 * MIN_ANNOTATED:.0f}%")
            total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
            report = rail_reports(text).get(net)
            if not total or not report:
                raise Failure(f"no power or drop reported for {net}, see {log}")
            added = re.search(r"^macro power added (\S+) W$", text, re.M)
            if not added:
                raise Failure(f"no counted macro power applied, see {log}")
            power_w = float(total.group(1)) + float(added.group(1))
            reports[net] = report

            die, blocks, layers = outline_of(args.out / f"{net}.outline")
            wrong = {layer for layer, _, _ in sources[net]} - {layers.get(net)}
            if wrong:
                raise Failure(f"feed points of {net} on {', '.join(sorted(wrong))}, but its grid ends on {layers.get(net)}")
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        print(f"IR FAIL {error}")
        return 1

    print(f"full-load power {1e3 * power_w:.3f} mW ({args.activity}, {100 * annotated:.1f}% of pins annotated)")
    print(f"Static drop is linear in the load current, so the drop at {SCALE} times full-load power is "
          f"{SCALE} times the drop that the solver finds at full load.")
    failures = []
    rails = {}
    summary = {"database": str(args.database), "activity": str(args.activity), "corner": args.corner,
               "power_mw": 1e3 * power_w, "scale": SCALE, "limit_mv": LIMIT_MV, "rails": {}}
    for net, report in reports.items():
        # The solver prints three digits, and the pin voltages carry six
        # decimals, so the larger of the two is judged.
        points = drop_points(args.out / f"{net}.voltage.csv", voltages[net])
        full_mv = max([1e3 * report["worst_drop_v"]] + [drop / SCALE for _, _, drop in points])
        drop_mv = full_mv * SCALE
        print(f"{net}: {1e3 * report['power_w']:.3f} mW on the grid, worst drop {full_mv:.3f} mV at full load, "
              f"{drop_mv:.3f} mV at {SCALE} x ({100 * drop_mv / 1e3 / supply:.2f}% of {supply} V)")
        summary["rails"][net] = {"grid_power_mw": 1e3 * report["power_w"], "drop_full_mv": full_mv, "drop_mv": drop_mv}
        if report["power_w"] < 0.99 * power_w:
            failures.append(f"{net} carries {1e3 * report['power_w']:.3f} mW of the {1e3 * power_w:.3f} mW drawn: "
                            f"some cells are not on the grid")
        if drop_mv > LIMIT_MV:
            failures.append(f"{net} drops {drop_mv:.2f} mV at {SCALE} x full load, above {LIMIT_MV} mV")
        rails[net] = (points, drop_mv)

    png = args.out / "drop_map.png"
    try:
        draw_map(png, die, blocks, rails, sources)
    except (ImportError, OSError, RuntimeError) as error:
        failures.append(f"no drop map: {error}")
    print(f"drop map {png}")
    summary["failures"] = failures
    (args.out / "ir.json").write_text(json.dumps(summary, indent=2) + "\n")

    for failure in failures:
        print(f"IR FAIL {failure}")
    if failures:
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
