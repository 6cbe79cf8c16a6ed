Run 022: the flood valid flag and timing-driven placement
========================================================

Run 017 missed setup at the slow corner by 0.244 ns at 20 endpoints, all on one path shape. It started at
``u_flood_ctrl.x_valid_q``, went through a ``nor2b`` for the leave term, a fanout tree of ``buf_1`` and ``buf_2``
cells, the close logic and the parent selection, and ended at ``u_pending_nodes.next_label_1_q`` and
``next_label_2_q``. From the flag's clock pin to the ``a22oi`` that forms the close, the path took 2.9 ns, and the
close then drove 206 fF and 241 fF through ``buf_2`` cells before it reached the label logic::

    3.2064 ^ u_flood_ctrl.x_valid_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    3.5429 ^ u_flood_ctrl.x_valid_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    6.4258 v _24820_/Y (sg13g2_a22oi_1)
    7.6772 v fanout11149/X (sg13g2_buf_2)
   12.5177 v u_flood_ctrl.u_pending_nodes.next_label_1_q[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   -0.2442   slack (VIOLATED)

RTL change
----------

The execute stage's terms that the wide consumers use are now registered from the compare stage, where their
inputs already are: the leave and the climb for the pending nodes, the parent search's ``under``, and the close of
a leaving pixel. The close and the execute valid flag are kept in two copies, one for the pending nodes and one for
the level queue, the node store and the tile state. The logic is unchanged, and the assertion ``valid_copies``
holds every register equal to the term that it replaces in every bench run. It failed in 10 of the 15 bench items
when one copy was given a wrong input, and passes on the design.

Yosys merges equal registers even when they are marked ``keep``, unless each is a kept process of its own, and it
merged ``x_valid_q`` into one copy in the first synthesis. Every copy and ``x_valid_q`` are now separate kept
processes, and the synthesis script asserts that the flag and the four copies are distinct cells in the netlist.

After the change, on the RTL: the bench passes its 15 items, the flood unit bench passes, the four-state reset
simulation passes, coverage passes, and the mutant check draws the same 30 and 20 mutants with the same verdicts
(25 and 17 caught). Equivalence and the gate-level bench were not run on this RTL, because no final netlist of it
exists yet.

Placement
---------

The same netlist was placed twice and built through the tree step, once with wire-length placement as in run 017
and once with ``GPL_TIMING_DRIVEN = 1``. Each was timed at the slow corner in sign-off's func mode, with one corner
loaded and placement estimates. With wire-length placement, the tree step's repair left a chain of 55 ``rebuffer``
cells of one ``buf_1`` each on a side branch from ``x_pix_q[0]`` to ``u_level_queue.fifo_q[43]``, which read
-1.418 ns. Timing-driven placement left no ``rebuffer`` cell at that step. Timing-driven placement is now the
flow's setting.

==========================================  ===========  ================  ==================
tree step, slow, placement estimates        run 017      new RTL,          new RTL,
                                                         wire length       timing-driven
==========================================  ===========  ================  ==================
worst setup (ns)                            0.000        -1.418            +0.204
``next_label_1_q`` setup (ns)               worst path   not read          +1.80
``rebuffer`` cells                          49           116               0
==========================================  ===========  ================  ==================

Global route
------------

Two global-route databases of the new RTL and timing-driven placement were timed in sign-off's views on the fitted
estimate of run record 018. Trial ``td`` used the tree and global-route steps of run 017. Trial ``int`` used every
change of runs 018 to 021 as well: the tree's levelling and the global-route repair in sign-off's views.

==========================================  ==============  ==============  ==============
global route, sign-off's views (ns)         td, after       int, before     int, after
                                            stock repair    repair          repair
==========================================  ==============  ==============  ==============
func slow setup                             +0.094          -0.003          +0.030
func slow hold                              -0.048          -0.206          +0.061
func fast hold                              not read        -0.249          +0.033
shift slow hold                             not read        -0.175          +0.095
==========================================  ==============  ==============  ==============

Run 018 read -1.048 ns before repair on run 017's tree, where ``int`` reads -0.003 ns. The repair of ``int`` stopped
at +0.030 ns, below the 0.4 ns margin that run record 018 sets against the estimate's remaining error.

Routed database of trial td
---------------------------

Trial ``td`` was routed with the flow's detailed route and antenna repair (4 threads), and the ECO stage's first
measurement (its round 0, sign-off's extraction, one corner a session) read the routed database before any repair.

====================================  ==============  ==================
trial td, func (ns)                   run 017 routed  td routed
====================================  ==============  ==================
slow setup                            -1.420          -0.582
endpoints failing slow setup          137             7
slow hold                             not read        -0.287
fast hold                             not read        -0.126
clock skew / subtree spread (slow)    0.976 / 0.765   1.046 / 0.817
====================================  ==============  ==================

None of the failing endpoints is on the valid flag's paths any more. All seven are address pins of LB0 and LB1, and
the worst, ``u_lb0.g_1024x32.u_macro/A_ADDR[9]``, reads -0.582 ns routed against +0.246 ns at global route on the
fitted estimate. ``A_ADDR[1]`` reads -0.232 ns against +0.714 ns. The fitted estimate of run record 018 still reads
these long address nets 0.8 to 0.95 ns light, more than the 0.4 ns margin allows for, so the gap to the routed
database is not yet within 0.1 ns at the worst endpoints. The tree of trial ``td`` is run 017's, without the
levelling of run 021, and its skew and spread are those that the ECO loop has to balance.

ECO loop on trial td
--------------------

The ECO loop of run record 020 then ran on trial ``td`` (4 threads). Its measurements are its own, on sign-off's
extraction with one corner a session, the view that matched sign-off to the last digit on runs 014 and 017::

    eco round 0: setup -0.582, hold -0.287 ns at 10 endpoints, skew 1.046, spread 0.817, insertion 2.982 ns, 25 electrical misses, 1328 hold cells
    eco round 1: setup 0.038, hold -0.000 ns at 1 endpoints, skew 0.563, spread 0.151, insertion 3.354 ns, 0 electrical misses, 1343 hold cells

    eco round 2: setup 0.040, hold 0.031 ns at 0 endpoints, skew 0.563, spread 0.151, insertion 3.354 ns, 0 electrical misses, 1356 hold cells
    eco: every figure met after 2 rounds

After one round, setup was met at the slow corner, the clock tree was within the specification's budget, no slew,
capacitance or fanout limit was broken, and one hold endpoint missed by less than 1 ps. The second round added 13
delay cells, routed 26 nets again and met every figure, and the loop stopped itself there. Its antenna repair and
the final step had not ended when this record was written, so sign-off itself was not run on the result.

Not run
-------

No whole run has used this RTL yet. Sign-off was not run on either trial. The ECO stage's antenna repair on trial
``td`` and the detailed route of trial ``int`` had not finished when this record was written.
