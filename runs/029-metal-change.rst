Run 029: release 1.3 on the metal layers alone
==============================================

Run 029 makes release 1.3, the input-held interrupt and the metal revision (specification, Release 1.3), as a
metal-only change on release 1.2's final database. It ran ``make metal-synth`` and ``make metal-stage`` at
``NUM_CORES=2`` in a worktree of commit 5f57837, on the final results of run 027 (variant ``spare``), whose final
DEF, netlist and chains run 028 rebuilt byte for byte; run 028's own database was not used as the start. The
sign-off of ``signoff/mtf_metal.toml`` ran at ``-j 2`` on the same build, and the own checks, clock tree, masks
and picture after it. The stage ran twice, the second time from an empty stage folder, and its final DEF, netlist,
chains and table of spares in use were the same both times.

.. image:: 029-metal-change.png

The picture (``make metal-picture``) shows the 23 spares in use in red, their new wire segments in blue, and the
free spares pale.

Patch
-----

``metal/patch.py`` indexed 18,859 nets of release 1.2 by support and 1,930 by value, and found 3 new registers
(``u_ctl_regs.in_full_last``, ``irq_enable[3]``, ``irq_status[3]``) and 3 register inputs of release 1.2 whose logic
changes (``irq``, ``s_axil_rdata[3]`` and ``[4]``). Two of these are built as their release 1.2 net OR a new term.
Mapped onto the spare types, the patch needs 3 ``inv_1``, 6 ``nand2_1``, 1 ``nor2_1``, 2 ``a21oi_1``, 3
``o21ai_1`` and 3 ``sdfrbpq_1``; the four nearest groups (g23, g17, g21, g22) have 2, 2, 2, 1, 1 and 2 of these
free each. No ``mux2_1`` was used: ABC built the hold of ``IRQ_ENABLE`` bit 3 from an ``o21ai_1`` and a
``nand2_1``. The resynthesized netlist keeps the four ``IRQ_ENABLE`` bits as flops with a select and no new clock
gate (design review row 36).

Hold before assignment
----------------------

``metal/assign.py`` estimated the fast-corner hold of each new path from release 1.2's parasitics and the
smallest fast-corner delay of each spare type before taking any spare. After routing, the stage's own extraction
gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - New path, endpoint
     - Estimate (ns)
     - Fast (ns)
     - Slow (ns)
   * - ``in_full_last`` D
     - +0.204
     - +0.268
     - +0.957
   * - ``irq_enable[3]`` D
     - +0.188
     - +0.417
     - +1.234
   * - ``irq_status[3]`` D
     - +0.176
     - +0.422
     - +1.404
   * - ``irq`` D
     - +0.206
     - +0.609
     - +1.759
   * - ``s_axil_rdata[3]`` D
     - +0.070
     - +0.578
     - +1.802
   * - ``s_axil_rdata[4]`` D
     - +0.108
     - +0.688
     - +2.113

Every estimate was positive, so no spare was kept for hold. The worst setup slack of a new path is +3.518 ns at
the slow corner (``s_axil_rdata[3]``).

Stage
-----

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Step
     - Result
     - Minutes
   * - patch
     - 15 gates and 3 flops
     - 5
   * - assignment
     - 20 spares; ``in_full`` and ``tile_count[4]`` reach their new loads through a ``buf_4`` near their driver
       (71 um and 110 um from it); the flops on ``clknet_3_5__leaf_ctl_clk_regs`` (6 sinks) and
       ``clock_leaf_519771`` (4), resets on ``net17924`` and ``net17923`` (8 each), stitched ahead of
       ``threshold[0]`` and ``threshold[2]`` on chain 2 (503 to 506 flops)
     - 1
   * - routing, held-wire method
     - first attempt 7 violations beside held wires; the second, with the 5 held nets that the report names, 0
     - 22
   * - antennas
     - 3 nets over the rule; ``spare_g23_diode1`` (103 um) on ``in_full`` and ``spare_g23_diode0`` (32 um) on the
       tap buffer's net cleared theirs; ``spare_g17_diode0`` (376 um) did not clear the ``irq`` next-state net,
       which passed after a second route; 0 violations on the design
     - 5
   * - timing ahead of the final steps
     - setup +0.011 ns; hold +0.017 ns (fast), +0.098 ns (slow), both modes; no slew, capacitance or fanout miss;
       clock 3.406 / 0.561 / 0.136 ns
     - 4
   * - final report and GDS
     - without a fill step
     - 5
   * - stage check
     - every item passed: 0 cells added, removed, moved or resized, filler included; 43 nets of release 1.2
       changed and 20 new; 64 nets of the change within the antenna rule; 23 spares in use, each in the table
     - 1

The slow-corner hold of +0.098 ns is at ``u_restore_walk.record_valid/SCD``, where release 1.2 gives +0.109 ns in
the same view. Its capture clock arrives 11 ps later through ``wire19752`` and ``delaybuf_76_clk``. No net of the
change is on that path; the cause is traced below (Figures traced after the run).

Sign-off
--------

