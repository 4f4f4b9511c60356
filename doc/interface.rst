ZCMP interface
==============

The block has an AXI4-Stream tile input, two AXI4-Stream outputs (compressed
words and metadata), all on ``clk``, and an AXI4-Lite slave on
``s_axil_aclk``. The formats of the words and metadata beats are given in
ZCMP specification, Bitstream and Metadata format, and a conforming stream is
the one that the reference model produces for the same tiles.

Ports
-----

======================================  =======  =====  ===============  ==========================================
Port                                    Dir      Width  Clock            Use
======================================  =======  =====  ===============  ==========================================
``clk``                                 in       1                       Core clock
``rst_n``                               in       1      async            Core reset, active low
``s_axis_tile_tvalid``                  in       1      ``clk``
``s_axis_tile_tready``                  out      1      ``clk``
``s_axis_tile_tdata``                   in       192    ``clk``          One tile row, pixel x at [24x+23:24x],
                                                                         x = 0 the west column
``s_axis_tile_tlast``                   in       1      ``clk``          On the eighth beat of a tile
``m_axis_data_tvalid``                  out      1      ``clk``
``m_axis_data_tready``                  in       1      ``clk``
``m_axis_data_tdata``                   out      256    ``clk``          One word of a tile's stream
``m_axis_data_tlast``                   out      1      ``clk``          On the last word of each tile
``m_axis_meta_tvalid``                  out      1      ``clk``
``m_axis_meta_tready``                  in       1      ``clk``
``m_axis_meta_tdata``                   out      32     ``clk``          One beat per tile
``s_axil_aclk``                         in       1                       AXI4-Lite clock, divide-by-two of ``clk``
``s_axil_aresetn``                      in       1      async            AXI4-Lite reset, active low
``s_axil_awvalid``, ``s_axil_awready``  in, out  1      ``s_axil_aclk``
``s_axil_awaddr``                       in       12     ``s_axil_aclk``  Byte address, bits [1:0] ignored
``s_axil_wvalid``, ``s_axil_wready``    in, out  1      ``s_axil_aclk``
``s_axil_wdata``                        in       32     ``s_axil_aclk``
``s_axil_wstrb``                        in       4      ``s_axil_aclk``  Byte enables
``s_axil_bvalid``, ``s_axil_bready``    out, in  1      ``s_axil_aclk``
``s_axil_bresp``                        out      2      ``s_axil_aclk``  Always 0 (OKAY)
``s_axil_arvalid``, ``s_axil_arready``  in, out  1      ``s_axil_aclk``
``s_axil_araddr``                       in       12     ``s_axil_aclk``  Byte address, bits [1:0] ignored
``s_axil_rvalid``, ``s_axil_rready``    out, in  1      ``s_axil_aclk``
``s_axil_rdata``                        out      32     ``s_axil_aclk``
``s_axil_rresp``                        out      2      ``s_axil_aclk``  Always 0 (OKAY)
``scan_en``                             in       1                       0 in functional operation
``test_mode``                           in       1                       0 in functional operation
``scan_in``, ``scan_out``               in, out  8                       Scan chains, ``scan_out`` 0 until the
                                                                         chains are stitched
======================================  =======  =====  ===============  ==========================================

The top parameter ``LANES`` (legal 8, 16 and 32) takes its default from the
define ``ZCMP_LANES``, and is 16 where that is not set. It changes only the
ID register and the throughput at the ports.

AXI4-Stream rules
-----------------

A transfer happens at a rising ``clk`` edge where ``tvalid`` and ``tready``
are both high. The interfaces carry no ``tkeep``, ``tstrb``, ``tid``,
``tdest`` or ``tuser``, and every beat is full.

- On the outputs, once ``tvalid`` is high it stays high, with ``tdata`` and
  ``tlast`` unchanged, until the transfer. The only exception is a core
  reset, which lowers ``tvalid`` at its port-closing edge. ``tvalid`` never
  waits for ``tready``.
- The consumer may raise and lower ``tready`` in any cycle. The outputs hold
  their data for as long as it is low.
- On the input, the sender must keep to the same rule as the outputs. The
  block may raise and lower ``s_axis_tile_tready`` without a transfer.
- Either side may leave idle cycles between beats, also inside a tile, and
  the block has no timeout.

