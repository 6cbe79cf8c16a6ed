"""Masks that a metal-only change needs: the layers on which two GDS files differ, by merged region."""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as kdb

# wiring that a change on the metal layers may draw
WIRING = {"Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
PIN_LAYER = (8, 2)
METAL1 = (8, 0)
VIA1 = (19, 0)

# Metal1 that differs within this reach of a changed Via1 cut, touching a cell
# pin or Metal1 that both releases hold, is the cut's pad. The kit's enclosure of Via1 is well inside it.
PAD_REACH_UM = 0.2


def layer_names():
    """{(layer, datatype): name} from the kit's KLayout layer properties."""
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        raise SystemExit(f"MASKS FAIL missing layer properties {path}")
    text = open(path).read()
    found = re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text)
    if not found:
        raise SystemExit(f"MASKS FAIL no layer names in {path}")
    return {(int(layer), int(datatype)): name for name, layer, datatype in found}


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"MASKS FAIL missing GDS {path}")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"MASKS FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def own_region(cell, index):
    return kdb.Region(cell.shapes(index)) if index is not None else kdb.Region()


def own_texts(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter((shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                               for shape in cell.shapes(index).each(kdb.Shapes.STexts))


def placements(cell):
    return collections.Counter((inst.cell.name, str(inst.cplx_trans), inst.is_regular_array(),
                                str(inst.a), str(inst.b), inst.na, inst.nb) for inst in cell.each_inst())


def changed_cells(old, new, old_layers, new_layers, top_names):
    """Names of the cells other than the top whose own shapes, texts or placements differ, and their parents."""
    keys = set(old_layers) | set(new_layers)
    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    changed = set()
    for name in sorted(set(old_cells) | set(new_cells)):
        if name in top_names:
            continue
        if name not in old_cells or name not in new_cells:
            changed.add(name)
            continue
        first, second = old_cells[name], new_cells[name]
        if placements(first) != placements(second):
            changed.add(name)
            continue
        for key in keys:
            before, after = old_layers.get(key), new_layers.get(key)
            if not (own_region(first, before) ^ own_region(second, after)).is_empty() \
                    or own_texts(first, before) != own_texts(second, after):
                changed.add(name)
                break

    # a cell that places a changed cell changes with it
    growing = True
    while growing:
        growing = False
        for layout_cells in (old_cells, new_cells):
            for name, cell in layout_cells.items():
                if name in changed or name in top_names:
                    continue
                if any(inst.cell.name in changed for inst in cell.each_inst()):
                    changed.add(name)
                    growing = True
    return changed


def instance_boxes(top, differing, changed):
    """Boxes of the top's placements that differ, or that place a changed cell."""
    region = kdb.Region()
    for inst in top.each_inst():
        key = (inst.cell.name, str(inst.cplx_trans), inst.is_regular_array(), str(inst.a), str(inst.b), inst.na, inst.nb)
        if key in differing or inst.cell.name in changed:
            region.insert(inst.bbox())
    return region


def flat(layout, top, index, area):
    """Merged shapes of one layer of the whole hierarchy, inside area."""
    if index is None or area.is_empty():
        return kdb.Region()
    shapes = kdb.RecursiveShapeIterator(layout, top, index, area, False)
    return (kdb.Region(shapes) & area).merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the release the change starts from")
    parser.add_argument("new", help="GDS of the changed release")
    arguments = parser.parse_args()

    started = time.monotonic()
    names = layer_names()
    old, old_top = read(arguments.old)
    new, new_top = read(arguments.new)
    if old.dbu != new.dbu or old_top.name != new_top.name:
        raise SystemExit(f"MASKS FAIL the files differ in database unit ({old.dbu}, {new.dbu})"
                         f" or top cell ({old_top.name}, {new_top.name})")
    old_layers, new_layers = layers_of(old), layers_of(new)
    print(f"masks: {arguments.old} against {arguments.new}, top cell {new_top.name}, "
          f"{len(set(old_layers) | set(new_layers))} layers")

    # where the two files can differ at all
    changed = changed_cells(old, new, old_layers, new_layers, {old_top.name, new_top.name})
    old_placements, new_placements = placements(old_top), placements(new_top)
    differing = set((old_placements - new_placements) + (new_placements - old_placements))
    boxes = instance_boxes(old_top, differing, changed) + instance_boxes(new_top, differing, changed)
    boxes.merge()
    print(f"{len(changed)} cells differ in their own content, {len(differing)} placements in the top differ")

    # merged regions by layer
    differences = {}
    texts = {}
    for key in sorted(set(old_layers) | set(new_layers)):
        before, after = old_layers.get(key), new_layers.get(key)
        area = (own_region(old_top, before) ^ own_region(new_top, after)) + boxes
        area.merge()
        difference = flat(old, old_top, before, area) ^ flat(new, new_top, after, area)
        if not difference.is_empty():
            differences[key] = difference
        if own_texts(old_top, before) != own_texts(new_top, after):
            texts[key] = True

    # cause of a Metal1 change
    faults = []
    rows = []
    dbu = new.dbu
    for key in sorted(set(differences) | set(texts)):
        name = names.get(key, f"layer {key[0]}/{key[1]}")
        base = name.split(".")[0]
        difference = differences.get(key, kdb.Region())
        area = difference.area() * dbu * dbu
        if base in WIRING:
            cause = "wires and vias of the change"
        elif key == METAL1 and not difference.is_empty():
            cause, problem = metal1_cause(difference, old, old_top, new, new_top, old_layers, new_layers, dbu)
            if problem:
                faults.append(f"{name} ({key[0]}/{key[1]}): {problem}")
        elif base == "Metal1":
            cause = None
            faults.append(f"{name} ({key[0]}/{key[1]}) differs: a change draws no shape on Metal1")
        else:
            cause = None
            where = "below Metal1, a base layer" if base not in ("TopMetal1", "TopVia1", "TopMetal2", "TopVia2") \
                else "not a layer of a metal-only change"
            box = difference.bbox()
            place = (f", first at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) um"
                     if not difference.is_empty() else ", texts only")
            faults.append(f"{name} ({key[0]}/{key[1]}) differs{place}: {where}")
        if key in texts:
            cause = (cause + ", " if cause else "") + "texts differ"
        rows.append((name, key, area, len(difference), cause or "FAULT"))

    print(f"{'layer':<20} {'gds':>7} {'area differing (um2)':>21} {'polygons':>9}  cause")
    for name, key, area, count, cause in rows:
        print(f"{name:<20} {f'{key[0]}/{key[1]}':>7} {area:21.4f} {count:9d}  {cause}")
    if not rows:
        print("no layer differs")
    masks = sorted({name.split(".")[0] for name, *_ in rows})
    print(f"masks that differ: {', '.join(masks) if masks else 'none'}")
    for fault in faults:
        print(f"MASKS FAIL {fault}")
    elapsed = time.monotonic() - started
    if faults:
        print(f"MASKS FAIL {len(faults)} layers differ without a cause a metal-only change allows ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"MASKS PASS {len(masks)} masks differ, all of them metal or via layers of the change ({elapsed:.0f} s)")


def metal1_cause(difference, old, old_top, new, new_top, old_layers, new_layers, dbu):
    """(cause, problem or None) of Metal1 that differs: pads of changed Via1 cuts on cell pins, or nothing allowed."""
    area = difference.sized(int(round(1.0 / dbu)))
    before, after = flat(old, old_top, old_layers.get(VIA1), area), flat(new, new_top, new_layers.get(VIA1), area)
    changed = before ^ after
    cuts = before.interacting(changed) + after.interacting(changed)
    pins = flat(old, old_top, old_layers.get(PIN_LAYER), area) + flat(new, new_top, new_layers.get(PIN_LAYER), area)
    # a pad that reaches past a pin's marker shape still touches the cell's drawn Metal1 of the pin, which both
    # releases hold
    kept = flat(old, old_top, old_layers.get(METAL1), area) & flat(new, new_top, new_layers.get(METAL1), area)
    pads = cuts.sized(int(round(PAD_REACH_UM / dbu)))
    outside = difference - pads
    loose = difference.not_interacting(pins + kept)
    if outside.is_empty() and loose.is_empty():
        count = pads.interacting(difference).count()
        cuts = "1 changed cut whose pad reaches" if count == 1 else f"{count} changed cuts whose pads reach"
        return f"Via1 pads on cell pins, {cuts} past the pin shapes", None
    problem = []
    if not outside.is_empty():
        box = outside.bbox()
        problem.append(f"{outside.area() * dbu * dbu:.4f} um2 lies away from every changed Via1 cut, first at"
                       f" ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) um")
    if not loose.is_empty():
        box = loose.bbox()
        problem.append(f"{loose.count()} polygons touch no cell pin, first at ({box.left * dbu:.3f},"
                       f" {box.bottom * dbu:.3f}) um")
    return None, "; ".join(problem) + ": a change draws no wire on Metal1"


if __name__ == "__main__":
    main()
