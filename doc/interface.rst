Interface
=========

The block is seen from the SoC through two AXI4-Stream ports on the core clock, one AXI4-Lite slave port on the
control clock, an interrupt, two resets and the test pins. This chapter gives everything that a testbench needs to
check the block from its ports. The algorithm that computes the output stream is given in the specification chapter.

Ports
-----

========================  =====  =====  ============  ==========================================================
Port                      Dir    Width  Clock         Function
========================  =====  =====  ============  ==========================================================
``clk``                   in     1      (clock)       Core clock, 100 MHz
``ctl_clken``             in     1      ``clk``       Control clock enable from the SoC clock generator
``rst_n``                 in     1      async         Core reset, active low
``s_axis_tdata``          in     64     ``clk``       Input tile beat, eight pixels
``s_axis_tvalid``         in     1      ``clk``       Input beat valid
``s_axis_tlast``          in     1      ``clk``       Last beat of a tile
``s_axis_tready``         out    1      ``clk``       Input beat accepted when high with ``tvalid``
``m_axis_tdata``          out    64     ``clk``       Output beat, eight filtered pixels
``m_axis_tvalid``         out    1      ``clk``       Output beat valid
``m_axis_tlast``          out    1      ``clk``       Last beat of a filtered tile
``m_axis_tready``         in     1      ``clk``       Output beat taken when high with ``tvalid``
``s_axil_awaddr``         in     12     ``ctl_clk``   Write address (byte address)
``s_axil_awvalid``        in     1      ``ctl_clk``   Write address valid
``s_axil_awready``        out    1      ``ctl_clk``   Write address ready
``s_axil_wdata``          in     32     ``ctl_clk``   Write data
``s_axil_wstrb``          in     4      ``ctl_clk``   Write byte strobes
``s_axil_wvalid``         in     1      ``ctl_clk``   Write data valid
``s_axil_wready``         out    1      ``ctl_clk``   Write data ready
``s_axil_bresp``          out    2      ``ctl_clk``   Write response, always OKAY (``2'b00``)
``s_axil_bvalid``         out    1      ``ctl_clk``   Write response valid
``s_axil_bready``         in     1      ``ctl_clk``   Write response ready
``s_axil_araddr``         in     12     ``ctl_clk``   Read address (byte address)
``s_axil_arvalid``        in     1      ``ctl_clk``   Read address valid
``s_axil_arready``        out    1      ``ctl_clk``   Read address ready
``s_axil_rdata``          out    32     ``ctl_clk``   Read data
``s_axil_rresp``          out    2      ``ctl_clk``   Read response, always OKAY (``2'b00``)
``s_axil_rvalid``         out    1      ``ctl_clk``   Read data valid
``s_axil_rready``         in     1      ``ctl_clk``   Read data ready
``ctl_rst_n``             in     1      async         Control reset, active low
``irq``                   out    1      ``ctl_clk``   Interrupt, active high level
``scan_clk``              in     1      (clock)       Scan shift clock, 25 MHz
``test_mode``             in     1      static        Selects ``scan_clk`` and bypasses the reset synchronizers
``scan_en``               in     1      ``scan_clk``  Scan shift enable
``scan_in``               in     8      ``scan_clk``  Scan chain inputs
``scan_out``              out    8      ``scan_clk``  Scan chain outputs, held at 0 while ``test_mode`` is 0
========================  =====  =====  ============  ==========================================================

In functional operation ``test_mode`` and ``scan_en`` are 0 and ``scan_clk`` may stop.

Clocks
------

``clk`` runs at 100 MHz. The control clock ``ctl_clk`` is ``clk`` gated by ``ctl_clken`` inside the block, so it
runs at 50 MHz. The SoC asserts ``ctl_clken`` in every second core cycle, in the core cycle that ends at each rising
edge of its 50 MHz clock. ``ctl_clk`` therefore rises together with the SoC's 50 MHz clock, and the AXI4-Lite master
is clocked by that clock. The AXI4-Lite port and ``irq`` sample and change only at rising edges of ``ctl_clk``: an
output of that port never changes after a rising edge of ``clk`` at which the 50 MHz clock does not rise.

Input stream
------------

A tile is 64 x 64 pixels of 8 bits, sent as 512 beats in raster order. Pixel (x, y) is byte ``x % 8`` of beat
``8 * y + x / 8``, so the leftmost pixel of a beat is in ``tdata[7:0]``. ``tlast`` marks beat 511. The block
numbers the accepted beats of each tile from 0, and a tile ends at beat 511 or at ``tlast``, whichever comes first.

=================  ==========  ========================================================================
Beat               ``tlast``   Result
=================  ==========  ========================================================================
511                1           The tile is complete.
511                0           The tile is complete, and ``IRQ_STATUS.FRAMING`` is set.
0 to 510           1           The beat and the earlier beats of the tile are discarded, and
                               ``IRQ_STATUS.FRAMING`` is set. No output tile is sent for them and
                               ``TILE_COUNT`` does not count them.
=================  ==========  ========================================================================

The beat after the end of a tile, complete or discarded, is beat 0 of the next tile. A source that has lost its
place, for example because ``rst_n`` was pulsed alone in the middle of a tile while the source went on, is
realigned at its next ``tlast``. The block discards the misaligned part there, and the tiles after it are whole.

``s_axis_tready`` is high when a tile buffer can take the beat, and in the core cycle after the last beat of a
tile, in which the next beat can enter the input register and wait there for a buffer. It is low in these cases:

- from the synchronized assertion of the core reset to its synchronized release (see Resets),
- for beat 0 of a tile, from the synchronized assertion of the control reset to its synchronized release. Beats 1
  to 511 of a tile that has already started are still accepted,
- from the core cycle after an accepted BIST start until the BIST ends,
- from the second core cycle after the last beat of a tile, while the other buffer holds a tile that has not been
  read into the label banks or the labels of a tile that is being streamed out.

With the output held, the block takes two whole tiles and beat 0 of a third, which waits in the input register.
``STATUS.IN_FULL`` is 1 during a hold for the last reason, from its fourth core cycle to its last. At the end of a
hold or a BIST, ``s_axis_tready`` rises one core cycle later when no beat is offered, and ``IN_FULL`` then falls one
core cycle before it. A source may hold ``tvalid`` low between beats.

Tiles are sent with an overlap of 16 pixels: for a frame, tile (i, j) starts at pixel (48 i - 8, 48 j - 8), so the
interiors of neighbouring tiles abut. Pixels of a tile that lie outside the frame are sent as 0. The block treats
every tile alone, and the interiors together form the filter of the whole frame, in which a node that reaches the
frame border is removed or kept by its area and box alone (see the specification chapter, Tile edge and overlap).

Output stream
-------------

For each input tile the block sends the filtered 48 x 48 interior, pixels x and y from 8 to 55, as 288 beats in
raster order with the same packing as the input (six beats a row). ``tlast`` is high on beat 287. Output tiles leave
in input order. ``m_axis_tvalid`` stays high with ``tdata`` and ``tlast`` unchanged until the beat is taken. Back
pressure on ``m_axis_tready`` for any time loses no data: when the output is held, the block stops taking input
once its buffers are full.

The output pixel is defined in the specification chapter (max-tree attribute filter with the area threshold and
the box limit of ``THRESHOLD``, nodes touching the tile edge kept).

Registers
---------

The registers are 32 bits wide at word-aligned byte addresses. Bits not listed read 0 and ignore writes. A read or
write of an address that is not listed completes with OKAY, reads 0 and changes nothing, and an address whose bits
1:0 are not 0 is not listed. Writes honour ``s_axil_wstrb`` byte by byte. Every write takes effect at the
``ctl_clk`` edge at which ``s_axil_bvalid`` rises.

=======  ===============  ======  ==========  ==========================================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  ==========================================================
0x000    ``ID``           RO      0x4D5446nn  [31:8] constant 0x4D5446, [7:4] metal revision, [3:0] lanes
0x004    ``CTRL``         WO      0           [0] ``BIST_START``: writing 1 starts the memory BIST (see below),
                                              reads 0
0x008    ``STATUS``       RO      0           [0] ``TILE_BUSY``, [1] ``BIST_BUSY``, [2] ``IN_FULL``
0x00C    ``THRESHOLD``    RW      0           [12:0] area threshold of removed nodes, [15:13] ``BOX_LIMIT``
0x010    ``IRQ_STATUS``   RW1C    0           [0] ``TILE_DONE``, [1] ``BIST_DONE``, [2] ``FRAMING``,
                                              [3] ``IN_HELD``
0x014    ``IRQ_ENABLE``   RW      0           [3:0] enables, one per ``IRQ_STATUS`` bit
0x018    ``TILE_COUNT``   RO      0           [15:0] tiles sent on the output stream since the core reset, wraps
0x01C    ``NODE_COUNT``   RO      0           [12:0] max-tree nodes of the last flooded tile
0x020    ``BIST_RESULT``  RO      0           [4:0] fail flag per memory group, [8] ``PASS``
=======  ===============  ======  ==========  ==========================================================

The reset value of ``ID`` holds the number of neighbour lanes in its low bits and the metal revision in bits 7:4.
The metal revision counts the releases that changed only the metal layers: it reads 0 in releases 1.0 to 1.2 and
1 in release 1.3, so ``ID`` reads 0x4D544604 with four lanes up to release 1.2 and 0x4D544614 in release 1.3.
``STATUS.TILE_BUSY`` is 1 from the acceptance of beat 0 of a tile until its last output beat has been taken or the
tile has been discarded.
``STATUS.BIST_BUSY`` is 1 from the accepted BIST start to its end. ``STATUS.IN_FULL`` shows a hold of the input for
full buffers (see Input stream).

``IRQ_STATUS.TILE_DONE`` is set when the last beat of an output tile is taken, ``BIST_DONE`` when the BIST ends,
and ``FRAMING`` as described under the input stream. Writing 1 to a bit clears it. If an event and a clearing
write meet in one ``ctl_clk`` cycle, the event wins and the bit stays 1. ``irq`` is high while any bit of
``IRQ_STATUS`` is 1 together with its ``IRQ_ENABLE`` bit, and it changes at the same ``ctl_clk`` edge as those bits.

``IRQ_STATUS.IN_HELD`` comes with release 1.3. It marks a hold of the input for full buffers, during which the
camera interface, which cannot stall the sensor, loses lines upstream. It is set at a rising edge of ``ctl_clk`` at
which ``STATUS.IN_FULL`` is 1 and was 0 at the edge before, which is the first edge of the hold at which ``IN_FULL``
reads 1, at the end of the hold's fourth or fifth core cycle. A hold gives at most one event, so a clear during the
hold sticks until the next hold begins, and a hold shorter than 6 core cycles may give none. The sample of
``IN_FULL`` at the edge before is cleared by the control reset, so a hold that lasts through the release of the
control reset sets the bit at the first edge after it. Releases 1.0 to 1.2 read bit 3 of both registers as 0.
Software written for them sees no change unless it sets ``IRQ_ENABLE`` bit 3, but a write of all ones to
``IRQ_ENABLE`` now enables ``IN_HELD`` as well.

``THRESHOLD.BOX_LIMIT`` holds the box limit of removed nodes modulo 8 and reads back as written. Bits 15:13 share
byte 1 with bits 12:8 of the area threshold, so both are written with ``s_axil_wstrb[1]``, and a write with
strobes 0011 or 0010 writes the whole field. The field and its encoding come with release 1.1. Release 1.0 has a
fixed limit of 8, ignores write data in bits 15:13 and reads them as 0.

======  ==============================
Code    Box limit (width and height)
======  ==============================
0       8 pixels, the reset value
1 to 7  1 to 7 pixels
======  ==============================

A full-word write with bits 15:13 at 0, as software for release 1.0 makes it (0x00000028 for an area threshold
of 40), sets the limit to 8, so such software sees the filter of release 1.0. Every code is a valid limit. A limit
above 8 cannot be set, because the 16-pixel overlap keeps the tile edge exact only for limits up to 8 (see the
specification chapter, Tile edge and overlap).

``BIST_RESULT`` holds the outcome of the last completed BIST run: bit 0 the 512x64 group (both tile buffers and the
out-level memory), bit 1 the 1024x32 group (the four label banks), bit 2 the two-port 256x32 queue memory, bit 3
the 256x64 pending-node memory, bit 4 the 1024x64 group (the four node banks). ``PASS`` is 1 when the run ended with
no fail flag. A new BIST start clears the register.

Status timing
~~~~~~~~~~~~~

A read returns the value that a field holds in the core cycle that ends at the ``ctl_clk`` edge accepting the read
address. The table gives the first core cycle in which a field holds its new value, counted from the core cycle of
its event at the ports, which is cycle 0. That is the cycle of the transfer, or the first cycle of the new
``s_axis_tready`` level when a beat is offered (see Input stream). Where two figures are given, the phase of
``ctl_clken`` selects one. ``STATUS.IN_FULL`` and ``IRQ_STATUS.IN_HELD`` are given under Input stream and Registers.

==============================  ==================================================================  ======
Field                           Event at the ports                                                  Cycle
==============================  ==================================================================  ======
``STATUS.TILE_BUSY`` to 1       beat 0 of a tile accepted                                           1
``STATUS.TILE_BUSY`` to 0       last output beat of the last tile in the block taken, or that tile  1
                                discarded by an early ``tlast``
``TILE_COUNT`` counts a tile    last output beat of the tile taken                                  2
``IRQ_STATUS.TILE_DONE`` set    last output beat of a tile taken                                    2 or 3
``IRQ_STATUS.FRAMING`` set      the beat with the framing error accepted                            3 or 4
``STATUS.BIST_BUSY`` to 1       ``s_axis_tready`` falls at a BIST start                             0
``BIST_RESULT`` cleared         ``s_axis_tready`` falls at a BIST start                             0
``STATUS.BIST_BUSY`` to 0       ``s_axis_tready`` rises at the end of a BIST                        -1
``BIST_RESULT`` written         ``s_axis_tready`` rises at the end of a BIST                        -1
``IRQ_STATUS.BIST_DONE`` set    ``s_axis_tready`` rises at the end of a BIST                        0
==============================  ==================================================================  ======

``NODE_COUNT`` takes the node count of a tile when its flood ends, more than 576 core cycles before the first output
beat of the tile is offered, and keeps it until the flood of the next tile ends.

Threshold of a tile
~~~~~~~~~~~~~~~~~~~

The core copies ``THRESHOLD``, area threshold and box limit together, in the core cycle in which beat 0 of a tile
is accepted. The copy stays with the tile, one for each tile buffer, and the flood latches it when it starts, so
the tile is filtered with it until its last node has closed. A write therefore changes only tiles whose beat 0 is
accepted later, and the rules below apply to both fields alike. The copy takes the value that ``THRESHOLD`` holds
just before the edge of ``clk`` that accepts beat 0.

- A write whose ``bvalid`` rose before that edge applies to the tile.
- A write whose ``bvalid`` rises at that edge or later never applies to the tile. It applies to the next tile whose
  beat 0 is accepted after it.
- A control reset alone never changes the copy of a tile whose beat 0 has been accepted. Tiles whose beat 0 is
  accepted after the reset use the reset value 0 (nothing removed, box limit 8) until ``THRESHOLD`` is written.
  Beat 0 is not accepted while the control domain is in reset.
- A tile discarded by an early ``tlast`` keeps no copy. The next tile takes its own with its beat 0.

Memory BIST
~~~~~~~~~~~

Writing 1 to ``CTRL.BIST_START`` starts the BIST only when no full or partial tile is in the block and no beat is
accepted in the core cycle of the start. That is the core cycle that ends at the ``ctl_clk`` edge after the one at
which ``s_axil_bvalid`` rises. Otherwise the write is ignored, no BIST runs and ``STATUS.BIST_BUSY`` stays 0.
``STATUS.TILE_BUSY`` shows the first condition, since it counts a tile from its beat 0 until its last output beat
has been taken or it has been discarded, except that a start in the first two core cycles after the beat whose
``tlast`` discards a partial tile is also ignored. A start in the core cycle in which the last output beat is taken
is ignored, while one in the next core cycle can be accepted. A start while the BIST runs, or while the core reset
is asserted, is ignored.
``s_axis_tready`` is low from the core cycle after the accepted start until the BIST ends.
The BIST runs March C- on every macro, one group of like macros at a time, through the macros' BIST ports, and
overwrites their contents. It takes at most 40,000 core cycles. The input stays closed for 33,283 to 33,296
core cycles, which are one cycle for each of the ten operations on every word of the six groups in the
specification chapter (Memory BIST) and 3 to 16 cycles for the compare of the last read and the end of the run.
At its end ``BIST_RESULT`` is updated, ``IRQ_STATUS.BIST_DONE`` is set and the input stream opens again.

Meeting requests
~~~~~~~~~~~~~~~~

- A write and a read of one register accepted in the same ``ctl_clk`` cycle: the read returns the value before
  the write.
- A write address and write data may arrive in either order or together. Read and write channels are independent;
  one read and one write can be in progress at once.
- A ``THRESHOLD`` write and beat 0 of a tile: see Threshold of a tile.
- A ``CTRL.BIST_START`` write during a tile, or in the core cycle in which beat 0 is accepted: the beat is taken
  and the write is ignored.
- Beat 0 of a tile offered while the control domain is in reset: it waits, with ``s_axis_tready`` low, until the
  synchronized release of ``ctl_rst_n``.
- An ``IRQ_STATUS`` clear and a new event of the same bit in one cycle: the bit stays 1. For ``IN_HELD`` the event
  is the first edge of a hold at which ``IN_FULL`` reads 1, so a clear in a later cycle of the same hold sticks.
- A stream beat offered in the cycle in which a reset ends: the block does not accept it until ``s_axis_tready``
  is high, which happens in the second core cycle after the synchronized release of ``rst_n``, unless a BIST starts
  in the first. Beat 0 held by ``ctl_rst_n`` is taken from the first core cycle after the synchronized release of
  ``ctl_rst_n``.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous. Inside the block each passes through a two-stage synchronizer on its
own clock, so it both asserts and releases at a rising edge of that clock. The synchronized reset changes at the
second rising edge after the port changes, or at the third when the port changes close to an edge. Ports and
registers of the domain reach their reset values at that edge, and the registers that the other domain reads (see
the specification chapter, Resets) one edge later. Until then the domain runs on, so a transfer can still complete
in the cycles between the fall of the port and the synchronized assertion. A write accepted at the ``ctl_clk`` edge
of the synchronized assertion of ``ctl_rst_n`` gets no response. If it writes ``CTRL.BIST_START``, the BIST still
starts when the block is idle. A write to any other register is lost, and the register takes its reset value.

===============  =========================  ==================================================================
Reset            Minimum low time           Effect
===============  =========================  ==================================================================
``rst_n``        40 ns (4 core cycles)      Core cleared: tiles in flight are dropped, both streams hold
                                            ``tready`` and ``tvalid`` low, a running BIST stops without result
                                            and sets no ``BIST_DONE``.
                                            ``STATUS``, ``TILE_COUNT``, ``NODE_COUNT`` and ``BIST_RESULT`` read 0
                                            once the reset has been low for its minimum time.
                                            Control registers keep their values.
``ctl_rst_n``    80 ns (4 control cycles)   Control registers return to their reset values, the AXI4-Lite ready
                                            and valid outputs are low, ``irq`` is low, and the input stream takes
                                            no beat 0. The core goes on with the tiles in flight, each with its
                                            own threshold copy.
Both             80 ns                      Everything returns to its reset state.
===============  =========================  ==================================================================

The minimum lengths cover the two synchronizer stages, one edge for a change close to an edge, and one more edge for
the registers that are cleared on a clock edge, so every output has its reset value before the port rises. The first
access after a reset may come in the first cycle after the port's ready output rises. No register of a domain
changes between the rising edges of its clock, so a reset of one domain alone never makes the other domain sample a
changing value.

Test
----

When ``test_mode`` is 1, ``scan_clk`` replaces ``clk`` on every register and the reset synchronizers are bypassed.
Full scan runs in eight chains from ``scan_in[i]`` to ``scan_out[i]``, shifting while ``scan_en`` is 1. Every clock
gate passes the clock while ``scan_en`` is 1. While it shifts, the tester holds ``rst_n`` and ``ctl_rst_n`` high and
every other functional input at 0.
