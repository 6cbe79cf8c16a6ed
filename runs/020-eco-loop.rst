Run 020: the ECO as a measured loop
===================================

Run 017's ECO judged hold against an estimate that was wrong in two places. Its balancing cells below RL's gate
were timed on placement estimates of their own wires, and after routing the subtree's mean arrived 0.22 ns later
than expected, so five of RL's data inputs missed hold by up to 44 ps at the slow corner. Its delay-cell table held
nominal delays, and one cell at LB3 added 5 ps less than the table at the fast corner. The clock budget missed for
the same first reason (skew 0.620 ns, spread of subtree means 0.272 ns).

Run 020 is a trial of the reworked ECO stage on a copy of run 017's routed database (``5_2_route.odb``), with 4
threads. Only the stage itself and the steps after it were run, then sign-off's timing group and the own clock-tree
report in a clean clone at the stage's commit.

The loop
--------

``flow/eco.tcl`` now works in rounds. Each round writes the database, extracts it with sign-off's rules, and times
func and shift at the slow and fast corner, one corner a session, as sign-off does. In the same pass the project's
own clock-tree report (``flow/clock_report.tcl``) is run on the round's slow extraction, so that skew, spread and
insertion delay are judged by exactly the script and definitions that ``make own-clock-tree`` uses. The session
then repairs in this order:

1. slew, capacitance and fanout (``repair_design`` and the stage's own buffers, as before);
2. clock balance, while the report reads skew or spread within 0.03 ns of its limit: delay cells between a root
   gate and its chain for subtree means more than 0.08 ns below the latest, then a buffer on the leaf of every
   register more than 0.55 ns earlier than the latest, unless its launched paths would fall under 0.3 ns of setup;
3. setup by sizing and pin swaps;
4. hold, one delay cell per endpoint under 0.03 ns, chosen from the measured table below.

Each edit is judged by the figure of sign-off's view plus the change that it makes in the session's own timing.
The touched nets are destroyed and routed again (incremental global route, ``detailed_route``), and the next round
measures what the router built. The loop ends when every figure is met, when a round gains nothing (no open
figure 2 ps closer, no fewer misses), when setup is the only miss left after sizing has run, or after three rounds
(``ECO_ROUNDS``), and logs which. Antenna repair runs once, after the last round, because each of its detailed
routes costs as much as a round, and the figures are then measured again.

Delay-cell table
----------------

The table gives the added delay of each cell, measured as the arrival at its load minus the arrival at its input,
in sign-off's view after routing. The base values come from run 017's final database with sign-off's SPEF, over
its 1,280 hold cells from the flow and 26 from the ECO. The early columns take the least value seen, and the late
column (used against the 0.3 ns setup floor) the 90th percentile. Each round then lowers an early value, or raises
the late one, to what the stage's own cells measured.

======================  =======  ====================  ====================  ==================
cell                    samples  fast, least (median)  slow, least (median)  slow late, 90th pct
======================  =======  ====================  ====================  ==================
sg13g2_buf_1            15       0.043 (0.050)         0.108 (0.132)         0.204
sg13g2_dlygate4sd1_1    9        0.086 (0.094)         0.220 (0.256)         0.377
sg13g2_dlygate4sd3_1    1,063    0.230 (0.251)         0.526 (0.594)         0.870
======================  =======  ====================  ====================  ==================

The former table assumed 0.25 ns at the fast corner for ``dlygate4sd3_1`` and 0.09 ns for ``dlygate4sd1_1``, 20 and
4 ps more than the least measured. ``dlygate4sd2_1`` was dropped, since no cell of that type was there to measure.
The hold target stays at 0.03 ns. It is now kept against the least added delay seen rather than a nominal one, so
the median cell lands 5 to 20 ps above it, and a miss that the estimate still leaves is caught by the next round's
measurement. The 19 cells of the trial's first round measured no less than the table at either corner (buf_1 least
0.043 fast and 0.108 slow).

Rounds
------

The stage's own summary of each round, in sign-off's view (worst of func and shift at slow and fast) and the
clock-tree report at slow::

    eco round 0: setup -1.420, hold -0.232 ns at 11 endpoints, skew 0.976, spread 0.765, insertion 2.889 ns,
      26 electrical misses, 1280 hold cells
    eco round 1: setup -0.165, hold -0.002 ns at 1 endpoints, skew 0.541, spread 0.136, insertion 3.216 ns,
      0 electrical misses, 1299 hold cells
    eco round 2: setup -0.056, hold 0.031 ns at 0 endpoints, skew 0.541, spread 0.136, insertion 3.216 ns,
      2 electrical misses, 1309 hold cells
    eco round 3: setup -0.046, hold 0.031 ns at 0 endpoints, skew 0.541, spread 0.136, insertion 3.216 ns,
      0 electrical misses, 1309 hold cells
    eco: stopped at the limit of 3 rounds

=====  ==========================================================================  ==============
round  repair                                                                      nets routed
=====  ==========================================================================  ==============
1      9 buffers for slew, capacitance and fanout, 18 from ``repair_design``;       291
       38 cells below the root gates and 13 on early leaves; 36 cells sized up;
       19 hold cells; three clock drivers over the fanout limit split
2      10 hold cells, 9 cells sized up (the clock was within budget and left)      62
3      one ``repair_design`` buffer for two new slew misses of 8 ps; one cell      11
       sized up
=====  ==========================================================================  ==============

