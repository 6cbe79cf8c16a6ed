Integration
===========

The block is hardened flat and handed to chip integration as an L-shaped hard macro that wraps around the control
processor cluster. Its function, ports and registers are given in the specification and in the Interface chapter.
Release 1.0 is made from run 024, the closing run (run record Run 024: closing run). Release 1.1 makes the box
limit of the removal rule programmable, as a functional ECO on release 1.0's final database, and its layout is run
025 (run record Run 025: box-limit ECO of release 1.1). Release 1.2 adds groups of spare cells to release 1.1's
final database, so that a later fix can be made on the metal layers alone. Its layout is run 027, which is in
progress. These notes describe release 1.1 with the figures of run 025, unless another run is named, and release
1.2 under Spare cells and Metal-only changes. Each section says where release 1.0 differs, and the figures of run
024 that differ are listed under Release 1.0.

Releases
--------

Release 1.1 keeps the outline, the ports, the pins and their order, the supply taps and the constraints of release
1.0. Sign-off's frozen check of run 025 compares its database with release 1.0's and finds no change to ports,
pins, pin order or outline. By the same check, release 1.1 adds 195 cells, removes 58, and moves or resizes none of
release 1.0's. The SoC sees one new register field and two longer scan chains.

Release 1.2 keeps the function, the RTL, the constraints and every cell and wire of release 1.1, and adds 520
spare and tie cells in rows that held filler (Spare cells). The frozen check of its sign-off
(``signoff/mtf_spare.toml``) starts from release 1.1's final database and keeps ports, pins, pin order, outline,
placement, clock tree and logic, with only cells named ``spare_*`` allowed to be new. Release 1.2's layout and
sign-off are run 027's.

Release 1.3 keeps every cell of release 1.2 where it is, filler included, and rewires 23 spare cells on Metal2 to
Metal5 to add ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3 and the metal revision in ``ID`` bits 7:4 (Metal-only
changes). The frozen check of its sign-off (``signoff/mtf_metal.toml``) keeps ports, pins, pin order, outline,
placement, base layers and the clock tree but for the three spare flops taken. Release 1.3's layout and sign-off
are run 029's, its views are built by ``make metal-views`` into ``build/metal-views``, and all 74 view checks
passed on run 029. Run 030 rebuilt releases 1.0 to 1.3 from an empty build, and release 1.3's database, sign-off
figures and views came out equal to run 029's.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - layout
     - run 024
     - run 025, an ECO on run 024's final database
     - run 027, spare cells added to run 026's release 1.1 database, which equals run 025's
   * - box limit of removed nodes
     - 8 pixels, fixed
     - 1 to 8 pixels, ``THRESHOLD`` bits 15:13 (Box limit)
     - as release 1.1
   * - spare cells
     - none
     - none
     - 26 groups of 20 cells (Spare cells)
   * - sign-off
     - ``SIGNOFF OPEN``, 29 checks passed, the mutant bar open
     - ``SIGNOFF OPEN``, 30 checks passed, the mutant bar open
     - ``SIGNOFF OPEN``, 30 checks passed, the mutant bar open
   * - worst setup slack, ``func``, slow corner
     - +0.013 ns
     - +0.011 ns
     - +0.011 ns
   * - worst hold slack, fast corner, ``func`` and ``shift``
     - +0.021 ns
     - +0.019 ns
     - +0.017 ns
   * - worst hold slack, slow corner, ``func`` and ``shift``
     - +0.102 ns
     - +0.110 ns
     - +0.109 ns
   * - scan flops in the eight chains
     - 3,971
     - 3,992
     - 3,992, release 1.1's chains, with no spare flop on any

Neither release 1.0 nor release 1.1 is signed off. In both, the one open check of sign-off is the mutant bar, with
25 of 30 mutants caught against the 26 required and the same five survivors, none of them in the box-limit logic.
The row of each release in ``signoff/pending`` is marked as a fault of the check, because the check's proofs of four
survivors stop undecided at fixed CPU limits. ``make own-mutant-ports`` stands in for those proofs. It finds no
output of the four changed in any bench run, and the fifth survivor changes only the latency of the output beats,
which the specification leaves free. The release run of sign-off on run 024
(``signoff run signoff/mtf.toml --release``) fails at the mutant bar. Every other check passes in both releases,
among them timing in both modes at every corner, the electrical limits, the clock tree, the power grid and its drop,
DRC and LVS. In release 1.1 the equivalence check proves the final netlist against the resynthesized patched RTL,
and the bench adds a twelfth run, ``box_limit``, which passes on the RTL and on the synthesized and final netlists.
Neither an LVS of the SoC with the block's netlist nor a chip-level route to the pins of the abstract has been
tried with any release.

Release 1.4 has release 1.3's function on a new layout with less power, as a drop-in for release 1.3: the
same outline, ports, pin shapes and pin order, the 13 macros in release 1.0's places, and a clock arrival at the
port registers within 0.1 ns of release 1.3's at both corners (specification, Release 1.4). Its ``ID`` is release
1.3's, so software cannot tell the two apart by ``ID``. Its spare groups are placed by release 1.2's stage on its
final database (``make power-spare-stage``), with two ``dlygate4sd3_1`` delay cells in each group besides release
1.2's cells, because release 1.3's change found no delay cell to take. The stage leaves every cell and wire of the
flow where it was and keeps the spare checks and the group table as release 1.2 has them. On release 1.1's
database, two delay cells a group still fit all 26 groups, and the largest distance from a logic cell to a group
stayed 518 um. Release 1.4 is run 036, and ``make power-views`` writes its views to ``build/power-views/``, where all
view checks pass. Against release 1.3's, its views change in these ways:

- The netlist, Liberty, LEF obstructions and SPEF are those of a new layout. Ports, pin shapes and the outline are
  unchanged (sign-off ``frozen``).
- The reference registers are new. ``clk`` arrives there at 3.238 ns (slow) and 1.366 ns (fast), and ``ctl_clk`` at
  3.187 and 1.337 ns, midway between early and late, against 3.236 / 1.402 and 3.251 / 1.399 ns in run 025, whose
  tree releases 1.2 and 1.3 kept.
- The ``shift`` SDC times every functional input against ``scan_clk`` at the tester's 10 ns, in place of holding it
  by case analysis, and its view check compares 228 ports in ``shift`` setup where release 1.1's compared 84. Only
  ``rst_n`` and ``ctl_rst_n`` stay held.
- The 29 spare groups hold 22 cells each, two of them ``dlygate4sd3_1``, and the largest distance from a logic cell
  to a group is 655.0 um.
- An antenna diode (``sg13g2_antennanp``) stands beside each macro input pin and each cell input that a macro output
  drives, 3,930 in all, and beside each gate that was within 10% of the antenna limit after the ECO loop. The
  netlist of the views leaves the diodes out; the SoC's LVS netlist has them.

Run 033's layout, release 1.4 before run 036, has no antenna diode at the macros' pins. Nets into and out of the
SRAMs can break the kit's antenna rule when the macros' own metal and gates are counted, which the block's sign-off
does not see: two nets of it were reported over the limit of 200, ``u_lb2.g_1024x32.u_macro/A_ADDR[7]`` at 225 on
Metal2 and the input of ``grt_hold_13321214`` at 474 on Metal4. On run 036's GDS, with the macros' layout, the own
check in that count (``make power-own-antenna-gds``) finds no gate over the limit. A chip-level antenna check that
reads the macros' GDS should find the same; releases 1.0 to 1.3 were not checked in that count.

Releases 1.0 and 1.1 contain no spare cells, so a change after tapeout needs new base layers. Release 1.1 placed
its new cells in rows that held filler in release 1.0, so its base layers differ from release 1.0's as well. Release
1.2 does the same with its spare cells, so its base layers differ from release 1.1's. A later fix on release 1.2
can use its spare cells and change the metal layers alone (Metal-only changes).

Outline
-------

