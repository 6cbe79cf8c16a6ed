ECO stage on the routed database
================================

Run 010 left electrical misses that sign-off reads on the final database with extracted parasitics:
slew over at 75 pins (worst 4.144 ns against 2.507 ns at the slow corner), capacitance over at 59 (worst
``hold7444/X`` at 526 fF against 300 fF), one clock buffer with a fanout of 16 against 8, and BIST address
slew at two SRAM pins. The flow's repair sized its buffers on placement and global-route estimates.
``flow/eco.tcl`` repairs the routed database again with extracted parasitics. ORFS sources it as
``PRE_FILLCELL_TCL``, in the fill step, which loads ``5_2_route.odb`` with ``5_1_grt.sdc``, so the filler,
the final step and sign-off all read the repaired database.

Stage
-----

The stage runs these steps, with the route step's own settings where they apply:

1. Extraction of ``5_2_route.odb`` with the platform's rules (``RCX_RULES``), in an OpenROAD session of its
   own, and ``read_spef`` of the result for both corners (``slow`` and ``fast``).
2. ``report_check_types -max_slew -max_capacitance -max_fanout -violators`` with the flow's limits, into
   ``reports/.../5_3_eco_before.rpt``.
3. ``global_route -start_incremental``, then ``repair_design``. Nets that repair changes are estimated from
   placement, and every other net keeps its extracted parasitics.
4. ``repair_timing -setup`` on every failing endpoint, if setup slack is negative, with sizing and pin
   swaps only and no margin.
5. Clock drivers over the fanout limit get copies on their own input nets, and the sinks are shared out
   along the wider side of their spread. ``repair_design`` leaves clock nets alone.
6. ``detailed_placement`` with every unchanged cell set ``LOCKED`` (``PLACED`` again after), so only new and
   resized cells move, then ``check_placement`` and ``global_connect``.
7. ``odb::dbWire_destroy`` on every net whose pins, their cells' masters, locations or orientations changed,
   ``global_route -end_incremental``, and ``detailed_route`` with the arguments of the route step, followed
   by its antenna loop.
8. The stage stops with an error if the router leaves violations, an unrouted net or an antenna violation.
9. ``objects/.../eco/5_3_eco.odb`` is written, extracted again in its own session, and reported into
   ``5_3_eco_after.rpt``. A summary gives counts, worst values, slack and the minutes of each part.

If nothing changed, the stage ends after step 7's count and routes nothing.

Tool traps
----------

Each of these was met on the ORFS example ``gcd`` (ihp-sg13g2, corners slow and fast, 4 threads), which
served as the test database.

- ``extract_parasitics`` rewrites the routed wires in the database. After it, the DEF of ``gcd`` had 56
  ``RECT`` patches instead of 626, and 1,654 wire segments instead of 7,966. The fill step writes the
  database after the hook, so every extraction runs in a separate session on a written database.
- With ``global_route -start_incremental`` on a routed database, ``repair_timing``'s buffer and unbuffer moves
  stop with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_351_/Y' and net '_065_'``.
  ``-sequence sizeup,swap`` passes. Without ``-start_incremental``, the pin swap crashes in
  ``GlobalRouter::addDirtyNet`` (signal 11). ``repair_design`` passed with incremental routing on, at 450
  buffers in 124 nets.
- Editing the database by odb ahead of ``repair_design`` stopped it with ``EST-0104 inconsistent parasitics
  state``. The clock split therefore runs after both repairs.
- ``sta::max_fanout_violation_count`` crashes (signal 11 in ``CheckFanouts::check``) unless
  ``report_check_types`` has run first in the session.
- ``repair_design`` with an unreachable slew limit (0.12 ns on ``gcd``) stayed in its first iteration for
  17 minutes and then crashed.

Test on ``gcd``
---------------

Variant ``t4`` ran the stage with the slew limit set to 0.3 ns and the fanout limit to 6 ahead of it, so
that it had work to do, with one clock buffer at a fanout of 8::

    eco: clkbuf_0_clk/X drove 8 clock sinks, now shared by 2 drivers
    eco: 93 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

==========================  ==============  ==============
figure (run 012, ``t4``)    before          after
==========================  ==============  ==============
slew violations             44              0
slew at the worst pin       0.605 ns        0.286 ns
fanout violations           18              0
capacitance violations      0               0
setup slack                 -0.531 ns       -0.438 ns
hold slack                  0.209 ns        0.208 ns
inserted and resized cells  --              21 buffers, 1 clock copy, 12 resized, 20 pin swaps
detailed route              --              3.6 min, 0 violations, 0 antenna violations
==========================  ==============  ==============

Extraction, repair and global routing each took under a minute. The written ``5_3_fillcell.odb`` kept the
router's patches (699 ``RECT`` patches in its DEF). Variant ``t3`` ran the stage unchanged, where only setup
was short. Sizing and pin swaps estimated -0.356 ns, and the extracted result was -0.529 ns against -0.531
ns before.

The error path was seen to work once. Variant ``t2`` limited the router to its first passes
(``DETAILED_ROUTE_END_ITERATION=1``), and the step stopped with
``eco: 54 routing violations left, see 5_3_eco_drc.rpt`` and no new ``5_3_fillcell.odb``.

Not run
-------

The trial on the design itself was not run. The base run of this build was stopped in detailed routing
before it wrote ``5_2_route.odb``, so no routed database of the design was at hand. The stage's time at
40,000 cells, the BIST pins, ``hold7444`` and the clock buffer with a fanout of 16 are therefore
unchecked. The route step's first passes took about 25 minutes on 8 threads there, and an ECO reruns them.
The stage extracts at the nominal corner of the rules only. How far sign-off's slow and fast parasitics lie
from it was not measured, so a pin just under its limit here can still fail there.