The first round's balancing was judged, as run 017's was, on placement estimates of the new cells' wires. After
routing, the subtree means came out 0 to 0.116 ns later than estimated (RL's again the latest), so the spread
measured 0.136 ns against an estimate of 0.090, and one of RL's data inputs missed hold by 2 ps at slow. The second
round measured that miss and covered it with one ``sg13g2_buf_1``, together with nine endpoints that stood under
the 0.03 ns target. The third round only repaired two slew misses that routing had left. The remaining setup miss
is the valid flag's fanout path, which sizing cannot close.

The antenna check then found 7 nets over the rule, as in run 017's ECO. One repair inserted 11 diodes and a
detailed route cleared them (0 routing violations), and the measurement after it reads::

    eco after antenna repair: setup -0.056, hold 0.031 ns at 0 endpoints, skew 0.541, spread 0.135,
      insertion 3.216 ns, 0 electrical misses, 1309 hold cells

Runtime
-------

The stage took 122 minutes on 4 threads, on a machine shared with three other flow runs.

=========================  ============================================
part                       minutes
=========================  ============================================
extraction and timing      1.5 to 2.6 a round (five sessions, one thread each, four at a time)
repairs in the session     1.0 to 1.5 a round
detailed route             37.8, 26.6 and 18.6 in rounds 1 to 3
antenna repair             24.8 (one repair, one detailed route)
=========================  ============================================

Each detailed route repeats pin access (6 to 9 minutes here) and a first pass over the whole die, however few nets
changed, so a round never costs less than about 18 minutes at this size and thread count. Run 017's stage took 34
minutes on 8 threads for one round and one antenna repair.

Results
-------

The clean clone at 8ceeb11 finished the flow to ``6_final`` (fill and final report) and ran
``signoff run signoff/mtf.toml --only timing -j 4``::

    PASS  electrical   19 of 19 items passed, 225 s
    FAIL  slack        35 of 40 items passed, 227 s
            fail setup/func/slow_1p08V_125C: -0.055573 ns (at least 0), u_flood_ctrl.u_level_queue.a_count_q[0]$_DFF_PN0_/Q
              to u_lb0.g_1024x32.u_macro/A_ADDR[9]; 2 of 9733 endpoints miss, by 0.1014 ns in all
    PASS  clocks       13 of 13 items passed, 339 s
    SIGNOFF FAIL mtf (not signed off): 7 passed; failed: slack; not run: ...

The other four failures under ``slack`` are the four hold rows of the pending list, which now have nothing under
them. ``make own-clock-tree`` on the clone's database with sign-off's slow SPEF::

    budget (ns): figure, limit
      PASS insertion delay, mean over the registers    3.216   4.00
      PASS skew, latest minus earliest register        0.541   0.60
      PASS spread of the subtrees' mean arrivals       0.135   0.20

Sign-off's figures of run 017 against this trial (both on run 017's routed database, sign-off's timing group):

=========================================  ===================  ===================
class                                      run 017              run 020 (trial)
=========================================  ===================  ===================
setup, func slow                           -0.244 ns, 20 ends   -0.056 ns, 2 ends
setup, func typ and fast                   +2.619, +3.503 ns    +2.610, +3.497 ns
hold, slow (func and shift)                -0.044 ns, 5 ends    +0.032 ns
hold, typ (func and shift)                 +0.012 ns            +0.058 ns
hold, fast (func and shift)                -0.005 ns, 1 end     +0.031 ns
slew, capacitance, fanout                  none                 none
clock-pin slew at typical (limit 150 ps)   57.4 ps              132.9 ps
port skew, clk at slow (limit 0.5 ns)      0.233 ns             0.250 ns
clock tree (own): insertion, skew, spread  3.247, 0.620, 0.272  3.216, 0.541, 0.135
hold cells (flow and ECO)                  1,306 (26)           1,309 (29)
ECO clock cells (gates, leaves)            43                   38 and 13
ECO stage                                  34 min, 8 threads    122 min, 4 threads
=========================================  ===================  ===================

Only two endpoints miss setup, LB0's address pins from the level queue's count, and the valid flag's 20 endpoints
are not among them after 46 cells were sized over the three rounds. Setup stays with the RTL and global-route
work, since the ECO can only size cells.

The worst clock-pin slew is now at ``u_tile_sequencer.node_enable``, one of six registers that the first round's
leaf step put behind ``eco_leaf_10`` (``sg13g2_buf_2``). It passes with 17 ps to spare, but the leaf step does not
judge slew itself.

Not done
--------

- The trial started from run 017's routed database. A whole run with this stage, the new tree and the RTL change
  has not been made, and no other sign-off group was run on the trial (DRC, LVS and antenna among them).
- The loop times slow and fast only. Typical hold and setup were read from sign-off alone.
- The clock-tree report reads the kit's Liberty under ``libs.ref``, while sign-off and the ECO's timing read the
  platform's copy in ORFS. On run 017's final database sign-off's view read skew 0.629 ns and spread 0.262 ns where
  the report read 0.620 and 0.272. The loop judges the budget with the report, and steers with sign-off's view.
- The trim of over-late subtrees and the leaf step's second and third passes did not run in this trial, so they are
  untried.
- The ECO removes none of the flow's 1,280 hold cells. Their count follows the tree and the global-route repair.
- A round costs at least about 18 minutes in ``detailed_route`` here. No cheaper route of a few nets was found.
- Logs: ``5_3_fillcell.log`` of the trial and each round's timing and clock reports under ``objects/.../eco``
  in the trial's build folder, not kept in the repository.
