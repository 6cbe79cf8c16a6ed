Run 030: releases 1.0 to 1.3 rebuilt in one piece
=================================================

Run 030 is the first run of the release chain with release 1.3 in it. It started from an empty build folder in a
clean clone of commit a0b5338, with ``build/`` a new link under ``/var/cache`` and the locked limits beside the
clone, 1 minute into the session. It rebuilt releases 1.0, 1.1 and 1.2 equal to run 028 and release 1.3 equal to
run 029, byte for byte in every database, and every part passed.

The stage's thread count
------------------------

A detailed route at another thread count may give another database, and run 029 made release 1.3's stage at 2
threads where the chain of d996fc0 gave it 10. Before the run, the count was pinned where the stage reads it:
``METAL_THREADS = 2`` in ``metal/stage.mk``, which every step of ``make metal-stage`` passes to the flow as
``NUM_CORES`` whatever the caller gives (a0b5338). ``flow/releases.sh`` reads the same line, so the chain asks for 2
threads for ``metal-1.3``, and ``parts.txt`` and the dry run show it. The chain's database was therefore to equal
run 029's, and it does, so run 029 stays release 1.3's record. A first start of the chain at 3d9861b, with the
stage at 10 threads, was stopped after its synthesis parts to make this change.

Parts
-----

Times from ``build/logs/releases/summary.txt``::

    part                   start                end                   minutes  status
    synth-1.1              2026-12-25 04:11:28  2026-12-25 04:12:32       1.1  passed
    synth-1.3              2026-12-25 04:12:32  2026-12-25 04:13:53       1.4  passed
    flow-1.0               2026-12-25 04:11:28  2026-12-25 06:34:06     142.6  passed
    eco-1.1                2026-12-25 06:34:06  2026-12-25 07:09:31      35.4  passed
    signoff-1.0            2026-12-25 06:34:06  2026-12-25 07:14:31      40.4  passed
    spare-1.2              2026-12-25 07:09:31  2026-12-25 07:26:14      16.7  passed
    own-checks-1.0         2026-12-25 07:26:14  2026-12-25 07:46:52      20.6  passed
    signoff-1.1            2026-12-25 07:14:31  2026-12-25 07:56:33      42.0  passed
    own-checks-1.2         2026-12-25 07:46:52  2026-12-25 07:58:55      12.1  passed
    own-clock-1.0          2026-12-25 07:58:55  2026-12-25 07:59:34       0.6  passed
    own-clock-1.1          2026-12-25 07:59:34  2026-12-25 08:00:13       0.6  passed
    metal-1.3              2026-12-25 07:26:14  2026-12-25 08:04:52      38.6  passed
    own-checks-1.1         2026-12-25 07:56:33  2026-12-25 08:06:00       9.4  passed
    signoff-1.2            2026-12-25 07:26:14  2026-12-25 08:08:11      42.0  passed
    own-clock-1.2          2026-12-25 08:08:11  2026-12-25 08:08:53       0.7  passed
    own-checks-1.3         2026-12-25 08:06:00  2026-12-25 08:21:33      15.6  passed
    signoff-1.3            2026-12-25 08:04:52  2026-12-25 08:37:11      32.3  passed
    own-clock-1.3          2026-12-25 08:37:11  2026-12-25 08:37:53       0.7  passed
    views-1.3              2026-12-25 08:37:11  2026-12-25 08:40:53       3.7  passed
    releases: every part passed

The chain took 4 hours 29 minutes (269.4 minutes), against 4 hours 36 minutes for releases 1.0 to 1.2 in run 028 and
the aim of about five hours. Release 1.0's flow took 142.6 minutes, against 166.9 in run 028 and about 150 in run
026; its detailed route took 83 minutes (98 in run 028) and its ECO loop 44 (51), on the same database. Release
1.3's stage took 38.6 minutes at 2 threads (patch 4, assignment 1, routing 23, antennas 4, timing 2, final steps 3,
check 0), against 43 in run 029, and its sign-off 32.3 minutes at ``-j 4``. The path was ``flow-1.0``, ``eco-1.1``, ``spare-1.2``, ``metal-1.3``, ``signoff-1.3`` and ``views-1.3``.

Work beside the chain
---------------------

