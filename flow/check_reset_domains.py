#!/usr/bin/env python3
"""Check that every asynchronous reset pin of mtf changes only at a clock edge of its own domain."""

import argparse
import collections
import sys

import spares
from netlist import NetlistError, liberty_files, load

CLOCK = "clk"
CONTROL_ENABLE = "ctl_clken"
RESET_PORTS = {"core": "rst_n", "ctl": "ctl_rst_n"}


class Checker:
    def __init__(self, netlist, control_gate):
        self.netlist = netlist
        self.domains = {}
        self.synchronizers = {}

        gates = [name for name in netlist.instances
                 if netlist.cell(name).gate and name.startswith(control_gate)]
        if len(gates) != 1:
            raise NetlistError(f"{len(gates)} clock gates named {control_gate}*, expected one")
        self.control_gate = gates[0]
        cell = netlist.cell(self.control_gate)
        driver, inverted, _ = netlist.trace(netlist.net(self.control_gate, cell.gate["enable"]))
        if driver != ("port", CONTROL_ENABLE) or inverted:
            raise NetlistError(f"{self.control_gate} is enabled by {netlist.describe(driver)}, not by {CONTROL_ENABLE}")

    def domain(self, name):
        """(unit, falling edge) of a flop, or a reason why it has none."""
        if name in self.domains:
            return self.domains[name]
        netlist = self.netlist
        pin, falling = netlist.cell(name).clock()
        driver, inverted, gates = netlist.trace(netlist.net(name, pin), through_gates=True)
        if driver != ("port", CLOCK):
            result = (None, f"clock {pin} from {netlist.describe(driver)}")
        else:
            unit = "ctl" if self.control_gate in gates else "core"
            result = ((unit, falling ^ inverted), None)
        self.domains[name] = result
        return result

    def clearing(self, name):
        """Source of the first asynchronous pin of a flop that is not held inactive, else None."""
        netlist = self.netlist
        for pin, active in netlist.cell(name).asynchronous_pins():
            driver, inverted, _ = netlist.trace(netlist.net(name, pin))
            if driver is None or driver[0] != "constant" or driver[1] ^ inverted == active:
                return netlist.describe(driver)
        return None

    def data_source(self, name):
        driver, inverted, _ = self.netlist.trace(self.netlist.net(name, self.netlist.cell(name).data_pin()))
        return driver, inverted

    def synchronizer(self, second):
        """(problem, reset port, parity from port to Q) of a reset synchronizer's second stage."""
        if second not in self.synchronizers:
            self.synchronizers[second] = self.examine(second)
        return self.synchronizers[second]

    def examine(self, second):
        netlist = self.netlist
        source = self.clearing(second)
        if source:
            return f"which is cleared by {source}", None, 0

        driver, inverted = self.data_source(second)
        if driver is None or driver[0] != "pin" or netlist.cell(driver[1]).flop is None:
            return f"which samples {netlist.describe(driver)}, not a first stage", None, 0
        first = driver[1]
        parity = inverted ^ netlist.cell(first).storage_output(driver[2])
        source = self.clearing(first)
        if source:
            return f"whose first stage {first} is cleared by {source}", None, 0
        if self.domain(first) != self.domain(second):
            return f"whose first stage {first} is in another clock domain", None, 0

        driver, inverted = self.data_source(first)
        if driver is None or driver[0] != "port" or driver[1] not in RESET_PORTS.values():
            return f"whose first stage {first} samples {netlist.describe(driver)}, not a reset port", None, 0
        return None, driver[1], parity ^ inverted

    def check(self, name, pin, active):
        """(violation or None, source) of one asynchronous pin."""
        netlist = self.netlist
        driver, inverted, _ = netlist.trace(netlist.net(name, pin))
        source = netlist.describe(driver)
        if driver is None or driver[0] in ("loop", "port"):
            return f"from {source}", source
        if driver[0] == "constant":
            if driver[1] ^ inverted == active:
                return "held asserted by a constant", source
            return None, "tied inactive"

        source = f"{driver[1]}/{driver[2]}"
        output = netlist.cell(driver[1]).storage_output(driver[2])
        if netlist.cell(driver[1]).flop is None or output is None:
            return f"from {netlist.describe(driver)}", source
        second = driver[1]
        problem, port, parity = self.synchronizer(second)
        if problem:
            return f"from {source}, {problem}", source
        domain, _ = self.domain(name)
        sync_domain, reason = self.domain(second)
        if sync_domain is None:
            return f"from {source}, whose {reason}", source
        if domain != sync_domain:
            return f"from {source}, which is clocked in {label(sync_domain)}", source
        if RESET_PORTS[domain[0]] != port:
            return f"from {source}, which synchronizes {port}", source
        if parity ^ output ^ inverted != active:
            return f"from {source} inverted", source
        return None, f"{source} ({port})"


