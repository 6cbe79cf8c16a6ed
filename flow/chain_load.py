"""Cores asked for by the release chain, hour by hour, from its summary and parts tables.

The share of an hour is the sum over the parts of (threads x minutes run in that
hour), over (cores x 60). It counts the threads that each part asks for, not the
load that it puts on the machine. Spans in which fewer cores than the machine's
were asked for are listed as idle.

    python3 flow/chain_load.py build/logs/releases [--cores 15] [--scale 60]
"""

import argparse
import datetime
import os
import sys


def read_parts(folder):
    threads = {}
    with open(os.path.join(folder, "parts.txt")) as stream:
        header = stream.readline().split()
        if header[:3] != ["part", "kind", "threads"]:
            raise SystemExit(f"chain_load: unexpected header in parts.txt: {header}")
        for line in stream:
            words = line.split()
            if len(words) != 4 or not words[2].isdigit():
                raise SystemExit(f"chain_load: cannot read {line.strip()!r} in parts.txt")
            threads[words[0]] = int(words[2])
    return threads


def read_summary(folder):
    runs = []
    with open(os.path.join(folder, "summary.txt")) as stream:
        header = stream.readline().split()
        if header != ["part", "start", "end", "minutes", "status"]:
            raise SystemExit(f"chain_load: unexpected header in summary.txt: {header}")
        for line in stream:
            words = line.split()
            if len(words) >= 4 and words[1] == "-":
                continue
            if len(words) < 7:
                raise SystemExit(f"chain_load: cannot read {line.strip()!r} in summary.txt")
            start = datetime.datetime.fromisoformat(f"{words[1]} {words[2]}")
            end = datetime.datetime.fromisoformat(f"{words[3]} {words[4]}")
            runs.append([words[0], start, end])
    if not runs:
        raise SystemExit("chain_load: no part ran")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder")
    parser.add_argument("--cores", type=int, default=os.cpu_count())
    parser.add_argument("--scale", type=float, default=1.0,
                        help="times stretched by this factor, for a dry run whose parts slept a second a minute")
    args = parser.parse_args()
    threads = read_parts(args.folder)
    runs = read_summary(args.folder)
    origin = min(run[1] for run in runs)
    for run in runs:
        run[1] = origin + (run[1] - origin) * args.scale
        run[2] = origin + (run[2] - origin) * args.scale
    for name, _, _ in runs:
        if name not in threads:
            raise SystemExit(f"chain_load: {name} is not in parts.txt")

    first = min(start for _, start, _ in runs)
    last = max(end for _, _, end in runs)
    total_s = int((last - first).total_seconds())

    # threads asked for, second by second
    asked = [0] * (total_s + 1)
    for name, start, end in runs:
        for second in range(int((start - first).total_seconds()), int((end - first).total_seconds())):
            asked[second] += threads[name]

    print(f"chain from {first} to {last} UTC, {total_s / 60:.1f} min, {args.cores} cores")
    print(f"{'hour':>5} {'from':>8} {'to':>8} {'busy %':>7}  parts running")
    for hour in range(0, total_s, 3600):
        span = asked[hour:min(hour + 3600, total_s)]
        share = 100.0 * sum(min(a, args.cores) for a in span) / (args.cores * len(span))
        begin = first + datetime.timedelta(seconds=hour)
        end = first + datetime.timedelta(seconds=hour + len(span))
        names = [name for name, start, stop in runs if start < end and stop > begin]
        print(f"{hour // 3600 + 1:>5} {begin:%H:%M} {end:%H:%M}   {share:6.1f}  {', '.join(names)}")
    overall = 100.0 * sum(min(a, args.cores) for a in asked[:total_s]) / (args.cores * total_s)
    print(f"whole chain: {overall:.1f} % of the core-hours asked for")

    print("idle spans of 5 min or more (cores not asked for)")
    start = 0
    for second in range(1, total_s + 1):
        if second == total_s or asked[second] != asked[start]:
            length = second - start
            if length >= 300 and asked[start] < args.cores:
                begin = first + datetime.timedelta(seconds=start)
                running = [name for name, s, e in runs if s <= begin < e]
                print(f"  {begin:%H:%M}  {length / 60:6.1f} min  {args.cores - asked[start]:2d} idle  "
                      f"({', '.join(running) or 'nothing running'})")
            start = second


if __name__ == "__main__":
    sys.exit(main())
