Run 035: release 1.4 with a diode at each macro pin
===================================================

Release 1.4's layout of runs 033 and 034 breaks the kit's antenna rule on nets into and out of the SRAM macros,
where the macros' own metal and gates lie. Sign-off's ``antenna`` check reads check_antennas, which sees of a macro
only what its LEF states, and the kit's ``antenna.drc`` counts any diffusion on a net as protecting its gates,
whatever the layer at which that diffusion joins them. Two nets of run 034's GDS were reported over the limit of
200 in a stricter count: ``grt_hold_13321214/A`` (net ``net16183``), 474 on Metal4, and
``u_lb2.g_1024x32.u_macro/A_ADDR[7]`` (net ``lb_addr[27]``), 225 on Metal2. Run 034's GDS was not on this machine,
and those two figures were not measured here.

This run lays release 1.4 out again with an ``sg13g2_antennanp`` beside each macro input pin and beside each cell
input that a macro output drives, and adds an own check of the final GDS in that stricter count.

.. image:: 035-routed.png

What changed
------------

Diodes at the macros (``flow/macro_diodes.tcl``, with ``MACRO_DIODES = 1`` in ``power/config.mk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Before global routing (``flow/global_route.tcl``): one diode for each of the 3,218 macro input pins on a signal
  net, placed just outside the rows' cut on the macro edge nearest the pin, and one for each of the 704 cell inputs
  on nets that macro outputs drive, at the cell; then ``global_connect`` and ``detailed_placement``. The farthest
  diode lies 83.5 um from its pin (``u_hq.u_macro/B_ADDR[6]``, where 308 input pins share the two-port macro's
  bottom edge); half of ``u_hq``'s lie within 33 um.
- Each diode names the pin that it serves (odb property ``macro_diode_for``). After the route repair's hold rounds
  (``flow/grt_repair.tcl``) and in each round of the ECO loop (``flow/eco.tcl``), a target that repair moved to
  another net takes its diode along, and a new target, such as a buffer that repair put on a macro output, gets a
  new one. A target left without a diode of its own stops the stage.
- The ECO loop's fanout figure (``flow/eco_timing.tcl``) counts loads as sign-off does, antenna diodes aside.

The GDS antenna check (``make power-own-antenna-gds``, ``flow/antenna_gds.py``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script writes a copy of the kit's KLayout antenna deck at run time with three changes: a layer's metal counts as
zero for a gate only where a diode or driver is joined to it at that layer or below, and every gate is held to the
limit without a diode (Ant.b, Ant.d). It runs the copy on the final GDS with the macros' own layout, and lists each
gate over the limit with the database cell that holds it. It fails on any such gate, on a deck line that the copy
does not find, and on a KLayout run that does not finish. ``make power-antenna-gds-bad-input`` (in CI, 47 s):

==============================================================  =====================================
input                                                           result
==============================================================  =====================================
gate on 300 um of Metal2, no diode                              listed, 602.0 from Metal2
the same with a diode joined only at Metal3                     listed, 602.0 from Metal2 (the kit's
                                                                deck passes it)
the same with a diode joined at Metal1; a gate on 20 um         not listed
SRAM 1024x32 from the kit's GDS, 120 um of Metal2 on            FAIL, 218.4 from Metal2
``A_ADDR[7]``, no diode
the same with a diode at the wire's end                         PASS
==============================================================  =====================================

The SRAM case puts the macro's own share at about 62 of the 218.4, as its LEF's ``ANTENNAMAXAREACAR`` of 62.7 on
that pin gives.

Attempts
--------

The flow ran stage by stage in the working checkout's build at 10 threads, from a start, synthesis, floorplan,
placement and tree of the unchanged release 1.4 flow made at the first of the commits below; the tree step's
database does not depend on the diodes. A second copy of that tree-step database went through global route without
the diodes (``MACRO_DIODES=0``, 4 threads), for comparison. Global route, in sign-off's four views:

==============================  =================================  =================================
                                before repair, func slow / fast    after repair
==============================  =================================  =================================
without the diodes              setup +0.174, hold -0.287 ns, 82   setup +0.315, hold -0.083 ns,
                                misses fast (as run 033)           1 miss fast
with the diodes (third attempt)  setup -1.164, hold -0.575 ns, 183  setup +0.459, hold +0.034 ns,
                                misses fast                        no miss
==============================  =================================  =================================

Before repair the diodes cost 1.3 ns of setup on the BIST write data, whose one bit fans out to about 700 macro pins
and now as many diodes, and moved the walk registers' capture clock about 0.4 ns later at the fast corner: the
wire from ``wire19537`` to ``clkbuf_0_clk_walk`` read 0.312 pF against 0.175 pF, with the same placement of both
cells. Repair took both back. Global route found no overflow in any attempt.

1. At 02fa972: each diode names the pin that it serves, and a target whose diode was not on its net got a new
   one. Where repair had moved a macro pin to a new net, the pin's first diode stayed on the old net and the pin
   got a second one (252 placed after the route repair). An earlier start at 245a60e, which matched diodes by
   distance, was stopped in detailed routing when that rule was replaced. The timer counts a diode as a load against Liberty's fanout limit of 8, and the ECO
   loop's ``repair_design`` put 119 buffers on 97 nets in its first round, 95 of them for fanout. Setup fell from
   +0.284 ns to -2.912 ns at the BIST write data, and the loop stopped at its limit of three rounds with -0.564 ns
   (``u_tb1`` ``A_BIST_DIN[59]``), 62 fanout misses in the timer's count and hold -0.003 ns at one endpoint. It
   was stopped there, before the spare stage.
2. At ab3ccc1: the diodes were taken off their nets around each ``repair_design``. Global route stopped at once
   with ``EST-0104 inconsistent parasitics state``, since an odb edit after the estimate and ahead of
   ``repair_design`` stops it, as ``flow/eco.tcl`` already notes.
3. At 4ddc870: ``repair_design`` runs with the diodes on their nets, as in the first attempt, and a diode follows
   its pin to the net that repair moved it to (``macro_diode_for``). After the route repair, 245 diodes followed
   their pins and 7 were placed for new targets; the farthest lies 96.0 um from its pin (``u_hq.u_macro``
   ``B_BIST_ADDR[0]``). The ECO loop's fanout figure counts loads as sign-off does.

The third attempt
-----------------

Stage times at 10 threads: global route 14.3 min, detailed route with the stock antenna rounds 32.4 min, the ECO
loop 42.0 min, final steps 4.5 min. The final database holds 3,929 macro diodes and 218 diodes of antenna repair
(57 placed by the route step's first round, 2 by its second). The stock check after detailed routing found no net
over the rule.

The ECO loop, in sign-off's four views on extracted parasitics (func slow setup, worst hold of the four):

=========  ==============  ==============  ============================================================
round      setup (ns)      hold (ns)       what the round did
=========  ==============  ==============  ============================================================
0          +0.293          -0.126 (15)     the routed database
1          -2.571          +0.004          ``repair_design`` found 90 nets over the fanout limit and put
                                           113 buffers on 91 nets; clock balancing
2          -0.044          -0.026 (3)      ``repair_design``: 70 buffers on 69 nets
3          -0.678          +0.033          ``repair_design``: 70 buffers on 69 nets; the loop stops at
                                           its limit of three rounds
final      -0.680          +0.034          after antenna repair; clock skew 0.525, spread 0.125,
                                           insertion 3.488 ns; no electrical miss in sign-off's count
=========  ==============  ==============  ============================================================

Every setup miss is at a macro's ``A_BIST_DIN`` pin: 56 endpoints, 26 of ``u_tb1``, 15 of ``u_rl``, 8 of ``u_lb0``
and 7 of ``u_nb0``, the worst ``u_tb1.g_512x64.u_macro/A_BIST_DIN[59]``. The BIST write data is one register bit
copied to every ``A_BIST_DIN`` pin of the 13 macros, and placement repair drove it through a chain of
``place*`` buffers that runs from macro to macro. In round 1 the path from ``u_mbist.element[0]`` to ``u_tb1``'s
``A_BIST_DIN[63]`` passed 70 cells, ``fanout*`` buffers of global route's and the loop's repair among the
``place*`` chain, nine of them ``sg13g2_buf_1`` driving nine or ten loads at 0.24 to 0.37 ns of slew. The timer counts
each diode as one load against Liberty's fanout limit of 8, while sign-off does not, so ``repair_design`` reads a
net of five macro pins and their five diodes as over the limit and adds a stage. Placement and the tree step are those of
the unchanged flow, and run 033's database, which has no macro diodes, met setup with +0.102 ns.

Not done, and why
~~~~~~~~~~~~~~~~~

- The spare stage did not run: its check ahead of the filler stops on a setup miss (``spare/prefill_check.tcl``).
  ``make signoff-1.4``'s chain was started on this database and stopped by hand in the spare stage, before that
  check, since the miss was already known. Without the spare stage's database there is no release 1.4 sign-off
  run, own-check part, views or power breakdown of this layout.
- Sign-off was run on the flow's final database in place of the spare stage's (``signoff run
  signoff/mtf_power.toml -D final=build/flow/results/ihp-sg13g2/mtf/power --out build/signoff/power-035 -j 10``),
  without ``--record``; see below.

GDS antenna check
~~~~~~~~~~~~~~~~~

``flow/antenna_gds.py`` on the flow's ``6_final.gds``, with the 13 macros' layout merged in (282 million polygons),
at 4 threads in 25.1 min::

    antenna_gds: strict antenna deck on build/flow/results/ihp-sg13g2/mtf/power/6_final.gds, 25.1 min at 4 threads
      0 gates
    antenna_gds: PASS, 0 gates over the limits

No gate is over the limit in the strict count, Ant.b and Ant.d alike. The spare stage's GDS, which adds the spare
groups, was not made and not checked.

Sign-off on the flow's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run's items as read from its output while it ran (the machine was then shut down, and the run's folder went
with it):

- ``slack``: FAIL, setup -0.67985 ns at func slow, 56 of 9,792 endpoints, total -15.03 ns; hold met.
- PASS: ``electrical`` (19 of 19; antenna diodes count as capacitance, not fanout), ``equiv``, ``gatesim`` (24 of
  24), ``routing``, ``power``, ``macros``, ``ir``, ``rtl`` and ``clocks``, with the others that had ended by then.
- ``drc``, ``lvs``, ``antenna`` and the items still queued behind them had not ended; they have no result.

Fanout with a Liberty copy
~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe outside the repository read run 035's routed database before the ECO loop (``5_2_route.odb``) with the ECO
loop's first extraction at the slow corner, once with the platform's slow standard-cell Liberty and once with a copy
in which ``sg13g2_antennanp``'s pin ``A`` has ``fanout_load : 0`` (the library's ``default_fanout_load`` is 1):

==============================  =====================  ==============================
Liberty                         fanout violators        ``repair_design``
==============================  =====================  ==============================
platform's                      93                     87 fanout violations, 100 buffers
                                                       in 87 nets
copy, diode ``fanout_load`` 0   5 (the clock nets that  no fanout violation, no buffer
                                the ECO loop splits)
==============================  =====================  ==============================

So the copy would stop the repairs that lengthened the BIST write data's chain. It was not run through the flow.

The Liberty copy was put into the flow after this run (``flow/diode_liberty.py``); run 036 lays release 1.4 out
with it.
