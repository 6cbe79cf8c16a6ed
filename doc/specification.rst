Specification
=============

Malachite-MTF is the max-tree attribute filter of the inspection camera SoC. It removes small bright defects
and noise from 8-bit images before the SoC measures them. The DMA sends the image as 64 x 64 tiles that overlap
by 16 pixels. The block builds the max-tree of each tile by flooding, removes the nodes that are small and clear
of the tile edge, and returns the filtered 48 x 48 interior of the tile. It is one flat level, ``mtf``, in the
IHP SG13G2 PDK with 13 SRAM macros and a 100 MHz core clock. What is seen at the ports and registers is given in
the Interface chapter and is not repeated here.

Function
--------

Max-tree
~~~~~~~~

For a tile *f* and a level *h*, the pixels with *f* >= *h* split into 4-connected components. A component at
level *h* that holds at least one pixel of value exactly *h* is a node of level *h*. The nodes form a tree under
inclusion, the max-tree. Its root is the whole tile at the level of its darkest pixel, and the parent of a node is
the smallest node of lower level that contains it. Every pixel belongs to the node of its own gray level, and a
node's area and bounding box include the pixels of all its descendants.

Removal rule
~~~~~~~~~~~~

A node is removed when all of the following hold, and kept otherwise:

- its area is less than the tile's area threshold,
- its bounding box is at most *B* pixels wide and at most *B* pixels high
  (``xmax - xmin + 1 <= B`` and ``ymax - ymin + 1 <= B``), where *B* is the tile's box limit,
- it does not touch the tile edge, which means ``xmin > 0``, ``xmax < 63``, ``ymin > 0`` and ``ymax < 63``.

A threshold of 0 removes nothing. The root always touches the edge and is always kept.

The area threshold and the box limit are the two fields of ``THRESHOLD``. Release 1.0 has a fixed box limit of 8.
Release 1.1 makes it programmable from 1 to 8 in bits 15:13, which hold the limit modulo 8, so code 0 stands for 8.
Code 0 is the reset value and the value that every write of release 1.0 software leaves, so such software sees the
filter of release 1.0. The encoding is given in the Interface chapter (Registers).

Each output pixel takes the level of the nearest kept node on the path from its own node to the root. The
criterion is increasing. A descendant of a removed node has a smaller area and a box inside its ancestor's box, and
it cannot touch the edge, so it is removed too. The removed nodes therefore form whole subtrees, and every pixel of
such a subtree takes the level of the kept node from which the subtree hangs. Put another way, the output at pixel
*p* is the highest level *h* <= *f(p)* at which the component of *p* is kept.

Tile edge and overlap
~~~~~~~~~~~~~~~~~~~~~

The interior of a tile is x and y from 8 to 55, so every interior pixel is at least 8 pixels from each tile edge.
Neighbouring tiles overlap by 16 pixels, and their interiors abut. For an interior pixel *p* and a level *h* <=
*f(p)*, let *C* be the component of *p* in the tile and *C'* its component in the whole image. *C* is a subset of
*C'*. Two cases cover every level.

- *C* touches the tile edge. It is kept in the tile. *C'* contains *C*, so it reaches from *p* to the edge pixel,
  which spans at least 9 pixels in x or in y. Its box exceeds any box limit of 8 or less, and it is kept in the
  image too.
- *C* does not touch the tile edge. All 4-neighbours of its pixels lie inside the tile, and those outside *C* are
  darker than *h*. *C* is then a whole component of the image, *C'* equals *C*, and area and box are the same in
  both. Neither is kept for touching an edge, so the decision is the same.

The keep decision therefore agrees at every level, and every interior pixel is filtered exactly as in the whole
image. This holds because the box limit does not exceed the margin between the interior and the edge (8 pixels).
A larger box limit would need a larger overlap, so no limit above 8 can be programmed.

The whole image is the frame, filtered by the same rule except that its border keeps no node. A node that reaches
the frame border is removed or kept by its area and box alone. The tiles along the border hold pixels outside the
frame, which the source sends as 0. At every level *h* >= 1 these pixels are darker than *h* and belong to no
component, so both cases above hold as they stand. At level 0 the component is the whole tile, which touches the edge
and is kept, as the whole frame is. Repeating the border pixels outward instead would break the second case. With a
background of 50, one pixel of 200 at (0, 100) and a threshold of 10, the frame removes the pixel, but its tile would
hold a row of nine pixels of 200 that reaches the tile edge and is kept.

Block structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 50 20

   * - Module
     - Clock
     - Function
     - Macros
   * - ``mtf``
     -
     - Top level, macro instances
     -
   * - ``clock_reset``
     -
     - Scan clock mux, unit clock gates, reset synchronizers
     -
   * - ``tile_sequencer``
     - ``clk_root``
     - Tile phases, unit clock enables, BIST start, status for the registers
     -
   * - ``axis_in``
     - ``clk_in``
     - Input skid buffer, beat count, tile buffer fill, darkest pixel and threshold copy of each tile
     - TB0, TB1
   * - ``tile_init``
     - ``clk_init``
     - Copies a tile from its buffer into the label banks, takes the tile's threshold copy and seed
     -
   * - ``label_xbar``
     - ``clk_flood``
     - Routes init writes, flood lanes, link fetch, flood writes and label copy to the four banks
     - LB0 to LB3
   * - ``flood_ctrl``
     - ``clk_flood``
     - Pop, neighbour lanes, compare, push, climb, close, bank write queues, hazard checks
     -
   * - ``level_queue``
     - ``clk_flood``
     - Level stacks, caches of the current and saved level, occupancy bitmap, parent search
     - HQ
   * - ``pending_nodes``
     - ``clk_flood``
     - Pending node of each level, pending bitmap, merge, keep decision, node record
     - PN
   * - ``node_store``
     - ``clk_node``
     - Node records by closing order
     - NB0 to NB3
   * - ``restore_walk``
     - ``clk_walk``
     - Walk in reverse closing order, out level of each node
     - RL
   * - ``axis_out``
     - ``clk_out``
     - Label copy, out-level lookup, beat packing, output skid buffer
     - TB0, TB1, RL (read side)
   * - ``ctl_regs``
     - ``ctl_clk``
     - AXI4-Lite slave, registers, interrupt
     -
   * - ``mbist``
     - ``clk_bist``
     - March C- on every macro through its BIST port
     - All
   * - ``sram_1p``, ``sram_2p``
     - ``clk_root``
     - Macro wrappers with the read data register
     -
   * - ``clock_gate``, ``clock_mux``, ``reset_sync``
     -
     - Cell wrappers
     -

The number of neighbour lanes is the parameter ``LANES`` of ``mtf`` (4 by default, 2 to 4 accepted).

Tile flow
---------

A tile passes through five phases. Load and stream overlap with the phases of other tiles, so the tile period is
the sum of init, flood and walk.

.. list-table::
   :header-rows: 1
   :widths: 10 16 40 34

   * - Phase
     - Unit
     - Memories
     - Cycles per tile
   * - load
     - ``axis_in``
     - the free tile buffer (write)
     - 512 beats, during the flood of the tile before
   * - init
     - ``tile_init``
     - tile buffer (read), LB0 to LB3 (write)
     - 1,024, one word of four pixels to each bank every cycle
   * - flood
     - ``flood_ctrl``
     - LB0 to LB3, HQ, PN, NB0 to NB3 (write)
     - depends on the image, see Cycle budget
   * - walk
     - ``restore_walk``, ``axis_out``
     - NB0 to NB3 (read), RL (write), LB0 to LB3 (read), tile buffer (write)
     - the larger of the node count and 576
   * - stream
     - ``axis_out``
     - tile buffer (read), RL (read)
     - 2,304, during init and flood of the next tile

During the load, ``axis_in`` numbers the accepted beats and writes beat *w* of the tile to word *w* of the free
buffer. With beat 0 it copies ``THRESHOLD``, area threshold and box limit together, and the copy goes with the
beat through the input register into a register beside the buffer, one for each buffer. The copy of a buffer is
replaced only when beat 0 of the next tile is written there, which needs the buffer free, so the tile before has
long been flooded. A ``tlast`` before beat 511 sets the beat count back to 0 without changing buffers, and the next
tile overwrites the partial one in place. The discarded tile never completes the seed search or enters the tile
sequencer's queue, and the tile sequencer takes it off the tile count of ``STATUS.TILE_BUSY`` in the cycle of its
last beat.

Init reads the tile from its buffer and writes each pixel's gray level into its label bank with the state
unvisited. The darkest pixel of the tile, first in raster order among equals, was found by ``axis_in`` during the
load and is the seed of the flood. Init also takes the buffer's threshold copy, and the flood latches it at its
start. When a ``THRESHOLD`` write applies to a tile is given in the Interface chapter (Threshold of a tile).

