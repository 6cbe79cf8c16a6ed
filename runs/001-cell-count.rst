Cell count against the number of lanes
======================================

The block was synthesized at ``LANES`` of 4, 3 and 2 from the RTL of commit 13216a3, with the
flow's own settings (``flow/config.mk``, ``flow/synth.tcl``, ABC's default script, typical
Liberty) and nothing else changed. Each count is taken from Yosys's ``synth_stat.txt`` of that run.
Buffers are every ``sg13g2_buf_*`` cell, most of them from ABC's mapping. The flops are the
netlist's plain ``sg13g2_dfrbpq_1`` cells, before the flow swaps them for scan flops.

Results
-------

=====  ===========  ======  =======  ====  ===========  =====  ===========  ==================
LANES  cells (all)  macros  buffers  ties  logic cells  flops  clock gates  std-cell area um2
=====  ===========  ======  =======  ====  ===========  =====  ===========  ==================
4      34,105       13      9,667    2     24,423       4,064  105          503,477
3      33,319       13      9,249    2     24,055       4,066  106          499,632
2      33,158       13      9,235    2     23,908       4,060  106          497,519
=====  ===========  ======  =======  ====  ===========  =====  ===========  ==================

Logic cells are all cells less macros, buffers and ties. At 4 lanes the report reads::

    34105 2.76E+06 cells
     4064 1.99E+05   sg13g2_dfrbpq_1
      105 3.24E+03   sg13g2_slgcp_1
    Chip area for module '\mtf': 2759796.214500

Findings
--------

The lane count hardly moves the size. Going from 4 to 2 lanes saves 515 logic cells (2%) and
6,000 um2 of standard cells, so the number of lanes can be chosen for throughput alone.

At 24,400 logic cells the block is under the planned 30,000 and far under the limit of
60,000. ABC's mapping adds another 9,700 buffers.
The standard cells take 0.50 mm2 at synthesis. Scan flops add about 59,000 um2
(4,064 flops at 14.5 um2 each). If the clock tree and repair add the 15 to 20% usual on this
kit, the placed cell area comes near 0.6 mm2 against the 0.55 mm2 that sized the outline. This is
an estimate, not a placed figure.

Of the 4,064 flops, 3,968 (97.6%) sit behind a clock gate. The ungated ones are the tile
sequencer (74), the read flags of the SRAM wrappers (14), four in the label crossbar and the
four core reset synchronizer stages. The 105 gates are the eight unit gates and 97 that
synthesis inferred for register enables, each with its test enable on ``scan_en``
(``flow/check_clock_gates.py`` passed on all three netlists).

Decision
--------

``LANES`` stays at 4. Counted over all cells, 2 lanes comes nearest to 30,000 (33,158), but the
three counts lie within 3% of each other, while the tile time does not. With 2 or 3 lanes the
neighbour reads take two cycles, and the workload's worst tile took about 21,600 cycles in the
flood unit bench (``tests/flood/check_flood.py --lanes 3 2``), over the 21,000 of the
specification. With 4 lanes the bench's workload run measures 17,359.

Not checked
-----------

Timing of the three variants was not compared: a synthesized netlist without placement
and repair has unbuffered nets of up to 1,208 loads, which makes its slack meaningless. ABC's
area script was tried once at 4 lanes on an earlier commit (cb6d3e3) and gave 28,837 logic
cells against 24,803 with the default script, at the same area, and it was not timed either.
