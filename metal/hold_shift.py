import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
RELEASES = ("1.2", "1.3")
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


class Failure(Exception):
    pass


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Failure(f"cannot read {path}")
    return path


def liberty(corner, copies, macros):
    """the files that sign-off's slack check reads at a corner"""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    files = [readable(os.path.join(platform, f"sg13g2_stdcell_{corner}.lib"))]
    # the macros' views have their own temperatures, so the corner is found by its first word
    kind = corner.split("_")[0]
    for macro in macros:
        found = []
        for folder in (platform, kit):
            if os.path.isdir(folder):
                found = sorted(name for name in os.listdir(folder)
                               if re.fullmatch(rf"{re.escape(macro)}_{kind}_\w+\.lib", name))
            if found:
                break
        if len(found) != 1:
            raise Failure(f"no single {kind} Liberty file of {macro} in {platform} or {kit}: {found}")
        path = os.path.join(folder, found[0])
        # sign-off reads its own copy of a platform file where it made one
        copy = copies + path
        files.append(readable(copy if os.path.isfile(copy) else path))
    return files


def spef_caps(path, wanted=None):
    """total capacitance of every net in fF, and for the wanted nets each neighbour's coupling"""
    names = {}
    totals = {}
    nodes = {}
    scale = None
    current = None
    section = None
    with open(readable(path)) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                totals[name] = float(words[2])
                current = (name, words[1]) if wanted is not None and name in wanted else None
                if current:
                    nodes[name] = {}
                section = None
            elif current is None and section is None and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif current:
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*"):
                    section = None
                    if line.startswith("*END"):
                        current = None
                elif section == "cap":
                    words = line.split()
                    if len(words) == 4:
                        other = words[2] if words[1].split(":")[0] == current[1] else words[1]
                        nodes[current[0]][other] = nodes[current[0]].get(other, 0.0) + float(words[3])
    if scale is None or not totals:
        raise Failure(f"{path}: no *C_UNIT line or no net")

    # a coupling node is a node of another net or the pin of a cell on it
    def neighbour(node):
        key, _, rest = node.partition(":")
        name = names.get(key, key).replace("\\", "")
        return name if name in totals else f"{name}/{rest}"

    coupling = {}
    for net, found in nodes.items():
        coupling[net] = {}
        for node, value in found.items():
            other = neighbour(node)
            coupling[net][other] = coupling[net].get(other, 0.0) + value * scale
    return {name: value * scale for name, value in totals.items()}, coupling


def run_sessions(jobs, sessions):
    pending = list(sessions)
    running = []
    while pending or running:
        while pending and len(running) < jobs:
            session = pending.pop(0)
            log = open(session["log"], "w")
            process = subprocess.Popen(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                        os.path.join(HERE, "hold_shift.tcl")], stdout=log, stderr=subprocess.STDOUT,
                                       env={**os.environ, **session["env"]})
            running.append((process, log, session))
            print(f"hold shift: started release {session['release']}, {session['mode']} at {session['corner']}",
                  flush=True)
        time.sleep(5)
        for item in list(running):
            process, log, session = item
            if process.poll() is None:
                continue
            log.close()
            running.remove(item)
            if process.returncode != 0:
                for other, other_log, _ in running:
                    other.kill()
                    other.wait()
                    other_log.close()
                raise Failure(f"timing of release {session['release']}, {session['mode']} at {session['corner']}"
                              f" exited {process.returncode}, see {session['log']}")


def read_view(path):
    view = {"ends": {}, "pins": {"capture": [], "launch": []}}
    with open(readable(path)) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1].split("\t")[0] != "end":
        raise Failure(f"{path} ends early")
    for line in lines:
        words = line.split("\t")
        if words[0] == "view" and len(words) == 4:
            view["worst"] = float(words[3])
        elif words[0] == "min" and len(words) == 9:
            role, pin, slack, start, clock_pin, leaf, capture, launch = words[1:]
            view["ends"][(role, pin)] = {"slack": float(slack), "start": start, "leaf": leaf,
                                         "capture": capture, "launch": launch}
        elif words[0] == "traced" and len(words) == 4:
            view["traced"] = {"pin": words[1], "slack": float(words[2]), "start": words[3]}
        elif words[0] == "pin" and len(words) == 4:
            view["pins"][words[1]].append((words[2], words[3]))
        elif words[0] == "end" and len(words) == 2:
            if int(words[1]) != len(view["ends"]):
                raise Failure(f"{path}: {len(view['ends'])} endpoints read, {words[1]} written")
        else:
            raise Failure(f"{path}: cannot read {line[:120]!r}")
    for key in ("worst", "traced"):
        if key not in view:
            raise Failure(f"{path}: no {key} line")
    return view


