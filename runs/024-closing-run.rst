Run 024: closing run
====================

Run 024 is the first whole run of the flood RTL with its registered valid terms, and of the flow changes of runs
018 to 022. It ran from an empty build folder in a clean clone of the repository with the locked limits beside
it, at 10 threads for every stage. The flow started at commit bc0a753 and the ECO stage was run again at
a786687 on the same routed database (below). The other commits in between touched the bench, the documents and
the pending list only::

    $ git diff --stat bc0a753 a786687
     README.md                      |  19 +++---
     flow/clock_report.tcl          |  15 +++--
     flow/eco.tcl                   |  12 +++-
     flow/eco_timing.tcl            |  10 +++-
     runs/023-macro-rule-checks.rst | 131 +++++++++++++++++++++++++++++++++++++++++
     runs/runs.csv                  |   1 +
     signoff/pending                |   8 +--
     tb/mtf_tb.sv                   |  97 +++++++++++++++++++++++++++++-
     8 files changed, 266 insertions(+), 27 deletions(-)

Of the flow's stages, only the ECO stage reads ``flow/clock_report.tcl`` and the two ECO files, and it was run
again, so the database is the one that a786687 gives from an empty build.

Flow
----

===================  ==========  ======================================================================
step                 time        note
===================  ==========  ======================================================================
synthesis            1 min       the flood control's kept copies of valid and close are in the netlist
placement            2 min       timing-driven
tree                 3 min       894 hold cells from the tree step's two-corner repair
global route         4 min       0 overflow; in sign-off's views setup -0.003 ns before repair and
                                 +0.030 ns after it, hold met at every corner (130 delay cells)
detailed route       80 min      0 violations
ECO stage            45 min      two rounds and the antenna repair, 0 violations
final report, GDS    4 min
===================  ==========  ======================================================================

The ECO stage's own summary, in its sign-off-matched view (func)::

    eco: mode, corner, check                  before      after
    eco: func slow setup slack (ns)           -0.295    0.01288
    eco: func slow hold slack (ns)          -0.09022     0.1025
    eco: func fast hold slack (ns)          -0.06627     0.0205
    eco: func slow cap violations                  2          0
    eco: func slow cap at worst pin (fF)       322.3      63.33
    eco: clock skew (ns)                       0.930      0.567
    eco: clock spread (ns)                     0.854      0.141
    eco: clock insertion (ns)                  2.929      3.403
    eco: 3 buffers for slew, capacitance and fanout, 76 clock cells, 48 delay cells for hold, 942 hold cells in all

In the first pass, the final report failed once, because a second ``make`` of the same target was started
while the first was still in it. The report step was run again.

The fanout count that stays at 1 is ``clkbuf_1_1_0_clk_out_regs``, whose 16 loads are 8 clock buffers and 8
antenna diodes. Sign-off counts diodes as capacitance and not as fanout.

Capacitance below the timer's rounding
--------------------------------------

The first pass of the ECO stage, with the flow files of bc0a753, stopped after two rounds with every figure met in its own view, and
sign-off then failed ``electrical`` on one pin at the slow corner, in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rl.g_512x64.u_macro/A_DOUT[3] 64.76 fF (at most 64)

The ECO's view read the same 64.76 fF as its worst capacitance, but the timer's violation count and its
``-violators`` list both passed the pin, because the miss (0.76 fF) is below the rounding of their pF units. The
loop counted misses by that count, so it never repaired the pin. The stage now counts a negative worst slack as
one miss at least, and adds the worst slew and capacitance pins to the repair list while their slack is negative
(a786687). The ECO stage was then run again from the same routed database (``5_2_route.odb``). Its first round
was identical, its second round buffered the RL output at the pin, and sign-off's ``electrical`` passed.

In the same commit, ``flow/clock_report.tcl`` reads the Liberty that sign-off's timing reads: the flow platform's
copy of the standard cells and of each macro that it ships, and the kit's copy of the 1024x32 macro, which the
platform does not ship. On the first pass's database and extraction, the report read skew 0.587 ns with the
kit's copies and 0.577 ns with the platform's. Run 017's database was no longer at hand, so its figure was not
read again.

