# Malachite-MTF

Malachite-MTF is the max-tree attribute filter of an inspection camera SoC. It takes 64 x 64 tiles of 8-bit
pixels on an AXI4-Stream, builds the max-tree of each tile by flooding, removes small bright nodes that are clear
of the tile edge, and returns the filtered 48 x 48 interior on a second AXI4-Stream. The block is one flat level,
`mtf`, in IHP SG13G2 at 100 MHz, with 13 SRAM macros, in an L-shaped outline that wraps around the SoC's control
processor cluster.

![Routed layout, run 024](runs/024-routed.png)

Release 1.0 is made from run 024, the closing run, and it is not signed off. Run 024 went from an empty build
folder to GDS with the locked limits compared (run record Run 024: closing run). Its sign-off run ends in
`SIGNOFF OPEN`: 29 checks pass, setup (+0.013 ns), hold (+0.021 ns), electrical limits, clocks, DRC, LVS,
antenna, equivalence and gate-level simulation among them, and the clock tree is within the specification's
budget. The one open check is the mutant bar, 25 of 30 caught against 26, so the release run fails (Release 1.0
below).

Release 1.1 makes the box limit of the removal rule programmable, as a functional ECO on release 1.0's final
database (run 025). Its sign-off also ends in `SIGNOFF OPEN` with the mutant bar the one open check (Release 1.1
below).

Release 1.2 adds 26 groups of spare cells to release 1.1's final database as an ECO, so that a later fix can be
made on the metal layers alone (run 027). No cell or wire of release 1.1 moved, and its sign-off also ends in
`SIGNOFF OPEN` with the mutant bar the one open check (Release 1.2 below).

Release 1.3 adds an interrupt for a held input and the metal revision in `ID`, made on the metal layers alone
from release 1.2's spare cells (run 029). No cell is added, removed, moved or resized, and its sign-off also ends
in `SIGNOFF OPEN` with the mutant bar the one open check (Release 1.3 below).

Release 1.4 lays release 1.3's function out again with a smaller clock tree, for 75% of its standard-cell power and
62% of its clock network power at full load, as a drop-in with the same outline, ports and pins (run 036). It
carries three repairs: the input clock after a lone beat, the shift constraints, and the four-state reset check on
its own sources. Its layout has an antenna diode beside each macro input pin and beside each cell input that a
macro output drives, since the layout of runs 033 and 034 broke the kit's antenna rule at nets into and out of the
macros, where sign-off's antenna check does not see the macros' own metal. Its sign-off also ends in `SIGNOFF OPEN`
with the mutant bar the one open check, and the own GDS antenna check, which counts the macros' own metal and
gates, finds no gate over the limit (Release 1.4 below). It is the release that `make signoff` builds and CI checks.

Run 024 is the first whole run of the changes of runs 018 to 022: the flood control's valid terms registered per
consumer, timing-driven placement, the global-route repair in sign-off's views on a fitted wire estimate, the
clock tree levelled inside each subtree and the ECO stage as a measured loop on the routed database. During the
run the ECO stage was made to repair a pin over its capacitance limit by less than the timer's rounding, which
sign-off failed on the first pass, and it was run again on the same routed database.

The RTL was frozen at commit e344da8 with the outline that 52% utilization of its synthesized cell and macro area
gives: 3,496.32 x 2,086.56 um, the top-right 1,748.16 x 1,043.28 um being the notch (specification, Floorplan and
RTL freeze). Three changes followed, each with its reason in the specification's RTL freeze section: a clock gate for
every macro at the clock root, the label banks' phase selects as one register per bank, and the flood execute
stage's valid terms registered per consumer.

## Releases

A release is named by the commit whose tree builds it with its scripts as last run and holds its documents. The
tags `v1.0` and `v1.1` name the same commits in the repository where they were made, and a clone without tags
reaches each release by the commit below. Where the release's run was made at another commit, the table gives it.

| Release | Commit | Run | Run made at | Rebuilt in one piece | Sign-off verdict |
|---|---|---|---|---|---|
| 1.0 | a2aa798 | 024 | bc0a753, ECO stage again at a786687 | runs 026 (f1d8901) and 028 (ad3ab51), equal | `SIGNOFF OPEN` (29 passed, mutants open); the release run `SIGNOFF FAIL` at the mutant bar |
| 1.1 | 08ffee1 | 025 | ea280d2, the last change to its scripts before the run was recorded | runs 026 and 028, equal | `SIGNOFF OPEN` (30 passed, mutants open) |
| 1.2 | ad3ab51 | 027 | 30dbea0, stage again at 320880f | run 028, equal | `SIGNOFF OPEN` (30 passed, mutants open) |
| 1.3 | ec9517b | 029 | 5f57837 | run 030 (a0b5338), equal | `SIGNOFF OPEN` (30 passed, mutants open) |
| 1.4 | 872adbb | 036 | 729e7fa, spare stage again at be1f3c0, ECO stage and final steps again at 03e4115 | not yet | `SIGNOFF OPEN` (30 passed, mutants open) |

`make signoff` rebuilds release 1.4 in one piece from an empty build (`make signoff-1.4`), and CI checks release
1.4 alone. At the current commit it builds run 036's layout, which was made in three attempts on one build (run
record Run 036) and has not yet been rebuilt in one piece; commit e2dab9a builds run 033's layout, which has no
diodes at the macros. Releases 1.0 to 1.3 were rebuilt by dependency with
`make signoff-chain` at commit 6583576, the last commit whose build and CI made them. Their ECO, spare and metal
stages, scripts and records stay in the tree, but release 1.4 needs none of them except the RTL, bench and model
patches, and the `shift` constraints have changed since (Release 1.4), so the chain gives their recorded results
only at that commit.

### Release chain

At commit 6583576, `make signoff-chain` runs `flow/releases.sh`. Each part of the chain starts when the parts that it reads have ended, not
when a phase ends. A part that writes a database asks for `NUM_CORES` threads (10, the count that gives runs 024
and 025), and one that only reads a finished database asks for 4. The threads asked for by the running parts never
sum to more than `nproc` (15); a part that would pass it waits.

The path through the chain is release 1.0's flow, each later release's stage, and the newest release's sign-off,
clock-tree figures and views. Path parts are tried first, and a side part also leaves `NUM_CORES` free while a path
part waits for its inputs with none running.

