ZCMP specification
==================

ZCMP compresses 8x8 D24 depth tiles on their way from a render back end to
DRAM. It is one flat ASAP7 hard macro, ``zcmp``, closed at 1.0 GHz at SS
(0.63 V, 100 C) with hold closed at FF. A second grade of the same block,
outline and pins is closed at 1.1 GHz. The GPU holds four of them, one per
render back end. A derivative, ``zcmp32``, is the same block with 32 lanes in
its own outline, and takes every tile at the ingest rate.

A tile arrives as eight 192-bit rows on an AXI4-Stream input and is staged.
The evaluator tests the whole tile, then its 4x4 and 2x2 quadrants, as a
constant or as a plane. The packer writes the resulting quadtree as a bit
stream in 256-bit words on one AXI4-Stream output and a 32-bit metadata beat
per tile on another. A tile whose stream would be too long goes out raw.
Control and counters sit behind an AXI4-Lite slave on a clock of half the core
rate.

Design
------

::

   west                                                                       east
   s_axis_tile -> ingest -> staging (3 x 128x64) -> loader -> pixel banks x3
                                                      |            |
                                                 coefficient    issue -> lanes x16 -> sequencer
                                                      |            ^                     |
                                                 node stack (128x64)           leaf records (128x64)
                                                                                         |
                                 packer (two-word funnel) <------------------------------+
                                    |              \
                         output buffer (64x256)    metadata FIFO (256x32) -> m_axis_meta
                                    |
                               m_axis_data

============================  =================================================
Unit                          Job
============================  =================================================
ingest                        AXI4-Stream slave. Frames tiles by ``tlast``,
                              writes rows to a free staging slot and drops
                              misframed tiles
staging                       16 tile slots in three register files, one 64-bit
                              third of each row in each
loader                        Copies a staged tile into a free pixel bank and
                              passes the corner pixels to the coefficient unit
pixel banks                   Three banks of 64 x 24 bits (four at 32 lanes).
                              Their roles (load, evaluate, pack) rotate, one
                              tile each
coefficient                   Tile and quadrant gradients as constant
                              multiplications, written to the node stack during
                              the load
issue                         Picks the next group of Z-ordered pixels and
                              registers the coefficients for each lane group of
                              four lanes
lanes                         ``LANES`` pixel lanes (16, legal 8, 16 and 32) in
                              three stages: operand, prediction, check
sequencer                     Reduces the lane flags to a registered decision
                              per node, sums the stream length and decides raw
packer                        Walks the tree in pre-order, one step a cycle,
                              into a two-word funnel shifter
output buffer, metadata FIFO  Word and metadata FIFOs in single-port SRAMs
                              (the word FIFO in four two-port register files
                              at 32 lanes), each followed by a two-entry skid
                              buffer at the port
control                       AXI4-Lite slave and register file on
                              ``s_axil_aclk``, counters on ``clk``
============================  =================================================

Every input is registered near its edge and every output leaves a register,
so the port budgets are met by placement and not by logic depth.

Algorithm
---------

Pixels are unsigned 24-bit values p(x, y). Column x runs from 0 (west) to 7,
and pixel x of a row is ``tdata[24x+23:24x]``. Row y runs from 0 to 7 and is
the tile's beat y + 1.

A node of size n (8, 4 or 2) has its origin at (x0, y0), local coordinates
i = x - x0 and j = y - y0, and anchor A = p(x0, y0). Division rounds to
nearest with ties away from zero::

   rnd(v, d) = sign(v) * floor((2 |v| + d) / (2 d))

Gradients are 24-bit two's complement with 8 fraction bits:

- For n = 8 or 4, GX = rnd(256 (p(x0+n-1, y0) - A), n - 1) and
  GY = rnd(256 (p(x0, y0+n-1) - A), n - 1).
- For n = 2, GX = 256 (p(x0+1, y0) - A) and GY = 256 (p(x0, y0+1) - A).
- The plane is available only if both lie in [-2^23, 2^23 - 1]. For a 2x2
  node that means a difference in [-32768, 32767].

The prediction is pred(i, j) = A + rnd(GX i + GY j, 256), and the residual
r(i, j) = p - pred is computed without overflow. A node is then decided in
this order:

- Constant, if every pixel equals A.
- Plane, if the plane is available and every residual lies in [-2, 1].
- Otherwise it splits into NW (i < n/2, j < n/2), NE, SW and SE. A 2x2 node
  that splits becomes four literal pixels.

The Python reference model in ``model/`` implements exactly this and
generates the vectors that the testbench reads.

Worked examples
~~~~~~~~~~~~~~~

Every figure below is checked by the model's tests (``model/test_model.py``).
Bit positions are those of the stream in the Bitstream section.

==========================================  ===================================
Tile or node                                Result
==========================================  ===================================
Constant tile of 0x123456                   One constant leaf. Word 0 is
                                            0x48D158 (A << 2), and the
                                            metadata beat is 0x0000201A at
                                            sequence 0 and 0x0005201A at
                                            sequence 5
Plane p(x, y) = 1000 + 37x + 11y            GX 9472, GY 2816, every residual
                                            0. The low 64 bits of word 0 are
                                            0x2C00009400000FA2, and the
                                            metadata beat is 0x000020CA
Plane with A = 1000, p(7,0) - A = 263       GX = rnd(67328, 7) = 9618 and
and p(0,7) - A = -500                       GY = rnd(-128000, 7) = -18286
                                            (field 0xFFB892). Row 0 reads 1000
                                            1038 1075 1113 1150 1188 1225 1263,
                                            column 0 reads 1000 929 857 786 714
                                            643 571 500, and pred(1,1) = 966
2x2 node 100, 110 over 120, 131             GX 2560, GY 5120, pred(1,1) = 130,
                                            r(1,1) = 1. The node's bits are
                                            0b10 | 100 << 2 | 2560 << 26 |
                                            5120 << 50 | 1 << 80
2x2 node 5000, 4990 over 4980, 4969         GX -2560, GY -5120, r(1,1) = -1
2x2 node 3000, 43000 over 3000, 43000       The difference of 40000 gives GX =
                                            10240000, out of range, so the node
                                            is four literals: 1 | 3000 << 1 |
                                            43000 << 25 | 3000 << 49 |
                                            43000 << 73
