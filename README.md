# Malachite-MTF

Malachite-MTF is the max-tree attribute filter of an inspection camera SoC. It takes 64 x 64 tiles of 8-bit
pixels on an AXI4-Stream, builds the max-tree of each tile by flooding, removes small bright nodes that are clear
of the tile edge, and returns the filtered 48 x 48 interior on a second AXI4-Stream. The block is one flat level,
`mtf`, in IHP SG13G2 at 100 MHz, with 13 SRAM macros, in an L-shaped outline that wraps around the SoC's control
processor cluster.

![Placed layout, run ci-a3a15da](runs/008-base-placement.png)

The design is not signed off. The RTL passes its testbench, and the block has been placed on the L floorplan
with scan chains and clock gates. One trial run went on through the clock tree and detailed routing with no
violation (runs/005-tree-and-router). The clock tree settings, GDS, power, drop and the whole sign-off run are the
next work, and every open item is listed in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 10 ns, setup met | +0.78 ns setup slack at placement, ideal clocks | runs/008, ci-a3a15da |
| Tile time, inspection images, 4 lanes | at most 21,000 cycles | 17,359 cycles | bench run `test=workload` |
| Size | about 30,000 cells (60,000 at most) | 36,128 placed cells with scan and repair buffers | runs/008, ci-a3a15da |
| Utilization over the L | 52% at RTL freeze | 51.91% of netlist cells, 52.37% with repair buffers | runs/008, ci-a3a15da |
| Flops behind clock gates | at least 92% | 97.6% of synthesized flops | runs/001-cell-count |
| Static IR drop at 1.25 x full load | 24 mV (1.6% at full load) | not measured yet | |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Power at half the tile rate | at most 60% of full load | not measured yet | |
| Memory BIST in simulation | passes | passes on the RTL; netlist not run yet | bench run `test=bist` |
| Scan shift in simulation | passes | not run yet | |

## Using it

The project needs these tools on the machine: the `signoff` command (the project's sign-off, configured in
`signoff/mtf.toml`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in slang front end,
Verilator 5, Icarus Verilog, KLayout, Python 3.11 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what it uses, then runs `make ci` |
| `make ci` | model check, bench and mutants on the RTL, the flow through placement and its checks |
| `make bench` | the self-checking testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make model-check` | the reference model against a direct definition, and the cases against their generator |
| `make flood-unit` | the flood core's own bench against the model |
| `make place`, `make final` | the flow through placement, or to GDS |
| `make signoff` | the flow to GDS and the whole sign-off run |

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

The RTL's own bench results are those of the sign-off command (`make verify`): all nine runs pass, and the
mutant check catches 27 of 30 drawn mutants over all modules and 14 of 20 in control logic. Four neighbour lanes
are built; the cell counts for 2, 3 and 4 lanes lie within 3% of each other, and only 4 lanes meet the tile time
(runs/001-cell-count).

## Open items

Open items stand in `signoff/pending`. The main ones are the clock tree settings (a trial tree clocked the control
registers 3.8 ns late and missed hold in shift mode, runs/002-scan-trial), the first whole sign-off run, the power
and drop figures, the project's own scan-shift, four-state reset and reset-domain checks, and the hand-off
abstract: OpenROAD writes the bounding rectangle with obstructions over the notch, so the L-shaped LEF must be
written by the project (runs/005-tree-and-router). Icarus 13 does not yet read `rtl/label_xbar.sv` and
`rtl/level_queue.sv`, which the four-state reset simulation needs.
