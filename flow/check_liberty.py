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
# arc cannot hold, so they are reported, not compared.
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
                timings = [timing for timing in child["groups"] if timing["kind"] == "timing"]
                arcs = [(timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"))
                        for timing in timings]
                # delay tables of each clock-to-output arc
                edges = [{table["kind"]: [float(value) for value in table["attributes"]["values"][0].split(",")]
                          for table in timing["groups"] if table["kind"] in ("cell_rise", "cell_fall")}
                         for timing in timings if timing["attributes"].get("timing_type") == "rising_edge"]
                pins[child["name"]] = {"direction": child["attributes"].get("direction"),
                                       "capacitance": float(child["attributes"].get("capacitance", "0")),
                                       "arcs": arcs, "edges": edges}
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
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC that the models were written from")
    parser.add_argument("--corner", action="append", required=True, metavar="CORNER=LIBERTY,EARLY_LIBERTY,SPEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions at a time")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.database, args.sdc]:
            if not Path(path).is_file():
                raise Failure(f"missing {path}")

        jobs = []
        corners = {}
        for item in args.corner:
            corner, files = item.split("=", 1)
            liberty, early, spef = files.split(",")
            for path in (liberty, early, spef):
                if not Path(path).is_file():
                    raise Failure(f"missing {path}")
            library, cell, pins = model_pins(read_liberty(liberty))
            corners[corner] = (library, cell, pins, model_pins(read_liberty(early)))
            wrapper(cell, pins, work / f"wrapper_{corner}.v")
            common = {"CORNER": corner, "CLOCK_PORTS": " ".join(CLOCK_PORTS)}
            (work / f"latency_{corner}.txt").unlink(missing_ok=True)
            jobs.append((corner, "flat", {**common, "DATABASE": args.database, "SPEF": spef, "SDC": args.sdc,
                                          "SLACKS": str(work / f"flat_{corner}.txt"),
                                          "LATENCY": str(work / f"latency_{corner}.txt")}))
            jobs.append((corner, "model", {**common, "MODEL": liberty, "EARLY_MODEL": early,
                                           "WRAPPER": str(work / f"wrapper_{corner}.v"),
                                           "SDC": args.sdc, "SLACKS": str(work / f"model_{corner}.txt")}))
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            tools = {"flat": ["openroad", "-threads", "1"], "model": ["sta"]}
            running = [pool.submit(run, tools[kind] + ["-no_init", "-no_splash", "-exit", str(FLOW / "check_liberty.tcl")],
                                   environment, work / f"{kind}_{corner}.log")
                       for corner, kind, environment in jobs]
            for future in running:
                future.result()
        results = {corner: (read_slacks(work / f"flat_{corner}.txt"), read_slacks(work / f"model_{corner}.txt"))
                   for corner in corners}
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL check_liberty cannot run: {error}")
        sys.exit(2)

    for corner, (library, cell, pins, (early_library, early_cell, early_pins)) in corners.items():
        flat, model = results[corner]
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input" and name not in CLOCK_PORTS]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        setup = [name for name in inputs if any(kind == "setup_rising" for _, kind in pins[name]["arcs"])]
        hold = [name for name in inputs if any(kind == "hold_rising" for _, kind in pins[name]["arcs"])]
        driven = [name for name in outputs if pins[name]["edges"]]
        related = {related for pin in pins.values() for related, _ in pin["arcs"] if related}
        report(set(flat) - set(CLOCK_PORTS) == set(pins) - set(CLOCK_PORTS), f"{corner}: model pins are the database's ports",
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

        # the early library: the same cell and arcs, no clock-to-output delay later than the late one
        unlike = sorted(name for name in set(pins) | set(early_pins)
                        if name not in pins or name not in early_pins or pins[name]["arcs"] != early_pins[name]["arcs"])
        later = [name for name in driven if name in early_pins and any(
            early > late for table in ("cell_rise", "cell_fall") for late_arc, early_arc in
            zip(pins[name]["edges"], early_pins[name]["edges"])
            for late, early in zip(late_arc.get(table, []), early_arc.get(table, [])))]
        report(early_cell == cell and driven and not unlike and not later,
               f"{corner}: the early library has the model's pins and arcs, each clock-to-output delay no later",
               f"{early_library}, cell {early_cell}, {len(driven)} outputs" +
               (f"; pins or arcs unlike the model's: {listed(unlike)}" if unlike else "") +
               (f"; early later than late: {listed(later)}" if later else ""))

        compared_checks = [("inputs", "setup", inputs, TOLERANCE_NS), ("inputs", "hold", inputs, TOLERANCE_NS),
                           ("outputs", "setup", outputs, OUTPUT_TOLERANCE_NS),
                           ("outputs", "hold", outputs, OUTPUT_TOLERANCE_NS)]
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

        # the model's constraints fold generated clocks onto clk
        latency = work / f"latency_{corner}.txt"
        for line in latency.read_text().splitlines() if latency.is_file() else []:
            clock, count, late, early = line.split()
            print(f"NOTE {corner}: the {count} registers of {clock} get its latency from the folded clock within "
                  f"{float(late) * 1000:.1f} ps late and {float(early) * 1000:.1f} ps early")
        for name in ASYNCHRONOUS:
            if name in flat and name in model:
                print(f"NOTE {corner}: {name} setup slack flat {flat[name]['setup']} ns, model {model[name]['setup']} ns")

    print(f"check_liberty: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
