import argparse
import collections
import json
import math
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare"))
from wires import tcl  # noqa: E402

SPARE = re.compile(r"^spare_(g\d\d)_(inv|nand|nor|aoi|oai|mux|xor|buf|dff|diode)(\d)$")
FLOP = "sg13g2_sdfrbpq_1"
LIMIT = 8
# Hold is judged with this margin over the estimate, for the wires and the
# spread of the delays that the estimate takes from other cells.
HOLD_MARGIN = 0.030
DELAY_TYPES = ["sg13g2_buf_4", "sg13g2_inv_1"]
# um from a tap's driver to its new loads beyond which the tap is buffered
FAR = 250.0
# um from the driver within which that buffer must lie
REACH = 150.0

LABELS = {
    "u_ctl_regs.in_full_last": "in_full_sample",
    "u_ctl_regs.irq_status[3]": "in_held_status",
    "u_ctl_regs.irq_enable[3]": "in_held_enable",
    "u_ctl_regs.irq/D": "irq_any",
    "u_ctl_regs.s_axil_rdata[3]/D": "read_bit3",
    "u_ctl_regs.s_axil_rdata[4]/D": "read_id_revision",
}


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(block, name):
    inst = block.findInst(db_name(name)) or block.findInst(name)
    if inst is None:
        sys.exit(f"assign: no cell {name}")
    return inst


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0


