Flood core timing at placement
==============================

The first placement (``r001``) put the flood core's level searches and write queues at the top
of the failing setup endpoints at the slow corner, next to the BIST compare::

    u_flood_ctrl.u_level_queue.occupied_below[2]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    8.94   12.98   -4.05 (VIOLATED)
    u_flood_ctrl.u_pending_nodes.pending_below[0]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    9.24   12.29   -3.05 (VIOLATED)
    u_flood_ctrl.wq_q[249]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    9.43   11.04   -1.61 (VIOLATED)

Both searches took the current level through a compare onto all 256 bits of their bitmap
before a 256-way priority tree, and the first gate of the tree saw the level 4.2 ns after the
clock, behind six buffers. The occupancy search also decoded every push of the cycle onto the
bitmap after comparing its level with the current one. The write queues waited for the hold
decision of the compare stage, which reached them through the push chain of the level stack,
and for the stack link that the label banks return in the same cycle.

Fix
---

The flood core was restructured in five steps, each with the unit bench at 2, 3 and 4 lanes
and the top-level bench passing, and with the same cycle count on every unit bench tile.

* The masks of the levels below the current one are decoded from the next level and
  registered with it. The occupancy search merges only the highest push below the level,
  which the execute stage already computes, and the bits of the current level are written
  when the flood leaves it. Pushes learn at the compare whether they land on the current or
  the saved stack, and the pixel returned behind a holding compare enters the stack update at
  its last step.
* The parent candidates of a close are compared in pairs at once, and the compares only steer
  the selection.
* A compare takes a tracker entry when any neighbour is open, which needs no gray compare. The
  below-masks are stored inverted, because synthesis merged the true ones with level bits and
  hung the searches on the level's fanout.
* Both searches run in two steps over 16 groups of 16 levels, so that every mask bit drives one
  group or one bit position. The link of a push comes from the registered stack state.
* The bitmaps are cleared in the cycle after start from a register, which takes the start
  input off 512 flops.

The level search keeps its single cycle. A push below the current level is made only by the
execute stage, so the occupancy search registers, at the end of every cycle, the bitmap
together with that cycle's highest such push, and the pending search registers its bitmap as
before. The pipeline stages are unchanged, so a pixel still reaches its neighbours' pushes in 4
cycles with 4 lanes and in 5 with 2 or 3 lanes.

Runs
----

``base0`` and ``v1`` to ``v5`` were placed in ``build/ftime`` with one copy of the flow scripts
and of the other units' RTL, so that only the flood core differs. ``base0`` is the flood core
before the change and ``v5`` the last step. ``t1`` is the repository's flow on the working tree
after the last step, which also held other units' uncommitted edits. Timing is the slow corner
on ``3_place.odb`` with placement parasitics and ideal clocks, before any timing repair. Each
figure is the worst setup slack at the D pins of the register group, in ns.

=============================================  =========  =========  =========  =========
register group                                 ``r001``   ``base0``  ``v5``     ``t1``
=============================================  =========  =========  =========  =========
``u_level_queue.occupied_below``               -4.05      -1.04      +3.45      +2.73
``u_level_queue.occupied_below_valid``         -1.02      +1.37      +3.90      +3.09
``u_pending_nodes.pending_below``              -3.05      +0.17      +2.21      +2.87
``u_pending_nodes.pending_below_valid``        -1.74      +0.22      +1.98      +2.29
``wq_q``                                       -1.61      -0.10      +2.00      +2.03
``u_level_queue.occupied_q``                   -0.81      -1.04      +1.88      +2.42
``u_pending_nodes.pending_q``                  -1.04      +0.41      +2.64      +2.80
tracker (``t_pend_q``)                                    -0.18      +1.54      +2.29
worst flood register                           -4.05      -1.04      +1.54      +1.50
design WNS                                     -5.33      -3.20      -2.92      -0.58
design TNS                                     -168.07    -54.67     -7.01      -1.87
cells after ``repair_design``                             38,339     36,503     36,354
=============================================  =========  =========  =========  =========

The ``r001`` column is taken from that run's endpoint report, which lists 40 endpoints of the
group, so the tracker is not in it. Placement alone moved single groups by about 1 ns between
the steps: the tracker went from +1.88 to +0.73 between ``v1`` and ``v2`` with its logic
unchanged. The design WNS of ``v5`` and ``t1`` is set by ``u_mbist`` and
``u_tile_sequencer.tile_count``.

Open
----

The enable pins of the label banks are the flood core's weakest endpoints after the change
(+0.80 ns on the write enable of LB2 in ``v5``, +1.32 ns on its read enable in ``t1``). They are
on the loop in which a link returned by a bank is checked against the bank's write queue and
issued as the next fetch in the same cycle. Clock tree, routing, hold and the fast corner were not run for these changes.

In ``v3`` and ``v4`` synthesis chose ``sg13g2_dlygate4sd2_1`` for one buffer, and
``flow/scan_replace.tcl`` stopped on it, because its check for flops without a scan twin matches
every cell name beginning with ``sg13g2_dl``::

    Error: floorplan.tcl, 157 scan_replace: _28781_ (sg13g2_dlygate4sd2_1) has no scan twin

Runs ``v3`` to ``v5`` used a copy of the script whose check matches only ``sg13g2_dlh`` and
``sg13g2_dll``. The netlists of ``v5`` and ``t1`` hold no delay cell, and the script in the
repository is unchanged.
