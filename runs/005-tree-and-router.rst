Clock tree and routing on the polygon die
=========================================

The floorplan risk named the tree builder and the router as well as the steps up to
placement, so run ``r005`` went on from its placement through the clock tree, global and
detailed routing. It used the committed flow settings and the working tree's RTL at 21:57,
with the BIST compares registered per group. The tree used the trial settings of the scan run
(``SKIP_CTS_REPAIR_TIMING = 1``, ``POST_CTS_TCL = flow/cts_constraints.tcl``,
``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``), given on the command line, since the
tree is not yet part of ``flow/config.mk``. Six threads were used.

Every step took the L without complaint. The notch's obstruction kept all wiring out of it,
and nothing was drawn on TopMetal2::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Total wire length on LAYER TopMetal2 = 0 um.

The router needed 16 passes to clear 22,354 first-pass violations, then three rounds of
antenna repair (97 and 28 diodes) with short passes after each.

=============================  ==================================================
figure                         ``r005``
=============================  ==================================================
cells after placement          37,578
cells after routing            42,121 (1,306 hold buffers, fill left out)
global route usage, overflow   21.20%, 0 (after the tree)
detailed route violations      0, antenna violations 0
signal wire length             3.461 m: Metal2 0.772, Metal3 1.522, Metal4 0.466,
                               Metal5 0.701, TopMetal1 and TopMetal2 none
vias                           311,382
run time                       tree 2 min 11 s, global route with repair 14 min 50 s,
                               detailed route 47 min 42 s
=============================  ==================================================

``flow/check_floorplan.py`` passed on ``5_route.odb``, so the routed wiring stays on Metal1
to Metal5 and the grid on Metal1, Metal5 and TopMetal1. Utilization over the L is 51.97% for
the netlist's cells and 54.62% with the tree, repair and hold buffers.

Timing here is the flow's own, after the repair at global routing, and only a guide: setup
-0.536 ns at ``u_tile_sequencer.tile_count[15]``, hold -3.841 ns at
``u_ctl_regs.s_axil_rdata[0]``. The hold miss is the control clock's delay chain that the
scan run already found, and the tree settings are still open.

Not run: parasitic extraction, sign-off timing, the grid's static drop and the decks.
