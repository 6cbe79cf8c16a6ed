"""Every register, macro and output of the final netlist against the resynthesized patched RTL."""

import argparse
import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))

import netlist  # noqa: E402

spec = importlib.util.spec_from_file_location("metal_patch", os.path.join(HERE, "patch.py"))
patch = importlib.util.module_from_spec(spec)
spec.loader.exec_module(patch)

# functions of the spare flops in use, by the register they hold
REGISTERS = {
    "in_full_sample": "u_ctl_regs.in_full_last",
    "in_held_enable": "u_ctl_regs.irq_enable[3]",
    "in_held_status": "u_ctl_regs.irq_status[3]",
}


class Final(patch.Cones):
    def __init__(self, design, final, renamed, twins, flops):
        self.flops_in_use = flops
        super().__init__(design, final, renamed, twins)

    def index_final(self):
        self.final_names.update(self.flops_in_use)
        super().index_final()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist of release 1.3")
    parser.add_argument("final", help="final netlist of release 1.3")
    parser.add_argument("--table", required=True, help="table of the spares in use")
    parser.add_argument("--renamed", required=True)
    parser.add_argument("--scan-replace", required=True)
    arguments = parser.parse_args()

    flops = {}
    with open(arguments.table) as stream:
        for line in stream:
            words = line.split()
            if words and not line.startswith("#") and words[1] == patch.SPARE_FLOP:
                flops[REGISTERS[words[3]]] = words[0]
    design = netlist.Netlist(arguments.netlist)
    final = netlist.Netlist(arguments.final)
    cones = Final(design, final, patch.eco.read_renamed(arguments.renamed),
                  patch.eco.scan_twins(arguments.scan_replace), flops)
    missing = cones.new_registers()
    differ = cones.changed_pins()
    print(f"verify: spare flops {', '.join(f'{name} holds {register}' for register, name in sorted(flops.items()))}")
    print(f"verify: {cones.proofs} nets proved by ABC's cec, the smaller cones by truth table, the wider by"
          f" {patch.eco.WIDTH} random states")
    for name in missing:
        print(f"verify: FAIL register {name} of the synthesis has no flop in the final netlist")
    for old, pin, _ in differ:
        print(f"verify: FAIL {old}/{pin} differs from the synthesis")
    if missing or differ:
        sys.exit(1)
    print("verify: PASS every register and macro input and every output equals the synthesis")


if __name__ == "__main__":
    main()
