Run 034: release 1.4 rebuilt in one piece
=========================================

``make signoff-1.4`` ran from a clean clone of 8bd99ed in an empty build of its own, at 10 threads for the flow,
the spare stage and sign-off and 4 for the side parts, as run 033 did. Every part passed, so the target has now run
through in one go. The layout, sign-off's recorded figures, the own checks and the power by part equal run 033's.
The picture is run 033's (``033-routed.png``), since the layout did not change.

A start that stopped at once
----------------------------

The first attempt, at 976589d, ended before any part ran::

    flow/releases.sh: line 151: RELEASES_DONE: unbound variable

The resume option that run 033 added reads ``RELEASES_DONE`` under ``set -u`` with no default, so
``make signoff-1.4`` and ``make signoff-chain`` stopped at once whenever the variable was not set. Run 033 never
met this, because the option came in during its resumed part. ``flow/releases.sh`` now gives the variable an empty
default (8bd99ed). ``make releases-dry`` runs both targets' part graphs in dry mode, which writes each part's
command and runs none, in a few seconds. It is in CI. On the script before the fix it fails with the same line.

Parts
-----

::

    part                   start                end                   minutes  status
    start-1.4              2026-12-25 20:59:16  2026-12-25 21:03:47       4.5  passed
    flow-1.4               2026-12-25 20:59:16  2026-12-25 23:46:19     167.1  passed
    spare-1.4              2026-12-25 23:46:19  2026-12-26 00:16:34      30.2  passed
    groups-1.4             2026-12-26 00:16:34  2026-12-26 00:16:43       0.2  passed
    own-checks-1.4         2026-12-26 00:16:43  2026-12-26 00:52:39      35.9  passed
    breakdown-1.4          2026-12-26 00:52:39  2026-12-26 00:54:13       1.6  passed
    signoff-1.4            2026-12-26 00:16:34  2026-12-26 01:31:39      75.1  passed
    own-clock-1.4          2026-12-26 01:31:39  2026-12-26 01:32:42       1.0  passed
    views-1.4              2026-12-26 01:31:39  2026-12-26 01:38:41       7.0  passed

The chain took 4 h 39 min, from 20:59:16 to 01:38:41. All 74 view checks passed, as in run 033.

The flow took 167.1 min against run 033's 154.0. For about 28 minutes of it, 4 more threads ran the own mutant-port
check and its bad input (below) in another checkout, in the 5 cores that the flow leaves free. Sign-off took 75.1 min against 68.1, and its DRC alone 71 min.

Against run 033
---------------

Run 033's build was still on the machine, and the two were compared file by file:

- Every database of the flow from ``2_floorplan.odb`` to ``6_final.odb`` has the same bytes, as do the final DEF
  and netlist, and the same holds for the spare stage's ``6_final.odb``, DEF and netlist.
- The flow's final SPEF differs only in its ``*DATE`` line. The final GDS differs in its bytes, and KLayout's
  ``LayoutDiff`` finds its cells, layers and shapes equal.
- The ECO loop's rounds and the spare stage's check print the same figures (setup +0.102 ns, hold +0.005 ns fast
  and +0.148 ns slow, clock 3.475 / 0.548 / 0.148 ns).
- Sign-off wrote its 21 recorded figures to ``runs/signoff.csv`` with ``--record``, and the file is unchanged.
- The power breakdown's tables are equal, apart from the line that gives OpenSTA's times.

Sign-off
--------

::

    SIGNOFF OPEN mtf_power (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
    OPEN  mutants      1 of 2 items passed, 2485 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The mutant row was tried again, as every row whose reason starts with ``tool:``: the same 25 of 30 with the same
five survivors, 10, 12, 13, 14 and 24. The row stays in ``signoff/pending``.

Own mutant-port check on release 1.4
------------------------------------

``make own-mutant-ports`` stood in for the survivors' proofs on release 1.0's RTL only. ``tests/mutants/compare_ports.py``
now takes ``--design``. With it, the script copies the folder that holds the design's RTL, here release 1.4's patched
copies, and applies each mutant patch to that copy. The release-1.0 patches applied with offsets of up to 9 lines.
``make power-own-mutant-ports`` is one of release 1.4's own checks. It ran at acca7f3 in the working checkout, at 4
threads, 716 s, which the figures below come from:

- 10, 12, 13 and 24: no output differs in any of the twelve bench runs, and every bench run passes.
- 14: equal output beats with other timing in seven runs (workload, half rate, resets, backpressure, directed,
  noisy, framing), and no output differs in the other five.

``make power-mutant-ports-bad-input`` holds mutant 2, which the bench catches, to equal cycles. It fails in 11 of the
12 runs (every run except idle), 274 s. The same script without ``--design`` still passes on release 1.0's RTL
(eleven runs, 653 s). Run 034's own-check part ran at 8bd99ed, before the check joined ``power-own-checks``.

Not done
--------

- Release 1.3's reference-register arrivals still come from run 025.
- The ECO loop's clock cells' power is still not split out of the breakdown.
