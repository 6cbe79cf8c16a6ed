Run 033: release 1.4 laid out with three repairs
================================================

Release 1.4 is the first new layout since release 1.0. It has the smaller clock tree of run record Run 032 and
three repairs: the input clock after a lone beat, the shift constraints, and the four-state reset simulation on
the release's own sources. ``make signoff-1.4`` ran from a clean clone of b275195 in a build of its own, at 10
threads for the flow, the spare stage and sign-off.

.. image:: 033-routed.png

Repairs
-------

Input clock after a lone beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tile_sequencer`` registered the input clock's enable from ``in_busy | bist_request``, and ``in_busy`` of
``axis_in`` sees a beat only a cycle after it is accepted. A beat accepted after a cycle without one and followed
by a cycle with ``s_axis_tvalid`` low was therefore presented for its tile-buffer write while ``clk_in`` and the
buffers' gate were off. The write came one edge late, and twice when another unit kept the buffers' clock running.
``power/lone_beat_rtl.patch`` adds the accepted beat to the registered term. The other unit enables follow the tile
phases, the output's busy flag and the BIST start, and none is started by a port input.

The bench's framing run now starts with such beats (``power/lone_beat_tb.patch``): beat 0 alone on an idle block
with ``s_axis_tvalid`` low for ten cycles, single beats at 100, 200, 300 and 511 with one to three idle cycles
around them, a one-beat tile between idle cycles, and beat 0 held through a core reset. Every output tile is
checked against the model. It is in the framing run because sign-off takes at most 12 runs.

==========================  ==========================================================================
sources                     framing run
==========================  ==========================================================================
release 1.3 (no repair)     ``%Error: mtf.sv:872: Assertion failed in mtf_tb.dut: TB0 accessed with its
                            clock stopped`` at 315 ns, the first lone beat
release 1.4                 ``BENCH PASS``, and the other eleven runs too (50 s for all twelve)
==========================  ==========================================================================

Sign-off's fault ``lone_beat_unmended`` (``tests/faults/lone_beat_unmended.patch``) takes the term out again and
is caught by ``run/test=framing,seed=1``. Among the single beats inside a tile, only those with two idle cycles or
more before them fired on release 1.3, because the previous beat still holds the enable for one cycle.

Registers unclocked in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``shift`` constraints held ``ctl_clken``, the stream inputs and the AXI4-Lite inputs at 0 by case analysis.
OpenSTA takes a clock gate whose ``GATE`` pin is a constant 0 as a stopped clock and ignores ``SCE``, so the control
clock gate and the register-enable gates of ``axis_in`` behind ``s_axis_tvalid`` left their registers without a
clock in ``shift``. The constraints now hold only the two resets and time every other input with the tester's
10 ns, as the scan ports. ``flow/shift_clocks.tcl`` lists the register clock pins that no clock reaches;
``check_setup -no_clock`` lists none of these pins, so the script reads each pin's clocks.

==================================  ==============================  ===============================
database                            constraints with held inputs    constraints of release 1.4
==================================  ==============================  ===============================
release 1.4's start (pin placement)  162 of 3,985 unclocked, FAIL    0 of 3,985, PASS
release 1.4's placement (CI)        174 of 4,009 unclocked, FAIL    0 of 4,009, PASS
==================================  ==============================  ===============================

Reset simulation on the release's sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-reset-states`` read ``design.json``, release 1.0's RTL, and no later release ran it.
``make power-own-reset-states`` simulates release 1.4's patched copies and is one of its own checks. On a copy whose
input-held bits of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are left out of the control reset it fails
(``make power-reset-states-bad-input``), which the check on release 1.0's RTL cannot see::

    irq              control  value x  FAIL  68 of 81 samples unknown, first at 240.0 ns
    reset_x: FAIL, 2 unknown outputs after reset (1 s)

The run
-------

The chain started at b275195. The bench patch, the documents and the pending row of the mutant bar landed while
release 1.4's flow ran, and the clone was brought to 485bd36 at 15:44 (``make power-sources`` again, which the
flow no longer read) and to 9052b19 at 17:07, before any part that reads them started.

The spare stage failed on its first attempt. Its check, which times as sign-off does, found four fanout violators,
the worst ``place17270`` with 23 loads against 8. Eighteen of them are antenna diodes that the flow's last antenna
repair put on the net after the ECO loop, which sign-off counts as capacitance and not as fanout. The check now
counts a violator again without its diodes (``spare/prefill_check.tcl``), and the chain resumed on the same build
at da4871a with ``RELEASES_DONE=flow-1.4,start-1.4``. The first attempt's logs are in
``build/logs/releases-1.4-attempt1``.

Part times: flow 154.0 min (synthesis 2.2, placement 4.6, tree 4.5, global route 11.4, detailed route 49.9, ECO
loop and fill 75.2), start of ``frozen`` 4.0, spare stage 30.2 on the second attempt (22.8 on the first), sign-off
68.1 min at ``-j 10``, own checks 33.3 beside it.

Flow
----