| Part | Kind | Threads | Reads |
|---|---|---|---|
| `flow-1.0`: release 1.0's flow to GDS | path | 10 | |
| `eco-1.1`: release 1.1's ECO stage, fill and final steps (`make eco-stage`) | path | 10 | `flow-1.0`, `synth-1.1` |
| `spare-1.2`: release 1.2's spare stage (`make spare-stage`) | path | 10 | `eco-1.1` |
| `metal-1.3`: release 1.3's metal-only stage (`make metal-stage`), at its pinned `METAL_THREADS` | path | 2 | `spare-1.2`, `synth-1.3` |
| `signoff-1.3`: sign-off of `signoff/mtf_metal.toml` (`--record -j 4`) | path | 4 | `metal-1.3` |
| `own-clock-1.3`, `views-1.3`: its clock-tree figures, its views and their checks | path | 4 | `signoff-1.3` |
| `synth-1.1`, `synth-1.3`: the patched sources of releases 1.1 and 1.3 and their synthesis | side | 4 | |
| `signoff-1.0`, `-1.1`, `-1.2`: sign-off of `mtf`, `mtf_eco` and `mtf_spare` (`--record -j 4`) | side | 4 | the release's stage |
| `own-checks-1.0` to `-1.3`: the own checks that read no sign-off file | side | 4 | the release's stage |
| `own-clock-1.0` to `-1.2`: the clock-tree figures, which read the sign-off's parasitics | side | 4 | the release's sign-off |

In run 028, at ad3ab51, the chain ended with release 1.2: `signoff-1.2` was a path part at `-j 10`, followed by
`own-clock-1.2` and `views-1.2`.

A part whose input failed is not run. Each part writes `build/logs/releases/PART.log`, and
`build/logs/releases/summary.txt` gives the start, end, minutes and status of each; `parts.txt` beside it gives each
part's kind, threads and inputs. The target fails if any part failed or was not run, and names those parts.
`RELEASES_DRY=1 flow/releases.sh` writes each part's command to its log and runs none; with `RELEASES_FAIL=PART`
that part fails, which shows what is left out, and with `RELEASES_DRY_MINUTES=FILE RELEASES_DRY_SCALE=1` each part
sleeps a second for each minute that FILE gives it, which shows the order and the end of the chain.
`flow/chain_load.py build/logs/releases` gives the share of each hour's cores that the parts asked for, and the
spans in which cores sat idle.

`make signoff-1.4` runs the same script with `RELEASES_SET=1.4` and writes `build/logs/releases-1.4`. Its parts:

| Part | Kind | Threads | Reads |
|---|---|---|---|
| `flow-1.4`: release 1.4's sources and its flow to GDS (`make power-final`) | path | 10 | |
| `spare-1.4`: the spare stage with two delay cells a group (`make power-spare-stage`) | path | 10 | `flow-1.4` |
| `signoff-1.4`: sign-off of `signoff/mtf_power.toml` (`--record -j 10`) | path | 10 | `spare-1.4`, `start-1.4` |
| `own-clock-1.4`, `views-1.4`: its clock-tree figures, its views and their checks | path | 4 | `signoff-1.4` |
| `start-1.4`: release 1.0's flow up to pin placement, the start of `frozen` (`make power-start`) | side | 4 | |
| `groups-1.4`, `own-checks-1.4`: the group table and the own checks that read no sign-off file | side | 4 | `spare-1.4` |
| `breakdown-1.4`: release 1.4's power by part (`make power-breakdown`) | side | 4 | `own-checks-1.4` |

Run 033 ran the target from a clean clone of b275195. The flow took 154 min, the spare stage 30 min, sign-off 68 min
at `-j 10` and the own checks 33 min beside it. The spare stage's first attempt stopped on its check's fanout count,
which the chain resumed past on the same build after the check was mended (`RELEASES_DONE=flow-1.4,start-1.4`, run
record Run 033), and the own-check part failed on the shift clock count's spare flops, mended and run again alone.
Run 034 ran the target again from a clean clone of 8bd99ed, and every part passed in 4 h 39 min (flow 167 min,
spare stage 30, sign-off 75). Its databases, DEFs and netlists have the same bytes as run 033's, its GDS the same
shapes, and sign-off's 21 recorded figures, the own checks and the power by part are equal (run record Run 034:
release 1.4 rebuilt in one piece). Its first attempt at 976589d stopped at once on `RELEASES_DONE` unset, which
`make releases-dry`, in CI, now catches. Run 036 ran the target from an empty build at 729e7fa with the flow's new
Liberty copies (flow 70 min, spare stage 18, sign-off 37 at `-j 10`), and was resumed twice on the same build with
`RELEASES_DONE=flow-1.4,start-1.4`: once for the spare stage's tie wires (be1f3c0), and once, after the flow's ECO
stage and final steps were made again with the antenna margin step (03e4115, 27 min at 10 threads), for the spare
stage, sign-off (46 min), own checks, views and power by part, all of which passed (run record Run 036).

Run 028 ran the chain at ad3ab51, with releases 1.0 to 1.2, from an empty build in 4 hours 36 minutes; every
part passed and every database, sign-off row, own check and view equals runs 026 and 027 (run record Run 028:
releases 1.0 to 1.2 rebuilt in one piece, by dependency). The chain asked for 76% of the machine's core-hours. Five
cores sat idle through release 1.0's flow (166 minutes), because no other part can start before its database
exists, and one while a 10-thread and a 4-thread part ran side by side (97 minutes). The chain in phases would
have taken about 310 minutes on the same times.

Since run 028 the chain also holds release 1.3: its synthesis beside release 1.0's flow, its stage on the path
after release 1.2's, and its sign-off at 4 threads, so that the older releases' sign-offs run beside it. Release
1.3's stage pins its own thread count at run 029's 2 (`METAL_THREADS` in `metal/stage.mk`), because a detailed route
at another count may give another database, and the chain reads it from there. Run 030 ran the chain at a0b5338
from an empty build in 4 hours 29 minutes; every part passed, releases 1.0 to 1.2 equal run 028 and release 1.3
equals run 029 in every database, stage check, sign-off row, own check and view check compared (run record Run
030: releases 1.0 to 1.3 rebuilt in one piece). The chain asked for 72% of the machine's core-hours; five cores sat
idle through release 1.0's flow (140 minutes), one for 86 minutes beside release 1.1's stage and release 1.0's
sign-off, and 7 to 11 over the last 28 minutes while release 1.3's own checks and sign-off ran.

## Release 1.0

Release 1.0 is commit a2aa798. Its database is run 024's: the flow from an empty build at commit
bc0a753, with the ECO stage run again at a786687 on the same routed database, every stage at 10 threads. The
Makefile's `NUM_CORES` defaults to 10, because detailed routing and the ECO stage give another database at
another thread count. No RTL, bench, constraint or flow file changed from a786687 to the release (run record Run
024: closing run, Release 1.0).

