# Malachite-MTF

Malachite-MTF is the max-tree attribute filter of an inspection camera SoC. It takes 64 x 64 tiles of 8-bit
pixels on an AXI4-Stream, builds the max-tree of each tile by flooding, removes small bright nodes that are clear
of the tile edge, and returns the filtered 48 x 48 interior on a second AXI4-Stream. The block is one flat level,
`mtf`, in IHP SG13G2 at 100 MHz, with 13 SRAM macros, in an L-shaped outline that wraps around the SoC's control
processor cluster.

![Routed layout, run 017](runs/017-routed.png)

The design is not signed off, and no release was made. The last whole run, run 017 (runs/017-closing-run,
commits 5b363fe to 120c771), went from a clean clone to GDS with the locked limits compared, and no DRC, routing or
antenna fault was left by the flow. Its sign-off run misses setup by 0.244 ns at the slow corner (20 endpoints in the
flood control), hold by 44 ps at five of RL's inputs at the slow corner and by 5 ps at one endpoint at the fast
corner, and the mutant bar (25 of 30 against 26). The clock tree is just over the specification's skew and spread
budget. Every open item stands in `signoff/pending` with its figure and cause.

The changes made since then were judged on stage trials and have not yet been through a whole run. The flood
control's valid flag no longer drives the close through a fanout tree (runs/022-valid-flag-and-placement), and
placement is timing-driven. The global-route repair times the design in sign-off's views on a wire estimate fitted
to run 017's extraction (runs/018-setup-gap). The clock tree is levelled inside each subtree (runs/021-clock-outliers),
and the ECO stage is a measured loop on the routed database (runs/020-eco-loop). On a copy of run 017's routed
database the ECO loop left hold met at every corner, the clock tree within budget (skew 0.541 ns, spread 0.135 ns)
and setup at -0.056 ns at 2 endpoints, in sign-off's timing group (run 020). With the new RTL and placement, trial
td met every figure after the loop's second round (setup +0.040 ns, hold +0.031 ns, skew 0.563 ns, spread 0.151 ns),
in the ECO's own view, which matched sign-off on runs 014 and 017; sign-off itself has not read it
(runs/022-valid-flag-and-placement). The mutant bar stays open: four survivors change no port, the fifth only
latency, and the macro rules that two of them break can be seen only inside the design, where the bench may not
reach (runs/023-macro-rule-checks).

The RTL was frozen at commit e344da8 with the outline that 52% utilization of its synthesized cell and macro area
gives: 3,496.32 x 2,086.56 um, the top-right 1,748.16 x 1,043.28 um being the notch (specification, Floorplan and
RTL freeze). Three changes followed, each with its reason in the specification's RTL freeze section: a clock gate for
every macro at the clock root, the label banks' phase selects as one register per bank, and the flood execute
stage's valid terms registered per consumer.

## Targets

Figures of run 017 unless another run is named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 10 ns, setup and hold met in every mode and corner | setup -0.244 ns (func, slow, 20 endpoints, worst `u_flood_ctrl.x_valid_q` to `u_flood_ctrl.u_pending_nodes.next_label_1_q[5]`); hold -0.044 ns at 5 endpoints (slow) and -0.005 ns at one (fast), func and shift | sign-off `slack` |
| Tile time, inspection images, 4 lanes | at most 21,000 cycles | 17,359 cycles | bench run `test=workload` |
| Size | about 30,000 cells (60,000 at most) | 34,423 placed cells (run 014: 40,089), the synthesis buffers removed at the floorplan | sign-off `size`, run record |
| Utilization over the L | 52% at RTL freeze | 51.82% at the freeze outline, 51.19% of netlist cells at the final step, 53.95% with every cell | `make utilization`, `flow/check_floorplan.py` |
| Flops behind clock gates | at least 92% | 97.7% of the final netlist's flops, 112 gates | `flow/check_clock_gates.py` |
| Static IR drop at 1.25 x full load | 24 mV | VDD 5.94 mV, VSS 5.04 mV (half rate 3.25 and 2.77 mV, idle 1.49 and 0.91 mV, each at 1.25 x its own power) | `flow/ir_drop.py`, sign-off `ir` |
| Idle standard-cell power | at most 15% of full load | 7.6% (1.86 mW against 24.29 mW) | `flow/power_windows.py` |
| Power at half the tile rate | at most 60% of full load | 54.9% (22.76 of 41.48 mW) | `flow/power_windows.py` |
| Every macro disabled when not accessed | `MEN` low, clock stopped | no macro clock edge in the idle window; an assertion checks every access against its gate in every bench run | `flow/power_windows.py`, bench |
| Memory BIST in simulation | passes | passes on the RTL, the synthesized and the final netlist | sign-off `bench`, `gatesim` |
| Scan shift in simulation | passes | 8 chains, 3,966 flops, 0 wrong bits on the final netlist | `flow/scan_shift.py` |
| Clock tree (specification, Clocks) | insertion 4.0 ns, skew 0.6 ns, subtree spread 0.2 ns | 3.247, 0.620 and 0.272 ns at slow on sign-off's extraction; 84 always-running clock cells | `make own-clock-tree` |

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
| `make signoff` | the flow to GDS with the ECO stage, the whole sign-off run (`--record`), the project's own checks and the views |
| `make views`, `make views-check` | the hand-off views (GDS, netlists, LEF, Liberty and SPEF by corner, SDC by mode) in `build/views/`, and their checks |
| `make own-checks` | the own checks on the final netlist and layout: scan shift, reset domains, gated flops, four-state reset, clock tree by region, floorplan, power windows and drop |
| `make own-mutant-ports` | the surviving mutants, each patched into a copy of the RTL, against the clean RTL at the ports in every bench run, also part of `make own-checks` |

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

The RTL's own bench results are those of the sign-off command (run 017): all eleven runs pass, the mutant check
catches 25 of 30 drawn mutants over all modules (bar 26) and 17 of 20 in control logic, and coverage passes. Four
neighbour lanes are built; the cell counts for 2, 3 and 4 lanes lie within 3% of each other, and only 4 lanes meet
the tile time (runs/001-cell-count).

## Open items

Open items stand in `signoff/pending`, each with its figure and cause: setup through the fanout trees of the
flood control's valid flag, the hold misses at RL's inputs and at one LB3 input, the mutant bar, and the clock
tree's skew and subtree spread, all as run 017 measured them. The mutant bar's row names the bench's gap. The
proofs of survivors 10, 12, 13 and 24 stop undecided at CPU limits of 20 s and 19 s, which `patience = 10` leaves
unchanged (runs/019-mutant-proofs). `make own-mutant-ports` patches each survivor into a copy of the RTL and finds
no output of 10, 12, 13 or 24 changed in the eleven bench runs, and only the timing of the output beats of 14, a
latency that the specification leaves free. Two of them break the macro rules of the specification (access and
clock of each macro), which only a check inside the design could see, and sign-off refuses a bench that reaches
there. Two port checks added for run 023, registers read during traffic and the input hold with both tile buffers
full, catch none of the five. The hand-off views are built by `make views` (flow/views.mk) and
checked by `make views-check`; OpenROAD writes the bounding rectangle with obstructions over the notch, so the
L-shaped LEF is written by `flow/write_lef.py` (runs/005-tree-and-router).
