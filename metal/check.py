import argparse
import collections
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare"))
from wires import shapes, signature  # noqa: E402

SPARE = re.compile(r"^spare_(g\d\d)_(inv|nand|nor|aoi|oai|mux|xor|buf|dff|diode)\d$")
LIMIT = 8

failures = []


def report(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::metal_result")
    return status == "0", design.evalTclString("set ::metal_result")


def is_tie(net):
    return net is not None and net.getName().startswith("spare_") and "_tie_" in net.getName()


def touching(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def joined(net):
    """every pin of the net on one piece of its wire"""
    pieces = []
    owner = []
    for kind, item, *rest in shapes(net.getWire()):
        if kind == "via":
            x, y = rest[0], rest[1]
            group = len(owner)
            for box in item.getBoxes():
                pieces.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                               y + box.yMax()))
                owner.append(("via", group))
        else:
            pieces.append((item.getName(), *rest[:4]))
            owner.append(("wire", len(owner)))
    terminals = list(net.getITerms()) + list(net.getBTerms())
    for index, terminal in enumerate(terminals):
        if isinstance(terminal, odb.dbITerm):
            for layer, rect in terminal.getGeometries():
                pieces.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                owner.append(("pin", index))
        else:
            for pin in terminal.getBPins():
                for box in pin.getBoxes():
                    pieces.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    owner.append(("pin", index))
    parent = list(range(len(pieces)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    first = {}
    for i, key in enumerate(owner):
        if key[0] in ("via", "pin"):
            if key in first:
                parent[root(i)] = root(first[key])
            else:
                first[key] = i
    for i in range(len(pieces)):
        for j in range(i + 1, len(pieces)):
            if touching(pieces[i], pieces[j]):
                parent[root(i)] = root(j)
    return len({root(i) for i in range(len(pieces))}) == 1


def instances(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
            for inst in block.getInsts()}


def wiring(block):
    tech = block.getDataBase().getTech()
    tech_vias = {via.getId(): via.getName() for via in tech.getVias()}
    block_vias = {via.getId(): via.getName() for via in block.getVias()}

    def iterm_name(index):
        iterm = odb.dbITerm_getITerm(block, index)
        return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"

    def bterm_name(index):
        return odb.dbBTerm_getBTerm(block, index).getName()

    nets = {}
    for net in block.getNets():
        wire = net.getWire()
        items = signature(wire, tech_vias, block_vias, iterm_name, bterm_name) if wire is not None else []
        special = sorted((box.getTechLayer().getName() if not box.isVia() else "via", box.xMin(), box.yMin(),
                          box.xMax(), box.yMax()) for swire in net.getSWires() for box in swire.getWires())
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        nets[net.getName()] = (items, special, pins)
    return nets


def layout(net):
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    for kind, item, *rest in shapes(wire):
        found.append((item.getName(), *rest[:2]) if kind == "via" else (item.getName(), *rest[:4]))
    return sorted(found)


def sinks(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
               and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--start", required=True, help="release 1.2's final database")
    parser.add_argument("--table", required=True, help="table of the spares in use")
    parser.add_argument("--nets", required=True, help="nets that the change routes")
    parser.add_argument("--antennas", required=True, help="antenna report")
    args = parser.parse_args()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, args.start)
    start = start_db.getChip().getBlock()

    ok, result = tcl(design, "check_placement -verbose")
    report(ok, "check_placement" + ("" if ok else f": {result}"))

    # cells: none added, removed, moved, turned or resized, the filler included
    before = instances(start)
    after = instances(block)
    gone = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    moved = [name for name in before if name in after and before[name][1:] != after[name][1:]]
    resized = [name for name in before if name in after and before[name][0] != after[name][0]]
    filler = sum(1 for cell in before.values() if cell[0].startswith("sg13g2_fill"))
    report(not gone, f"{len(before)} cells of release 1.2 ({filler} filler): {len(gone)} removed"
           + (f" ({gone[:5]})" if gone else ""))
    report(not added, f"{len(added)} cells added" + (f" ({added[:5]})" if added else ""))
    report(not moved, f"{len(moved)} cells moved or turned" + (f" ({moved[:5]})" if moved else ""))
    report(not resized, f"{len(resized)} cells resized" + (f" ({resized[:5]})" if resized else ""))

    # nets: only the change's differ
    with open(args.nets) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    old = wiring(start)
    new = wiring(block)
    encoded = [name for name in old if old[name] != new.get(name)]
    # A net routed again can come back with the same shapes in another order,
    # which changes its encoding and nothing else, so it does not count.
    rewritten = sorted(name for name in encoded if name in new and old[name][1:] == new[name][1:]
                       and layout(start.findNet(name)) == layout(block.findNet(name)))
    differ = sorted(set(encoded) - set(rewritten))
    fresh = sorted(set(new) - set(old))
    strays = [name for name in differ + fresh if name not in listed]
    report(not strays, f"{len(old)} nets of release 1.2 compared shape by shape: {len(differ)} differ, {len(fresh)} new,"
           f" all of them the change's" if not strays else f"nets changed outside the change's list: {strays[:10]}")
    print("check: nets changed: " + " ".join(differ + fresh))
    print("check: nets written again with the same shapes: " + (" ".join(rewritten) or "none"))

    # the change's nets routed and joined
    unrouted = []
    open_nets = []
    for name in sorted(listed):
        net = block.findNet(name)
        if net is None:
            report(False, f"net {name} of the change is not in the database")
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        if net.getWire() is None:
            unrouted.append(name)
        elif not joined(net):
            open_nets.append(name)
    report(not unrouted and not open_nets, f"{len(listed)} nets of the change routed, each wire joining all its pins"
           + (f"; unrouted {unrouted}" if unrouted else "") + (f"; open {open_nets}" if open_nets else ""))

    # antennas on every net of the change
    violations = []
    with open(args.antennas, "w") as stream:
        for name in sorted(listed):
            net = block.findNet(name)
            if net is None or net.getWire() is None:
                continue
            ok, result = tcl(design, f"check_antennas -net {{{name}}}")
            stream.write(f"{name} {result.strip()}\n")
            if not ok or result.strip() != "0":
                violations.append(f"{name} ({result.strip()})")
    report(not violations, f"check_antennas on {len(listed)} nets of the change: {len(violations)} over the rule"
           + (f" ({violations})" if violations else ""))

    # fanout of every net of the change and of the tie nets
    over = [f"{name} {sinks(block.findNet(name))}" for name in sorted(listed)
            if block.findNet(name) is not None and block.findNet(name).getSigType() not in ("POWER", "GROUND")
            and sinks(block.findNet(name)) > LIMIT]
    report(not over, f"no net of the change above {LIMIT} loads" + (f" ({over})" if over else ""))

    # spares in use against the table
    table = {}
    with open(args.table) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                report(False, f"cannot read table line {line.strip()!r}")
                continue
            table[words[0]] = words[1:]
    used = {}
    for inst in block.getInsts():
        found = SPARE.match(inst.getName())
        if not found:
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if any(iterm.getNet() is not None and not is_tie(iterm.getNet()) for iterm in inputs):
            used[inst.getName()] = (inst.getMaster().getName(), found.group(1), inst)
    missing = sorted(set(used) - set(table))
    extra = sorted(set(table) - set(used))
    wrong = sorted(name for name in set(used) & set(table) if list(used[name][:2]) != table[name][:2])
    report(not missing and not extra and not wrong and used,
           f"{len(used)} spares in use, each in the table with its type and group"
           + (f"; missing from the table {missing}" if missing else "")
           + (f"; in the table but free {extra}" if extra else "") + (f"; type or group differ {wrong}" if wrong else ""))
    touched = [name for name, (_, _, inst) in used.items() if inst.isDoNotTouch()]
    kept = [inst.getName() for inst in block.getInsts() if SPARE.match(inst.getName()) and inst.getName() not in used
            and not inst.isDoNotTouch()]
    report(not touched and not kept, "dont_touch cleared on the spares in use only"
           + (f"; still set on {touched}" if touched else "") + (f"; cleared on free {kept[:5]}" if kept else ""))
    floating = [f"{name}/{iterm.getMTerm().getName()}" for name, (_, _, inst) in used.items()
                for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is None]
    report(not floating, f"no open input on a spare in use" + (f" ({floating})" if floating else ""))
    ties = [net for net in block.getNets() if is_tie(net)]
    loads = collections.Counter(sinks(net) for net in ties)
    report(ties and max(loads) <= LIMIT, "tie nets by loads: " + ", ".join(f"{count} with {n}"
                                                                          for n, count in sorted(loads.items())))
    by_group = collections.Counter((group, master) for master, group, _ in used.values())
    print("check: spares in use: " + ", ".join(f"{group} {master[7:]} {count}"
                                               for (group, master), count in sorted(by_group.items())))

    print(f"check: {len(failures)} failed" if failures else "check: every item passed")
    sys.exit(1 if failures else 0)


main()
