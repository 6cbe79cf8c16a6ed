Run 032: tree trials of release 1.4
===================================

Release 1.3's clock network draws 14.90 mW at full load, and 10.1 mW of it is the tree builder's ``sg13g2_buf_16``
in the trunk and leaves of the gated trees (run record Run 031). The trials below change the tree and keep the
21 root gates, the balancing below them and the leaf splitting of release 1.0's flow.

Method
------

``make power-trial`` copies a placed database into its own variant, runs the flow's tree step with the trial's
``CTS_ARGS`` and ``flow/clock_balance.tcl`` (``power/tree_trial.tcl``, no repair), then reports:

- the flop arrivals, skew and subtree spread at both corners (``flow/clock_report.tcl``, placement parasitics);
- the worst transition at a clock pin (``power/tree_slew.tcl``);
- the clock network's power at full load (``power/tree_power.tcl``): OpenSTA at the typical corner, each gate's
  output toggling at the mean rate of its flops' clock pins in release 1.3's full-load trace
  (``power/gate_activity.py``). The register-enable gates are numbered afresh by every synthesis, so a gate takes
  its rate from its flops, whose names stay.

The figure tracks the counted one: on run 029's final database with its extraction it reads 14.44 mW against the
counted 14.90 mW, and on run 028's tree step 14.14 mW. OpenSTA read activities set before its first power report
about 140 times too high (1,978 mW), so the script reports once before it sets them.

``make power-trial-grt`` adds the flow's repair after the tree and global route with its repair. Trials t0 to t6
ran on run 028's placement of release 1.0 (the tree of releases 1.0 to 1.3), at 1 or 2 threads beside run 030.
``p14`` is release 1.4's own synthesis and placement (``make power-synth power-grt`` at 2 threads), which differs
from a 10-thread run and serves only as a trial.

Tree step
---------

=====  ==========================================  ========  ============  ============  =====  ======
trial  settings                                    clock mW  slow mean ns  fast mean ns  skew   spread
=====  ==========================================  ========  ============  ============  =====  ======
t0     release 1.0's flow (builder picks buf_16)     14.144         3.226         1.506  0.502   0.314
t1     ``-buf_list sg13g2_buf_8``                     9.061         3.224         1.452  0.460   0.178
t2     ``-buf_list sg13g2_buf_4``                     6.509         3.945         1.705  0.866   0.304
t3     buf_8, ``-sink_clustering_buffer buf_4``       8.388         3.351         1.493  0.474   0.261
t4     buf_8, ``-distance_between_buffers 300``       8.856         3.102         1.394  0.519   0.163
t5     buf_8, ``-dont_use_dummy_load``, pruning       8.631         3.220         1.450  0.381   0.156
t6     buf_8, pruning (dummy loads pruned too)        8.685         3.215         1.449  0.462   0.190
p14    t5 on release 1.4's own placement              8.735         3.154         1.418  0.377   0.228
t8     p14 with the root delay                        8.739         3.286         1.471  0.370   0.218
=====  ==========================================  ========  ============  ============  =====  ======

Skew and spread are read before routing and repair; release 1.0's tree reads 0.314 ns of spread here and 0.136 ns
at sign-off. The builder keeps its topology with ``buf_8`` (1,024 tree buffers and 269 delay buffers, as with
``buf_16``), and the insertion delay stays within 2 ps at the slow corner, so ``buf_8`` halves the energy of each
tree buffer for nothing. ``buf_4`` alone makes the tree 0.72 ns later and breaks the skew limit, and ``buf_4``
leaves make it 0.125 ns later, which the ports cannot take. A distance of 300 um saves 0.2 mW more but makes the
tree 0.12 ns earlier, which would have to go back at the root. ``power/clock_prune.tcl`` removes the buffers that
drive nothing after the balancing (66 in t5); without dummy loads the builder's tree balances as well and 0.43 mW
less. The always-running cells fall from 85 (0.522 mW at full activity) to 82 (0.388 mW).

Global route
------------

=====  ======================================  ==========  ================  =================  ==========
trial  tree and repair                         setup ns    hold ns, fast     hold cells         misses
=====  ======================================  ==========  ================  =================  ==========
028    release 1.0's flow (run 028)              +0.030     +0.033            894 + 130           0
t1g    t1, the flow's repair                     +0.367     +0.017            914 + 185           0
t1h    t1, setup at the tree, hold at GRT        +0.403     -0.072            0 + 1,074           2
t5g    t5, the flow's repair                     +0.255     +0.030            903 + 211           0
p14    release 1.4's own flow, t5's tree         +0.475     +0.033            1,067 + 282         0
t8g    p14's placement, t5's tree, root delay    +0.471     +0.032            1,070 + 212         0
=====  ======================================  ==========  ================  =================  ==========

Setup and hold are the global-route repair's own figures in sign-off's one-corner views (``grt after``). Every
``buf_8`` tree has more setup margin than release 1.0's, with the same worst endpoints (label-bank addresses).
Release 1.4's own placement needed 1,349 hold cells, against release 1.0's 1,024 at this step (1,072 in its final
database), and its worst setup endpoint moved to the flood's ``t_pend_q``; the cause of the extra hold cells was not
traced.

Root delay
----------

p14's tree came out earlier than release 1.3's, by 0.072 ns at the slow corner and 0.088 ns at the fast one in the
clock report, close to the 0.1 ns that the ports allow. ``power/clock_root_delay.tcl`` runs after the balancing
and pruning and puts ``sg13g2_buf_4`` cells between the mux and the root buffer, where they delay every subtree,
until the mean sink arrival in the balancing session is within 0.02 ns of release 1.3's (3.111 ns, run 028's tree
step). On p14's placement (t8) it placed one cell: the session's mean went from 3.081 to 3.168 ns, and the clock
report reads +0.060 ns at slow and -0.035 ns at fast against release 1.0's tree, for 0.004 mW more.

Hold cells
----------

The tree step's repair reads both corners in one session, and sign-off reads one. On t0's tree before repair,
``power/tree_hold.tcl`` counts the endpoints under the flow's hold margin of 0.05 ns in each view: 774 in the flow's
view against 731 in sign-off's four (func and shift, slow and fast). The 43 extra are registers of ``ctl_clk`` (39
in ``u_ctl_regs``), where the flow's view reads hold up to 0.32 ns worse: with both corners loaded, the generated
clock's latency at the fast corner takes the slow corner's delay up to the gate. The other endpoints read the same
in both views to within 18 ps. So the both-corner view adds about 43 endpoints, and the margin of 0.05 ns about 225
more at the fast corner (544 endpoints below 0, 769 below the margin).

Two ways round it failed. Leaving hold to the global-route repair (t1h) gave 1,074 cells, more than the tree's
repair, because that repair places one cell an endpoint and round, and left two misses. Repairing hold with
``ctl_clk`` taken away, as the balancing measures, stopped OpenROAD with ``ORD-2018`` (``Pin is not ITerm or BTerm
or modITerm``) inside ``repair_timing -hold``. The hold cells draw 0.07 mW in release 1.3, so the count matters for
area and not for power, and release 1.4 keeps the flow's repair.

Not done
--------

- No trial went past global route, and none is on a 10-thread run of release 1.4.
- The balancing session's mean and the clock report's disagree by 0.04 ns from one tree to another: p14's tree
  is 0.030 ns earlier than release 1.3's in the session's mean (3.081 against 3.111 ns), and 0.072 / 0.088 ns
  earlier in the clock report at slow / fast.
- Trunks on Metal4 and Metal5 were not tried.
