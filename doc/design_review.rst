Design review
=============

Each row is a fault found in the architecture before design work, shown by a concrete failing case. The fix is
part of the specification, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Plateau at 10 with the row 50, 9, 30 around the seed, threshold 2. If the seed pushes both brighter
       neighbours, the 50 node closes with the queued 30 pixel as its parent and the row comes out as 30, 9, 30
       instead of 10, 9, 10. Two 255 pixels beside the seed that touch each other only at a corner end up in one
       node in the same way.
     - serious
     - The flood climbs to one brighter neighbour at a time and the pixel stays on its stack until none is left
       (Flood, Processing a pixel).
     - Bench run ``directed`` (50, 9, 30 row at the edge and in the interior, corner pair), the model's
       comparison with the direct definition on noisy tiles, the flood unit bench in ``tests/flood/``.
   * - 2
     - Plateau at 10 where pixel p lies above a 50 and pixel p2, popped right behind p, lies above a 30,
       threshold 2. With p2 in flight when p climbs, the 30 is queued when the 50 node closes, becomes its
       parent, and both pixels come out as 30 instead of 10.
     - serious
     - A pixel behind an uncompared one is speculative and is cancelled and pushed back when the older one climbs
       (Flood, Hazard rules).
     - Bench run ``directed`` (plateau tile with 1, 2 and 3 pops between the pair), the flood unit bench.
   * - 3
     - A 64 x 64 gradient tile with one gray level of noise has about 800 climbs and 600 descents. An 8-cycle loop
       for each climb and a close that waits for pushes to land give about 23,700 cycles (28,600 with two levels
       of noise), against 21,000. The first budget of 3 cycles a pixel counted bank throughput only.
     - serious
     - The climb candidate goes from compare straight to the reads, a close is decided from the compares in flight
       in one cycle, and the label copy lets the stream overlap the next tile. The budget is derived from the
       model's counts (Cycle budget).
     - ``FIGURE tile_cycles`` of the bench run ``workload``, the model's pop, climb and close counts.
   * - 4
     - Tile at 10 with a 30 pixel at (3, 1) and a 10 x 10 block at 20 holding a 40, threshold 4. The walk meets
       root, block, 40, 30. A register reloaded only after a kept node gives the 30 pixel the level 20 instead of
       10.
     - serious
     - R takes the parent level after a kept node and otherwise the lower of R and the parent level (Walk).
     - Bench run ``directed`` (tile with two removed subtrees in a row).
   * - 5
     - The beat register of ``axis_out`` sits behind a clock gate added by synthesis with its test enable tied
       low. In shift its enable comes from scan flops and is mostly low, so the chain through it unloads a wrong
       pattern.
     - serious
     - Every gate is ``sg13g2_slgcp_1`` and a netlist step connects every test enable to ``scan_en`` (Clocks).
     - The clock-gate scan-enable check in CI (``flow/check_clock_gates.py``, with the assertions of
       ``flow/tie_scan_enable.tcl`` in synthesis), the scan shift simulation through every chain of the final
       netlist.
   * - 6
     - ``THRESHOLD`` holds 0x30 and ``ctl_rst_n`` falls about 1 ns before the core edge that copies it at tile
       start. The bits clear at different times on different reset branches, so the core can take 0x10 or go
       metastable.
     - serious
     - Registers that the other domain reads take their own domain's reset synchronously, on a clock edge
       (Resets).
     - The reset-domain structure check of the final netlist (``flow/check_reset_domains.py``), bench run
       ``resets``.
   * - 7
     - Read as high in the cycle that starts at the SoC's 50 MHz edge, ``ctl_clken`` makes ``ctl_clk`` rise 10 ns
       late. An AXI4-Lite input with its 9 ns budget then has 1 ns inside the block while timing reports 11 ns.
     - serious if misread
     - ``ctl_clken`` is high in the core cycle that ends at each rising edge of the 50 MHz clock (Clocks, and the
       Interface chapter).
     - The ``ctl_clk`` phase assertion in every bench run.
   * - 8
     - The node record as first listed held label 12, level 8, parent level 8, kept 1, area 13 and box 24 bits,
       which is 66 bits in a 64-bit node bank.
     - minor
     - The record holds label, level, parent level and kept bit (29 bits). Area and box stay in the pending-node
       registers and PN (Memories, Node banks).
     - Node record layout in the specification, bench run ``directed`` (tile of 4,096 nodes).
   * - 9
     - The lower macro row of the corner quarter (LB, 40 um, LB, 40 um, PN) is 1,698 um in a quarter of about
       1,700 um, which leaves no core margin. The 3.4 x 2.1 mm rectangle also gave 54.6% over the core instead of
       52%.
     - minor
     - The width follows the widest row and the core margins, and utilization is counted over the core of the L
       (Floorplan, Outline).
     - The floorplan check in CI (utilization over the L, macro positions).
   * - 10
     - The slowest clock-to-output at the slow corner is 7.58 ns for the 1024-word macros and 5.57 ns for the
       two-port macro. After uncertainty and derate about 1.74 ns remain for setup, skew and wire, not 2 ns.
     - minor
     - Figures corrected, and every macro output goes straight into a register at its pins (Timing, SRAM read
       paths).
     - Placed timing of every macro output register.
   * - 11
     - A write to ``THRESHOLD`` is held in ``ctl_regs`` when ``ctl_rst_n`` falls just before an edge of
       ``ctl_clk``. The asynchronous clear of the held write reaches the write enable of ``THRESHOLD`` inside the
       setup window of that edge, while ``THRESHOLD`` itself is cleared only two edges later by the second
       synchronizer. ``THRESHOLD`` can take part of the write or go metastable, and the core copies it.
     - serious
     - One synchronizer without a clear for each domain, and every register of the domain takes its output, so no
       register changes between the edges of its clock (Resets).
     - The reset-domain structure check of the netlist (``flow/check_reset_domains.py``), bench run ``resets``.
   * - 12
     - ``THRESHOLD`` is written while a tile loads, and the response comes after the tile's beat 0 was accepted.
       The core copied ``THRESHOLD`` only when init began, up to a full tile period later, so the tile took the
       new value, or the value 0 after a control reset in that time, depending on how far the tile before it had
       got.
     - serious
     - The threshold is copied with beat 0, kept with the tile buffer and used until the tile's last node closes.
       Beat 0 waits while the control domain is in reset (Interface, Threshold of a tile).
     - Bench runs ``threshold`` (tile loaded before a write or a control reset, first beat against the write response, resets racing a write) and ``resets``.
   * - 13
     - ``CTRL.BIST_START`` reaches the core in the same cycle as beat 0 of a tile. A start taken then would let the
       BIST overwrite the buffer that is loading.
     - minor
     - None needed in the RTL, which already starts the BIST only with no tile in the block and no beat accepted in
       that cycle. The rule now counts a partial tile from beat 0 and closes the input from the next cycle (Test,
       Memory BIST).
     - Bench run ``bist``.
   * - 14
     - ``rst_n`` is pulsed alone after 200 beats of a tile, and the source, which is not reset, goes on with beat
       200. The block counted 512 beats a tile whatever ``tlast`` said, so every later tile was shifted by 200
       beats and came out wrong, with only ``FRAMING`` to show it.
     - serious
     - A ``tlast`` before beat 511 discards the partial tile without output and sets ``FRAMING``, and the next beat
       is beat 0 (Interface, Input stream).
     - Bench runs ``framing`` (core reset after 200 beats with a source that is not reset, ``tlast`` on other beats) and ``registers``.
   * - 15
     - A frame with a background of 50 and one pixel of 200 at (0, 100), threshold 10. With the border repeated out
       to the tile edge, the tile holds a row of nine pixels of 200 that touches its edge and is kept, while the
       filter of the frame removes the pixel.
     - serious
     - Pixels outside the frame are sent as 0, and the frame's own border keeps no node (Function, Tile edge and
       overlap).
     - The model check (``make model-check``), which compares tiled frames, this one among them, with the filter
       of the whole frame.
   * - 16
     - A tile with one kept 10 x 10 square on a flat background has two nodes, so ``restore_walk`` reads NB twice
       and is done, while the label copy reads LB for 576 cycles. If the walk enable ended with the walk's own
       work, the label banks' gate would close after about six cycles of the copy, a read would leave its
       read-valid flag stuck, and the rows of the square would be copied with the background's label.
     - serious if the walk enable were so timed
     - None needed in the RTL: the walk phase, and its enable, end only when both the walk and the copy have
       finished. The rule that every access and read capture falls in a cycle with the gate enabled is stated in
       Clocks and checked by an assertion at every edge.
     - The assertion in every bench run (``directed`` has tiles with one and two nodes). It was seen to fire with
       the walk term left out of the label banks' enable.
   * - 17
     - The proposal said that a pending read capture holds the gate open, while the enables listed held only unit
       enables.
     - minor
     - The read-valid flag is not part of the enable. Each unit enable stays high for the first cycle after its
       phase, which covers the capture of the last read (Clocks).
     - The assertion in every bench run.
   * - 18
     - A run that starts from random state sees a read-valid flag at 1 with every enable at 0 before the core
       reset has been seen, and an assertion on every edge would stop it with no fault in the hardware.
     - minor
     - The assertion is armed from the second edge after the core reset is first seen low, stays armed through
       later resets, and is off in ``test_mode``.
     - Bench run ``resets`` (random start values, resets at their minimum lengths).
   * - 19
     - The label crossbar's copy pipeline and the new per-bank phase selects run on the ungated clock beside the
       label banks, away from the root, and exchange data with gated subtrees.
     - minor
     - They are listed as the ungated sinks in Clocks, hang from the mux output at the root, and their
       subtree is balanced like the gated ones. The always-running cells are counted by the clock report.
     - The clock-tree run record and ``make own-clock-tree``.
   * - 20
     - Synthesis merges four equal registers into one, which would bring back the single ``init_active`` driver
       and its fanout tree.
     - minor
     - Each per-bank copy is a separate ``always_ff`` with a ``keep`` attribute.
     - The synthesized netlist holds four flops of each select (flow check of the synthesized netlist).
   * - 21
     - Release 1.0 software writes ``THRESHOLD`` as a full word, for example 0x00000028. A box-limit field placed
       above bit 15 with a reset value of 8 is set to 0 by that write, and a 3 x 3 speck of area 9 is then kept
       where release 1.0 removes it. The register's reset value would no longer be 0 either. A field across bytes
       1 and 2 is written only in part by strobes 0011.
     - serious
     - A 3-bit field in bits 15:13, in the byte of the threshold's upper bits, holding the limit modulo 8. Code 0
       stands for 8 and is the reset value (Interface, Registers).
     - Bench run ``box_limit`` (full-word write of 0x00000028 compared with the model at limit 8, limits 1 and 7,
       strobes 0011 and byte 1 alone, limit changed between tiles, read back after every write).
   * - 22
     - The ECO loop of release 1.0 (``flow/eco.tcl``, run from the flow's pre-fill hook) times ``5_2_route.odb``
       from its results folder, not the database of its session. On release 1.0's variant, round 0 would time the
       database from before 1.0's own ECO (-0.295 ns, skew 0.930 ns), and on a new variant the file is missing.
       The final database is also full of filler, which the loop never removes.
     - serious
     - The ECO stage removes the filler from release 1.0's final database, makes its edits and writes
       ``5_2_route.odb`` with 1.0's constraints in a variant of its own. The flow's fill and final steps then run
       there with the loop unchanged.
     - Run record Run 025: box-limit ECO of release 1.1 (round 0's figures).
   * - 23
     - The ``[frozen]`` keep list cannot hold as first planned. Synthesis sweeps dead constant compares, the ECO
       loop resizes and legalizes start cells, and it rebalances clock leaves above 0.57 ns of skew, where release
       1.0 ends at 0.567 ns.
     - serious
     - The list keeps ports, pins, pin order and outline. Placement and clock tree are kept only with an
       ``except`` entry, with its reason, for each swept, resized or re-clocked cell, and are otherwise reported
       as figures. ``cells_removed`` is given.
     - The ``frozen`` check of the ``mtf_eco`` sign-off.
   * - 24
     - The pending row of the mutant bar has the key ``mtf:mutants:all``, which does not cover a configuration
       named ``mtf_eco``. With the bar still open, ``mtf_eco`` would fail instead of standing open.
     - minor
     - A row of its own, ``mtf_eco:mutants:all``, with the figure and survivors of its own run.
     - The ``mutants`` check of ``mtf_eco``.
   * - 25
     - The planted fault (a stuck bit of the label banks) patches ``rtl/``, but the bench of release 1.1 reads the
       patched copies under ``build/eco/``. Run ``bist`` still passes there, and the ``faults`` check fails.
     - minor
     - The fault entry of ``mtf_eco`` remakes the copies (``make eco-sources``) after the fault is planted.
     - The ``faults`` check of ``mtf_eco``.
   * - 26
     - The project's own checks default to release 1.0's folders and extraction. The power windows and the drop
       would overwrite 1.0's figures, and the clock report would time the new clock nets without their
       parasitics.
     - minor
     - The ECO's make target passes its own output folder, power file and extraction to each own check.
     - The ECO's make target.
   * - 27
     - Spare flops with tied pins fail four own checks. The gated-flop check stops on a clock from constant 0, the
       reset-domain check reports the flop, and the scan shift and floorplan checks find scan flops on no chain.
     - serious
     - The own checks take cells named ``spare_*`` as a class. A spare flop must have CLK, D, SCD and SCE on a
       low tie and RESET_B on a high tie, every spare input must reach a tie cell, and each figure is given with
       and without the spares. On releases 1.0 and 1.1 every check gives its former figures.
     - ``make spare-check-trials`` (an open input, a flop clocked from a high tie and a flop on a chain each fail
       their check), and the own checks of run 027.
   * - 28
     - Release 1.0's timing loop cannot end cleanly on release 1.1's database. ``flow/eco.tcl`` counts the antenna
       diode on ``clknet_1_1_0_clk_out_regs`` as a ninth load, splits the driver again and stops on the name of
       release 1.0's own split. With the diode taken off, round 0 meets everything, routes nothing and stops with
       DRT-0002, and a forced round adds hold cells on release 1.1's paths.
     - serious
     - Release 1.2's fill step runs a check of its own in place of the loop. It times the database in sign-off's
       view with the loop's extraction and timing scripts and stops on any miss without repairing. The loop
       script and the diode stay as they are.
     - Run 027 (the check's figures, and the check stopping on a bad input).
   * - 29
     - Filler left in place blocks every later placement. An antenna repair or a legalization with every other cell
       fixed finds no free site, and the fill step fails.
     - serious
     - The stage removes the filler on the whole die first, and the flow's fill step fills once. The two DEFs show
       that only filler was removed.
     - Run 027 (DEF comparison).
   * - 30
     - Groups without diodes leave a metal-only change no antenna repair. A new net to a spare input can break the
       antenna rule, as rerouted nets did in runs 015 and 025, and the only repair adds a diode cell, which a
       change on the metal layers alone cannot do.
     - serious
     - Two antenna diodes with their pin open in every group. The metal-only procedure wires the nearest spare
       diode to a violating input.
     - Run 027 (diodes by group), Integration notes (metal-only changes).
   * - 31
     - Routing the tie nets with the detailed router moves other wires of release 1.1. Run 025 routed 323 nets in
       its stage and the ``frozen`` check counted 859 nets rerouted, because each detailed route passes over the
       whole die and moves neighbours and clock trunks.
     - serious
     - Only the tie nets are routed, in a session read from the DEF in which every other net is held as special
       wiring, and their wires are copied into the database. ``nets_rerouted`` of the ``frozen`` check must equal
       the number of tie nets.
     - The ``frozen`` check of ``mtf_spare`` (run 027).
   * - 32
     - Release 1.2's stage and release 1.1's sign-off both take most of an hour, and one after the other they push
       the release chain past its window.
     - minor
     - Release 1.2's stage runs beside release 1.1's sign-off and own checks.
     - The release chain (``flow/releases.sh``).
   * - 33
     - Spare cells add area, so the floorplan's utilization figure would change without saying why.
     - minor
     - About 1.5% of release 1.1's placed logic cells, and the floorplan check gives utilization with and without
       the spares.
     - Run 027 (floorplan check).
   * - 34
     - A metal-only change needs the layers that it may use. Unstated, a change could route on Metal1, which carries
       cells and followpins, or through the Metal5 grid straps.
     - minor
     - Signals use Metal2 to Metal5 and their vias. Metal1 and the Metal5 grid straps are keep-outs.
     - Integration notes (metal-only changes).
   * - 35
     - An input-held event set by the level of ``IN_FULL`` cannot be cleared. ``in_full`` is both tile buffers
       held, so with a source one tile ahead it is 1 for most of every tile and for as long as the output is held.
       A set at every edge beats the clearing write, ``irq`` never falls and the handler is entered again at once.
     - serious
     - ``IN_HELD`` is set at the edge at which ``in_full`` rises, from a sample of ``in_full`` at the edge before.
     - Bench run ``registers`` (a clear during a 2,000-cycle hold sticks), fault ``level_set`` of
       ``make metal-faults``.
   * - 36
     - The patched synthesis is not a cone of release 1.2. Four ``IRQ_ENABLE`` bits under one write enable may get
       a clock gate, which no spare can build, and ABC maps every cell again, so a cell-by-cell difference is no
       patch.
     - serious
     - The patch is the cones of the new and changed registers with their nets matched to release 1.2's by value,
       and ``IRQ_ENABLE`` bit 3 is a hold register on the control registers' own gate. In run 029 the
       resynthesis kept the four bits as flops with a select and no new gate.
     - ``equiv`` of ``mtf_metal`` against the resynthesized patched RTL (run 029).
   * - 37
     - Hold on the new paths needs delay that the spares barely have. Release 1.1 needed hold cells on three
       AXI4-Lite data inputs, release 1.2 holds +0.017 ns at the fast corner, and the groups hold no delay cell.
     - serious
     - New paths tap port-fed and core-fed terms after release 1.2's delay cells, and the stage estimates the
       fast-corner hold of each before it takes a spare.
     - The estimate before assignment, the stage's timing ahead of the final steps, and sign-off's ``slack`` at the
       fast corner in both modes (run 029).
   * - 38
     - A stitch into the nearest chain can cross clock subtrees in shift mode: a bare wire from a ``ctl_clk`` leaf
       to a register of another gate misses hold at the fast corner.
     - serious
     - Each new flop is stitched just ahead of a ``ctl_regs`` register on its own leaf.
     - The scan shift simulation of the final netlist and sign-off's shift-mode hold at the fast corner (run 029).
   * - 39
     - Every new Via1 lands on a Metal1 pad, so a shape-by-shape comparison of the masks would list Metal1 for pads
       inside cell pins.
     - minor
     - The mask script compares merged regions and lists a Metal1 change only as a via pad on a pin.
     - ``make metal-masks`` and ``make metal-masks-bad-input``.
   * - 40
     - A new ``ID`` for release 1.4 fails the locked bench, which checks ``ID`` = 0x4D544614 in its register run.
     - serious
     - Release 1.4 keeps release 1.3's function and ``ID``; the integration notes say that ``ID`` does not tell the
       two apart.
     - Sign-off ``bench`` (16 of 16) and ``gatesim`` (24 of 24) of ``mtf_power`` on run 033.
   * - 41
     - ``frozen`` of release 1.4 had no start in its own build: release 1.3's final database is not made by
       release 1.4's target.
     - serious
     - The start is release 1.0's flow up to pin placement (``make power-start``), which releases 1.1 to 1.3 kept.
     - ``make power-start-agreement``: the start passes ports, pins, pin order and outline against run 029's final
       database with 0 changes each; sign-off ``frozen`` of ``mtf_power`` on run 033 (4 of 4).
   * - 42
     - A unit or macro gate moved off the root to shorten its trunk leaves that trunk ahead of the gate, where it
       runs at idle (run 013: 354 ungated ``buf_16``, 4.08 mW).
     - serious
     - Every gate stays at the root, and the power comes from smaller buffers below the gates.
     - Always-running clock cells at the tree step (82 cells, 0.388 mW against 85 and 0.522 mW, run 032) and the
       idle power window of run 033: 1.49 mW, 8.0% of full load, the ungated subtree 0.39 mW of it.
   * - 43
     - A lower insertion delay at the port registers moves the block's arrival at its reference register, which the
       SoC's tree has matched: the inputs lose that much of their budget and the outputs change that much earlier.
     - serious
     - The arrival at the port registers stays within 0.1 ns of release 1.3's at both corners; a lower insertion
       inside is made up by delay at the root, ahead of the gates.
     - Mean register arrival at the tree step, 3.220 / 1.450 ns against 3.226 / 1.506 ns at slow / fast (run 032);
       the reference register's arrivals in sign-off's views of run 033, ``clk`` 3.304 / 1.389 ns against run
       025's 3.236 / 1.402 ns.
   * - 44
     - Leaf clusters larger than eight sinks, to save leaf buffers, break the fanout limit of 8, which sign-off's
       ``electrical`` check holds on clock nets too.
     - serious
     - The builder keeps clusters of 8; the leaf buffer's size, not its sink count, is what changes.
     - Sign-off ``electrical`` of ``mtf_power`` on run 033 (19 of 19).

Rows 11 to 15 come from a second review, made after the first RTL, and each changed the specification. Rows 16 to
20 come from a review of the macro clock gates, made before that RTL change with only the requirements, the
specification and the proposal. Rows 21 to 26 come from a review of release 1.1, the programmable box limit made as
an ECO on release 1.0's routed database, with only the requirements, the specification, the interface and the
change. Rows 27 to 34 come from a review of the plan of release 1.2, spare cells added by ECO to release 1.1's final
database. Rows 35 to 39 come from a review of the plan of release 1.3, the input-held interrupt made on the metal
layers alone. Rows 40 to 44 come from a review of the plan of release 1.4, release 1.3's function laid out again
for less power.

Two open points were left to the specification. The outcome of a BIST start while a tile is in flight is settled in
Test, Memory BIST (the start is dropped unless the block is idle, covered by bench run ``bist``). The rule that the
two ports of HQ never write one address in the same cycle is settled in Flood, Hazard rules (HQ collision), where
port A only reads and port B only writes.
