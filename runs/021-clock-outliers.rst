Run 021: clock outliers and levelling inside the subtrees
========================================================

Run 017 missed the specification's Clocks budget with a skew of 0.620 ns and a spread of subtree means of
0.272 ns, at the slow corner on sign-off's extraction. Inside the BIST, output and flood subtrees the sinks spread
over 0.645, 0.547 and 0.432 ns. Run 021 finds the sinks that set those spreads, gives the cause of each, and adds a
levelling step to the tree. It is not a whole run: run 017's ``3_place.odb`` was rebuilt through the tree step
(``do-4_1_cts``) at commit c0bdcaa with 2 threads, in 7.6 minutes. Nothing before the tree changed, so the placement is run 017's.

Outliers
--------

The sinks were read on run 017's ``6_final.odb`` with sign-off's slow SPEF, each against the mean of its own
subtree (the gate at the root it hangs from). Sinks on one leaf net arrive within a few picoseconds of each other,
so the table lists leaf nets. The last two columns are the same sinks at the tree step, on placement estimates,
before and after the change.

========  ==========================================  =====  ===========  ===========  ===========  ==================================
subtree   sinks                                       count  run 017      run 017      run 021      cause
                                                             final, SPEF  tree, est.   tree, est.
========  ==========================================  =====  ===========  ===========  ===========  ==================================
output    ``u_axis_out.slot[1..2]``                   2      +0.385       +0.500       +0.232       1,136 um from the builder's leaf
output    ``u_axis_out.pixel[8..9]``                  2      +0.343       +0.486       +0.192       leaf buffer, stream registers
output    ``u_axis_out.copy_req``                     1      +0.319       +0.542       -0.058       at x = 711 um by the label SRAMs
output    ``u_axis_out.last_q2, beats_owed[0]``       2      +0.310       +0.463       +0.226       leaf buffer, stream registers
output    ``u_axis_out.byte_q1[0], byte_q2[2]``       2      +0.299       +0.458       +0.218       leaf buffer, stream registers
output    ``u_axis_out.m_axis_tdata[*]``              64     -0.119       -0.103       +0.041       gated bank built short
BIST      SRAM BIST clock, NB0 to NB3                 4      -0.366       -0.369       +0.026       SRAM tree has fewer levels
BIST      SRAM BIST clock, RL, TB0, TB1               3      -0.290       -0.054       +0.010       SRAM tree has fewer levels
BIST      ``u_mbist.bist_addr[*]``                    10     -0.302       -0.061       +0.006       gated address built short
BIST      ``u_mbist.group_q1[0], group_q3[0], done``  3      +0.277       +0.309       -0.031       leaf buffer 750 um away
BIST      ``u_mbist.all_zeros_q[9], all_ones_q[9]``   2      +0.247       +0.316       +0.013       beside PN, leaf buffer
BIST      ``u_mbist.all_zeros_q[3], all_ones_q[3]``   2      +0.220       +0.063       +0.020       beside LB0, leaf buffer
flood     ``u_flood_ctrl.wq_q[*]``                    56     +0.231       +0.234       +0.069       two gated banks built long
flood     ``level[2], wq_count_q[10], b_pend_q``      3      -0.185       -0.234       -0.136       alone on a branching buffer
walk      ``u_restore_walk.remaining[*]``             13     -0.212       -0.135       +0.009       gated counter built short
input     ``u_axis_in.accept_count[*]``               9      +0.194       +0.224       +0.050       leaf buffer
control   ``u_clock_reset.u_ctl_sync.*``              2      +0.228       +0.159       +0.069       leaf buffer
node      ``u_node_store.bank_q1/q2``                 4      +0.198       +0.109       -0.049       leaf buffer
TB1       ``u_tb1.read_done``                         1      +0.236       -0.146       +0.013       alone on its builder tree
========  ==========================================  =====  ===========  ===========  ===========  ==================================

The late tails share one mechanism. ``flow/clock_leaves.tcl`` runs after the builder and gives every leaf net
with a clock pin more than 200 um from its driver an ``sg13g2_buf_4`` per group of pins. The builder never sees
that stage, and the wire from its leaf buffer to the new buffer is as long as the gap it bridges, so every sink
behind such a buffer came out 0.2 to 0.5 ns late on estimates. Of the 125 leaf buffers, the ones behind the late
tails were added for these reasons:

