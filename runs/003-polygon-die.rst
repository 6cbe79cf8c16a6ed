Polygon die through floorplan, grid and placement
=================================================

The block is an L whose notch holds the control processor cluster, so the first floorplan
run had to show that OpenROAD takes a six-point die through every step up to detailed
placement. Run ``r001`` took the full RTL (``LANES`` of 4) from synthesis to
``3_5_place_dp.odb`` with the outline, macros and pins of ``flow/floorplan.py``. A 400 um L
with a small netlist was tried first in plain OpenROAD sessions, and those trials are quoted
below where ``r001`` did not meet the same message.

What the tools accept
---------------------

``initialize_floorplan`` takes the die and core as point lists, cuts its rows to the L, and
puts a placement blockage and a routing obstruction on all eighteen layers over the notch::

    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 552 polygon-aware rows for site CoreSite.
    [INFO IFP-0102] Core area:                      7253216.410 um^2

The core area that it prints, and every utilization that the flow reports later (``Design
area 2812316 um^2 39% utilization``), is that of the bounding rectangle. The L's core is
5.4096 mm2, so utilization is computed by ``flow/check_floorplan.py`` instead. The global
placer fills the notch with fixed dummy cells (``GPL-0009 Dummy instances: 1338``) and
places nothing there. ``pdngen`` ends its straps at the L.

Three steps needed another construction:

* ``place_pins`` with any ``set_io_pin_constraint -region`` stops at once on a polygon die,
  even with a single bottom-edge region::

      Error: pins.tcl, 11 vector::_M_range_check: __n (which is 1762) >= this->size() (which is 1762)

  ``place_pin -force_to_die_boundary`` snaps to the bounding rectangle, so pins asked for on
  the notch's edges land in the notch, off the die (asked for at x = 200 um on the inner edge,
  placed at x = 399.28 um). Every pin is therefore placed by ``place_pin`` at a point that the
  generator computes, half a pin depth inside the edge, without the force option. The flow's
  own ``place_pins`` then has nothing left to place (``PPL-0002 Number of I/O 0``).
* Metal5 straps that lie over a Metal1 rail take every via stack from that rail to TopMetal1,
  since both run horizontally, and ``pdngen`` gives up::

      [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (389.7600, 30.4600) on Metal1 for nets: VDD
      [ERROR PDN-0179] Unable to repair all channels.

  The straps now sit between two rails (2.2 um wide, centres in the middle of a row).
  Rows in the 40 um gaps between macros of one row gave the same error, because a rail piece
  of 30 um meets no TopMetal1 strap of its own net. Those gaps are now left without rows
  (``cut_rows -halo_width_x 20``) and serve as routing channels.
* ``save_image`` fails in this build, with and without a virtual display
  (``[WARNING GUI-0078] Failed to write image``). Pictures are drawn by ``flow/picture.py``
  with KLayout from a DEF of the database.

Figures
-------

==========================  =============================================
item                        ``r001``
==========================  =============================================
bounding rectangle          3496.32 x 2109.24 um
quarter                     1748.16 x 1054.62 um
L die / L core              5.5309 / 5.4096 mm2
macros / cells (outline)    2.2563 / 0.5500 mm2, 51.88%
cells placed                40,296 (1,917 buffers from ``repair_design``)
utilization over the L      51.99% after placement, with the resizer's buffers
WNS / TNS (slow, placed)    -5.33 / -168.07 ns
run time to placement       about 6 minutes on 4 threads
==========================  =============================================

The outline was sized from the planned 0.55 mm2 of cells. Synthesis gave 0.4966 mm2. The
height came out 3% above the plan's 2.04 mm, because the plan divided by the die's area and
the rule counts the core, which loses 10 um of margin all round.

The worst setup path is the BIST read compare (``u_mbist.expect_q2`` to ``u_mbist.fail[3]``,
14.77 ns of arrival), which gathers read data from macros in all three regions in one cycle.
The flood core's worst is 3.05 ns over, from ``u_flood_ctrl.u_level_queue.level[4]`` to
``u_flood_ctrl.u_pending_nodes.pending_below[0]``, mostly in the fan-out of the level to the
256-bit bitmaps. No timing repair runs before the clock tree in this flow.

The check fails
---------------

``flow/check_floorplan.py`` failed on ``r001``, because the generator snapped each macro of a
row onto the site grid from its ideal place and two gaps shrank::

    FAIL channels of at least 40 um between macros: u_hq.u_macro and u_lb3.g_1024x32.u_macro 39.84 um; u_lb1.g_1024x32.u_macro and u_pn.g_256x64.u_macro 39.84 um

The generator now places each macro from the snapped edge of its neighbour. The check was
also run on a plan with TB0 turned to R90 (``tests/cases/floorplan_macro_r90.tcl``), and
exited with 1::

    FAIL macros in R0 or MX only: TB0 (u_tb0.g_512x64.u_macro) R90

The placement is pictured in ``003-polygon-die.png`` (flops coloured by unit, other cells grey).

Not checked in this run: routing, the clock tree, static IR drop and scan, which was not yet
in the flow.