Tile input
----------

A tile is eight beats, row 0 first. The ingest counts beats from 1 after
every reset and after the end of every tile.

- ``tlast`` on beat 8 commits the tile to staging. TILES_IN counts it.
- ``tlast`` on beats 1 to 7 drops the beats taken so far. DROPPED_TILES
  counts one, and the next beat is beat 1 of a new tile.
- Beat 8 without ``tlast`` drops the tile, and DROPPED_TILES counts one at
  that beat. Every further beat up to and including the next ``tlast`` is
  discarded, and the beat after that ``tlast`` is beat 1 of a new tile.
- A dropped tile produces no output and takes no sequence number.

``s_axis_tile_tready`` is high when a staging slot is free for the tile that
the next beat belongs to. It is low during a core reset and in the cycle
after the core logic leaves reset, and otherwise only while the 16 staging
slots are full or about to be, counting a tile whose eighth beat may be in
flight. With outputs always ready, a stream of compressed one-leaf tiles is
taken with no wait, at 8 cycles a tile. At 16 lanes one-leaf tiles sent raw
leave more slowly (Compressed output), and ``s_axis_tile_tready`` falls once
staging fills.

Compressed output
-----------------

Tiles leave in the order in which they were committed. The words of one tile
are consecutive, 1 to 4 for a compressed tile and 6 for a raw one, and
``m_axis_data_tlast`` is high on the last of them. Unused bits of the last
word are 0. Like ``tdata``, ``tlast`` is defined only while ``tvalid`` is
high, and after a power-up reset it may be unknown until the first word.

With outputs always ready, a tile that splits every quadrant leaves every 12
cycles at 16 lanes and a compressed one-leaf tile every 8. One-leaf tiles
sent raw leave at 8.67 cycles a tile at 16 lanes, with the output buffer
empty, and every 8 at 32 lanes. Under backpressure through
the output buffer the data stream can fall to one word every two cycles.
Both speed grades have the same cycle counts and latencies, so a worst tile
takes 12 ns at 1.0 GHz and 10.9 ns at 1.1 GHz.

Metadata output
---------------

Each tile that leaves has exactly one metadata beat, in the same tile order as
the words. The sequence number counts from 0 after each core reset and wraps
at 256. A tile's beat is written into the metadata FIFO when the tile's last
word enters the output buffer. The beat can therefore reach the port before
or after that word, within the bounds below.

Buffers between the two outputs
-------------------------------

The two outputs are decoupled only as far as their buffers reach. Let D be
the number of tiles whose last word has been taken on ``m_axis_data`` and M
the number of metadata beats taken, both since the last core reset.

- Data lead. The metadata path holds at most 258 beats (a 256-entry FIFO and
  a two-entry skid buffer), so D - M never exceeds 258. With
  ``m_axis_meta_tready`` held low, the data stream does not stop for that
  reason while D - M is below 256. Once the metadata path is full, the data
  stream stops at the latest before the last word of the next tile.
- Metadata lead. The output path holds at least 64 and at most 67 words that
  have not been taken (a 64-word FIFO, its bypass register and a two-entry
  skid buffer). With ``m_axis_data_tready`` held low, metadata goes on for
  every tile whose last word fits in that path, so M - D never exceeds 67.

A consumer must drain both streams. Holding one stream stops the other once
the held stream's buffer is full. A consumer that takes a tile's metadata
before its words, or its words before its metadata, never stalls the block,
because one tile always fits in either buffer. Nothing is lost or reordered
by backpressure on either output or both.

AXI4-Lite
---------

The slave follows the AMBA AXI4-Lite protocol with 12-bit byte addresses and
32-bit data, without the PROT signals. ``bresp`` and ``rresp`` are always
OKAY. Reads and writes are independent, and one of each can be outstanding.

- AW and W may arrive in either order or together. A write takes effect at
  the edge of the later of its two handshakes (its commit edge), and
  ``bvalid`` is high from the next cycle until the B handshake.
- A ready may wait for its valid. With no reset active, the slave takes an
  AR by the second ``s_axil_aclk`` edge after its valid rises if no read is
  outstanding, and an AW or W if no write is outstanding or if it is the
  second half of a write. The readys of each direction depend on that
  direction alone, so an outstanding read does not delay a write, nor the
  reverse.