- The output unit's register tree (``clk_out_regs``, 66 registers) spans three places. ``u_axis_out.copy_req`` is
  at x = 711 um, beside the four label-buffer SRAMs whose request pins it drives (eight of the nine register and SRAM
  pins it reaches, the ninth in the label crossbar at x = 1,343 um). The copy and fetch words sit at x = 1,600 to
  1,780 um beside the tile sequencer, and the stream registers (``pixel``, ``slot``, ``byte_q*``,
  ``beats_owed``) at x = 2,400 to 2,700 um beside the output register bank. The builder put the leaf buffers of
  that tree between x = 1,540 and 2,110 um, so the stream registers were reached over 500 to 1,140 um of wire.
- The BIST registers ``all_zeros_q[k]`` and ``all_ones_q[k]`` each reduce the 64 read bits of SRAM ``k`` and
  sit beside it (``[9]`` beside PN at x = 1,438 um, ``[3]`` beside LB0, ``[12]`` beside NB2), 800 to 2,100 um from
  the rest of the BIST at (1,560, 930). ``done`` and ``group_q*`` sit by the BIST itself, but the builder put
  their leaf buffer at (1,914, 471), 750 um away, in a tree stretched by those far pins.
- ``u_axis_in.accept_count``, ``u_node_store.bank_q*``, ``u_ctl_regs`` and the control synchronizer sit on leaf
  nets that also reach far pins of their units (``accept_count`` takes ``s_axis_tlast`` from the port, and
  ``bank_q2`` drives 29 walk registers at y = 1,560 um).

The early tails come from the builder itself. Inside a unit it builds one tree for the registers that the unit
gate clocks directly and one for each synthesized gate below it, and it matches them only roughly: the output
registers behind ``_50265_`` (``m_axis_tdata``), the BIST address behind its own gate and the walk counters
behind theirs came out 0.16 to 0.30 ns early, and the flood's work-queue banks behind two gates 0.23 ns late. The
SRAMs' BIST clock pins have a tree of their own with fewer levels than the BIST registers, so they were 0.25 to
0.37 ns early. A few registers hang alone on a builder buffer that also drives four leaf buffers
(``u_flood_ctrl.u_level_queue.level[2]``, ``wq_count_q[10]``, ``b_pend_q``) and arrive one stage early.

Two kinds of outlier are clocked by another gate than the logic they talk to:

- ``copy_req`` (output gate) drives the label buffers' SRAM pins (LB gates). The LB gates open for init, flood,
  walk and BIST, not for the output unit, so the enables do not allow clocking it from there.
