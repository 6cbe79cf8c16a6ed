import argparse

from model.flood import flood
from model.frame import frame_tiles, pad_frame
from model.hexfile import read_tiles

FIELDS = ("pops", "processings", "climbs", "closes", "nodes")


def show(name, tiles):
    print(f"{name}")
    print(f"{'tile':>6}" + "".join(f"{field:>13}" for field in FIELDS))
    largest = dict.fromkeys(FIELDS, 0)
    for number, tile in enumerate(tiles):
        counts = flood(tile, 0).counts
        values = [getattr(counts, field) for field in FIELDS]
        print(f"{number:>6}" + "".join(f"{value:>13}" for value in values))
        for field, value in zip(FIELDS, values):
            largest[field] = max(largest[field], value)
    print(f"{'max':>6}" + "".join(f"{largest[field]:>13}" for field in FIELDS))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*")
    parser.add_argument("--frame", action="store_true", help="every tile of the workload frame")
    arguments = parser.parse_args()

    for path in arguments.files:
        show(path, read_tiles(path))

    if arguments.frame:
        from model.cases import WORKLOAD_SEED
        from model.images import inspection_frame
        padded = pad_frame(inspection_frame(640, 480, WORKLOAD_SEED))
        show("workload frame, 14 x 10 tiles", [tile for _, _, tile in frame_tiles(padded)])


if __name__ == "__main__":
    main()
