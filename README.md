# Malachite-MTF

Malachite-MTF is the max-tree attribute filter of an inspection camera SoC. It takes 64 x 64 tiles of 8-bit
pixels on an AXI4-Stream, builds the max-tree of each tile by flooding, removes small bright nodes that are clear
of the tile edge, and returns the filtered 48 x 48 interior on a second AXI4-Stream. The block is one flat level,
`mtf`, in IHP SG13G2 at 100 MHz, with 13 SRAM macros, in an L-shaped outline that wraps around the SoC's control
processor cluster.

![Routed layout, run 010](runs/010-routed.png)

The design is not signed off. The RTL is frozen at commit e344da8, with the outline that 52% utilization of its
synthesized cell and macro area gives: 3,496.32 x 2,086.56 um, the top-right 1,748.16 x 1,043.28 um being the
notch (specification, Floorplan and RTL freeze). A later RTL change needs a reason from a report, a review case
or a failing test. The first full pass (runs/010-first-full-pass) reached GDS with no routing, antenna, LVS or
drop violation, and misses setup and hold, slew and capacitance, clock-pin slew and the idle and half-rate power
targets. Every open item is listed in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 10 ns, setup and hold met in every mode and corner | setup -1.618 ns (func, slow); hold -0.254 ns (func), -0.308 ns (shift) | runs/010, sign-off |
| Tile time, inspection images, 4 lanes | at most 21,000 cycles | 17,359 cycles | bench run `test=workload` |
| Size | about 30,000 cells (60,000 at most) | 39,561 routed cells without filler, 20,735 logic cells | runs/010, sign-off `size` |
| Utilization over the L | 52% at RTL freeze | 51.82% at the freeze outline, 52.38% placed, 54.98% with tree and repair buffers | `make utilization`, runs/010 |
| Flops behind clock gates | at least 92% | 97.6% of the final netlist's flops | runs/010, `flow/check_clock_gates.py` |
| Static IR drop at 1.25 x full load | 24 mV | VDD 7.19 mV, VSS 5.69 mV | runs/010, `flow/ir_drop.py` |
| Idle standard-cell power | at most 15% of full load | 28.0% (7.22 mW against 25.76 mW of standard-cell power at full load) | runs/010, `flow/power_windows.py` |
| Power at half the tile rate | at most 60% of full load | 61.2% (26.26 of 42.94 mW) | runs/010, `flow/power_windows.py` |
| Memory BIST in simulation | passes | passes on the RTL, the synthesized and the final netlist | sign-off `bench`, `gatesim` |
| Scan shift in simulation | passes | 8 chains of 494 to 495 flops, 0 wrong bits on the final netlist | runs/010, `flow/scan_shift.py` |

## Using it

The project needs these tools on the machine: the `signoff` command (the project's sign-off, configured in
`signoff/mtf.toml`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in slang front end,
Verilator 5, Icarus Verilog, KLayout, Python 3.11 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what it uses, then runs `make ci` |
| `make ci` | model check, bench, mutants and coverage on the RTL, the flow through placement and its checks |
| `make bench` | the self-checking testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make model-check` | the reference model against a direct definition, and the cases against their generator |
| `make flood-unit` | the flood core's own bench against the model |
| `make place`, `make final` | the flow through placement, or to GDS |
| `make utilization` | the outline that 52% of the synthesized cell and macro area gives |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks |
| `make own-checks` | the own checks on the final netlist and layout: scan shift, reset domains, gated flops, four-state reset, clock tree by region, floorplan, power windows and drop |

Results of the flow go to `build/flow/results/ihp-sg13g2/mtf/base`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases, the flood core's bench, planted faults |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's merged file |
| `flow/` | flow configuration, synthesis, floorplan, grid, pins, scan and checks |
| `signoff/` | sign-off configuration, the specification's limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

The RTL's own bench results are those of the sign-off command (`make verify`): all eleven runs pass, the
mutant check catches 26 of 30 drawn mutants over all modules and 16 of 20 in control logic, and coverage is
99.45% of lines and 99.13% of branches. Four neighbour lanes are built; the cell counts for 2, 3 and 4 lanes lie
within 3% of each other, and only 4 lanes meet the tile time (runs/001-cell-count).

## Open items

Open items stand in `signoff/pending`, each with its figure and cause. The main ones are timing closure (weak
fanout buffer trees, and hold repair in the flow that reads a mixed-corner latency of `ctl_clk`), electrical
rules, clock-pin slew, and idle and half-rate power, which the tree's balancing delay buffers ahead of the unit
gates spoil (runs/010-first-full-pass). The hand-off views are not built yet: OpenROAD writes the bounding
rectangle with obstructions over the notch, so the L-shaped LEF must be written by the project
(runs/005-tree-and-router). No item of the sign-off command is listed as a fault of the command itself.
