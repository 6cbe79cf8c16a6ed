Run 028: releases 1.0 to 1.2 rebuilt in one piece, by dependency
================================================================

Run 028 is the first run of ``make signoff`` with the release chain started by dependency (README, Release chain).
It started from an empty build folder in a clean clone of commit ad3ab51, with ``build/`` a new link under
``/var/cache`` and the locked limits beside the clone, at ``NUM_CORES=10`` for the parts that write a database and 4
threads for the others. At that commit the chain holds releases 1.0, 1.1 and 1.2 and ends with release 1.2's views.
It rebuilt release 1.0's database (runs 024 and 026), release 1.1's (runs 025 and 026) and release 1.2's (run 027),
and every item compared below came out equal.

Parts
-----

Times from ``build/logs/releases/summary.txt``; each part asks for the threads of ``parts.txt`` (10 for
``flow-1.0``, ``eco-1.1``, ``spare-1.2`` and ``signoff-1.2``, 4 for the others)::

    part                   start                end                   minutes  status
    synth-1.1              2026-12-24 22:13:27  2026-12-24 22:14:47       1.3  passed
    flow-1.0               2026-12-24 22:13:27  2026-12-25 01:00:22     166.9  passed
    signoff-1.0            2026-12-25 01:00:22  2026-12-25 01:39:26      39.1  passed
    eco-1.1                2026-12-25 01:00:22  2026-12-25 01:42:00      41.6  passed
    own-checks-1.0         2026-12-25 01:39:26  2026-12-25 01:59:46      20.3  passed
    spare-1.2              2026-12-25 01:42:00  2026-12-25 02:01:03      19.0  passed
    signoff-1.2            2026-12-25 02:01:03  2026-12-25 02:36:54      35.8  passed
    signoff-1.1            2026-12-25 01:59:46  2026-12-25 02:37:37      37.8  passed
    own-clock-1.2          2026-12-25 02:36:54  2026-12-25 02:37:51       0.9  passed
    views-1.2              2026-12-25 02:36:54  2026-12-25 02:41:59       5.1  passed
    own-clock-1.0          2026-12-25 02:41:59  2026-12-25 02:42:57       1.0  passed
    own-clock-1.1          2026-12-25 02:42:57  2026-12-25 02:43:52       0.9  passed
    own-checks-1.1         2026-12-25 02:37:51  2026-12-25 02:49:17      11.4  passed
    own-checks-1.2         2026-12-25 02:37:37  2026-12-25 02:49:34      11.9  passed
    releases: every part passed

The chain took 4 hours 36 minutes, against the aim of about 4 hours 30 minutes and the 263 minutes that the dry run
gave on the times of runs 026 and 027. Release 1.0's flow took 166.9 minutes, 17 more than in run 026: during it
the machine also ran the mutant and coverage run of release 1.3's bench at 2 threads (15 minutes) and up to three
other sessions of one to three threads each for release 1.3's scripts, so that the load stood at 7 to 14 where the
flow alone leaves it near 5. Its ECO loop took 51 minutes (50 in run 026). The path through the chain was
``flow-1.0``, ``eco-1.1``, ``spare-1.2``, ``signoff-1.2`` and ``views-1.2``: 166.9 + 41.6 + 19.0 + 35.8 + 5.1
minutes, 268.4 in all. The last 7.6 minutes were release 1.1's and 1.2's own checks, which waited for cores
while the two sign-offs ran. Release 1.2's views took 5.1 minutes, against 8.4 for release 1.1's views in run 026.

Cores
-----

``flow/chain_load.py build/logs/releases --cores 15`` gives the share of each hour's cores that the running parts
asked for::

    chain from 2026-12-24 22:13:27 to 2026-12-25 02:49:34 UTC, 276.1 min, 15 cores
     hour     from       to  busy %  parts running
        1 22:13 23:13     67.3  synth-1.1, flow-1.0
        2 23:13 00:13     66.7  flow-1.0
        3 00:13 01:13     72.5  flow-1.0, signoff-1.0, eco-1.1
        4 01:13 02:13     93.3  signoff-1.0, eco-1.1, own-checks-1.0, spare-1.2, signoff-1.2, signoff-1.1
        5 02:13 02:49     84.2  signoff-1.2, signoff-1.1, own-clock-1.2, views-1.2, own-clock-1.0, own-clock-1.1, own-checks-1.1, own-checks-1.2
    whole chain: 76.2 % of the core-hours asked for
    idle spans of 5 min or more (cores not asked for)
      22:14   165.6 min   5 idle  (flow-1.0)
      01:00    96.5 min   1 idle  (signoff-1.0, eco-1.1)
      02:36     7.0 min   3 idle  (signoff-1.1, own-clock-1.2, views-1.2)
      02:43     5.4 min   7 idle  (own-checks-1.1, own-checks-1.2)

