import argparse
import os
import re
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import encode_as_tree, is_spare, replay, shapes, tcl  # noqa: E402


# Violations that the router cannot clear at a held wire stay through every
# later iteration, each slower than the one before.
END_ITERATION = 20


def named_shapes(wire):
    return sorted((kind, item.getName(), *rest[:4]) for kind, item, *rest in shapes(wire))


# a net left with its driver alone, such as a tie net whose loads were all
# taken, has nothing to route
def routable(net):
    return len(net.getITerms()) + len(net.getBTerms()) > 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed database as DEF")
    parser.add_argument("--target", required=True, help="placed database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--nets", help="file of the nets to route, one a line; the tie nets by default")
    parser.add_argument("--end-iteration", type=int, default=END_ITERATION)
    parser.add_argument("--jumpers", action="store_true", help="layer jumpers on the global routes over the antenna rule")
    parser.add_argument("--widen", help="file for the held nets that the violations name, for another attempt")
    args = parser.parse_args()
    chosen = None
    if args.nets:
        with open(args.nets) as stream:
            chosen = {line.strip() for line in stream if line.strip()}
    began = time.time()

    # Scratch session from the DEF, since the router stops on the database
    # itself. Every net of release 1.1 becomes special, its wires special
    # wires, so that the router routes the tie nets only and moves nothing else.
    tech = openroad.Tech()
    for lef in [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ.get("ADDITIONAL_LEFS", "").split()]:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(args.def_path)
    block = design.getBlock()

    held = shapes_held = 0
    ties = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        if (is_spare(net.getName()) if chosen is None else net.getName() in chosen):
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            ties.append(net)
            continue
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            for kind, item, *rest in shapes(wire):
                if kind == "via":
                    odb.dbSBox_create(swire, item, rest[0], rest[1], "NONE")
                else:
                    odb.dbSBox_create(swire, item, *rest, "NONE")
                shapes_held += 1
            odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    print(f"spare: {held} nets of release 1.1 held as special wiring ({shapes_held} shapes), {len(ties)} nets to route"
          f" ({time.time() - began:.0f} s)")

    flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    tcl(design, f"source {flow}/fastroute.tcl")
    tcl(design, "global_route -verbose")
    if args.jumpers:
        tcl(design, "repair_antennas -jumper_only")
    tcl(design, f"detailed_route -output_drc {args.drc} -verbose 1 -droute_end_iter {args.end_iteration}")
    violations = int(tcl(design, "drt::detailed_route_num_drvs"))
    print(f"spare: {violations} routing violations ({time.time() - began:.0f} s)")
    if violations and args.widen:
        with open(args.drc) as stream:
            named = set(re.findall(r"net:(\S+)", stream.read()))
        held_named = sorted(name for name in named if name not in {net.getName() for net in ties})
        with open(args.widen, "w") as stream:
            stream.write("".join(f"{name}\n" for name in held_named))
        print(f"spare: held nets beside the violations, to route in another attempt: {' '.join(held_named)}")
    if violations:
        sys.exit(f"spare: the tie nets route with {violations} violations, see {args.drc}")
    unrouted = [net.getName() for net in ties if net.getWire() is None and routable(net)]
    if unrouted:
        sys.exit(f"spare: tie nets without wires: {unrouted}")

    # Each tie wire as one tree with its junctions, since the extractor joins
    # the router's separate paths only where a path starts at a point already
    # seen (spare/wires.py, encode_as_tree).
    for net in ties:
        pieces = encode_as_tree(net)
        if net.getWire() is not None and pieces != 1:
            sys.exit(f"spare: the wire of {net.getName()} forms {pieces} pieces")
    print(f"spare: {sum(net.getWire() is not None for net in ties)} tie wires written as trees")

    # the tie wiring goes into the placed database
    target = odb.dbDatabase.create()
    odb.read_db(target, args.target)
    target_block = target.getChip().getBlock()
    copied = set()
    for net in ties:
        copy = target_block.findNet(net.getName())
        if copy is None:
            sys.exit(f"spare: {net.getName()} is not in {args.target}")
        if copy.getWire() is not None:
            odb.dbWire_destroy(copy.getWire())
        if net.getWire() is None:
            continue
        copied.update(replay(net.getWire(), copy, target_block))
        if named_shapes(copy.getWire()) != named_shapes(net.getWire()):
            sys.exit(f"spare: the copy of {net.getName()} differs from its route")
    print(f"spare: {len(ties)} routed nets copied into the placed database, {len(copied)} generated vias added"
          + (f" ({', '.join(sorted(copied))})" if copied else ""))
    odb.write_db(target, args.out)
    print(f"spare: wrote {args.out} ({time.time() - began:.0f} s)")


main()
