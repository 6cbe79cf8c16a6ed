Run 036: release 1.4 with macro diodes outside the fanout count
===============================================================

Run 035 put an antenna diode beside each macro input and each gate that a macro output drives, and missed setup by
0.680 ns because the flow's timer counted every diode as a load against Liberty's fanout limit of 8, where sign-off
counts a diode as capacitance only. This run lays release 1.4 out again from an empty build with the flow reading
run-time copies of the standard-cell Liberty in which ``sg13g2_antennanp``'s pin ``A`` has ``fanout_load : 0``
(``flow/diode_liberty.py``). It took three attempts on the same flow database up to detailed routing; the second
and third are made of the first's flow and start with later stages done again.

.. image:: 036-routed.png

The picture is the third attempt's spare-stage database.

Attempts
--------

==========  ==========  ===========================================================================================
attempt     commit      what ran, and how it ended
==========  ==========  ===========================================================================================
a           729e7fa     ``make signoff-1.4`` from an empty build: every part ran. Sign-off ``SIGNOFF FAIL`` at
                        ``parasitics`` (one spare tie net read as open), and the GDS antenna check failed at two
                        gates (below).
b           be1f3c0     the same build, resumed with ``RELEASES_DONE=flow-1.4,start-1.4``: spare stage with the
                        tie wires written as trees, sign-off, own checks, views. Sign-off ``SIGNOFF OPEN`` with 30
                        passed, the GDS antenna check failed at the same two gates.
c           03e4115     the flow's ECO stage and final steps again on the first attempt's routed database, with a
                        diode beside each gate near the antenna limit, then the chain resumed as in b.
==========  ==========  ===========================================================================================

Between 729e7fa and 03e4115 only comments, the spare stage's tie wires (be1f3c0), a test (beeae2b) and the ECO stage's
antenna step (03e4115) changed; synthesis to detailed routing are the first attempt's.

Flow (attempt a, 10 threads)
----------------------------

The flow took 70.3 min: synthesis 1.3, floorplan 0.2, placement 2.4, tree 2.7, global route 6.5, detailed route
34.0, ECO stage 18.3, final steps 4.3. Run 033 took 154.0 for the flow without diodes. Every figure below is the
flow's own, in sign-off's four views (func and shift, slow and fast).

Global route, with the diodes placed ahead of it (3,922 diodes: 3,218 at macro inputs and 704 at gates that macro
outputs drive; farthest 83.5 um from its pin, ``u_hq.u_macro/B_ADDR[6]``):

=========================  ======================================  ===============================================
                           before repair                           after repair
=========================  ======================================  ===============================================
func slow                  setup -1.164 ns, hold -0.661 ns         setup +0.382 ns, hold +0.064 ns
func fast                  hold -0.575 ns, 183 misses              hold +0.037 ns, no miss
=========================  ======================================  ===============================================

The figures before repair equal run 035's, whose timer counted the diodes as fanout; run 035's comparison without
diodes read +0.174 ns setup there. After repair run 035 read +0.459 / +0.034 ns. Global route found no overflow.
After repair 8 diodes were placed for new targets and 158 followed their pins to new nets.

The ECO loop:

=========  ==============  ==============  ==========================================================================
round      setup (ns)      hold (ns)       what the round did
=========  ==============  ==============  ==========================================================================
0          +0.187          -0.124 (12)     the routed database; 6 electrical misses in the timer's count
1          +0.271          +0.003          1 buffer for capacitance, 57 clock cells, 21 delay cells for hold;
                                           run 035's round 1 put 113 buffers on 91 nets for fanout
final      +0.259          +0.002          stock antenna repair of 3 nets; skew 0.587, spread 0.143, insertion
                                           3.402 ns
=========  ==============  ==============  ==========================================================================

The loop ended after round 1 with every figure met.

Attempt a: sign-off and the GDS antenna check
---------------------------------------------