During the walk, ``axis_out`` copies the 2,304 interior labels from the label banks into the tile buffer that init
has just emptied. Once the walk and the copy have both finished, the stream starts. It reads the labels back from
that buffer and each label's out level from RL while the next tile runs init and flood. The walk of the next tile
waits until the stream has released RL, and the buffer takes a new tile once the stream has released it. The
heaviest activity is therefore the flood of one tile while the next tile loads, and this is the full load for power.

Memories
--------

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 36

   * - Instances
     - Macro
     - Size (um)
     - Content
   * - TB0, TB1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - tile pixels, then interior labels
   * - LB0 to LB3
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 416.64 x 336.46
     - pixel words
   * - HQ
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - top of each level's stack
   * - PN
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - pending node of each level
   * - NB0 to NB3
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 x 336.46
     - node records
   * - RL
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - out level of each node

Every macro sits behind a wrapper (``sram_1p`` or ``sram_2p``) with a clock gate of its own at the clock root
(Clocks). A read presented in cycle *t* is sampled by the macro at the edge that ends cycle *t*. The wrapper
captures the macro output in its own register at the next edge, on the same gated clock as the macro, so the data
is seen by logic in cycle *t* + 2 and holds until the next read of that port returns. The register is loaded only at the edge after a read of its port. ``MEN`` is high only in a cycle with an access, ``*_DLY`` is tied to 1, and the BIST clock pins receive
``clk_bist``, which is stopped outside BIST.

No result depends on the content of a macro after reset. Init writes every label word before the flood reads it,
HQ and PN are read only for levels whose occupancy or pending bit is set, and node records and out levels are read
only at addresses that the same tile has written.

Tile buffers
~~~~~~~~~~~~

During load and init, word *w* of a tile buffer holds input beat *w*, so pixel (x, y) is byte ``x[2:0]`` of word
``8 y + x[5:3]``. During the walk, ``axis_out`` overwrites the buffer with the interior labels in raster order,
five 12-bit labels a word. Label *k* of a word is in bits ``[12 k + 11 : 12 k]`` and bits [63:60] are 0. The 2,304
labels fill words 0 to 460, the last word holding four.

Label banks
~~~~~~~~~~~

.. list-table:: Pixel word (LB0 to LB3)
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - gray
     - gray level of the pixel, written by init and never changed by the flood
   * - [9:8]
     - state
     - 0 unvisited, 1 queued, 2 labelled
   * - [21:10]
     - link or label
     - while queued, the index of the next pixel down its level's stack (its own index at the bottom), once
       labelled, the node label
   * - [31:22]
     -
     - 0

