Integration
===========

The block is hardened flat and handed to chip integration as an L-shaped hard macro that wraps around the control
processor cluster. Its function, ports and registers are given in the specification and in the Interface chapter.
This note gives what the chip needs to place, power, clock, reset and test it.

Outline
-------

The outline is a six-point polygon, the bounding rectangle less its top-right quarter, which is the notch for the
cluster. The figures rest on the estimated cell area and are fixed at RTL freeze (Floorplan, Outline in the
specification).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - bounding rectangle
     - 3,520 x 2,180 um
   * - notch (top-right quarter)
     - 1,760 x 1,090 um
   * - long leg (bottom)
     - 3,520 x 1,090 um
   * - short leg (top left)
     - 1,760 x 1,090 um
   * - area of the L
     - 5.755 mm2
   * - vertices, counterclockwise from the origin (um)
     - (0, 0), (3520, 0), (3520, 1090), (1760, 1090), (1760, 2180), (0, 2180)

The abstract is the L itself. The notch holds no obstruction, pin or supply of the block, so the cluster can be
placed right up to the two inner edges. The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid,
so the abstract obstructs these layers over the L. TopMetal2 is left free over the whole block for the chip.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - Edge
     - Ports
     - Pins
     - Clock
   * - bottom, centre of the long leg
     - ``clk``, ``ctl_clken``, ``rst_n``
     - 3
     - ``clk``
   * - bottom
     - ``s_axis_*``, ``m_axis_*``
     - 134
     - ``clk``
   * - inner edges of the notch
     - ``s_axil_*``, ``ctl_rst_n``, ``irq``
     - 108
     - ``ctl_clk``
   * - left
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - ``scan_clk``

The streams face the DMA below the block, the AXI4-Lite port and the interrupt face the cluster in the notch, and
the test pins face the chip's test controller on the left. Pin layers and exact positions are given by the LEF
abstract.

Every port is timed as if driven by ``sg13g2_buf_4`` and loaded with 20 fF. The external share of the cycle that
the chip must meet is listed below, each with a minimum of 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``s_axis_*``, ``m_axis_*``, ``ctl_clken``
     - ``clk``, 10 ns
     - 4.5
     - 4.0
   * - ``s_axil_*``, ``irq``
     - ``ctl_clk``, 20 ns
     - 9.0
     - 9.0
   * - every port in scan shift
     - ``scan_clk``, 40 ns
     - 10.0
     - 10.0

Clocks
------

``clk`` (100 MHz) enters at the centre of the bottom edge, where the root of the block's clock tree sits. The
AXI4-Lite master runs on the SoC's 50 MHz clock, and the block builds its own 50 MHz ``ctl_clk`` by gating
``clk`` with ``ctl_clken``. The chip's clock generator must assert ``ctl_clken`` in every second core cycle,
exactly in the cycle that ends at each rising edge of the 50 MHz clock, and the 50 MHz clock must rise with ``clk``
at the block's pin. Any other phase moves ``ctl_clk`` by 10 ns without any timing report showing it (Clocks in the
specification).

``scan_clk`` (25 MHz) is used only while ``test_mode`` is 1 and may stop otherwise. The delivered constraints
define the three clocks, the generated clock ``ctl_clk`` with ``-source clk -edges {1 2 5}``, the case analysis of
each mode and the port budgets above.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous, active low, and may be asserted in any order. Each is synchronized
inside the block on its own clock, so ``clk`` must run for its release and ``ctl_clken`` must toggle for the
release of ``ctl_rst_n``. The minimum low times and the effect of each reset alone are given in the Interface
chapter. In ``test_mode`` both synchronizers are bypassed and the reset ports act on the flops directly, so the
test controller must hold both resets high while it shifts.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V, for cells and macros, and the array supply of every macro is
connected to VDD. The grid uses Metal1 followpins,
horizontal Metal5 straps and vertical TopMetal1 straps, and has no ring. Each rail is fed at five TopMetal1 taps
along the long leg, which must lie under straps of the chip's TopMetal2 grid and be connected to them by vias. The
tap positions are given by the supply pins in the LEF abstract.

The block's static drop limit is 24 mV per rail at 1.25 times full-load power, counted from the taps, which is
1.6% of 1.2 V at full load. The chip's drop down to the taps adds to it and must be budgeted at chip level. Full
load is the flood of one tile while the next tile loads. The power figures of each workload (full load, idle and
half rate) are handed over with the views.

Test
----

``test_mode`` is static. It is 0 in functional operation and 1 for scan. Scan is full, in eight chains from
``scan_in[i]`` to ``scan_out[i]``, shifting while ``scan_en`` is 1 on ``scan_clk``. ``scan_out`` is 0 while
``test_mode`` is 0. The memory BIST is started from the ``CTRL`` register and runs on ``clk`` in functional mode
(Interface chapter, Memory BIST).

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - layout of the L, with the SRAM macros
   * - LEF
     - abstract with the L outline, pins, supply taps and obstructions
   * - Liberty
     - timing abstract of the ports at the slow and fast corners
   * - netlist
     - scan-inserted gate-level Verilog
   * - SPEF
     - extracted parasitics of the block
   * - SDC
     - constraints of each mode (``func`` and ``shift``)
   * - power and drop
     - power of each workload and the static drop of each rail at full load

The Makefile of the repository builds every view from a clean checkout with the installed tools.
