#!/usr/bin/env python3
import argparse
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "flood"

# release 1.1's patched copies, written by make eco-sources
ECO = ROOT / "build" / "eco"
ECO_BUILD = ROOT / "build" / "eco-flood"

# THRESHOLD holds the area threshold in bits 12:0 and the box code in bits 15:13, code 0 for a limit of 8
AREA_MASK = 0x1FFF
CODE_SHIFT = 13


def load_source(source):
    global CASES, flood, read_tiles, read_words
    sys.path.insert(0, str(source))
    from model.flood import flood
    from model.hexfile import read_tiles, read_words
    CASES = source / "tests" / "cases"


def tile(value=10):
    return [value] * 4096


def put(img, x, y, value):
    img[y * 64 + x] = value


# hazard tiles, each aimed at one rule of the pipeline
def hazards():
    cases = []

    img = tile(10)
    put(img, 0, 0, 5)
    for y in range(2, 62, 3):
        for x in range(2, 62, 3):
            put(img, x, y, 40 + (x + y) % 7)
    cases.append(("speculative_cancel", img, 3, "returns"))

    img = tile(100)
    put(img, 0, 0, 3)
    cases.append(("common_neighbour", img, 5, "seen"))

    img = tile(10)
    for y in range(8, 56):
        for x in range(8, 56):
            put(img, x, y, 100 if (x + y) % 2 else 60)
    cases.append(("queue_forwarding", img, 5, "forwards"))

    img = tile(10)
    for x in range(3, 61):
        put(img, x, 30, 100)
    cases.append(("close_behind_push", img, 100, None))

    img = tile(10)
    for step, value in enumerate(range(20, 200, 10)):
        lo = 2 + step
        hi = 61 - step
        for y in range(lo, hi + 1):
            for x in range(lo, hi + 1):
                put(img, x, y, value)
    cases.append(("nested_spill", img, 50, "fills"))
    return cases


