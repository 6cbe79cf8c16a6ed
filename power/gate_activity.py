#!/usr/bin/env python3
"""Rising edges of every clock pin in a bench trace, per core clock edge."""
import argparse
import sys
from collections import Counter
from pathlib import Path

SCOPE = "power_trace/tb/dut"
PINS = {"CLK", "GCLK"}


def scan(vcd):
    scopes = []
    codes = {}
    value = {}
    rises = Counter()
    with open(vcd, "rb") as stream:
        for raw in stream:
            words = raw.split()
            if not words:
                continue
            head = words[0]
            if head == b"$scope":
                scopes.append(words[2].decode())
            elif head == b"$upscope":
                scopes.pop()
            elif head == b"$var" and words[2] == b"1":
                path = "/".join(scopes)
                name = words[4].decode()
                if path == SCOPE and name == "clk":
                    codes.setdefault(words[3], []).append(("", "clk"))
                elif path.startswith(SCOPE + "/") and name in PINS:
                    codes.setdefault(words[3], []).append((path[len(SCOPE) + 1:], name))
            elif head == b"$enddefinitions":
                break
        for raw in stream:
            first = raw[:1]
            if first in b"01" and len(raw) > 1:
                code = raw[1:].rstrip()
                if code in codes:
                    level = first == b"1"
                    if level and value.get(code) is False:
                        for key in codes[code]:
                            rises[key] += 1
                    value[code] = level
    return codes, rises


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    codes, rises = scan(args.vcd)
    core = rises[("", "clk")]
    if core == 0:
        print(f"gate activity: no rising edge of {SCOPE}/clk in {args.vcd}")
        return 1
    pins = sorted(key for keys in codes.values() for key in keys if key[0])
    if not pins:
        print(f"gate activity: no CLK or GCLK pin under {SCOPE} in {args.vcd}")
        return 1
    with open(args.out, "w") as out:
        out.write(f"# rising edges per rising edge of clk ({core} in {args.vcd.name})\n")
        for instance, pin in pins:
            out.write(f"{instance} {pin} {rises[(instance, pin)] / core:.6f}\n")
    print(f"gate activity: {len(pins)} clock pins, {core} core edges, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