Every 2x2 node (q, k) constant at           Every quadrant splits, quadrant q
1000 (4q + k + 1)^2                         starts at bit 1 + 105q, and the
                                            metadata beat is 0x000041A5 (two
                                            words)
NW p = 20000 + 3000xy + 400x + 50y,         NW is four literal 2x2 nodes and
other quadrants constant 7, 8 and 9         the rest constant leaves. Metadata
                                            0x000041D4
Tile corner difference 229375, 229376       GX 8388571 (in range), 8388608
and -229376                                 (out), -8388608 (in)
Lengths next to the raw limit               The longest compressed tile is 1022
                                            bits (metadata 0x000083FE). The
                                            shortest tree over the limit is
                                            1026 bits and is sent raw
                                            (metadata 0x0000CE00)
Constant 0x00ABCD with ``force_raw``        Mode 2 in six words, metadata
                                            0x0001D600 at sequence 1
==========================================  ===================================

Two properties of the algorithm matter for the RTL.

- Ties never occur. A tile or quadrant gradient is a multiple of 256 divided
  by 7 or 3, which never ends in a half, and no prediction GX i + GY j has a
  fraction of exactly 128/256. The closest is 14/256 from a half at 8x8 and
  41/256 at 4x4, and 2x2 gradients are multiples of 256. The prediction can
  therefore be formed as (v + 128) >> 8 with an arithmetic shift. The rule
  for ties (rnd(-640, 256) = -3) only fixes the definition.
- A plane can predict outside 0 to 0xFFFFFF and still fit. A prediction of
  0x1000001 for a pixel of 0xFFFFFF gives r = -2, so prediction and residual
  need a signed value wider than 24 bits.

Bitstream
---------

A compressed tile is written in pre-order, and every field least
significant bit first:

