import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FLOW = Path(__file__).resolve().parent

# Largest difference in port slack between the model in a wrapper and flat
# timing of the final netlist, in ns. The model keeps the block's own delays.
# An output's delay is also read between the table's load points (1 and
# 23.4 fF) at 20 fF, which moved it by up to 13 ps on the placed database.
TOLERANCE_NS = 0.010
OUTPUT_TOLERANCE_NS = 0.020
CLOCK_PORTS = ("clk", "scan_clk")

# The resets are bounded from the port without clock latency, which a clocked
# arc cannot hold, and the model has one clock-to-output delay, the late one,
# which it also uses for hold. Both are reported, not compared.
ASYNCHRONOUS = ("rst_n", "ctl_rst_n")
TIMEOUT_S = 3600

failures = []


class Failure(Exception):
    pass


def report(ok, rule, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {rule}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(rule)


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# Liberty: the groups and attributes of one cell, enough to list its pins and arcs
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path} ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}' and found '{token}' at token {position}")
        return token

    while position < len(tokens):
        token = take()
        if token == "}":
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            continue
        name = token
        following = take()
        if following == ":":
            value = take()
            # OpenSTA leaves the semicolon off some simple attributes
            if position < len(tokens) and tokens[position] == ";":
                take()
            stack[-1]["attributes"][name] = value.strip('"')
        elif following == "(":
            values = []
            while (token := take()) != ")":
                if token != ",":
                    values.append(token.strip('"'))
            after = take()
            if after == "{":
                group = {"kind": name, "name": values[0] if values else "", "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            elif after == ";":
                stack[-1]["attributes"][name] = values
            else:
                raise Failure(f"{path}: cannot read '{name}({', '.join(values)}) {after}'")
        else:
            raise Failure(f"{path}: cannot read '{name} {following}'")
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def model_pins(root):
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise Failure("the model holds no single library")
    cells = [group for group in libraries[0]["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Failure("the model holds no single cell")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["kind"] == "pin":
                arcs = [(timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"))
                        for timing in child["groups"] if timing["kind"] == "timing"]
                pins[child["name"]] = {"direction": child["attributes"].get("direction"),
                                       "capacitance": float(child["attributes"].get("capacitance", "0")),
                                       "arcs": arcs}
            elif child["kind"] == "bus":
                collect(child)

    collect(cells[0])
    return libraries[0]["name"], cells[0]["name"], pins


def wrapper(cell, pins, path):
    # one instance of the model, every port straight through
    buses = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, {"direction": pin["direction"], "bits": []})["bits"].append(bit)
    declarations, connections = [], []
    for base, bus in sorted(buses.items()):
        bits = [bit for bit in bus["bits"] if bit is not None]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {bus['direction']} {width}{base};")
        connections.append(f"    .{base}({base})")
    lines = [f"module mtf_trial ({', '.join(sorted(buses))});"] + declarations
    lines += [f"  {cell} u_block (", ",\n".join(connections), "  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def run(command, environment, log):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Failure(f"{' '.join(command)} ran over {TIMEOUT_S} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{' '.join(command)} ended with {result.returncode}, see {log}")


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output", "inout"):
            raise Failure(f"{path}: cannot read '{line}'")
        slacks[words[0]] = {"setup": None if words[2] == "none" else float(words[2]),
                            "hold": None if words[3] == "none" else float(words[3])}
    if not slacks:
        raise Failure(f"{path} lists no port")
    return slacks


def compare(flat, model, names, check):
    differences, one_sided = {}, []
    for name in names:
        flat_slack = flat.get(name, {}).get(check)
        model_slack = model.get(name, {}).get(check)
        if flat_slack is None and model_slack is None:
            continue
        if flat_slack is None or model_slack is None:
            one_sided.append(f"{name} ({'flat' if model_slack is None else 'model'} only)")
            continue
        differences[name] = model_slack - flat_slack
    return differences, one_sided


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC that the models were written from")
    parser.add_argument("--corner", action="append", required=True, metavar="CORNER=LIBERTY,SPEF")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.netlist, args.sdc]:
            if not Path(path).is_file():
                raise Failure(f"missing {path}")
        netlist_text = Path(args.netlist).read_text()
        macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, flags=re.M)))
        if not macros:
            raise Failure(f"{args.netlist} holds no SRAM macro")

        jobs = []
        corners = {}
        for item in args.corner:
            corner, files = item.split("=", 1)
            liberty, spef = files.split(",")
            for path in (liberty, spef):
                if not Path(path).is_file():
                    raise Failure(f"missing {path}")
            library, cell, pins = model_pins(read_liberty(liberty))
            corners[corner] = (library, cell, pins)
            wrapper(cell, pins, work / f"wrapper_{corner}.v")
            common = {"CORNER": corner, "CLOCK_PORTS": " ".join(CLOCK_PORTS)}
            jobs.append((corner, "flat", {**common, "NETLIST": args.netlist, "SPEF": spef, "MACROS": " ".join(macros),
                                          "SDC": args.sdc, "SLACKS": str(work / f"flat_{corner}.txt")}))
            jobs.append((corner, "model", {**common, "MODEL": liberty, "WRAPPER": str(work / f"wrapper_{corner}.v"),
                                           "SDC": args.sdc, "SLACKS": str(work / f"model_{corner}.txt")}))
        with ThreadPoolExecutor(max_workers=4) as pool:
            running = [pool.submit(run, ["sta", "-no_init", "-no_splash", "-exit", str(FLOW / "check_liberty.tcl")],
                                   environment, work / f"{kind}_{corner}.log")
                       for corner, kind, environment in jobs]
            for future in running:
                future.result()
        results = {corner: (read_slacks(work / f"flat_{corner}.txt"), read_slacks(work / f"model_{corner}.txt"))
                   for corner in corners}
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL check_liberty cannot run: {error}")
        sys.exit(2)

    for corner, (library, cell, pins) in corners.items():
        flat, model = results[corner]
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input" and name not in CLOCK_PORTS]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        setup = [name for name in inputs if any(kind == "setup_rising" for _, kind in pins[name]["arcs"])]
        hold = [name for name in inputs if any(kind == "hold_rising" for _, kind in pins[name]["arcs"])]
        driven = [name for name in outputs if any(kind == "rising_edge" for _, kind in pins[name]["arcs"])]
        related = {related for pin in pins.values() for related, _ in pin["arcs"] if related}
        report(set(flat) - set(CLOCK_PORTS) == set(pins) - set(CLOCK_PORTS), f"{corner}: model pins are the netlist's ports",
               f"{library}, cell {cell}, {len(pins)} pins, {len(setup)} inputs with setup, {len(hold)} with hold, "
               f"{len(driven)} outputs with a clock-to-output arc, arcs related to {listed(related)}")
        # an input that reaches no register, such as an unused write data bit, loads nothing
        timed = [name for name in inputs if flat.get(name, {}).get("setup") is not None
                 or flat.get(name, {}).get("hold") is not None]
        no_capacitance = [name for name in timed if pins[name]["capacitance"] <= 0]
        values = [pins[name]["capacitance"] * 1000 for name in timed]
        report(timed and not no_capacitance, f"{corner}: every timed input has a pin capacitance",
               f"{min(values, default=0):.1f} to {max(values, default=0):.1f} fF over {len(timed)} inputs" +
               (f"; none at {listed(no_capacitance)}" if no_capacitance else ""))

        compared_checks = [("inputs", "setup", inputs, TOLERANCE_NS), ("inputs", "hold", inputs, TOLERANCE_NS),
                           ("outputs", "setup", outputs, OUTPUT_TOLERANCE_NS)]
        for group, check, names, tolerance in compared_checks:
            names = [name for name in names if name not in ASYNCHRONOUS]
            differences, one_sided = compare(flat, model, names, check)
            far = [f"{name} {difference * 1000:+.1f} ps" for name, difference in differences.items()
                   if abs(difference) > tolerance]
            worst = max(differences.values(), key=abs, default=0.0)
            flat_worst = min((flat[name][check] for name in differences), default=None)
            model_worst = min((model[name][check] for name in differences), default=None)
            report(differences and not far and not one_sided,
                   f"{corner}: {check} slack of the {group} within {tolerance * 1000:.0f} ps of flat timing",
                   f"{len(differences)} ports, largest difference {worst * 1000:+.1f} ps, worst slack flat "
                   f"{flat_worst} ns, model {model_worst} ns" +
                   (f"; off: {listed(far)}" if far else "") + (f"; timed on one side only: {listed(one_sided)}" if one_sided else ""))

        differences, one_sided = compare(flat, model, outputs, "hold")
        worst = max(differences.values(), default=0.0)
        print(f"NOTE {corner}: output hold slack in the model exceeds flat timing by up to {worst * 1000:.1f} ps "
              f"({len(differences)} outputs), as the model has no early clock-to-output delay")
        for name in ASYNCHRONOUS:
            if name in flat and name in model:
                print(f"NOTE {corner}: {name} setup slack flat {flat[name]['setup']} ns, model {model[name]['setup']} ns")

    print(f"check_liberty: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
