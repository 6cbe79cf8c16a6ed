Run 031: where release 1.3's power goes
=======================================

Release 1.4 is to draw less power than release 1.3 at full load, mainly in the clock network. Before any trial,
release 1.3's power was split by part on run 029's final database with the counted method and the same three
bench traces as its power windows (``make metal-own-power-windows``). ``make metal-power-breakdown`` runs
``power/breakdown.py``: an OpenSTA session a trace, set up as ``flow/power_windows.tcl``, writes every cell's power
and whether it lies in OpenSTA's Clock group. The script walks the clock network from the netlist, splits each
clock net's switching by the capacitance of its wire and its pins (``report_net`` on the extracted parasitics),
and scans each trace once for the edges of every gate's output and every flop's clock pin and output. The flops'
internal energy at their clock pins lies in OpenSTA's Sequential group, not in the clock network. It is found from
a second report with every flop clock pin's toggle density set to 0: the Sequential group falls by exactly that
sum and the other groups stay equal to six digits.

Every part adds up to its group within 0.0002 mW, and the totals equal ``power.json``'s (32.098 mW from OpenSTA,
41.625 mW counted). Run 029's database is release 1.3 as run 029 records it; the one-piece rebuild of run 030 is
compared with it separately.

Clock network
-------------

mW at the typical corner, for full load (``workload``), half rate and idle; the count is of cells, or of nets and
pins for the last three rows.

=======================================  =====  ========  =========  ======
part                                     count  workload  half rate  idle
=======================================  =====  ========  =========  ======
root: mux, root buffer and three taps        5     0.090      0.090   0.090
unit gates                                   8     0.022      0.018   0.016
macro gates                                 13     0.042      0.030   0.020
register-enable gates                       92     0.182      0.095   0.002
ungated subtree                             61     0.691      0.691   0.691
balancing chains below the gates           119     0.276      0.130   0.010
trunk                                      772     6.838      3.353   0.128
leaves                                     863     3.221      1.740   0.054
builder's dummy loads                      173     0.444      0.242   0.002
buffers that drive nothing                  52     0.181      0.110   0.026
clock wires                               1985     2.301      1.374   0.366
flop clock pins, switching                3995     0.609      0.352   0.049
macro clock pins, switching                 28     0.007      0.003   0.000
clock network (OpenSTA Clock group)                14.903      8.228   1.453
flop clock pins, internal (Sequential)    3995     5.338      3.107   0.466
=======================================  =====  ========  =========  ======

The trunk holds 693 ``sg13g2_buf_16`` among its 772 cells and the leaves 761 among 863. The tree builder takes
that cell for every level (``Root buffer is sg13g2_buf_16``, ``Sink buffer is sg13g2_buf_16`` in the tree step's
log), so a leaf that drives four flops is a 45 um2 buffer with 17 fF of input. The builder's 269 delay buffers,
which balance inside each gated subtree, are ``buf_16`` too, and draw 3.57 mW with their nets. The 173 dummy loads
and 52 buffers with no load toggle with their gates and carry nothing (0.63 mW). The balancing chains below the
21 root gates are small cells and draw 0.28 mW. The ungated subtree (90 flops, 84 of them the tile sequencer's)
draws 1.05 mW of clock with its flops' pins at every load, 74% of idle power.

By subtree at full load, the flood's (2,038 flops, gate duty 0.893) draws 6.42 mW of clock and 4.28 mW at its
flops' clock pins. Each label bank, node bank, tile buffer and HQ subtree draws 0.43 to 0.53 mW for 33 to 66
flops and one macro, of which 0.4 mW is its trunk from the root across the die.

Data logic and macros
---------------------

At full load the combinational cells draw 3.07 mW, 1.89 of it in the flood control, and the flops' data side
1.07 mW. The 1,080 hold cells (910 ``dlygate4sd3_1``) draw 0.069 mW, because most of them sit on scan-in pins
that change only when the flop before them does. The macros draw 17.18 mW counted, 13.05 of it the four label
banks, which are accessed in every flood cycle.

=======  ========  ==========  =====
group    OpenSTA   counted     total
=======  ========  ==========  =====
TB0-1     0.146    +0.849      0.994
LB0-3     7.275    +5.774     13.050
HQ, PN    0.136    +0.796      0.932
NB0-3     0.039    +0.819      0.858
RL        0.061    +1.289      1.350
=======  ========  ==========  =====

Gate duty
---------

At full load the unit gates pass 100% (``in``), 6.6% (``init``), 89.3% (``flood``), 93.4% (``node``), 4.1%
(``walk``), 18.8% (``out``) and 0% (``bist``) of the core clock's edges, and ``ctl`` 50%. The label banks' and
tile buffers' gates pass every edge. So the unit gates save little at full load, and the register-enable gates do
the work: the flops' mean clock rate is 0.34 of the core clock.

A register-enable gate whose enable is high while its flops hold their values saves nothing. The gates that waste
the most edges at full load (edges received without a change of Q, summed over the gate's flops):

==========  =======  =====  =====  ======  ========  ========================================
gate        subtree  flops  duty   change  wasted    registers
==========  =======  =====  =====  ======  ========  ========================================
_51790_     flood       84  0.869  0.140   983,740   ``t_delta_q`` 72, ``c_pix_q`` 12
_51842_     flood       25  0.893  0.030   339,618   ``u_pending_nodes.a_node_q``
_51804_     flood       25  0.864  0.014   333,902   ``u_level_queue.b_second_q`` and others
_51820_     flood       83  0.292  0.236   290,130   ``push_level`` 32 and others
LB0-3       LB0-3    32 ea  0.42   0.21    ~169,000  each bank's read register
==========  =======  =====  =====  ======  ========  ========================================

The flood's 256-bit ``occupied_q`` and 255-bit ``pending_q`` have an enable for each bit, so synthesis gives them
no register-enable gate, and they are clocked by the flood gate on 89% of the edges while they change on fewer
than 0.1% of them: 7.2 million of the flood subtree's 16.0 million wasted edges.

What it points to
-----------------

- The cell of the gated trees. Smaller buffers in the builder's trunk, leaves and delay buffers act on 10.5 mW of
  the 14.9 and on part of the 2.3 mW of wires, at every duty. The trial that replaces them is in run record Run
  032.
- The dummy loads and the buffers that drive nothing (0.63 mW).
- An enable for the flood bitmaps, which would act on part of the 5.3 mW at the flops' clock pins and on the
  flood's leaves. It is an RTL change, and release 1.4 weighs it against the others in the specification
  (Release 1.4).
- Hold cells draw too little to matter for power (0.07 mW); their count matters for area.

Not done
--------

- Cells that the flow added without a unit prefix are given to the unit of most of their loads, so the label
  crossbar's logic shows under ``u_lb0`` to ``u_lb3``.
- The split of a clock net takes each pin's larger rise or fall capacitance and scales the parts to the net's
  switching.
- Release 1.0's database was not split.