The outline is a six-point polygon, the bounding rectangle less its top-right quarter, which is the notch for the
cluster. Every release has this outline. The figures are those of the frozen RTL (Floorplan, Outline in the
specification), and run 025's database, GDS and abstract have exactly this outline (Results).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - bounding rectangle
     - 3,496.32 x 2,086.56 um
   * - notch (top-right quarter)
     - 1,748.16 x 1,043.28 um, from (1748.16, 1043.28) to (3496.32, 2086.56) um
   * - floor of the notch
     - y = 1043.28 um, x from 1748.16 to 3496.32 um
   * - wall of the notch
     - x = 1748.16 um, y from 1043.28 to 2086.56 um
   * - area of the L
     - 5.4715 mm2
   * - vertices, counterclockwise from the origin (um)
     - (0, 0), (3496.32, 0), (3496.32, 1043.28), (1748.16, 1043.28), (1748.16, 2086.56), (0, 2086.56)

The abstract is the L itself. Its SIZE is the bounding rectangle, and an OVERLAP obstruction with the six vertices
above gives the outline for placement, so the cluster can be placed in the notch right up to the two inner edges.
The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid, so the abstract obstructs these six layers
over the L. Each pin is left open on its own layer together with a margin of that layer's minimum spacing (0.21 um
on Metal2 and Metal3, 1.64 um on TopMetal1). The notch holds no obstruction, pin or supply of the block, and
TopMetal2 and TopVia2 are left free over the whole block for the chip.

As a keep-out toward the cluster, the block holds its cells 10.08 um from the wall and 11.34 um from the floor of
the notch (its core margins, which are taken on every edge of the L), so that only its pins reach the inner edges.
TopMetal2 belongs to the chip. The chip's TopMetal2 grid runs over the block and feeds it at the supply taps
(Power), and the chip may route its own wires on TopMetal2 anywhere over the L.

Pins
----

Every signal pin is a rectangle of 0.20 x 0.72 um on the edge, 0.72 um deep into the L. Along each edge the pins
stand in the order of the ports listed, bus bits from 0 upward, at the pitch given. Every release has these pins.
The positions are those of the pin centres in run 025's abstract.

.. list-table::
   :header-rows: 1
   :widths: 18 40 6 9 8 19

   * - Edge
     - Ports in order
     - Pins
     - Layer
     - Pitch (um)
     - Centres (um)
   * - bottom, centre of the long leg
     - ``ctl_clken``, ``clk``, ``rst_n``
     - 3
     - Metal2
     - 4.8
     - x 1743.36 to 1752.96, y 0.36
   * - bottom, under TB0
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - 67
     - Metal2
     - 4.8
     - x 2046.72 to 2363.52, y 0.36
   * - bottom, under TB1
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 67
     - Metal2
     - 4.8
     - x 2871.36 to 3188.16, y 0.36
   * - floor of the notch
     - ``s_axil_awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``,
       ``bvalid``, ``bready``
     - 56
     - Metal2
     - 4.8
     - x 1828.32 to 2092.32, y 1042.92
   * - wall of the notch
     - ``s_axil_araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``, ``irq``,
       ``ctl_rst_n``
     - 52
     - Metal3
     - 4.2
     - x 1747.80, y 1123.08 to 1337.28
   * - left, low on the long leg
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - Metal3
     - 4.2
     - x 0.36, y 79.80 to 155.40

The streams face the DMA below the block, the AXI4-Lite port and the interrupt face the cluster in the notch, and
the test pins face the chip's test controller on the left. Each signal pin of the LEF carries the gate area of the
cells that it drives and the diffusion area of its driver and of any antenna diode on its net
(``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``), so that the chip's antenna check can count them. In release 1.1
``s_axil_wdata[15:13]`` reach registers and carry a gate area (0.1807 um2 each in run 025's abstract), while in
release 1.0 they drive nothing.

Every port is timed as if driven by ``sg13g2_buf_4`` and loaded with 20 fF. The chip must meet the external share
of the cycle listed below for each edge, with a minimum of 0 ns. The shares count from the clock at the block's
registers, not at its clock pin (Clocks).

.. list-table::
   :header-rows: 1
   :widths: 24 30 22 12 12

   * - Edge
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - bottom, centre of the long leg
     - ``ctl_clken``
     - ``clk``, 10 ns
     - 4.5
     - none
   * - bottom, centre of the long leg
     - ``clk``, ``rst_n``
     - clock entry and asynchronous reset
     - none
     - none
   * - bottom, under TB0 and TB1
     - ``s_axis_*``, ``m_axis_*``
     - ``clk``, 10 ns
     - 4.5
     - 4.0
   * - floor and wall of the notch
     - ``s_axil_*``, ``irq``
     - ``ctl_clk``, 20 ns
     - 9.0
     - 9.0
   * - wall of the notch
     - ``ctl_rst_n``
     - asynchronous reset
     - none
     - none
   * - left, low on the long leg
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_clk``, 40 ns, ``shift`` only
     - 10.0
     - 10.0
   * - left, low on the long leg
     - ``scan_clk``, ``test_mode``
     - scan clock entry and static select
     - none
     - none

In ``shift`` every port is timed at 10.0 ns each way against ``scan_clk``. The tester holds the functional inputs
constant (Test), and the ``shift`` constraints time them at the same budget rather than hold them by case analysis,
except the two resets. ``rst_n`` and ``ctl_rst_n`` have no budget against a clock. Inside the block each is bounded to
10 ns from its port to its synchronizer.

Clocks
------

``clk`` (100 MHz) enters on the Metal2 pin at x 1748.16 um in the centre of the bottom edge. The root of the
block's clock tree, the clock mux, is placed 13 um above the pin at (1747.9, 13.2) um, and the tree reaches both
legs of the L from there. ``scan_clk`` (25 MHz) enters on the left edge at y 79.80 um and joins the tree at the mux.
It is used only while ``test_mode`` is 1 and may stop otherwise. The clock entry, the tree's root and the port
budgets are the same in every release, and the arrivals of release 1.0 are listed under Release 1.0.

The port budgets count from the clock at a reference register. It is the register whose clock arrival, taken
midway between early and late, lies nearest the mean arrival of the clock's registers (``at_mean_arrival`` in the
constraints). The budgets hold for SoC registers that are clocked together with the block's registers, so the SoC's
tree must reach the ``clk`` pin earlier than its own registers at the block's ports by the arrival at the
reference register, and must balance the pin as a sink with that delay. The reference register is chosen again on
every database, so each release's constraints name their own. The table gives the late and early arrivals at the
reference register of run 025, counted from the clock pin with the 5% derate and the extracted parasitics of the
views. They are the arrivals that the delivered constraints of run 025 list in their first lines.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock, from its pin
     - Slow corner, late / early (ns)
     - Fast corner, late / early (ns)
     - Reference register, slow / fast
   * - ``clk``
     - 3.439 / 3.033
     - 1.501 / 1.302
     - ``u_flood_ctrl.t_pend_q[21]`` / ``u_flood_ctrl.u_level_queue.fifo_q[23]``
   * - ``ctl_clk``
     - 3.450 / 3.052
     - 1.495 / 1.303
     - ``u_ctl_regs.address_held`` / ``u_ctl_regs.s_axil_rdata[1]``
   * - ``scan_clk``
     - 4.022 / 3.556
     - 1.738 / 1.518
     - ``u_flood_ctrl.u_pending_nodes.pending_q[66]`` / ``u_nb1.rdata[21]``

The delivered constraints resolve the ``-max`` delays at the slow corner and the ``-min`` delays at the fast
corner, so they list no typical arrival. Sign-off's clock check of run 025 gives the mean arrival of each clock's
registers at every corner, each arrival taken midway between early and late, and the largest distance of a port
register from that mean. Every port register is within sign-off's limit of 0.5 ns for ``clk``, 0.6 ns for
``ctl_clk`` and 1.2 ns for ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Clock, from its pin
     - Slow, mean (ns)
     - Typical, mean (ns)
     - Fast, mean (ns)
     - Port register farthest from the mean, slow (ns)
   * - ``clk``
     - 3.238
     - 2.064
     - 1.403
     - 0.202, 165 port registers
   * - ``ctl_clk``
     - 3.245
     - 2.065
     - 1.403
     - 0.106, 79 port registers
   * - ``scan_clk``
     - 3.791
     - 2.404
     - 1.629
     - 0.332, 3,821 port registers in ``shift``

The flow's clock report (``make own-clock-tree``) times the late arrival at every flop on sign-off's slow
extraction. In run 025 the 3,992 flops see ``clk`` between 3.189 and 3.751 ns after the pin, 3.404 ns on average.
The skew of 0.562 ns, the spread of the subtrees' mean arrivals of 0.140 ns and the insertion delay are within
the specification's limits of 0.6, 0.2 and 4.0 ns (Clocks in the specification).