Results
-------

Sign-off (``signoff run signoff/mtf.toml --record -j 8``, beside the own checks)::

    SIGNOFF OPEN mtf (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

Every check that judges the layout passed, ``lock``, ``drc``, ``lvs``, ``antenna``, ``routing``, ``electrical``,
``slack``, ``clocks``, ``ir`` and ``power`` among them. This is the first final netlist of the flood RTL with the
registered valid terms. Its equivalence check (``equiv``, 6 of 6, with scan held off) and its gate-level
simulation (``gatesim``, 22 of 22) both passed. The one open check is ``mutants``, at 25 of 30 against 26 with
the same survivors as before (10, 12, 13, 14 and 24), and its row stays in ``signoff/pending``. The figures are in
``runs/signoff.csv``, which the ``--record`` run writes.

The worst setup endpoint is ``u_flood_ctrl.u_level_queue.a_below_q[4]`` at +0.013 ns, then LB1 ``A_ADDR[6]`` at
+0.067 ns. The worst hold is +0.021 ns at the fast corner. The ECO stage's view gave the same slack to the
picosecond at the slow corner for setup and at the fast corner for hold.

Sign-off's figures of run 024, with run 017 for comparison:

=========================================  ===================  ===================
class                                      run 017              run 024
=========================================  ===================  ===================
setup, func slow                           -0.244 ns, 20 ends   +0.013 ns
hold, fast (func and shift)                -0.005 ns, 1 end     +0.021 ns
hold, slow (func and shift)                -0.044 ns, 5 ends    +0.102 ns
slew, capacitance, fanout                  none                 none
clock skew, latency (sign-off ``clocks``)  not recorded         0.540, 3.790 ns
hold cells (flow and ECO)                  1,306                1,072 (tree 894, global route 130, ECO 48)
mutants                                    25 of 30             25 of 30
placed cells                               34,423               34,625
synthesized cells                          29,542               30,327
power (sign-off workload)                  31.80 mW             31.93 mW
static drop (sign-off ``ir``)              2.433 mV             2.441 mV
=========================================  ===================  ===================

``make own-clock-tree`` (sign-off's slow SPEF)::

    flop clock arrival (ns) by region: count, min, max, mean, skew
      bottom_left     2574   3.189   3.634   3.408   0.445
      bottom_right    1076   3.202   3.756   3.390   0.554
      top_left         321   3.239   3.559   3.401   0.320
      all             3971   3.189   3.756   3.403   0.567

    budget (ns): figure, limit
      PASS insertion delay, mean over the registers    3.403   4.00
      PASS skew, latest minus earliest register        0.567   0.60
      PASS spread of the subtrees' mean arrivals       0.141   0.20

Layout: ``runs/024-routed.png``. Drop map at full load: ``runs/024-drop-map.png``.

Own checks and views
--------------------

The own checks ran beside sign-off, except the clock tree and the views, which read sign-off's extraction and ran
after it, followed by ``make views-bad-inputs``. They are the commands of ``make signoff``, started by hand in that
order, because ``make signoff`` runs them one after another.

===============================  ======================================================================
check                            result
===============================  ======================================================================
scan shift                       8 chains, 3,971 flops, 0 wrong bits
reset domains                    every asynchronous reset pin tied inactive or on its own synchronizer
gated flops                      97.7% of 3,971 flops behind 113 gates, none always enabled
four-state reset                 every checked output known after reset
mutant ports                     pass, with the bench of run 023
floorplan                        every rule holds, 53.82% with the resizer's buffers
power windows                    idle 7.9% of full-load cell power, half rate 55.0% of full load
drop                             5.49 / 5.15 mV (VDD / VSS) at 1.25 x full load
clock tree                       skew 0.567, spread 0.141, insertion 3.403 ns, all within budget
views, views-check               every check passes, Liberty within 0.1 ps (inputs) and 5.5 ps (outputs) of
                                 flat timing, SPEF equal to sign-off's
views-bad-inputs                 each of the 12 bad inputs fails its check
===============================  ======================================================================

Release 1.0
-----------

Release 1.0 is made from this run's database, and it is not signed off. The release run read run 024's build
with the repository at commit 4513eac, which changes only the pending row and the Makefile's thread default from
e50cc4b::

    $ signoff run signoff/mtf.toml --release -j 10 --out build/signoff/release
    FAIL  mutants      1 of 2 items passed, 1212 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL mtf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The one failed bar is ``mutants`` over all modules, the row that ``signoff/pending``
holds, and ``record`` passed, so every figure lies within 2% of ``runs/signoff.csv``. The inputs that the report
lists include the final database with SHA-256 ``50e6d69df675...`` and the GDS with ``5ab6f2718724...``.

Detailed routing and the ECO stage give another database at another thread count. Every stage of this run ran
at 10 threads, and the Makefile's ``NUM_CORES`` now defaults to 10, so that a plain ``make signoff`` repeats
it. No rebuild at 8 threads was tried.

From the database's commit to the release, only documents, records, the pending row and the Makefile's thread
default changed (the record's own last edit aside)::

    $ git diff --stat a786687 v1.0
    Makefile                 |   4 +-
    README.md                | 138 ++++++++++++-------
    doc/integration.rst      | 347 ++++++++++++++++++++++++++++-------------------
    doc/specification.rst    |  45 +++---
    runs/024-closing-run.rst | 204 ++++++++++++++++++++++++++++
    runs/024-drop-map.png    | Bin 0 -> 24279 bytes
    runs/024-routed.png      | Bin 0 -> 17530 bytes
    runs/runs.csv            |   3 +
    runs/signoff.csv         |  14 +-
    signoff/pending          |   2 +-
    10 files changed, 534 insertions(+), 223 deletions(-)

The Makefile's change is the default of ``NUM_CORES`` and its comment. Run 024 gave every stage
``NUM_CORES=10`` on the command line, so it reads no changed flow input.

The pending row of the mutant bar now starts with ``tool:``. Its proofs of survivors 10, 12, 13 and 24 run
under ``prlimit --cpu=20`` and ``prlimit --cpu=19`` (run record Mutant proofs of run 017). The check was run again
under sign-off 1.6d in a scratch copy with ``patience = 10`` at the top of the configuration
(``signoff run signoff/mtf.toml --only mutants -j 4``, 404 s). The 67 proof command files kept the same two
limits, and the result was the same, 25 of 30 with survivors 10, 12, 13, 14 and 24. The key was not kept.

The ECO stage's timing and the view scripts read the kit's SRAM Liberty, while sign-off reads the flow
platform's copies where the platform has them. The pairs were compared in full with ``diff``. The platform has
copies of the 512x64, 1024x64 and 256x64 single-port macros at all three corners, and each of the nine pairs has
the same number of lines and differs in one line only, the ``max_capacitance`` of ``A_DOUT``::

    platform:       max_capacitance  : "6.4e-14" ;
    kit:            max_capacitance  : 0.064 ;

The library's capacitance unit is 1 pF, so the kit gives 64 fF, the figure that sign-off applied to
``u_rl A_DOUT[3]`` (above). How each tool reads the platform's quoted value was not tested. The platform has no
copy of the 1024x32 single-port and 256x32 two-port macros, and every tool reads the kit's for those.

Not done
--------

- The mutant bar is missed by one (25 of 30 against 26), so the run cannot reach SIGNOFF PASS, and release 1.0
  is not signed off. The cause and the attempts are in run record Run 023: macro rules and the port checks.
- Setup is met by 0.013 ns at sign-off, so the margin is thin. The worst endpoints lie in the level queue
  (``u_flood_ctrl.u_level_queue.a_below_q[4]``) and at the label banks' address pins (LB1 ``A_ADDR[6]``,
  +0.067 ns), the limiter that run record Run 022: the flood valid flag and timing-driven placement named. No RTL
  change was made for it.
- The tree step's repair still judges hold in its two-corner view and adds 894 hold cells.
- Antenna repair put eight diodes on the clock net of ``clkbuf_1_1_0_clk_out_regs``.
- Run 017's clock-tree figure was not read again with the corrected report, since its database was gone.
