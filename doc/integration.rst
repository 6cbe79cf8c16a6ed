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

Pins
----

Every signal pin is a rectangle of 0.20 x 0.72 um on the edge, 0.72 um deep into the L. Along each edge the pins
stand in the order of the ports listed, bus bits from 0 upward, at the pitch given. The positions are those of
the pin centres.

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
(``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``), so that the chip's antenna check can count them.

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
along the long leg, which must lie under straps of the chip's TopMetal2 grid and be connected to them by vias. Each
tap is a supply pin of the LEF abstract, a 6.0 x 6.0 um square of TopMetal1 centred on the feed point, on the
block's own 6 um strap of that rail. These are the only supply pins of the abstract. For the outline above the
feed points are the following.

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
half rate) are in the specification's Power chapter (run 014).

Test
----

``test_mode`` is static. It is 0 in functional operation and 1 for scan. Scan is full, in eight chains from
``scan_in[i]`` to ``scan_out[i]``, shifting while ``scan_en`` is 1 on ``scan_clk``. ``scan_out`` is 0 while
``test_mode`` is 0. The memory BIST is started from the ``CTRL`` register and runs on ``clk`` in functional mode
(Interface chapter, Memory BIST).

Hand-off views
--------------

The views are built from the final database of the flow (``6_final.odb``, ``.gds`` and ``.v`` of the variant)
into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Content
   * - GDS
     - ``gds/mtf.gds``
     - the final layout with the SRAM macros, the file that sign-off reads
   * - netlist
     - ``netlist/mtf.v``
     - the scan-inserted final netlist as the flow wrote it, without supply pins, filler cells and antenna diodes
   * - netlist with supplies
     - ``netlist/mtf_pg.v``
     - the same netlist with the ports ``VDD`` and ``VSS`` and every cell's and macro's supply pins connected,
       antenna diodes included and filler cells left out, for the SoC's LVS
   * - LEF
     - ``lef/mtf.lef``
     - the abstract of the L described under Outline, Pins and Power
   * - Liberty
     - ``lib/mtf_slow.lib``, ``mtf_typ.lib``, ``mtf_fast.lib``
     - timing model of the routed and extracted block in ``func`` mode at each corner
   * - SPEF
     - ``spef/mtf_slow.spef``, ``mtf_typ.spef``, ``mtf_fast.spef``
     - parasitics extracted from the final layout, one file a corner
   * - SDC
     - ``sdc/mtf_func.sdc``, ``sdc/mtf_shift.sdc``
     - the constraints of each mode with every port delay as a plain number
   * - power and drop
     - run records
     - power of each workload and the static drop of each rail at full load

The Liberty of each corner is the kit's: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C
for the cells and -55 C for the SRAMs). The parasitics are extracted with OpenRCX as in the flow's final report,
with the platform's rules, which hold a single model. The three SPEF files therefore hold the same values. The
kit's own minimum, nominal and maximum rule sets were tried on a small routed block and gave 2.2, 2.5 and 2.7 times
the wire capacitance of the platform's rules, so they are not mixed with them. A slow corner at maximum and a fast
corner at minimum RC need a rule set of each from the same source.

Timing model
~~~~~~~~~~~~

Each model is written by OpenROAD's ``write_timing_model`` in a session of its own, from the final database, that
corner's SPEF and the ``func`` constraints with three changes. The driving cell is left out, because the model
maker would count the driver of the ``clk`` port into every arc. The derates are left out, as the model maker
ignores them. ``ctl_clk`` is folded onto ``clk``, as the model maker keeps only clocks that enter at a port.

The model therefore has the following properties, which the SoC's timing must allow for.

- Every setup, hold and clock-to-output arc is related to ``clk``, the AXI4-Lite ports and ``irq`` too. Their
  registers run on ``ctl_clk``, which rises with every second rising edge of ``clk`` at the pin. The SoC times these
  ports with its 50 MHz clock and a multicycle of two ``clk`` periods, with the hold check at the launching edge:
  ``-setup 2`` and ``-hold 1`` on the inputs, and ``-setup -start 2`` and ``-hold -start 1`` on the outputs.