The AXI4-Lite master runs on the SoC's 50 MHz clock, and the block builds its own 50 MHz ``ctl_clk`` by gating
``clk`` with ``ctl_clken`` in a clock gate at the root. In run 025 the gate's output sees the clock
0.690 / 0.598 ns (slow) and 0.293 / 0.252 ns (fast) after the ``clk`` pin, which the ``ctl_clk`` figures above
include. The chip's clock generator must assert ``ctl_clken`` in every second core cycle, exactly in the cycle that
ends at each rising edge of the 50 MHz clock, and the 50 MHz clock must rise with ``clk`` at the block's pin.
``ctl_clk`` then rises with the SoC's 50 MHz edge. Any other phase moves ``ctl_clk`` by 10 ns without any timing
report showing it (Clocks in the specification).

The delivered constraints define the three clocks, the generated clock ``ctl_clk`` with
``-source clk -edges {1 2 5}``, the case analysis of each mode and the port budgets above.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous, active low, and may be asserted in any order. Each is synchronized
inside the block on its own clock, and every register is cleared and released only at a clock edge of its domain.
``clk`` must therefore run while ``rst_n`` is low and at its release, and ``ctl_clken`` must keep toggling while
``ctl_rst_n`` is low and at its release. The minimum low times and the effect of each reset alone are given in the
Interface chapter. In ``test_mode`` both synchronizers are bypassed and the reset ports act on the flops directly,
so the test controller must hold both resets high while it shifts.

Box limit
---------

This section applies to release 1.1. A node is removed when its area is below the area threshold, its bounding box
fits within the box limit and it does not touch the tile edge (specification, Removal rule). Release 1.0 fixes the
limit at 8 pixels. Release 1.1 takes it from ``THRESHOLD.BOX_LIMIT``, bits 15:13 of the register at offset 0x00C,
which hold the limit modulo 8, so code 0 selects 8 and codes 1 to 7 select 1 to 7 pixels (Interface chapter,
Registers). The field reads back as written.

The field shares byte 1 of ``THRESHOLD`` with bits 12:8 of the area threshold, and both are written with
``s_axil_wstrb[1]``. A driver that changes only the limit must therefore write the upper bits of the area threshold
again in the same write. The control reset ``ctl_rst_n`` clears ``THRESHOLD``, which gives the limit 8 and an area
threshold of 0 that removes nothing. The core reset ``rst_n`` alone leaves it unchanged (Interface chapter,
Resets).

Each tile is filtered with one limit. The core copies ``THRESHOLD``, area threshold and limit together, when it
accepts beat 0 of a tile. The copy is kept with the tile buffer that holds the tile, and the flood latches it when
it starts. A write therefore applies to the tiles whose beat 0 is accepted after the write's ``s_axil_bvalid`` has
risen, and never to a tile whose beat 0 is already in, so software can change the limit without stopping the
stream. The rule at the edge of beat 0 and under a control reset is given in the Interface chapter (Threshold of a
tile), and the path of the copy in the specification (Tile flow, and Flood, Closing a node).

Software written for release 1.0 writes bits 15:13 as 0, which selects the limit of 8, and sees release 1.0's
filter on release 1.1. Release 1.0 ignores writes to these bits and reads them as 0. ``ID`` reads the same in both
releases, so software that must tell them apart writes a nonzero code to the field and reads it back. No limit
above 8 can be set, because the 16-pixel tile overlap keeps the tile edge exact only for limits up to 8
(specification, Tile edge and overlap). The DMA therefore sends its tiles with the same overlap at every limit.

In release 1.1 ``s_axil_wdata[15:13]`` reach registers and are timed as the other AXI4-Lite inputs (Pins). In
sign-off's timing of run 025 they have the smallest hold slack of any input in ``func`` at the fast corner, +55.2 to
+64.3 ps, at the port budget's minimum delay of 0 ns.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V, for cells and macros, and the array supply of every macro is
connected to VDD. The grid uses Metal1 followpins, horizontal Metal5 straps and vertical TopMetal1 straps, and has
no ring. Each rail is fed at five TopMetal1 taps along the long leg, which must lie under straps of the chip's
TopMetal2 grid and be connected to them by vias. Each tap is a supply pin of the LEF abstract, a 6.0 x 6.0 um square
of TopMetal1 centred on the feed point, on the block's own 6 um strap of that rail. These are the only supply pins
of the abstract. For the outline above the feed points are the following, in every release. They are the power
sources of the sign-off configuration, and run 025's abstract has its supply pins there (Results).

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Rail
     - x of the five taps (um)
     - y (um)
   * - VDD
     - 350.28, 1055.88, 1761.48, 2467.08, 3122.28
     - 835.38
   * - VSS
     - 325.08, 1030.68, 1736.28, 2441.88, 3147.48
     - 835.38

The block's static drop limit is 24 mV per rail at 1.25 times full-load power, counted from the taps, which is
1.6% of 1.2 V at full load. The chip's drop down to the taps adds to it and must be budgeted at chip level.

Workloads
~~~~~~~~~

Full load is the flood of one tile while the next tile loads. The power of each workload is taken from gate-level
traces of its testbench run on the final netlist, with OpenSTA at the typical corner and extracted parasitics, and
its drop at 1.25 times that power (``make own-ir-drop``, and ``make eco-own-ir-drop`` for release 1.1, Power in the
specification). The figures below were computed by these checks on run 025's final database and traces. The totals
count the energy of the macro clock pins edge by edge, as the specification describes. Every drop assumes the ten
taps listed above as ideal sources, each a 2 um square at its feed point, with the five taps of a rail at one
voltage and nothing else feeding the block. The macro power is an estimate, because it rests on the SRAM models'
access energy, and the totals and the full-load and half-rate drops carry it.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 21 21

   * - Workload
     - Power (mW)
     - of which macros (mW, estimate)
     - Drop at 1.25 x, VDD (mV)
     - Drop at 1.25 x, VSS (mV)
   * - full load
     - 41.61
     - 17.18
     - 5.49
     - 5.16
   * - half rate
     - 22.90
     - 9.27
     - 2.99
     - 2.94
   * - idle
     - 1.94
     - 0.01
     - 1.02
     - 2.14

Sign-off's own drop check of run 025 reads 2.44 mV on VDD and 2.36 mV on VSS, at OpenSTA's full-load power of
31.95 mW and without the factor of 1.25. OpenSTA reads about half of the macro clock pins' energy (Power in the
specification).

The SoC's grid must hold the five taps of each rail at one voltage and deliver at each tap the current below, which
is that of 1.25 times each workload's power in run 025. The current of a rail is 43.35 mA at full load, 23.85 mA at
half rate and 2.02 mA at idle, and the taps on the left carry most of it, because the flood core and the node banks
lie in the left half of the L.

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 12 12 12 12

   * - Rail
     - Workload
     - Tap 1 (mA)
     - Tap 2
     - Tap 3
     - Tap 4
     - Tap 5
   * - VDD
     - full load
     - 13.92
     - 15.21
     - 7.13
     - 3.64
     - 3.45
   * - VDD
     - half rate
     - 7.66
     - 8.52
     - 4.02
     - 1.92
     - 1.75
   * - VDD
     - idle
     - 0.35
     - 0.78
     - 0.59
     - 0.18
     - 0.12
   * - VSS
     - full load
     - 13.71
     - 14.42
     - 7.93
     - 3.83
     - 3.46
   * - VSS
     - half rate
     - 7.53
     - 8.07
     - 4.48
     - 2.02
     - 1.75
   * - VSS
     - idle
     - 0.32
     - 0.73
     - 0.66
     - 0.20
     - 0.11

The taps are numbered from the left, in the order of the tap table above. If the whole path is held to the 24 mV
of the specification, the chip's grid may drop at most 18.51 mV to the VDD taps and 18.84 mV to the VSS taps at
1.25 times full load, which leaves run 025's drops of 5.49 and 5.16 mV to the block.

Test
----

Scan
~~~~

Scan is full. The test pins stand low on the left edge, facing the chip's test controller.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``test_mode``
     - static, 0 in functional operation and 1 for scan. At 1 it selects ``scan_clk`` at the clock root and
       bypasses both reset synchronizers.
   * - ``scan_clk``
     - shift clock, 25 MHz
   * - ``scan_en``
     - 1 while shifting. Every clock gate passes the clock while it is 1.
   * - ``scan_in[7:0]``
     - chain inputs
   * - ``scan_out[7:0]``
     - chain outputs, 0 while ``test_mode`` is 0