def label(domain):
    if domain is None:
        return "no clock domain"
    unit, falling = domain
    return f"{unit}, falling edge" if falling else unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat Verilog netlist or .odb database")
    parser.add_argument("--liberty", action="append", help="Liberty files (glob), in place of the PDK's typical corner")
    parser.add_argument("--control-gate", default="u_clock_reset.u_ctl_gate.",
                        help="instance name prefix of the clock gate that makes ctl_clk")
    parser.add_argument("--spare-prefix", default=spares.PREFIX,
                        help="instance name prefix of the spare cells, which belong to no domain")
    spares.table_option(parser)
    arguments = parser.parse_args()

    try:
        used = spares.load_table(arguments.spares_used)
        netlist = load(arguments.netlist, liberty_files(arguments.liberty))
        netlist.propagate({"test_mode": 0})
        checker = Checker(netlist, arguments.control_gate)
        spare = spares.from_netlist(netlist, arguments.spare_prefix, used)
    except (NetlistError, ValueError) as error:
        print(f"FAIL {arguments.netlist}: {error}")
        sys.exit(1)

    # every flop, test_mode low
    violations = 0
    flops = collections.Counter()
    sources = collections.Counter()
    unhandled = []
    for fault in spare.faults:
        print(f"VIOLATION {fault}")
        violations += 1
    for name in sorted(netlist.instances):
        if name in spare:
            continue
        cell = netlist.cell(name)
        if cell.latch is not None:
            unhandled.append(name)
            continue
        if cell.flop is None:
            continue
        try:
            domain, problem = checker.domain(name)
            flops[domain] += 1
            if domain is None:
                print(f"VIOLATION {name}: {problem}")
                violations += 1
                continue
            for pin, active in cell.asynchronous_pins():
                problem, source = checker.check(name, pin, active)
                if problem:
                    print(f"VIOLATION {name}/{pin} ({label(domain)}): {problem}")
                    violations += 1
                sources[domain, source, problem is not None] += 1
        except NetlistError as error:
            print(f"VIOLATION {name}: {error}")
            violations += 1
    for name in unhandled:
        print(f"VIOLATION {name}: latch {netlist.instances[name][0]}, not handled by this check")
        violations += 1

    # summary
    total = sum(flops.values())
    print(f"{total} flip-flops with test_mode low: "
          + ", ".join(f"{label(domain)} {count}" for domain, count in sorted(flops.items(), key=str)))
    for (domain, source, bad), count in sorted(sources.items(), key=lambda item: (label(item[0][0]), -item[1])):
        verdict = "violations" if bad else "pass"
        print(f"  {label(domain)}: {count} reset pins {'' if source == 'tied inactive' else 'from '}{source}, {verdict}")
    print(spare.describe())
    if spare.flops:
        print(f"{len(spare.flops)} spare flip-flops in no domain, checked as spare cells:"
              f" with them {total + len(spare.flops)} flip-flops")
    if total == 0:
        print("FAIL no flip-flop found")
        sys.exit(1)
    if violations:
        kinds = "reset pins that can change between clock edges, or flops that cannot be traced"
        if spare.faults:
            kinds += f", {len(spare.faults)} of them spare cells not tied off"
        print(f"FAIL {violations} violations: {kinds}")
        sys.exit(1)
    tied = f", {len(spare.flops)} spare flip-flops tied off" if spare.flops else ""
    if spare.used:
        tied += f", {len(spare.used)} spares in use counted as logic"
    print(f"PASS every asynchronous reset pin is tied inactive or driven by its own domain's synchronizer{tied}")


if __name__ == "__main__":
    main()