Spare stage 17.9 min, sign-off 36.9 min at ``-j 10``. Sign-off ended ``SIGNOFF FAIL mtf_power (not signed off): 29
passed; failed: parasitics; open: mutants``. ``slack``, ``drc``, ``lvs``, ``antenna`` and ``electrical`` passed.
``parasitics`` failed at every corner on one net::

    fail slow_1p08V_125C: 1 of 34872 loaded nets have no or partial parasitics (unrouted or open?): spare_g16_tie_lo0

The net's metal is joined (LVS passed). Its extraction, repeated here with sign-off's rules and cut resistances,
had two parts: the tie cell with two delay cells and an inverter, and the mux and XOR inputs. The router writes
every segment and every via as a path of its own. In its order, a Metal2 segment ends at (1909.44, 580.02) um on
the top of a ``Via1_YY`` that a later path begins with, and ``odb.orderWires`` also made two trees of the wire,
split there. A re-encoding with each segment split where another path meets it, in the router's path order,
extracted the same two parts, as did the block after ``orderWires``. Written as one tree from junctions, the net
extracted joined, with the same total capacitance (7.459 fF), and all 145 tie nets kept equal metal by region on
every layer and the same vias. 69 tie nets, this one among them, had a via or path landing between a segment's
ends, and only this one extracted open.

The spare stage now writes each tie wire that way (``spare/wires.py``, ``encode_as_tree``), and stops on a wire
whose points form more than one piece. ``make spare-wire-tree`` (in CI) draws the net's shape and a cut copy of
it: the first comes out as one piece with the same vias and metal, the second in two pieces.

The GDS antenna check (``make power-own-antenna-gds``) on the spare stage's GDS, 22.5 min at 4 threads::

    Ant.b from Metal4: ratio 201.0, at most 201.0, gate at (1819.12, 458.34) u_tile_init.box_code\[0\]$_DFFE_PP_ (sg13g2_sdfrbpq_1)
    Ant.b from Metal3: ratio 200.2, at most 200.2, gate at (765.61, 660.65) _33668_ (sg13g2_a22oi_1)
    antenna_gds: FAIL, 4 gates over the limits