Release 1.0 is not signed off. Sign-off of run 024 ends in `SIGNOFF OPEN` with 29 checks passed, and the release
run on the same build ends in

    SIGNOFF FAIL mtf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The one failed bar is the mutant bar over all modules: the bench catches 25 of 30 drawn mutants where 26 are
required. Four of the five survivors change nothing at the block's ports, and the check's proofs of them stop at
a fixed CPU limit, so the row stands in `signoff/pending` as a fault of the check, with `make own-mutant-ports` in
its place (Open items). Every other check and bar passes, `record` included.

### Targets

Figures of run 024.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 10 ns, setup and hold met in every mode and corner | setup +0.013 ns (func, slow, at `u_flood_ctrl.u_level_queue.a_below_q[4]`); hold +0.021 ns (fast), +0.102 ns (slow), func and shift | sign-off `slack` |
| Tile time, inspection images, 4 lanes | at most 21,000 cycles | 17,359 cycles | bench run `test=workload` |
| Size | about 30,000 cells (60,000 at most) | 30,327 synthesized cells, 34,625 placed cells, the synthesis buffers removed at the floorplan | sign-off `size` and `placement` figures |
| Utilization over the L | 52% at RTL freeze | 52.00% of the synthesized cell and macro area at the freeze outline, 53.82% with the resizer's buffers | `flow/check_floorplan.py` |
| Flops behind clock gates | at least 92% | 97.7% of the final netlist's 3,971 flops, 113 gates | `flow/check_clock_gates.py` |
| Static IR drop at 1.25 x full load | 24 mV | VDD 5.49 mV, VSS 5.15 mV (half rate 2.99 and 2.95 mV, idle 1.02 and 2.15 mV, each at 1.25 x its own power); sign-off 2.44 mV at OpenSTA's power | `flow/ir_drop.py`, sign-off `ir` |
| Idle standard-cell power | at most 15% of full load | 7.9% (1.93 mW against 24.41 mW) | `flow/power_windows.py` |
| Power at half the tile rate | at most 60% of full load | 55.0% (22.88 of 41.59 mW) | `flow/power_windows.py` |
| Every macro disabled when not accessed | `MEN` low, clock stopped | no macro clock edge in the idle window; an RTL assertion checks every access against its gate in every bench run. The bench cannot see these pins, so the mutant check does not count this rule | `flow/power_windows.py`, bench |
| Memory BIST in simulation | passes | passes on the RTL, the synthesized and the final netlist | sign-off `bench`, `gatesim` |
| Scan shift in simulation | passes | 8 chains, 3,971 flops, 0 wrong bits on the final netlist | `flow/scan_shift.py` |
| Clock tree (specification, Clocks) | insertion 4.0 ns, skew 0.6 ns, subtree spread 0.2 ns | 3.403, 0.567 and 0.141 ns at slow on sign-off's extraction | `make own-clock-tree` |
| Mutants (sign-off bar) | 26 of 30 over all modules, 14 of 20 in control | 25 of 30 (open), 17 of 20 | sign-off `mutants` |

### Hand-off views

`make views` writes the views of the final database to `build/views/`, and `make views-check` checks them
(flow/views.mk). On run 024 every view check passed, and each of the 12 bad inputs of `make views-bad-inputs`
failed its check.

| View | File | Check on run 024 |
|---|---|---|
| layout | `gds/mtf.gds`, the flow's GDS | sign-off `drc`, `lvs`, `antenna`; outline and pin shapes against the database (`flow/check_lef.py`) |
| netlists | `netlist/mtf.v`, the flow's netlist; `netlist/mtf_pg.v` with supplies | sign-off `equiv` and `gatesim` on the final netlist, `lvs` on the layout; the supply netlist has no check of its own |
| abstract | `lef/mtf.lef`, the L with its notch, written by `flow/write_lef.py` because OpenROAD writes the bounding rectangle | outline, pins, obstructions and supply pins against the database and GDS (`flow/check_lef.py`); placement beside the cluster in a chip (`flow/check_drop_in.py`) |
| timing | `lib/mtf_{slow,typ,fast}.lib` and `_early` arcs, one session a corner | port slack within 10 ps (inputs) and 20 ps (outputs) of flat timing at every corner; largest difference 5.5 ps (`flow/check_liberty.py`) |
| parasitics | `spef/mtf_{slow,typ,fast}.spef` | nets, total and sampled R and C equal to sign-off's extraction (`flow/check_spef.py`) |
| constraints | `sdc/mtf_{func,shift}.sdc` with the helpers resolved | port slack no more than 5 ps looser than the source constraints (`flow/check_sdc.py`) |

OpenROAD writes the bounding rectangle with obstructions over the notch, so the L-shaped LEF is written by
`flow/write_lef.py` (run record Clock tree and routing on the polygon die).

## Release 1.1

Release 1.1 makes the box limit of the removal rule programmable from 1 to 8 pixels, in bits 15:13 of `THRESHOLD`
(Interface, Registers). Software written for release 1.0 writes those bits as 0, which selects 8, and sees release
1.0's filter. Release 1.1 is commit 08ffee1, and its layout is run 025, a functional ECO on release 1.0's
final database (run record Run 025: box-limit ECO of release 1.1). The RTL, testbench, model and case changes are
patches in `eco/` applied to copies under `build/eco/`, and `rtl/`, `tb/`, the constraints and release 1.0's flow
scripts are unchanged. `make eco-signoff` rebuilds it from an empty build: release 1.0's flow, the ECO stage, the
whole sign-off of `signoff/mtf_eco.toml`, the own checks on the ECO's database and its views with their checks.

Release 1.1 is not signed off. Its sign-off run on run 025 ends in

    SIGNOFF OPEN mtf_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

The one open check is again the mutant bar, 25 of 30 against 26, with release 1.0's five survivors at the same
places of the patched copies and a row of its own in `signoff/pending`. Every other check passes, `frozen`,
`equiv` against the resynthesized patched RTL, DRC, LVS and the twelve bench runs among them. `record` had no
figures of `mtf_eco` to compare until this run's `--record`.

### Targets of the ECO

| Target | Measured in run 025 |
|---|---|
| Cells added and removed | 175 added by the ECO stage (121 copied logic cells, 21 scan flops, 8 inverters, 4 clock buffers, 18 tie cells, 3 input buffers) and 58 removed; 20 more added by the loop's round 1 (11 buffers for fanout, 9 for hold) and 1 antenna diode; 8 diodes taken off a clock net. Sign-off's `frozen` figures: 195 cells added, 58 removed, 0 resized. |
| Start cells moved | none by the ECO stage, which locks every start cell while it legalizes. Sign-off's `frozen` figure: 0 moved. |
| Nets rerouted | 323 by the ECO stage, 40 by the loop's round 1. Sign-off's `frozen` figure: 859 nets whose wires differ from release 1.0's. |
| Time from release 1.0's database to sign-off | 2 min synthesis, 15 min ECO stage, 30 min loop, fill, final report and GDS, 35 min sign-off (`-j 10`) |
| Frozen ports, pins, pin order, outline | sign-off `frozen` passes |