The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. In release 1.0 each takes one horizontal strip of the
die and starts and ends at the left edge. Release 1.1 stitches each of its 21 new scan flops into a chain just ahead
of a register on the same clock leaf, 15 into chain 1 and 6 into chain 2. The flow writes the order of each chain to
``scan_chains.txt`` beside the final database. The chains differ between the releases, so scan patterns are made
for the release in the chip.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Scan flops, release 1.0, run 024
     - 497
     - 496
     - 497
     - 496
     - 496
     - 497
     - 496
     - 496
   * - Scan flops, release 1.1, run 025
     - 497
     - 511
     - 503
     - 496
     - 496
     - 497
     - 496
     - 496

While it shifts, the test controller holds both resets high (Resets) and every other functional input,
``ctl_clken`` included, at 0. The scan shift simulation of run 025's final netlist (``flow/scan_shift.py``) shifted
4,601 cycles through all 3,992 scan flops with no wrong bit, and that of run 024's 4,475 cycles through its 3,971.

Memory BIST
~~~~~~~~~~~

The BIST runs on ``clk`` in functional mode and is driven from the AXI4-Lite port (Interface chapter, Memory
BIST). The SoC runs it in this sequence:

1. Stop the input stream and wait until ``STATUS.TILE_BUSY`` reads 0, so that no tile is in the block.
2. Write 1 to ``CTRL.BIST_START`` (offset 0x004). ``STATUS.BIST_BUSY`` reads 1 once the start is accepted. A
   start during a tile, or in a cycle in which a beat is accepted, is dropped and must be repeated.
3. Wait for ``IRQ_STATUS.BIST_DONE``, with ``irq`` if ``IRQ_ENABLE`` bit 1 is set, or for ``STATUS.BIST_BUSY``
   to fall.
4. Read ``BIST_RESULT``. Bit 8 (``PASS``) is 1 when no group failed, and bits 4 to 0 flag the failing groups.
   Write 1 to ``IRQ_STATUS`` bit 1 to clear the event.

March C- runs on one group of like macros at a time, in the order 512x64 (TB0, TB1, RL), 1024x32 (LB0 to LB3),
the two ports of HQ, PN and 1024x64 (NB0 to NB3), at ten cycles a word. That is 33,280 cycles, and the input
stream stays closed for 33,283 to 33,296 core cycles (about 333 us at 100 MHz), within the 40,000 cycles of the
Interface chapter. In run 025's BIST run of the testbench, on the patched RTL and on the synthesized and final
netlists, the input stayed closed for 33,286 cycles and the BIST ended 33,288 cycles after its start, as in run 024.
The BIST is the same in every release, and it overwrites every macro.

Spare cells
-----------

Release 1.2 adds 26 groups of spare cells to release 1.1's final database, so that a later fix can be made by
rewiring them on the metal layers (Metal-only changes). Its stage (``make spare-final``, variant ``spare``) removes
the filler on the whole die, places the groups in the free rows with every cell of release 1.1 in place, ties their
inputs, routes the tie nets with every wire of release 1.1 held, and passes the database to the flow's fill and
final steps, which fill the rows again.

The spare cells come to 1.5% of release 1.1's placed logic cells. Release 1.1's database has 34,760 of them, tie
and diode cells included and filler excluded, and 1.5% of that is 521 cells, which gives 26 groups of 20 cells, 520
in all. Every group holds the cells of the table. Each instance is named ``spare_gNN_`` followed by the name in the
table, with ``NN`` the group from ``00`` to ``25`` (Group locations).

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 42

   * - Cell
     - Count
     - Names
     - Inputs
   * - ``sg13g2_inv_1``
     - 2
     - ``inv0``, ``inv1``
     - A low
   * - ``sg13g2_nand2_1``
     - 2
     - ``nand0``, ``nand1``
     - A, B low
   * - ``sg13g2_nor2_1``
     - 2
     - ``nor0``, ``nor1``
     - A, B low
   * - ``sg13g2_a21oi_1``
     - 1
     - ``aoi0``
     - A1, A2, B1 low
   * - ``sg13g2_o21ai_1``
     - 1
     - ``oai0``
     - A1, A2, B1 low
   * - ``sg13g2_mux2_1``
     - 1
     - ``mux0``
     - A0, A1, S low
   * - ``sg13g2_xor2_1``
     - 1
     - ``xor0``
     - A, B low
   * - ``sg13g2_buf_4``
     - 1
     - ``buf0``
     - A low
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``dff0``, ``dff1``
     - CLK, D, SCD, SCE low, RESET_B high
   * - ``sg13g2_antennanp``
     - 2
     - ``diode0``, ``diode1``
     - A open
   * - ``sg13g2_tielo``
     - 4
     - ``tielo0`` to ``tielo3``
     - drives ``tie_lo0`` to ``tie_lo3``
   * - ``sg13g2_tiehi``
     - 1
     - ``tiehi0``
     - drives ``tie_hi0``

The tie nets are named ``spare_gNN_tie_lo0`` to ``spare_gNN_tie_lo3`` and ``spare_gNN_tie_hi0``, apart from their
tie cells (``spare_gNN_tielo0`` drives ``spare_gNN_tie_lo0``), because a Verilog netlist cannot hold a net and a
cell of one name. The cells and nets are found by name. In OpenROAD, for example:

.. code-block:: tcl

   get_cells spare_*                                     ;# 520 cells
   get_cells spare_g07_*                                 ;# the 20 cells of group g07
   get_cells -filter "ref_name == sg13g2_nand2_1" spare_*
   get_nets spare_*_tie_*                                ;# 130 tie nets
   [ord::get_db_block] findInst spare_g07_nand0
   [ord::get_db_block] findNet spare_g07_tie_lo0

In odb's Python interface the same are ``block.findInst("spare_g07_nand0")`` and
``block.findNet("spare_g07_tie_lo0")``.

Ties
~~~~

Every input of a spare logic cell or flop is on the net of a tie cell of its own group, and no tie net has more than
8 loads. A group has 30 inputs tied low and 2 tied high, so ``tie_lo0`` to ``tie_lo2`` have 8 loads each,
``tie_lo3`` has 6 and ``tie_hi0`` has 2. A spare flop has CLK, D, SCD and SCE on a low tie and RESET_B on a high
tie. It is thus clocked by nothing and held out of reset, and it is on no scan chain and no clock leaf. The outputs
of the spare cells are open, and so is pin A of each spare diode. The tie cells drive spare cells only.

The spare cells and the tie nets are marked dont_touch in the database. odb refuses to disconnect a pin of such a
cell (ODB-0370), so a change clears the mark first (Procedure).

The own checks take the cells named ``spare_*`` as a class of their own. Scan shift, gated flops and reset domains
check the tie rules above and give each figure with and without the spares, and the floorplan check gives
utilization both ways. On releases 1.0 and 1.1 they give their former figures.

Placement
~~~~~~~~~

Nine groups are anchored on units, each at the area-weighted medoid of its cells: the clock root
(``u_clock_reset`` and the macro clock gates), ``u_ctl_regs``, ``u_axis_in``, ``u_axis_out``, ``u_flood_ctrl``,
``u_hq``, ``u_label_xbar`` with the label banks, ``u_restore_walk`` and ``u_mbist``. The other 17 follow the density
of logic. Their points come from a k-means clustering of the logic cells weighted by cell area (seed 7), and each
point is then moved onto the logic cell nearest to it. The cells of a group take the free sites nearest to its
point, widest cells first, and each tie cell goes to the middle of its loads. A site is free for a spare cell when
it meets the following rules.

- It held filler in release 1.1. No cell of release 1.1 moves.
- It lies in a row of the L's core, so no spare cell lies in the notch.
- It lies outside every macro halo, 20 um to the left and right of a macro and 5 um below and above it.
- It lies outside the 50 x 50 um square centred on the feed point of every supply tap (Power).
- No Metal1 wire of release 1.1 comes within 0.24 um of it.
- No Metal2 of release 1.1 comes within spacing of a pin of the cell, and every pin can be left by a Via2 with room
  on Metal3 or by a free stretch of Metal2 track. The router picks one access point a pin without regard to the
  held wires of other nets, so a pin without such a way out would fail to route.

