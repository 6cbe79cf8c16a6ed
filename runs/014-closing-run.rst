Closing run: macro clock gates, balancing below the gates, ECO stage
====================================================================

The RTL with the macro clock gates and the per-bank phase selects (commit c2798ad) went through the flow from a
clean clone with an empty build folder (``make route``, 8 threads). The ECO stage of run 012, with the hold cells
added, was committed while the router ran, so the step after routing was run again from the routed database
(``do-5_3_fillcell``, commit a151b08), and ``make signoff`` (commit 83b5495, 8 threads) then ran the final step,
the whole sign-off run with ``--record``, the project's own checks and the views. It is not signed off.

.. image:: 014-routed.png

Flow
----

=================================  =================================================================================
figure                             run 014 (run 010 for comparison)
=================================  =================================================================================
clock tree, before repair          latest subtree 3.586 ns at the slow corner with placement parasitics, 80 chain
                                   cells below the gates, 109 builder buffers removed above them
hold cells                         1,411 from the flow's repair and 57 from the ECO (1,888)
delay buffers of the builder       274, all below a gate (354 on the root)
cells without filler               39,989 (39,561)
global route                       0 overflow, 22.49% usage
detailed route                     18,884 first-pass violations to 0, 0 antenna violations after four antenna
                                   rounds; 75 minutes on 8 threads beside another router run
ECO stage                          slew violations 8 to 6, capacitance 4 to 2, fanout 19 to 4 (worst 16 to 9),
                                   setup -0.614 to -0.061 ns and hold -0.106 to +0.024 ns in the flow's view
                                   (typical extraction rules at both corners), 190 nets routed again; 33 minutes,
                                   30 of them detailed routing
utilization                        52.47% of netlist cells over the L (limit 52.5%), 54.8% with every cell
=================================  =================================================================================

Sign-off
--------

``signoff run signoff/mtf.toml --record -j 8`` in the clone. ``lock`` is N/A there, because the clone has no
locked copy beside it to compare with.

=============  ======================================================================================
check          result
=============  ======================================================================================
passed         design, size, structure, equiv, bench, crossings, parasitics, corners, antenna, grid,
               placement, coverage, exceptions, constrained, sdc, gatesim, routing, power, macros, ir, rtl,
               lvs, goals
drc, record    every table of the kit's deck without the extra rules found no marker, and the run's figures
               were written to ``runs/signoff.csv``; both were marked failed only because the rows
               ``mtf:drc`` and ``mtf:record`` of the old pending list no longer had a miss under them, and
               they are removed
faults         error: the planted fault's patch no longer applied to ``rtl/sram_1p.sv`` after the macro
               gates. It was written again against the new wrapper, and
               ``signoff run --only lock,design,faults`` then passed (the BIST run fails with the fault in)
slack          setup func slow -0.752 ns (20 of 9,733 endpoints, -6.96 ns in all), worst
               ``u_flood_ctrl.x_valid_q`` to ``u_level_queue.occupied_q[250]``; hold -0.011 ns at one
               endpoint in func and shift at the fast corner (run 010: -1.618, -0.254 and -0.308 ns)
electrical     slew over at 10 pins (worst 3.184 ns against 2.507), capacitance at 9 (worst
               ``u_tb1.rdata[1]`` 384 fF against 300), fanout 9 at two ``wire`` buffers, BIST address slew
               at one TB0 pin (run 010: 75, 59, 16 and two)
clocks         clock-pin slew at typical up to 300 ps against 150 ps on 39 of 3,966 pins, worst at
               ``u_restore_walk.write_level[0]``
mutants        25 of 30 over all modules against 26 (control 17 of 20): two of the survivors are the new
               macro clock gates (runs/011-weak-tests)
=============  ======================================================================================

The verdict was ``SIGNOFF FAIL`` (mutants, drc, faults, record failed; slack, clocks, electrical open). The
recorded figures are in ``runs/signoff.csv``.

Causes, read from the reports:

