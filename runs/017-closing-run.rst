Run 017: closing run with sign-off's view in every repair
=========================================================

Run 017 is one ``make signoff`` with 8 threads, from an empty build folder in a clean clone of the repository with
the locked limits beside it, so that sign-off's ``lock`` check compared them (it passed). It started at commit
5b363fe. While detailed routing ran, the clone was moved forward to 120c771, which brought the ECO stage of run
015 (``flow/eco.tcl``, ``flow/eco_extract.tcl``, ``flow/eco_timing.tcl``), the subtree balance after routing
(``flow/eco_clock.tcl``), the views and drop scripts and the bench's tile-time check. Between the two commits no
file that the stages before the ECO read was changed (``flow/config.mk``, the RTL, the constraints and the tree
and placement scripts are identical), so the run is the one that 120c771 gives from scratch.

The changes against run 014 are recorded in runs 015 (the ECO in sign-off's view) and 016 (wire values, ABC's
buffers, the buffer at each root gate, far clock pins).

Flow
----

===================  ==========  ==================================================================
step                 time        note
===================  ==========  ==================================================================
synthesis            2 min       unchanged netlist, 29,542 cells with ABC's buffers
placement            4 min       ABC's buffers removed at the floorplan, repair buffers the wires
tree                 3 min       125 leaf buffers for 299 far clock pins, 82 cells below the gates
global route         50 min      0 overflow; setup +0.120 ns in the flow's view after repair
detailed route       91 min      three rounds of antenna repair, 0 violations
ECO stage            34 min      two detailed-route rounds, 0 violations, 0 antenna violations
===================  ==========  ==================================================================

ECO stage, sign-off's view (its own summary, func)::

    eco: mode, corner, check                  before      after
    eco: func slow setup slack (ns)            -1.42    -0.2442
    eco: func slow hold slack (ns)           -0.2316    -0.0443
    eco: func fast hold slack (ns)           -0.1189  -0.004979
    eco: func slow slew violations                 6          0
    eco: func slow cap violations                  5          0
    eco: func slow fanout violations              15          1
    eco clock: sinks from 0.740 ns apart, macros included, spread of subtree means 0.095 ns
    eco: 9 buffers for slew, capacitance and fanout, 26 delay cells for hold

The one fanout count left is a buffer whose ninth load is an antenna diode, which sign-off leaves aside.

Results
-------

The sign-off run ended in ``SIGNOFF FAIL``: 26 checks passed (``lock``, ``drc``, ``lvs``, ``antenna``, ``routing``,
``equiv``, ``gatesim``, ``ir``, ``power``, ``faults`` and ``goals`` among them), ``slack`` failed on the slow-corner
hold misses that the clone's pending list did not yet name, ``clocks`` and ``electrical`` failed only because
their pending rows had nothing under them (both rows are now removed), and ``mutants`` stayed open. With the
pending list as committed after the run, the same figures give ``SIGNOFF OPEN``, not a pass. The figures are in
``runs/signoff.csv``.

::

    SIGNOFF FAIL mtf (not signed off): 26 passed; failed: slack, clocks, electrical; open: mutants;
    not applicable: frozen, rebuilt, levels, record

Sign-off's figures of run 017, with run 014 for comparison:

=========================================  ===================  ===================
class                                      run 014              run 017
=========================================  ===================  ===================
setup, func slow                           -0.752 ns, 20 ends   -0.244 ns, 20 ends
hold, fast (func and shift)                -0.011 ns, 1 end     -0.005 ns, 1 end
hold, slow (func and shift)                +0.071 ns            -0.044 ns, 5 ends
slew, capacitance, fanout                  10, 9 and 2 pins     none
clock-pin slew at typical                  39 pins, 300 ps      none over 150 ps
clock tree: insertion, skew, spread        3.390, 0.963, 0.835  3.247, 0.620, 0.272
hold cells (flow and ECO)                  1,468                1,306
mutants                                    25 of 30             25 of 30
placed cells                               40,089               34,423
power (sign-off workload)                  32.39 mW             31.80 mW
static drop (sign-off ir)                  2.571 mV             2.433 mV
idle, half rate (own power windows)        7.3%, 54.8%          7.6%, 54.9%
drop at 1.25 x full load, VDD and VSS      4.12, 4.78 mV        5.94, 5.04 mV
skew, subtree spread (own)                 0.963, 0.835 ns      0.620, 0.272 ns
=========================================  ===================  ===================

The worst setup path runs from ``u_flood_ctrl.x_valid_q`` to ``u_flood_ctrl.u_pending_nodes.next_label_1_q[5]``
through 24 cells, 12 of them fanout buffers of one to four drives and three of them repair's rebuffers, which
placement repair built for the wires once ABC's buffers were gone and which the ECO, limited to sizing on a routed
database, could only partly strengthen::

    u_flood_ctrl.x_valid_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)        0.3365    3.5429
    fanout6635/X (sg13g2_buf_2)                                  0.5871    5.5000
    fanout11149/X (sg13g2_buf_2)                                 0.7115    7.6772
    _25674_/Y (sg13g2_inv_4)                                     0.6353    8.3125
    fanout4423/X (sg13g2_buf_1)                                  0.3309   12.0460
    next_label_1_q[5]$_DFFE_PN0P_/D                                       12.5177
    slack (VIOLATED)                                                      -0.2442

The slow-corner hold misses are at RL's data inputs from ``u_restore_walk.write_level``. The ECO's balancing put
three cells below RL's gate and expected the subtree's mean at 3.206 ns on placement estimates of their wires.
After routing it came out at 3.428 ns, and the hold estimate, which had been judged with the former, was short by
up to 44 ps. The one fast-corner miss is a delay cell that added 5 ps less than the stage's table assumes.

``make own-clock-tree`` (sign-off's slow SPEF)::

    budget (ns): figure, limit
      PASS insertion delay, mean over the registers    3.247   4.00
      FAIL skew, latest minus earliest register        0.620   0.60
      FAIL spread of the subtrees' mean arrivals       0.272   0.20

The BIST, output and flood subtrees spread 0.645, 0.547 and 0.432 ns inside, mostly from a few registers placed
far from the rest of their unit.

Layout: ``runs/017-routed.png``. Drop map at full load: ``runs/017-drop-map.png``.

Own checks and views
--------------------

``make own-checks`` passed the scan shift (8 chains, 0 wrong bits), reset domains, gated flops (97.7%), the
four-state reset, the floorplan (51.19% of netlist cells), the power windows and the drop, and failed the clock
tree as above. ``make views`` and ``make views-check`` passed every check on this database (Liberty within 0.1 ps
on inputs and 7.5 ps on outputs, SPEF equal to sign-off's at each corner). The bad-input trials were not run again.

Not done
--------

- The ECO's balancing cells are judged on placement estimates of their own wires, and no second round measures
  them after routing.
- Setup still needs either the valid flag duplicated per bitmap slice in the RTL (with this report as its reason)
  or a larger margin after global route; neither was run.
- Timing-driven global placement was not tried.