A pixel index is ``{y[5:0], x[5:0]}``. Pixel (x, y) is stored in bank ``x[1:0] ^ {y[1], 1'b0}`` at address
``{y[5:0], x[5:2]}``. Within one bank each address holds exactly one pixel, because the XOR with a constant maps
the four values of ``x[1:0]`` onto the four banks one to one. The flood writes with a bit mask over [21:8] only.

The four neighbours of every pixel lie in four different banks. Let the pixel be in bank *b*. The left and right
neighbours have ``x[1:0]`` one below and one above, so bit 0 of their bank is the inverse of bit 0 of *b*, and they
differ from each other in bit 1 because their ``x`` values differ by 2. The up and down neighbours keep ``x``, so
bit 0 of their bank equals bit 0 of *b*. Their ``y`` values differ by 2, which always inverts ``y[1]``, so they
differ from each other in bit 1. The four banks are therefore all different, and one of them is *b* itself. With
four lanes, lane *i* reads neighbour *i* of a pixel in the same cycle as the other three. A neighbour outside the
tile leaves its lane idle.

Queue memory
~~~~~~~~~~~~

HQ word *L* holds in [11:0] the index of the top pixel of the linked part of level *L*'s stack. Bits [31:12] are 0.
The word is valid only while the occupancy bit of level *L* is set, and for the current and saved levels the caches
in ``level_queue`` take its place. Port A only reads and port B only writes.

Pending nodes
~~~~~~~~~~~~~

.. list-table:: Pending node word (PN)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - label
     - label of the node
   * - [24:12]
     - area
     - pixels of the node and its closed descendants (1 to 4,096)
   * - [30:25]
     - xmin
     - bounding box
   * - [36:31]
     - xmax
     -
   * - [42:37]
     - ymin
     -
   * - [48:43]
     - ymax
     -
   * - [63:49]
     -
     - 0

PN word *L* holds the pending node of level *L* while its pending bit is set. The pending nodes of the current
level and of the saved level are held in registers of ``pending_nodes`` in the same format. PN is written when a
climb displaces the saved node and read when a close merges into a pending node that is not in the registers.

Node banks
~~~~~~~~~~

.. list-table:: Node record (NB0 to NB3)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - label
     - creation order of the node, 0 to 4,095
   * - [19:12]
     - level
     - gray level of the node
   * - [27:20]
     - parent level
     - level of the parent, the node's own level for the root
   * - [28]
     - kept
     - 1 when the node is kept
   * - [63:29]
     -
     - 0

The record of the node that closed *a*-th (0 to 4,095) is stored in bank ``a[1:0]`` at word ``a[11:2]``. Area and
box are not part of the record. They stay in the pending-node registers and PN, where the merge needs them, and
would not fit next to the other fields in 64 bits (13 bits of area and 24 of box).

Out levels
~~~~~~~~~~

The out level of the node with label *L* is byte ``L[2:0]`` of RL word ``L[11:3]``. The walk writes each byte
with a byte mask, and the stream reads the word of each pixel's label.

Flood
-----

State
~~~~~

The flood keeps a stack of queued pixels for every level. The level being flooded is the current level, and the
level that the flood last climbed from is the saved level. The top two entries of the current stack and the top two
of the saved stack are held in registers. Every entry below them is reached through the link field of the pixel
words, and HQ holds the top of that linked part for every other level. A 256-bit occupancy bitmap marks the levels
with queued pixels, and a 256-bit pending bitmap marks the levels with a pending node. The pending nodes of the
current and saved levels are in registers and the others are in PN.

The bits of the current level are not kept while the level is current, because only levels below it are
searched and a push never goes to the queue memory at the current level. They are written when the flood leaves
the level. A climb sets the occupancy bit and copies the pending state of the level's node into the pending bit,
and a close clears both.

Processing a pixel
~~~~~~~~~~~~~~~~~~

The flood starts with the seed queued at its level. It always works at the current level, which is the highest
level with queued pixels or a pending node. Within a level, pixels are taken from the top of the stack, last in
first out. The order within a level does not change the tree, only the order of labels and records. The
reference model takes pixels first in, first out and creates a node when the flood climbs to its level, so its
labels and record order can differ from the block's while outputs and node counts agree.

A pixel taken from the stack is processed as follows.

1. Its four neighbours are read in the order left, right, up, down. Neighbours outside the tile and neighbours
   that are queued or labelled are ignored.
2. An unvisited neighbour at or below the current level is marked queued and pushed on its own level's stack.
3. An unvisited neighbour above the current level is a climb candidate. If there are several, only the first
   in the order left, right, up, down is taken, and the others stay unvisited.
4. If there is a candidate, the flood climbs. The pixel goes back on top of its own stack, the candidate is marked
   queued, and the candidate's level becomes the current level. The candidate goes from the compare stage straight
   to the neighbour reads as the first pixel of the new level, without passing through a stack.
5. If there is no candidate, the pixel leaves its stack. It is marked labelled, and its link field is overwritten
   with the label of the current level's pending node. If no node is pending at this level, a new node is created
   for it. The pixel is added to the node's area and box.

A pixel that climbed is processed again when the flood returns to its level. It may climb again, to a brighter
neighbour that is still unvisited, or leave. Taking only one brighter neighbour at a time keeps components apart
that touch the pixel but not each other. Pushing all of them at once would let the first of them to close pick a
sibling as its parent.

Closing a node
~~~~~~~~~~~~~~

The node of the current level closes when the level's stack is empty and no pixel in flight can still push at or
above the level. The parent level is then the highest level below the closing one that is occupied or has a
pending node. If there is none, the closing node is the root and the flood ends.

Otherwise the closing node is merged into the node at the parent level. Areas add, and the box is the union of
both boxes. If the parent level is the saved level, the merge uses the saved node's registers. If the parent node
is pending in PN, it is read and merged, which takes two more cycles. If no node is pending at the parent level, a
node is created there, taking the closing node's area and box. The parent level becomes the current level, with
the saved context restored or the top of its stack read from HQ.

At the close, the keep decision is made with the area and box of the closing node and the tile's area threshold
and box limit. Both are the tile's own copy, latched when the flood started, so a write to ``THRESHOLD`` after
beat 0 has no effect on it. The box's width and height less one (``xmax - xmin`` and ``ymax - ymin``) are compared
with the box code less one, taken modulo 8, so code 0 gives 7 and the limit of 8.
A record with label, level, parent level and kept bit is then written to the node banks at the address given by
the closing order.

Labels are given in creation order. A node is created when the first pixel leaves at a level with no pending
node, or at a close when the parent level has none. Every node holds at least one pixel of its own level, so a tile
has at most 4,096 nodes and the labels fit in 12 bits. The number of closes is the tile's node count
(``NODE_COUNT``). Every child closes before its parent, because the parent stays pending at a lower level while the
flood works above it.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Stage
     - Cycle
     - Work
   * - pop
     - 0
     - the top of the current level's cache is taken
   * - read
     - 1
     - the four neighbour reads are presented to the banks (with fewer than four lanes this stage takes two cycles)
   * - wait
     - 2
     - macro access, read data captured in the wrappers
   * - compare
     - 3
     - neighbour words arrive, unvisited neighbours are classified, the climb candidate and the close are decided
   * - execute
     - 4
     - pushes, label write and climb write enter the bank write queues, the pending node is updated, the close
       and the node record are made

A new pixel is popped only while the read and compare stages are empty, so the flood pops at most once every two
cycles and a popped pixel reaches its neighbours' pushes in 4 cycles. The climb candidate enters the read stage in
the cycle after its compare. The searches for the highest occupied and the highest pending level below the current
one run over the bitmaps in every cycle, and their results are registered. Pushes below the current level come
only from the execute stage, so the occupancy search takes those of its own cycle into account through the
highest of them. At a close the registered results are combined with the closing pixel's own pushes below the
level, which the registers have not yet seen, so the close needs no search of its own.

Each label bank serves one access a cycle, in the order neighbour reads, link fetch, queued write. Each bank has a
write queue of four entries, and a compare fires only when every queue has room for what it may add. The link
fetch reads the next entry of the linked part of the current stack when the cache runs low. The linked part is
popped only into an empty pipeline, so that a compare never waits for a link with a pixel behind it.

Hazard rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hazard
     - Rule
   * - Common neighbour
     - Two pixels in flight can share an unvisited neighbour, and the younger pixel's read can be made before the
       older pixel's push has reached the bank. A neighbour pushed or climbed to by a compare counts as visited for
       every later compare until its write has landed and every read made before the landing has been compared. A
       tracker of six entries holds the compared pixels and their pushed directions, and each entry stays three
       cycles after its last write lands. A pixel is popped only if an entry is left for every pixel in flight,
       and a compare that finds no free entry reads its neighbours again instead of holding. The neighbour is
       pushed exactly once.
   * - Speculative pixel
     - A pixel popped while an older pixel has not been compared is speculative. If the older pixel climbs, or its
       compare has to wait, the younger pixel is cancelled. Its label write and pushes are suppressed, and it is
       pushed back on top of its level's stack. After a climb the older pixel is pushed above it, so both are
       processed again when the flood returns to the level.
   * - HQ collision
     - The two-port macro has no collision logic. HQ operations pass in order through one queue. A push to a level
       that is neither current nor saved reads the old top on port A and writes the new top two cycles later on
       port B. If an operation on the same level is in either of the two stages ahead, its top is forwarded and
       the read is skipped. One address is therefore never read and written in one cycle, and port A never writes,
       so the two ports never write one address in one cycle. A fill, the read of a level's top when a close
       returns to it, waits until every push ahead of it has left the queue.
   * - Early close
     - A node closes only when the compares in flight show no push at or above its level. A push below the level
       does not hold the close. The close can take place in the execute stage of the last pixel, because the area
       and box of the current level's node are in registers.
   * - Stale link
     - A link fetch is not made while a write to the same word is waiting in the bank's write queue.

Walk
----

``restore_walk`` reads the node records from address ``NODE_COUNT - 1`` down to 0, which is reverse closing
order. Every child closes before its parent, so the walk meets every parent before its children. While a node is
pending, the flood leaves its level only by a climb, from which it returns, and the nodes it closes in the meantime
are the node's descendants. The closing order therefore lists each subtree as one run ending with its root, and the
walk lists it as one run starting with its root.

The walk keeps one level register R and the kept bit of the node before.

- A kept node's out level is its own level.
- For a removed node, R takes the parent level if the node before it in the walk was kept, and otherwise the lower
  of R and the parent level. The node's out level is the new R.

At the root of a removed subtree that follows a kept node, R becomes the level of the kept parent, which is the
right out level. Inside the subtree every parent level is above that value, so R keeps it. When a removed subtree
follows another removed subtree directly, the parent of the second root is the first root's parent or one of its
ancestors. Its level is not higher, so the lower of the two is the right value. The walk writes one out-level byte
a node.

Label copy and stream
~~~~~~~~~~~~~~~~~~~~~

During the walk, ``axis_out`` reads the labels of rows 8 to 55 from words 2 to 13 of each row in the label banks,
four labels (one from each bank) a read and 576 reads a tile. It packs them five to a word into the tile buffer.
The stream then reads the words back, looks up one label a cycle in RL, and packs eight out levels into each beat,
leftmost pixel in the low byte. An output skid buffer of one beat holds the beat under back pressure. The stream
releases RL and the tile buffer after the last out-level read.

Cycle budget
------------

The tile period is ``T = T_init + T_flood + T_walk``, with ``T_init`` = 1,024 and ``T_walk`` = max(N, 576),
where N is the node count. The flood time follows the
work, not the bank count. With P pops (pixels that leave their stack, 4,096 a tile), C climbs and K closes, the
pixels are processed P + C times. A processing costs about two cycles in the pipeline, a climb adds a loop of
about three cycles from its compare to the compare of the candidate, and a close takes about one cycle. The flood
time is then ``T_flood = 2 P + 5 C + K`` roughly.

The counts below come from the reference model (``python3 -m model.counts`` on the workload and noisy case files
and on every tile of the 640 x 480 workload frame, model as committed in d0ab435). The estimate uses the formula
above.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 10 10 10 9 9

   * - Tiles
     - Pops
     - Processings
     - Climbs
     - Closes
     - Nodes
     - T_flood
     - T
   * - workload case, tile 8
     - 4,096
     - 4,796
     - 700
     - 851
     - 851
     - 12,543
     - 14,418
   * - workload case, tile 9
     - 4,096
     - 4,798
     - 702
     - 846
     - 846
     - 12,548
     - 14,418
   * - workload frame, worst tile (123 of 140)
     - 4,096
     - 4,815
     - 719
     - 877
     - 877
     - 12,664
     - 14,565
   * - noisy case, tile 0
     - 4,096
     - 5,220
     - 1,124
     - 2,401
     - 2,401
     - 16,213
     - 19,638
   * - noisy case, tile 4
     - 4,096
     - 6,144
     - 2,048
     - 2,049
     - 2,049
     - 20,481
     - 23,554

The flood unit bench (``tests/flood/``, four lanes, RTL at commit 9c90778) measures the flood of the same tiles.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Tile
     - Climbs
     - Nodes
     - T_flood estimate
     - T_flood measured
     - T from measured flood
   * - flat tile, one node (directed case, tile 6)
     - 0
     - 1
     - 8,193
     - 9,038
     - 10,638
   * - workload case, tile 8
     - 711
     - 851
     - 12,598
     - 15,470
     - 17,345
   * - workload case, tile 9
     - 702
     - 846
     - 12,548
     - 15,389
     - 17,259
   * - noisy case, tile 0
     - 1,123
     - 2,401
     - 16,208
     - 25,841
     - 29,266
   * - noisy case, tile 4
     - 2,048
     - 2,049
     - 20,481
     - 20,488
     - 23,561

The climb counts of the block differ slightly from the model's because the order within a level differs. The
block takes 2.2 cycles a pixel on the flat tile, against 2 in the estimate. On the twelve workload tiles the flood
takes 13,193 to 15,470 cycles, and ``T_flood = 9,038 + 4.2 (C + K)`` fits every one of them within 230 cycles.
Climbs and closes rise together on these images, so the fit cannot part their costs. Tiles with many small nodes
cost more than the fit. A close that returns to a level other than the saved one has to read the top of that
level's stack from HQ (a fill), and the flood idles for about 3.5 cycles a fill (1,752 fills on noisy tile 0).

The limit is 21,000 cycles a tile on the workload images with four lanes, and VGA at 30 frames/s needs one tile
every 24,000 cycles (14 x 10 interior tiles a frame). The figure that counts is ``FIGURE tile_cycles`` of the
``workload`` run of the testbench, the largest number of core cycles between the last output beats of consecutive
tiles while the input never starves, the first tile left out. At commit 9c90778 that run reports 17,359 cycles,
which agrees with the 17,345 derived from the unit bench and leaves 3,641 cycles below the limit. The noisy case
holds synthetic stress tiles with many one-pixel nodes and is not part of the workload. Its tile 0 exceeds both
limits.

With 2 or 3 lanes the neighbour reads take two cycles, and the limit is the 24,000 cycles of VGA. From its flood in
the flood unit bench, the worst workload tile then has a tile period of about 21,600 cycles with either lane count
(run record Cell count against the number of lanes), within that limit but over the four-lane one. The
``workload`` run checks its limit with four lanes only.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port, bottom edge
     - 10 ns
     - core, macros
   * - ``ctl_clk``
     - output of the control clock gate
     - 20 ns
     - ``ctl_regs``
   * - ``scan_clk``
     - port, left edge
     - 40 ns
     - scan shift (``shift`` mode only)

``clock_mux`` (``sg13g2_mux2_2``) gives the root clock ``clk_root``, which is ``scan_clk`` when ``test_mode`` is 1
and ``clk`` otherwise. Next to it stand eight unit clock gates (``sg13g2_slgcp_1``): ``clk_in``, ``clk_init``,
``clk_flood``, ``clk_node``, ``clk_walk``, ``clk_out``, ``clk_bist`` and ``ctl_clk``. The tile sequencer drives
their enables from registers. Each enable is high while its unit has work, from the first cycle of a phase to the
first cycle after it. ``clk_in`` also runs in every cycle in which ``s_axis_tvalid`` is high and in the cycle
after each accepted beat, in which the beat is written into its tile buffer. ``ctl_clk`` is enabled by the
``ctl_clken`` port.

Each macro has a gate of its own beside them, inside its wrapper, which clocks the macro and the wrapper's read
registers. Its enable is the OR of the enables of the units that access the macro, and of the BIST.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Macros
     - Accessed by
     - Gate enable
   * - TB0, TB1
     - ``axis_in`` (load), ``tile_init`` (read), ``axis_out`` (label copy, read-out)
     - ``in``, ``init``, ``out``, ``bist``
   * - LB0 to LB3
     - ``tile_init``, the flood, the label copy of the walk
     - ``init``, ``flood``, ``walk``, ``bist``
   * - HQ, PN
     - the flood
     - ``flood``, ``bist``
   * - NB0 to NB3
     - ``node_store`` (flood), ``restore_walk`` (walk)
     - ``node``, ``bist``
   * - RL
     - ``restore_walk`` (walk), ``axis_out`` (read-out)
     - ``walk``, ``out``, ``bist``

An edge at which a wrapper has no access and no read to capture changes nothing in it, so the gate may remove it.
The rule is that every access, and the read capture one cycle after a read, falls in a cycle in which the gate's
enable is high. Each unit enable stays high for the first cycle after its phase for that reason. An assertion in
``mtf`` checks the rule at every edge of every testbench run, from the second edge after the core reset is first
seen. The label copy of the walk runs while the walk phase lasts, which ends only when both the walk and the copy
have finished, so ``walk`` covers it.

The clock tree reaches both legs of the L from the root, which is placed at the centre of the long leg next to the
``clk`` pin. The part that never stops is the mux, the buffers that feed the 21 gates beside it, and the subtree
of the registers that run ungated, which hangs from the mux output behind its own balancing chain: the reset
synchronizers, the tile sequencer (with the phase selects of the label banks) and the copy pipeline of
``label_xbar``. The tree builder balances each
subtree's sinks, and the delay that balances the subtrees against each other is placed at the top of each gated
subtree, below its gate, so that it stops with the gate.

The budget of the tree follows from the derate and the hold uncertainty. With 5% of derate on each side, a path
between two subtrees that share only the root loses about a tenth of the insertion delay *L* to the derate, on top
of the skew between its two registers and the 300 ps of setup or 50 ps of hold uncertainty. A macro and its read
registers share their gated subtree down to the macro, so the SRAM read paths of Timing lose only the small part
below their common buffer. The flood's paths between its registers and the label banks cross subtrees, and their
placed slack with ideal clocks was about 0.8 ns. The tree is therefore held to these limits at the slow corner with
extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Limit
     - Cost on a path between subtrees
   * - insertion delay *L*, mean over the registers
     - 4.0 ns
     - 0.4 ns of derate
   * - skew, latest minus earliest register
     - 0.6 ns
     - up to 0.6 ns
   * - spread of the subtrees' mean arrivals
     - 0.2 ns
     - part of the skew

At the fast corner both are about half as large, so the shortest paths between subtrees need about 0.3 ns of hold
delay, one or two delay cells. The flow's own clock report (``make own-clock-tree``) gives every figure of the
table.

``ctl_clk`` is defined in the constraints on the gate's output as a generated clock with
``-source clk -edges {1 2 5}``. It rises with edge 1 of ``clk``, falls with edge 2 and rises again with edge 5,
which is a 20 ns clock high for the first half of every second ``clk`` period. This holds only if ``ctl_clken`` is
high in every second core cycle, in the cycle that ends at each rising edge of the SoC's 50 MHz clock. The gate's
latch is open while ``clk`` is low, so it captures the enable of that cycle, and the gated pulse begins exactly at
the 50 MHz edge. With the enable one cycle late, ``ctl_clk`` would rise 10 ns after the SoC's edge, the AXI4-Lite
inputs would keep 1 ns of their 11 ns inside the block, and timing would still report 11 ns, because the
constraints cannot see the phase. Every testbench run therefore checks at the ports that the AXI4-Lite outputs and
``irq`` change only with the master's 50 MHz edge.

``clk`` and ``ctl_clk`` are synchronous, and every path between them is timed. ``axis_in`` copies ``THRESHOLD``
from ``ctl_regs`` and reads the synchronized control reset, and ``ctl_regs`` reads the status of the tile sequencer,
all without synchronizers. Events for ``IRQ_STATUS`` are held in the core until a cycle with ``ctl_clken``, so
``ctl_regs`` samples each of them once.

Synthesis adds register-enable clock gates below the unit gates, also ``sg13g2_slgcp_1``, for every enable group
of four or more registers. A netlist step then connects the test enable of every clock gate, from RTL or synthesis,
to ``scan_en``, and the synthesis script fails if a gate is left without it. Only the reset synchronizers, the
tile sequencer and the copy pipeline of ``label_xbar`` run on the ungated root clock. At least 92% of the flops in the final netlist must be behind a clock gate. The first synthesis at four
lanes put 3,968 of 4,064 flops (97.6%) behind one of 105 gates (run record Cell count against the number of
lanes).

Resets
------

The port view of both resets, with their minimum lengths, is in the Interface chapter. Inside, each reset port
passes through one ``reset_sync`` on its own domain's clock (``clk_root`` for ``rst_n``, ``ctl_clk`` for
``ctl_rst_n``). It is two flops without a clear, so the synchronized reset asserts and releases only at a rising
edge of that clock. One synchronizer serves the whole domain, because two synchronizers of one port can resolve in
different cycles and let parts of a domain leave reset apart.