The cores sat idle in three places. Five of them stayed idle through release 1.0's flow, for 166 minutes,
because every other part reads a database that the flow has not yet written, except release 1.1's synthesis,
which takes a minute. That is where release 1.3's synthesis, which reads no database, now runs as well. One core
stayed idle for 97 minutes while a 10-thread part and a 4-thread part ran side by side, since no 4-thread part fits
into the one core left. At the end, three and then seven cores were idle for 12 minutes while the last own checks
ran. The shares count the threads that each part asks for: release 1.0's flow asks for 10 but runs most of its
steps on fewer.

Comparison with runs 026 and 027
--------------------------------

``flow/compare_builds.sh`` compared the final DEFs, netlists and chains without their header lines, the
``eco:`` lines without their minutes, the spare stage's check, and the sign-off verdicts and ``frozen`` figures,
against run 026's build for releases 1.0 and 1.1 and against run 027's for release 1.2. The own checks' logs were
compared line by line without times and paths.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Run 028
     - Run 026 or 027
   * - release 1.0's final DEF, netlist and chains
     - DEF MD5 c07c9610..., without its version line
     - the same (run 026)
   * - release 1.0's ECO loop, its 126 ``eco:`` lines without the minutes
     - equal
     - run 026
   * - release 1.1's final DEF, netlist and chains
     - DEF MD5 d3820c24...
     - the same (run 026)
   * - release 1.1's ECO stage and loop, its ``eco:`` lines
     - equal
     - run 026
   * - release 1.2's final DEF, netlist and chains
     - DEF MD5 f359ec5d...
     - the same (run 027)
   * - release 1.2's stage check (``5_spare_check.log``)
     - equal without times
     - run 027
   * - ``frozen`` figures of ``mtf_eco`` and ``mtf_spare``
     - 195 added, 58 removed, 0 resized, 0 moved, 859 nets; 468 added, 0, 0, 0, 130 nets
     - the same (runs 026 and 027)
   * - ``mtf``, ``mtf_eco`` and ``mtf_spare`` rows of ``runs/signoff.csv``, rewritten by ``--record``
     - the clone's file did not change
     - the committed rows (runs 024, 025 and 027)
   * - sign-off verdicts
     - ``SIGNOFF OPEN`` for all three, the mutant bar the one open check
     - the same
   * - own checks of releases 1.0 and 1.1
     - every line equal, apart from a new line ``0 spare cells (spare_*)`` in four checks, which the spare class
       added after run 026's commit
     - run 026
   * - own checks of release 1.2
     - every line equal
     - run 027
   * - group table and largest distance (``make spare-groups``)
     - ``spare/groups.txt`` written again unchanged; 518.2 um
     - run 027
   * - release 1.2's views
     - 74 checks pass; every view file equals run 027's apart from the date line of the three SPEF files and
       4,120 bytes of the GDS, all in the date fields of its library (8) and structure (4,112) records, found by
       walking the GDS records
     - run 027: 74 checks pass

Release commits
---------------

The tree of commit ad3ab51 builds releases 1.0 to 1.2 as run 028 shows, and it holds release 1.2's README section,
integration notes and specification section and the stage scripts as run 027 last ran them (320880f). The README's
releases table names ad3ab51 for release 1.2, with 30dbea0, at which run 027 was made, beside it.

Dry runs
--------

Before the run, ``RELEASES_DRY=1`` showed the order, and with ``RELEASES_FAIL=eco-1.1`` what is left out: release
1.0's flow, sign-off, own checks and clock-tree figures run; release 1.1's ECO stage fails; ``spare-1.2``,
``signoff-1.1`` and ``own-checks-1.1`` are not run because ``eco-1.1`` failed, and ``signoff-1.2``,
``own-checks-1.2``, ``own-clock-1.1``, ``own-clock-1.2`` and ``views-1.2`` because a part that they read did not
run. The summary names each with its reason, and the script exits 1. With
``RELEASES_DRY_MINUTES`` holding the times of runs 026 and 027 and ``RELEASES_DRY_SCALE=1``, the dry chain ended
after 263 minutes.

Not done
--------

- The chain at ad3ab51 holds no release 1.3. Its stage and sign-off ran after this run, on run 027's release 1.2
  database, whose final DEF this run matches (run record Run 029: release 1.3 on the metal layers alone).
- The 17 minutes that release 1.0's flow lost to the other work on the machine were not measured part by part.
