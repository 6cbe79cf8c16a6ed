Run 027: spare cells of release 1.2
===================================

Run 027 makes release 1.2, groups of spare cells for metal-only changes (specification, Release 1.2), as an ECO on
release 1.1's final database. That database is run 026's, which equals run 025's (run record Run 026). The run
used a clean clone of commit 30dbea0 whose ``build/`` linked run 026's results of the variants ``base`` and
``eco``, and ran ``make eco-sources``, ``make spare-stage`` at 10 threads, then the sign-off of
``signoff/mtf_spare.toml`` with ``--record -j 10`` beside ``make spare-own-checks-db`` at 4 threads, then the
clock-tree figures, the views, the group table and the picture. It ran beside run 026's phase 3, which asked for
14 threads of its own.

.. image:: 027-spare-cells.png

Stage
-----

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Time
     - Result
   * - place (``spare/place.py``)
     - 0.9 min
     - 622,865 filler cells removed; 26 groups of 20 cells placed, 0 of 34,773 cells of release 1.1 moved
   * - route (``spare/route.py``)
     - 12.0 min
     - 35,221 nets held as special wiring (630,421 shapes), 130 tie nets routed, 0 violations after 8 passes
   * - check (``spare/check.py``)
     - 0.9 min
     - every item passed
   * - fill step with the pre-fill check
     - 1.4 min
     - every figure met, nothing repaired
   * - fill, final report, GDS, DEF comparison
     - 3.8 min
     - only filler missing or changed
   * - total, release 1.1's database to GDS
     - 18.9 min
     -

The router's passes went from 205 violations to 77, 74, 11, 12, 6, 6 and 0. In the first development runs the
spares stood under Metal2 wires of release 1.1 that left their pins no access, and the router ended with 30 shorts
that it could not clear. Placement now passes over a site where a held Metal2 wire comes within spacing of a spare
pin (from 56 sites for the high tie to 2,188 for NOR2), and the route ends clean.

The stage check on the routed database::

    PASS check_placement
    PASS 130 tie nets, every one routed
    PASS every tie net's wire joins all its pins
    PASS tie nets by loads: 26 with 2, 26 with 6, 78 with 8
    PASS check_antennas: 0 nets over the antenna rule
    PASS 0 nets named as a cell
    PASS 34773 cells of release 1.1 that are not filler: 0 missing, moved, turned or of another master
    PASS 35223 nets of release 1.1 compared shape by shape: 0 differ
    PASS 130 nets new, all tie nets of the spare cells

The pre-fill check in sign-off's view::

    spare check: mode   corner setup (ns)  hold (ns)   slew  capacitance  fanout
    spare check: func   slow       0.011      0.109      0            0       0
    spare check: func   fast       3.408      0.017      0            0       0
    spare check: shift  slow      21.930      0.109      0            0       0
    spare check: shift  fast      26.531      0.017      0            0       0
    spare check: clock insertion  3.405 ns, limit 4.00 ns, PASS
    spare check: clock skew       0.561 ns, limit 0.60 ns, PASS
    spare check: clock spread     0.138 ns, limit 0.20 ns, PASS

Release 1.1 reads hold +0.019 ns at the fast corner in the same check. The 2 ps lost is at
``u_lb2`` ``A_DIN[11]``, where tie wires of the clock-root group couple about 0.5 fF into two of release 1.1's
delay-cell nets of the ``u_lb2`` clock and make the capture clock 2.8 ps later.

The DEF comparison::

    compare_def: 1.1 components missing in 1.2: 114 sg13g2_fill_1, 14487 sg13g2_fill_2
    compare_def: 1.1 components of the same name with another master or place: 143, 0 of them not filler
    compare_def: PASS, the only 1.1 cells missing or changed are filler cells

The final DEF equals, apart from its date and version lines, that of the stage's development run on run 025's
database at 4 threads. After the run, the place and route scripts were given one shared Tcl helper (commit 320880f),
and ``make spare-stage`` was run again at that commit on the same database: it passed, and its final DEF is again
the same.

Spare cells
-----------