- ``all_zeros_q[k]`` and ``all_ones_q[k]`` (BIST gate) take the read data of SRAM ``k``, whose gate opens
  whenever the BIST runs, so the enables would allow it. It would be an RTL change (the registers would move into
  the SRAM's wrapper or take its clock), it would clock them at every functional access of that SRAM, and after
  the levelling they lie within 0.02 ns of their subtree's mean on estimates. It is not proposed.

No RTL change is made.

Fix
---

``flow/clock_level.tcl`` runs inside the tree step after the leaf buffers and before the subtree means are
balanced. For each of the 21 subtrees it compares every clock gate inside a unit, then every leaf driver, with the
subtree's median sink arrival at the slow corner:

- a node more than 0.04 ns late is moved to the output of a ``sg13g2_buf_8`` or ``_16`` further up its own branch,
  the one whose arrival is earlier by about its lateness;
- a node more than 0.06 ns early gets a delay cell at its clock input (``buf_2``, ``dlygate4sd1`` or
  ``dlygate4sd3`` by the lead), and sinks that hang alone on a buffer that also drives other buffers get an
  ``sg13g2_buf_16`` of their own first;
- no move crosses a clock gate, so every register keeps its gate and the gating structure is unchanged.

It runs six rounds, each measured again on placement estimates, and ended with 166 moves and 206 delay cells.
Placement was not changed: the outlying registers sit beside the logic they drive, and moving ``copy_req``
1,000 um east would put that wire into its path to four SRAM request pins.

Tree step, ``4_1_cts.log``::

    clock leaves: 125 buffers for 299 clock pins beyond 200.0 um of their leaf buffer
    clock level: 166 moves up a branch and 206 delay cells in 6 rounds, 188 late nodes left without a tap
    subtree                                before    after
    u_clock_reset.u_bist_gate.u_cell        0.760    0.426
    u_clock_reset.u_flood_gate.u_cell       0.456    0.293
    u_clock_reset.u_out_gate.u_cell         0.716    0.345
    u_clock_reset.u_walk_gate.u_cell        0.283    0.180

Results
-------

Both rows of the tree step were measured with ``flow/clock_report.tcl`` on the ``4_cts.odb`` of each run, slow
corner, placement estimates with the flow's wire values, registers only for the skew.

=============================================  ===============  ===============
figure at the tree step                        run 017          run 021
=============================================  ===============  ===============
insertion delay, mean over the registers (ns)  3.177            3.172
skew, latest minus earliest register (ns)      0.716            0.481
spread of the subtrees' mean arrivals (ns)     0.219            0.135
BIST subtree, sinks from first to last (ns)    0.726            0.424
output subtree (ns)                            0.697            0.338
flood subtree (ns)                             0.500            0.339
input subtree (ns)                             0.310            0.179
walk subtree (ns)                              0.284            0.173
HQ subtree (ns)                                0.270            0.124
hold endpoints and hold cells, tree repair     937, 984         819, 865
setup after the tree's repair, flow's view     +0.122 ns        +0.144 ns
always-running clock cells                     82, 0.531 mW     82, 0.530 mW
=============================================  ===============  ===============

``flow/clock_report.tcl`` on run 021's ``4_cts.odb``::

    budget (ns): figure, limit
      PASS insertion delay, mean over the registers    3.172   4.00
      PASS skew, latest minus earliest register        0.481   0.60
      PASS spread of the subtrees' mean arrivals       0.135   0.20

The levelling works below the gates only, so the always-running part of the tree is unchanged. These are
placement estimates at the tree step and do not stand for the budget, which the specification sets at the slow
corner after extraction. Run 017 read 0.716 ns of skew at the same step and 0.620 ns on its routed database after
the ECO's balance.
At the slow corner on placement estimates the worst register clock pin has a slew of 0.100 ns (run 017 at the
same step: 0.091 ns).

Global route was started on this tree and stopped after 49 minutes, inside its hold repair. Its setup repair
had ended at +0.115 ns in the flow's view (run 017: +0.120 ns), and it found 326 endpoints with hold misses
(run 017: 313). At 2 threads its hold repair had reached iteration 50 of the roughly 310 that run 017 needed, so
no ``5_1_grt.odb`` was written and no figure after global route is given.

Attempts that were dropped
--------------------------

- One ``sg13g2_buf_16`` per cluster of leaf buffers (three or more within 300 um, same gate), hung where the
  first of them had been. The branch added a stage behind the old long wire. The output subtree spread 1.72 ns
  before levelling and 0.31 ns after, and the sinks of all subtrees, SRAM pins included, 0.727 ns (0.471 ns
  without the branches).
- Levelling each round to the subtree's median as it stands, not the median before the step. The skew stayed at
  0.481 ns and the spread at 0.134 ns, with 357 delay cells instead of 206.
- Letting a late node move past its lateness when no tap fits, up to 0.45 ns, with delay cells to take the lead
  back. The flood subtree did not settle in six rounds (0.514 ns) and the skew came out at 0.658 ns.

Not done
--------

- No routed database was made and nothing was extracted, so the budget itself was not measured. The levelling
  hangs some leaf buffers from taps up to 1,100 um away, whose routed delay can differ from the estimate.
- The ECO's balance of the subtree means on extracted wires was not run on this tree.
- Clock-pin slew at typical after extraction, as sign-off checks it, was not measured. The moved buffers see
  longer input wires than before.
- The output unit's stream registers stay 0.19 to 0.23 ns late on estimates. About 1,000 um of wire from the
  builder's leaf buffers to them costs 0.43 ns, and it moves with the buffer to any tap, so no tap fits.
  188 late nodes were left without a tap for the same reason, the nearest strong buffer above them being
  earlier by more than twice their lateness.
- Three registers alone on a branching buffer (``level[2]``, ``wq_count_q[10]``, ``b_pend_q``) stay 0.14 ns
  early against their subtree's mean. The step's buffer for such sinks did not act on them, and why was not
  found.
- Setup and hold were not timed in sign-off's view on this database.
