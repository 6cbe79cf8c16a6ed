Run 026: releases 1.0 and 1.1 rebuilt in one piece
===================================================

Run 026 is the first run of ``make signoff`` as the release chain (README, Release chain). It started from an
empty build folder in a clean clone of commit f1d8901, with ``build/`` a new link under ``/var/cache`` and the
locked limits beside the clone, and ran ``flow/releases.sh`` at ``NUM_CORES=10`` with 4 threads in the lane beside
it. At that commit the chain holds releases 1.0 and 1.1 and ends with release 1.1's views. It rebuilt release 1.0's
database (run 024) and release 1.1's (run 025), and every figure compared below came out equal.

Parts
-----

Times from ``build/logs/releases/summary.txt``::

    part                   start                end                   minutes  status
    synth-1.1              2026-12-24 16:23:28  2026-12-24 16:24:33       1.1  passed
    flow-1.0               2026-12-24 16:23:28  2026-12-24 18:53:14     149.8  passed
    signoff-1.0            2026-12-24 18:53:14  2026-12-24 19:30:53      37.7  passed
    eco-1.1                2026-12-24 18:53:14  2026-12-24 19:34:28      41.2  passed
    own-checks-1.0         2026-12-24 19:30:53  2026-12-24 19:53:07      22.2  passed
    own-checks-1.1         2026-12-24 19:53:07  2026-12-24 20:05:14      12.1  passed
    signoff-1.1            2026-12-24 19:53:07  2026-12-24 20:32:57      39.8  passed
    own-clock-1.1          2026-12-24 20:32:57  2026-12-24 20:33:44       0.8  passed
    views-1.1              2026-12-24 20:33:44  2026-12-24 20:42:09       8.4  passed
    releases: every part passed

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Writes a database (10 threads)
     - Beside it (4 threads)
   * - 1
     - release 1.0's flow, 149.8 min
     - release 1.1's patched sources and synthesis, 1.1 min
   * - 2
     - release 1.1's ECO stage, fill and final steps, 41.2 min
     - release 1.0's sign-off at ``-j 4``, 37.7 min, then its own checks, 22.2 min
   * - 3
     - release 1.1's sign-off at ``-j 10``, 39.8 min
     - release 1.1's own checks without the clock tree, 12.1 min
   * - 4
     - release 1.1's clock-tree figures and views, alone, 9.2 min
     -

The chain took 4 hours 19 minutes from start to end, against the aim of about four hours. Phase 2 waited for release 1.0's own checks, which ended 18.6 minutes
after release 1.1's ECO stage, so phase 3 began at 19:53. From phase 3 on, release 1.2's stage and sign-off (run
027) ran beside the chain in another clone, on this run's release 1.1 database, so that phase 3 shared the
machine with more than the 14 threads that the chain asks for. That costs time and changes no result, because
each stage's thread count is pinned.

Inside the 1.0 flow, detailed routing took 84 minutes (80 in run 024) and the ECO loop in the fill step 50 (45).
The other steps took 14 minutes together: synthesis 1, placement 2, tree 3, global route 5 and final report 3.

Comparison with runs 024 and 025
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Run 026
     - Run 024 or 025
   * - release 1.0's final DEF (without its date and version lines)
     - MD5 c07c9610...
     - the same (run 024)
   * - release 1.0's detailed route
     - 3,060,465 um of wire, 282,806 vias
     - the same (run 024)
   * - release 1.0's ECO loop, its 113 ``eco:`` lines without the minutes
     - equal
     - run 024's second ECO pass
   * - ``mtf`` rows of ``runs/signoff.csv`` written by ``--record``
     - equal to the committed rows
     - run 024
   * - release 1.0's sign-off
     - ``SIGNOFF OPEN mtf (not signed off): 29 passed; open: mutants``
     - the same (run 024)
   * - release 1.0's own checks
     - 8 chains, 3,971 flops, 0 wrong bits; 97.7% gated; clock insertion 3.403, skew 0.567, spread 0.141 ns;
       utilization 52.00% (53.82%); drop 5.487 / 5.150 mV; idle 7.9%, half rate 55.0%; mutant ports pass
     - the same (run 024)
   * - release 1.1's synthesis
     - equal except the ``src`` attributes, which hold the clone's path
     - run 025
   * - release 1.1's ECO stage, its ``eco:`` summary lines
     - equal (175 added, 58 removed, 323 nets, 21 scan flops)
     - run 025
   * - release 1.1's loop rounds
     - equal (round 0 setup 0.011, hold 0.009 ns, 11 electrical misses; round 1 met)
     - run 025
   * - release 1.1's final DEF
     - MD5 d3820c24...
     - the same (run 025)
   * - release 1.1's sign-off
     - ``SIGNOFF OPEN mtf_eco (not signed off): 30 passed; open: mutants``; setup +0.011 ns, hold +0.019 ns (fast), +0.110 ns (slow)
     - run 025
   * - release 1.1's own checks
     - 8 chains, 3,992 flops, 0 wrong bits; 97.7% gated; utilization 52.05% (53.86%); drop 5.487 / 5.162 mV;
       idle 7.9%, half rate 55.0%; clock insertion 3.404, skew 0.562, spread 0.140 ns
     - run 025 (drop 5.49 / 5.16 mV)
   * - release 1.1's views
     - 74 checks pass; every view file equals run 025's, apart from the date line of the three SPEF files and
       3,090 bytes of the GDS, all in the date fields of its library and structure records
     - run 025: 74 checks pass

The ``mtf`` rows of ``runs/signoff.csv`` are rewritten by ``--record`` and the clone's file did not change, so
every recorded figure of release 1.0 equals run 024's. The ``record`` check gave N/A (21 figures written, not
compared), where run 024's release run compared them. The ``mtf_eco`` rows were rewritten the same way and equal run
025's as well. Release 1.1's ``frozen`` check gives 195 cells added, 58 removed, 0 resized, 0 moved and 859 nets
rerouted, as in run 025.

The views' first stop in run 025
--------------------------------

The first start of ``make -j4 views views-check`` in run 025 stopped because ``views-check`` had no
prerequisites. Under ``-j4`` it started beside ``views``, and the makes that it calls for each check built the
LEF, the SPEF and the arrivals of mode ``func`` a second time. The second extraction rewrote the three SPEF files
while the first make's arrival sessions read them, and ``read_spef`` stopped with a syntax error, so openroad
exited 1. The log of the fast arrivals that survived is that of the second session of the same rule, which had
overwritten it. The synthesis that ran beside it writes no file that the view rules read.

On run 025's database the stop came back twice from empty view folders without a synthesis beside it (two
extractions overlapping by 14 seconds, three arrival sessions failing after 6 to 8 seconds, exit 2). Rewriting the
fast SPEF by hand while ``flow/write_arrivals.tcl`` read it gave ``STA-1670 ... mtf_fast.spef line 250364, syntax
error``. ``views-check`` now depends on ``views`` (commit 57594fe, a change to ``flow/views.mk`` only). The same
command then ran twice with one extraction and all 74 checks passed, and its views equal run 025's byte for byte
apart from the SPEF date line. Run 026 ran at f1d8901, before the fix, but its chain runs ``views`` and
``views-check`` without ``-j``, where the race cannot happen.

Not done
--------

- The chain of this run ends at release 1.1. Release 1.2 was added to it after this run started (commit 30dbea0)
  and ran as run 027 on this run's release 1.1 database, not inside the chain. The chain with release 1.2 has not
  run in one piece.
- Release 1.0's views are not part of the chain and were not rebuilt.
