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

from power_windows import CORNERS, MIN_ANNOTATED, RESULTS, ROOT, RUNS, SCOPE, Failure, liberty_files, run_logged

SCALE = 1.25
LIMIT_MV = 24.0
SUPPLY = {"typ": 1.20, "slow": 1.08, "fast": 1.32}
SOURCE_SIZE_UM = 2.0
NAMES = {"workload": "full load", "half_rate": "half rate", "idle": "idle"}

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
        reports[fields["Net"]] = {"supply_v": float(fields["Supply voltage"]),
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


def tap_currents(path, points):
    # The current of a feed point is the sum over the segments that have
    # exactly one end on its node, because the file gives only magnitudes.
    half = SOURCE_SIZE_UM / 2 + 1e-3

    def tap(layer, x, y):
        for index, (name, px, py) in enumerate(points):
            if layer == name and abs(float(x) - px) <= half and abs(float(y) - py) <= half:
                return index
        return None

    layers = {name for name, _, _ in points}
    currents = [0.0] * len(points)
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            if row[0] not in layers and row[3] not in layers:
                continue
            first, second = tap(*row[0:3]), tap(*row[3:6])
            if first != second:
                for index in {first, second} - {None}:
                    currents[index] += float(row[6])
    return currents


def draw_map(png, die, macros, rails, sources, workload):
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
    label(f"drop in mV at {SCALE} x {workload}, limit {LIMIT_MV:.0f} mV", key_x, key_y + 0.27 * height, 0.025 * height)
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
    parser.add_argument("--power", type=Path, default=ROOT / "build/power/base/power.json",
                        help="summary of power_windows.py, with the trace of each run beside it")
    parser.add_argument("--runs", nargs="+", choices=list(RUNS), default=list(RUNS))
    parser.add_argument("--config", type=Path, default=ROOT / "signoff/mtf.toml",
                        help="sign-off configuration with the macros and the [power] sources")
    parser.add_argument("--out", type=Path, default=ROOT / "build/power/base/ir")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ")
    parser.add_argument("--threads", type=int, default=4, help="threads in all, one solver a thread")
    parser.add_argument("--connect-supply", action="store_true",
                        help="run global_connect before the analysis, for databases older than the supply fix")
    args = parser.parse_args()

    traces = {run: args.power.parent / f"{run}.vcd" for run in args.runs}
    try:
        for path in [args.database, args.spef, args.power, args.config, *traces.values()]:
            if not path.is_file():
                raise Failure(f"missing input {path}")
        windows = json.loads(args.power.read_text())["runs"]
        for run in args.runs:
            if run not in windows:
                raise Failure(f"{args.power} has no run {run}")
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

        # SRAM access power counted edge by edge, less OpenSTA's share, by run
        for run in args.runs:
            (args.out / run).mkdir(exist_ok=True)
            with open(args.out / run / "macros", "w") as stream:
                for instance, entry in sorted(windows[run]["macro_access"].items()):
                    stream.write(f"{instance} {1e-3 * (entry['counted_mw'] - entry['independent_mw']):.6e}\n")

        # one solver a rail and run, side by side
        env = dict(os.environ, IR_DATABASE=str(args.database), IR_SPEF=str(args.spef), IR_SCOPE=SCOPE,
                   IR_SDC=str(ROOT / "constraints/func.sdc"), IR_LIBERTY=" ".join(str(path) for path in libraries),
                   IR_CONNECT="1" if args.connect_supply else "0")
        analyses = [(run, net) for run in args.runs for net in sources]
        workers = max(1, min(len(analyses), args.threads))
        with ThreadPoolExecutor(max_workers=workers) as pool:
            jobs = {(run, net): pool.submit(run_logged, ["openroad", "-threads", max(1, args.threads // workers),
                                                         "-no_init", "-exit", ROOT / "flow/ir_drop.tcl"],
                                            args.out / run / f"{net}.log",
                                            env=dict(env, IR_NET=net, IR_VOLTAGE=str(voltages[net]),
                                                     IR_VCD=str(traces[run]), IR_MACROS=str(args.out / run / "macros"),
                                                     IR_SOURCES=str(args.out / f"{net}.sources"),
                                                     IR_OUT=str(args.out / run)))
                    for run, net in analyses}
            logs = {key: job.result() for key, job in jobs.items()}

        power_w, reports = {}, {}
        for (run, net), (code, text) in logs.items():
            log = args.out / run / f"{net}.log"
            if code != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
                raise Failure(f"the grid analysis of {net} for {run} failed, see {log}")
            counts = {kind: int(number) for kind, number in re.findall(r"^(\w+)\s+(\d+)$", text, re.M)}
            annotated = counts.get("vcd", 0) / max(1, sum(counts.values()))
            if annotated < MIN_ANNOTATED:
                raise Failure(f"{traces[run]} annotates {100 * annotated:.1f}% of the pins, below {100 * MIN_ANNOTATED:.0f}%")
            total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
            report = rail_reports(text).get(net)
            if not total or not report:
                raise Failure(f"no power or drop reported for {net}, see {log}")
            added = re.search(r"^macro power added (\S+) W$", text, re.M)
            if not added:
                raise Failure(f"no counted macro power applied, see {log}")
            power_w[run] = float(total.group(1)) + float(added.group(1))
            reports[run, net] = report

            die, blocks, layers = outline_of(args.out / run / f"{net}.outline")
            wrong = {layer for layer, _, _ in sources[net]} - {layers.get(net)}
            if wrong:
                raise Failure(f"feed points of {net} on {', '.join(sorted(wrong))}, but its grid ends on {layers.get(net)}")
    except (Failure, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        print(f"IR FAIL {error}")
        return 1

    print(f"Static drop is linear in the load current, so the drop at {SCALE} times a workload's power is "
          f"{SCALE} times the drop that the solver finds at that power.")
    failures = []
    summary = {"database": str(args.database), "power": str(args.power), "corner": args.corner, "scale": SCALE,
               "limit_mv": LIMIT_MV, "sources": sources, "runs": {}}
    for run in args.runs:
        counted_mw = windows[run]["counted_total_mw"]
        print(f"\n{NAMES[run]} ({run}): {1e3 * power_w[run]:.3f} mW in the analysis, {counted_mw:.3f} mW from the power "
              f"windows, trace {traces[run]}")
        if abs(1e3 * power_w[run] - counted_mw) > 0.01 * counted_mw:
            failures.append(f"{run} draws {1e3 * power_w[run]:.3f} mW in the analysis, but the power windows counted "
                            f"{counted_mw:.3f} mW")
        rails = {}
        summary["runs"][run] = {"power_mw": 1e3 * power_w[run], "rails": {}}
        for net, points in sources.items():
            report = reports[run, net]
            # The solver prints three digits, and the pin voltages carry six
            # decimals, so the larger of the two is judged.
            drops = drop_points(args.out / run / f"{net}.voltage.csv", voltages[net])
            full_mv = max([1e3 * report["worst_drop_v"]] + [drop / SCALE for _, _, drop in drops])
            drop_mv = full_mv * SCALE
            taps_ma = [1e3 * SCALE * amps for amps in tap_currents(args.out / run / f"{net}.current.csv", points)]
            drawn_ma = 1e3 * SCALE * power_w[run] / supply
            print(f"{net}: worst drop {full_mv:.3f} mV at the workload's power, {drop_mv:.3f} mV at {SCALE} x "
                  f"({100 * drop_mv / 1e3 / supply:.3f}% of {supply} V)")
            print(f"{net}: current at {SCALE} x by feed point, mA at x in um: "
                  + ", ".join(f"{current:.3f} at {x}" for (_, x, _), current in zip(points, taps_ma))
                  + f" (sum {sum(taps_ma):.3f}, drawn {drawn_ma:.3f})")
            summary["runs"][run]["rails"][net] = {"drop_full_mv": full_mv, "drop_mv": drop_mv, "taps_ma": taps_ma}

            # A cell off the grid draws nothing in the solver, and a feed point
            # off its strap reaches no node, so either shows here.
            if abs(sum(taps_ma) - drawn_ma) > 0.01 * drawn_ma:
                failures.append(f"the feed points of {net} carry {sum(taps_ma):.3f} mA in {run}, but the cells draw "
                                f"{drawn_ma:.3f} mA")
            if drop_mv > LIMIT_MV:
                failures.append(f"{net} drops {drop_mv:.2f} mV at {SCALE} x the power of {run}, above {LIMIT_MV} mV")
            rails[net] = (drops, drop_mv)

        png = args.out / run / "drop_map.png"
        try:
            draw_map(png, die, blocks, rails, sources, NAMES[run])
            print(f"drop map {png}")
        except (ImportError, OSError, RuntimeError) as error:
            failures.append(f"no drop map for {run}: {error}")
    summary["failures"] = failures
    (args.out / "ir.json").write_text(json.dumps(summary, indent=2) + "\n")

    print()
    for failure in failures:
        print(f"IR FAIL {failure}")
    if failures:
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
