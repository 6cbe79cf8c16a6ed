Run 025: box-limit ECO of release 1.1
======================================

Run 025 makes release 1.1, the programmable box limit (specification, Release 1.1), as a functional ECO on the
final database of release 1.0, which is run 024's. It ran in a clone of the ECO work with run 024's build of the
base variant beside it, at 10 threads for every stage, in the variant ``eco``. Release 1.0's RTL, bench,
constraints and flow scripts are unchanged, and the stages are those of ``make eco-final``.

Patch
-----

The patched RTL was synthesized with the flow's script (29,451 cells, against 30,327 for release 1.0, since ABC
maps the whole design afresh). ``eco/patch.py`` then compared it with release 1.0's final netlist::

    patch: 21 new registers, 4 register or macro pins and 0 ports of release 1.0 changed, 121 cells copied,
           97 nets taken from release 1.0 and 12 through an inverter

The new registers are the three bits of the box code in ``ctl_regs``, the head copy and the two buffer copies in
``axis_in``, the copy in ``tile_init``, the latch in ``pending_nodes``, and ``held_data[15:13]`` of the AXI4-Lite
write, which release 1.0 had swept as unread. The changed pins are the D inputs of ``s_axil_rdata[13]`` to ``[15]``
and of ``u_flood_ctrl.node_rec[28]``, the kept bit of a closing node. Without the nets taken from release 1.0 by
their value over 1,024 random states, the cone of ``node_rec[28]`` alone was 461 cells and the patch 576. Synthesis
named four registers differently from release 1.0 (two merged pairs of the level queue, two unnamed context
registers), and ``eco/renamed.txt`` maps them.

ECO stage
---------

``eco/edit.tcl`` read release 1.0's final database, removed the filler, and made the edits in 15 minutes::

    eco: 175 cells added, 8 of them inverters, 4 clock buffers and 18 tie cells
    eco: 14 nets of release 1.0 over the fanout limit left to the loop, 3 inputs given a buffer chain
    eco: 58 cells removed
    eco: 8 antenna diodes taken off clknet_1_1_0_clk_out_regs
    eco: 175 cells added, 58 removed, 323 nets rerouted, 21 scan flops stitched, 1 nets left to the loop's antenna repair

The 175 cells are the 121 copied cells, 21 scan flops, 8 inverters, 4 clock buffers, 18 tie cells and 3 input
buffers for ``s_axil_wdata[15:13]``. Every start cell was locked while the new ones were legalized, so no start
cell moved. The 58 removed cells are the old cones that drove only the four changed pins, listed in
``eco_removed.txt`` beside the database. Each new register went on the clock leaf of a register behind the same
clock gate where the leaf had fewer than eight sinks, and the four clock buffers are copies of full leaves' buffers
on the same parent nets. Each new register went into the scan chain just ahead of that register. The chains are now
497, 511, 503, 496, 496, 497, 496 and 496 flops long (3,992 in all).

The loop of release 1.0
-----------------------

The flow's fill step then ran ``flow/eco.tcl`` unchanged. Its round 0 timed the edited ``5_2_route.odb`` in
sign-off's view, and round 1 repaired it::

    eco round 0: setup 0.011, hold 0.009 ns at 0 endpoints, skew 0.567, spread 0.137, insertion 3.404 ns, 11 electrical misses, 941 hold cells
    eco: round 1, 40 nets to route again
    eco round 1: setup 0.011, hold 0.019 ns at 0 endpoints, skew 0.562, spread 0.140, insertion 3.404 ns, 0 electrical misses, 950 hold cells
    eco: every figure met after 1 rounds

Round 1 added 11 buffers for the fanout misses and 9 delay cells for hold (3 of them on the new
``held_data[15:13]`` inputs). The antenna repair after the rounds put one diode back on the clock net above. The
fill step, final report and GDS took 30 minutes.

Two faults of the loop surfaced in this run, and both are worked around in the ECO stage, because release 1.0's
flow scripts stay unchanged:

- The loop counts antenna diodes as fanout, where sign-off does not. Release 1.0's final database has eight
  diodes on ``clknet_1_1_0_clk_out_regs``, so its driver reads 16 against 8. A repair round then splits that
  driver again and stops with ``invalid command name "NULL"``, because the name of the copy,
  ``clkbuf_1_1_0_clk_out_regs_split1``, is taken by release 1.0's own split. In release 1.0 the diodes came only
  after the rounds. The ECO stage takes the diodes of such a net off and routes it again, and the loop's antenna
  repair adds what the new route needs.