Results of the stage
~~~~~~~~~~~~~~~~~~~~

In run 027's stage, 622,865 filler cells were removed and none of release 1.1's 34,773 cells (13 of them macros)
moved, turned or changed master. The tie nets were routed in a scratch session with the 35,221 signal nets of
release 1.1 held as special wiring (630,421 shapes), with no routing violation. The stage's check then compared
every one of release 1.1's 35,223 nets shape by shape with release 1.1's final database and found none changed,
found every tie net routed and joined to all its pins, and found no net over the antenna rule. Its timing check ahead
of the filler (``spare/prefill_check.tcl``) met every figure:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Slew, capacitance, fanout
   * - ``func``
     - slow
     - +0.011
     - +0.109
     - no violation
   * - ``func``
     - fast
     - +3.408
     - +0.017
     - no violation
   * - ``shift``
     - slow
     - +21.930
     - +0.109
     - no violation
   * - ``shift``
     - fast
     - +26.531
     - +0.017
     - no violation

The clock tree in the same check has an insertion delay of 3.405 ns, a skew of 0.561 ns and a spread of the
subtrees' means of 0.138 ns at the slow corner. After the fill and final steps, the comparison of release 1.1's and
release 1.2's final DEFs (``spare/compare_def.py``) found filler the only cells of release 1.1 missing or changed.
14,601 filler cells of release 1.1 are missing and 143 stand elsewhere or with another master, where the fill step
filled the rows again. These figures come from the stage's own checks.