POINT = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
TERM = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time)$")
EDGE = re.compile(r"^\s*(-?[\d.]+\s+){2}clock (\S+ \((rise|fall) edge\)|source latency)$")


def read_report(path):
    """the points of the capture clock path and the terms after it"""
    with open(readable(path)) as stream:
        lines = stream.read().splitlines()
    marks = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    slack = [line for line in lines if line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)")]
    if len(marks) != 2 or len(slack) != 1:
        raise Failure(f"{path}: not one hold path report")
    points = []
    terms = {}
    for line in lines[marks[0] + 1:]:
        if line.strip().endswith("data required time"):
            break
        found = POINT.match(line)
        if found:
            fanout, cap, slew, delay, arrival, _, pin, cell = found.groups()
            points.append({"pin": pin, "cell": cell, "fanout": fanout, "cap": cap and float(cap),
                           "slew": float(slew), "delay": float(delay), "arrival": float(arrival)})
            continue
        found = TERM.match(line)
        if found:
            terms[found.group(3)] = float(found.group(1))
        elif line.strip() and not EDGE.match(line):
            raise Failure(f"{path}: cannot read {line.strip()!r}")
    if not points or len(terms) != 3:
        raise Failure(f"{path}: no capture clock path")
    return points, terms, float(slack[0].split()[0])


def trace_table(out, views, reports, nets, caps, coupling, changed):
    old_points, old_terms, old_slack = reports["1.2"]
    new_points, new_terms, new_slack = reports["1.3"]
    if [point["pin"] for point in old_points] != [point["pin"] for point in new_points]:
        raise Failure("the capture clock path is not the same pins in both releases")
    out.append(f"{'pin':58} {'cell':20} {'1.2 (ns)':>9} {'1.3 (ns)':>9} {'moved (ps)':>10}  load 1.2 / 1.3 (pF)")
    for old, new in zip(old_points, new_points):
        load = f"{old['cap']:.4f} / {new['cap']:.4f}" if old["cap"] is not None else ""
        out.append(f"{old['pin']:58} {old['cell']:20} {old['arrival']:9.4f} {new['arrival']:9.4f}"
                   f" {1e3 * (new['arrival'] - old['arrival']):10.1f}  {load}")
    for name in ("clock uncertainty", "clock reconvergence pessimism", "library hold time"):
        out.append(f"{name:79} {old_terms[name]:9.4f} {new_terms[name]:9.4f}"
                   f" {1e3 * (new_terms[name] - old_terms[name]):10.1f}")
    out.append(f"{'slack':79} {old_slack:9.4f} {new_slack:9.4f} {1e3 * (new_slack - old_slack):10.1f}")
    out.append("")
    out.append("Nets of the capture clock path whose capacitance moved (sign-off's SPEF, scaled by its C_UNIT):")
    describe(out, nets, caps, coupling, changed)


def describe(out, nets, caps, coupling, changed, most=None):
    moved = False
    for net in nets:
        before = caps["1.2"].get(net)
        after = caps["1.3"].get(net)
        if before is None or after is None:
            out.append(f"  {net}: {before} fF in 1.2, {after} fF in 1.3")
            continue
        if abs(after - before) < 0.1:
            continue
        moved = True
        tag = ", a net of the change" if net in changed else ""
        out.append(f"  {net}{tag}: {before:.2f} fF in 1.2, {after:.2f} fF in 1.3 ({after - before:+.2f} fF)")
        was = coupling["1.2"].get(net, {})
        now = coupling["1.3"].get(net, {})
        steps = sorted(((now.get(other, 0.0) - was.get(other, 0.0), other) for other in set(was) | set(now)),
                       key=lambda step: -abs(step[0]))
        for step, other in [step for step in steps if abs(step[0]) >= 0.05][:most]:
            role = "net of the change" if other in changed else "other net" if other in caps["1.3"] else "cell pin"
            out.append(f"    coupling to {other} ({role}): {was.get(other, 0.0):.2f} -> {now.get(other, 0.0):.2f} fF")
    if not moved:
        out.append("  none")


def marked(nets, changed):
    if nets == "-":
        return "-"
    return ",".join(f"{net} (change)" if net in changed else net for net in nets.split(","))