Release 1.4's work ran beside the chain while release 1.0's flow ran: three helper sessions of one to three threads
in turn (the power breakdown, the traced figures below and the spare stage's placement trials) and tree and
global-route trials of one or two threads (run record Run 032), among them release 1.4's synthesis and placement
at 2 threads. The last trial, a global route at 2 threads, ran on until 06:40, six minutes into release 1.1's stage
and release 1.0's sign-off. After that, only single-threaded reads ran beside the chain, each after the part that
wrote its input had ended: the fixed stage check on release 1.3's database, the mask comparison and the group
table, while release 1.3's sign-off and own checks ran at 8 threads. The load average, sampled each minute from
06:01, stood between 1 and 12 during release 1.0's detailed route and ECO loop. Release 1.0's flow took 24 minutes
less than in run 028, but the cost of the work beside it was not measured part by part.

Cores
-----

``flow/chain_load.py build/logs/releases --cores 15``::

    chain from 2026-12-25 04:11:28 to 2026-12-25 08:40:53 UTC, 269.4 min, 15 cores
     hour     from       to  busy %  parts running
        1 04:11 05:11     67.7  synth-1.1, synth-1.3, flow-1.0
        2 05:11 06:11     66.7  flow-1.0
        3 06:11 07:11     83.3  flow-1.0, eco-1.1, signoff-1.0, spare-1.2
        4 07:11 08:11     88.7  signoff-1.0, spare-1.2, own-checks-1.0, signoff-1.1, own-checks-1.2, own-clock-1.0, own-clock-1.1, metal-1.3, own-checks-1.1, signoff-1.2, own-clock-1.2, own-checks-1.3, signoff-1.3
        5 08:11 08:40     36.4  own-checks-1.3, signoff-1.3, own-clock-1.3, views-1.3
    whole chain: 72.2 % of the core-hours asked for
    idle spans of 5 min or more (cores not asked for)
      04:13   140.2 min   5 idle  (flow-1.0)
      06:34    86.1 min   1 idle  (eco-1.1, signoff-1.0)
      08:08    12.7 min   7 idle  (own-checks-1.3, signoff-1.3)
      08:21    15.6 min  11 idle  (signoff-1.3)

Five cores sat idle through release 1.0's flow, as in run 028, since every other part but the two synthesis
parts reads a database that the flow has not yet written. One sat idle while release 1.1's stage and release 1.0's
sign-off ran (86 minutes). Over the last 28 minutes only release 1.3's own checks and then its sign-off ran, at 4
threads, so 7 and then 11 cores were idle; release 1.3's sign-off is a path part at 4 threads, so that the older
releases' sign-offs can run beside it, and they had ended. The shares count the threads that each part asks for.

Comparison with runs 028 and 029
--------------------------------

``flow/compare_builds.sh`` compared the final DEFs, netlists and chains without their header lines, the ``eco:``
lines without their minutes, the spare and metal stages' checks, the metal stage's spares in use and its new-path
hold lines, and the sign-off verdicts and ``frozen`` figures, against run 028's build for releases 1.0 to 1.2 and
run 029's for release 1.3. The own checks' logs were compared line by line without times and paths.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Run 030
     - Run 028 or 029
   * - release 1.0's final DEF, netlist and chains; its 126 ``eco:`` lines without the minutes
     - DEF MD5 c07c9610..., without its version line
     - the same (run 028)
   * - release 1.1's final DEF, netlist and chains; its ``eco:`` lines
     - DEF MD5 d3820c24...
     - the same (run 028)
   * - release 1.2's final DEF, netlist and chains; its stage check (``5_spare_check.log``)
     - DEF MD5 f359ec5d...
     - the same (run 028; run 029's build holds run 027's release 1.2 results, also equal, but not its stage log)
   * - release 1.3's final DEF, netlist and chains
     - DEF MD5 3919cc0f...
     - the same (run 029)
   * - release 1.3's stage check, ``spares_used.txt`` and ``new path:`` hold lines
     - equal without times
     - run 029
   * - ``frozen`` figures of ``mtf_eco``, ``mtf_spare`` and ``mtf_metal``
     - 195 added, 58 removed, 0 resized, 0 moved, 859 nets; 468, 0, 0, 0, 130 nets; 0, 0, 0, 0, 62 nets
     - the same (runs 028 and 029)
   * - sign-off verdicts
     - ``SIGNOFF OPEN`` for all four, the mutant bar the one open check
     - the same
   * - ``runs/signoff.csv`` after four ``--record`` runs
     - the same rows for ``mtf``, ``mtf_eco``, ``mtf_spare`` and ``mtf_metal``; the command writes the levels in
       name order, so ``mtf_metal`` now stands before ``mtf_spare``
     - the committed rows (runs 024, 025, 027 and 029)
   * - own checks and clock-tree figures of releases 1.0, 1.1 and 1.2
     - every line equal without times and paths
     - run 028
   * - own checks and clock-tree figures of release 1.3
     - every line equal, apart from the thread count that the chain gives the drop analysis (4, where run 029 gave 2)
     - run 029
   * - group table and largest distance (``make spare-groups``)
     - ``spare/groups.txt`` written again unchanged; 518.2 um (647.4 um along x and y)
     - run 027
   * - ``make metal-masks``
     - Metal1 to Metal5 and Via1 to Via4; Metal1 only as Via1 pads past pin shapes, 24 cuts, 28 polygons,
       0.4579 um2; no layer below Metal1
     - the same lines (run 029)
   * - release 1.3's views
     - 74 checks pass
     - run 029: 74 checks pass

Two figures of run 029
----------------------

``frozen`` counts 62 nets rerouted, and run 029's stage listed 63 (43 changed and 20 new). The net between the two
is ``spare_g16_tie_lo1``, a held tie net that the stage's second routing attempt routed again, because the first
attempt's violations named it. It came back with the same wires written in another order, and ``metal/check.py``
compared each net's wire encoding step by step, so it counted the net as changed. The check now compares the
shapes of a net whose encoding differs and lists such a net apart. On this run's database it prints::

    PASS 35353 nets of release 1.2 compared shape by shape: 42 differ, 20 new, all of them the change's
    check: nets written again with the same shapes: spare_g16_tie_lo1

which is sign-off's 62. The chain ran the check of a0b5338, which still printed 43 and 20; the line above is the
fixed check run afterwards on the chain's database (``metal/check.py`` as of the release commit).

The slow-corner hold at ``u_restore_walk.record_valid/SCD`` moved from +0.109 to +0.098 ns, on no net of the change.
``make metal-hold-shift`` times both releases on their own sign-off parasitics, set up as sign-off's slack check and
held to its worst figures, and traces the capture clock stage by stage. The new wires of the change run beside two
held clock nets of the walk registers, whose own wires did not change but which gained coupling capacitance:
``net19745`` from 146.3 to 163.4 fF (16.8 fF to ``_06603_``) and ``clk_walk_regs`` from 201.4 to 209.3 fF (8.5 fF
to ``_24905_``). The capture clock arrives 1.2 ps later after ``wire19752``, 5.5 ps after ``delaybuf_76_clk``, 7.1
ps after ``clkbuf_regs_14_clk`` and 11.4 ps later at the flop, which is the 11.5 ps of slack lost. No leaf that took a
spare flop lies on that path.

At the fast corner the worst hold stays +0.017 ns in both modes. 117 endpoints in ``func`` and 344 in ``shift`` got
more than 2 ps nearer zero, the nearest ``u_restore_walk.record_level[3]/SCD`` (+0.0355 to +0.0282 ns). Nine of them
sit below leaves that the change touched: below ``clock_leaf_519771``, which took ``spare_g17_dff1``,
``u_ctl_regs.threshold[4]/D`` (0.2629 to 0.2430 ns), ``irq_enable[0]/SCD``, ``threshold[4]/SCD``, ``threshold[2]/D``
and the removal check of ``irq_enable[0]``, and ``threshold[8]`` and ``threshold[6]`` below
``clknet_3_5__leaf_ctl_clk_regs`` (2 to 3 ps). The others lie below clock nets that gained coupling, 72 and 161
below the walk trunk, and five lost coupling on their data path. The stage's hold estimate before assignment
cannot see coupling onto held clock nets, which shows only in the extraction after routing.

Release commits
---------------

The tree of commit ec9517b, which records this run, builds releases 1.0 to 1.3 as this run shows, and holds release
1.3's README section, integration notes and specification section and its stage scripts, with the stage check as
fixed above. Release 1.3's run was made at 5f57837 (run 029) and rebuilt at a0b5338 (this run).

Not done
--------

- ``record`` is not applicable in ``--record`` runs, as before.
- The mutant rows were tried again under sign-off 1.6d by each of the four sign-offs: each gave 25 of 30 with the
  same survivors, so the four ``tool:`` rows stay.
