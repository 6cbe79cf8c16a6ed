import argparse
import sys
from pathlib import Path

import numpy as np

from model import cases
from model.direct import direct_filter, direct_tree
from model.flood import flood
from model.frame import filter_frame, pad_frame
from model.hexfile import INTERIOR, read_interiors, read_tiles, read_words
from model.images import inspection_frame


def compare_tile(tile, threshold):
    result = flood(tile, threshold)
    errors = []

    expected = direct_filter(tile, threshold)
    wrong = np.argwhere(result.output != expected)
    if len(wrong):
        y, x = wrong[0]
        errors.append(f"{len(wrong)} output pixels differ, first ({x}, {y}): "
                      f"flood {result.output[y, x]}, direct {expected[y, x]}")

    node, parent, kept = direct_tree(tile, threshold)
    by_label = {record[0]: record for record in result.records}
    flood_parent = np.vectorize(lambda label: by_label[label][2])(result.labels)
    flood_kept = np.vectorize(lambda label: by_label[label][3])(result.labels)
    pairs = set(zip(result.labels.ravel().tolist(), node.ravel().tolist()))
    direct_nodes = len(np.unique(node))
    if not (len(pairs) == result.counts.nodes == direct_nodes == len(result.records)):
        errors.append(f"node partition differs: flood {result.counts.nodes} nodes, direct {direct_nodes}, "
                      f"{len(pairs)} label pairs")
    if (flood_parent != parent).any():
        errors.append(f"{(flood_parent != parent).sum()} pixels with another parent level")
    if (flood_kept != kept).any():
        errors.append(f"{(flood_kept != kept).sum()} pixels with another kept bit")
    if sorted(by_label) != list(range(result.counts.nodes)):
        errors.append("labels are not 0 to nodes - 1")
    return errors


def random_tiles(count, seed):
    rng = np.random.default_rng(seed)
    for _ in range(count):
        height, width = rng.integers(2, 17, 2)
        spread = int(rng.choice([2, 3, 4, 6, 10, 256]))
        tile = rng.integers(0, spread, (height, width))
        if rng.random() < 0.3:
            y, x = np.mgrid[0:height, 0:width]
            tile = np.clip(tile + 3 * x + rng.integers(-1, 2) * y, 0, 255)
        yield f"random {height} x {width}", tile.astype(np.uint8), int(rng.integers(0, 25))


def large_tiles():
    for build in cases.DIRECTED:
        tile, threshold = build()
        yield build.__name__, tile, threshold
    yield from cases.noisy_tiles()
    yield from cases.workload_tiles()
    for seed in range(20, 26):
        tile = cases.inspection_tile(seed)
        for threshold in (0, 5, 24, 8191):
            yield f"inspection seed {seed}", tile, threshold


def check_tiles(count):
    failures = 0
    tiles = 0
    for title, tile, threshold in [*random_tiles(count, 1), *large_tiles()]:
        errors = compare_tile(tile, threshold)
        tiles += 1
        if errors:
            failures += 1
            if failures <= 5:
                print(f"  {title}, threshold {threshold}: {'; '.join(errors)}")
    print(f"tile model against the direct definition: {tiles} tiles, {failures} failing")
    return failures == 0


def check_layouts():
    errors = cases.layout_errors()
    for error in errors:
        print(f"  {error}")
    print(f"directed tile layouts: {len(errors)} failing")
    return not errors


def border_defect():
    # one bright pixel on the left border, removed in the frame and so in its tile too
    frame = np.full((160, 208), 50, dtype=np.uint8)
    frame[100, 0] = 200
    return frame


def check_frames():
    failures = 0
    frames = [(f"seed 2, threshold {threshold}", inspection_frame(208, 160, 2), threshold)
              for threshold in (0, 5, 24, 60, 8191)]
    frames += [("seed 3, threshold 24", inspection_frame(150, 100, 3), 24),
               (f"seed {cases.WORKLOAD_SEED}, threshold {cases.WORKLOAD_THRESHOLD}",
                inspection_frame(640, 480, cases.WORKLOAD_SEED), cases.WORKLOAD_THRESHOLD),
               ("defect of 200 at (0, 100) on 50, threshold 10", border_defect(), 10)]
    for title, frame, threshold in frames:
        height, width = frame.shape
        tiled = filter_frame(pad_frame(frame), threshold)[:height, :width]
        whole = direct_filter(frame, threshold, edge=False)
        wrong = int((tiled != whole).sum())
        print(f"  frame {width} x {height}, {title}: {tiled.size} pixels, {wrong} differ")
        failures += wrong > 0
    if filter_frame(pad_frame(border_defect()), 10)[100, 0] != 50:
        print("  the border defect is kept")
        failures += 1
    print(f"tiled frames against the whole-frame direct filter: {len(frames)} frames, {failures} failing")
    return failures == 0


def check_case_files(directory):
    failures = 0
    names = sorted(path.name[:-len("_in.hex")] for path in directory.glob("*_in.hex"))
    if not names:
        print(f"no case files in {directory}")
        return False
    for name in names:
        inputs = read_tiles(directory / f"{name}_in.hex")
        outputs = read_interiors(directory / f"{name}_out.hex")
        meta = read_words(directory / f"{name}_meta.hex")
        if not (len(inputs) == len(outputs) and 2 * len(inputs) == len(meta)):
            print(f"  {name}: {len(inputs)} input tiles, {len(outputs)} output tiles, {len(meta)} meta words")
            failures += 1
            continue
        for number, (tile, expected) in enumerate(zip(inputs, outputs)):
            threshold, nodes = meta[2 * number:2 * number + 2]
            result = flood(tile, threshold)
            wrong = int((result.output[INTERIOR, INTERIOR] != expected).sum())
            if wrong or result.counts.nodes != nodes:
                print(f"  {name} tile {number}: {wrong} output pixels differ, "
                      f"nodes {result.counts.nodes} against {nodes}")
                failures += 1
    print(f"case files against the tile model: {', '.join(names)}, {failures} failing")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=3000, help="number of small random tiles")
    parser.add_argument("--cases", default="tests/cases", type=Path)
    arguments = parser.parse_args()

    passed = [check_tiles(arguments.random), check_layouts(), check_frames(),
              check_case_files(arguments.cases)]
    print("PASS" if all(passed) else "FAIL")
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
