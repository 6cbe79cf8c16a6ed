Wire estimates, the root-gate drive and far clock pins
======================================================

Run 014 missed setup by 0.752 ns at sign-off where its global-route repair had seen none, and its clock tree had
a skew of 0.963 ns and a spread of subtree means of 0.835 ns after extraction, against 0.6 and 0.2 in the
specification's Clocks section. Three causes were read from its database and logs.

- The flow estimated wires with the platform's layer values, 2 ohms a cut and the nominal capacitance at both
  corners. Sign-off extracts with 20 ohms a cut (Via1 to Via4) and times the slow corner with 1.12 times the
  capacitance. Global route read +0.02 ns on run 014's ``5_1_grt.odb`` with the platform's values and -0.35 ns
  with sign-off's, one corner loaded.
- ABC left its buffers at one drive where it believed timing met: five ``sg13g2_buf_1`` in series from
  ``u_flood_ctrl.x_valid_q`` into the occupancy bitmap formed the worst path.
- Each root gate (``sg13g2_slgcp_1``, the only test-enabled gate in the library) drove its subtree's wire itself
  wherever the balancing step added no chain. On run 014's final database the BIST gate's output arrived 2.98 ns
  after its clock pin at the slow corner. That delay follows the routed length of the wire, so the balance
  found on placement estimates did not hold after routing.

The builder also stops splitting a subtree at eight sinks however far apart they lie. Leaf nets of the BIST,
control, output and walk subtrees ran up to 940 um, and the walk unit's clock pins reached 300 ps of slew.

Change
------

- ``flow/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) sets sign-off's cut resistances and scales every layer's
  capacitance by 1.12 at the slow corner and 0.88 at the fast one, for placement, the tree and global route.
- ``REMOVE_ABC_BUFFERS = 1``: placement repair builds the fanout trees for the placed wires.
- ``SETUP_SLACK_MARGIN = 0.15`` for the repairs after the tree and after global route.
- ``flow/clock_balance.tcl`` puts an ``sg13g2_buf_16`` beside every root gate and at the top of the ungated
  subtree, measures the subtrees again, and only then adds the delay cells between gate and buffer.
- ``flow/clock_leaves.tcl`` gives every leaf net with a clock pin more than 200 um from its driver buffers of its
  own, one ``sg13g2_buf_4`` for each group of pins in an 80 um square, near pins included.
- ``flow/eco_clock.tcl`` balances the subtrees' mean arrivals again on the extracted routed database, with delay
  cells between each gate and its buffer.

Trials
------

All trials ran the committed RTL. ``t1`` ran the whole flow to global route with the first three changes and the
old balancing step (4 threads). The tree trials started from ``t1``'s placement (2 to 4 threads). Clock figures are
from ``flow/clock_report.tcl`` on the tree step's database, slow corner, placement estimates with the new wire
values, registers only.

=====  =============================================  ===========  ========  ============  ==================
trial  tree step                                      insertion    skew      spread of     leaf buffers
                                                      delay (ns)   (ns)      means (ns)
=====  =============================================  ===========  ========  ============  ==================
t1     committed balancing, gates drive their wires   3.853        0.606     0.252         none
t1b    buffer at each gate, far pins beyond 150 um    3.172        0.716     0.219         131 for 298 pins
v1     buffer at each gate, far pins beyond 300 um    3.181        0.833     0.180         81 for 168 pins
v2     buffer at each gate, whole leaf beyond 200 um  3.177        0.716     0.219         125 for 299 pins
=====  =============================================  ===========  ========  ============  ==================

The buffer at each gate took 0.67 ns off the insertion delay, and the delay no longer depends on a weak cell
driving a long wire. Neither leaf setting narrowed the subtrees themselves: at the tree step the BIST subtree's
registers spread over 0.55 ns and the output unit's over 0.70 ns, with a few registers placed far from the rest of
their unit (``u_axis_out.copy_req`` at x = 702 um, the rest of the unit beyond x = 2,400 um). ``v2`` was kept,
because it buffers every pin of a split leaf alike.

Setup in ``t1``: +0.122 ns after the tree's repair and +0.129 ns after the global-route repair in the flow's
two-corner view. Read on its ``5_1_grt.odb`` with one corner loaded and the same wire values, it was -0.14 ns in
``clk`` at the slow corner (``u_flood_ctrl.wq_q[398]``) and hold -0.33 ns at the fast corner. The remaining fanout
trees are ``sg13g2_buf_1`` chains that repair sized only where the flow's view saw a miss.

``flow/eco_clock.tcl`` was tried on run 014's final database with sign-off's slow SPEF, the 21 gates only (run
014 has no chain above its ungated registers). It added 39 cells and took the spread of subtree means from 0.835
to 0.151 ns and the skew from 0.963 to 0.633 ns, the new cells on placement estimates.

Not tried: timing-driven global placement. The closing run (``017``) carries ``v2`` and the ECO's balancing.
