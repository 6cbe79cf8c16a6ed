Matched view: the ECO stage times the database as sign-off does
===============================================================

In run 014 the ECO stage extracted the routed database with the platform's rules and the technology LEF's cut
resistances, read one SPEF for both corners, and judged slack and limits in one session with both corners loaded.
On the final database it read setup -0.061 ns where sign-off read -0.752 ns, and its slew and capacitance repair
left 10 slew pins (worst 3.184 ns) and 9 capacitance pins (worst 384 fF) over at sign-off. Its hold cells were chosen
in that two-corner view, in which the latency of the generated clock ``ctl_clk`` mixes the corners, and one miss
stayed (-0.011 ns at a scan input of ``u_axis_out.head_word[5]``, func and shift, fast corner).

Change
------

The stage now sees the database as sign-off does:

- ``flow/eco_extract.tcl`` extracts in a session of its own with the platform's rules and sign-off's cut
  resistances (Cont 22 ohms, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 a cut), and writes a typical SPEF and two
  copies with the capacitance unit scaled, 1.12 for the slow corner and 0.88 for the fast one. Resistance is not
  scaled. The main session reads them with ``read_spef -corner``.
- ``flow/eco_timing.tcl`` times one mode at one corner in a session with only that corner's Liberty: the mode's
  own constraints file, clocks propagated, on-chip variation, recovery, removal and gating checks, and the SPEF read
  again after the constraints. It writes the worst setup and hold slack, the slew, capacitance and fanout counts,
  and every endpoint within 1 ns.
- ``flow/eco.tcl`` runs such sessions on ``5_2_route.odb`` (func and shift at slow and fast), repairs, and runs them
  again on the repaired database for its summary.

Agreement
---------

The extraction and the sessions were run on run 014's final database (``6_final.odb``). The SPEFs were identical to
sign-off's apart from the date line, and every figure equals sign-off's report to the last digit printed. Every
endpoint with less than 0.3 ns of slack (195 to 4,888 a session) was compared with sign-off's own list of that
session, and none differed by more than 1 fs.

===========================  ====================  ====================  ==============================
run 014, final database      ECO stage, this run   sign-off              ECO stage, run 014
===========================  ====================  ====================  ==============================
func, slow: setup / hold     -0.752 / 0.071 ns     -0.752 / 0.071 ns     setup -0.061, hold +0.024 ns
func, typical                1.989 / 0.087 ns      1.989 / 0.087 ns      (both corners in one view)
func, fast                   3.131 / -0.011 ns     3.131 / -0.011 ns
shift, slow                  19.553 / 0.071 ns     19.553 / 0.071 ns
shift, typical               23.676 / 0.087 ns     23.676 / 0.087 ns
shift, fast                  26.066 / -0.011 ns    26.066 / -0.011 ns
slew over, slow              10, worst 3.184 ns    10, worst 3.184 ns    6, worst 2.852 ns
slew over, typical, fast     1 and 1 (TB0 BIST     1 and 1, same pin
                             address)
capacitance over, slow       9 (func), 10          9, 10, worst          2, worst 344.3 fF
                             (shift), worst        384.2 fF
                             384.2 fF
capacitance over, typ, fast  2 and 1               2 and 1
fanout over                  3 (func), 4 (shift),  2, worst 9            4, worst 9
                             worst 9
===========================  ====================  ====================  ==============================

The fanout counts differ because the timer counts antenna diodes as loads and sign-off leaves them aside.
``fanout8537`` drives eight cells and one diode, and ``fanout8550`` four buffers and five diodes.

Repair
------

``repair_design`` and the setup repair by sizing and pin swaps run as before, now on the matched wires. Three kinds
of miss are then repaired by the stage itself:

- Slew and capacitance left over. ``repair_design`` finds these misses on the extracted wires but sizes its fixes
  for Steiner estimates, which read a routed detour as a short net (``_43804_/Y`` drives 190 fF over 290 um). Where
  the driver is over its limit, the loads more than 50 um away go behind an ``sg13g2_buf_4`` halfway to them, or at
  the pin of a macro output. Where only a load pin is over, on a net whose driver is within its limits, that pin
  gets an ``sg13g2_buf_2`` next to it. This is how TB0's BIST address bit 8 is repaired: its net is driven by an
  ``sg13g2_buf_8`` (``wire5865``) and runs 337 fF to another buffer and the macro, so a larger driver does not help.