Every register of a domain, except the two synchronizer flops, takes the synchronized reset of its domain, in one of
two ways.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Registers
     - Reset
     - Change
   * - registers that the other domain reads: ``THRESHOLD`` and the BIST request in ``ctl_regs``, the status,
       counters, BIST result and event flags of the tile sequencer
     - synchronous
     - at the edge after the synchronized assertion
   * - all others
     - asynchronous clear pin
     - just after the edge of the synchronized assertion, like any register output

No register therefore changes between the rising edges of its clock, and a reset of one domain alone never makes the
other domain sample a changing value. The clear pins are driven from a register of the same clock, so their recovery
and removal checks are timed like other paths. The core also reads the synchronized control reset, to hold beat 0 of
a tile while the control domain is in reset (``axis_in`` gates ``s_axis_tready`` with it and a register that marks
the next beat as beat 0).

While the core reset is asserted, the tile sequencer holds every unit clock enable high, so that every gated unit
sees clock edges during the reset. The clear pins do not need them, but a simulation that starts with the
synchronized reset already low sees no falling edge on it, and the registers of a unit with its clock stopped would
keep their random start values. In ``test_mode`` the synchronizers are bypassed and each reset port drives its
domain directly.

Test
----

Scan
~~~~

Scan is full. Every flop is replaced by its scan twin before the power grid is built, and after placement the flow
stitches eight chains from ``scan_in[i]`` to ``scan_out[i]``. Each chain takes one horizontal strip of the die with
an eighth of the flops, walked in lanes so that it starts and ends at the left edge next to the test pins. The chain
order is written to ``scan_chains.txt`` with the results. The RTL ties ``scan_out`` to 0, and the scan step drives
each output through an AND (``sg13g2_and2_1``) with ``test_mode``, so it stays at 0 in ``func``. In ``func``,
``test_mode`` and ``scan_en`` are held at 0 by case analysis. In ``shift``, ``test_mode`` is held at 1, ``scan_en``
is free and timed with its input delay, and ``scan_clk`` drives every register through the clock mux. Every clock
gate passes the clock while ``scan_en`` is 1.