- A loop that meets every figure in round 0 and finds no antenna to repair stops with ``DRT-0002 Detailed routing
  has not been run yet`` at its last check. Two trial runs, in which the ECO stage had already buffered the fanout
  misses itself, ended so. The stage now leaves the nets that it puts over the fanout limit to the loop's
  ``repair_design``, whose round routes.

Sign-off
--------

``signoff run signoff/mtf_eco.toml --record -j 10`` took 35 minutes::

    OPEN  mutants      1 of 2 items passed, 1158 s
    PASS  frozen       4 of 4 items passed, 323 s
    PASS  equiv        6 of 6 items passed, 68 s
    SIGNOFF OPEN mtf_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

``equiv`` proves the final netlist against the resynthesized patched RTL, the four renamed registers included, and
``rtl``, ``bench`` (twelve runs) and ``gatesim`` pass. The first start of this check stopped at once, because the
clone lacked the patched copies under ``build/eco/``; ``make eco-sources`` made them and the run above followed.

=========================================  ===================  ===================
figure                                     run 024 (1.0)        run 025 (1.1)
=========================================  ===================  ===================
setup slack, func slow (ns)                +0.013               +0.011
hold slack, fast (ns)                      +0.021               +0.019
hold slack, slow (ns)                      +0.102               +0.110
placed cells                               34,625               34,760
synthesized cells                          30,327               29,451
power at the workload (mW, sign-off)       31.93                31.95
static drop, sign-off (mV)                 2.44                 2.44
clock insertion, skew, spread (ns)         3.403, 0.567, 0.141  3.404, 0.562, 0.140
=========================================  ===================  ===================

The ``frozen`` check keeps ports, pins, pin order and outline, and gives 195 cells added, 58 removed, 0 resized,
0 moved and 859 nets whose wires differ. It counts the loop's cells among the added ones, and the taken-off diodes
not at all, since they have no logic. Layout with the ECO's cells: ``runs/025-eco-cells.png`` (added in red,
removed in blue, from ``make eco-picture``).

Own checks
----------

``make eco-own-checks`` passes every check on the ECO's database, with its own folders (``build/eco-reports``,
``build/power/eco``) and sign-off's extraction of ``mtf_eco``.

===============================  ======================================================================
check                            result
===============================  ======================================================================
scan shift                       8 chains, 3,992 flops, 4,601 shifts, 0 wrong bits
reset domains                    every asynchronous reset pin tied inactive or on its own synchronizer
gated flops                      97.7% of 3,992 flops behind a gate
floorplan                        every rule holds, 52.05% of the core, 53.86% with the resizer's buffers
power windows                    full load 41.61 mW, idle 7.9% of full-load cell power, half rate 55.0%
drop                             5.49 / 5.16 mV (VDD / VSS) at 1.25 x full load
clock tree                       insertion 3.404, skew 0.562, spread 0.140 ns, all within budget
===============================  ======================================================================

The views (``make views views-check`` with the ECO's folders, as ``make eco-signoff`` gives them) passed all 74
checks on the second start: Liberty within 0.1 ps (inputs) and 5.6 ps (outputs) of flat timing at every corner,
SPEF equal to sign-off's extraction, SDC no looser than the source, LEF and drop-in. The first start stopped with
exit 1 at ``arrival_func_fast.tcl`` after a complete log, while a synthesis of the ECO variant ran beside it; the
cause was not found. ``make views-bad-inputs`` with the same folders then caught each of its 12 bad inputs.

Not done
--------

- The mutant bar of ``mtf_eco`` is open at 25 of 30 against 26, with the five survivors of release 1.0 and none in
  the box-limit logic, which the draw does not reach. Nine hand-made faults of that logic each fail the bench run
  ``box_limit``.
- Release 1.0 has no spare cells, so a change that touches only the metal layers was not possible. The ECO places
  new cells in the rows that the filler left free.
- The loop's two faults above stay in ``flow/eco.tcl``.
- ``make eco-signoff`` was not run in one piece from an empty build. The stages ran one by one in the order the
  target gives, with the base variant of run 024.