Sign-off's frozen check of run 027 counted 468 cells added (the 52 spare diodes are not counted), none removed,
resized or moved, and 130 nets rerouted, which are the tie nets. The floorplan check of run 027 gave a utilization
of 52.18% with the spares and 52.05% without them (54.00% and 53.86% with the resizer's buffers). The leakage of the
520 spare cells at the typical corner is 0.080 uW of the design's 15.62 uW in run 027 (``make spare-own-leakage``).

Group locations
~~~~~~~~~~~~~~~

The table of groups is generated by ``spare/groups.py`` from the spare stage's final database
(``make spare-groups``) and included here as it is committed. The committed table is the one that run 027's
database gives, which equals that of the stage's development run on run 025's database. The point of a group is the mean of its cells' centres. A logic cell is
served by the group whose point is nearest to it, and the last column gives the largest distance between a group
and a cell that it serves. In run 027 the largest distance from a logic cell to its nearest group is 518.2 um
(647.4 um Manhattan), at (686.2, 1177.5) um in the bus channel. The mean distance is 100.8 um, and 95% of the logic
cells lie within 206.8 um of a group. The nearest group to each group lies 156.3 to 728.2 um away, 213.2 um at the
median.

.. include:: ../spare/groups.txt
   :literal:

Metal-only changes
------------------

A fix on release 1.2 takes spare cells of the groups near the logic that it changes and rewires them on the metal
layers. The cells, the filler and every other base layer stay as release 1.2 has them. Release 1.3 (the input-held
interrupt and the metal revision, Releases) is the first change made this way, by ``make metal-stage`` in run 029,
and the procedure below is the one that run followed, with its figures.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Layers
     - Use in a metal-only change
   * - Metal1
     - Cell pins and the followpins (0.44 um wide on every row). A change draws no wire on Metal1.
   * - Via1 to Via4, Metal2 to Metal5
     - The signal wires of the change, on the flow's routing layers Metal2 to Metal5.
   * - Metal5 grid straps
     - Keep-out. Horizontal supply straps 2.2 um wide at a pitch of 30.24 um and an offset of 1.89 um, each between
       two Metal1 rails. The first VSS strap is centred 1.89 um above the bottom of the core (y = 13.23 um), and each
       VDD strap lies half a pitch above a VSS strap. Over a macro only Metal5 between the straps is free for
       signals.
   * - TopVia1, TopMetal1
     - The block's supply grid and its supply pins, vertical straps 6.0 um wide at a pitch of 50.4 um and an offset of
       12.6 um from the left edge of the core, VSS first. No signal.
   * - TopVia2, TopMetal2
     - The chip's grid. The block has nothing on these layers.

Procedure
~~~~~~~~~

The stage starts from release 1.2's final database (variant ``spare``) and the synthesis of the patched sources
(``make metal-synth``), and writes the final database, GDS, netlist and chains of its own variant, ``metal``.
Run 029 ran it at 2 threads in 43 minutes. Each step has its own target and writes its log to
``build/metal-stage/logs``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Step
     - What it does
     - Run 029
   * - ``metal-patch`` (``metal/patch.py``)
     - Finds the new registers and the register inputs and outputs whose logic changes, copies their fan-in cones
       from the patched synthesis, and matches every net of a cone to a net of release 1.2 by value: whole truth
       tables for small cones, ABC's ``cec`` for larger ones, random values for the rest. A changed input whose new
       function is release 1.2's net OR a new term is built that way. The remaining logic is mapped by Yosys and
       ABC with every cell but the spare types marked dont_use, and the script gives the count of each type needed
       against the free ones in the nearest groups.
     - 3 new registers, 3 changed register inputs (``irq``, ``s_axil_rdata[3]`` and ``[4]``), 2 of them built
       as the old net OR a new term; 15 gates and 3 flops; 5 minutes
   * - ``metal-assign`` (``metal/assign.py``)
     - Estimates the fast-corner hold of every new path from release 1.2's parasitics before any spare is taken,
       gives each gate the nearest free spare of its type, and gives each flop a spare near the control registers.
       A flop's ``CLK`` goes to a leaf of the control registers' gate that stays within 8 loads, ``RESET_B`` to a
       copy of the control domain's synchronized reset with room, and the flop is stitched into a chain just ahead
       of a ``ctl_regs`` register on the same leaf, with ``SCE`` on a scan-enable net within 8 loads. An existing
       net whose driver lies over 250 um from its new loads reaches them through a spare ``buf_4`` within 150 um of
       the driver. The dont_touch mark is cleared on the spares taken and their tie nets only. Writes the edited
       database, the nets to route, ``scan_chains.txt`` and the table of spares in use.
     - every new path estimated positive (+0.070 ns at least), so no spare was kept for hold; 20 spares and the 3
       flops on chain 2 (503 to 506 flops); 1 minute
   * - ``metal-route`` (``spare/route.py --nets``)
     - Routes the change's nets alone in a DEF session with every other net held as special wiring, and copies the
       new wires into the edited database. The change's nets are the new ones, the existing nets that gain or lose a
       load, and the tie nets that lose a load, whose old wires still reach the freed pins. Violations beside held
       wires stay through every iteration, so a second attempt also routes the held nets that the report names.
     - first attempt 7 violations; second attempt, with 5 held nets added, 0; 22 minutes for both
   * - ``metal-antenna`` (``metal/antenna.py``)
     - Checks the antenna rule on every net of the change, wires the nearest open spare diode to a net over the
       rule and routes it again, then routes a net still over the rule once more. A diode clears a violation only
       near the violating pin.
     - 3 nets over the rule; 2 cleared by diodes of group g23; the ``irq`` next-state net, 376 um from the nearest
       open diode, passed only after the second route; 0 violations on the whole design; 5 minutes
   * - ``metal-timing`` (``metal/timing.tcl``)
     - Times the routed database in sign-off's view, both modes at both corners with the clock-tree budget, and
       stops on any miss without repairing.
     - setup +0.011 ns; hold +0.017 ns fast, +0.098 ns slow; clock 3.406 / 0.561 / 0.136 ns; no slew, capacitance
       or fanout miss; 4 minutes
   * - ``metal-final-run``
     - The flow's final report and GDS steps on the timed database, saved as ``6_1_fill.odb`` beside release 1.2's
       constraints, without a fill step: release 1.2's database already holds its filler.
     - 5 minutes
   * - ``metal-check`` (``metal/check.py``)
     - Checks in a session of its own that no cell was added, removed, moved or resized (filler included), that only
       the change's nets differ from release 1.2, that every net of the change is routed and joined, that no net of
       the change and no tie net has more than 8 loads, and that the table of spares in use matches the database.
       A net routed again with the same shapes in another order is listed apart and not counted as changed.
     - every item passed; 43 nets of release 1.2 changed and 20 new, where the check as it now stands gives 42 and
       20, like sign-off's ``frozen``, and names ``spare_g16_tie_lo1`` as routed again with the same shapes;
       1 minute

Held nets keep their wires but not their parasitics. A new wire routed beside a held clock net adds coupling
capacitance to it, which moves the arrival at every register below. In run 029 the rerouted ``_06603_`` added
16.8 fF to the walk clock's trunk (``net19745``) and ``_24905_`` 8.5 fF to ``clk_walk_regs``, so the capture clock of
``u_restore_walk.record_valid`` came 11.4 ps later at the slow corner. ``make metal-hold-shift`` compares the hold of
both releases on their sign-off parasitics and names the nets whose capacitance moved.

Spares taken
~~~~~~~~~~~~

Release 1.3 took 23 spares in six groups (run 029). The three flops are ``spare_g23_dff0`` (the sample of
``in_full``), ``spare_g23_dff1`` (``IRQ_ENABLE`` bit 3) and ``spare_g17_dff0`` (``IRQ_STATUS`` bit 3), all on
chain 2. The table gives what each group has left for a later change.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Group
     - Taken by release 1.3
     - Left free
   * - g23
     - ``a21oi_1``, ``buf_4``, ``inv_1``, 2 ``nand2_1``, ``o21ai_1``, 2 ``sdfrbpq_1``, 2 ``antennanp``
     - ``inv_1``, ``mux2_1``, 2 ``nor2_1``, ``xor2_1``
   * - g17
     - ``a21oi_1``, 2 ``inv_1``, ``nand2_1``, ``o21ai_1``, ``sdfrbpq_1``, ``antennanp``
     - ``buf_4``, ``mux2_1``, ``nand2_1``, 2 ``nor2_1``, ``sdfrbpq_1``, ``xor2_1``, ``antennanp``
   * - g21
     - 2 ``nand2_1``, ``nor2_1``
     - ``a21oi_1``, ``buf_4``, 2 ``inv_1``, ``mux2_1``, ``nor2_1``, ``o21ai_1``, 2 ``sdfrbpq_1``, ``xor2_1``,
       2 ``antennanp``
   * - g16
     - ``nand2_1``
     - every other cell, one ``nand2_1``
   * - g18
     - ``o21ai_1``
     - every other cell
   * - g07
     - ``buf_4``, the tap buffer of ``in_full``
     - every other cell
   * - the other 20 groups
     - none
     - all 18 logic cells and both diodes

The masks that release 1.3 changes, by ``make metal-masks`` on the two GDS files, are Metal1 to Metal5 and Via1 to
Via4. Metal1 differs only where the pads of 24 changed Via1 cuts reach past the pin shapes of the cells (0.458 um2
in all); no layer below Metal1 differs.

Own checks
~~~~~~~~~~

The stage writes ``build/metal-stage/spares_used.txt``, one line per spare in use with its type, group and use,
diodes included. The own checks take it with ``--spares-used``: a spare in the table is checked as logic, so a taken
flop must be on a chain, behind a clock gate and reset in its domain. Every other spare keeps the tie rules, and a
spare off its ties that is missing from the table is a fault, as is a tie net with more than 8 loads. Without the
option every spare is taken as unused, as on releases 1.0 to 1.2. ``make metal-check-trials`` makes each check
fail on a spare in use that is missing from the table.

Delay cells
~~~~~~~~~~~

The spare groups hold no delay cell, and a ``buf_4`` or an inverter pair gives far less delay at the fast corner
than the ``dlygate4sd3_1`` cells that the flow uses for hold. Release 1.3's new paths from the AXI4-Lite inputs and
from ``in_full`` tap their terms after the delay cells that release 1.2 already has on them, and every one met hold
without help (+0.268 ns fast at least after routing), so the lack cost this change nothing. A change whose new path
misses hold at the fast corner by more than a spare buffer's delay cannot be made on the metal layers alone.

Hand-off views
--------------

The views are built from the final database of the flow (``6_final.odb``, ``.gds`` and ``.v`` of the variant).
Release 1.1 hands over the views built by ``make eco-views`` from run 025's final database, variant ``eco``, into
``build/eco-views`` (Results). Release 1.0 hands over those built by ``make views`` from run 024's, variant
``base``, into ``build/views``. Release 1.2 hands over those built by ``make spare-views`` from its final
database, variant ``spare``, into ``build/spare-views``. On run 027 all 74 view checks passed. Every release
has the files of the table, and each file is made by the script named there.

.. list-table::
   :header-rows: 1
   :widths: 13 22 43 22

   * - View
     - File
     - Content
     - Made by
   * - GDS
     - ``gds/mtf.gds``
     - the final layout with the SRAM macros, the file that sign-off reads
     - a copy of ``6_final.gds``
   * - netlist
     - ``netlist/mtf.v``
     - the scan-inserted final netlist as the flow wrote it, without supply pins, filler cells and antenna diodes
     - a copy of ``6_final.v``
   * - netlist with supplies
     - ``netlist/mtf_pg.v``
     - the same netlist with the ports ``VDD`` and ``VSS`` and every cell's and macro's supply pins connected,
       antenna diodes included and filler cells left out, for the SoC's LVS
     - ``flow/write_netlist.tcl``
   * - LEF
     - ``lef/mtf.lef``
     - the abstract of the L described under Outline, Pins and Power
     - ``flow/write_lef.py``
   * - Liberty
     - ``lib/mtf_slow.lib``, ``mtf_typ.lib``, ``mtf_fast.lib``
     - timing model of the routed and extracted block in ``func`` mode at each corner
     - ``flow/write_liberty.tcl``
   * - Liberty, early
     - ``lib/mtf_slow_early.lib``, ``mtf_typ_early.lib``, ``mtf_fast_early.lib``
     - the same model with the early clock-to-output delays, the library for the min side of the analysis
     - ``flow/write_liberty.tcl``
   * - SPEF
     - ``spef/mtf_slow.spef``, ``mtf_typ.spef``, ``mtf_fast.spef``
     - parasitics extracted from the final layout, one file a corner
     - ``flow/write_spef.tcl``
   * - SDC
     - ``sdc/mtf_func.sdc``, ``sdc/mtf_shift.sdc``
     - the constraints of each mode with every port delay as a plain number
     - ``flow/write_sdc.tcl``
   * - power and drop
     - run records
     - power of each workload and the static drop of each rail for each workload
     - ``make own-checks``, ``make eco-own-checks`` for release 1.1

The Liberty of each corner is the kit's: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C
for the cells and -55 C for the SRAMs). The parasitics are extracted as sign-off extracts them. Each cut layer
first gets its resistance per cut on the technology (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm and TopVia2
2.2 ohm, the values of the technology LEF), and OpenRCX then extracts the layout once with the platform's
``IHP_rcx_patterns.rules``. That extraction is written three times, with ``*C_UNIT 1.12 PF`` for the slow corner,
``*C_UNIT 1 PF`` for the typical one and ``*C_UNIT 0.88 PF`` for the fast one, so every capacitance is scaled by
the corner and every resistance is nominal.

Timing model
~~~~~~~~~~~~

Each model is written by OpenROAD's ``write_timing_model`` in a session of its own, from the final database, that
corner's SPEF and the ``func`` constraints with three changes. The driving cell is left out, because the model
maker would count the driver of the ``clk`` port into every arc. The derates are left out, as the model maker
ignores them. ``ctl_clk`` is folded onto ``clk``, as the model maker keeps only clocks that enter at a port. The
folded clock still reaches the registers of ``ctl_clk`` through the control clock gate and the gate's subtree, so
their arcs count the latency of ``ctl_clk`` itself, early and late, at every corner. The Liberty check puts the
generated clock back and compares the two latencies (Results).

The model therefore has the following properties, which the SoC's timing must allow for.

- Every setup, hold and clock-to-output arc is related to ``clk``, the AXI4-Lite ports and ``irq`` too. Their
  registers run on ``ctl_clk``, which rises with every second rising edge of ``clk`` at the pin. The SoC times these
  ports with its 50 MHz clock and a multicycle of two ``clk`` periods, with the hold check at the launching edge:
  ``-setup 2`` and ``-hold 1`` on the inputs, and ``-setup -start 2`` and ``-hold -start 1`` on the outputs.
- The arcs hold no on-chip variation. The SoC applies its own derates to the clock-to-output arcs and must allow
  for the block's share of the variation in the setup and hold arcs, which a cell derate does not reach.
