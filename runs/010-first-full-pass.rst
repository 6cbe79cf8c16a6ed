First full pass to GDS and the whole sign-off run
================================================

The frozen RTL (commit e344da8) went through the committed flow from synthesis to GDS on the frozen outline
(``make final``, 8 threads, variant ``base``), and then through ``signoff run signoff/mtf.toml --record``
(8 cores, started at 02:46) and the project's own checks (``make own-checks``). The run is dirty on timing, electrical rules and
idle power. Every miss is listed in ``signoff/pending``.

.. image:: 010-routed.png

Flow
----

=================================  ==================================================================
figure                             run 010
=================================  ==================================================================
outline                            3,496.32 x 2,086.56 um, L core 5.3506 mm2 (51.82% of synthesized
                                   cells and macros)
cells after routing                39,561 without filler: 1,888 hold, 1,843 fanout, 617 wire and 114
                                   slew buffers, 1,368 tree and 354 delay buffers, 145 tree loads
standard-cell area                 0.6853 mm2, 54.98% over the L with macros
global route                       0 overflow, 22.95% usage (Metal2 29.46%, Metal3 31.55%)
detailed route                     18,631 first-pass violations to 0 in 22.5 min, 0 antenna
                                   violations
signal wire                        3.46 m on Metal2 to Metal5, none on TopMetal1 or TopMetal2
flow time                          73 min for the steps that passed, 8 threads
=================================  ==================================================================

Two steps stopped on the way and were fixed in the flow:

- Global routing with the layer adjustments of Metal2 0.65, Metal3 0.5 and 0.15 above overflowed by one track
  on Metal3 in the flood logic (``capacity:15 usage:16 overflow:1`` at 1908, 525 um). Metal3 at 0.4, set before
  global routing in ``flow/global_route.tcl``, routed with no overflow. Detailed routing then took 22.5 minutes,
  against 48 minutes on six threads with a flat 0.3 in run 005.
- The final step stopped with ``[ERROR ODB-1111] You cannot delete a system created obstruction`` when the
  stock script cleared the obstructions of the polygon die. ``flow/final_report.tcl`` makes it skip them.

Clock tree
----------

``flow/clock_report.tcl`` on ``6_final.odb`` with the extracted parasitics, slow corner::

    flop clock arrival (ns) by region: count, min, max, mean, skew
      bottom_left     2421   4.285   5.585   4.894   1.300
      bottom_right    1202   4.281   5.382   4.906   1.101
      top_left         334   4.576   5.554   5.127   0.978
      all             3957   4.281   5.585   4.918   1.304

The tree reaches all three regions of the L from the mux at (1747.9, 13.2) on the bottom edge. Every unit gate
lies within 21 um of the mux. SRAM clock pins arrive 0.03 ns before to 0.23 ns after the mean of their read-data
registers. Skew with placement parasitics after the tree was 0.618 ns, so routing doubled it. The control
clock gate was moved from 7.880 to 3.150 ns of arrival by the step of run 009.

Sign-off
--------

=============  ======================================================================================
check          result
=============  ======================================================================================
passed         lock, design, size, bench (11 runs), coverage, mutants, equiv, rtl, gatesim, crossings,
               placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, sdc,
               constrained, exceptions; structure after the AXI4-Lite bits were listed under [[allow]]
slack          setup func slow -1.618 ns (137 endpoints); hold func -0.254 ns slow, -0.214 typical,
               -0.247 fast; hold shift -0.308 ns slow, -0.240 typical, -0.251 fast
electrical     slew over at 75 pins (worst 4.144 ns, limit 2.507), capacitance at 59 (worst 526 fF,
               limit 300), fanout 16 at one clock buffer
clocks         clock-pin slew at typical up to 326.5 ps on 35 pins, limit 150 ps
drc            no marker in the back-end, front-end and well tables and in five of the six extra-rule
               parts (``drc/*.lyrdb``, the fifth after 2 h 10 min); the sixth had not ended after
               2 h 20 min, so the run gave no verdict, no ``report.json`` and no ``runs/signoff.csv``
=============  ======================================================================================

Causes, read from the reports:

- The worst setup path runs from ``u_tile_sequencer.init_active`` to the write mask of LB1 through eight
  ``sg13g2_buf_1`` fanout buffers at 0.8 to 1.6 ns of slew each, behind a hold delay cell (``hold8701``,
  0.62 ns) on the register's output. The same weak trees carry the core reset to the flood registers.
- The flow's hold repair, with both corners in one session, gives ``ctl_clk`` the slow latency up to its gate at
  the fast corner too. It chased a -1.73 ns miss at ``u_ctl_regs.s_axil_rdata[10]/SCD`` that sign-off, one
  corner at a time, does not see, and left about 1,600 delay cells after the tree and 1,888 after global
  routing. The real hold misses (SRAM data inputs, shift-mode ports) were left.
- The builder balances every tree to the slowest gated one. It put 354 ``sg13g2_buf_16`` delay buffers at
  the root, 30 of them ahead of the ungated register tree alone. A trial with ``-buf_list`` of
  ``sg13g2_buf_4 sg13g2_buf_8`` (variant ``c1``, tree only) kept 379 ``sg13g2_buf_16`` delay buffers, so the
  buffer list does not reach them.

Own checks
----------

===========================  ================================================================  ======
check                        result                                                            verdict
===========================  ================================================================  ======
scan shift                   8 chains of 494 to 495 flops, flush and load, 0 wrong bits        pass
reset domains                every reset pin tied off or on its own domain's synchronizer      pass
gated flops                  97.6% behind a clock gate, 95 on the ungated root                 pass
four-state reset             every control output known after each reset alone and both        pass
utilization over the L       52.38% of netlist cells (limit 52.5%), 54.98% with every cell     pass
full-load power              42.94 mW (33.63 mW from OpenSTA, SRAM clock-pin energy recounted)  figure
idle standard-cell power     7.22 mW, 28.0% of full load (limit 15%)                           miss
half-rate total power        26.26 mW, 61.2% of full load (limit 60%)                          miss
drop at 1.25 x full load     VDD 7.19 mV, VSS 5.69 mV (limit 24 mV)                            pass
===========================  ================================================================  ======

At idle, 4.08 mW of the 7.22 mW is in the 354 delay buffers and 2.14 mW in the ungated tree's buffers, all
of which run with no tile. The drop map is ``010-drop-map.png``.

.. image:: 010-drop-map.png

Next
----

The misses are the work of closure: hold repair in the flow must not read the mixed-corner latency of
``ctl_clk``, the fanout trees need stronger buffers or more margin, and the tree must not put its balancing
delay ahead of the unit gates.
