import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_liberty import Failure, listed, read_slacks, run

FLOW = Path(__file__).resolve().parent

# The resolved file may not be more optimistic than this, in ns. It is more
# pessimistic where sign-off credits the common clock path between a register
# and the reference register, which a delay from the port cannot.
OPTIMISM_NS = 0.005

# setup is judged at the slow corner, hold at the fast one
CHECKS = (("setup", "slow"), ("hold", "fast"))

failures = []


def report(ok, rule, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {rule}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True, metavar="PATTERN", help="SPEF path with {corner}")
    parser.add_argument("--mode", action="append", required=True, metavar="SOURCE=RESOLVED")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions at a time")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    jobs = []
    modes = []
    try:
        for item in args.mode:
            source, resolved = item.split("=", 1)
            mode = Path(source).stem
            modes.append(mode)
            for _, corner in CHECKS:
                spef = args.spef.format(corner=corner)
                for path in (args.database, spef, source, resolved):
                    if not Path(path).is_file():
                        raise Failure(f"missing {path}")
                for kind, sdc in (("source", source), ("resolved", resolved)):
                    jobs.append(({"DATABASE": args.database, "CORNER": corner, "SPEF": spef, "SDC": sdc,
                                  "SLACKS": str(work / f"{mode}_{corner}_{kind}.txt")},
                                 work / f"{mode}_{corner}_{kind}.log"))
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            running = [pool.submit(run, ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit",
                                         str(FLOW / "check_sdc.tcl")], environment, log)
                       for environment, log in jobs]
            for future in running:
                future.result()
        slacks = {path.stem: read_slacks(path) for path in work.glob("*_*_*.txt")}
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL check_sdc cannot run: {error}")
        sys.exit(2)

    for mode in modes:
        for check, corner in CHECKS:
            source = slacks[f"{mode}_{corner}_source"]
            resolved = slacks[f"{mode}_{corner}_resolved"]
            optimistic, one_sided, differences = [], [], {}
            for name in sorted(set(source) | set(resolved)):
                before = source.get(name, {}).get(check)
                after = resolved.get(name, {}).get(check)
                if before is None and after is None:
                    continue
                if before is None or after is None:
                    one_sided.append(name)
                    continue
                differences[name] = after - before
                if after - before > OPTIMISM_NS:
                    optimistic.append(f"{name} {1000 * (after - before):+.1f} ps")
            pessimistic = min(differences.values(), default=0.0)
            worst_before = min((source[name][check] for name in differences), default=None)
            worst_after = min((resolved[name][check] for name in differences), default=None)
            report(differences and not optimistic and not one_sided,
                   f"{mode}: {check} at the {corner} corner no more than {OPTIMISM_NS * 1000:.0f} ps looser than the source SDC",
                   f"{len(differences)} ports, down to {1000 * pessimistic:+.1f} ps, worst port slack {worst_before} ns "
                   f"from the source and {worst_after} ns resolved" +
                   (f"; looser: {listed(optimistic)}" if optimistic else "") +
                   (f"; timed by one file only: {listed(one_sided)}" if one_sided else ""))

    print(f"check_sdc: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