- The model maker writes one clock-to-output arc for each output, the late one. The early library of the same
  corner has the same cell, pins and arcs, with early clock-to-output tables. These are the late tables less the
  difference between the late and the early arrival at the port in flat timing at that corner, found at each load
  point of the table with the port loaded by that point less the output's pin capacitance (the table's index is
  the whole net's capacitance). The SoC reads the early library as the min library of the corner (in OpenSTA,
  ``read_liberty -min``), so that hold at the outputs is judged on the early delay. One file cannot carry both,
  because OpenSTA was seen to keep only the first of two arcs between the same pins. A timer given only
  ``mtf_CORNER.lib`` takes the late delay for hold as well, which is optimistic. On run 014's database, before the
  early library was written, the model's output hold slack exceeded flat timing by up to 823 ps at the slow
  corner.
- ``rst_n`` and ``ctl_rst_n`` carry setup arcs against ``clk`` that count the clock latency. The block's own bound
  on them, 10 ns from the port to the synchronizers without clock latency, is not in the model and must be kept in
  the SoC's constraints.
- Every input that reaches a register has its pin capacitance. The write data bits above bit 15 (above bit 12 in
  release 1.0) and the strobes of bytes 2 and 3 drive nothing (Interface chapter, Registers), so their capacitance
  is 0.

Constraints
~~~~~~~~~~~

The delivered SDC is the mode's own file with the helpers of the sign-off installation resolved, its comments kept
and no path of the build machine. Each port delay of the source counts from the clock arrival at a reference
register near the mean arrival of the clock's registers. In the delivered file it counts from the clock's own pin,
the ``clk`` port or the output of the control clock gate for ``ctl_clk``. An input delay is therefore increased by
the reference register's arrival, less the clock's arrival at its own pin, and an output delay decreased by the same,
taking the late arrivals for an input's ``-max`` and an output's ``-min`` delay and the early ones otherwise. The
``-max`` delays are resolved at the slow corner and the ``-min`` delays at the fast corner. Each file lists the
arrivals that it used in its first lines. The file is exact for the inputs. At the outputs it gives up the credit for
the clock path that the launching register shares with the reference register, so it is more pessimistic there
than sign-off, by the amounts given under Results.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

The views of release 1.0 are built with ``make -j4 views`` (``flow/views.mk``) after ``make final``, and checked
with ``make views-check``. ``make eco-views`` builds and checks those of release 1.1 after ``make eco-final``, with
the same targets and the settings ``VARIANT=eco``, ``VIEWS=build/eco-views``, ``VIEWS_WORK=build/eco-views-work``
and ``SIGNOFF_PARASITICS=build/signoff/mtf_eco/parasitics``, and ``make eco-signoff`` ends with it.
``make spare-views`` builds and checks those of release 1.2 in the same way with ``VARIANT=spare``,
``VIEWS=build/spare-views``, ``VIEWS_WORK=build/spare-views-work`` and
``SIGNOFF_PARASITICS=build/signoff/mtf_spare/parasitics``, and ``make spare-signoff`` and ``make signoff`` end with
it.
Each session of the build runs on one thread, and ``VIEW_JOBS`` (4 unless set) limits the timing sessions that a
check runs at once. ``make views-bad-inputs`` runs the checks on inputs that they must reject, on release 1.1's
views when given the same four settings. The checks are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What it holds
   * - LEF (``flow/check_lef.py``)
     - The LEF against the database and the GDS. The same outline in the OVERLAP obstruction, the database and the
       GDS boundary layer, every signal pin with the database's and the GDS's shape, layer and direction, every pin
       on its edge and layer as in the table above, the supply pins exactly at the feed points of the sign-off
       configuration and on the straps of their rail in the database and the GDS, obstructions covering the L on
       Metal1 to TopMetal1 except at the pins, and nothing over the notch or on TopMetal2 and TopVia2.
   * - drop-in trial (``flow/check_drop_in.py``)
     - The LEF placed in a chip of the bounding rectangle with 50 um all round, with a block of the notch's size
       obstructed on every layer in the notch. The block's outline and obstructions must not overlap
       the notch block, and every pin must be reachable: a signal pin lies on the outline with the strip beyond its
       outer side free of the L, and a supply pin is open from above.
   * - Liberty (``flow/check_liberty.py``)
     - At each corner, the worst setup and hold slack of every port, timed by OpenSTA on the model in a one-instance
       wrapper and flat on the final database with that corner's SPEF, each in a session of its own, under the same
       constraints, the model read with its early library as the min library. The flat side reads the database, as
       the model maker does, because the netlist of the views leaves out the antenna diodes and so their load. Input
       setup and hold must agree within 10 ps, and output setup and hold within 20 ps. The early library must have
       the model's cell, pins and arcs, with no clock-to-output delay later than the model's. The resets are
       reported, for the reason under Timing model, and so is the largest difference between the latency that the
       folded clock gives each register of ``ctl_clk`` and the latency of the generated clock.
   * - SDC (``flow/check_sdc.py``)
     - For each mode, the worst setup slack of every port at the slow corner and the worst hold slack at the fast
       corner, under the source SDC and under the delivered one. The delivered file may be at most 5 ps looser at any
       port.
   * - SPEF (``flow/check_spef.py``)
     - Each corner's file against sign-off's parasitics of the same corner (``build/signoff/mtf/parasitics`` for
       release 1.0, ``build/signoff/mtf_eco/parasitics`` for release 1.1, ``build/signoff/mtf_spare/parasitics``
       for release 1.2). The same nets, total capacitance and
       total resistance within 1%, and the capacitance and resistance of about 500 nets, spread evenly over the
       sorted net names, each within 1% or 0.05 fF and 0.5 ohm.

Results
~~~~~~~

Release 1.1's views are those of run 025. They were built and checked from its final database after its sign-off
run, with ``make views views-check`` and release 1.1's settings (the commands of ``make eco-views``), and then
``make views-bad-inputs`` ran with the same settings. On the second start the checks passed all 74 of their items:
29 of the LEF check, 5 of the drop-in trial, 21 of the Liberty check, 4 of the SDC check and 15 of the SPEF check.
The first start stopped once with exit 1, which is recorded in run record Run 025: box-limit ECO of release 1.1.
The flat timing that the model is held to is OpenSTA on the final database with the SPEF of each corner, one
corner a session. Both sides are timed under the model's constraints, in which the AXI4-Lite ports face a 10 ns
relation to ``clk``, so the worst slacks of the Liberty check belong to the comparison and not to the block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result, run 025
   * - LEF
     - Passed. The OVERLAP outline has the database's 5,471,461.1 um2 in one polygon, as has the GDS boundary
       layer. The 264 signal pins have the database's and the GDS's shape, layer and direction, with 137 on the
       bottom edge, 56 on the floor and 52 on the wall of the notch and 19 on the left edge. Five supply pins a
       rail lie at the feed points on the TopMetal1 straps of their rail. The L is covered on Metal1 to TopMetal1,
       and nothing lies over the notch or on TopMetal2 and TopVia2.
   * - drop-in trial
     - Passed. The block and the notch block share no area, and every one of the 266 ports has a reachable pin
       (156 signal pins facing the chip, 108 facing the cluster across an inner edge, both supply nets open from
       above).
   * - Liberty
     - Passed at every corner, with the differences in the table below. Each of the 117 timed inputs has a pin
       capacitance (2.8 to 279.7 fF at the slow corner), the 96 outputs have a clock-to-output arc, and no early
       delay in the early library is later than the late one. The 80 registers of ``ctl_clk`` get exactly the
       generated clock's latency from the folded clock (0.0 ps early and late at every corner).
   * - SDC
     - Passed in both modes. No port is more than 5 ps looser than under the source constraints, and ports are
       tighter by up to 406.0 ps (``func`` setup, 213 ports), 199.2 ps (``func`` hold, 211 ports), 465.7 ps
       (``shift`` setup, 84 ports) and 220.3 ps (``shift`` hold, 84 ports).
   * - SPEF
     - Passed at every corner. The files hold the same 35,151 nets as sign-off's, with total capacitance
       607.421 pF (slow), 542.340 pF (typical) and 477.259 pF (fast) and total resistance 7,097.954 kohm, each
       equal to sign-off's, and no difference on any of the 503 sampled nets.