- The arcs hold no on-chip variation. The SoC applies its own derates to the clock-to-output arcs and must allow
  for the block's share of the variation in the setup and hold arcs, which a cell derate does not reach.
- Each output has one clock-to-output arc, the late delay, which the SoC's timer also uses for hold. The early
  delay is shorter, so hold at the outputs must be judged with the margin given under Results below.
- ``rst_n`` and ``ctl_rst_n`` carry setup arcs against ``clk`` that count the clock latency. The block's own bound
  on them, 10 ns from the port to the synchronizers without clock latency, is not in the model and must be kept in
  the SoC's constraints.
- Every input that reaches a register has its pin capacitance. The write data bits above bit 12 and the strobes of
  bytes 2 and 3 drive nothing (Interface chapter), so their capacitance is 0.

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

The views are built with ``make -j4 views`` (``flow/views.mk``) after ``make final``, and checked with
``make views-check``. Each session of the build runs on one thread. ``make views-bad-inputs`` runs the checks on
inputs that they must reject. The checks are the following.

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
       wrapper and flat on the final netlist with that corner's SPEF, each in a session of its own, under the same
       constraints. Input setup and hold must agree within 10 ps and output setup within 20 ps. Output hold and the
       resets are reported, for the reasons under Timing model.
   * - SDC (``flow/check_sdc.py``)
     - For each mode, the worst setup slack of every port at the slow corner and the worst hold slack at the fast
       corner, under the source SDC and under the delivered one. The delivered file may be at most 5 ps looser at any
       port.

Results
~~~~~~~

These are the figures of run 014, built by ``make signoff`` from its final database. The flat timing that the
model is held to is OpenSTA on the final netlist with the SPEF of each corner, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result, run 014
   * - LEF
     - passed: 264 signal pins with the database's and the GDS's shape and layer, 137 on the bottom edge, 56 on the
       floor and 52 on the wall of the notch and 19 on the left edge, five supply pins a rail at the feed points,
       the L covered on Metal1 to TopMetal1, nothing over the notch or on TopMetal2
   * - drop-in trial
     - passed: no area shared with the notch block, every block pin reachable
   * - Liberty, input setup and hold
     - hold within 0.1 ps at every corner; setup within 8.9 ps (typical) and 5.3 ps (fast), and 12.9 ps at the slow
       corner on 16 AXI4-Lite inputs, against a tolerance of 10 ps, so the check fails there
   * - Liberty, output setup
     - within 12.9 ps (slow), 6.9 ps (typical) and 5.9 ps (fast), tolerance 20 ps
   * - Liberty, output hold
     - reported, not checked: the model's slack exceeds flat timing by up to 844 ps (slow), 500 ps (typical) and
       334 ps (fast), because the model has only the late clock-to-output delay
   * - SDC
     - passed in both modes: never more than 5 ps looser than the source constraints, and tighter by up to 399 ps
       (``func`` setup), 185 ps (``func`` hold), 464 ps (``shift`` setup) and 231 ps (``shift`` hold)

The AXI4-Lite ports are timed in the model against ``clk``, with ``ctl_clk`` folded onto it, because the
model writer drops arcs to registers of a generated clock. At chip level those paths take a multicycle of 2
against ``clk``. Every check rejected its bad input (``make views-bad-inputs``, on the trial database of the
first build): the rectangular abstract that OpenROAD writes failed the LEF check and the drop-in trial, a ``clk``
pin moved by one pitch and a TopMetal2 obstruction failed the LEF check, a setup value 50 ps off failed the
Liberty check, a stream input delay 100 ps short failed the SDC check, and a missing GDS stopped the LEF check as
unable to run.

The power of each workload, its drop and the block's share of the chip's IR budget are in the specification's
Power chapter (run 014). The block drops 5.30 mV of the 24 mV allowed from the chip's TopMetal2 grid at 1.25
times full load, and the chip's own drop down to the feed points adds to it.

Not run: the SoC's LVS with ``netlist/mtf_pg.v``, a chip-level route to the pins of the abstract, any model of the
``shift`` mode, ``views-bad-inputs`` on the final database, and the drop for the idle and half-rate workloads.
