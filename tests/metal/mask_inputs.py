"""Copies of a final GDS with shapes added, as inputs of the mask comparison."""

import argparse
import os

import klayout.db as kdb

GATPOLY = (5, 0)
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
METAL2 = (10, 0)
VIA1_CELL = "VIA_Via1_YY"
CELL = "sg13g2_inv_1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="final GDS of release 1.2")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    layout = kdb.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()
    dbu = layout.dbu

    # the first inverter of the top and the first Metal1 pin in it
    inverter = layout.cell(CELL)
    via = layout.cell(VIA1_CELL)
    if inverter is None or via is None:
        raise SystemExit(f"mask_inputs: no cell {CELL} or {VIA1_CELL} in {arguments.source}")
    placement = next(inst for inst in top.each_inst() if inst.cell.name == CELL)
    pin = next(iter(inverter.shapes(layout.layer(*METAL1_PIN)).each())).polygon.transformed(placement.trans)
    centre = pin.bbox().center()

    def write(name, edit):
        copy = kdb.Layout()
        copy.assign(layout)
        edit(copy, copy.top_cell())
        path = os.path.join(arguments.out, name)
        copy.write(path)
        print(f"mask_inputs: {path}")

    def pad(copy, cell):
        # a Via1 with its pad on the pin, and a Metal2 wire from it
        cell.insert(kdb.CellInstArray(copy.cell(VIA1_CELL).cell_index(), kdb.Trans(centre)))
        half = int(round(0.2 / dbu))
        cell.shapes(copy.layer(*METAL1)).insert(kdb.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        width = int(round(0.1 / dbu))
        cell.shapes(copy.layer(*METAL2)).insert(kdb.Box(centre.x, centre.y - width, centre.x + int(round(5 / dbu)),
                                                        centre.y + width))

    def gatpoly(copy, cell):
        size = int(round(0.5 / dbu))
        cell.shapes(copy.layer(*GATPOLY)).insert(kdb.Box(centre.x, centre.y + 4 * size, centre.x + size,
                                                         centre.y + 5 * size))

    def metal1_wire(copy, cell):
        pad(copy, cell)
        width = int(round(0.16 / dbu))
        start = centre.y + int(round(3 / dbu))
        cell.shapes(copy.layer(*METAL1)).insert(kdb.Box(centre.x, start, centre.x + int(round(4 / dbu)), start + width))

    print(f"mask_inputs: pin of {CELL} at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um")
    write("pad_on_pin.gds", pad)
    write("gatpoly.gds", gatpoly)
    write("metal1_wire.gds", metal1_wire)


if __name__ == "__main__":
    main()
