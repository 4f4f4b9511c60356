ZCMP integration notes
======================

``zcmp`` is a flat ASAP7 hard macro, placed four times in the GPU, once per
render back end. Each copy takes tiles from its ROP on the west edge, sends
compressed words and metadata to the memory writer from the east edge, and
has an AXI4-Lite slave on the south edge. These notes give what the parent
must provide and what it receives. The behaviour at the ports is given in
ZCMP interface, and the design in ZCMP specification.

Clocks
------

The parent supplies both clocks:

- ``clk`` at 1.0 GHz.
- ``s_axil_aclk`` at 500 MHz, a synchronous divide-by-two of ``clk`` made
  outside the block. Its rising edges must coincide with every other rising
  edge of ``clk`` at the block's pins.
- In scan shift both clocks run at 10 ns and in phase.

The skew between the ``clk`` and ``s_axil_aclk`` pins must stay within 20 ps
at every corner. The block's constraints add 20 ps to the setup and hold
uncertainty of every path between the two clocks, so its timing holds for any
skew up to that figure. These paths have no synchronizer, so a larger skew
breaks their timing, at FF first on hold.

The AXI4-Lite master must run on the same ``s_axil_aclk``, or on a clock in
phase with it at the block's pins, because the slave's port budgets count
from that clock.

Resets
------

``rst_n`` and ``s_axil_aresetn`` are active low and may be asserted and
released at any time, without regard to the clocks. Each is synchronized
inside the block in its own domain.

- Each reset must be held for its minimum length with both clocks running
  (ZCMP specification, Resets). At power-up both resets must be asserted
  while both clocks run.
- The memory writer that takes ``m_axis_data`` and ``m_axis_meta`` must be
  reset with ``rst_n``, or flushed when ``rst_n`` is asserted. After
  ``rst_n`` both streams restart at a tile boundary with sequence number 0,
  so any partial tile or unpaired metadata beat that the writer holds must be
  discarded.
- The tile source may run on through a core reset. A tile that the reset cuts
  is dropped and counted when its sender completes it.
- The AXI4-Lite master is reset with ``s_axil_aresetn``, as the AMBA AXI4-Lite
  protocol requires. A core reset alone does not disturb it.
- With ``test_mode`` at 1 the synchronizers are bypassed and the reset pins
  drive the logic directly. The tester must then change them away from the
  clock edges.

Streams
-------

The memory writer must drain both output streams. Holding one stream stops
the other once the held stream's buffer is full (ZCMP interface, Buffers
between the two outputs). At 16 lanes a tile takes at most 12 cycles and a
one-leaf tile 8, with outputs always ready.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Interface
     - Mode
     - Input delay, max and min
     - Output delay, max and min
   * - ``s_axis_tile_*``
     - func
     - 0.45 ns, 0
     - 0.45 ns (``tready``), 0
   * - ``m_axis_data_*``, ``m_axis_meta_*``
     - func
     - 0.50 ns (``tready``), 0
     - 0.50 ns, 0
   * - ``s_axil_*``
     - func
     - 1.0 ns of the 2.0 ns clock, 0
     - 1.0 ns, 0
   * - every port
     - shift
     - 4.0 ns, 0
     - 4.0 ns, 0

Delays count from the mean clock arrival at the block's registers. The ROP
is adjacent, so the tile interface gets 450 ps of the period outside the
block, and the memory writer sits across the GPU, so the outputs get 500 ps.
Each interface's ``tready`` runs the other way on the same wires and gets the
same budget. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 5 fF. Inputs and
outputs are registered at the edge (ZCMP specification, Design), and
``m_axis_*_tready`` drives only a two-entry skid buffer. The reset pins are
asynchronous, bounded to one core period into their synchronizers with no
hold check.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - Edge
     - Ports
     - Pins
     - Edge length
   * - West
     - ``s_axis_tile_*``
     - 195
     - full height
   * - East
     - ``m_axis_data_*``, ``m_axis_meta_*``
     - 293
     - below the keep-out
   * - South
     - ``s_axil_*``, with ``s_axil_aclk`` and ``s_axil_aresetn``
     - 108
     - full width
   * - North
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 20
     - west of the keep-out

Pin layers and positions are in the LEF.

Keep-out
--------

A square keep-out at the north-east corner is left for the parent's process
and thermal monitor (ZCMP specification, Floorplan). The block has no cell,
wire, via or grid in it on any layer, and the LEF has no obstruction there, so
the parent can place the monitor and route to it from the north and east.
Everywhere else the block uses M1 to M9.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9, the top layer of the
block's grid (ZCMP specification, Floorplan).

The static IR drop inside the block must stay under 3% of the supply per
rail, measured from its M9 pins. The grid analysis feeds those pins from the
parent's bumps, 16 um pads at 50 um pitch for each rail, and adds 1.5 mW for
each of the seven SRAMs to their own figures. The parent must place its bump
array on the block as the analysis assumes:

============  ======================================  =========================
Rail          Pad centres, from the die's lower left  Pitch
============  ======================================  =========================
``VDD``       (25 + 50i, 25 + 50j) um                 50 um in x and y
``VSS``       (50i, 50j) um                           50 um in x and y
============  ======================================  =========================

Every M9 strap of a rail that lies under one of its pads is fed along the
pad's 16 um. We chose the VSS array to start at the die's corner because the
staging column on the west edge draws the most current. Two other
alignments were tried (run records, IR drop), and one of them read 2.68%,
so a parent that moves the array must run the drop analysis again. Drops in
a hierarchy add, so the block's 3% is its own share. The parent's drop from its bumps to these pins comes on top, and the
parent must keep that drop within what the chip's budget leaves after the
block's share.

The three power reports (idle, quarter load and sustained) are figures at
TT with extracted parasitics, and rest on the SRAMs' typical-only views, so
they are estimates.

Scan
----

- ``func``: ``scan_en`` and ``test_mode`` must be held at 0.
- ``shift``: 100 MHz scan shift with both clocks at 10 ns and in phase,
  ``scan_en`` and ``test_mode`` at 1. ``scan_en`` also opens every clock
  gate.
- Eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, each in one clock
  domain, stitched by location after the first global placement. The
  stitched netlist holds their order and length.
- ``test_mode`` bypasses the two reset synchronizers, whose flops are the
  only unscanned ones.

In the RTL ``scan_out`` is tied to 0, so the RTL is not a model of the scan
chains. Use the netlist for any test of them.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The routed and merged layout
   * - LEF
     - Abstract with pins, obstructions and the open keep-out
   * - Liberty
     - Timing at SS, TT and FF, made from the routed block. Figures through
       the SRAMs are estimates, from their typical-only views with a 10%
       derate
   * - Netlist
     - The routed Verilog netlist with scan chains stitched
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for ``func`` and ``shift``
   * - Power reports
     - Idle, quarter load and sustained

The Makefile builds every view from the routed database. Whether the
database has signed off is stated in the README.
