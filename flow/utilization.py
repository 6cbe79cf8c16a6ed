import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from floorplan import MARGIN_X, MARGIN_Y, cell_area, find_macros, load, outline, polygon, polygon_area  # noqa: E402

UTILIZATION = 0.52


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit flow/utilization.py SYNTH_ODB")
    block, dbu = load(sys.argv[1])
    macros = find_macros(block, dbu)
    macro_area = sum(m["width"] * m["height"] for m in macros.values())
    cells = cell_area(block, dbu)
    if cells <= 0 or macro_area <= 0:
        sys.exit(f"utilization: no cell or macro area read from {sys.argv[1]}")

    width, height = outline(macros, (macro_area + cells) / UTILIZATION)
    die = polygon(width, height, 0.0, 0.0)
    core = polygon(width, height, MARGIN_X, MARGIN_Y)
    core_area = polygon_area(core)
    print(f"netlist            {sys.argv[1]}")
    print(f"cell area          {cells:12.1f} um2 (flops counted as their scan twins)")
    print(f"macro area         {macro_area:12.1f} um2 ({len(macros)} macros)")
    print(f"L core at {100 * UTILIZATION:.0f}%      {core_area:12.1f} um2 "
          f"(utilization {100 * (cells + macro_area) / core_area:.2f}%)")
    print(f"L die              {polygon_area(die):12.1f} um2")
    print(f"bounding rectangle {2 * width:.2f} x {2 * height:.2f} um, "
          f"die_area_um2 {4 * width * height:.1f}")
    print(f"notch              {width:.2f} x {height:.2f} um, top right")


if __name__ == "__main__":
    main()