Every group has 2 inverters, 2 NAND2, 2 NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a BUF_4, 2 scan flops, 2
antenna diodes, 4 low ties and a high tie. In all, 52 ``sg13g2_inv_1``, 52 ``sg13g2_nand2_1``, 52
``sg13g2_nor2_1``, 26 ``sg13g2_a21oi_1``, 26 ``sg13g2_o21ai_1``, 26 ``sg13g2_mux2_1``, 26 ``sg13g2_xor2_1``, 26
``sg13g2_buf_4``, 52 ``sg13g2_sdfrbpq_1``, 52 ``sg13g2_antennanp``, 104 ``sg13g2_tielo`` and 26 ``sg13g2_tiehi``,
520 cells, 1.50% of release 1.1's 34,760 placed logic cells. The group table (``spare/groups.txt``, ``make
spare-groups``) gives each group's point and the unit it was placed for. The table that ``make spare-groups`` wrote on this run's
database equals the committed one. The largest distance from a logic cell to its nearest group is 518.2 um
(647.4 um along x and y), at (686.2, 1177.5) in the bus channel of the short leg, the mean 100.8 um, and 95% of
the cells lie within 206.8 um. In the picture the spare cells are red and their tie cells blue, with the macros
grey.

Sign-off
--------

``signoff run signoff/mtf_spare.toml --record -j 10`` took 39 minutes, beside run 026's release 1.1 sign-off::

    SIGNOFF OPEN mtf_spare (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

The one open check is the mutant bar, 25 of 30 against 26, with release 1.1's survivors 10, 12, 13, 14 and 24 and
the row ``mtf_spare:mutants:all`` in ``signoff/pending``. The bench, RTL and draw are release 1.1's patched copies.
``equiv`` proves the final netlist against release 1.1's resynthesized patched RTL, and DRC, LVS, antenna and
routing pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 027
     - Release 1.1 (run 026)
   * - ``frozen``: cells added, removed, resized, moved
     - 468, 0, 0, 0
     - 195, 58, 0, 0 against release 1.0
   * - ``frozen``: nets rerouted
     - 130, the tie nets
     - 859 against release 1.0
   * - setup, func, slow
     - +0.011 ns
     - +0.011 ns
   * - hold, fast / slow
     - +0.017 / +0.109 ns
     - +0.019 / +0.110 ns
   * - placed cells
     - 35,280
     - 34,760
   * - power of the workload (sign-off ``power``)
     - 31.950 mW
     - 31.947 mW
   * - static drop (sign-off ``ir``)
     - 2.435 mV
     - 2.442 mV

``frozen`` keeps ports, pins, pin order, outline, placement, clock tree and logic with ``except = ["spare*"]``, and
every item reports 0 changes. Its cell count leaves out the 52 antenna diodes, which carry no logic, so 468 of the
520 spare and tie cells count as added. ``nets_rerouted`` equals the 130 tie nets, so no wire of release 1.1 was
moved.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 027
     - Release 1.1 (run 026)
   * - scan shift
     - 8 chains, 3,992 flops, 0 wrong bits; 52 spare flops off the chains
     - 8 chains, 3,992 flops, 0 wrong bits
   * - flops behind clock gates
     - 97.7% of the design's 3,992; 96.5% of 4,044 with the spares
     - 97.7%
   * - reset domains
     - pass, 52 spare flops tied off
     - pass
   * - floorplan utilization
     - 52.05% (53.86% with the resizer's buffers); 52.18% (54.00%) with the spares' 7,264.9 um2
     - 52.05% (53.86%)
   * - spare ties
     - pass
     -
   * - clock tree, slow
     - insertion 3.405, skew 0.561, spread 0.138 ns
     - insertion 3.404, skew 0.562, spread 0.140 ns
   * - power windows
     - idle 7.9%, half rate 55.0% (22.90 of 41.61 mW)
     - idle 7.9%, half rate 55.0%
   * - drop at 1.25 x full load
     - VDD 5.475 mV, VSS 5.164 mV
     - VDD 5.487 mV, VSS 5.162 mV
   * - leakage of the spares, typical corner
     - 0.0799 uW of 15.6228 uW (0.51%), 0.86% of the standard cells
     -

Views
-----

``make spare-views`` wrote release 1.2's views to ``build/spare-views/`` and checked them against sign-off's
extraction of ``mtf_spare``: all 74 checks pass (LEF, drop-in, Liberty, SDC and SPEF), in about 5 minutes.

Not done
--------

- Release 1.2 did not run inside the release chain. The chain of run 026 was started before release 1.2 was added
  to it, and ``make signoff`` with release 1.2 has not run in one piece from an empty build.
- The metal-only change procedure of the integration notes has not been run on a change. Only its routing method
  routed the tie nets here.
