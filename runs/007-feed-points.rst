Height of the supply feed points
================================

Each rail is fed at five points on TopMetal1 along the long leg, and those points are the
sign-off's power sources. The generator first put them at half the long leg's height
(y = 529.2 um), spread evenly across its width and moved onto the nearest strap of each net.
The short leg is fed only through the TopMetal1 straps that climb out of the long leg, so its
far end was expected to show the worst drop.

The routed database of ``r005`` was loaded in OpenROAD with the typical Liberty, a toggle
density of 0.02 per ns on every net and input (a fifth of the core clock's rate) and
placement parasitics, and ``analyze_power_grid`` was run on each rail with the feed points as
its sources. This is an estimate of where the drop lands, not the sign-off figure, which
takes the workload's activity. ``report_power`` gave 159 mW, 86 mW of it in the SRAMs, and the
grid analysis counted 119 mW.

========================  =====================  ======================
worst drop (mV)           feeds at y = 529.2 um  feeds at y = 842.94 um
========================  =====================  ======================
short leg, VDD / VSS      9.46 / 9.49            6.46 / 6.69
corner, VDD / VSS         7.92 / 8.02            6.01 / 6.25
right quarter, VDD / VSS  5.16 / 5.45            4.50 / 4.39
in % of 1.2 V, VDD / VSS  0.79 / 0.79            0.54 / 0.56
========================  =====================  ======================

The worst point is NB2's array supply at the top of the short leg in both cases
(``u_nb2.g_1024x64.u_macro``, VDDARRAY! at (402.32, 1948.66) um). Raising the feed row to
80% of the long leg's height cut it by a third and left the three regions within 2.3 mV of
each other. The generator now places the row there (``FEED_HEIGHT``). The limit at
full load is 1.6% (19.2 mV). The full-load power is not known yet, so the margin is not.

The feed points of the current outline (quarter 1748.16 x 1054.62 um), all on TopMetal1:

=====  ============================================================================
rail   x, y (um)
=====  ============================================================================
VDD    (350.28, 842.94) (1055.88, 842.94) (1761.48, 842.94) (2467.08, 842.94) (3122.28, 842.94)
VSS    (325.08, 842.94) (1030.68, 842.94) (1736.28, 842.94) (2441.88, 842.94) (3147.48, 842.94)
=====  ============================================================================

Each lies on a 6 um TopMetal1 strap of its own net, which was checked on ``r005``'s grid.
They move whenever the outline does, and ``flow/floorplan.py`` prints them with every plan.
