Clock architecture: macro gates and balancing below the gates
=============================================================

Run 010 put the 13 SRAM clock pins and their wrapper read registers on the ungated root clock across both legs of
the L. The tree builder then balanced every gated subtree against that ungated tree with chains of delay buffers
on the root, ahead of the gates, which never stop. Idle standard-cell power was 28% of full load, 4.08 mW of it in
354 ``sg13g2_buf_16`` delay buffers, and insertion delay was 4.28 to 5.59 ns at the slow corner after extraction.

Change
------

- Each wrapper has its own clock gate, enabled by the unit enables of the units that access the macro and by the
  BIST enable (Specification, Clocks). The macro and its read registers are on that gate's subtree. An assertion
  in ``mtf`` stops a bench run whenever a macro is accessed, or a read captured, in a cycle whose edge its gate
  removes. With the walk term left out of the label banks' enable (a copy of the repository outside it), ten of
  the eleven bench runs failed with ``Assertion failed in mtf_tb.dut: LB0 accessed with its clock stopped``. With
  the committed enables every run passes.
- The three phase selects of the label banks are four registers each, one per bank, in separate ``always_ff``
  blocks with ``keep``. Without the attribute Yosys merged the copies into one flop (trial ``t13a``). The synthesis
  script now asserts 12 select flops, and the assertion fails on the netlist of ``t13a``.
- ``flow/clock_root.tcl`` fixes the mux and the 21 gates at the root. ``flow/clock_balance.tcl``, run after the
  tree, moves every root gate onto three ``sg13g2_buf_16`` behind one root buffer at the mux, removes the
  builder's delay buffers above the gates and inside the ungated subtree, and then raises each subtree's mean
  sink arrival at the slow corner to that of the latest one with a chain below the gate (a ``sg13g2_buf_8`` that
  drives the subtree, behind delay cells). The ungated registers get their chain at the top of their subtree.
  While it measures, the generated clock ``ctl_clk`` is taken away and the control registers are timed by
  ``clk`` through their gate, because with both corners loaded ``ctl_clk`` read 0.72 ns later at the slow corner
  than with one corner.

Trials
------

Each trial started from the placement of variant ``t13b`` (the committed RTL, 4 threads) and ran the tree step with
``flow/clock_balance.tcl`` and no repair. Figures are mean sink arrivals at the slow corner with placement
parasitics, from the balancing step's own table.

=========  =========================================  ==========  ===========  =========================
trial      tree settings                              latest      cells added  note
                                                      subtree     below gates
=========  =========================================  ==========  ===========  =========================
ctsA       -distance_between_buffers 100              4.114 ns    93           ungated subtree latest,
                                                                               with 25 builder delay
                                                                               buffers still in it
ctsB       -distance_between_buffers 200, delay       4.069 ns    81           mux drove five loads at
           buffers of the ungated subtree removed                              0.36 ns of slew
ctsB       as above, with one root buffer at the      3.602 ns    80           BIST subtree latest
           mux
ctsC       -distance_between_buffers 300              4.015 ns    75           before the root buffer
ctsD       200 and -buf_list sg13g2_buf_8             3.761 ns    89           slower than buf_16
=========  =========================================  ==========  ===========  =========================

``-delay_buffer_derate 0`` left the builder's delay buffers in place (377 in trial ctsA), so they are removed by the
script. A buffer inserted on ``clk_root`` before the tree made the builder skip that net and the net behind it
(``CTS-0105``), so the ungated subtree is built by the builder and only its delay buffers are taken out.

``flow/clock_report.tcl`` on the ctsB tree, slow corner, placement parasitics (one corner, ``constraints/func.sdc``)::

    subtrees of the root: sinks, arrival min, max, mean, skew (ns)
      u_clock_reset.u_flood_gate.u_cell     2030   3.354   3.660   3.534   0.306
      u_clock_reset.u_out_gate.u_cell        524   3.409   3.780   3.536   0.371
      u_clock_reset.u_bist_gate.u_cell        85   3.391   3.758   3.572   0.367
    always-running clock cells (mux, gates, ungated buffers): 64, 0.512 mW at full activity of clk

That tree had been balanced with ``ctl_clk`` in place, and the control registers came out 0.65 ns early in the
one-corner view, which led to the change above.

Repair after the tree (variant ``t13c``, the committed flow, 6 threads): setup WNS +0.161 ns after the tree's repair
and +0.288 ns after the global-route repair in the flow's view, global route with 0 overflow (22.47% usage), 1,005
hold buffers after the tree (run 010: about 1,600), most of them on scan paths between subtrees (``SCD`` pins),
which sign-off's ``shift`` mode times, and 343 hold endpoints left for the global-route repair when the trial was
stopped.
