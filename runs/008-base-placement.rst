Placement of the committed flow on a clean checkout
===================================================

Run ``ci-a3a15da`` is ``.ci/run`` on a fresh clone of commit a3a15da, with an empty home folder:
synthesis, floorplan, scan replacement, placement with scan stitching, and the placed checks,
beside the bench and mutants on the RTL. It is the first placement of the whole design with
the flood core restructured for timing (runs 006), the tile counter fed from a register, and
the BIST compare reduced beside each macro. The slack below was read with OpenSTA from
``3_place.odb`` at the slow corner (1.08 V, 125 C) with placement parasitics, ideal clocks,
0.3 ns setup uncertainty and 5% derate, in the merged flow constraints.

The two paths that the previous placement had left over both came from one cause: a value
sent across the die in the last cycle before a register. ``u_tile_sequencer.tile_count``
took its carry chain from ``m_axis_tready``, which arrives 4.5 ns into the cycle, and the BIST
compares took the expected value from ``u_mbist`` to every macro::

    u_mbist.expect_q2$_DFF_P_/Q (sg13g2_sdfrbpq_1)           0.33
    fanout5272/X (sg13g2_buf_4)                              4.56
    _41097_/Y (sg13g2_nand4_1)                               8.08
    u_mbist.macro_mismatch_q[1]$_DFF_P_/D                     9.91   slack -0.73

The counter now counts a registered copy of the last-beat event, and each macro's read data is
reduced beside it to registered all-ones and all-zeros flags, so the expected value is used
only a cycle later, inside ``u_mbist``.

=========================  ============  ============  ============
figure                     t1            base (local)  ci-a3a15da
=========================  ============  ============  ============
setup WNS, clk (ns)        -0.58         -0.73         +0.78
setup TNS (ns)             -1.87         -0.73         0
worst endpoint             tile_count    mismatch_q    LB2 A_MEN
placed cells               36,354        n/a           36,128
utilization over the L     n/a           52.26%        52.37%
scan chains                8             8             8 of 490
=========================  ============  ============  ============

Worst endpoints of ``ci-a3a15da`` by clock::

    clk       u_lb2.g_1024x32.u_macro/A_MEN            0.78 (MET)
    ctl_clk   u_ctl_regs.bist_request/D                7.01 (MET)
    scan_clk  u_flood_ctrl.wq_q[138]/SCE              20.71 (MET)
    reset     u_flood_ctrl.t_valid_q[1]/RESET_B        3.05 (MET, recovery)

Utilization with the resizer's buffers is 52.37% of the L's core, against 51.91% for the
netlist's cells alone; ``flow/check_floorplan.py`` holds the latter to 52.5%. The rest of the
run passed: clock gates on ``scan_en``, the floorplan and scan rules, every supply pin on its
net, and ``signoff run --early`` (sdc, constrained and exceptions). The model check failed in
that run only because it compared the floorplan test case in ``tests/cases`` with the model's
output; the Makefile now compares the generated files alone.

Not checked: hold (clocks are ideal at placement), the fast corner, the shift mode's own
constraint file, and anything after placement. The placement picture is
``008-base-placement.png``.