- A node of size 8, 4 or 2 begins with a split bit (0 leaf, 1 split).
- A leaf follows with a form bit (0 constant, 1 plane) and A. A plane then
  adds GX, GY and its n x n residuals of 2 bits (two's complement) in raster
  order, index j n + i. The anchor's residual is always 0 and is still sent.
- A split node of size 8 or 4 is followed by its children NW, NE, SW, SE.
- A split 2x2 node is followed by its four pixels as 24-bit literals in the
  order (0,0), (1,0), (0,1), (1,1).

====  =============  ==========  ==================
Node  Constant leaf  Plane leaf  Split
====  =============  ==========  ==================
8x8   26             202         1 + children
4x4   26             106         1 + children
2x2   26             82          97 (four literals)
====  =============  ==========  ==================

Sizes are in bits. Two tiles set the packer's design. A tile that splits
every quadrant into constant 2x2 nodes has 16 leaves in 421 bits, and a
quadrant of four literal 2x2 nodes is 389 bits, more than one 256-bit step
can take.

A tile goes out raw when its stream length L is over 1,024 bits, or when
``force_raw`` was set as the tile entered the evaluator. A raw tile is the 64
pixels in raster order, pixel (x, y) at stream bits [24(8y+x)+23 : 24(8y+x)],
which is the eight input rows concatenated, with a length of 1,536 bits.
Lengths of 1,023 to 1,025 bits cannot occur, so the limit is tested with the
two lengths next to it in the worked examples.

The stream is padded with zeros to whole words, ceil(L / 256) of them (1 to
4 compressed, 6 raw). Word k carries stream bits [256k+255 : 256k], with
stream bit 256k + b on ``m_axis_data_tdata[b]``.

Metadata format
---------------

Every tile that leaves the block has one metadata beat on
``m_axis_meta_tdata``.

=======  ======================================================================
Bits     Field
=======  ======================================================================
[10:0]   Length L in bits as sent (the raw length for a raw tile)
[12:11]  Mode: 0 compressed, 1 raw by length, 2 raw by ``force_raw``, 3 never
         sent
[15:13]  Data words of the tile, 1 to 6
[23:16]  Sequence number, the tile's index in output order since the last core
         reset, modulo 256, first tile 0
[31:24]  0
=======  ======================================================================

A tile that is forced raw and is also too long has mode 2. A dropped
(misframed) tile takes no sequence number and produces no output.

Register map summary
--------------------

The AXI4-Lite slave holds an ID register with the lane count, a control
register whose only bit is ``force_raw``, a status register with an idle
bit, a write-only counter clear and five 32-bit counters: tiles in, tiles
out, raw tiles, dropped tiles and data words. The register file reads the
core's counters and status directly, because ``s_axil_aclk`` is an in-phase
divide-by-two of ``clk`` and those paths are timed as synchronous paths.
Offsets, access, reset values and the ordering rules are given in ZCMP
interface, Registers.

Lane counts
-----------

``LANES`` is a parameter of every module and takes the values 8, 16 and 32.
The top module ``zcmp`` takes its default from the define ``ZCMP_LANES``,
which is 16 unless the design description sets it, and every module derives
its bank count and tag width from ``LANES`` in the same way. The low byte of
the ID register reads the lane count (ZCMP interface, Registers).

===============================  ===========  ===========  ===========
Item                             8 lanes      16 lanes     32 lanes
===============================  ===========  ===========  ===========
Level                            none         ``zcmp``     ``zcmp32``
Group of Z-order pixels          8            16           32
Lane groups of four              2            4            8
Issue cycles a tile, at most     24           12           8
Pixel banks                      3            3            4
Tag bits                         2            2            3
Regions in each record memory    4 of 32      4 of 32      8 of 16
ID register                      0x5A43_0008  0x5A43_0010  0x5A43_0020
===============================  ===========  ===========  ===========

``zcmp`` is built at 16 lanes from ``design.json`` in both speed grades.
At 16 lanes the RTL is that of release 1.5, and a later change for another
lane count must prove equal to it by equivalence and rebuild both 16-lane
grades to the same DEF. Logic that only another lane count needs is
therefore placed in generate branches or behind constant conditions that
fold away at 16.

Eight lanes is a legal configuration. It must elaborate, synthesize and pass
short testbench runs, with a goal of 24 cycles a tile (192 / ``LANES``), and
it gets no layout.

The 32-lane derivative
~~~~~~~~~~~~~~~~~~~~~~

At 16 lanes a tile that splits every quadrant holds the tile input for 12
cycles against the 8 of ingest, so a back end that draws dense geometry
stalls behind the block. ``zcmp32`` removes that stall by taking every tile,
the worst case included, in 8 cycles. It is the same RTL with ``LANES`` = 32,
set by the define ``ZCMP_LANES`` = 32 in its own design description
(``design_zcmp32.json``). The top module is still ``zcmp``, so the testbench
runs unchanged and reads 32 from the ID register. The derivative is a level
of its own, with the configuration ``signoff/zcmp32.toml`` and the limits
``signoff/zcmp32.limits.toml``, closed at 1.0 GHz only.

These parts of the specification hold for ``zcmp32`` as written:

- the ports, the pin sides, the port budgets and the skid buffers
- both clocks, with setup at SS and hold at FF, the uncertainties, the
  derates and both modes
- both resets, their effect and their minimum length of 16 cycles
- signals on M1 to M7, power on M8 and M9, the keep-out rules and a static
  drop under 3% on each rail
- the power counting (three testbench runs, each SRAM at 1.5 mW in the grid
  analysis) and its targets, the SLVT share and the share of gated flops

These limits of the specification differ between the two levels:

=================================  ==========  ===================
Limit                              ``zcmp``    ``zcmp32``
=================================  ==========  ===================
Cells, at most                     100,000     124,000
Worst and split tile cycles        12          8
Ingest tile cycles                 8           8
Die area (um2), at most            22,260      fixed at RTL freeze
=================================  ==========  ===================

Each cell ceiling is twice the planned placed cell count (50,000 and 62,000).
The schedule, memories, bank hold and outline at 32 lanes are given beside
the 16-lane ones in the sections below.

Throughput and schedule
-----------------------

Testing nodes in pre-order makes the next node depend on the node just
checked. That is a single-cycle loop through the flag reduction, the
coefficient select, the fan-out to every lane and the lane arithmetic. We
break it by issuing nodes level by level: the tile's four groups, then the
four quadrants speculatively, then the 2x2 group of each quadrant that
split. The loop has four registers (issue, prediction, check and the
registered node decision), so a node issued in cycle t steers the issue in
cycle t + 4. Each cycle of the loop is then one of two short paths, checks to
decision (a reduction over the lanes) or decision to issue (a select into the
issue registers), and the coefficients reach the lanes from registers.

At 16 lanes a group is 16 consecutive Z-order pixels, z = {y[2], x[2], y[1],
x[1], y[0], x[0]}. Group q is quadrant q (0 NW, 1 NE, 2 SW, 3 SE), and lane
group g (lanes 4g to 4g + 3) is one 2x2 node of it. Cycles count from the
tile's first issue.

==============  ===================  =========  ===  ===  ===  ===
Cycle           0 to 3               4 to 7     8    9    10   11
==============  ===================  =========  ===  ===  ===  ===
Issue           tile, groups 0 to 3  Q0 to Q3   G0   G1   G2   G3
Leaf record     0 to 3               4 to 7     8    9    10   11
Decision known                       tile at 7  Q0   Q1   Q2   Q3
==============  ===================  =========  ===  ===  ===  ===

Gq is the four 2x2 nodes of quadrant q, one per lane group, and is issued
only if Qq split. Otherwise its cycle is idle. The decisions of G0 to G3
arrive in cycles 12 to 15 and steer nothing. From this:

- A tile that is one leaf frees the evaluator after 7 cycles, because the
  next tile's first group replaces Q3 in cycle 7. Such tiles are held to the
  ingest rate of 8 cycles, unless they are sent raw (Bank hold budget).
- A split tile whose Q3 is a leaf frees the evaluator after 11 cycles,
  because the next tile's first group then takes the G3 slot in cycle 11.
  Its bank can hold it longer, up to 34 cycles for three such tiles (Bank
  hold budget).
- A split tile whose Q3 splits takes 12 cycles.

In general a tile takes at most 192 / ``LANES`` cycles and never fewer than
the 8 of ingest.

The packer starts a tile once its last decision is known, one tile behind
the evaluator. It makes one step a cycle: the tile's leaf, one quadrant
leaf, or a quadrant's split bit with two of its 2x2 nodes. The tile's split
bit rides with the first quadrant step, so a split tile takes at most 8
steps and a raw tile 6, within the tile's evaluation cycles. A step is never
longer than an 8x8 plane leaf, and it is appended to a two-word funnel that
emits a word when 256 bits are full.

The testbench's sustained run measures the goals with inputs always valid
and outputs always ready. ``FIGURE worst_tile_cycles`` is the steady-state
interval between metadata beats over at least 32 tiles that split every
quadrant, alternating compressed tiles whose 2x2 nodes are all constant with
raw tiles whose 2x2 nodes are all literal. ``FIGURE split_tile_cycles`` is
the same over at least 32 compressed, fully split tiles alone, and ``FIGURE
ingest_tile_cycles`` over at least 32 compressed one-leaf tiles.

======================  ========  ========
Figure, at most         16 lanes  32 lanes
======================  ========  ========
``worst_tile_cycles``   12        8
``split_tile_cycles``   12        8
``ingest_tile_cycles``  8         8
======================  ========  ========

``LANES`` is set after the first synthesis to the legal value whose placed
cell count lies nearest 50,000. If it moves from 16, the worst-case goal
becomes 192 / ``LANES`` cycles (at least 8).

Schedule at 32 lanes
~~~~~~~~~~~~~~~~~~~~

At 32 lanes a group is 32 consecutive Z-order pixels, which is two
quadrants (Q0 and Q1, or Q2 and Q3). Lane group g (lanes 4g to 4g + 3) is
one 2x2 node. The loop keeps its four registers, so a node issued in cycle t
still steers cycle t + 4.

==============  ===============  =========  =========  ======  =========  =========
Cycle           0 and 1          2          3          4, 5    6          7
==============  ===============  =========  =========  ======  =========  =========
Issue           tile, groups     Q0 and Q1  Q2 and Q3  none    G0 and G1  G2 and G3
                0 and 1
Leaf record     0 and 1          2          3                  4          5
Decision known                                         tile    Q0 and Q1  Q2 and Q3
                                                       at 5
==============  ===============  =========  =========  ======  =========  =========

G0 and G1 are the eight 2x2 nodes of Q0 and Q1, one per lane group, issued
in cycle 6 only if Q0 or Q1 split, and likewise G2 and G3 in cycle 7. Their
decisions arrive in cycles 10 and 11 and steer nothing. Every tile takes at
most 8 issue cycles, so every tile is held to the 8 cycles of ingest. The
issue stage takes the tile decision from the sequencer's registered event in
cycle 5, so a one-leaf tile takes 6 issue cycles, a tile where only Q0 or Q1
splits 7, and a tile where Q2 or Q3 splits 8. Whether the next tile takes
the cycles so freed does not change the rate, which ingest holds at 8.

The checks-to-decision half of the loop forms two quadrant decisions a
cycle, each from 16 lanes as at 16 lanes, and the tile decision from all 32
lanes of each of its two groups. That reduction has one more AND level than
at 16 lanes, where this half had +343 ps of slack at SS (run record,
sign-off at RTL freeze). Because the issue stage reads the tile decision one
cycle later from the sequencer's event register, the 32-lane AND stays off
the checks-to-decision path. The decision-to-issue half selects into eight lane
group registers, and the coefficients fan out from them to 32 lanes, twice
the load of the 16-lane block.

The issue stage reads no memory at 32 lanes. Q2 and Q3 issue one cycle
after Q0 and Q1, and a single read port cannot deliver the five node records
in the four cycles after the coefficient unit writes them, because Q3's
record is readable only in the last of those cycles. Q2 and Q3 would then
issue a cycle late, and a split tile would take 9 cycles or hold its bank for
33. The issue stage therefore captures each node record from the
coefficient unit's write port as it is written, by its address {tag, index}
and with the layout given under Memories. It holds five records for each of
two tiles, the tile in issue and the tile being loaded. The node stack is
then read by the packer alone.

At 16 lanes the packer takes the next tile's result only after a tile's last
step, so a tile costs its steps plus one cycle, and a tile whose last step
crosses a word adds an end step. At 32 lanes that would run a stream of
421-bit tiles (8 steps, every 2x2 node constant) at 9 cycles a tile, and a
533-bit tile (the same with the two southern 2x2 nodes of Q3 made planes)
would take 10. The 32-lane packer therefore holds a second tile result in a
register and takes it during the last step of the current tile. A tile's
final partial word is written from the merge stage in the next tile's first
cycle, with no end step. A split tile then takes at most 8 packer cycles and
a raw tile 6.

Memories
--------

=============  ======================  ============  ==========================
Instance       Macro                   Size (um)     Use and address
=============  ======================  ============  ==========================
staging x3     ``fakeregfile_128x64``  8.36 x 33.6   Macro k holds
                                                     ``tdata[64k+63:64k]`` at
                                                     {slot[3:0], row[2:0]}
node stack     ``fakeregfile_128x64``  8.36 x 33.6   Node records at {tag[1:0],
                                                     index[4:0]}
leaf records   ``fakeregfile_128x64``  8.36 x 33.6   Residual records at
                                                     {tag[1:0], index[4:0]}
output buffer  ``fakeram7_64x256``     33.25 x 46.8  Data word FIFO, with
                                                     ``tlast`` kept in flops
                                                     beside it
metadata FIFO  ``fakeram7_256x32``     8.36 x 42.0   Metadata word FIFO
=============  ======================  ============  ==========================

At 32 lanes the node stack is read by the packer alone, both record
memories use 3-bit tags, and the output buffer becomes four register files.

=============  ==========================  ====================================
Instance       Macro                       Use and address at 32 lanes
=============  ==========================  ====================================
staging x3     ``fakeregfile_128x64``      As at 16 lanes
node stack     ``fakeregfile_128x64``      Node records at {tag[2:0],
                                           index[3:0]}, read by the packer
leaf records   ``fakeregfile_128x64``      Residual records at {tag[2:0],
                                           index[3:0]}
output buffer  4 x ``fakeregfile_128x64``  Data word FIFO of 64 x 256 bits
                                           in rows 0 to 63, the four macros
                                           side by side with 64 bits each,
                                           one write and one read a cycle
metadata FIFO  ``fakeram7_256x32``         As at 16 lanes
=============  ==========================  ====================================

The output buffer at 32 lanes keeps the 64-word depth of the 16-lane block,
although its macros hold 128 rows, so that the metadata stream leads held
data by no more than the bound of the ZCMP interface (Buffers between the two outputs).
The rate comes from the second port, not from the depth.

Every macro sits behind a wrapper (``zcmp_regfile_128x64``,
``zcmp_sram_256x32``). The 16-lane output buffer's macro and its clock gate
sit in a named block of the output buffer (``u_sram``), which keeps the
release 1.3 instance names. ``zcmp_sram_64x256`` wraps the same gate and
macro, but no configuration instantiates it, and it is kept in the file list
of both design descriptions (``design.json`` and ``design_zcmp32.json``).
The kit ships timing for these macros at the typical corner only, so their
timing is derated by 10% and every figure that rests on it is an estimate.

The loader numbers tiles in order. A tile's bank is its number modulo 3 and
its tag its number modulo 4. At most three tiles are live between the start
of a load and the end of packing, one per bank, so four tags are enough. The
tag names the tile's region of 32 records in each record memory.

At 32 lanes four banks are needed (see Bank hold budget), so a tile's bank
is its number modulo 4 and its 3-bit tag its number modulo 8. Each record
memory then holds 8 regions of 16 records, enough for the 5 node records and
6 leaf records of a tile.

- Node records: index 0 holds the tile and 1 to 4 the quadrants NW, NE, SW,
  SE. A record holds GX at [23:0], GY at [47:24] and the plane-available bit
  at [48], with [63:49] zero. At 8 and 16 lanes the issue stage reads each
  record once per tile and has priority over the packer, which reads the
  gradients of plane leaves into four slots ahead of their steps. The
  packer fetches nothing into a slot while a plane step that reads it waits
  to be formed, which under a stalled data output can be the last tile's.
  At 32 lanes the issue stage captures the records as they are written and
  only the packer reads them, with each plane step.
- Leaf records: one record per issued group. Lane l's residual is at
  [2l+1:2l], so a record holds 2 x ``LANES`` bits (16, 32 or 64). The node
  flags are not stored, because the forms travel to the packer with the tile
  result.

=====  ========================================================================
Lanes  Leaf-record index
=====  ========================================================================
8      Issue slot 0 to 23: tile groups 0 to 7, quadrant groups 8 to 15 and 2x2
       groups 16 to 23, two groups per quadrant at each level
16     Issue slot 0 to 11, the leaf-record row of the schedule
32     0 and 1 the tile groups, 2 Q0 and Q1, 3 Q2 and Q3, 4 the 2x2 nodes of
       Q0 and Q1, 5 those of Q2 and Q3
=====  ========================================================================

At 32 lanes lane l of record k holds the residual of the tile's Z-order
pixel 32 (k mod 2) + l, against the node of that record's level. A 2x2
group's record is written only when the group is issued.

=============  ================  ======================  ======================
Macro          Limit             Port use per tile at    Port use per tile at
                                 16 lanes (12 cycles)    32 lanes (8 cycles)
=============  ================  ======================  ======================
staging        1 write, 1 read   8 writes (ingest) and   As at 16 lanes
                                 8 reads (loader) on
                                 separate ports
node stack     1 write, 1 read   5 writes, up to 5       5 writes and up to 5
                                 issue reads and 5       packer reads
                                 packer reads
leaf records   1 write, 1 read   Up to 12 writes and 12  Up to 6 writes and 6
                                 reads                   reads
output buffer  1 access at 16    1 to 4 words            1 to 4 words
               lanes, 1 write    compressed or 6 raw,    compressed or 6 raw,
               and 1 read at 32  each written and read   each written and read
                                 once, or none through   once
                                 the bypass. 0.5 words
                                 a cycle under
                                 backpressure
metadata FIFO  1 access          1 write and 1 read      As at 16 lanes
=============  ================  ======================  ======================

Limits are per cycle. The output buffer has a register bypass when it is
empty, and its writes and reads alternate when both wait. A raw tile is
output-bound at 12 cycles when the consumer stalls and the buffer is in use,
and a compressed tile of at most 4 words in 8 cycles fits the same rate.

At 32 lanes the port use of every memory must fit 8 cycles. The 16-lane node
stack would have to serve 5 issue and up to 5 packer reads in that time, and
the single-port output buffer, once it holds words after a stall, would keep
a run of raw tiles at 12 cycles. The 32-lane output buffer writes and reads
in the same cycle, so the consumer sees 6 raw words in 8 cycles whether or
not the buffer holds words.

Bank hold budget
~~~~~~~~~~~~~~~~

A pixel bank is held from the first row of its load to the end of packing.
At 12 cycles a tile the three banks give each bank 36 cycles from one load to
the next. The work in that time is 8 + 12 + 4 + 9 = 33 cycles: eight rows of
load, 12 issue cycles, 4 cycles until the last decision and at most 9
packer steps. That leaves 3 cycles for the handoffs, but only if issue can
start as the load ends.

With rows loaded in raster order it cannot. GY of the tile needs p(0, 7) from
the last row, so the node records are ready about 4 cycles after the load and
the bank is held 37 cycles. The loader therefore reads staging rows in the
order 0, 7, 3, 4, 1, 2, 5, 6. Every corner pixel of the tile and of the
quadrants lies in rows 0, 3, 4 and 7, so all of them arrive in the first four
reads and the five node records reach the node stack during the load. The
tile is offered as soon as rows 0 to 3 and record 0 are in place, and issue
starts in the last cycle of the load. Together with the packer's merged split
bit this gives back 2 cycles, so the handoffs have 5.

=========================================================  =================  =================
Step                                                       Cycle at 16 lanes  Cycle at 32 lanes
=========================================================  =================  =================
Rows read in that order                                    S to S + 7         S to S + 7
Tile offered (rows 0 to 3 and record 0 in place)           S + 6              S + 6
Issue cycles (rows 4 to 7 final from S + 8)                S + 7 to S + 18    S + 7 to S + 14
Last decision, four cycles after the last issue            S + 22             S + 18
Tile result to the packer, at most 2 cycles later          S + 24             S + 20
Packer steps, the first at most 2 cycles after the result  S + 26 to S + 33   S + 22 to S + 29
Bank released, at most 2 cycles after its last read        S + 35             S + 31
Next load of the bank                                      S + 36             S + 32
=========================================================  =================  =================

Cycles count from the load's start S. At 16 lanes the chain fills 36 cycles
exactly when every handoff takes its longest allowed time, and each handoff
that is quicker gives a cycle of margin. A compressed one-leaf tile releases
its bank by S + 20, within the 24 cycles that three banks give at 8 cycles a
tile.

At 16 lanes two kinds of tile hold their bank longer than three banks allow
at their issue rate, so the bank sets their rate. The requirements bind only
the worst tile, at 12 cycles, and leave these rates free below it.

- A one-leaf tile sent raw keeps its bank until its six raw steps are packed,
  so the bank is loaded again at S + 26 and three such tiles take 26 cycles.
  The rate at the ports is given in ZCMP interface, Compressed output.
- A split tile whose Q3 is a leaf frees the evaluator after 11 cycles, but
  its bank can be loaded again only at S + 34, so three such tiles can take
  34 cycles. With outputs always ready and leaves alternately constant and
  plane, tiles that split Q0, Q1 and Q2 leave at 11.33 cycles a tile
  (metadata beats 11, 11 and 12 cycles apart), tiles that split Q1 and Q2
  alone at 11.23, and every other pattern with a leaf Q3 at 11.

At 32 lanes a tile enters every 8 cycles, so three banks would give each
bank only 24 cycles and four are needed. Four banks give 32 cycles, and the
32-lane chain fills them exactly with every handoff at its bound, which
leaves no margin. Each handoff must therefore meet its bound, or the block
falls below one tile in 8 cycles:

- the tile is offered by S + 6, with record 0 captured by the issue stage
- the tile result reaches the packer at most 2 cycles after the last
  decision
- the packer's first step comes at most 2 cycles after the result
- the bank is released at most 2 cycles after the packer's last read of it
- the next load of the bank starts in the cycle after the release

The next tile's result reaches the packer at S + 28, one cycle before this
tile's last step at S + 29. The packer holds it in its second result
register, takes it during that step and starts the next tile at S + 30, in
which cycle it also writes this tile's final partial word.

Clocks
------

===============  ========  =========  =========================================
Clock            ``func``  ``shift``  Notes
===============  ========  =========  =========================================
``clk``          1.0 ns    10 ns      Core clock, with the most registers
``s_axil_aclk``  2.0 ns    10 ns      Synchronous divide-by-two of ``clk`` made
                                      outside the block, rising with every
                                      other rising edge of ``clk``
===============  ========  =========  =========================================

The 1.1 GHz grade runs ``clk`` at 0.909 ns and ``s_axil_aclk`` at 1.818 ns
in ``func``, with the shift clocks, uncertainties and port budgets in ns
unchanged. ``constraints/zcmp_func.sdc`` takes the period from the grade
(``ZCMP_CLK_PERIOD``, set by ``flow/settings.tcl`` and by each grade's
sign-off modes).

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, and
paths between the two clocks carry in addition the pin skew that the parent
may leave (ZCMP integration notes, Clocks). On-chip variation is 5% on cells
and nets, with the SRAMs' own derate given under Memories. Setup is closed at
SS and hold at FF, and power is measured at TT.

Because the clocks are in phase, a path between them is timed as a
synchronous path with one ``clk`` period of setup time and no synchronizer. The only
synchronizers in the block are the two reset synchronizers.

Clock tree
~~~~~~~~~~

The tree is built of BUFx4 and BUFx8 with a BUFx12f at each root, in leaf
clusters of at most 24 sinks within 40 um, to a skew target of 30 ps. The
``s_axil_aclk`` tree gets a chain of buffers at its root that brings its
mean register arrival to within 5 ps of the core clock's at SS.

The SRAMs are clocked ahead of the registers. Each SRAM port gate takes its
clock from the level of the tree that puts the SRAM clock pin 60 ps (within
20 ps) ahead of the register mean at FF, and no more than 160 ps ahead at
SS. Every SRAM input needs 50 ps of hold, and with the lead the launching
flop's clock-to-output covers most of it. Setup into the SRAMs had 239 ps
or more before the lead, and the read paths gain what the inputs give.

Once the tree is built, each scan chain keeps its flops and its two ends and
is reordered leaf by leaf, so that nearly every shift hop sees the skew of
one leaf net only. Hold is repaired first on the placed tree to 8 ps at FF,
then at global route only where it fails, and on the routed layout to 8 ps
in the functional mode and 5 ps in shift mode.

Resets
------

``rst_n`` resets the core domain and ``s_axil_aresetn`` the AXI4-Lite
domain. Both are active low and asynchronous at the pins. Each passes a
two-stage synchronizer of plain flops in its own domain (``zcmp_reset_sync``),
so both assertion and release are synchronous. ASAP7 has no scan flop with an
asynchronous reset, so every other register uses the synchronized reset
synchronously. The synchronizer flops are the only unscanned flops, and
``test_mode`` bypasses them so that the tester drives the reset.

- The synchronizer output ``reset_ports`` clears the port ready and valid
  registers at the first edge that samples it. A transfer taken at that edge
  is inside the block before its reset and is dropped with it.
- One register later, ``reset_logic`` resets all other logic. Readys rise
  only after ``reset_logic`` has been released.
- Every clock gate of a register group is forced open while ``reset_logic``
  of its domain is active, at both gate levels, so that gated registers see
  the reset. The twelve SRAM port gates of the seven macros are not, and
  pass no edge in a core reset. The SRAMs take no reset, and every record
  in them is read only behind a valid bit that the reset clears, so an edge
  at a port in reset would only clock the macro with a random address.
- Control registers (valid bits, pointers, state and counters) take the
  reset. Datapath registers and the SRAMs may hold any value, because
  nothing reads them while their valid bits are clear.

The effect of each reset at the ports is given in ZCMP interface, Resets.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be held for at least 16 cycles of its own clock (16 ``clk``
cycles for ``rst_n``, 16 ``s_axil_aclk`` cycles for ``s_axil_aresetn``), with
both clocks running. We derive this by counting the edges of the reset's own
clock that must fall inside it, summed as if none of them overlapped.

=========  ==================  ===============================================
``rst_n``  ``s_axil_aresetn``  What the reset must cover
=========  ==================  ===============================================
1          1                   Asynchronous assertion, which the first edge
                               may miss
2          2                   Two synchronizer stages
1          1                   Port-closing edge (``reset_ports``)
3          3                   Gated register: the logic edge with the unit
                               enable, the group enable, then the flop
2                              AXI4-Lite ready registers sample the core's
                               ``reset_ports`` at the next ``s_axil_aclk``
                               edge and close
3          2                   A counter clear committed as the slave closes,
                               applied on two ``clk`` edges, the last no later
                               than the third after its commit
12         9                   Sum
4          7                   Margin to 16 cycles
=========  ==================  ===============================================

The counter clear is the one AXI4-Lite handshake whose effect must complete
under either reset, so that a clear is applied in full or not at all. The
core pipeline depth adds nothing, because every control register of the
pipeline takes the reset on the same logic edge. One length for both resets
keeps the sequence simple for the parent, and 16 ``s_axil_aclk`` cycles are 32
``clk`` cycles.

Modes
-----

- ``func``: both clocks at their functional periods. ``scan_en`` and
  ``test_mode`` are held at 0 by case analysis, and the scan outputs are cut
  by a false path because they carry no function in this mode.
- ``shift``: 100 MHz scan shift, both clocks at 10 ns and in phase, with
  ``scan_en`` and ``test_mode`` at 1. ``scan_en`` drives the test enable of
  every clock gate, so the gates pass the clock while shifting. The resets
  act through the flops' D inputs and cannot disturb a shift.

There is full scan with eight chains, one clock domain per chain, stitched by
location after the first global placement. ``scan_out`` is tied to 0 in the
RTL until then. The project's scan shift simulation runs through every chain.

Clock gating and power
----------------------

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``zcmp_clock_gate``, with test
enable from ``scan_en``. Every enable but one comes straight from a flop that
is computed a cycle early, so gating adds no logic to a critical path. Gates
sit at two levels:

- Unit gates: ingest, loader, coefficient, each lane group of four,
  sequencer, packer, output stage and registers.
- Register-group gates under them: each pixel-bank row, each lane pipeline
  stage, each packer accumulator word and each counter.

At least 90% of the flops must be behind a gate. An idle lane is not
clocked, so its operands hold and its logic does not toggle.

The AXI4-Lite register gate is the exception. It passes an ``s_axil_aclk``
edge only when that edge carries an AW, W or AR handshake, a write commit or
``reset_logic``, and on the edge after a commit, where the register file
drops its counter clear level. A valid is not known an edge ahead, so this
enable is formed in the edge's own cycle from the valid inputs and the ready
registers. The AXI4-Lite budget leaves that path 1 ns of the 2 ns period. The
slave is therefore not clocked while idle. Release 1.0 opened this gate on
every edge with a ready up, which at idle is every edge, and release 1.1
changes the enable in metal (ZCMP release 1.1 run record).

Standard-cell power is measured on the routed netlist with extracted
parasitics at TT, from three testbench runs on the same depth scene: idle
(clocks running, reset done, no tiles), quarter load (one tile offered in
every fourth 8-cycle slot) and sustained (a tile offered in every slot). A
slot is the eight cycles of one tile's ingest. Each run prints its power
window as ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``. In the two
loaded runs the window runs from the metadata beat of the scene's third
tile to that of its third-last, so that it holds the processing of the same
60 tiles in both, whereas staging lets the sustained run's input lead its
output by up to sixteen tiles. The
sustained run prints the scene's tile interval T as ``FIGURE
scene_tile_cycles``. The targets are idle at most 15% and quarter load at most
40% of sustained power.

We take the energy of a tile to be the same in every run, since the content
is the same. Let I be idle/full and E the energy of a tile. Sustained power
is P_idle + E / T, because the block takes a tile every T cycles, and
quarter-load power is P_idle + E / 32. Dividing by full power::

   quarter/full = I + (1 - I) x T/32

The 40% target then needs I <= (0.40 - T/32) / (1 - T/32), which is 20% at
T = 8 and 12.7% at T = 10. We hold the design to that idle budget for the
scene's T, below the 15% target.

The scene is a 64 x 64 pixel depth image of six planar surfaces in front of
the far plane, 64 tiles generated by the model (the scene set in
``tests/cases/``). The model's class shares are given below, with the
cycles a tile from the schedule and bank hold above.

=========================================  =====  ======  ======
Class                                      Tiles  Share   Cycles
=========================================  =====  ======  ======
One leaf (6 constant, 18 plane)            24     37.5%   8
Split, every quadrant a leaf               0      0%      11
Split with a split quadrant, compressed    30     46.9%   11 to 12
Raw by length                              10     15.6%   11 or 12
=========================================  =====  ======  ======

By the schedule, 16 of the 40 split tiles have a leaf Q3 and take 11 cycles.
One of them is compressed and splits Q0, Q1 and Q2, and counts at 34/3
cycles, its rate in a run of such tiles. That gives a model estimate of T = 656.33 / 64 =
10.26 cycles and an idle budget of (0.40 - 10.26/32) / (1 - 10.26/32) =
11.7%. The sustained run prints the T that counts, and the idle budget
follows from it. At 32 lanes every class
takes 8 cycles, so the model gives T = 8 and an idle budget of 20%, and the
15% idle target is the tighter of the two.

The Vt mix is RVT first (flops and clock buffers), then LVT, and SLVT only
where timing needs it, at most 35% of cells.

Floorplan
---------

The outline is a rectangle of about 3:2 at 54% utilization. The sizes below
are a first estimate and hold until the first synthesis. The outline is then
fixed at RTL freeze from the first routed area.

============================================  ===========  ========  ========
Item (16 lanes, estimate)                     Count        um2 each  um2
============================================  ===========  ========  ========
Scan flops                                    8,900        0.36      3,204
Other synthesized cells                       32,100       0.10      3,210
Clock tree and repair cells                   8,000        0.09      720
Well taps, one about every 25 um of row       about 3,000  0.03      about 90
Standard cells                                                       7,200
Macros (five 128x64, one 64x256, one 256x32)  7                      3,312
============================================  ===========  ========  ========

That is about 41,000 synthesized cells at 16 lanes, including the flops, and
49,000 placed once the tree and repair are added. Utilization is placed
standard cells, taps and macros over the core area less the keep-out. At
54% the cells and macros need about 19,470 um2. With a 3:2 core of height H
and a square keep-out of side H/5, the free area is 1.5 H^2 - 0.04 H^2 =
1.46 H^2, so H is about 115.5 um. We take a core of about 173 x 115 um, a
keep-out of 23 x 23 um at the north-east corner, and 19,366 um2 of free core,
which the estimate fills to 54.3%. The die is a few microns larger on each
side, for the pins and the ring of the grid. Note that a utilization taken
over the whole core, keep-out included, would read about 53% for the same
layout.

The first routed layouts came out at 36,400 to 37,400 synthesized and
43,700 to 44,700 placed cells, with 10,510 registers, against the estimate
above. At RTL freeze the routed area of cells, taps and macros was
11,008 um2, which set the core at 437 rows by 3,290 sites (117.99 x
177.66 um) for 54% over the core less the keep-out. The die is 122.31 x
181.98 um, 1.49:1, and the keep-out 24.46 um on a side, one fifth of the
die height. The routed layout at freeze reads 53.8% (run record, sign-off
at RTL freeze).

The bands run west to east in the order of the data flow.

=================  ============================================================
x (um)             Content
=================  ============================================================
0 to 9             Staging column: three macros flush on the west edge,
                   mirrored so that their pins face east, 100.8 um of the 115
                   um edge. Tile inputs cross them on M6
9 to 50            Ingest, loader, pixel banks and coefficient unit
50 to 97           Issue, lanes and sequencer. Node stack and leaf records in
                   the north half, pins toward the lanes
97 to 140          Packer, output register stage and skid buffers
140 to 173         Output buffer flush on the east edge below the keep-out,
                   metadata macro south of it, both with pins west. Outputs
                   cross them on M6
y 0 to 15, middle  AXI4-Lite slave, register file and counters
=================  ============================================================

The macros obstruct M1 to M4 and have their pins on their west edge on M4.
M5 and M7 are vertical, so M6 is the only free horizontal layer over a macro
and the outputs cross the east macros on it. The two east macros stack to
46.8 + 42.0 = 88.8 um of the 92 um below the keep-out. If the 3.2 um left
over proves too little channel, the metadata macro moves west of the output
buffer.

- The keep-out holds no cell, wire, via or grid on any layer, and the LEF
  leaves it open for the parent's process and thermal monitor.
- Gaps between macros, or between a macro and the core edge, that are
  narrower than 14 um are hard placement blockages, because rows that short
  get no well taps.
- Pins are placed by side as given in ZCMP integration notes, Pins. The
  densest side is the east edge, whose pins fit in the 92 um below the
  keep-out at one every 0.31 um, against an M6 pitch of 0.064 um.

The power grid has M1 and M2 rails, vertical M5 straps (also over every
macro, to reach its M4 supply pins), horizontal M6 straps, then M8 and M9
straps. M6 and M8 both run horizontally, so vertical M7 straps (0.544 um
wide every 10.8 um) join them, and signal routing on M7 keeps the tracks
between them. The block's supply pins are on M9 and signals use M1 to M7. The grid
analysis and the IR budget are given in ZCMP integration notes, Power.

Outline at 32 lanes
~~~~~~~~~~~~~~~~~~~

The figures in this subsection are the plan's estimate for ``zcmp32``, from
which its first outline is drawn. Scaling the first synthesis of the 16-lane
block gives about 48,000 synthesized and 58,000 placed cells at 32 lanes.
The fourth pixel bank (1,536 flops), the per-tag node flags in the sequencer
and the issue stage's record registers add about 4,000, so we plan for about
62,000 placed cells and 10 macros. We count 0.176 um2 a placed cell, taps
included, a little above the 0.175 that the routed 16-lane block used at
freeze (7,690 um2 of cells and taps for 43,849 placed cells).

=================================================  ======  ========  ======
Item (32 lanes, estimate)                          Count   um2 each  um2
=================================================  ======  ========  ======
Placed cells, taps included                        62,000  0.176     10,910
Register files (staging, records, output buffer)   9       280.9     2,528
Metadata macro                                     1       351.1     351
Cells and macros                                                     13,790
=================================================  ======  ========  ======

At 54% the cells and macros need about 25,540 um2 of core beside the
keep-out. With a 3:2 core of height H and a keep-out of side H/5 the free
area is 1.46 H^2, so H is about 132 um and the width about 198 um. We take a
first outline of about 200 x 133 um with a keep-out of about 27 x 27 um at
the north-east corner, which leaves 25,890 um2 of free core for the estimate
to fill to 53.3%. The die is a few microns larger on each side, as for
``zcmp``.

- The bands keep the order of the data flow: the staging column flush on
  the west edge (100.8 um of the 133 um edge), then ingest, loader, the four
  banks and the coefficient unit, then the lane band with the node stack and
  leaf records on its north side, then the packer, and the output buffer and
  metadata FIFO on the east edge below the keep-out.
- The four output-buffer register files would stack to 134.4 um, more than
  the about 106 um of east edge below the keep-out. They are placed in two
  columns of two (67.2 um tall), with the metadata macro west of them, in an
  arrangement that keeps the 256-bit word path short and leaves channels for
  the output pins.
- Pins keep their sides: tile input west, outputs east, AXI4-Lite south and
  scan north.

Final outline of ``zcmp32``
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The outline of ``zcmp32`` was fixed at RTL freeze from its first routed
area, in the way the 16-lane outline was, and its die area is the goal on
``die_area_um2`` in the derivative's limits (``signoff/zcmp32.limits.toml``). The first outline routed at
49.9%, under the target of 54% +- 4. A core sized for 54% stopped the clock
tree stage, because no tree level brought the third staging macro's clocks
far enough ahead of the register mean (ZCMP release 1.4 run record), so the
core is sized for 52% of the first routed area: 10,067 um2 of cells and taps
and 2,879 um2 of macros need about 24,900 um2 beside the keep-out. The core
keeps the 3:2 shape on the row and site grid, with the keep-out at one fifth
of its height and 2.16 um from core to die on every side.

=========================  ==========================================
Item                       Value
=========================  ==========================================
Core (rows x sites)        484 x 3630
Core (um)                  196.02 x 130.68
Die (um)                   200.34 x 135.00
Keep-out side (um)         27.00 at the north-east corner
Die area limit (um2)       27,046
Utilization at freeze      51.8% (run zcmp32-3, floorplan check)
=========================  ==========================================

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a logic fix found after them can
be made in metal alone. They are placed in clusters after the first global
placement, each cluster over the placed cells of the units it serves. A
cluster holds 14 spare cells and one tie cell:

=====================================================  ======
Cell (RVT)                                             Count
=====================================================  ======
``NAND2x1``, ``NOR2x1``                                2 each
``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``     1 each
``XOR2x1``, ``XNOR2x1``                                1 each
``INVx2``                                              2
``BUFx4``                                              1
``SDFHx1`` scan flop                                   1
``TIELOx1``, tying every input of the cluster          1
=====================================================  ======

Most logic fixes made in metal are to enables, decodes and conditions in control
logic. NAND, NOR and the AND-OR-invert gates build any function of two to
four inputs in one or two levels, XOR and XNOR serve compares and counts, the
inverters fix a polarity and the buffer drives a long new net. The flop adds
a missing register stage or delays a strobe by one edge.

=========  ========  =============================================================
Group      Clusters  Units whose placed cells bound the group
=========  ========  =============================================================
west       6         ingest, staging control and loader
lanes      10        the 16 lanes
issue      6         issue stage and sequencer
east       8         packer, output register stage and data skid buffer
south      6         AXI4-Lite slave, register file and counters
=========  ========  =============================================================

The 36 clusters hold 504 spare cells, about 1.1% of the placed cells, which
is one cluster for about 1,200 cells. The lane band holds most of the control
logic and gets the most clusters. Within a group the clusters sit on a grid over
the central 80% of its units' cells, and none lies in the keep-out or on a
macro. The gates and tie cells are kept through every repair and timing ECO.
The flops stay free for the clock tree builder, and until an ECO uses one its
inputs and clock are tied low, its output is open and it is on no scan chain.
The floorplan check counts the spares and their clusters.
