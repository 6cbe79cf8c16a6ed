import argparse
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare"))
from wires import tcl  # noqa: E402

DIODE = re.compile(r"^spare_(g\d\d)_diode\d$")


def centre(box):
    return (box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0


def violating_pins(design, name, report):
    tcl(design, f"check_antennas -net {{{name}}} -verbose -report_file {report}")
    pins = []
    pin = None
    with open(report) as stream:
        for line in stream:
            found = re.match(r"^\s*Pin:\s+(\S+)/(\S+)\s", line)
            if found:
                pin = found.groups()
            elif "VIOLATED" in line and pin is not None and pin not in pins:
                pins.append(pin)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="routed database of the change")
    parser.add_argument("--nets", required=True, help="nets of the change")
    parser.add_argument("--out", required=True, help="folder of the database with diodes")
    parser.add_argument("--table", required=True, help="table of the spares in use, extended here")
    parser.add_argument("--no-diodes", action="store_true", help="only list the nets over the rule, for another route")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    with open(args.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]

    diodes = [inst for inst in block.getInsts() if DIODE.match(inst.getName()) and inst.findITerm("A").getNet() is None]
    fixed = []
    rows = []
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        for inst_name, pin_name in violating_pins(design, name, os.path.join(args.out, "antenna.rpt")):
            inst = block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]")) or block.findInst(inst_name)
            if inst is None:
                sys.exit(f"antenna: no cell {inst_name}")
            fixed.append(name)
            if args.no_diodes:
                print(f"antenna: {name} over the rule at {inst_name}/{pin_name}, routed again")
                continue
            x, y = centre(inst.findITerm(pin_name).getBBox())
            diode = min(diodes, key=lambda item: abs(centre(item.getBBox())[0] - x) + abs(centre(item.getBBox())[1] - y))
            diodes.remove(diode)
            diode.setDoNotTouch(False)
            diode.findITerm("A").connect(net)
            distance = abs(centre(diode.getBBox())[0] - x) + abs(centre(diode.getBBox())[1] - y)
            print(f"antenna: {name} over the rule at {inst_name}/{pin_name}, {diode.getName()} joins it"
                  f" ({distance:.0f} um away)")
            rows.append(f"{diode.getName()} {diode.getMaster().getName()} {DIODE.match(diode.getName()).group(1)}"
                        f" antenna_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}\n")

    with open(os.path.join(args.out, "antenna_nets.txt"), "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(set(fixed))))
    if rows:
        with open(args.table, "a") as stream:
            stream.writelines(rows)
    print(f"antenna: {len(set(fixed))} nets of the change over the rule, {len(rows)} spare diodes taken")
    odb.write_db(block.getDataBase(), os.path.join(args.out, "diodes.odb"))
    tcl(design, f"write_def {os.path.join(args.out, 'diodes.def')}")


main()
