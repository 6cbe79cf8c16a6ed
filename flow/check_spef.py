import argparse
import sys
from pathlib import Path

from check_liberty import Failure, listed

# Both sides come from one extraction of one database, so they should agree
# to the last digit. The tolerances only absorb a change in the writer's
# rounding.
TOTAL_TOLERANCE = 0.01
NET_TOLERANCE = 0.01
NET_FLOOR_FF = 0.05
NET_FLOOR_OHM = 0.5
SAMPLE = 500

UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}

failures = []


def report(ok, rule, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {rule}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(rule)


# total capacitance (fF) and resistance (ohm) of every net
def read_spef(path):
    names, nets = {}, {}
    scale = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise Failure(f"{path}: cannot read '{line.strip()}'")
                scale[key] = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                name = names.get(words[1], words[1])
                if "*C_UNIT" not in scale or "*R_UNIT" not in scale:
                    raise Failure(f"{path} has no units ahead of its nets")
                net = nets.setdefault(name, {"capacitance": 0.0, "resistance": 0.0})
                net["capacitance"] += float(words[2]) * scale["*C_UNIT"]
                section = None
            elif key in ("*CONN", "*CAP"):
                section = None
            elif key == "*RES":
                section = "resistance"
            elif key == "*END":
                section, net = None, None
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "resistance" and net is not None:
                net["resistance"] += float(words[3]) * scale["*R_UNIT"]
    if not nets:
        raise Failure(f"{path} holds no net")
    return nets


def near(value, reference, tolerance, floor):
    return abs(value - reference) <= max(tolerance * abs(reference), floor)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="CORNER=VIEW,SIGNOFF")
    args = parser.parse_args()

    try:
        corners = []
        for item in args.corner:
            corner, files = item.split("=", 1)
            view, signoff = files.split(",")
            for path in (view, signoff):
                if not Path(path).is_file():
                    raise Failure(f"missing {path}")
            corners.append((corner, read_spef(view), read_spef(signoff)))
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"FAIL check_spef cannot run: {error}")
        sys.exit(2)

    for corner, view, signoff in corners:
        missing, extra = sorted(set(signoff) - set(view)), sorted(set(view) - set(signoff))
        report(not missing and not extra, f"{corner}: the view holds sign-off's nets",
               f"{len(view)} nets in the view, {len(signoff)} in sign-off's file" +
               (f"; missing: {listed(missing)}" if missing else "") + (f"; extra: {listed(extra)}" if extra else ""))

        for quantity, unit, scale in (("capacitance", "pF", 1e-3), ("resistance", "kohm", 1e-3)):
            total = sum(net[quantity] for net in view.values())
            reference = sum(net[quantity] for net in signoff.values())
            report(near(total, reference, TOTAL_TOLERANCE, 0.0),
                   f"{corner}: total {quantity} within {TOTAL_TOLERANCE:.0%} of sign-off's",
                   f"{total * scale:.4f} against {reference * scale:.4f} {unit} "
                   f"({(total / reference - 1) * 100 if reference else 0.0:+.3f}%)")

        # an even spread of nets over the sorted names
        common = sorted(set(view) & set(signoff))
        step = max(1, len(common) // SAMPLE)
        sample = common[::step]
        for quantity, unit, floor in (("capacitance", "fF", NET_FLOOR_FF), ("resistance", "ohm", NET_FLOOR_OHM)):
            off = [f"{name} {view[name][quantity]:.3f} against {signoff[name][quantity]:.3f} {unit}" for name in sample
                   if not near(view[name][quantity], signoff[name][quantity], NET_TOLERANCE, floor)]
            worst = max((abs(view[name][quantity] - signoff[name][quantity]) for name in sample), default=0.0)
            report(sample and not off,
                   f"{corner}: {quantity} of sampled nets within {NET_TOLERANCE:.0%} or {floor} {unit} of sign-off's",
                   f"{len(sample)} nets, largest difference {worst:.3f} {unit}" + (f"; off: {listed(off, 3)}" if off else ""))

    print(f"check_spef: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