- The worst setup path runs through five ``sg13g2_buf_1`` in series, each driving 130 to 180 fF at 0.8 to 1.2 ns
  of slew, between ``x_valid_q`` and the occupancy bitmap. They are synthesis buffers, which the flow's repair
  left at one drive because setup was met at global route (+0.02 ns in sign-off's view there). The ECO's setup
  repair may only size cells on a routed database, and it read -0.061 ns with typical extraction rules, where
  sign-off's slow rules read -0.752 ns. Synthesis without ABC's buffers (``REMOVE_ABC_BUFFERS``) or a setup
  margin in the repair after global route are the next steps; neither was run.
- The clock-pin slew is at leaves of the walk subtree. The ECO's ``repair_design`` does not touch clock nets, and
  the split of two clock drivers over fanout 8 was the only clock edit.
- The balancing chains were sized with placement parasitics. After routing the subtrees' mean arrivals spread by
  0.835 ns and the registers' arrivals by 0.963 ns at the slow corner (``make own-clock-tree``), against the
  specification's 0.2 and 0.6 ns. Insertion delay is 3.390 ns against 4.0.

Own checks
----------

===========================  =====================================================================  =======
check                        result                                                                 verdict
===========================  =====================================================================  =======
scan shift                   8 chains, 3,966 flops, 4,466 shifts, 0 wrong bits                      pass
reset domains                every reset pin tied off or on its own domain's synchronizer           pass
gated flops                  97.7% behind one of 112 clock gates                                    pass
four-state reset             every control output known after each reset                            pass
floorplan                    every rule, utilization 52.47%                                         pass
clock tree                   insertion 3.390 ns, skew 0.963 ns, spread of subtree means 0.835 ns    fail
full-load power              42.07 mW (32.54 mW from OpenSTA, SRAM clock-pin energy recounted)       figure
idle standard-cell power     1.82 mW, 7.3% of full load (limit 15%; run 010 28.0%)                  pass
half-rate total power        23.04 mW, 54.8% of full load (limit 60%; run 010 61.2%)                pass
drop at 1.25 x full load     VDD 4.35 mV, VSS 5.30 mV (limit 24 mV)                                 pass
always-running clock cells   64 (mux, 21 gates, root buffers, ungated subtree), 0.524 mW             figure
===========================  =====================================================================  =======

At idle every macro clock is stopped: OpenSTA finds 0.006 mW in the macros and the edge count finds no macro
clock edge in the idle window.

.. image:: 014-drop-map.png

Views
-----

``make views`` and ``make views-check`` on this run's database: the LEF, the drop-in trial and the resolved SDC
pass. The Liberty check fails at the slow corner, where the input setup of 16 AXI4-Lite ports differs from flat
timing by up to 12.9 ps against its 10 ps tolerance; the model folds ``ctl_clk`` onto ``clk``.

Drop by workload
----------------

After the run, ``flow/ir_drop.py`` was extended to take the drop of every workload at 1.25 times its own power and
the current at each feed point, and it was run on this run's final database and power traces (two threads). Its
first pass found more current leaving the feed points than the cells and macros draw:

.. code-block:: text

   IR FAIL the feed points of VDD carry 51.798 mA in workload, but the cells draw 43.820 mA
   IR FAIL the feed points of VDD carry 25.426 mA in half_rate, but the cells draw 24.005 mA

The difference, 7.66 mW at full load and 1.36 mW at half rate, is exactly OpenSTA's own macro power. The solver
adds a power set with ``set_pdnsim_inst_power`` to the power that it takes from the activity, while its report
shows only the set power. The script had set each macro to OpenSTA's power plus the counted difference, so
OpenSTA's share was counted twice. It now sets only the difference. The feed points then carry the drawn current
within 0.01%, and the power in the analysis matches the power windows' counted totals (42.067 against 42.065 mW).
The figures before the fix are those of the run (full load) and of the first pass (half rate, idle).

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Workload
     - Power (mW)
     - VDD at 1.25 x, before / after (mV)
     - VSS at 1.25 x, before / after (mV)
   * - full load
     - 42.07
     - 4.35 / 4.12
     - 5.30 / 4.78
   * - half rate
     - 23.04
     - 2.25 / 2.21
     - 3.54 / 3.45
   * - idle
     - 1.82
     - 1.09 / 1.09
     - 1.92 / 1.92

The idle drop is local, at single buffers of the clock subtree that never stops, and 99% of the cell pins drop less
than 0.16 mV there. The new checks were seen to fail on bad inputs: the full-load trace given as the idle one
(``idle draws 32.540 mW in the analysis, but the power windows counted 1.823 mW``), and a VDD feed point moved
20 um off its strap, which the solver attaches to a strap nearby without a message
(``the feed points of VDD carry 1.423 mA in idle, but the cells draw 1.899 mA``).

.. image:: 014-drop-full-load.png

.. image:: 014-drop-half-rate.png

.. image:: 014-drop-idle.png

What failed or went unchecked
-----------------------------

- The ECO was judged in the flow's view with typical extraction rules at both corners, which read setup 0.69 ns
  better than sign-off.
- The static drop of the run itself was computed for full load only, with OpenSTA's macro power counted twice
  (Drop by workload). Every drop is taken at the typical corner only, and the current density in the grid, which
  the analysis writes segment by segment, is not judged.
- The hold cells of the ECO were chosen in the flow's two-corner view, in which the capture latency of
  ``ctl_clk`` at the fast corner reads 0.42 ns late; its one remaining miss (-0.011 ns) is at an ``axis_out``
  scan input.
