Run 018: the setup gap between global route and the routed database
====================================================================

Run 017's ECO read setup -1.420 ns at func slow on its routed database (``5_2_route.odb``), where the global-route
step had read +0.120 ns. The gap was measured on run 017's own databases, and the global-route step was then run
again from run 017's ``4_cts.odb`` with the changes below.

Measurement
-----------

Both databases were timed as sign-off times them: func mode, the slow Liberty only, clocks propagated, the 5%
derates of the constraints. ``5_2_route.odb`` was read with the ECO's own slow SPEF of run 017 (sign-off's rules and
cut resistances, capacitance times 1.12). ``5_1_grt.odb`` was read with ``estimate_parasitics -global_routing``, once
with ``flow/layer_rc.tcl`` as run 017 used it and once with the fitted values of ``flow/grt_layer_rc.tcl``. Each of
the 20 worst endpoints of the routed database was timed on the same start-to-end path in both. The routed
database reads -1.420 ns at ``u_lb0.g_1024x32.u_macro/A_ADDR[2]`` from ``u_flood_ctrl.u_level_queue.a_count_q[0]``,
the same figure as the ECO's summary.

Mean over the 20 endpoints (ns)::

    group                    global route,     global route,     routed,      change from
                             layer_rc.tcl      grt_layer_rc.tcl  extracted    layer_rc.tcl
    launch clock arrival     3.150             3.074             2.800        -0.350
    clock to Q               0.424             0.464             0.463        +0.039
    cell delay               8.746             9.183             9.651        +0.905
    wire delay               0.123             0.147             0.117        -0.006
    capture clock arrival    3.022             2.921             2.537        -0.485
    setup time               -0.052            -0.057            -0.057       -0.005
    clock reconvergence      0.109             0.105             0.093        -0.016
    slack                    +0.441            -0.085            -0.644       -1.085

    u_lb0.g_1024x32.u_macro/A_ADDR[2]
    slack                    +0.400            -0.458            -1.420

Over the 137 endpoints that fail on the routed database, extraction reads setup 0.645 ns worse than the
estimate with ``flow/layer_rc.tcl`` (standard deviation 0.292 ns), and 0.387 ns worse with the fitted values
(standard deviation 0.200 ns).

Causes
------

The gap is the estimate itself. Cell delay grows by 0.9 ns along paths of about 24 stages, each stage a little,
because the extracted wire capacitance of the 177 nets on these paths is 4,974 fF against 4,008 fF estimated. Three
things make up that difference:

- ``flow/layer_rc.tcl`` takes the platform's per-layer capacitance. Fitted to run 017's extraction over the
  estimate's own lengths, the slow corner has 0.131, 0.180, 0.175 and 0.218 fF/um on Metal2 to Metal5, where the
  platform's values give 0.189, 0.205, 0.186 and 0.096. The long nets of the flood controller's fanout trees and the
  label-bank address nets run on Metal4 and Metal5 and read light (``lb_addr[2]``: 48.6 fF estimated, 122.7 fF
  extracted), while short nets and the tree's nets on Metal2 and Metal3 read heavy. Over all nets the two errors
  cancel (601.6 pF against 597.4 pF).
- ``estimate_parasitics -global_routing`` gives nets with many pins less capacitance than the global route's own
  lengths carry, 6% less at two pins and 21% less at nine, which is where repair's fanout buffers sit.
- The nets of the failing paths carry about 11% more capacitance than a fit over all nets predicts for their
  lengths, whether they are taken from the worst routed paths or the worst estimated ones. No layer value
  captures this part, and ``GRT_SETUP_MARGIN`` covers it.

Clock arrivals move earlier after routing, the capture side more (0.485 ns against 0.350 ns), because the macros'
clock nets are long single wires on Metal2 and Metal3 that the estimate makes heavy (``u_lb0.macro_clk``: 246 fF
estimated, 140 fF extracted). This costs 0.135 ns of the gap. Clock nets as a whole read 57.6 pF estimated and
47.4 pF extracted, and 52.6 pF with the fitted values.

Three other suspects were ruled out. The detailed routes are not detours. On the 111 path nets over 50 um they are
17% shorter than the global routes at the median (2 are up to 4% longer), on the same layers (``lb_addr[2]``: 490 um
global, 446 um routed, 90% of it on Metal5 in both), and the whole design has 3.09 m routed against 3.83 m global.
The 177 path nets carry one antenna diode in both databases. The flow's two-corner view is not the cause either. On
``5_1_grt.odb`` it reads -0.008 ns, the same as the one-corner view to within 7 ps over 619 endpoints, and it
differs only in hold at the fast corner, where the latency of ``ctl_clk`` reads four control-register endpoints up
to 0.178 ns short. The +0.120 ns in the step's log is ``repair_timing``'s own figure at the end of its setup pass,
and the hold pass and antenna repair (148 diodes, 210 jumpers) came after it.

The stock hold pass did cost setup. Eight of its 21 delay cells (``sg13g2_dlygate4sd3_1``, about 0.74 ns each at
slow) sit on the 20 worst routed paths, ``hold10880`` among them on the path to ``A_ADDR[2]``. They are not in
``4_cts.odb``. In sign-off's view that pin holds +0.606 ns at fast on the routed database with the cell in place, so
the cell was not needed there. The setup and hold pass took 43 minutes. Its hold part ran about 320 iterations of
one buffer each with repeated legalization, and stayed at -0.112 ns on ``u_nb3.rdata[23]$_DFFE_PP_/SCD`` for the
last 230 of them.

