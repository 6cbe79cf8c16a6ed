import argparse
import os
import re

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="the stage's 5_2_route.odb")
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.2's final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for folder in ("check", "prefill"):
        os.makedirs(os.path.join(args.out, folder), exist_ok=True)

    # for the stage check: a tie net unrouted, another named as its tie cell,
    # a wire of release 1.1 gone and a cell of release 1.1 one site to the right
    db, block = load(args.database)
    tie = block.findNet("spare_g00_tie_lo1")
    tie.setDoNotTouch(False)
    odb.dbWire_destroy(tie.getWire())
    block.findNet("spare_g00_tie_hi0").rename("spare_g00_tiehi0")
    held = next(net for net in block.getNets() if not net.isSpecial() and net.getWire() is not None
                and not net.getName().startswith("spare_"))
    odb.dbWire_destroy(held.getWire())
    cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                and not inst.getName().startswith("spare_"))
    x, y = cell.getLocation()
    cell.setLocation(x + cell.getMaster().getSite().getWidth(), y)
    odb.write_db(db, os.path.join(args.out, "check", "5_2_route.odb"))
    print(f"bad inputs: check: spare_g00_tie_lo1 and {held.getName()} without wires, spare_g00_tie_hi0 named"
          f" spare_g00_tiehi0, {cell.getName()} one site right")

    # For the pre-fill check: a signal net of release 1.1 with eight loads
    # gets a spare input as a ninth. The timer judges no fanout on a tie
    # cell, whose output is a constant.
    db, block = load(args.database)
    def gates(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"]

    def driven(net):
        return any(iterm.isOutputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_tie")
                   for iterm in net.getITerms())

    full = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and not net.isSpecial()
                and not net.getName().startswith("spare_") and len(gates(net)) == 8
                and len(gates(net)) == sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) and driven(net))
    spare = block.findInst("spare_g00_inv0")
    spare.setDoNotTouch(False)
    pin = spare.findITerm("A")
    pin.getNet().setDoNotTouch(False)
    pin.disconnect()
    pin.connect(full)
    odb.write_db(db, os.path.join(args.out, "prefill", "5_2_route.odb"))
    print(f"bad inputs: pre-fill check: {full.getName()} drives 9 loads with spare_g00_inv0/A")

    # for the DEF comparison: a cell of release 1.1 gone, another moved
    text = open(args.def_path).read()
    names = re.findall(r"^\s*-\s+(u_\S+)\s+(sg13g2_(?!fill)\S+)", text, re.M)
    gone, moved = names[0][0], names[1][0]
    text = re.sub(rf"^\s*-\s+{re.escape(gone)}\s.*?;\n", "", text, count=1, flags=re.M | re.S)
    text = re.sub(rf"(^\s*-\s+{re.escape(moved)}\s.*?\(\s*)(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 480}",
                  text, count=1, flags=re.M | re.S)
    with open(os.path.join(args.out, "6_final.def"), "w") as handle:
        handle.write(text)
    print(f"bad inputs: DEF: {gone} removed, {moved} one site right")


main()