The Liberty check compares the worst slack of every port, the model less flat timing. In run 025 the largest
difference is 5.6 ps, on the output setup of ``m_axis_tdata[47]`` at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Input setup, 115 ports
     - Input hold, 115 ports
     - Output setup, 96 ports
     - Output hold, 96 ports
   * - slow
     - +0.1 ps
     - +0.1 ps
     - +5.6 ps (``m_axis_tdata[47]``)
     - -4.7 ps (``m_axis_tdata[47]``)
   * - typical
     - -0.1 ps
     - +0.1 ps
     - +5.2 ps (``m_axis_tdata[47]``)
     - -4.5 ps (``m_axis_tdata[47]``)
   * - fast
     - -0.1 ps
     - -0.1 ps
     - +4.3 ps (``m_axis_tdata[47]`` and ``[61]``)
     - -4.3 ps (``m_axis_tdata[47]``)

The resets are left out of the comparison and only reported. In run 025 at the slow corner ``rst_n`` has 9.54 ns
of setup slack flat, under the block's 10 ns bound, and 12.53 ns in the model, which counts the clock latency
instead (``ctl_rst_n`` 9.38 and 12.63 ns).

At the outputs the delivered constraints are more pessimistic than the source, as described under Constraints. In
run 025 at the fast corner the worst port hold slack is -93.1 ps in ``func`` and -116.6 ps in ``shift`` under the
delivered files, both at ``m_axis_tdata[48]``, where the source constraints give +106.0 and +103.6 ps. The view
checks' sessions read the kit's Liberty, while sign-off reads the flow platform's copies where the platform has
them, and the two timings differ. At the fast corner, under the source constraints, the SDC check's session gives
``scan_in[3]`` -10.4 ps of hold slack in ``shift`` and ``s_axil_wdata[15]`` +15.9 ps in ``func``, where sign-off's
timing of run 025 gives the same ports +44.0 and +55.2 ps. This difference was not investigated further.

In run 025 each of the twelve trials of ``make views-bad-inputs`` failed its check. The Liberty trial raises both
the rise and the fall setup constraint of ``s_axis_tvalid``, because the fall constraint is the larger one and sets
the slack.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result, run 025
   * - the rectangular abstract that OpenROAD writes
     - LEF check failed (no OVERLAP outline), drop-in trial failed (1.824 mm2 shared with the notch block)
   * - ``clk`` moved by one pin pitch
     - LEF check failed (pin shape differs from the database and the GDS, 0.58 um2 of Metal2 left open)
   * - an obstruction on TopMetal2
     - LEF check failed, drop-in trial failed (supply pins not open from above)
   * - a missing GDS
     - LEF check could not run and failed
   * - a setup value of ``s_axis_tvalid`` 50 ps off, fast corner
     - Liberty check failed (input setup 50.0 ps off)
   * - the early clock-to-output delay of ``m_axis_tvalid`` 50 ps long, fast corner
     - Liberty check failed (output hold 48.0 ps off, early delay later than the late one)
   * - the slow SPEF written with the typical unit of capacitance
     - SPEF check failed (total capacitance 10.7% low, 485 of 503 sampled nets off)
   * - the typical SPEF with every resistance 10% low
     - SPEF check failed (total resistance 10.0% low, 503 sampled nets off)
   * - sign-off's SPEF missing
     - SPEF check could not run and failed
   * - a stream input delay 100 ps short in the delivered ``func`` SDC
     - SDC check failed (68 ports, the stream inputs and ``ctl_clken``, about 100 ps looser than the source)

The power of each workload, its drop and the block's share of the chip's IR budget are given under Power and in
the specification's Power chapter.

Not run, for any release: the SoC's LVS with ``netlist/mtf_pg.v``, a chip-level route to the pins of the
abstract, any model of the ``shift`` mode, and a timer other than OpenSTA on the early library.

Release 1.0
-----------

Release 1.0 differs from release 1.1 in its box limit, which is fixed at 8 pixels, in its scan chains (Test), its
sign-off margins (Releases) and the figures below. Its write data bits 15:13 reach no register. Its outline, pins,
supply taps, port budgets, resets and BIST are those above. Its views were built by ``make views`` from run 024's
final database after its sign-off run, checked by ``make views-check``, which passed every check, and then by
``make views-bad-inputs``, each of whose twelve trials failed its check. The LEF check and the drop-in trial of
run 024 gave the figures of run 025 above. The other figures of run 024 that differ from run 025's are the
following.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Run 024
   * - ``clk`` at its reference register, slow late / early and fast late / early (Clocks)
     - 3.430 / 3.040 and 1.494 / 1.305 ns, at ``u_axis_in.done_buffer`` (slow) and
       ``u_label_xbar.pop_bank_q1[1]`` (fast)
   * - ``ctl_clk`` at its reference register
     - 3.450 / 3.052 and 1.490 / 1.299 ns, at ``u_ctl_regs.address_held`` and ``u_ctl_regs.s_axil_rdata[13]``
   * - ``scan_clk`` at its reference register
     - 4.031 / 3.544 and 1.738 / 1.514 ns, at ``u_node_store.write_addr[8]`` and
       ``u_flood_ctrl.u_level_queue.fifo_q[26]``
   * - mean arrival of ``clk``, slow / typical / fast, and its port register farthest from the mean at slow
     - 3.237 / 2.062 / 1.401 ns, 0.201 ns of 165 port registers
   * - the same for ``ctl_clk``
     - 3.239 / 2.060 / 1.398 ns, 0.099 ns of 73 port registers
   * - the same for ``scan_clk`` in ``shift``
     - 3.790 / 2.402 / 1.627 ns, 0.337 ns of 3,809 port registers
   * - ``ctl_clk`` at the output of its clock gate, slow late / early and fast late / early
     - 0.687 / 0.595 and 0.290 / 0.250 ns
   * - clock tree at slow (``make own-clock-tree``)
     - 3,971 flops between 3.189 and 3.756 ns, 3.403 ns on average, skew 0.567 ns, spread of the subtrees' means
       0.141 ns
   * - power of full load, half rate and idle, macros in parentheses (Workloads)
     - 41.59 (17.18), 22.88 (9.27) and 1.93 (0.01) mW
   * - drop at 1.25 x, VDD / VSS
     - 5.49 / 5.15 mV at full load, 2.99 / 2.95 mV at half rate, 1.02 / 2.15 mV at idle
   * - sign-off's drop check
     - 2.44 mV on VDD and 2.36 mV on VSS at 31.93 mW
   * - current of a rail at 1.25 x
     - 43.33 mA at full load, 23.84 mA at half rate, 2.01 mA at idle, each tap within 0.01 mA of run 025's table
   * - drop left to the chip's grid at 1.25 x full load
     - 18.51 mV to the VDD taps, 18.85 mV to the VSS taps
   * - Liberty check, model less flat timing, input setup / input hold / output setup / output hold
     - slow +0.1 / +0.1 / +5.5 / -4.6 ps, typical -0.1 / -0.1 / +5.2 / -4.5 ps, fast +0.1 / -0.1 / +4.3 / -4.3 ps,
       on 112 input ports and 96 outputs, the outputs at ``m_axis_tdata[47]``
   * - registers of ``ctl_clk`` in the Liberty check
     - 74, each with the generated clock's latency (0.0 ps)
   * - SDC check, ports tighter than under the source constraints
     - up to 389.8 ps (``func`` setup, 210 ports), 189.0 ps (``func`` hold, 208 ports), 487.1 ps (``shift``
       setup, 84 ports) and 223.8 ps (``shift`` hold, 84 ports)
   * - worst port hold at the fast corner under the delivered files
     - -85.7 ps (``func``) and -116.3 ps (``shift``) at ``m_axis_tdata[48]``, +103.3 and +107.4 ps under the source
   * - ``scan_in[3]`` hold in ``shift`` at the fast corner
     - -6.5 ps in the SDC check's session, +49.3 ps in sign-off's timing
   * - SPEF check
     - 35,011 nets, total capacitance 603.252 pF (slow), 538.618 pF (typical) and 473.984 pF (fast), total
       resistance 7,054.928 kohm, no difference on any of the 501 sampled nets
   * - bad inputs that give other figures
     - setup trial 50.1 ps off, slow SPEF trial 481 of 501 sampled nets off, typical SPEF trial 501 sampled nets
       off
