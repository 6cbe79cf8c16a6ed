"""Tie wire written as a tree (spare/wires.py, encode_as_tree), on drawn wires.

Run with openroad -python. Each wire is drawn as the router writes one, every
segment and via a path of its own, in a block of the kit's technology LEF:

- joined: the shape of spare_g16_tie_lo0 in run 036, where a Metal2 segment
  ends on the top of a via that a later path begins with, and a via lands on
  the middle of a Metal3 segment. It must come out as one piece, with
  junctions, the same vias and the same metal on each layer, and replay must
  copy it opcode for opcode.
- apart: the same with the Metal3 segment cut short of the via at its far
  end, so that the two halves do not meet. It must come out as two pieces,
  which spare/route.py refuses.

Exits non-zero on any difference.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "spare"))
from wires import encode_as_tree, replay, shapes  # noqa: E402

LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")

failures = []


def block_of(db, name):
    chip = odb.dbChip_create(db, db.getTech())
    block = odb.dbBlock_create(chip, name)
    block.setDieArea(odb.Rect(0, 0, 100000, 100000))
    return block


def draw(block, name, m3_end):
    tech = block.getDb().getTech()
    m1, m2, m3 = (tech.findLayer(n) for n in ("Metal1", "Metal2", "Metal3"))
    via1, via2 = tech.findVia("Via1_XY"), tech.findVia("Via2_YX")
    net = odb.dbNet_create(block, name)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)

    def segment(layer, a, b):
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(*a)
        encoder.addPoint(*b)

    def via(layer, at, cut):
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(*at)
        encoder.addTechVia(cut)

    # run 036's order: the Metal3 run, the Metal2 drop from its west end, the
    # loads' Metal2, the driver's drop onto the middle of the run, then vias
    segment(m3, (10000, 30000), (m3_end, 30000))
    segment(m2, (10000, 25000), (10000, 30000))
    segment(m2, (10000, 20000), (10000, 25000))
    segment(m2, (10000, 25000), (12000, 25000))
    segment(m2, (11000, 30000), (11000, 32000))
    segment(m2, (22000, 30000), (22000, 28000))
    via(m1, (10000, 25000), via1)
    via(m1, (10000, 20000), via1)
    via(m1, (12000, 25000), via1)
    via(m1, (11000, 32000), via1)
    via(m1, (22000, 28000), via1)
    via(m2, (10000, 30000), via2)
    via(m2, (11000, 30000), via2)
    via(m2, (22000, 30000), via2)
    encoder.end()
    return net


def metal(net):
    found = {}
    for kind, item, *rest in shapes(net.getWire()):
        if kind == "via":
            found.setdefault("vias", []).append((item.getName(), rest[0], rest[1]))
        else:
            found.setdefault(item.getName(), []).append(tuple(rest[:4]))
    return found


def covered(boxes):
    # the set of 10 nm cells that the boxes cover, on the drawn wires' grid
    cells = set()
    for x1, y1, x2, y2 in boxes:
        for x in range(x1 // 10, x2 // 10):
            for y in range(y1 // 10, y2 // 10):
                cells.add((x, y))
    return cells


def opcodes(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


db = odb.dbDatabase.create()
odb.read_lef(db, LEF)
block = block_of(db, "wire_tree")

joined = draw(block, "joined", 22000)
before = metal(joined)
pieces = encode_as_tree(joined)
after = metal(joined)
if pieces != 1:
    failures.append(f"joined: {pieces} pieces, not 1")
if sorted(before["vias"]) != sorted(after["vias"]):
    failures.append("joined: the vias changed")
for layer in ("Metal2", "Metal3"):
    if covered(before[layer]) != covered(after[layer]):
        failures.append(f"joined: the metal on {layer} changed")
decoder = odb.dbWireDecoder()
decoder.begin(joined.getWire())
junctions = 0
while True:
    opcode = decoder.next()
    if opcode == odb.dbWireDecoder.END_DECODE:
        break
    junctions += opcode == odb.dbWireDecoder.JUNCTION
if junctions == 0:
    failures.append("joined: no junction in the written wire")

other_db = odb.dbDatabase.create()
odb.read_lef(other_db, LEF)
other = block_of(other_db, "copy")
target = odb.dbNet_create(other, "joined")
replay(joined.getWire(), target, other)
if opcodes(target.getWire()) != opcodes(joined.getWire()):
    failures.append("replay: the copy's opcodes differ")

apart = draw(block, "apart", 21000)
pieces = encode_as_tree(apart)
if pieces != 2:
    failures.append(f"apart: {pieces} pieces, not 2")

print(f"wire_tree: joined wire with {junctions} junctions; cut wire in {pieces} pieces")
if failures:
    for failure in failures:
        print(f"wire_tree: FAIL {failure}")
    sys.exit(1)
print("wire_tree: PASS")