The tree step's root delay placed two ``sg13g2_buf_4`` cells (mean sink arrival 3.179 ns in the balancing session
against 3.111), the prune removed 80 buffers without a load, and the tree's repair placed 1,054 hold cells.

::

    grt before  func  slow setup    0.174 ns, hold   -0.267 ns, 13 hold misses
    grt before  func  fast setup    3.179 ns, hold   -0.287 ns, 82 hold misses
    grt before  shift fast setup   26.095 ns, hold   -0.287 ns, 98 hold misses
    grt after   func  slow setup    0.315 ns, hold    0.034 ns, 0 hold misses
    grt after   func  fast setup    3.178 ns, hold   -0.083 ns, 1 hold misses
    grt after   shift fast setup   26.072 ns, hold   -0.083 ns, 1 hold misses
    eco round 0: setup 0.008, hold -0.148 ns at 40 endpoints, skew 0.950, spread 0.812, insertion 3.002 ns, 14 electrical misses, 1054 hold cells
    eco round 1: setup -0.004, hold 0.006 ns at 0 endpoints, skew 0.738, spread 0.182, insertion 3.431 ns, 0 electrical misses, 1073 hold cells
    eco round 2: setup 0.081, hold -0.004 ns at 1 endpoints, skew 0.546, spread 0.139, insertion 3.481 ns, 0 electrical misses, 1093 hold cells
    eco round 3: setup 0.080, hold 0.003 ns at 0 endpoints, skew 0.546, spread 0.139, insertion 3.481 ns, 0 electrical misses, 1107 hold cells
    eco after antenna repair: setup 0.096, hold 0.004 ns at 0 endpoints, skew 0.547, spread 0.149, insertion 3.473 ns, 4 electrical misses, 1107 hold cells

The routed tree spread its subtree means over 0.812 ns, as release 1.0's did in run 022 (0.817 ns), and the ECO
loop added 221 clock cells to balance it, 57 at the gates and 164 at the leaves. The four electrical misses after
the antenna repair are the diode-loaded nets that stopped the first spare stage. The spare stage's check then read:

::

    spare check: func   slow       0.102      0.148      0            0       0
    spare check: func   fast       3.425      0.005      0            0       0
    spare check: clock insertion  3.475 ns, limit 4.00 ns, PASS
    spare check: clock skew       0.548 ns, limit 0.60 ns, PASS
    spare check: clock spread     0.148 ns, limit 0.20 ns, PASS

Sign-off
--------

::

    SIGNOFF OPEN mtf_power (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

====================================  ==================  ==================
figure                                release 1.4          release 1.3
====================================  ==================  ==================
setup, func slow                      +0.102 ns           +0.011 ns
hold, fast (func and shift)           +0.005 ns           +0.017 ns
hold, slow                            +0.148 ns           +0.098 ns
``clk`` at the reference register     3.304 / 1.389 ns    3.236 / 1.402 ns (run 025)
``ctl_clk`` at the reference register  3.343 / 1.399 ns    3.251 / 1.399 ns (run 025)
``scan_clk`` at the reference register 3.749 / 1.573 ns    3.789 / 1.628 ns (run 025)
register clock pins without a clock   0 (52 spares tied)  174
====================================  ==================  ==================

``make power-views`` wrote release 1.4's views, and all 74 view checks passed (8.0 min). The view check of the
``shift`` SDC compares 228 ports in setup at the slow corner, the functional inputs among them, where release 1.1's
compared 84.

Arrivals are midway between early and late, slow / fast, as sign-off's timing views give them. Release 1.3 kept
release 1.1's tree apart from three spare flops; its own arrivals were not read again on this machine.

Power
-----

``make power-breakdown`` on run 033's database and the traces of its power windows, against run record Run 031:

=======================================  ==========  ==========
part, full load (mW)                     release 1.4  release 1.3
=======================================  ==========  ==========
clock network                                 9.259      14.90
  trunk                                       3.944       6.84
  leaves                                      1.565       3.22
  clock wires                                 2.168       2.30
  ungated subtree                             0.388       0.69
  flop clock-pin switching                    0.609       0.61
  balancing chains                            0.254       0.28
  dummy loads and unloaded buffers            0           0.62
flop clock-pin internal (Sequential)          5.317       5.34
logic and hold cells                          2.787       3.07
standard cells in all                        18.412      24.44
=======================================  ==========  ==========

Idle is 1.487 mW (8.0% of full load) and half rate 19.62 mW (55.1%). The static drop at 1.25 times full load is
6.513 mV on VDD and 4.588 mV on VSS. The breakdown part of the chain did not start, because the own-check part
failed; ``make power-breakdown`` ran by hand on the same build after it.

Not done or failed
------------------

- The own-check part failed on its first pass: ``flow/shift_clocks.tcl`` counted the 52 tied-off spare flops as
  unclocked (52 of 4,061). The script now leaves spares out; on the same database it passes with 4,009 clocked and
  fails the old constraints with 174. Only that check ran again.
- Release 1.3's reference-register arrivals come from run 025, not from a database of release 1.3.
- ``make own-mutant-ports`` was not run on release 1.4's copies.
- The target has not run through in one go: the first spare stage failed, and the chain resumed on the same build.