Every target of release 1.0 was measured again on run 025's database:

| Target | Specification | Measured in run 025 | Source |
|---|---|---|---|
| Timing, both modes, slow and fast | met | setup +0.011 ns (func, slow), hold +0.019 ns (fast), +0.110 ns (slow), both modes | sign-off `slack` |
| Electrical limits | met | passes | sign-off `electrical` |
| Clock tree | insertion 4.0 ns, skew 0.6 ns, spread 0.2 ns | 3.404, 0.562 and 0.140 ns at slow on sign-off's extraction | `make eco-own-clock-tree` |
| Static IR drop at 1.25 x full load | 24 mV | VDD 5.49 mV, VSS 5.16 mV (half rate 2.99 and 2.94 mV, idle 1.02 and 2.14 mV); sign-off `ir` passes | `flow/ir_drop.py`, sign-off `ir` |
| Idle standard-cell power | at most 15% of full load | 7.9% | `flow/power_windows.py` |
| Power at half the tile rate | at most 60% of full load | 55.0% (22.90 of 41.61 mW) | `flow/power_windows.py` |
| Scan shift in simulation | passes | 8 chains (497, 511, 503, 496, 496, 497, 496, 496 flops), 3,992 flops, 0 wrong bits | `flow/scan_shift.py` |
| Flops behind clock gates | at least 92% | 97.7% of 3,992 | `flow/check_clock_gates.py` |
| Equivalence with the patched RTL | proved | sign-off `equiv` and `rtl` pass | sign-off |
| Bench, 12 runs, and gate-level simulation | pass | sign-off `bench` and `gatesim` pass | sign-off |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open, as release 1.0), 17 of 20 | sign-off `mutants` |

### Hand-off views of release 1.1

`make eco-signoff` writes the views of run 025 to `build/eco-views/` with the targets of `flow/views.mk`, and checks
them as release 1.0's. On run 025 every view check passed (74 checks): the Liberty models within 0.1 ps
(inputs) and 5.6 ps (outputs) of flat timing, the SPEF equal to sign-off's extraction of `mtf_eco`, the SDC no
looser than the source, the LEF and drop-in checks as release 1.0's. The first run of the views stopped once
with exit 1, and the same command then passed. The cause was found later: under `make -j4`, `views-check` started
beside `views` and extracted the SPEF a second time while the arrival sessions read it (run record Run 026).
`views-check` now waits for `views`. Each of the
12 bad inputs of `make views-bad-inputs` failed its check on release 1.1's views.

## Release 1.2

Release 1.2 adds spare cells for metal-only changes to release 1.1's final database (specification, Release 1.2).
Its layout is run 027, made at commit 30dbea0 on run 026's release 1.1 database, which equals run 025's (run
records Run 026: releases 1.0 and 1.1 rebuilt in one piece, and Run 027: spare cells of release 1.2). The function,
the RTL and every cell and wire of release 1.1 are unchanged. `make spare-stage` removes the filler, places 26
groups of 20 cells with every cell of release 1.1 where it was, routes the 130 tie nets alone with every other wire
held, checks the result, and runs the flow's fill and final steps with a timing check in place of release 1.0's
loop. The integration notes give the groups, the procedure of a metal-only change and the layers that it may use.