The tester holds every functional input constant while it shifts. ``rst_n`` and ``ctl_rst_n`` stay high, because
with the synchronizers bypassed a reset would clear the chains, and the stream inputs, the AXI4-Lite inputs and
``ctl_clken`` stay at 0. With ``scan_en`` at 1 no scan flop takes a functional input. The ``shift`` constraints hold
only the two resets by case analysis and time every other input against ``scan_clk`` with the tester's delay, as
``scan_en`` and ``scan_in``. Timing takes a clock gate whose ``GATE`` pin is a constant 0 as a stopped clock and
ignores ``SCE``, so a constant ``ctl_clken``, ``s_axis_tvalid`` or AXI4-Lite input would leave the control
registers and the register-enable groups of ``axis_in`` without a clock in ``shift``. Every register is clocked in
``shift``, and hold is repaired on every shift path.

Memory BIST
~~~~~~~~~~~

``mbist`` runs March C- on one group of like macros at a time, with all macros of a group in parallel through
their BIST ports. The data background is all zeros and all ones. Each read is compared two edges after the access,
when its data is in the wrapper's register. Since every word holds a solid pattern, each macro's read data is
reduced beside the macro to two registered flags, all ones and all zeros. A cycle later the flag that does not
match the expected value marks a mismatch, and any mismatch of the group sets its fail flag. Neither the read data
nor the expected value then travels between regions in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 26 22 14 28

   * - Order
     - Group
     - Macros
     - Fail flag
     - Cycles
   * - 1
     - 512x64
     - TB0, TB1, RL
     - 0
     - 5,120
   * - 2
     - 1024x32
     - LB0 to LB3
     - 1
     - 10,240
   * - 3
     - 2P 256x32, port A
     - HQ
     - 2
     - 2,560
   * - 4
     - 2P 256x32, port B
     - HQ
     - 2
     - 2,560
   * - 5
     - 256x64
     - PN
     - 3
     - 2,560
   * - 6
     - 1024x64
     - NB0 to NB3
     - 4
     - 10,240

The elements, over N words, are:

1. ascending, write 0,
2. ascending, read 0 and write 1,
3. ascending, read 1 and write 0,
4. descending, read 0 and write 1,
5. descending, read 1 and write 0,
6. descending, read 0.

One operation takes one cycle, so a group takes 10 N cycles and the whole run 33,280 cycles plus a few for the
pipeline, within the 40,000 given in the Interface chapter. The tile sequencer
starts the BIST only in a ``ctl_clken`` cycle in which no tile is anywhere in the block (no buffer held, no load
under way from beat 0 on, no phase running, no stream, and no beat accepted in that cycle). A start request at any
other time is dropped, which settles the outcome of a BIST start during a tile. The start clears the ready register
of the input, so the input stream is closed from the next cycle until the BIST ends.

Floorplan
---------

Outline
~~~~~~~

The die is an L, drawn as a six-point polygon so that the abstract is the L itself. The SoC's control processor
cluster takes the top-right quarter of the bounding rectangle. Utilization, macros and cells together, is 52%
over the core of the L. The floorplan generator (``flow/floorplan.py``) computes the outline from these rules
and the synthesized cell area, which ``flow/utilization.py`` prints (``make utilization``). The figures below
are those of the frozen RTL, and the outline is fixed with it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - 13 macros (LEF sizes of the kit)
     - 2.2563 mm2
   * - standard cells, synthesized, flops counted as their scan twins
     - 0.5163 mm2 (516,333 um2)
   * - widest macro row (LB, LB, PN with two 40 um channels)
     - 1,697.76 um
   * - core margin, left and right edges (21 sites)
     - 10.08 um
   * - core margin, top and bottom edges (3 rows)
     - 11.34 um
   * - quarter (the notch)
     - 1,748.16 x 1,043.28 um
   * - bounding rectangle
     - 3,496.32 x 2,086.56 um (7,295,281.5 um2)
   * - die of the L
     - 5.4715 mm2
   * - core of the L
     - 5.3506 mm2 (51.82%)

The macro area is the sum of the LEF sizes, three 512x64 macros of 150,102 um2, four 1024x32 of 140,183 um2,
one two-port 256x32 of 96,267 um2, one 256x64 of 93,181 um2 and four 1024x64 of 263,946 um2. The quarter width
holds the lower row of the corner quarter, 2 x 416.64 + 784.48 + 2 x 40 = 1,697.76 um, with the left core margin
and a 40 um channel to the long leg's right quarter. This is 1,747.84 um, rounded up to a whole site.

With quarter width *Q*, quarter height *H* and core margins *mx* and *my*, the core of the L is
(2 *Q* - 2 *mx*)(*H* - 2 *my*) + (*Q* - 2 *mx*) *H*. Setting it to (2.2563 + 0.5163) / 0.52 = 5.3319 mm2 gives
*H* = 1,039.8 um, rounded up to a whole row (1,043.28 um), which leaves utilization at 51.82%. The margins are
taken on every edge of the L, the notch edges included. Scan flops are already counted in the cell area; the
clock tree, hold buffers and timing repair come on top of it in the placed and routed block.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Region
     - Content
     - Macro share
   * - corner quarter (bottom left)
     - the flood core, with LB0 to LB3 in two rows facing a horizontal logic channel, PN below and HQ above the
       channel's right end with their pins toward it, and the crossbar and flood logic in the channel
     - 41%
   * - long leg, right quarter
     - streams, TB0 and TB1 above their stream pins, RL above TB1, ``axis_out``, ``ctl_regs`` at the notch
       corner, ``mbist``
     - 24%
   * - short leg, top quarter
     - NB0 to NB3 in two rows around ``node_store``
     - 57%

The left column holds, from the bottom, the lower LB row, the flood channel, the upper LB row, a bus channel to
the short leg and the two NB rows. The height that the four macro rows leave (740.7 um) goes 40% to the flood
channel (296.3 um), 25% to the bus channel (185.2 um) and the rest to the channel of ``node_store``. In the right
quarter, TB0 and TB1 stand 150 um above the bottom edge, leaving room for the stream logic, and RL stands another
150 um above TB1.

Macros are placed in R0 or MX only, with their pin edge toward the logic they serve, and channels of at least
40 um separate them, with a 5 um keep-out for cells around each macro. Wider channels carry the buses between
regions. Signals are routed on Metal2 to Metal5, and Metal1 is left to the cells and rails. Over a macro only
Metal5 is free, so the flood loop stays in the corner quarter's channel and never crosses a macro.
TopMetal2 is left to the chip.

Power grid
~~~~~~~~~~

The grid has Metal1 followpins, horizontal Metal5 straps that also cross the Metal4 supply pins of every macro, and
vertical TopMetal1 straps. It has no ring. The macros' ``VDD!`` and ``VDDARRAY!`` pins both connect to VDD.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Layer
     - Width (um)
     - Pitch (um)
     - Placement
   * - Metal1
     - 0.44
     - 3.78
     - followpins on every row
   * - Metal5
     - 2.2
     - 30.24
     - horizontal, offset 1.89 um, each strap between two Metal1 rails
   * - TopMetal1
     - 6.0
     - 50.4
     - vertical, offset 12.6 um, VSS first and VDD half a pitch on

A Metal5 strap over a Metal1 rail would block the via stack from that rail to TopMetal1, which is why the straps
sit between the rails. Each rail is fed at five points on TopMetal1 at half the height of the long leg, on the
strap nearest to each fifth of the width, under the taps of the chip's TopMetal2 grid. These points are the sources
for the drop analysis.

The static drop limit is 24 mV (2% of 1.2 V) per rail at 1.25 times full-load power. The drop is proportional to
the current, so at full-load power the limit is 24 mV / 1.25 = 19.2 mV, which is 1.6% of 1.2 V. Sign-off runs the
analysis at the power of the full-load workload with the 1.6% limit. The chip's own drop above the taps adds to
this figure.

Timing
------

SRAM read paths
~~~~~~~~~~~~~~~

A read path starts at the macro clock, crosses the macro's clock-to-output time and ends at the wrapper's read
register. The clock-to-output times below are the largest ``A_DOUT`` (and ``B_DOUT``) delays over the whole
slew and load table in the kit's slow-corner Liberty (1.08 V, 125 C) of each macro. The setup time is that of the
scan flop ``sg13g2_sdfrbp_1`` at its D pin in the kit's slow-corner standard cell Liberty, 0.37 ns at the 0.07 ns
transition that a macro output has into a register at its pins. The clock uncertainty is 0.3 ns, and the 5%
derate is applied to the clock-to-output time.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 17 17

   * - Macro
     - Instances
     - Clock to output (ns)
     - Derated (ns)
     - Left after uncertainty (ns)
     - Left for skew and wire (ns)
   * - 1024x64
     - NB0 to NB3
     - 7.58
     - 7.96
     - 1.74
     - 1.37
   * - 1024x32
     - LB0 to LB3
     - 7.55
     - 7.93
     - 1.77
     - 1.40
   * - 512x64
     - TB0, TB1, RL
     - 6.73
     - 7.06
     - 2.64
     - 2.27
   * - 2P 256x32
     - HQ
     - 5.57
     - 5.85
     - 3.85
     - 3.49
   * - 256x64
     - PN
     - 5.46
     - 5.73
     - 3.97
     - 3.60