Change
------

- ``flow/grt_layer_rc.tcl``, sourced by ``flow/global_route.tcl``, sets the fitted capacitance of Metal2 to Metal5
  for the global-route estimate at each corner, scaled by 1.12 and 0.88. The values were fitted on nets of 100 um
  or more with four or more pins.
- The stock repair and antenna pass of the global-route step are skipped (``SKIP_INCREMENTAL_REPAIR``,
  ``SKIP_ANTENNA_REPAIR``), the latter because ``repair_design`` stopped with EST-0104 after it in a first try.
  ``flow/grt_repair.tcl`` runs as ``POST_GLOBAL_ROUTE_TCL``. It runs ``repair_design`` as
  the stock step does, then repairs setup in the step's own session, where the slow corner reads as sign-off
  reads it, with ``GRT_SETUP_MARGIN`` (0.4 ns, the mean residual above). Hold is judged in four sessions of
  ``flow/grt_timing.tcl``, func and shift at slow and fast, one corner each, on the step's estimate. Each endpoint
  below ``HOLD_SLACK_MARGIN`` gets one delay cell from the ECO's table per round, unless setup at slow would fall
  below the margin. The rounds repeat on new views until one places nothing, at most three. The cells go in on
  placement estimates of their own wires, with the router following the edits, and the global-route estimate is
  made again after legalization. Antennas are repaired last and the guides written again.

Global-route step from run 017's tree
-------------------------------------

``make do-5_1_grt`` from run 017's ``4_cts.odb`` with 3 threads, twice. The first attempt (``018a``) made one round
of delay cells on the global-route estimate. Each ``insert_buffer`` then took about 14 seconds, so its 167 cells
took 40 minutes, and one cell was not enough at 30 fast-corner endpoints. The second (``018``) is the committed
script. All figures are sign-off's views on the fitted estimate, and the first column is run 017's ``5_1_grt.odb``
in the same view.

=====================  ====================  ====================  ====================  ====================
view                   run 017, stock        018, before repair    018a, after repair    018, after repair
=====================  ====================  ====================  ====================  ====================
func slow setup        -0.506 ns             -1.048 ns             +0.118 ns             +0.118 ns
func slow hold         -0.105 ns, 2 ends     -0.102 ns, 11 ends    +0.061 ns             +0.100 ns
func fast hold         -0.017 ns, 2 ends     -0.240 ns, 101 ends   -0.166 ns, 30 ends    -0.054 ns, 2 ends
shift slow hold        +0.100 ns             -0.102 ns, 9 ends     +0.061 ns             +0.100 ns
shift fast hold        +0.012 ns             -0.240 ns, 102 ends   -0.166 ns, 30 ends    -0.054 ns, 2 ends
delay cells for hold   21                    none                  167                   223
step time              50 min, 8 threads     none                  58 min, 3 threads     21 min, 3 threads
=====================  ====================  ====================  ====================  ====================

Both attempts added 97 buffers and resized 12 cells for slew, capacitance and fanout, and 30 buffers, 79 upsized
cells and 15 pin swaps for setup (run 017: 84 buffers, then 25 buffers and 49 upsized cells). Global routing has no
overflow. From the second attempt's log::

    grt after   func  slow setup    0.118 ns, hold    0.100 ns, 0 hold misses
    grt after   func  fast setup    3.171 ns, hold   -0.054 ns, 2 hold misses
    grt after   func slow setup    0.118 ns at u_flood_ctrl.wq_q[105]$_DFFE_PP_/D
    grt: hold round 1, 167 delay cells, 31 endpoints left
    grt: hold round 2, 51 delay cells, 32 endpoints left
    grt: hold round 3, 5 delay cells, 34 endpoints left
    grt: hold rounds end after three rounds
    grt: setup                 1.6 min
    grt: hold round 1          0.5 min

The step took 21 minutes: pin access 6.8, global route 2.0, and the repair 11.8, of which the views took 5.3. The
two fast-corner misses left are ``u_mbist.group_q3[0]`` (D and SCD, -0.054 ns), which held +0.106 ns in every round's
view and lost 0.16 ns in the antenna repair that follows (248 diodes, 229 jumpers). The endpoints left are
the ``m_axis_tdata`` output ports and three label-bank address pins whose setup would fall below the margin. Setup
did not reach the margin at ``u_tile_sequencer.in_enable_held`` (+0.210 ns in the step's session).

Not done
--------

- No detailed route was run on the new ``5_1_grt.odb``, so whether the step now predicts the routed figure within
  0.1 ns is not shown. On run 017's databases the fitted estimate still reads the 20 worst routed endpoints
  0.559 ns better than extraction, which is more than the 0.1 ns asked for.
- Hold after the antenna repair is not repaired again, so the two misses above stay for the ECO.
- The fitted values come from one run and were not checked on another database.
- The hold cells of the tree step's repair, which also runs in the merged two-corner view, were not examined.