def cause(item, changed):
    """where the change reaches an endpoint's paths"""
    capture = [] if item["capture"] == "-" else item["capture"].split(",")
    launch = [] if item["launch"] == "-" else item["launch"].split(",")
    if any(net in changed for net in capture):
        return "leaf of the change"
    if capture:
        return "clock coupling"
    if launch:
        return "data path"
    return "not found"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spare-database", required=True, help="release 1.2's final database")
    parser.add_argument("--spare-signoff", required=True, help="release 1.2's sign-off folder")
    parser.add_argument("--metal-database", required=True, help="release 1.3's final database")
    parser.add_argument("--metal-signoff", required=True, help="release 1.3's sign-off folder")
    parser.add_argument("--changed", required=True, help="nets that the change routed")
    parser.add_argument("--endpoint", required=True, help="hold endpoint whose clock path is traced")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "mtf_metal.toml"))
    parser.add_argument("--trace-corner", default="slow", choices=sorted(CORNERS))
    parser.add_argument("--list-corner", default="fast", choices=sorted(CORNERS))
    parser.add_argument("--margin", type=float, default=0.002, help="loss of hold slack listed (ns)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs = {"1.2": (args.spare_database, args.spare_signoff), "1.3": (args.metal_database, args.metal_signoff)}
    with open(readable(args.config), "rb") as stream:
        macros = [macro["name"] for macro in tomllib.load(stream).get("macro", [])]
    with open(readable(args.changed)) as stream:
        changed = {line.strip().replace("\\", "") for line in stream if line.strip()}
    corners = sorted({CORNERS[args.trace_corner], CORNERS[args.list_corner]})
    os.makedirs(args.out, exist_ok=True)

    # nets whose parasitics moved, corner by corner
    caps = {}
    moved = {}
    for corner in corners:
        for release, (database, signoff) in inputs.items():
            readable(database)
            caps[release, corner] = spef_caps(os.path.join(signoff, "parasitics", f"{corner}.spef"))[0]
        before, after = caps["1.2", corner], caps["1.3", corner]
        moved[corner] = sorted(name for name in after if name not in changed
                               and abs(after[name] - before.get(name, 0.0)) >= 0.1)
        with open(os.path.join(args.out, f"nets_{corner}.txt"), "w") as stream:
            stream.write("".join(f"{name}\n" for name in sorted(set(moved[corner]) | changed)))

    sessions = []
    for corner in corners:
        for release, (database, signoff) in inputs.items():
            files = liberty(corner, os.path.join(signoff, "liberty"), macros)
            for mode in MODES:
                stem = os.path.join(args.out, f"{release}_{mode}_{corner}")
                sessions.append({"release": release, "mode": mode, "corner": corner, "log": stem + ".log",
                                 "env": {"HOLD_DATABASE": os.path.abspath(database),
                                         "HOLD_SPEF": os.path.abspath(os.path.join(signoff, "parasitics",
                                                                                   f"{corner}.spef")),
                                         "HOLD_LIBERTY": " ".join(os.path.abspath(path) for path in files),
                                         "HOLD_SDC": readable(os.path.join(ROOT, "constraints", f"{mode}.sdc")),
                                         "HOLD_MODE": mode, "HOLD_CORNER": corner, "HOLD_ROOT": ROOT,
                                         "HOLD_ENDPOINT": args.endpoint, "HOLD_OUT": os.path.abspath(stem + ".tsv"),
                                         "HOLD_NETS": os.path.abspath(os.path.join(args.out, f"nets_{corner}.txt"))}})
    for session in sessions:
        for name in ("tsv", "rpt"):
            path = os.path.splitext(session["env"]["HOLD_OUT"])[0] + "." + name
            if os.path.exists(path):
                os.remove(path)
    run_sessions(args.jobs, sessions)
    views = {(release, mode, corner): read_view(os.path.join(args.out, f"{release}_{mode}_{corner}.tsv"))
             for release in RELEASES for mode in MODES for corner in corners}

    # the worst slack of every view must be sign-off's own
    figures = {}
    for release, (_, signoff) in inputs.items():
        with open(readable(os.path.join(signoff, "report.json"))) as stream:
            figures[release] = json.load(stream)["figures"]
    out = ["Hold of release 1.3 against release 1.2, on each release's sign-off parasitics", ""]
    out.append(f"{'mode':6} {'corner':16} {'worst 1.2 (ns)':>15} {'worst 1.3 (ns)':>15}   sign-off's figures")
    for corner in corners:
        for mode in MODES:
            key = f"hold_slack_{mode}_{corner}_ns"
            worst = {release: views[release, mode, corner]["worst"] for release in RELEASES}
            for release in RELEASES:
                if abs(worst[release] - figures[release][key]) > 2e-6:
                    raise Failure(f"release {release}, {mode} at {corner}: worst hold {worst[release]:.6f} ns,"
                                  f" sign-off's {key} {figures[release][key]:.6f} ns")
            out.append(f"{mode:6} {corner:16} {worst['1.2']:15.6f} {worst['1.3']:15.6f}"
                       f"   {figures['1.2'][key]:.6f} {figures['1.3'][key]:.6f}")
    out.append("")

    # the traced endpoint, stage by stage
    corner = CORNERS[args.trace_corner]
    for mode in MODES:
        reports = {release: read_report(os.path.join(args.out, f"{release}_{mode}_{corner}.rpt"))
                   for release in RELEASES}
        nets = []
        for _, net in views["1.3", mode, corner]["pins"]["capture"]:
            if net != "-" and net not in nets:
                nets.append(net)
        coupling = {release: spef_caps(os.path.join(inputs[release][1], "parasitics", f"{corner}.spef"),
                                       set(nets))[1] for release in RELEASES}
        traced = views["1.3", mode, corner]["traced"]
        out.append(f"Capture clock path of {args.endpoint}, {mode} at {corner} (from {traced['start']}):")
        trace_table(out, views, reports, nets, {release: caps[release, corner] for release in RELEASES},
                    coupling, changed)
        out.append("")

    # endpoints that lost more than the margin
    corner = CORNERS[args.list_corner]
    out.append(f"Endpoints at {corner} whose hold slack fell by more than {1e3 * args.margin:.0f} ps.")
    out.append("Cause: 'leaf of the change' where the capture clock path crosses a net of the change, 'clock coupling'"
               " where it crosses only nets whose capacitance moved, 'data path' where only the launch clock or data"
               " path does. Leaf: the net at the capture clock pin. Clock path and data path: the nets of the change"
               " (marked) and the nets whose capacitance moved by 0.1 fF or more that each path crosses.")
    for mode in MODES:
        old = views["1.2", mode, corner]["ends"]
        new = views["1.3", mode, corner]["ends"]
        rows = sorted((key for key in old if key in new and new[key]["slack"] - old[key]["slack"] < -args.margin),
                      key=lambda key: new[key]["slack"] - old[key]["slack"])
        out.append(f"{mode}: {len(rows)} of {len(old)} endpoints of 1.2; {len(set(new) - set(old))} endpoints new in 1.3,"
                   f" {len(set(old) - set(new))} gone")
        counts = {}
        for key in rows:
            counts[cause(new[key], changed)] = counts.get(cause(new[key], changed), 0) + 1
        out.append("  by cause: " + (", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"))
        if rows:
            out.append(f"  {'check':11} {'endpoint':58} {'1.2 (ns)':>9} {'1.3 (ns)':>9} {'ps':>6}  {'cause':18}"
                       " leaf; clock path; data path")
        for key in rows:
            role, pin = key
            item = new[key]
            out.append(f"  {role:11} {pin:58} {old[key]['slack']:9.4f} {item['slack']:9.4f}"
                       f" {1e3 * (item['slack'] - old[key]['slack']):6.1f}  {cause(item, changed):18}"
                       f" {item['leaf']}; {marked(item['capture'], changed)}; {marked(item['launch'], changed)}")
    # what moved on the listed paths, apart from the change's own nets
    listed = []
    for mode in MODES:
        old = views["1.2", mode, corner]["ends"]
        new = views["1.3", mode, corner]["ends"]
        for key in new:
            if key in old and new[key]["slack"] - old[key]["slack"] < -args.margin:
                for column in ("capture", "launch"):
                    for net in new[key][column].split(","):
                        if net != "-" and net not in changed and net not in listed:
                            listed.append(net)
    out.append("")
    out.append(f"Nets on those paths whose capacitance moved at {corner}, apart from the nets of the change,"
               " with the three largest moves of coupling:")
    coupling = {release: spef_caps(os.path.join(inputs[release][1], "parasitics", f"{corner}.spef"),
                                   set(listed))[1] for release in RELEASES}
    describe(out, sorted(listed), {release: caps[release, corner] for release in RELEASES}, coupling, changed, 3)

    text = "\n".join(out) + "\n"
    with open(os.path.join(args.out, "hold_shift.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")


try:
    main()
except (Failure, OSError, KeyError, ValueError) as error:
    sys.exit(f"hold shift: {error}")