The 1024-word macros leave about 1.4 ns for clock skew between macro and register and for the wire, so every macro
output goes straight into the wrapper's read register, placed at the macro's pins, with no logic in between. The
read register's enable must become a register-enable clock gate and not a multiplexer in front of D, which the
synthesis script does for groups of four registers or more. Inputs to the macros have most of the cycle, the
largest setup among them being 0.97 ns (``A_MEN`` and ``A_WEN``).

Port budgets
~~~~~~~~~~~~

Each budget is the external share of the cycle, with a minimum of 0 ns. Every port is driven by
``sg13g2_buf_4`` and loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Clock
     - Ports
     - External
     - Left inside the block after 0.3 ns uncertainty
   * - ``clk`` (10 ns)
     - stream inputs, ``m_axis_tready``, ``ctl_clken``
     - 4.5 ns
     - 5.2 ns for pin to register setup
   * - ``clk``
     - stream outputs, ``s_axis_tready``
     - 4.0 ns
     - 5.7 ns for clock to output and the path to the pin
   * - ``ctl_clk`` (20 ns)
     - AXI4-Lite inputs
     - 9.0 ns
     - 10.7 ns
   * - ``ctl_clk``
     - AXI4-Lite outputs, ``irq``
     - 9.0 ns
     - 10.7 ns
   * - ``scan_clk`` (40 ns)
     - every port in ``shift``
     - 10.0 ns
     - 29.7 ns

The stream inputs feed the skid buffers of ``axis_in`` and ``axis_out``, whose handshake logic must fit in the
5.2 ns, and the stream data outputs come straight from registers. ``ctl_clken``
feeds the control clock gate at the root, whose latch needs the enable before the rising edge of ``clk``. The
budgets are counted from the clock's mean arrival at the block's registers, as the sign-off constraints count them
(``at_mean_arrival``), and not from the ``clk`` port. The SoC's registers at the block's ports are clocked together
with the block's registers, so the SoC's tree balances the ``clk`` pin as a sink with the block's insertion delay
(Integration notes, Clocks). Counted from the port, an insertion delay of 3.403 ns (run 024) would come off
the output budget and be credited to the inputs by an amount that changes with every tree, so the mean arrival is
the reference that the block and the SoC can both hold to. The reset ports are asynchronous and untimed up to
their synchronizers.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Workload
     - Testbench run
     - Limit
   * - flood of one tile while the next loads
     - ``workload``
     - reference for the power limits and the drop analysis
   * - clocks running, no tile
     - ``idle``
     - standard-cell power at most 15% of its full-load value
   * - tiles at half the sustained rate
     - ``half_rate``
     - total power at most 60% of full load

Measured on run 024 (``make own-checks``: gate-level traces of the bench runs on the final netlist, OpenSTA with
the extracted parasitics at the typical corner). Every macro figure is an estimate, because it rests on the
SRAM models' access energy. The macro clock pins' energy is counted edge by edge from the trace, with each edge's
enables, where OpenSTA weighs the pins' conditions by their duty and reads about half of it. The totals use the
counted figure, and sign-off's own power check uses OpenSTA's.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Workload
     - Total (mW)
     - Cells
     - Clock network
     - Macros (counted, estimate)
     - Ratio
     - Drop at 1.25 x its total, VDD / VSS
   * - full load
     - 41.59
     - 24.41
     - 14.89
     - 17.18
     - reference
     - 5.49 / 5.15 mV
   * - idle
     - 1.93
     - 1.93
     - 1.44
     - 0.01
     - 7.9% of full-load cell power
     - 1.02 / 2.15 mV
   * - half rate
     - 22.88
     - 13.61
     - 8.22
     - 9.27
     - 55.0% of full load
     - 2.99 / 2.95 mV

The clock network column is part of the cell column. The drop of each workload is taken at 1.25 times its own
total, with the counted macro power, on run 024's final database and the same traces (``make own-ir-drop``). The
five feed points of each rail (Power grid) are ideal sources at one voltage. The drops rest on the macro estimate
too, except at idle, where the macros draw 0.01 mW. The current that leaves the feed points equals the current that
the cells and macros draw, within 0.01%. Sign-off's own check reads 2.44 mV at OpenSTA's full-load power of 31.93
mW, with the kit's resistances. The block takes 5.5 mV of the 24 mV at 1.25 times full load, and the chip's own
drop down to the feed points adds to it.

The idle target rests on the unit and macro gates. With no tile, only ``clk_in`` and the tile buffers' clock
(while ``s_axis_tvalid`` is high and in the cycle after each accepted beat), ``ctl_clk``, the root and the ungated
subtree toggle. Every macro
has ``MEN`` low when it is not accessed, and its clock stopped while none of its units runs.

RTL freeze
----------

The RTL is frozen at commit e344da8, and the outline of Floorplan, Outline is the one that its synthesized area
gives. The last changes before the freeze and their reasons were these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - one synchronizer per reset domain, with no clear, for every register of the domain
     - design review row 11 (a register of one domain sampled a value being cleared by the other domain's
       reset), and the reset-domain check of the netlist
   * - threshold copied with beat 0 of each tile and kept per tile buffer, no beat 0 during a control reset
     - design review row 12
   * - early ``tlast`` discards the partial tile
     - design review row 14
   * - selects, struct writes and implications rewritten in the label crossbar, level queue, flood controller
       and pending nodes, logic unchanged
     - Icarus 13 could not read them, so the four-state reset simulation could not run
   * - edge-reset synchronizer removed
     - no longer used

A later change to ``rtl/`` needs a reason from a report, a review case or a failing test, and is recorded here
with that reason. These were made after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - a clock gate for each macro at the root, clocking the macro and its wrapper's read registers, enabled by the
       units that access it (Clocks)
     - run record First full pass: the tree builder balanced the macro clock pins on the ungated root against the
       gated subtrees with 354 delay buffers that never stop, and idle power was 28% of full load against 15%;
       reviewed as rows 16 to 20 of the design review
   * - ``init_active``, ``flood_active`` and ``copy_active`` each as four registers, one per label bank, kept apart
       in synthesis
     - run record First full pass: the worst setup path (-1.618 ns) ran from the one ``init_active`` register to the
       write mask of every label bank through a fanout tree of weak buffers
   * - the flood execute stage's leave, climb, parent-search and close terms registered from the compare stage,
       with the close and the execute valid flag in two kept copies, one for the pending nodes and one for the queue,
       the node store and the tile state; the logic is unchanged and an assertion holds every copy equal to the
       term it replaces
     - run record Closing run (run 017): the worst setup path (-0.244 ns at the slow corner, 20 endpoints) ran from
       ``x_valid_q`` through about twenty stages of fanout buffers and the close logic into the pending-node labels

Release 1.1
-----------

Release 1.1 adds the programmable box limit (Function, Removal rule) as an ECO on the routed database of release
1.0. ``rtl/`` and ``tb/`` stay at release 1.0, so the flow still rebuilds that database. Every change to the RTL,
the reference model and the testbench is a patch in ``eco/``. ``make eco-sources`` copies ``rtl/``, ``tb/`` and
``model/`` to ``build/eco/``, applies the patches there without fuzz, and makes the cases again with the patched
model. It fails when a patch does not apply or when a case of release 1.0 comes out changed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Patch
     - Change
   * - ``eco/box_limit_rtl.patch``
     - ``ctl_regs`` holds the box code in ``THRESHOLD`` bits 15:13, written with the strobe of byte 1. The code
       goes beside the area threshold through the head copy of ``axis_in``, the copy of each tile buffer,
       ``tile_init`` and the latch of ``pending_nodes`` at the start of the flood, where the keep decision uses it.
   * - ``eco/box_limit_model.patch``
     - The model and the direct definition take the area threshold and the box limit from the ``THRESHOLD`` word.
       The model check adds random limits and tiled frames at limits 1, 4 and 7. The new case ``box_limit`` holds a
       tile of bars, L shapes and squares with boxes of 1 to 9 pixels and two frame tiles, each at every limit with
       an area threshold of 40.
   * - ``eco/box_limit_tb.patch``
     - The testbench reads the cases from ``build/eco/tests/cases``, expects bits 15:13 of ``THRESHOLD`` to read
       back, and has a twelfth run, ``box_limit``.

The ``box_limit`` run writes limits 1 and 7, then the full word 0x00000028 that release 1.0 software writes, which
restores the limit of 8. It then writes with strobes 0011 and the upper half all ones, with byte 1 alone and with
byte 0 alone. Last, it changes the limit while the next tile is loaded in full, part way through a load, and at
edges around the acceptance of beat 0. Every tile is compared with the model at the limit that applies to it
(Interface, Threshold of a tile), and ``THRESHOLD`` is read back after every write. The sign-off configuration of
release 1.1 is ``signoff/mtf_eco.toml``. It includes the locked limits of the block, as release 1.0 does, and names
the patched copies and the twelve runs.