- From the AW handshake ``awready``, and from the W handshake ``wready``,
  stays low until after the B handshake, so no part of the next write is
  taken on or before the B handshake edge.
- A write changes only the bytes whose ``wstrb`` bit is set. A write with no
  strobe set changes nothing and is still answered.
- ``rdata`` is the register's value at the edge of the AR handshake, given
  with ``rvalid`` from the next cycle until the R handshake. From the AR
  handshake ``arready`` stays low until after the R handshake.
- Offsets that the table below does not list read 0 and ignore writes.
  Writes to read-only registers are ignored, and COUNTER_CLEAR reads 0.

Registers
---------

======  =============  ======  ===========  ==================  ====================================
Offset  Name           Access  Reset value  Reset by            Content
======  =============  ======  ===========  ==================  ====================================
0x000   ID             RO      0x5A43_00LL                      LL = ``LANES`` (0x5A43_0010 at 16
                                                                lanes)
0x004   CONTROL        RW      0x0000_0000  ``s_axil_aresetn``  [0] ``force_raw``, other bits read 0
0x008   STATUS         RO      0x0000_0001  ``rst_n``           [0] idle, other bits read 0
0x00C   COUNTER_CLEAR  WO                                       Writing 1 to bit n clears counter n:
                                                                0 TILES_IN, 1 TILES_OUT, 2
                                                                RAW_TILES, 3 DROPPED_TILES, 4
                                                                DATA_WORDS
0x010   TILES_IN       RO      0            ``rst_n``           Tiles committed to staging
0x014   TILES_OUT      RO      0            ``rst_n``           Metadata beats taken on
                                                                ``m_axis_meta``
0x018   RAW_TILES      RO      0            ``rst_n``           Tiles sent raw (mode 1 or 2),
                                                                counted when the metadata is written
0x01C   DROPPED_TILES  RO      0            ``rst_n``           Tiles dropped for framing
0x020   DATA_WORDS     RO      0            ``rst_n``           Words taken on ``m_axis_data``
======  =============  ======  ===========  ==================  ====================================

The counters are 32 bits, wrap at 2^32 and live in the core domain. A
counter has counted its event by the third rising ``clk`` edge after the
transfer that shows the event at a port: the ``tlast`` beat (or, for a long
tile, the eighth beat) for TILES_IN and DROPPED_TILES, the metadata beat for
TILES_OUT and RAW_TILES, and the word for DATA_WORDS.

``force_raw`` is sampled when a tile enters the evaluator, so a tile is sent
wholly with one value. A tile whose first beat is taken after the B handshake
of a CONTROL write sees the new value, and a tile whose metadata beat was
taken before the write's first handshake saw the old one. A tile in between
may see either.

STATUS.idle is 1 when the block holds no tile. A tile is held from the
transfer of its first beat until its last word and its metadata beat have
both been taken. A dropped tile is held until the beat that ends it, and
beats discarded after a long tile belong to no tile. The bit follows this
state within 3 ``clk`` cycles. A tile whose ``tlast`` comes on its first beat
is held for no whole cycle, and STATUS.idle may show it as held or not.

Resets
------

The minimum length of each reset, and how it is derived, is given in ZCMP
specification, Resets. Edges below are rising edges of the reset's own
clock, numbered from 1 at the first edge that samples the change at the pin.
A change that lands inside the synchronizer's setup window is sampled one
edge later.

``rst_n`` alone:

- The port-closing edge is edge 3 after ``rst_n`` falls. From it
  ``s_axis_tile_tready``, ``m_axis_data_tvalid`` and ``m_axis_meta_tvalid``
  are low. An input beat taken on that edge is dropped with the reset. An
  output word or beat taken on that edge is the last one sent before the
  reset.
- Every tile in flight is lost: the partial tile, staging, the evaluator, the
  packer, both output FIFOs and the skid buffers. The counters and the
  sequence number return to 0. The consumer may be left with a partial tile
  or an unpaired beat, and must discard them (ZCMP integration notes,
  Resets).
- The AXI4-Lite slave takes no new AW, W or AR from two ``s_axil_aclk``
  edges after the core's port-closing edge. It completes every transfer it
  has accepted, with its B or R response. A write with
  only one of AW and W taken waits, with the other ready low, until the
  core reset ends, and then completes normally. CONTROL keeps its value.
