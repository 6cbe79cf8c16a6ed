Placement by wire length, with scan in the flow
===============================================

With scan replacement and stitching in the flow (``flow/scan_replace.tcl`` after the
floorplan, ``flow/scan_stitch.tcl`` after the first placement), run ``r002`` placed the block
with the flow's routability mode at a target density of 0.60. The placer judged 40% of its
tiles overflowed and inflated the cells by that much::

    [INFO GPL-0042] Number of overflowed tiles: 57253 (40.43%)
    [INFO GPL-1012] Total routability artificial inflation: 236304.13 (+39.78%)

Global routing of the same placement, on Metal2 to Metal5 with an adjustment of 0.3, found
no overflow on any layer (24.2% of the tracks used). The placer's estimate spreads each net's
demand over its whole bounding box, and 42% of the core is SRAM with only Metal5 free above
it, which is the likely cause; where its overflowed tiles lie was not mapped. The inflation
pushed the flood core out of its channel and lengthened its wires.

Fix
---

``GPL_ROUTABILITY_DRIVEN`` is now 0 and ``PLACE_DENSITY`` 0.70. The flood channel between the
two rows of label banks takes 55% of the left column's spare height (407 um, up from 296 um),
and the bus channel below the node banks 15%, since the first placements left both that
channel and the node-store channel nearly empty.

Both settings were run on one netlist (RTL as of 21:40, ``LANES`` of 4, 3,816 scan flops):
``r004`` with the old placement settings and ``r003`` with the new ones, both with the new
channel heights. Timing is the slow corner on ``3_5_place_dp.odb`` with placement
parasitics and ideal clocks, before any timing repair.

================================  ===============  ===============
figure                            ``r004`` before  ``r003`` after
================================  ===============  ===============
placer inflation                  +35.67%          none
legalized HPWL                    3.487 m          2.905 m
global route wire length          4.649 m          4.105 m
global route usage, overflow      24.07%, 0        20.85%, 0
setup WNS                         -7.57 ns         -5.32 ns
setup TNS                         -238.66 ns       -40.29 ns
failing endpoints (of 400 shown)  348              28
cells placed                      39,061           39,096
utilization over the L            52.04%           52.04%
global placement time             2 min 44 s       1 min 28 s
================================  ===============  ===============

Utilization counts the macros and the cells of the netlist, scan flops included, and leaves
out the 2,535 buffers of ``repair_design`` (52.54% with them). ``flow/check_floorplan.py``
passed on ``r003``, including eight chains of 477 flops from ``scan_in[i]`` to
``scan_out[i]``. ``signoff run --early`` on ``r003``'s ``3_place.odb`` gave SIGNOFF PARTIAL
with ``sdc``, ``constrained`` and ``exceptions`` passed.

``004-placement-density.png`` shows ``r003``: the flood core fills its channel and runs on past
the right end of HQ, ``ctl_regs`` sits at the notch corner, ``axis_in`` under TB0 and
``axis_out`` under TB1 and between the buffers and RL.

Open
----

The worst path is still the BIST compare (``u_mbist.expect_q2`` to ``u_mbist.fail[0]``,
-5.32 ns), which reads every memory group's data in one cycle. The flood core's worst are
``u_flood_ctrl.u_pending_nodes.pending_below[0]`` (-1.69 ns) and
``u_flood_ctrl.u_level_queue.occupied_below[1]`` (-1.63 ns), and ``u_tile_sequencer.tile_count``
misses by up to 1.63 ns. Routing congestion after the clock tree and repair was not run.