The layout of release 1.1 is made by an ECO stage on release 1.0's final database (``make eco-final``). The patched
RTL is synthesized with the flow's script in a variant of its own, ``eco``. ``eco/patch.py`` reads that netlist.
Every register that release 1.0 lacks is new, and a register of release 1.0 changes when its next state reads a
new register. The stage copies the fan-in cone of each new or changed register, up to registers, macros and ports,
from the new netlist. Where a net of the cone has the same value as a net of release 1.0 over 1,024 random states
of the registers, macros and ports, that net is used instead, through an inverter where the values are inverted.
The equivalence check of the release's sign-off proves the result against the new netlist. Synthesis names four
registers differently from release 1.0, and ``eco/renamed.txt`` maps them.

``eco/edit.tcl`` then removes the filler from release 1.0's final database and makes the edits. New registers are
scan flops. Each goes on the clock leaf of a register of release 1.0 behind the same clock gate, or on a copy of
that leaf's buffer when every such leaf has eight sinks, and into the scan chain just ahead of that register. Cells
that drive nothing any more are removed. The new cells are placed next to the cells they connect to and legalized
with every cell of release 1.0 locked, and the touched nets are routed again. The stage writes ``5_2_route.odb``,
and the flow's fill and final steps run on it with the ECO loop of release 1.0 (``flow/eco.tcl``) unchanged. The
loop times the edited database in sign-off's view and repairs what misses, fanout and hold among them.

Release 1.2
-----------

Release 1.2 adds spare cells to the final database of release 1.1, so that a later fix can be made on the metal
layers alone. The function, the RTL and every cell and wire of release 1.1 stay as they are. Only the filler,
which is removed and placed again, and the tie nets of the spares change. The sign-off configuration is
``signoff/mtf_spare.toml``. It names release 1.1's design and synthesized netlist, and its ``[frozen]`` table
keeps ports, pins, pin order, outline, placement, clock tree and logic of release 1.1, with the cells named
``spare_*`` as the only exception.

Spare groups
~~~~~~~~~~~~

Spare cells come in groups of 20 cells. The mix follows the cells that release 1.1's final netlist uses most
(3,954 scan flops, 2,469 OAI21, 2,063 NAND2, 1,681 MUX2, 1,609 NOR2, 1,517 AOI21 and 990 inverters, besides
buffers).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - inversions and two-input gates
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - three-input terms
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - selects and compares
   * - ``sg13g2_buf_4``
     - 1
     - a long or heavily loaded net
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - registers, the design's scan flop with reset
   * - ``sg13g2_antennanp``
     - 2
     - antenna repair of a changed net, pin open
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - ties of the spare inputs

Every spare input is driven by a tie cell of its own group, never by a rail and never left open, and no tie net
has more than the Liberty fanout limit of 8 loads. Inputs are tied low except the flops' ``RESET_B``, which is tied
high, so that 30 low inputs take four ``sg13g2_tielo`` and the two resets one ``sg13g2_tiehi``. Spare outputs are
left open. Cells are named ``spare_<group>_<type><index>`` (``spare_g07_nand1``) and tie nets
``spare_<group>_tie_lo<index>`` and ``spare_<group>_tie_hi0``. A net cannot take the name of its tie cell, because
a Verilog netlist keeps nets and cells in one name space.

A spare flop has ``CLK``, ``D``, ``SCD`` and ``SCE`` tied low and ``RESET_B`` tied high. It is on no scan chain and
no clock leaf. A flop on a leaf would load the tree that release 1.1 balanced, and a flop on a chain would change
the chain lengths that the test program expects, while a flop that the change does not use needs neither. A later
change connects a spare flop's clock to the nearest leaf of its clock gate whose fanout stays within 8. The
project's own checks take the ``spare_*`` cells as a class, fail a spare that breaks these ties, and give their
figures with and without the spares.

Size and placement
~~~~~~~~~~~~~~~~~~

The spares take about 1.5% of release 1.1's placed logic cells, tie and diode cells included. Of 34,760 cells
this is 521, so release 1.2 has 26 groups of 20 cells. The group points follow the placed density of the logic,
and every unit has at least one group near its cells: ``ctl_regs`` by the notch's inner edge, the stream units by
the bottom edge, the flood control and the level queue, the crossbar and the label-bank logic, the restore unit,
BIST and the clock-gate row at the root. The cells of a group go into free sites of the rows that the filler held,
nearest to the group's point first. A site is not used in a macro halo, in the notch, within 25 um of a supply
source point (whose strap stack runs down to the rails), or where a Metal2 wire of release 1.1 passes within
spacing of a spare pin, because the router then finds no access to the pin without moving that wire.

The group spacing follows from the longest wire that a change may need. ``spare/groups.py`` measures the largest
distance from any logic cell to its nearest group, and the group table (``spare/groups.txt``) gives it with each
group's point. With release 1.2's 26 groups the largest distance is 518.2 um, or 647.4 um along x and y, in the
sparse bus channel of the short leg. Neighbouring groups stand 156 to 728 um apart, 213 um at the median, and 95%
of the logic cells lie within 207 um of a group. At the slow corner's 0.194 fF/um of the flow's signal wire
estimate, 647 um loads a spare output with 125 fF, under half of the 300 fF limit of the smallest spare cells, and
its 1.34 kohm add about 0.08 ns. A group spacing that keeps every cell within about 650 um of a group therefore lets a
change reach any logic from a spare of drive 1 without a buffer.

Stage
~~~~~

``make spare-stage`` runs on release 1.1's final database in a flow variant of its own, ``spare``.

#. ``spare/place.py`` removes the filler on the whole die, places the groups and their tie cells with every cell of
   release 1.1 where it was, and connects the tie nets. Filler left in place would block every later placement,
   and the fill step would find no free site.
#. ``spare/route.py`` routes the tie nets alone. It reads the placed DEF into a session of its own, holds every
   other net as special wiring with its wire shapes, routes the tie nets, and copies their wires into the placed
   database. A detailed route of the whole database would move neighbours and clock trunks of release 1.1.
#. ``spare/check.py`` checks, in a session of its own, the placement, that every tie net is routed and joins its
   pins, the antenna rule, the tie fanout, and that no cell and no wire of release 1.1 changed.
#. The flow's fill and final steps follow. Ahead of the filler, ``spare/prefill_check.tcl`` takes the place of
   release 1.0's ECO loop. It times the database in sign-off's view with the loop's extraction and timing scripts
   and the clock-tree report, and stops on any miss without repairing. The loop cannot end cleanly on release
   1.1's database, because it counts the antenna diode on ``clknet_1_1_0_clk_out_regs`` as a ninth load.
#. ``spare/compare_def.py`` compares the final DEF with release 1.1's and fails unless every missing or changed
   component is filler.

Release 1.3
-----------

Release 1.3 adds an interrupt for a held input and makes the revision of the metal layers readable. The camera
interface of the SoC cannot stall the sensor: when the filter falls behind and both tile buffers are full,
``s_axis_tready`` stays low and lines are lost upstream. Releases 1.0 to 1.2 let software see this only by polling
``STATUS.IN_FULL``.

Function
~~~~~~~~

- ``IRQ_STATUS`` bit 3, ``IN_HELD``, is set at a rising edge of ``ctl_clk`` at which ``in_full`` is 1 and was 0 at
  the edge before. ``in_full`` is ``STATUS.IN_FULL``, both tile buffers held. With a source one tile ahead it is 1
  for most of every tile and for as long as the output is held, so a bit set by its level could not be cleared:
  the set at every edge would beat the clearing write and ``irq`` would never fall. The edge gives at most one event
  a hold, and a clear during the hold sticks until the next hold begins.
- A new register, the sample of ``in_full`` at the edge before, is cleared by the control reset. A hold that lasts
  through the release of the control reset therefore sets the bit at the first edge after it.
- ``IRQ_ENABLE`` bit 3 enables ``IN_HELD``. ``irq`` is the OR of the four bits with their enables, as for bits 0 to
  2, and its register takes their next values, so it changes at the same edge as they do. Both bits reset to 0.
- ``ID`` bits 7:4 hold the metal revision, 1 in release 1.3 and 0 before it. ``ID`` reads 0x4D544614 with four
  lanes.

The RTL change is ``metal/in_held_rtl.patch``, applied to copies of the sources after release 1.1's patches
(``make metal-sources``). ``rtl/`` keeps release 1.0's sources, as for release 1.1. The reference model covers the
tile filter only and needs no change. The bench change is ``metal/in_held_tb.patch``. It adds checks of the new bit
and of ``ID`` to the existing runs, since the twelve runs are sign-off's limit: a hold of two flat tiles behind a
held output in ``registers``, holds through both resets in ``resets``, the bit during BIST in ``bist``, long held
outputs in ``backpressure``, and the reset values in ``idle`` and ``registers``. ``make metal-faults`` applies
each of 13 hand-made faults of the new logic to a copy and fails unless each one fails a run.

Metal-only change
~~~~~~~~~~~~~~~~~