- Fanout. ``wire5085`` and ``wire5088`` drive the nine bit-mask pins 8 to 16 of LB0 and LB2, which share one signal.
  ``repair_design`` counts them as violations and leaves them in every pass, at global route, in run 014's stage and
  in this one. The stage shares such loads out in order along the wider side of their spread, each further group
  behind an ``sg13g2_buf_2`` at its centre, so that the driver keeps at most 8.
- Hold. The sessions on ``5_2_route.odb`` give each endpoint's slack in both modes at the slow and the fast corner,
  and the change that the repairs made in the main session at that corner is added. An endpoint under 0.03 ns gets
  one cell at its pin, the shortest of ``sg13g2_buf_1`` and the three delay cells that covers the miss at both
  corners. No cell goes where the path's setup slack at the slow corner would fall below 0.3 ns with it.

Trial on run 014's routed database
----------------------------------

The step after routing was run again from run 014's ``5_2_route.odb`` (``do-5_3_fillcell`` and the final step, 4
threads, ``WORK_HOME`` outside the repository). The stage's own summary, in sign-off's view before and after::

    eco: func slow setup slack (ns)           -1.404    -0.1945
    eco: func slow hold slack (ns)           -0.1067     0.0651
    eco: func slow slew violations                14          0
    eco: func slow cap violations                 12          1
    eco: func fast hold slack (ns)          -0.09055   -0.01284
    eco: func slow fanout violations              18          1

==================================  ==========================  ==========================
figure                              run 014 (sign-off)          run 015 trial (sign-off)
==================================  ==========================  ==========================
setup, func, slow                   -0.752 ns                   -0.195 ns
hold, worst over modes and corners  -0.011 ns (one endpoint)    -0.013 ns (two endpoints)
slew over, slow / typical / fast    10 / 1 / 1                  0 / 0 / 0
capacitance over, slow / fast       9 / 1                       1 (301.9 fF) / 0
fanout over                         2 (sign-off's count)        0 (the timer counts 1,
                                                                ``fanout8540`` with a diode)
ECO cells                           57 hold cells, 15 buffers   33 hold cells, 25 buffers
                                                                from repair_design, 11 of
                                                                the stage's own
stage time                          33 min on 8 threads         55 min on 4 threads, 50 of
                                                                them detailed routing
==================================  ==========================  ==========================

The two hold misses left are ``u_axis_out.head_word[58]`` (scan input, -0.013 ns at fast) and PN's ``A_DIN[5]``
(-0.0003 ns). Each got an ``sg13g2_buf_1``, which added less than the 0.05 ns that the stage's table assumes for it.
The setup miss left is LB0's address bit 1 and the pending-node flags, where sizing alone does not reach.

TB1's read registers lie 9 to 133 um from their macro pins (median 28 um), TB0's 18 to 141 um and LB3's 8 to 140 um.
The 384 fF on ``u_tb1.rdata[1]`` is not a macro output: the register sits next to its pin at (1321.4, 75.6) and its
output runs to the scan input of ``u_axis_out.tb_wdata[58]`` at (849.1, 77.5), across the width of TB0. The stage
now puts a buffer halfway along that net. LB3's ``A_DOUT[13]`` drives its register 137 um away (71 fF against the
macro's 64 fF), and gets a buffer at the pin.

What failed or went unchecked
-----------------------------

- The stage took 55 minutes on 4 threads, against a target of about 40. Detailed routing ran twice over the whole
  die, because the rerouted nets broke the antenna rule on 10 nets, and each pass took 22 to 28 minutes.
- The clock drivers are split after hold is judged, so their change in latency is not in the hold estimate.
- The hold cells' delays are fixed figures from the kit's Liberty at a light load, not computed for each pin.
- The typical corner is not timed by the stage.
- Only sign-off's timing group was run on the trial (``signoff run signoff/mtf.toml --only timing``, in a clone whose
  build folder pointed at the trial). Its figures equal the stage's: setup -0.19453 ns (3 of 9,733 endpoints, LB0
  address bit 1), hold -0.012842 ns at 2 endpoints in func and shift at fast, capacitance over at one pin
  (``_25621_/X``, 301.9 fF), no slew or fanout miss at any corner, the TB0 BIST address included. Clock-pin slew at
  typical is still 300.69 ps on 39 pins, which the stage does not touch. The trial's GDS was not rebuilt.