def pin_point(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0


def sinks(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
               and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna"))


def driver_iterm(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_tie(net):
    return net is not None and net.getName().startswith("spare_") and "_tie_" in net.getName()


def free_spares(block):
    spares = collections.defaultdict(list)
    for inst in block.getInsts():
        found = SPARE.match(inst.getName())
        if not found or found.group(2) in ("diode",):
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if all(is_tie(iterm.getNet()) for iterm in inputs):
            spares[inst.getMaster().getName()].append(inst)
    return spares


class Timing:
    """fast-corner arrivals and requirements on release 1.2's database"""

    def __init__(self, design):
        self.design = design

    def pin(self, name, prop):
        values = []
        for edge in ("rise", "fall"):
            value = tcl(self.design, f"get_property [get_pins {{{name}}}] {prop}_{edge}")
            try:
                number = float(value)
            except ValueError:
                continue
            if abs(number) < 1e6:
                values.append(number)
        return values

    def early(self, name):
        values = self.pin(name, "arrival_min")
        if not values:
            sys.exit(f"assign: no early arrival at {name}")
        return min(values)

    def required(self, name):
        arrivals = self.pin(name, "arrival_min")
        slacks = self.pin(name, "slack_min")
        if not arrivals or not slacks:
            sys.exit(f"assign: no hold requirement at {name}")
        return max(arrival - slack for arrival, slack in zip(arrivals, slacks))

    def cell_delay(self, master, count=60):
        """the smallest early delay of cells of this type that already work in the design"""
        found = []
        block = self.design.getBlock()
        for inst in block.getInsts():
            if inst.getMaster().getName() != master or SPARE.match(inst.getName()):
                continue
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            if not inputs or not outputs:
                continue
            name = tcl_name(inst.getName())
            out = self.pin(f"{name}/{outputs[0].getMTerm().getName()}", "arrival_min")
            ins = [value for iterm in inputs for value in self.pin(f"{name}/{iterm.getMTerm().getName()}",
                                                                     "arrival_min")]
            if out and ins:
                found.append(min(out) - max(ins))
            if len(found) >= count:
                break
        found = sorted(value for value in found if value > 0)
        if not found:
            sys.exit(f"assign: no working {master} to take a delay from")
        return found[len(found) // 10]


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="release 1.2's final database")
    parser.add_argument("--spef", required=True, help="its parasitics")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains", required=True, help="release 1.2's scan chains")
    parser.add_argument("--out", required=True, help="folder of the edited database")
    parser.add_argument("--table", required=True, help="table of the spares in use")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    patch = json.load(open(args.patch))

    tech = openroad.Tech()
    design = openroad.Design(tech)
    for lib in os.environ["FAST_LIB_FILES"].split():
        tcl(design, f"read_liberty {lib}")
    design.readDb(args.database)
    block = design.getBlock()
    tcl(design, f"read_spef {args.spef}")
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"source {os.environ['CONSTRAINTS_DIR']}/func.sdc")
    tcl(design, "foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }")
    tcl(design, f"read_spef {args.spef}")
    timing = Timing(design)

    # the patch as a graph of pins
    taps = {tap["name"]: tap for tap in patch["taps"]}
    gates = {gate["name"]: gate for gate in patch["gates"]}
    flops = {f"q_{flop['name']}": flop for flop in patch["flops"]}
    endpoints = {}
    for name, source in patch["outputs"].items():
        endpoints[name[2:]] = source

    def tap_pin(tap):
        if tap["kind"] == "port":
            sys.exit(f"assign: tap {tap['name']} is a port without a buffer")
        return f"{tcl_name(tap['instance'])}/{tap['pin']}"

    # hold estimate from placement, before any spare is taken
    delays = {master: timing.cell_delay(master) for master in
              sorted({gate["type"] for gate in gates.values()} | set(DELAY_TYPES))}
    flop_q = {}
    for name, flop in flops.items():
        siblings = [sibling for sibling in flop["siblings"] if sibling.startswith("u_ctl_regs.irq")]
        flop_q[name] = min(timing.early(f"{tcl_name(sibling)}/Q") for sibling in siblings)
    flop_required = {}
    for name, flop in flops.items():
        siblings = [sibling for sibling in flop["siblings"] if sibling.startswith("u_ctl_regs.irq")]
        flop_required[flop["name"]] = max(timing.required(f"{tcl_name(sibling)}/D") for sibling in siblings)

    def earliest(source, memo={}):
        if source.startswith("const_"):
            return math.inf, []
        if source in taps:
            return timing.early(tap_pin(taps[source])), [source]
        if source in flops:
            return flop_q[source], [source]
        gate, pin = source.split("/")
        if source not in memo:
            best = (math.inf, [])
            for input_pin, input_source in gates[gate]["pins"].items():
                if input_pin in gates[gate]["outputs"]:
                    continue
                arrival, path = earliest(input_source)
                if arrival + delays[gates[gate]["type"]] < best[0]:
                    best = (arrival + delays[gates[gate]["type"]], path + [gate])
            memo[source] = best
        return memo[source]

    estimates = []
    for endpoint, source in endpoints.items():
        if endpoint.endswith("/D"):
            instance = endpoint[:-2]
            old = [name for name in (patch["changed"]) if name["net"] == f"d_{endpoint}"][0]["instance"]
            required = timing.required(f"{tcl_name(old)}/D")
        else:
            required = flop_required[endpoint]
        arrival, path = earliest(source)
        estimates.append((arrival - required, endpoint, path))
    estimates.sort()
    estimates_by_endpoint = {endpoint: slack for slack, endpoint, _ in estimates}
    endpoint_pins = {}
    print(f"assign: fast-corner gate delays (ns): " + ", ".join(f"{master[7:]} {delay:.3f}"
                                                                 for master, delay in delays.items()))
    print("assign: hold estimate of each new path before assignment (ns)")
    for slack, endpoint, path in estimates:
        print(f"assign:   {slack:+.3f}  {endpoint:<32} from {' -> '.join(path)}")

    # delay for hold from spares: buffers first, then inverter pairs
    spares = free_spares(block)
    plan = []
    for slack, endpoint, path in estimates:
        short = HOLD_MARGIN - slack
        if short <= 0:
            continue
        start = path[0]
        plan.append((start, endpoint, short))
    hold_cells = {}
    for start, endpoint, short in plan:
        added = hold_cells.setdefault(start, [])
        total = sum(delays[master] for master in added)
        while total < short:
            master = "sg13g2_buf_4" if added.count("sg13g2_buf_4") < 2 else "sg13g2_inv_1"
            if master == "sg13g2_inv_1":
                added += ["sg13g2_inv_1", "sg13g2_inv_1"]
                total += 2 * delays["sg13g2_inv_1"]
            else:
                added.append(master)
                total += delays[master]
        print(f"assign: hold: {endpoint} short by {short:.3f} ns, {start} goes through "
              + ", ".join(master[7:] for master in added) + f" (+{total:.3f} ns estimated)")
    needed = collections.Counter(gate["type"] for gate in gates.values())
    for added in hold_cells.values():
        needed.update(added)
    needed[FLOP] = len(flops)
    for master, count in sorted(needed.items()):
        if len(spares[master]) < count:
            sys.exit(f"assign: the change needs {count} {master} and {len(spares[master])} are free: it cannot be"
                     f" made on the metal layers alone")

    # hold cells join the patch as gates on their start
    for start, added in hold_cells.items():
        previous = start
        for index, master in enumerate(added):
            name = f"hold_{start}_{index}"
            gates[name] = {"name": name, "type": master, "pins": {"A": previous},
                           "outputs": ["X" if master == "sg13g2_buf_4" else "Y"]}
            previous = f"{name}/{gates[name]['outputs'][0]}"
        for gate in gates.values():
            if gate["name"].startswith(f"hold_{start}_"):
                continue
            for pin, source in gate["pins"].items():
                if source == start and pin not in gate["outputs"]:
                    gate["pins"][pin] = previous
        for endpoint, source in endpoints.items():
            if source == start:
                endpoints[endpoint] = previous

    # flops near the control registers
    taken = {}
    anchor = [centre(find_inst(block, name)) for name in ("u_ctl_regs.irq_status[0]$_DFF_PN0_",
                                                            "u_ctl_regs.irq_status[1]$_DFF_PN0_",
                                                            "u_ctl_regs.irq_status[2]$_DFF_PN0_")]
    ax = sum(point[0] for point in anchor) / 3
    ay = sum(point[1] for point in anchor) / 3
    free_flops = sorted(spares[FLOP], key=lambda inst: abs(centre(inst)[0] - ax) + abs(centre(inst)[1] - ay))
    for name, flop in sorted(flops.items()):
        taken[name] = free_flops.pop(0)

    # gates to the free spare of their type nearest to their placed neighbours
    def points(source):
        if source.startswith("const_"):
            return []
        if source in taps:
            tap = taps[source]
            return [centre(find_inst(block, tap["instance"]))]
        if source in flops:
            return [centre(taken[source])]
        gate = source.split("/")[0]
        return [centre(taken[gate])] if gate in taken else []

    loads = collections.defaultdict(list)
    for gate in gates.values():
        for pin, source in gate["pins"].items():
            if pin not in gate["outputs"]:
                loads[source].append(gate["name"])
    endpoint_points = {}
    for endpoint in endpoints:
        if endpoint.endswith("/D"):
            old = [item for item in patch["changed"] if item["net"] == f"d_{endpoint}"][0]["instance"]
            endpoint_points[endpoint] = centre(find_inst(block, old))
        else:
            endpoint_points[endpoint] = centre(taken[f"q_{endpoint}"])
    waiting = [name for name in gates]
    while waiting:
        scored = []
        for name in waiting:
            gate = gates[name]
            near = []
            for pin, source in gate["pins"].items():
                if pin not in gate["outputs"]:
                    near += points(source)
            output = f"{name}/{gate['outputs'][0]}"
            for load in loads.get(output, []):
                if load in taken:
                    near.append(centre(taken[load]))
            near += [endpoint_points[endpoint] for endpoint, source in endpoints.items() if source == output]
            scored.append((-len(near), name, near))
        scored.sort()
        _, name, near = scored[0]
        if not near:
            sys.exit(f"assign: gate {name} has no placed neighbour")
        candidates = spares[gates[name]["type"]]

        def wire(inst):
            x, y = centre(inst)
            return sum(abs(x - px) + abs(y - py) for px, py in near)
        best = min(candidates, key=wire)
        candidates.remove(best)
        taken[name] = best
        waiting.remove(name)

    # A tap whose driver lies far from its new loads takes a buffer of the group
    # nearest the driver, so that the net of release 1.2 keeps a short wire and
    # its own pins no long antenna.
    for source, tap in sorted(taps.items()):
        users = [name for name, gate in gates.items() if any(value == source for pin, value in gate["pins"].items()
                                                              if pin not in gate["outputs"])]
        ends = [endpoint for endpoint, value in endpoints.items() if value == source]
        if not users and not ends:
            continue
        dx, dy = centre(find_inst(block, tap["instance"]))
        near = [centre(taken[name]) for name in users] + [endpoint_points[endpoint] for endpoint in ends]
        mx = sum(point[0] for point in near) / len(near)
        my = sum(point[1] for point in near) / len(near)
        if abs(mx - dx) + abs(my - dy) <= FAR or not spares["sg13g2_buf_4"]:
            continue
        buffer = min(spares["sg13g2_buf_4"], key=lambda inst: abs(centre(inst)[0] - dx) + abs(centre(inst)[1] - dy))
        if abs(centre(buffer)[0] - dx) + abs(centre(buffer)[1] - dy) > REACH:
            continue
        spares["sg13g2_buf_4"].remove(buffer)
        name = f"buffer_{source}"
        gates[name] = {"name": name, "type": "sg13g2_buf_4", "pins": {"A": source}, "outputs": ["X"]}
        taken[name] = buffer
        for user in users:
            for pin, value in gates[user]["pins"].items():
                if value == source and pin not in gates[user]["outputs"]:
                    gates[user]["pins"][pin] = f"{name}/X"
        for endpoint in ends:
            endpoints[endpoint] = f"{name}/X"
        bx, by = centre(buffer)
        print(f"assign: {tap['net']} drives its new loads through {buffer.getName()}, {abs(bx - dx) + abs(by - dy):.0f} um"
              f" from its driver and {abs(mx - dx) + abs(my - dy):.0f} um from the loads' centre")

    # the edit: dont_touch off on what is taken, inputs off the ties
    changed = set()
    for inst in taken.values():
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None and is_tie(net):
                net.setDoNotTouch(False)
                changed.add(net.getName())
                iterm.disconnect()

    nets = {}

    def net_of(source):
        if source in taps:
            tap = taps[source]
            net = find_inst(block, tap["instance"]).findITerm(tap["pin"]).getNet()
            changed.add(net.getName())
            return net
        if source in nets:
            return nets[source]
        sys.exit(f"assign: no net for {source}")

    for name, flop in flops.items():
        net = odb.dbNet_create(block, db_name(flop["name"]))
        taken[name].findITerm("Q").connect(net)
        nets[name] = net
    for name, gate in gates.items():
        output = gate["outputs"][0]
        net = odb.dbNet_create(block, f"metal_{name}")
        taken[name].findITerm(output).connect(net)
        nets[f"{name}/{output}"] = net
    for name, gate in gates.items():
        for pin, source in gate["pins"].items():
            if pin in gate["outputs"]:
                continue
            taken[name].findITerm(pin).connect(net_of(source))
    for endpoint, source in endpoints.items():
        net = net_of(source)
        if endpoint.endswith("/D"):
            old = [item for item in patch["changed"] if item["net"] == f"d_{endpoint}"][0]
            iterm = find_inst(block, old["instance"]).findITerm(old["pin"])
            changed.add(iterm.getNet().getName())
            iterm.disconnect()
            iterm.connect(net)
            endpoint_pins[endpoint] = f"{iterm.getInst().getName()}/{old['pin']}"
        else:
            taken[f"q_{endpoint}"].findITerm("D").connect(net)
            endpoint_pins[endpoint] = f"{taken[f'q_{endpoint}'].getName()}/D"
        changed.add(net.getName())
    for net in nets.values():
        changed.add(net.getName())

    # clock, reset and scan of the new flops
    chains = collections.OrderedDict()
    with open(args.chains) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.split()
            chains.setdefault(chain, []).append(name)
    stitched = []
    for name, flop in sorted(flops.items()):
        inst = taken[name]
        x, y = centre(inst)
        leaves = []
        for sibling in flop["siblings"]:
            if not sibling.startswith("u_ctl_regs."):
                continue
            register = find_inst(block, sibling)
            leaf = register.findITerm("CLK").getNet()
            if sinks(leaf) < LIMIT:
                sx, sy = centre(register)
                leaves.append((abs(sx - x) + abs(sy - y), sibling, leaf))
        if not leaves:
            sys.exit(f"assign: no leaf of the control registers' gate has room for {flop['name']}")
        leaves.sort(key=lambda item: item[0])
        _, neighbour_name, leaf = leaves[0]
        inst.findITerm("CLK").connect(leaf)
        changed.add(leaf.getName())

        resets = []
        for sibling in flop["reset_siblings"]:
            net = find_inst(block, sibling).findITerm("RESET_B").getNet()
            if sinks(net) < LIMIT:
                sx, sy = centre(find_inst(block, sibling))
                resets.append((abs(sx - x) + abs(sy - y), net.getName(), net))
        if not resets:
            sys.exit(f"assign: no reset net of the control domain has room for {flop['name']}")
        reset = min(resets)[2]
        inst.findITerm("RESET_B").connect(reset)
        changed.add(reset.getName())

        # just ahead of a register on the same leaf, so that shift stays inside the subtree
        neighbour = find_inst(block, neighbour_name)
        enable = neighbour.findITerm("SCE").getNet()
        if sinks(enable) >= LIMIT:
            options = []
            for sibling in flop["siblings"]:
                net = find_inst(block, sibling).findITerm("SCE").getNet()
                if sinks(net) < LIMIT:
                    sx, sy = centre(find_inst(block, sibling))
                    options.append((abs(sx - x) + abs(sy - y), net.getName(), net))
            if not options:
                sys.exit(f"assign: no scan enable net has room for {flop['name']}")
            enable = min(options)[2]
        inst.findITerm("SCE").connect(enable)
        changed.add(enable.getName())
        scan = neighbour.findITerm("SCD")
        chain_net = scan.getNet()
        scan.disconnect()
        inst.findITerm("SCD").connect(chain_net)
        scan.connect(nets[name])
        changed.add(chain_net.getName())
        stitched.append((inst.getName(), neighbour_name, leaf.getName()))
        for chain, names in chains.items():
            if neighbour.getName() in names:
                names.insert(names.index(neighbour.getName()), inst.getName())
                break
        else:
            sys.exit(f"assign: {neighbour_name} is in no scan chain")
        print(f"assign: {inst.getName()} is {flop['name']}: CLK on {leaf.getName()} ({sinks(leaf)} sinks),"
              f" RESET_B on {reset.getName()} ({sinks(reset)}), SCE on {enable.getName()} ({sinks(enable)}),"
              f" ahead of {neighbour_name}")

    # nothing over the limit, every input of a taken spare driven
    for name in sorted(changed):
        net = block.findNet(name)
        if net is not None and net.getSigType() not in ("POWER", "GROUND") and sinks(net) > LIMIT \
                and not is_tie(net):
            print(f"assign: note: {name} has {sinks(net)} sinks")
    for inst in taken.values():
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is None:
                sys.exit(f"assign: {inst.getName()}/{iterm.getMTerm().getName()} is open")

    with open(os.path.join(args.out, "scan_chains.txt"), "w") as stream:
        stream.write("# generated by metal/assign.py from release 1.2's chains: chain, position, scan flop\n")
        for chain, names in chains.items():
            for position, name in enumerate(names):
                stream.write(f"{chain} {position} {name}\n")
    with open(os.path.join(args.out, "endpoints.txt"), "w") as stream:
        for endpoint, source in sorted(estimates_by_endpoint.items()):
            stream.write(f"{endpoint_pins[endpoint]} {source:+.4f}\n")
    with open(os.path.join(args.out, "changed_nets.txt"), "w") as stream:
        stream.write("\n".join(sorted(changed)) + "\n")

    functions = {}
    for name in flops:
        functions[name] = LABELS.get(flops[name]["name"], flops[name]["name"])
    for name in gates:
        output = f"{name}/{gates[name]['outputs'][0]}"
        label = None
        pending = [output]
        seen = set()
        while pending and label is None:
            source = pending.pop(0)
            if source in seen:
                continue
            seen.add(source)
            for endpoint, end_source in endpoints.items():
                if end_source == source:
                    label = LABELS.get(endpoint, endpoint)
            for load in loads.get(source, []):
                if load in gates:
                    pending.append(f"{load}/{gates[load]['outputs'][0]}")
            for gate in gates.values():
                if any(value == source for pin, value in gate["pins"].items() if pin not in gate["outputs"]):
                    pending.append(f"{gate['name']}/{gate['outputs'][0]}")
        prefix = "hold" if name.startswith("hold_") else "buffer" if name.startswith("buffer_") else "logic"
        functions[name] = f"{label or 'patch'}_{prefix}"
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as stream:
        stream.write("# generated by metal/assign.py from the patch of metal/patch.py: instance cell_type group function\n")
        for name, inst in sorted(taken.items(), key=lambda item: item[1].getName()):
            group = SPARE.match(inst.getName()).group(1)
            stream.write(f"{inst.getName()} {inst.getMaster().getName()} {group} {functions[name]}\n")

    by_group = collections.Counter((SPARE.match(inst.getName()).group(1), inst.getMaster().getName())
                                   for inst in taken.values())
    print("assign: spares taken by group and type: " + ", ".join(f"{group} {master[7:]} {count}"
                                                                  for (group, master), count in sorted(by_group.items())))
    left = free_spares(block)
    groups = sorted({group for group, _ in by_group})
    for group in groups:
        counts = collections.Counter(inst.getMaster().getName() for master in left for inst in left[master]
                                     if inst.getName().startswith(f"spare_{group}_"))
        print(f"assign: free in {group} after the change: " + ", ".join(f"{master[7:]} {count}"
                                                                         for master, count in sorted(counts.items())))
    print(f"assign: {len(taken)} spares taken, {len(changed)} nets to route")

    odb.write_db(block.getDataBase(), os.path.join(args.out, "edited.odb"))
    tcl(design, f"write_def {os.path.join(args.out, 'edited.def')}")


main()