Release 1.3 is made on the metal layers alone, on release 1.2's final database. No cell is added, removed, moved
or resized, and the filler stays as it is. The new logic is built from spare cells of the groups near
``u_ctl_regs``, and every new or changed connection is a wire on Metal2 to Metal5. The sign-off configuration is
``signoff/mtf_metal.toml``. Its ``[frozen]`` table starts from release 1.2's final database and keeps ports, pins,
pin order, outline, placement, base layers and clock tree. It does not keep logic, because the function changes;
``equiv`` proves the final netlist against the resynthesized patched RTL.

The patch is found from the resynthesized netlist, as release 1.1's is: the fan-in cones of the three new
registers (the ``in_full`` sample, ``IRQ_ENABLE`` bit 3 and ``IRQ_STATUS`` bit 3) and of the three register inputs
whose logic changes (``irq`` and ``s_axil_rdata`` bits 3 and 4), with their nets matched to release 1.2's by value.
ABC maps the whole design afresh, so a cell-by-cell difference with release 1.2 would be no patch. The new logic
reuses terms that release 1.2 already computes, such as the register decodes, the write strobe and ``in_full``
after its delay cells, and the rest is mapped onto the spare types alone. The resynthesized netlist of run 029
keeps the four ``IRQ_ENABLE`` bits as flops with a select on their inputs, with no new clock gate, so bit 3 is a
hold register on a leaf of the control registers' own gate, as bits 2:0 are.

Each new flop takes a spare ``sg13g2_sdfrbpq_1`` near the control registers. Its clock comes from a leaf of the
control registers' gate that keeps 8 loads or fewer, its reset from the control domain's synchronized reset, and it
is stitched into a chain just ahead of a ``ctl_regs`` register on the same leaf, so that no new shift path crosses
between clock subtrees. The block keeps full scan, and chain 2 grows by three flops.

The spare groups hold no delay cell. Every new path from the AXI4-Lite inputs and from ``in_full``, which is
clocked from the core root, starts after the delay cells that release 1.2 already has on it, and the stage
estimates the fast-corner hold of each from release 1.2's parasitics before it takes a spare. A miss that spare
buffers could not cover would mean that the change cannot be made on the metal layers alone.

Release 1.4
-----------

Release 1.4 has release 1.3's function and draws less power at full load, mainly in the clock network. It is a
new layout of ``rtl/`` with release 1.1's, release 1.3's and its own patches (``power/*.patch``), resynthesized,
so the input-held logic is ordinary logic and no longer spare cells. ``ID`` reads as in release 1.3, because the
bench is release 1.3's and checks it, so software cannot tell release 1.4 from release 1.3 by ``ID``. The sign-off
configuration is ``signoff/mtf_power.toml``.

Repairs
~~~~~~~

Release 1.4 carries three repairs that change no port behaviour:

- The input clock's enable registers the accepted beat as well as ``in_busy`` and the BIST request. ``in_busy`` of
  ``axis_in`` sees a beat only a cycle after it is accepted, so a beat accepted alone and followed by a cycle with
  ``s_axis_tvalid`` low was written into its tile buffer while the buffers' gate was off. The bench's
  ``framing`` run first sends such beats, a one-beat tile and a beat held through a core reset, and the macro
  clock assertion in ``mtf`` fails it without the repair. No other unit enable is started by a port input: the others follow the tile phases, the output's
  busy flag and the BIST start, each registered from a term that holds in the cycle of the start.
- The ``shift`` constraints time the functional inputs with the tester's delay in place of case analysis (Scan),
  so every register has a clock in ``shift``. ``flow/shift_clocks.tcl`` counts the register clock pins that no
  clock reaches, and fails on the constraints that held the inputs by case analysis.
- The four-state reset simulation runs on release 1.4's own patched copies (``make power-own-reset-states``), as
  one of its own checks.

Drop-in
~~~~~~~

Release 1.4 takes release 1.3's place in the SoC. Its outline, ports, pin shapes and pin order are those of release
1.0's floorplan, which releases 1.1 to 1.3 kept. The ``[frozen]`` table of ``signoff/mtf_power.toml`` starts from
release 1.0's flow up to pin placement (``make power-start``) and keeps ``ports``, ``pins``, ``pin_order`` and
``outline``. That start passes the same four keys against run 029's final database of release 1.3, with 0 changes
each (``make power-start-agreement``).

The SoC's tree reaches ``clk`` early by the block's arrival at its reference register (integration notes, Clocks).
The arrival at the port registers therefore stays within 0.1 ns of release 1.3's at the slow and the fast corner.
A lower insertion delay inside the block would be kept off the ports by delay at the root, ahead of the gates,
which is common to every internal path and runs at idle. The 13 macros keep release 1.0's places.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.3 draws 24.44 mW in its cells at full load, 14.90 mW of it in the clock network (run record Run 031).
The tree builder picks ``sg13g2_buf_16`` for every level of the gated trees, and those buffers in the trunk and
leaves draw 10.1 mW with their input pins. The builder's dummy loads and buffers that drive nothing draw 0.63 mW,
the clock wires 2.30 mW, and the balancing chains below the gates only 0.28 mW. The flops' internal energy at
their clock pins, 5.34 mW, lies outside the clock network in OpenSTA's grouping. The 1,080 hold cells draw 0.07
mW.

Plan
~~~~

Each lever was judged at the tree step on release 1.0's placement (run 028), with the clock network's power from
``power/tree_power.tcl``: OpenSTA at the typical corner with placement parasitics, every gate's output toggling at
the rate that its flops' clock pins showed in release 1.3's full-load trace. On run 029's final database with its
extraction that figure reads 14.44 mW against the counted 14.90, and on run 028's tree step 14.14 mW, so a tree-step
figure is taken as about 0.95 of the final counted one (run record Run 032).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Lever
     - Figure it rests on
     - Estimate at full load
   * - builder's buffers ``sg13g2_buf_8``
     - tree step 9.06 mW against 14.14, mean insertion 3.224 against 3.226 ns (slow)
     - clock network -5.3 mW
   * - no dummy loads, buffers without a load removed
     - tree step 8.63 against 9.06 mW
     - -0.45 mW
   * - hold cells judged per corner
     - 0.07 mW in all hold cells of release 1.3
     - under 0.01 mW; count only
   * - enable for the flood bitmaps
     - 511 flops clocked on 89% of edges, changed on fewer than 0.1%
     - up to about 0.8 mW, not planned
   * - downsizing off the critical paths
     - combinational cells 3.07 mW
     - a few tenths of a mW, not planned

The first two levers take the clock network to about 9.1 mW (61% of release 1.3's) and the cells to about 18.6
mW (76%), against bounds of 85% and 90%. An RTL enable for the flood bitmaps would also cut the flops' clock-pin
energy, but it changes the flood's state registers under a locked bench, and it is kept for the case that the
layout misses the bounds. The unit and macro gates stay at the root, because a trunk moved ahead of its gate would
run at idle.

After the balancing, ``power/clock_root_delay.tcl`` puts ``sg13g2_buf_4`` cells between the mux and the root
buffer until the mean sink arrival is within 0.02 ns of release 1.3's (3.111 ns in the balancing session, run
028's tree step). On a trial placement of release 1.4 it placed one cell, and the mean register arrival moved from
0.072 / 0.088 ns early to 0.060 ns late / 0.035 ns early at the slow / fast corner (run record Run 032).

As built
~~~~~~~~

On release 1.4's own placement at 10 threads (run 033) the root delay placed two cells, for a mean sink arrival of
3.179 ns in the balancing session, and the prune removed 80 buffers that drove nothing. After detailed routing the
gated subtrees' means spread over 0.812 ns, as in release 1.0's flow, and the ECO loop balanced them with 221 cells
at the gates and leaves in three rounds. The final tree has 980 trunk and 870 leaf cells, mostly ``sg13g2_buf_8``,
and reads 3.475 ns of insertion, 0.548 ns of skew and 0.148 ns of spread at the slow corner in the spare stage's
check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Full load (run 033 against run 029 and run 031)
     - Release 1.4
     - Release 1.3
     - Ratio
   * - Standard cells, clock network included
     - 18.41 mW
     - 24.44 mW
     - 75.3%
   * - Clock network
     - 9.26 mW
     - 14.90 mW
     - 62.1%
   * - Trunk and leaves
     - 5.51 mW
     - 10.06 mW
     - 54.8%
   * - Clock wires
     - 2.17 mW
     - 2.30 mW
     - 94.3%
   * - Dummy loads and unloaded buffers
     - 0
     - 0.62 mW
     -
   * - Flop clock-pin internal energy (Sequential group)
     - 5.32 mW
     - 5.34 mW
     - 99.6%

The levers gave about what the plan expected: the tree-step estimate was 9.1 mW for the clock network and 18.6 mW
for the cells. The enable for the flood bitmaps and downsizing were not needed and were not made. The hold cells
number 1,107, against 1,072 in release 1.0's final database.
