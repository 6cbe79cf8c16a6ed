Integration
===========

The block is hardened flat and handed to chip integration as an L-shaped hard macro that wraps around the control
processor cluster. Its function, ports and registers are given in the specification and in the Interface chapter.

Outline
-------

The outline is a six-point polygon, the bounding rectangle less its top-right quarter, which is the notch for the
cluster. The figures are those of the frozen RTL (Floorplan, Outline in the specification).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - bounding rectangle
     - 3,496.32 x 2,086.56 um
   * - notch (top-right quarter)
     - 1,748.16 x 1,043.28 um
   * - area of the L
     - 5.4715 mm2
   * - vertices, counterclockwise from the origin (um)
     - (0, 0), (3496.32, 0), (3496.32, 1043.28), (1748.16, 1043.28), (1748.16, 2086.56), (0, 2086.56)

The abstract is the L itself. The notch holds no obstruction, pin or supply of the block, so the cluster can be
placed right up to the two inner edges. The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid,
so the abstract obstructs these layers over the L. TopMetal2 is left free over the whole block for the chip.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 46 8 10 12

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch (um)
   * - bottom, centre of the long leg
     - ``ctl_clken``, ``clk``, ``rst_n``
     - 3
     - Metal2
     - 4.8
   * - bottom, under TB0
     - ``s_axis_*``
     - 67
     - Metal2
     - 4.8
   * - bottom, under TB1
     - ``m_axis_*``
     - 67
     - Metal2
     - 4.8
   * - floor of the notch
     - AXI4-Lite write address, data and response channels
     - 56
     - Metal2
     - 4.8
   * - wall of the notch
     - AXI4-Lite read channels, ``irq``, ``ctl_rst_n``
     - 52
     - Metal3
     - 4.2
   * - left, low on the long leg
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - Metal3
     - 4.2

The streams face the DMA below the block, the AXI4-Lite port and the interrupt face the cluster in the notch, and
the test pins face the chip's test controller on the left. Each pin is 0.20 um wide and 0.72 um deep, and the
exact positions are given by the LEF abstract.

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
inside the block on its own clock, and every register is cleared and released only at a clock edge of its domain.
``clk`` must therefore run while ``rst_n`` is low and at its release, and ``ctl_clken`` must keep toggling while
``ctl_rst_n`` is low and at its release. The minimum low times and the effect of each reset alone are given in the
Interface chapter. In ``test_mode`` both synchronizers are bypassed and the reset ports act on the flops directly,
so the test controller must hold both resets high while it shifts.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V, for cells and macros, and the array supply of every macro is
connected to VDD. The grid uses Metal1 followpins,
horizontal Metal5 straps and vertical TopMetal1 straps, and has no ring. Each rail is fed at five TopMetal1 taps
along the long leg, which must lie under straps of the chip's TopMetal2 grid and be connected to them by vias. The
tap positions are given by the supply pins in the LEF abstract. For the outline above they are the following.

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