Release 1.2 is not signed off. Its sign-off run on run 027 ends in

    SIGNOFF OPEN mtf_spare (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

The one open check is the mutant bar, 25 of 30 against 26, with release 1.1's survivors and a row of its own in
`signoff/pending`. Run 028 rebuilt release 1.2 inside `make signoff` from an empty build, equal to run 027 in every
item compared (Release chain).

### Targets of release 1.2

Figures of run 027.

| Target | Measured | Source |
|---|---|---|
| Spare cells added | 520 in 26 groups: per group 2 `inv_1`, 2 `nand2_1`, 2 `nor2_1`, `a21oi_1`, `o21ai_1`, `mux2_1`, `xor2_1`, `buf_4`, 2 `sdfrbpq_1`, 2 `antennanp`, 4 `tielo`, `tiehi`; 1.50% of 34,760 logic cells | `spare/place.py`, `spare/groups.txt` |
| Cells removed | filler only (622,865 removed, the fill step placed the rows again) | `spare/compare_def.py` |
| Cells of 1.1 moved | none; sign-off `frozen`: 468 added (diodes not counted), 0 removed, 0 resized, 0 moved | `spare/check.py`, sign-off `frozen` |
| Nets rerouted | 130, the tie nets; 0 of 35,223 nets of 1.1 differ | sign-off `frozen`, `spare/check.py` |
| Timing, both modes | setup +0.011 ns (func, slow), hold +0.017 ns (fast), +0.109 ns (slow) | sign-off `slack` |
| Electrical limits | pass | sign-off `electrical` |
| Clock tree | insertion 3.405, skew 0.561, spread 0.138 ns (limits 4.0, 0.6, 0.2) | `make spare-own-clock-tree` |
| Static IR drop at 1.25 x full load | VDD 5.475 mV, VSS 5.164 mV (limit 24 mV) | `flow/ir_drop.py`, sign-off `ir` |
| Power windows | idle 7.9%, half rate 55.0% | `flow/power_windows.py` |
| Scan shift | 8 chains, 3,992 flops, 0 wrong bits; 52 spare flops off the chains | `flow/scan_shift.py` |
| Flops behind clock gates | 97.7% of the design's 3,992; 96.5% of 4,044 with the spares | `flow/check_clock_gates.py` |
| Utilization | 52.05% without the spares, 52.18% with them | `flow/check_floorplan.py` |
| Leakage of the spares, typical corner | 0.080 uW, 0.51% of the design's 15.62 uW | `flow/spare_leakage.py` |
| Largest distance from a logic cell to a group | 518.2 um (647.4 um along x and y) | `spare/groups.py` |
| Time from release 1.1's database to sign-off | 18.9 min stage, 39 min sign-off (`-j 10`) | run record 027 |

`make spare-views` writes release 1.2's views to `build/spare-views/`, and all 74 view checks passed on run 027.

## Release 1.3

Release 1.3 adds the input-held interrupt (`IRQ_STATUS` and `IRQ_ENABLE` bit 3, `IN_HELD`) and the metal revision
in `ID` bits 7:4, which reads 1 (specification, Release 1.3; interface, Registers). It is a metal-only change on
release 1.2's final database: no cell is added, removed, moved or resized, the filler is unchanged, and the new
logic is built from 20 spare cells and 3 spare diodes, wired on Metal2 to Metal5 (integration notes, Metal-only
changes). Its layout is run 029, made at commit 5f57837 on run 027's release 1.2 database, whose final DEF run 028
rebuilt byte for byte (run record Run 029: release 1.3 on the metal layers alone). Run 030 rebuilt release 1.3
inside `make signoff-chain` from an empty build, at the stage's pinned 2 threads, equal to run 029 in every item
compared. The sources are patches in
`metal/`, applied after release 1.1's to copies under `build/metal/`; `rtl/` and `tb/` keep release 1.0's files.

Release 1.3 is not signed off. Its sign-off run on run 029 ends in

    SIGNOFF OPEN mtf_metal (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

The one open check is the mutant bar, 25 of 30 against 26, with release 1.1's survivors and a row of its own in
`signoff/pending`; none of them is in the new logic, and 13 hand-made faults of it each fail a bench run
(`make metal-faults`). `equiv` proves the final netlist against the resynthesized patched RTL and `rtl` against
the patched RTL, and `frozen` keeps ports, pins, pin order, outline, placement, base layers and the clock tree
apart from the three spare flops that the change puts on clock leaves.

### Targets of release 1.3

Figures of run 029.

| Target | Measured | Source |
|---|---|---|
| Cells added, removed, moved, resized | 0 added, 0 removed, 0 moved, 0 resized; filler unchanged | sign-off `frozen`, `metal/check.py` |
| Spares taken | 23: `inv_1` 3, `nand2_1` 6, `nor2_1` 1, `a21oi_1` 2, `o21ai_1` 3, `buf_4` 2, `sdfrbpq_1` 3, `antennanp` 3, in groups g07, g16, g17, g18, g21 and g23 (integration notes, Spares taken) | `build/metal-stage/spares_used.txt` |
| Nets rerouted | 62 by sign-off's `frozen` and `metal/check.py`: 42 nets of release 1.2 changed (13 that the new logic reads, 2 clock leaves, 2 reset copies, 3 scan enables, 2 chain nets, 1 old next-state net, 15 tie nets, 4 held nets routed again beside violations) and 20 new; 2 more held nets routed again came back with the same shapes | sign-off `frozen`, `metal/check.py` |
| Masks that differ | Metal1 to Metal5 and Via1 to Via4; Metal1 only as Via1 pads reaching past pin shapes (24 cuts, 0.458 um2); no layer below Metal1 | `make metal-masks` |
| Timing, both modes | setup +0.011 ns (func, slow); hold +0.017 ns (fast) and +0.098 ns (slow), both modes; the new paths' worst hold +0.268 ns (fast) | sign-off `slack` |
| Electrical limits | pass (19 of 19 items) | sign-off `electrical` |
| Clock tree | insertion 3.406, skew 0.561, spread 0.136 ns (limits 4.0, 0.6, 0.2) | `make metal-own-clock-tree` |
| Static IR drop at 1.25 x full load | VDD 5.475 mV, VSS 5.165 mV (limit 24 mV) | `flow/ir_drop.py` |
| Power windows | idle 8.0%, half rate 55.0% | `flow/power_windows.py` with the patched bench |
| Scan shift | 8 chains, 3,995 flops with the 3 new ones on chain 2, 0 wrong bits; 49 spare flops off the chains | `flow/scan_shift.py` |
| Flops behind clock gates | 97.7%, the 3 spare flops in use counted as logic | `flow/check_clock_gates.py` |
| Utilization | 52.05% | `flow/check_floorplan.py` |
| Time from release 1.2's database to sign-off | 43 min stage at 2 threads (patch 5, assignment 1, routing 22, antennas 5, timing 4, final steps 5, check 1), 58 min sign-off at `-j 2` beside run 028 | run record 029 |

`make metal-views` writes release 1.3's views to `build/metal-views/`, and all 74 view checks passed on run 029.

## Release 1.4

Release 1.4 has release 1.3's function on a new layout with less power, taken mainly from the clock network, and is
a drop-in for release 1.3 (specification, Release 1.4). Its sources are `rtl/` with release 1.1's, release 1.3's
and its own patches (`power/*.patch`), resynthesized, so the input-held logic is ordinary logic. It carries three
repairs (specification, Release 1.4, Repairs): the input clock also runs in the cycle after each accepted beat,
so that a beat accepted alone is written with the tile buffers' clock running; the `shift` constraints time the
functional inputs with the tester's delay, so that every register has a clock in `shift`; and the four-state reset
simulation runs on release 1.4's own sources. Its layout is run 036, from `make signoff-1.4` in an empty build
resumed twice on the same flow database (run record Run 036: release 1.4 with macro diodes outside the fanout
count). The clock tree uses `sg13g2_buf_8` without dummy loads (run record Run 032), and the spare groups of
release 1.2, with two `dlygate4sd3_1` each, are placed on the final database.

The macros' own wires and gates lie inside them, where sign-off's `antenna` check, which reads check_antennas, does
not see them. Run 036 has an `sg13g2_antennanp` beside each of the 3,218 macro input pins on a signal net and each of
the 704 cell inputs on nets that macro outputs drive, placed before global routing, each diode kept on its own pin's
net through the later repairs (`flow/macro_diodes.tcl`). The flow reads copies of the standard-cell Liberty in
which the diode's input has no fanout load (`flow/diode_liberty.py`), as sign-off's `electrical` check counts a
diode as capacitance only: with the stock Liberty, run 035's repairs buffered nets that only the diodes put over the
fanout limit of 8, and it missed setup by 0.680 ns (run record Run 035). After its ECO loop, the flow also puts a
diode beside each gate within 10% of the limit in check_antennas' count (26 diodes in run 036; `flow/eco.tcl`,
`ANTENNA_GDS_MARGIN`). The spare stage writes each tie wire as one tree with junctions (`spare/wires.py`), since
the extractor read one tie net of run 036's first attempt as open.

The own GDS antenna check (`make power-own-antenna-gds`) runs a copy of the kit's antenna deck that counts a diode
or driver only from the metal layer that joins it, on the final GDS with the macros' layout. On run 036 it finds no
gate over the limit (29.7 min at 4 threads). Without the margin step, in the run's second attempt, it failed at two
gates away from the macros, which check_antennas had read just under the limit:

| Gate | Ratio in the GDS | check_antennas | Run 036's final layout |
|---|---|---|---|
| `u_tile_init.box_code[0]$_DFFE_PP_` (`sdfrbpq_1`), `SCD` | 201.0 from Metal4 | 198.6 | diode beside the pin, not listed |
| `_33668_` (`a22oi_1`), `A1` | 200.2 from Metal3 | 196.7 | diode beside the pin, not listed |

Release 1.4 is not signed off. Its sign-off run on run 036 ends in

    SIGNOFF OPEN mtf_power (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

The one open check is the mutant bar, 25 of 30 against 26, with release 1.1's five survivors and a row of its own in
`signoff/pending`.

### Targets of release 1.4

Figures of run 036, beside release 1.3's (run 029, or run 031 for its power by part).

| Target | Bound | Release 1.4 | Release 1.3 | Source |
|---|---|---|---|---|
| Standard-cell power at full load, clock network included | at most 90% of release 1.3's | 18.36 mW (75.1%) | 24.44 mW | `flow/power_windows.py` with release 1.4's bench |
| Clock network power at full load | at most 85% of release 1.3's | 9.17 mW (61.5%): trunk 3.77, leaves 1.67, clock wires 2.18, ungated subtree 0.38, balancing chains 0.23, no dummy loads or unloaded buffers | 14.90 mW | `make power-breakdown`, run record 031 |
| Idle cell power, half-rate total power | within 15% and 60% of full load | 7.9% (1.45 mW), 55.1% | 8.0%, 55.0% | `flow/power_windows.py` |
| Clock arrival at the reference register, midway between early and late, slow / fast | within 0.1 ns of release 1.3's | `clk` 3.238 / 1.366 ns, `ctl_clk` 3.187 / 1.337 ns | `clk` 3.236 / 1.402 ns, `ctl_clk` 3.251 / 1.399 ns (run 025, whose tree releases 1.2 and 1.3 kept) | sign-off's timing views |
| Setup, slow corner, both modes | at least 0 | +0.262 ns (func), +20.854 ns (shift) | +0.011 ns | sign-off `slack` |
| Hold, both corners and modes | at least 0 | +0.003 ns fast, +0.043 ns slow | +0.017 / +0.098 ns | sign-off `slack` |
| Register clock pins unclocked in `shift` | none | 0 of 4,009, the 58 spare flops tied off | 174 | sign-off's `shift` views, `flow/shift_clocks.tcl` |
| Clock tree: insertion, skew, spread | 4.0, 0.6, 0.2 ns | 3.405, 0.587, 0.140 ns | 3.406, 0.561, 0.136 ns | `make power-own-clock-tree` |
| Static IR drop at 1.25 x full load | 24 mV | VDD 6.264 mV, VSS 4.600 mV | VDD 5.475, VSS 5.165 mV | `flow/ir_drop.py` |
| Flops behind clock gates | at least 92% | 97.7% | 97.7% | `flow/check_clock_gates.py` |
| Scan shift | pass | 8 chains, 3,995 flops, 4,502 shifts, 0 wrong bits | 3,995 flops, 0 wrong bits | `flow/scan_shift.py` |
| BIST and the macro rule | pass | sign-off's `gatesim` 24 of 24, the macro assertions in every bench run | the same | sign-off `gatesim`, `bench` |
| Cycle budget | 21,000 cycles a tile | 17,359 | 17,359 | sign-off `bench` |
| Outline and utilization | release 1.0's | `frozen` ports, pins, pin order and outline kept; 51.99% | 52.05% | sign-off `frozen`, `flow/check_floorplan.py` |
| Spare groups | release 1.2's with two delay cells | 29 groups of 22, largest distance 655.0 um | 26 of 20, 518.2 um | `make power-spare-groups` |
| Hold cells | counted | 1,054 before the ECO loop, 21 in it, 1,075 in all | 1,072 in release 1.0's final database | flow log |

The full-load total with the counted macro clock pins is 35.54 mW, and sign-off's own power figure reads 25.95 mW
against release 1.3's 31.96 mW. The clock network keeps 57 cells that the ECO loop added to balance the routed
tree (run record Run 036).

## Using it

The project needs these tools on the machine: the `signoff` command (the project's sign-off, configured for release 1.4
in `signoff/mtf_power.toml`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in slang front end,
Verilator 5, Icarus Verilog, KLayout, Python 3.11 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what it uses, then runs the steps of `make ci`, the last two side by side |
| `make ci` | on release 1.4: the model checks, a dry run of both release targets (`make releases-dry`), the GDS antenna check on its bad input, the tie wires written as trees on drawn wires (`make spare-wire-tree`), the four-state reset simulation and its bad input, bench, mutants and coverage, the flow through placement and its checks |
| `make bench` | the self-checking testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make model-check` | the reference model against a direct definition, and the cases against their generator |
| `make flood-unit` | the flood core's own bench against the model |
| `make place`, `make final` | the flow through placement, or to GDS |
| `make utilization` | the outline that 52% of the synthesized cell and macro area gives |
| `make signoff` | release 1.4 in one piece from an empty build (`make signoff-1.4`) |
| `make signoff-chain` | at commit 6583576, releases 1.0 to 1.3 by dependency: release 1.0's flow, sign-off (`--record`) and own checks, release 1.1's ECO, release 1.2's spare stage and release 1.3's metal stage each on the release before, their sign-offs and own checks, and release 1.3's views with their checks (`flow/releases.sh`, Release chain) |
| `make signoff-1.4` | release 1.4 in one piece: the start of `frozen`, its own flow to GDS, the spare stage, sign-off of `signoff/mtf_power.toml` (`--record`), own checks, group table, clock-tree figures, views and power breakdown (`RELEASES_SET=1.4 flow/releases.sh`) |
| `make signoff-1.0` | release 1.0 alone: the flow to GDS with the ECO stage, the whole sign-off run, the own checks and the views |
| `make views`, `make views-check` | the hand-off views (GDS, netlists, LEF, Liberty and SPEF by corner, SDC by mode) in `build/views/`, and their checks |
| `make views-bad-inputs` | each view check run on a bad input that it must fail (12 trials) |
| `make own-checks` | the own checks on the final netlist and layout: scan shift, reset domains, gated flops, four-state reset, clock tree by region, floorplan, power windows and drop |
| `make own-mutant-ports` | the surviving mutants, each patched into a copy of the RTL, against the clean RTL at the ports in every bench run, also part of `make own-checks` |
| `make eco-sources`, `make eco-bench`, `make eco-verify` | release 1.1: the patched copies under `build/eco/`, their bench, and bench with mutants and coverage |
| `make eco-flood-unit` | the flood core's own bench on release 1.1's patched copies against the patched model, at box limits 1, 7 and 8 |
| `make eco-final` | release 1.1's layout: the patched RTL synthesized, the ECO stage on release 1.0's final database, and the flow's fill and final steps with the ECO loop |
| `make eco-signoff` | `make eco-final`, then the sign-off of `signoff/mtf_eco.toml` (`--record`), `make eco-own-checks` and release 1.1's views with their checks |
| `make eco-picture` | the picture of the cells that the ECO added and removed (`runs/025-eco-cells.png`) |
| `make spare-stage` | release 1.2's spare stage on an existing release 1.1 database: groups placed, tie nets routed with every other wire held, the stage check, fill and final steps, DEF comparison |
| `make spare-signoff` | release 1.1's layout, the spare stage, the sign-off of `signoff/mtf_spare.toml`, `make spare-own-checks` and release 1.2's views |
| `make spare-groups`, `make spare-picture`, `make spare-bad-inputs` | the group table and largest distance, the picture of the spares, and the stage's checks on bad inputs |
| `make spare-check-trials` | the own checks on copies of release 1.1 with spare groups added, good and with open inputs |
| `make metal-sources`, `make metal-bench`, `make metal-faults` | release 1.3: the patched copies under `build/metal/`, their bench, and the 13 hand-made faults of the new logic, each of which must fail a run |
| `make metal-synth`, `make metal-stage` | release 1.3's patched synthesis, and the metal-only stage on an existing release 1.2 database: patch, assignment, routing of the change's nets with every other wire held, antennas, timing, final steps and stage check |
| `make metal-signoff` | the sign-off of `signoff/mtf_metal.toml` (`--record`), `make metal-own-checks` and release 1.3's views |
| `make metal-masks`, `make metal-masks-bad-input` | the layers on which release 1.3's GDS differs from release 1.2's, by merged region, and the script on four bad inputs |
| `make metal-check-trials`, `make metal-bad-inputs`, `make metal-picture` | the own checks and the stage check each on a spare in use missing from its table, and the picture of the taken spares |
| `make metal-power-breakdown`, `make metal-power-breakdown-bad-input` | release 1.3's power by part on its final database and the traces of its power windows, and the script on three bad inputs |
| `make power-trial`, `make power-trial-grt` | a tree-step trial on an existing placement (`power-trial-grt` with the flow's repair and global route too), with `TRIAL_CTS_ARGS`, `TRIAL_PRUNE` and `TRIAL_REPAIR`: the clock report, clock-pin transitions and the clock network's power from measured gate rates |
| `make power-sources`, `make power-bench`, `make power-verify` | release 1.4: release 1.3's patched copies with `power/*.patch` under `build/power-src/`, their bench, and bench with mutants and coverage |
| `make power-flow-checks` | release 1.4's flow through placement, with the clock gate, reset domain, floorplan, supply and shift clock checks and early sign-off |
| `make power-own-reset-states`, `make power-reset-states-bad-input` | the four-state reset simulation of release 1.4's patched copies, and the same on a copy with the input-held interrupt bits left out of the reset, which must fail |
| `make power-own-mutant-ports`, `make power-mutant-ports-bad-input` | the five surviving mutants, each patched into a copy of release 1.4's patched RTL, against that RTL at the ports in release 1.4's twelve bench runs, also part of `make power-own-checks`; and mutant 2, which the bench catches, held to equal cycles, which must fail |
| `make power-own-shift-clocks`, `make power-shift-clocks-bad-input` | the register clock pins that no clock reaches in `shift` on release 1.4's final database, and the same under the constraints that held the functional inputs by case analysis, which must fail |
| `make power-own-antenna-gds`, `make power-antenna-gds-bad-input` | the antenna rule on release 1.4's final GDS with the macros' own metal and gates, in a copy of the kit's antenna deck that counts a diode or driver only from the layer that joins it (`flow/antenna_gds.py`), also part of `make power-own-checks`; and the same on four drawn gates (`tests/antenna/mini_gds.py`), of which it must list the two over the limit, one of them with a diode joined only at Metal3, and on an SRAM from the kit's GDS with 120 um of Metal2 on its pin `A_ADDR[7]` (`tests/antenna/sram_gds.py`), which must fail without a diode (ratio 218.4) and pass with one at the wire's end |
| `make spare-wire-tree` | the spare stage's tie wires written as one tree with junctions (`spare/wires.py`, `encode_as_tree`), on drawn wires (`tests/spares/wire_tree.py`): a wire in the shape that the extractor read as two nets must come out as one piece with the same vias and metal, and copy opcode for opcode; one with a cut must come out in two pieces, which `spare/route.py` refuses |
| `make power-picture` | the routed layout picture of release 1.4 (`runs/036-routed.png`) |
| `make power-start`, `make power-start-agreement` | release 1.4's start of `frozen` (release 1.0's flow up to pin placement), and its ports, pins, pin order and outline against release 1.3's final database |
| `make metal-hold-shift` | hold of release 1.3 against release 1.2 on their sign-off parasitics: the capture clock path of `u_restore_walk.record_valid/SCD` stage by stage and every endpoint that lost more than 2 ps at the fast corner, with the nets whose capacitance moved (`HOLD_SPARE_BUILD` and `HOLD_METAL_BUILD` name the builds) |

Results of the flow go to `build/flow/results/ihp-sg13g2/mtf/base`, those of release 1.1 to `.../mtf/eco` and
those of release 1.2 to `.../mtf/spare`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases, the flood core's bench, planted faults, the antenna check's drawn gates |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's merged file |
| `flow/` | flow configuration, synthesis, floorplan, grid, pins, scan and checks |
| `signoff/` | sign-off configuration, the specification's limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `eco/` | release 1.1: patches of the RTL, model and bench, the ECO stage |
| `spare/` | release 1.2: the spare stage, its checks and the group table |
| `metal/` | release 1.3: patches of the RTL and bench, hand-made faults, the metal-only stage, its own checks and mask comparison |
| `power/` | release 1.4: patches of the RTL and bench, the power breakdown, the tree trials, the flow settings, the start of `frozen`, and its own checks |
| `runs/` | run table and run records |

The RTL's own bench results are those of the sign-off command (run 024): all eleven runs pass, the mutant check
catches 25 of 30 drawn mutants over all modules (bar 26) and 17 of 20 in control logic, and coverage passes. Four
neighbour lanes are built; the cell counts for 2, 3 and 4 lanes lie within 3% of each other, and only 4 lanes meet
the tile time (run record Cell count against the number of lanes).

## Open items

- **Antenna rule in the GDS.** Sign-off's `antenna` check reads check_antennas, which sees of a macro only what its
  LEF states, and the kit's own antenna deck takes any diffusion on a net as protection, whatever the layer at which
  it joins the gate. `make power-own-antenna-gds` stands in on release 1.4's final GDS (`flow/antenna_gds.py`) and
  passes on run 036. The GDS of releases 1.0 to 1.3 and of runs 033 and 034 were not checked with it on this
  machine; runs 033 and 034 were reported with two nets at macros over the limit (run record Run 035), and releases
  1.0 to 1.3 have no diodes at the macros either. Gates away from the macros are held to the GDS count only through
  the margin step's 10% in check_antennas' count; run 036's nearest two were 1.2% and 1.8% apart.
- **Report of the GDS antenna check during a run.** `flow/antenna_gds.py` leaves the last run's
  `antenna_gds.txt` in place until it writes the new one, so the folder shows an earlier verdict for the half hour
  that the check takes. The make target's exit status is the check's own.

- **Mutant bar.** 25 of 30 over all modules against 26 (run 024), the one row in `signoff/pending`. It starts
  with `tool:`, because the check's proofs of survivors 10, 12, 13 and 24 stop undecided at CPU limits of 20 s
  and 19 s, which `patience = 10` leaves unchanged under sign-off 1.6d as well (run record Mutant proofs of run
  017, and run record Run 024: closing run, Release 1.0). `make own-mutant-ports` stands in: it patches each
  survivor into a copy of the RTL and finds no output of 10, 12, 13 or 24 changed in the eleven bench runs, and
  only the timing of the output beats of 14, a latency that the specification leaves free. Two of them break the
  macro rules of the specification (access and clock of each macro), which only a check inside the design could
  see, and sign-off refuses a bench that reaches there. Two port checks, registers read during traffic and the
  input hold with both tile buffers full, catch none of the five (run record Run 023: macro rules and the port
  checks).
- **Setup margin.** +0.013 ns at sign-off, at `u_flood_ctrl.u_level_queue.a_below_q[4]` in the level queue,
  then at the label banks' address pins (LB1 `A_ADDR[6]`, +0.067 ns).
- **Hold cells of the tree step.** The tree step's repair judges hold in a view with both corners loaded and adds
  894 hold cells. On release 1.0's tree before repair, that view has 774 endpoints under the 0.05 ns margin and
  sign-off's four one-corner views 731; the 43 extra are registers of `ctl_clk`, whose generated-clock latency at the
  fast corner takes the slow corner's delay up to its gate (run record Run 032). Two ways round it failed, and the
  hold cells draw 0.07 mW, so the flow's repair stays.
- **Coupling onto held clock nets.** A metal-only change's new wires couple onto held clock nets beside them, which
  moved the capture clock of `u_restore_walk.record_valid` 11 ps later in release 1.3 (run record Run 030). The
  stage's hold estimate before assignment cannot see it; only sign-off's extraction does.
- **Clock report and the ungated subtree.** `flow/clock_report.tcl` lists the subtrees of the root gates and of a
  `clock_free_root` buffer that no netlist has, so its spread of subtree means leaves out the ungated subtree.
- **Liberty of the SRAMs.** The ECO stage's timing (`flow/eco_timing.tcl`) and the view scripts
  (`flow/write_arrivals.tcl`, `write_liberty.tcl`, `check_liberty.tcl`, `check_sdc.tcl`) read the kit's SRAM
  Liberty, while sign-off reads the flow platform's copies where they exist. The nine pairs (512x64, 1024x64 and
  256x64 at three corners) were compared in full, and each differs in one line, the `max_capacitance` of
  `A_DOUT`: `"6.4e-14"` in the platform's copy, `0.064` (pF) in the kit's. How each tool reads the quoted value
  was not tested. The 1024x32 and two-port 256x32 macros have no platform copy.
- **No spare cells in releases 1.0 and 1.1.** A change on the metal layers alone is possible only from release 1.2
  on. Release 1.3 is the first such change (run 029).
- **No delay cell among the spares of releases 1.2 and 1.3.** Their groups hold no `dlygate` cell, and a `buf_4` or
  an inverter pair gives far less delay at the fast corner. Release 1.3 paid nothing for it: every new path met hold
  with +0.268 ns or more at the fast corner. Release 1.4's groups hold two `dlygate4sd3_1` each.
- **Mutant bar of release 1.4.** 25 of 30 against 26 with release 1.1's five survivors in runs 033, 034 and 036, a row of
  its own in `signoff/pending`. `make power-own-mutant-ports` stands in on release 1.4's patched copies; run at commit
  acca7f3 (716 s at 4 threads), it found no output of 10, 12, 13 or 24 changed in any of the twelve bench
  runs, and equal output beats with other timing for 14 in seven runs. Its bad input, mutant 2 held to equal
  cycles, fails 11 of the 12 runs (all but idle).
- **Release 1.3's clock arrival.** The targets table compares release 1.4's reference-register arrivals with run
  025's, the tree that releases 1.2 and 1.3 kept apart from three spare flops; release 1.3's own database was not
  rebuilt on this machine to read them again. In run 036, `ctl_clk` is 0.064 ns earlier at the slow corner and
  0.062 ns earlier at the fast one, and `clk` 0.036 ns earlier at the fast corner.
- **ECO loop's clock cells.** The ECO loop added 57 cells to balance release 1.4's routed tree in run 036 (spread
  0.784 ns after routing), which run at full load. Their power was not split out of the trunk and leaf figures.
- **Bench time.** The twelve runs of release 1.4's bench take 49 to 59 s in all, over the 40 s that `design.json`
  gives; sign-off notes it and passes.
- **Mutant bar of release 1.3.** 25 of 30 against 26 with release 1.1's five survivors, none in the input-held
  logic, which the draw does not reach; a row of its own in `signoff/pending`, and 13 hand-made faults stand in.
- **Timing check of the metal stage.** `metal/timing.tcl` repeats most of `spare/prefill_check.tcl`, with two
  timing sessions at a time in place of four; the two are not yet one script.
- **ECO loop of release 1.0.** `flow/eco.tcl` counts antenna diodes as fanout, so a repair round on release 1.0's
  final database splits `clkbuf_1_1_0_clk_out_regs` again and stops on the name of release 1.0's own split, and a
  loop that routes nothing stops with DRT-0002 at its last check. The ECO stage works round both (run record Run
  025: box-limit ECO of release 1.1), and the script stays as release 1.0 has it.
- **Antenna diodes on a clock net.** Antenna repair put eight diodes on the net of `clkbuf_1_1_0_clk_out_regs`.
  Sign-off counts them as capacitance and not as fanout, and the net meets its limits.