- A read taken while the core reset takes effect, which is an AR handshake
  from edge 1 to the last AR that the slave takes before it closes, returns
  either the value before the reset or the reset value.
- After ``rst_n`` rises, ``s_axis_tile_tready`` rises at edge 4, so the
  first beat can be taken at edge 5. No AW, W or AR handshake is taken
  before edge 4, and the slave takes transfers again within four
  ``s_axil_aclk`` cycles of it. The ingest starts at beat 1, and both outputs restart at a
  tile boundary with sequence 0. STATUS reads 1 and the counters 0.
- A tile cut by the reset, whose sender completes it afterwards, reaches the
  block as a short tile ending at its ``tlast`` and is dropped and counted.

``s_axil_aresetn`` alone:

- The port-closing edge is edge 3 of ``s_axil_aclk`` after
  ``s_axil_aresetn`` falls. From it ``awready``, ``wready``, ``arready``,
  ``bvalid`` and ``rvalid`` are low, and a response not yet taken is
  dropped. The AXI4-Lite master shares this reset, as the protocol requires.
- One edge later the register file returns to its reset values, so
  ``force_raw`` is 0 for every tile that enters the evaluator after that.
- A COUNTER_CLEAR whose commit edge came before the port-closing edge is
  applied in full.
- The core is not disturbed: tiles in flight complete, the streams go on
  and the counters keep counting.
- After ``s_axil_aresetn`` rises, no transfer is taken before edge 5. A
  valid that is already high is taken at edge 5, and the slave then takes
  transfers as at any other time.

Both resets together act as each alone, and they may be released in either
order. While ``rst_n`` is still low, the AXI4-Lite slave takes nothing after
its own reset has ended. While ``s_axil_aresetn`` is still low, tiles are
taken and compressed with ``force_raw`` at 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A read's AR handshake on the commit edge of a write to the same
       register
     - The read returns the old value
   * - AR and AW or W handshakes on one edge, different registers
     - Both are taken, and each completes as if alone
   * - AW before W
     - The write commits at the W handshake. ``awready`` stays low from the
       AW handshake
   * - W before AW
     - The write commits at the AW handshake. ``wready`` stays low from the W
       handshake
   * - AW and W on one edge
     - The write commits at that edge
   * - A second write or read while one is outstanding
     - Not taken on or before the outstanding one's B or R handshake edge
   * - A counter clear and an increment of that counter in one ``clk``
       cycle
     - The counter reads 0, and the increment is lost
   * - When a clear applies
     - A data word or metadata beat taken at its port up to the first ``clk``
       edge after the commit edge is cleared with the count, and one taken
       from the second edge on is counted. A ``tlast`` beat (or the eighth
       beat of a long tile) taken up to the commit edge is cleared from
       TILES_IN or DROPPED_TILES, and one taken from the next edge on is
       counted. A raw tile whose first beat is taken after the B handshake is
       counted in RAW_TILES, one whose metadata beat was taken before the
       write's first handshake is cleared, and one in between may be either.
       A read whose AR handshake comes after the B handshake
       returns the cleared count plus the events counted since. A read whose
       AR handshake is on or before the B handshake edge may return the count
       from before the clear
   * - A counter increment on the edge of a read's AR handshake
     - The read returns the count before the increment
   * - Several bits set in one COUNTER_CLEAR write
     - Those counters clear together
   * - A CONTROL write while tiles are in flight
     - Each tile sees one value of ``force_raw``, as given under Registers
   * - A reset during a transfer on any port
     - As given under Resets. No port takes a transfer while the logic
       behind it is in reset
   * - A tile beat offered in the first cycle after a core reset
     - ``s_axis_tile_tready`` is low, and the beat is taken when it rises as
       beat 1 of a tile. A whole tile offered then comes out exact
   * - An AXI4-Lite access in the first cycle after either reset
     - It waits for its ready and then completes normally, against the
       register values that the reset left
   * - Both output streams stalled
     - The block fills its buffers and stops. Staging then fills and
       ``s_axis_tile_tready`` falls. When either ``tready`` rises the
       streams go on in order, with nothing lost
   * - One output stream stalled
     - The other goes on within the bounds given under Buffers between the
       two outputs