``signoff run signoff/mtf_metal.toml --record -j 2`` took 58 minutes, beside the end of run 028 and CI::

    SIGNOFF OPEN mtf_metal (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

- ``frozen``: 8 of 8 items; 0 cells added, removed, resized or moved; 62 nets rerouted, where the stage check lists
  43 changed and 20 new nets (the one net between the two counts is named below, in Figures traced after the run). The clock tree is kept
  except for the three spare flops, which the first run of the check, stopped after ``equiv``, reported as its
  only changes.
- ``equiv`` against the resynthesized patched RTL and ``rtl`` against the patched RTL: pass.
- ``slack``: setup +0.011 ns (func, slow), hold +0.017 ns (fast) and +0.098 ns (slow) in both modes.
- ``electrical``, ``drc``, ``lvs``, ``antenna``, ``gatesim``, ``ir``, ``power``, ``bench`` and ``faults``: pass.
- ``mutants``: 25 of 30 against 26, release 1.1's five survivors (pending row ``mtf_metal:mutants:all``).
- The 21 figures went to ``runs/signoff.csv`` as the ``mtf_metal`` rows.

``make metal-views`` wrote release 1.3's views, and all 74 view checks passed.


Own checks
----------

``make metal-own-checks-db NUM_CORES=2`` and ``make metal-own-clock-tree``, with the stage's table of spares in use:

- scan shift: 8 chains, 3,995 flops, 4,601 shifts, 0 wrong bits; 49 spare flops off the chains;
- reset domains and clock gates: pass, 97.7% of flops gated, 20 spares in use counted as logic;
- floorplan: utilization 52.05%, free spares tied off;
- power windows with the patched bench: idle 0.0797, half rate 0.5504 of full load;
- static drop at 1.25 x full load: VDD 5.475 mV, VSS 5.165 mV;
- leakage of the spares 0.0760 uW (0.487% of 15.62 uW), of which 0.00445 uW for the 23 in use;
- clock tree: insertion 3.406, skew 0.561, spread 0.136 ns.

``make metal-masks`` finds Metal1 to Metal5 and Via1 to Via4 changed. Its first run failed on 21 Metal1 slivers of
at most 0.031 um2, parts of Via1 pads that reach past a pin's marker shape and touch only the pin's drawn Metal1.
The script now accepts such a sliver when it lies within reach of a changed cut and touches Metal1 that both
releases hold; it then passes, and ``make metal-masks-bad-input`` still gives its 4 trials as expected (a pad on a
pin passes; a GatPoly shape, a loose Metal1 wire and release 1.1 against 1.2 fail).

Figures traced after the run
----------------------------

The 63 nets of the stage check against the 62 of ``frozen`` differ by ``spare_g16_tie_lo1``. The first routing
attempt named it beside a violation, and the second routed it again with the same wires in another order. The DEF
that ``frozen`` wrote of each release holds the same 47 lines for it, three of them moved. The stage check compared
each wire's encoding opcode by opcode and counted the net as changed. ``metal/check.py`` now compares the shapes of
a net whose encoding differs, and on run 029's databases it prints::

    PASS 35353 nets of release 1.2 compared shape by shape: 42 differ, 20 new, all of them the change's
    check: nets written again with the same shapes: spare_g16_tie_lo1

Of the six held nets routed again, four changed, ``spare_g16_tie_lo1`` came back reordered and ``spare_g21_tie_lo0``
unchanged. The check still refuses a table of spares with a line left out and a list of nets without ``_24884_``.

The slow-corner hold at ``u_restore_walk.record_valid/SCD`` moved because new wires of the change run beside two
clock nets of the walk registers whose own wires did not change. ``make metal-hold-shift`` times both releases on
their sign-off parasitics, gives sign-off's worst hold in every view, and finds the same fanout on every stage of
the capture clock path, with more load on two nets (slow corner):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Net (driver)
     - 1.2
     - 1.3
     - Coupling added
   * - ``net19745`` (``wire19752``)
     - 146.3 fF
     - 163.4 fF
     - 16.8 fF to ``_06603_``, 2.0 fF to ``metal_gate_2``
   * - ``clk_walk_regs`` (``clkbuf_regs_14_clk``)
     - 201.4 fF
     - 209.3 fF
     - 8.5 fF to ``_24905_``, 2.3 fF to ``spare_g21_tie_lo1``, 1.1 fF to ``metal_gate_5``

Arrival of the capture clock in shift mode (func gives the same steps):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Pin
     - 1.2 (ns)
     - 1.3 (ns)
     - Later (ps)
   * - ``wire19752/X``
     - 2.6957
     - 2.6969
     - 1.2
   * - ``delaybuf_76_clk/X``
     - 2.8324
     - 2.8379
     - 5.5
   * - ``delaybuf_85_clk/X``
     - 3.7347
     - 3.7405
     - 5.8
   * - ``clkbuf_regs_14_clk/X``
     - 3.8836
     - 3.8907
     - 7.1
   * - ``u_restore_walk.record_valid/CLK``
     - 4.1392
     - 4.1506
     - 11.4
   * - slack
     - +0.1093
     - +0.0978
     -

The launch path does not change. At the fast corner the worst hold stays +0.017 ns in both modes, and 117
endpoints in func and 344 in shift lost more than 2 ps, the nearest to zero ``u_restore_walk.record_level[3]/SCD``
at +0.028 ns (+0.036 ns in release 1.2). Below the walk clock's trunk lie 72 of them in func and 161 in shift,
which lost 2 to 8 ps. Nine in func lie below the two leaves that took spare flops, up to 19.9 ps at
``u_ctl_regs.threshold[4]/D`` below ``clock_leaf_519771``. Three in func and two in shift lost slack on the data
path, where a net of the change no longer runs beside it: ``u_tile_sequencer.bist_running`` lost 14.8 fF of
coupling to ``in_full``, and ``bist_enable/D`` fell by 26.5 ps. The rest lost 2 to 12 ps below clock nets that
gained coupling to the change's wires, such as the read-data leaves of the control registers. The whole list is in
the output of ``make metal-hold-shift``.

Not done
--------

- Release 1.3 has not run inside ``make signoff`` from an empty build.
- The stage and sign-off ran at 2 threads beside run 028, not at the chain's 10 and 4. The database at 10 threads
  is not yet known to be the same.
- The own checks of power windows, drop and clock tree have no spare rule of their own to fail on a spare missing
  from the table.
