Scan insertion and constraints through the clock tree
=====================================================

The full block (``LANES`` of 4, RTL of commit cb6d3e3) was taken through the flow up to the
clock tree with the scan hooks and the constraint re-read after the tree::

    POST_FLOORPLAN_TCL = flow/scan_replace.tcl
    POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
    SKIP_CTS_REPAIR_TIMING = 1
    POST_CTS_TCL = flow/cts_constraints.tcl
    CTS_CLUSTER_SIZE = 8
    CTS_BUF_DISTANCE = 100

The last four are trial settings of this run, not part of ``flow/config.mk``. Timing below
was read in one OpenROAD session per mode and corner from ``4_cts.odb``, with placement
parasitics, which is how sign-off separates corners.

Scan
----

All 4,060 flops were swapped for scan flops (``scan_replace: 4060 flip-flops swapped for scan
flip-flops``) and stitched into eight chains of 507 and 508 flops. Both stages of every reset
synchronizer sit next to each other in their chain, and none ends a chain. After the tree,
``flow/check_clock_gates.py`` passed on the database (105 gates, 97.8% of flops behind one),
and ``signoff run --early`` on ``3_place.odb`` gave SIGNOFF PARTIAL with ``sdc``,
``constrained`` and ``exceptions`` all passed.

The clock-gate check was seen to fail on two altered copies of the synthesized netlist::

    FAIL _59321_/SCE: tied to a constant or unconnected
    FAIL _59321_/SCE: driven by bad_tie/L_LO (sg13g2_tielo)

Timing after the tree
---------------------

====================  ==============  ==============  ==============
mode, corner          setup WNS (ns)  hold WNS (ns)   hold TNS (ns)
====================  ==============  ==============  ==============
func, slow            -0.379          0.041           0
func, fast            3.002           -0.038          -0.549
shift, slow           20.166          -3.825          -336.4
shift, fast           25.503          -1.786          -165.8
====================  ==============  ==============  ==============

Every scan path meets hold in shift at both corners (worst 0.012 ns, on a ``SCD`` pin), so
the chains need no lockup latch where they cross from one gated branch to another. The shift
misses are at the AXI4-Lite inputs and the control reset, whose registers the tree clocks
3.8 ns after the mean arrival that the port budgets count from. The hold path from
``s_axil_awaddr[8]`` shows the reference register's latency first and the capturing
register's (``u_ctl_regs.held_address[8]``) second::

    4.671    4.671   clock network delay (propagated)
    8.837    8.837   clock network delay (propagated)

The tree builder put the SRAM clock pins on a macro tree and balanced the register trees to
it with chains of up to 50 ``sg13g2_buf_16`` (``delaybuf_*``), one of them ahead of the
control clock gate. The flow's hold repair, with both corners loaded, then read the control
clock's slow latency at the fast corner too and inserted 1,603 hold buffers against a
-5.5 ns miss that one corner alone does not show.

A second tree with ``-no_insertion_delay`` and no repair built no delay chain, and the same
shift input met hold by 0.49 ns (``u_ctl_regs.held_address[8]``, register latency 4.50 ns
against a mean of 4.89 ns).

Open
----

The tree must be built without the delay chains (``-no_insertion_delay`` or the SRAM clocks
moved to the register tree) and repaired again before the shift figures mean anything. The
func setup miss of 0.38 ns is on ``u_flood_ctrl.u_level_queue.occupied_below``.