# random tiles of several textures, for rare hazard timing
def stress(count, seed):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:64, 0:64]
    cases = []
    for n in range(count):
        kind = n % 5
        if kind == 0:
            img = rng.integers(0, 256, (64, 64))
        elif kind == 1:
            img = rng.integers(100, 100 + int(rng.integers(2, 6)), (64, 64))
        elif kind == 2:
            img = (x // int(rng.integers(1, 5)) + y // int(rng.integers(1, 5))) * int(rng.integers(1, 9)) + rng.integers(0, 3, (64, 64))
        elif kind == 3:
            img = np.where(rng.random((64, 64)) < 0.3, rng.integers(0, 256, (64, 64)), 128)
        else:
            img = 60 + 3 * x + rng.integers(-4, 5, (64, 64)) + np.where((x + y) % 7 == 0, 40, 0)
        img = np.clip(img, 0, 255).astype(np.uint8)
        cases.append((f"stress_{n}", [int(v) for v in img.ravel()], int(rng.integers(0, 40)), None))
    return cases


def at_box_limit(cases, limit):
    return [(f"{name}_limit{limit}", img, threshold & AREA_MASK | (limit % 8) << CODE_SHIFT, event)
            for name, img, threshold, event in cases]


def case_file(name):
    tiles = read_tiles(CASES / f"{name}_in.hex")
    meta = read_words(CASES / f"{name}_meta.hex")
    return [(f"{name}_{n}", [int(v) for v in t.ravel()], meta[2 * n], None) for n, t in enumerate(tiles)]


def walk(records):
    out = {}
    level_reg = None
    previous_kept = True
    for _, label, level, parent, kept in reversed(records):
        if kept:
            value = level
        else:
            level_reg = parent if previous_kept else min(level_reg, parent)
            value = level_reg
        out[label] = value
        previous_kept = bool(kept)
    return out


def nodes(img, records, labels):
    errors = []
    by_label = {}
    for rec in records:
        if rec[1] in by_label:
            errors.append(f"label {rec[1]} written twice")
        by_label[rec[1]] = rec
    members = defaultdict(list)
    for pixel, label in enumerate(labels):
        members[label].append(pixel)
    result = {}
    for label, pixels in members.items():
        if label not in by_label:
            errors.append(f"label {label} of pixel {pixels[0]} has no record")
            continue
        rec = by_label[label]
        if any(img[p] != rec[2] for p in pixels):
            errors.append(f"label {label} holds pixels off its level {rec[2]}")
        result[min(pixels)] = (rec[2], rec[3], rec[4])
    for label in by_label:
        if label not in members:
            errors.append(f"record of label {label} has no pixel")
    return result, errors


def reference(img, threshold):
    result = flood(np.array(img, dtype=np.uint8).reshape(64, 64), threshold)
    records = [(a, r[0], r[1], r[2], int(r[3])) for a, r in enumerate(result.records)]
    return records, [int(v) for v in result.labels.ravel()], result.counts


def check(name, img, threshold, records, labels):
    ref_records, ref_labels, counts = reference(img, threshold)
    got, errors = nodes(img, records, labels)
    want, _ = nodes(img, ref_records, ref_labels)
    if len(records) != len(ref_records):
        errors.append(f"{len(records)} records, model has {len(ref_records)}")
    for key in want:
        if got.get(key) != want[key]:
            errors.append(f"node at pixel {key}: got {got.get(key)} want {want[key]}")
            break
    out = walk(records)
    ref_out = walk(ref_records)
    bad = [p for p in range(4096) if out.get(labels[p]) != ref_out[ref_labels[p]]]
    if bad:
        errors.append(f"{len(bad)} output pixels differ, first {bad[0]}")
    return errors, counts


def run(lanes, cases, tag, build):
    build.mkdir(parents=True, exist_ok=True)
    tiles_file = build / f"{tag}_tiles.hex"
    thr_file = build / f"{tag}_thresholds.hex"
    with open(tiles_file, "w") as f:
        for _, img, _, _ in cases:
            f.write("\n".join(f"{v:02x}" for v in img) + "\n")
    with open(thr_file, "w") as f:
        f.write("\n".join(f"{t:04x}" for _, _, t, _ in cases) + "\n")
    binary = build / f"obj{lanes}" / "flood_tb"
    cmd = [str(binary), f"+tiles={tiles_file}", f"+thresholds={thr_file}", f"+count={len(cases)}"]
    proc = subprocess.run(cmd, capture_output=True, text=True, cwd=ROOT)
    text = proc.stdout
    (build / f"{tag}_lanes{lanes}.log").write_text(text + proc.stderr)
    tiles = []
    current = None
    for line in text.splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "TILE":
            stats = dict(zip(parts[2::2], map(int, parts[3::2])))
            current = {"stats": stats, "records": [], "labels": []}
            tiles.append(current)
        elif parts[0] == "REC":
            current["records"].append(tuple(int(v) for v in parts[1:]))
        elif parts[0] == "LAB":
            current["labels"].extend(int(v) for v in parts[2:])
        elif "BENCH FAIL" in line or "Assertion" in line or "%Error" in line:
            print(line)
            return False
    if len(tiles) != len(cases):
        print(f"bench stopped after {len(tiles)} of {len(cases)} tiles")
        print("\n".join(text.splitlines()[-5:]), proc.stderr[-2000:])
        return False
    ok = True
    cycles = []
    for (name, img, threshold, event), result in zip(cases, tiles):
        errors, counts = check(name, img, threshold, result["records"], result["labels"])
        stats = result["stats"]
        if event and stats.get(event, 0) == 0:
            errors.append(f"event '{event}' never happened")
        verdict = "pass" if not errors else "FAIL"
        ok = ok and not errors
        cycles.append(stats["cycles"])
        print(f"lanes {lanes} {name:32s} {verdict} cycles {stats['cycles']:6d} nodes {stats['nodes']:5d} "
              f"pops {stats['pops']:5d} climbs {stats['climbs']:4d} restores {stats['restores']:4d} "
              f"fills {stats['fills']:4d} holds {stats['holds']:4d} returns {stats['returns']:4d} "
              f"seen {stats['seen']:4d} forwards {stats['forwards']:4d} "
              f"hold_top {stats.get('hold_top', 0)} hold_room {stats.get('hold_room', 0)} "
              f"hold_track {stats.get('hold_track', 0)} hold_queue {stats.get('hold_queue', 0)} idle {stats.get('idle', 0)} "
              f"replays {stats.get('replays', 0)} clashes {stats.get('clash_0', 0)} {stats.get('clash_1', 0)} "
              f"{stats.get('clash_2', 0)} {stats.get('clash_3', 0)}")
        for e in errors[:5]:
            print("   ", e)
    if cycles:
        print(f"lanes {lanes} {tag}: flood cycles min {min(cycles)} mean {sum(cycles) / len(cycles):.0f} max {max(cycles)}")
        clashes = [sum(result["stats"].get(f"clash_{k}", 0) for result in tiles) for k in range(4)]
        print(f"lanes {lanes} {tag}: fetches held by the oldest to the fourth-oldest queued write " + " ".join(map(str, clashes)))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[4])
    parser.add_argument("--sets", nargs="+", default=["hazards", "directed", "noisy", "workload"])
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--eco", action="store_true")
    parser.add_argument("--box-limits", type=int, nargs="+", choices=range(1, 9))
    args = parser.parse_args()
    if args.box_limits and not args.eco:
        parser.error("--box-limits needs --eco, because the flood core of release 1.0 has no box code")

    if args.eco:
        if not (ECO / "rtl").is_dir():
            parser.error(f"{ECO} is missing, make eco-sources writes it")
        load_source(ECO)
        build = ECO_BUILD
        build_options = [str(ECO / "rtl"), "-DBOX_CODE"]
    else:
        load_source(ROOT)
        build = BUILD
        build_options = []

    ok = True
    build.mkdir(parents=True, exist_ok=True)
    for lanes in args.lanes:
        if not args.no_build:
            subprocess.run([str(ROOT / "tests" / "flood" / "build.sh"), str(lanes), str(build / f"obj{lanes}"),
                            *build_options], check=True)
        for name in args.sets:
            if name == "hazards":
                cases = hazards()
            elif name.startswith("stress"):
                cases = stress(int(name[6:] or 20), args.seed)
            else:
                cases = case_file(name)
            if args.box_limits:
                runs = [(f"{name}_limit{limit}", at_box_limit(cases, limit)) for limit in args.box_limits]
            else:
                runs = [(name, cases)]
            for tag, tag_cases in runs:
                ok = run(lanes, tag_cases, tag, build) and ok
    print("FLOOD PASS" if ok else "FLOOD FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
