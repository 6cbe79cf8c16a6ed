Clock tree from the root on the bottom edge
===========================================

The tree settings of the scan run (runs 002 and 005) put the clock mux and the unit clock gates wherever
the placer left them, up to 957 um from each other, and the builder delayed the control clock gate by
about 5 ns. Three trials on one placement (variants ``t1`` to ``t3``, RTL of the working tree at 00:30,
outline of 550,000 um2 of cells, 8 threads) led to the committed settings. Arrivals are from
``flow/clock_report.tcl`` at the slow corner with placement parasitics.

Root cells
----------

``flow/clock_root.tcl`` (sourced at the end of the row step) fixes the mux above the ``clk`` pin at the
bottom centre and the eight unit gates in the two rows above it, within 21 um of the mux. All trees start
there, and each unit's gated tree spreads from the root to its part of the L.

Trials
------

``t1`` built the tree with ``-no_insertion_delay``. The builder then no longer matched the gated subtrees
to the root's registers, and flops behind two levels of gating came late::

    flop clock arrival (ns) by region: count, min, max, mean, skew
      bottom_left     2417   2.849   6.766   5.602   3.917
    [INFO RSZ-0032] Inserted 2932 hold buffers.

``t2`` took the SRAM clock pins off their nets during the tree and hung them back on copies of the nearest
leaf buffers. On the ungated tree the nearest leaf that drives flops was up to 1.4 mm from a macro, so the
idea was dropped. ``t2`` showed the remaining fault: the builder treats ``ctl_clk`` as a clock of its own
and delays the gate that makes it by a chain of ``delaybuf`` cells to the full latency of ``clk``.

``t3`` keeps the builder's balancing and the SRAM pins on the tree, and a step in
``flow/cts_constraints.tcl`` moves the control gate's clock pin to the net of the ungated tree whose
arrival, plus the gate's own subtree, matches the core registers' mean arrival. The buffers that fed only
the gate are removed::

    control clock: gate moved from 7.952 to 3.035 ns (net delaynet_237_clk, 21 um away), 26 buffers
    removed; control registers -0.022 ns against the core's mean

==============================  ====================  ====================
figure (after the tree)         ``t1``                ``t3``
==============================  ====================  ====================
flop arrival, min to max        2.849 to 6.766 ns     4.960 to 5.525 ns
flop skew over the L            3.917 ns              0.566 ns
SRAM pin against its registers  -0.55 to -1.00 ns     +0.01 to +0.22 ns
hold buffers from repair        2,932                 144
func slow setup WNS             not read              -0.17 ns
shift slow hold WNS             not read              -0.33 ns
==============================  ====================  ====================

The ``t3`` timing was read after the tree's repair with placement parasitics. The shift hold miss is on
``u_ctl_regs.held_address[3]``, an AXI4-Lite input timed against the scan clock, and is left to the repair
after global routing. SRAM pins sit 0.01 to 0.22 ns after their read-data registers, which favours the
macros' read paths (clock to output of up to 7.58 ns at the slow corner).

Not run: the trials were not routed, and the figures of the full run on the frozen RTL are in its own
record.