Each cell has two gate shapes on the net, so four gates; no gate inside a macro was listed. ``check_antennas``
read the two nets at 198.58 (``net17396``, the flop's ``SCD``) and 196.69 (``net16186``, ``A1``), 1.2% and 1.8%
below the GDS count. ``repair_antennas -ratio_margin 10`` and ``-ratio_margin 50`` on the flow's final database
found no net (``GRT-0012 Found 0 antenna violations``).

Attempt b
---------

Spare stage 18.2 min, sign-off 43.7 min at ``-j 10`` beside the own checks at 4 threads::

    SIGNOFF OPEN mtf_power (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

``parasitics`` passed. The GDS antenna check failed on the same four gates with the same ratios, since the spare
stage changes no logic net. The other own checks, the clock-tree check and the view checks passed.

Attempt c: diodes at gates near the limit
-----------------------------------------

Since ``repair_antennas -ratio_margin`` found nothing on the routed database, the ECO stage now reads ``check_antennas``'
verbose report after its loop and places an ``sg13g2_antennanp`` at each gate pin whose cumulative ratio is within
``ANTENNA_GDS_MARGIN`` percent of its limit (10 for release 1.4), legalizes the new cells alone and routes their nets
again, ahead of the stock antenna rounds. Clock nets keep their routes; their pins are listed.

In this attempt's ECO stage (27.2 min at 10 threads, beside attempt b's sign-off and own checks, with the same
loop as attempt a), the step placed 26 diodes on 22 nets, among them both nets of attempt a's GDS misses, and left
six clock pins as routed: four between 90.1% and 96.5% of the limit, and ``clknet_1_0_1_clk_out_regs`` (281.8%) and
``clk_flood`` (107.1%), which the stock rounds repair. The stock rounds then found 5 nets over the limit and
inserted 14 diodes. After them: setup +0.260 ns, hold +0.003 ns fast and +0.039 ns slow, skew 0.587, spread 0.143,
insertion 3.403 ns, no electrical miss; 4,187 antenna cells in all.

The chain, resumed at 03e4115, at 10 threads for the spare stage and sign-off and
4 for the side parts::

    part                   start                end                   minutes  status
    spare-1.4              2026-12-26 23:54:14  2026-12-27 00:15:10      20.9  passed
    groups-1.4             2026-12-27 00:15:10  2026-12-27 00:15:17       0.1  passed
    signoff-1.4            2026-12-27 00:15:10  2026-12-27 01:01:15      46.1  passed
    own-clock-1.4          2026-12-27 01:01:15  2026-12-27 01:02:29       1.2  passed
    views-1.4              2026-12-27 01:01:15  2026-12-27 01:07:56       6.7  passed
    own-checks-1.4         2026-12-27 00:15:17  2026-12-27 01:21:36      66.3  passed
    breakdown-1.4          2026-12-27 01:21:36  2026-12-27 01:22:36       1.0  passed

The spare stage's check ahead of the filler read setup +0.262 ns (func, slow), hold +0.003 ns (fast) and +0.043 ns
(slow), clock 3.405 / 0.587 / 0.140 ns, with nothing to repair. Sign-off at ``-j 10``::

    SIGNOFF OPEN mtf_power (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

Its figures: setup +0.26213 ns and hold +0.002942 ns in ``func``, setup +20.854 ns and hold +0.002939 ns in
``shift``, power 25.953 mW, cell area 621,428 um2, wire length 2.989 m. ``slack``, ``parasitics``,
``electrical`` (diodes counted as capacitance, not fanout), ``drc``, ``lvs``, ``antenna``, ``frozen``, ``gatesim``
(24 of 24) and the rest passed. The mutant row, whose reason starts with ``tool:``, was tried again in all three
attempts' sign-off runs: 25 of 30 each time, with the same five survivors, 10, 12, 13, 14 and 24.

The GDS antenna check on the spare stage's GDS, 29.7 min at 4 threads::

    antenna_gds: PASS, 0 gates over the limits

Its report folder still held attempt b's ``antenna_gds.txt`` (FAIL, the same four gates) while the check ran, since
``flow/antenna_gds.py`` leaves the last report until it writes the new one; that was read once as this attempt's
result before the check had ended.

The other own checks passed: scan shift (8 chains, 3,995 flops, 4,502 shifts, 0 wrong bits), reset domains, clock
gates (97.7% of flops gated), reset states, mutant ports, shift clocks (4,009 register clock pins clocked, 58 spare
flops left out), floorplan (utilization 51.99%), power windows (full load: cells 18.355 mW, clock 9.168 mW, total
35.539 mW with the counted macro clock pins; idle 7.9%, half rate 55.1%), IR drop (VDD 6.264 mV and VSS 4.600 mV at
1.25 x full load) and leakage. The clock-tree check read insertion 3.405, skew 0.587 and spread 0.140 ns. All view
checks passed; the reference registers' clock arrives at 3.238 / 1.366 ns (``clk``, slow / fast) and 3.187 / 1.337
ns (``ctl_clk``), midway between early and late, within 0.1 ns of release 1.3's 3.236 / 1.402 and 3.251 / 1.399 ns.
The spare groups are 29 of 22 cells, and the largest distance from a logic cell to a group is 655.0 um (517.6 um in
run 033, 530.6 um in attempt b, whose layout had no margin diodes).

Not done
--------

- Releases 1.0 to 1.3, and runs 033 and 034, were not checked with the GDS antenna check.
- The layout was made in three attempts on one build; ``make signoff-1.4`` has not yet rebuilt it in one piece.
- The largest distance from a logic cell to a spare group rose to 655.0 um; the spare stage sets no bound on it.
