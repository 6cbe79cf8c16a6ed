import argparse
import collections
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import is_filler, is_spare, shapes, signature  # noqa: E402

failures = []


def report(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::spare_result")
    return status == "0", design.evalTclString("set ::spare_result")


def touching(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def connected(net):
    # pins and wire pieces as boxes by layer, joined where they touch
    pieces = []
    owner = []
    for kind, item, *rest in shapes(net.getWire()):
        if kind == "via":
            x, y = rest[0], rest[1]
            group = len(owner)
            for box in item.getBoxes():
                pieces.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                owner.append(("via", group))
        else:
            pieces.append((item.getName(), *rest[:4]))
            owner.append(("wire", len(owner)))
    terminals = [iterm for iterm in net.getITerms()]
    for index, iterm in enumerate(terminals):
        for layer, rect in iterm.getGeometries():
            pieces.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            owner.append(("pin", index))

    parent = list(range(len(pieces)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    def join(i, j):
        parent[root(i)] = root(j)

    first = {}
    for i, key in enumerate(owner):
        if key[0] in ("via", "pin"):
            if key in first:
                join(i, first[key])
            else:
                first[key] = i
    for i in range(len(pieces)):
        for j in range(i + 1, len(pieces)):
            if touching(pieces[i], pieces[j]):
                join(i, j)
    roots = {root(i) for i in range(len(pieces))}
    return len(roots) == 1, len(terminals)


def instances(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(), is_filler(inst.getMaster()))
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
        items = []
        wire = net.getWire()
        if wire is not None:
            items = signature(wire, tech_vias, block_vias, iterm_name, bterm_name)
        special = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    special.append(("via", via.getName(), *box.getViaXY(), box.getWireShapeType()))
                else:
                    special.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                    box.getWireShapeType()))
        nets[net.getName()] = (items, sorted(special))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--start", required=True, help="final database of the release before")
    parser.add_argument("--antennas", required=True, help="antenna report")
    parser.add_argument("--start-release", default="1.1", help="release of the start database, for the messages")
    args = parser.parse_args()
    start_name = f"release {args.start_release}"

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, args.start)
    start = start_db.getChip().getBlock()

    ok, result = tcl(design, "check_placement -verbose")
    report(ok, "check_placement" + ("" if ok else f": {result}"))

    # tie nets
    ties = [net for net in block.getNets() if is_spare(net.getName())]
    unrouted = [net.getName() for net in ties if net.getWire() is None]
    open_nets = []
    loads = collections.Counter()
    for net in ties:
        if net.getWire() is None:
            continue
        joined, terminals = connected(net)
        loads[terminals - 1] += 1
        if not joined:
            open_nets.append(net.getName())
    report(ties and not unrouted, f"{len(ties)} tie nets, every one routed" + (f"; unrouted: {unrouted}" if unrouted else ""))
    report(ties and not open_nets, "every tie net's wire joins all its pins" + (f"; open: {open_nets}" if open_nets else ""))
    report(ties and max(loads) <= 8, "tie nets by loads: " + ", ".join(f"{count} with {n}" for n, count in sorted(loads.items())))

    ok, result = tcl(design, f"check_antennas -report_file {args.antennas}")
    report(ok and result.strip() == "0", f"check_antennas: {result.strip()} nets over the antenna rule")

    # Verilog keeps nets and cells in one name space
    cells = {inst.getName() for inst in block.getInsts()}
    clashes = sorted(net.getName() for net in block.getNets() if net.getName() in cells)
    report(not clashes, f"{len(clashes)} nets named as a cell" + (f" ({clashes[:5]})" if clashes else ""))

    # the start's cells
    before = instances(start)
    after = instances(block)
    changed = [name for name, cell in before.items() if not cell[-1] and after.get(name) != cell]
    gone = [name for name in before if name not in after]
    removed = collections.Counter(before[name][0] for name in gone)
    added = collections.Counter(cell[0] for name, cell in after.items() if name not in before)
    strangers = [name for name, cell in after.items() if name not in before and not (is_spare(name) or cell[-1])]
    report(not changed, f"{sum(not cell[-1] for cell in before.values())} cells of {start_name} that are not filler:"
           f" {len(changed)} missing, moved, turned or of another master" + (f" ({changed[:5]})" if changed else ""))
    report(all(before[name][-1] for name in gone),
           f"cells of {start_name} not in the database: "
           + (", ".join(f"{n} {m}" for m, n in sorted(removed.items())) or "none"))
    report(not strangers, "new cells: " + ", ".join(f"{n} {m}" for m, n in sorted(added.items()))
           + (f"; not spare cells or filler: {strangers[:5]}" if strangers else ""))

    # the start's wires
    old = wiring(start)
    new = wiring(block)
    differ = [name for name in old if old[name] != new.get(name)]
    extra = sorted(name for name in new if name not in old)
    report(not differ, f"{len(old)} nets of {start_name} compared shape by shape: {len(differ)} differ"
           + (f" ({differ[:10]})" if differ else ""))
    report(all(is_spare(name) for name in extra), f"{len(extra)} nets new, all tie nets of the spare cells"
           if all(is_spare(name) for name in extra) else f"new nets that are not tie nets: {[n for n in extra if not is_spare(n)][:10]}")

    print(f"check: {len(failures)} failed" if failures else "check: every item passed")
    sys.exit(1 if failures else 0)


main()
