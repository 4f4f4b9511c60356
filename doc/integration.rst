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

- ``clk`` at 1.0 GHz, or at 1.1 GHz (0.909 ns) for the 1.1 GHz grade.
- ``s_axil_aclk`` at half the ``clk`` rate, a synchronous divide-by-two of
  ``clk`` made outside the block. Its rising edges must coincide with every
  other rising edge of ``clk`` at the block's pins.
- In scan shift both clocks run at 10 ns and in phase, in both grades.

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

- Each reset must be held for at least 16 cycles of its own clock (16
  ``clk`` cycles for ``rst_n``, 16 ``s_axil_aclk`` cycles for
  ``s_axil_aresetn``) with both clocks running (ZCMP specification,
  Minimum lengths). At power-up both resets must be asserted while both
  clocks run.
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
compressed one-leaf tile 8, with outputs always ready.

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
     - Layer and extent
   * - West
     - ``s_axis_tile_*``
     - 195
     - M6, full height
   * - East
     - ``m_axis_data_*``, ``m_axis_meta_*``
     - 293
     - M6, below the keep-out
   * - South
     - ``s_axil_*``, with ``s_axil_aclk`` and ``s_axil_aresetn``
     - 108
     - M5, full width
   * - North
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 20
     - M5, west of the keep-out

Pin positions are in the LEF. The die is 181.98 um wide and 122.31 um high.

Keep-out
--------

A square keep-out at the north-east corner is left for the parent's process
and thermal monitor (ZCMP specification, Floorplan). The block has no cell,
wire, via or grid in it on any layer, and the LEF has no obstruction there, so
the parent can place the monitor and route to it from the north and east.
Everywhere else the LEF closes M1 to M7 over the whole core and covers the
grid straps on M8 and M9. The narrow gaps left between the straps are 5% of
the core on M8 and 1% on M9.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9, the top layer of the
block's grid (ZCMP specification, Floorplan). M9 straps run north to south
and M8 straps east to west, each 2.0 um wide on a 6.0 um pitch for the pair.

The static IR drop inside the block must stay under 3% of the supply per
rail, measured from its M9 pins. The parent feeds those pins from its bumps,
and the block needs only these from it:

- 16 um pads for each rail, at 50 um pitch in x and y.
- Any position of the two arrays on the block.

Each rail's drop depends only on its own pads, so we ran the analysis with
each array at every offset across one pitch in 12.5 um steps (run records,
IR drop at every bump position). Every M9 strap of a rail that lies under
one of its pads is fed along the pad's 16 um. The worst case in the 1.0 GHz
grade was 1.47% on VDD, with its pads centred at (37.5 + 50i, 25 + 50j) um
from the die's lower left corner, and 1.61% on VSS, with its pads at
(37.5 + 50i, 37.5 + 50j) um (run ir-positions-4).
In both the west staging column lies 31 um from the nearest pad of its rail.
The sign-off's own drop check is fed at these two worst positions.

The analysis counts each of the seven SRAMs at the power of its typical-only
view plus 1.5 mW, which is more than the 1.5 mW each that ZCMP specification
asks, so the drop figures are pessimistic. They rest on the SRAM views and
are estimates. Drops in a hierarchy add, so the block's 3% is its own share.
The parent's drop from its bumps to these pins comes on top, and the parent
must keep that drop within what the chip's budget leaves after the block's
share.

The three power reports (idle, quarter load and sustained) are figures at
TT with extracted parasitics, from the testbench's runs on the routed
netlist. They rest on the SRAMs' typical-only views, so they are estimates.

Scan
----

- ``func``: ``scan_en`` and ``test_mode`` must be held at 0.
- ``shift``: 100 MHz scan shift with both clocks at 10 ns and in phase,
  ``scan_en`` and ``test_mode`` at 1. ``scan_en`` also opens every clock
  gate.
- Eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, each in one clock
  domain, stitched by location after the first global placement and
  reordered leaf by leaf of the clock tree once the tree is built. The routed
  netlist holds their order and length.
- ``test_mode`` bypasses the two reset synchronizers, whose flops are the
  only unscanned ones.

In the RTL ``scan_out`` is tied to 0, so the RTL is not a model of the scan
chains. Use the netlist for any test of them.

Hand-off views
--------------

The views come from each grade's routed layout (``12_eco``). ``make views``
writes those of the 1.0 GHz grade into ``build/views/`` and ``make
views-fast`` those of the 1.1 GHz grade into ``build/fast/views/``, with the
same files (Speed grades below). Release 1.5 builds both grades afresh
from the mended RTL, so every layer is new against release 1.3 and a parent
takes every view afresh. The outline, pins, pin order and grid are those of
release 1.1 in both grades.
``make check-handoff-sdc`` times the routed netlist with its SPEF at
SS, TT and FF, once with the block's own constraints and once with the
hand-off SDC of each mode, and fails unless every worst slack and every port's
worst setup and hold slack agree.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``zcmp.gds``
     - The merged layout with fill. The SRAMs are empty cells, because the kit
       has no layout for them
   * - ``zcmp.lef``
     - Abstract with each pin on its edge and layer, obstructions over the whole
       core on M1 to M7 and over the grid straps on M8 and M9, and no shape in
       the keep-out on any layer
   * - ``zcmp_SS.lib``, ``zcmp_TT.lib``, ``zcmp_FF.lib``
     - Timing models of ``func`` mode, one a corner
   * - ``zcmp_shift_SS.lib``, ``zcmp_shift_TT.lib``, ``zcmp_shift_FF.lib``
     - Timing models of ``shift`` mode, one a corner
   * - ``zcmp.v``
     - Routed netlist with scan chains, without fill and tap cells
   * - ``zcmp_physical.v``
     - Routed netlist with fill and tap cells
   * - ``zcmp_synth.v``
     - Synthesized netlist, before scan insertion
   * - ``zcmp_func.sdc``, ``zcmp_shift.sdc``
     - Constraints of each mode as plain SDC
   * - ``zcmp_SS.spef``, ``zcmp_TT.spef``, ``zcmp_FF.spef``
     - Extracted parasitics of the routed block
   * - ``power/idle_power.rpt``, ``power/quarter_power.rpt``,
       ``power/workload_power.rpt``
     - Power at TT with extracted parasitics

Each Liberty is written in a session of its own corner and mode, from that
mode's hand-off SDC without its driving cell, so that the parent's own
drivers apply. The SPEF of a corner is extracted once, in the functional
session, and the shift session reads it.

Liberty views by mode
~~~~~~~~~~~~~~~~~~~~~

The parent times each of its modes with one set of views:

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Parent's mode
     - ``scan_en``, ``test_mode``
     - Liberty views
   * - Functional
     - 0, 0
     - ``zcmp_SS.lib``, ``zcmp_TT.lib``, ``zcmp_FF.lib``
   * - Scan capture
     - 0, 0 or 1
     - ``zcmp_SS.lib``, ``zcmp_TT.lib``, ``zcmp_FF.lib``
   * - Scan shift
     - 1, 1
     - ``zcmp_shift_SS.lib``, ``zcmp_shift_TT.lib``, ``zcmp_shift_FF.lib``

The functional views were written with both test pins at 0. They do not
model the reset bypass of ``test_mode``, so in capture the reset pins must
follow the rule given under Resets. The functional views keep
clock-to-output arcs to ``scan_out``, which the functional constraints leave
untimed, so the parent should set a false path to them in functional mode.

The shift views were written with ``scan_en`` and ``test_mode`` held at 1 by
case analysis, and the parent must hold both at 1 in its own shift
constraints. Each ``scan_in`` bit has a setup and a hold arc and each
``scan_out`` bit a clock-to-output arc, against the clock of its chain. The
reset pins have hold arcs as well as setup arcs in these views, because the
tester drives them in shift.

In both modes ``scan_en`` and ``test_mode`` have no arcs, and neither have
the AXI4-Lite inputs that the logic does not use or its constant response
bits. Arcs that pass an SRAM rest on its typical-only view with a 10% derate
at every corner, so they are estimates.

Each corner's Liberty is written in a session with only that corner's
libraries loaded, and from the hand-off SDC without ``set_driving_cell``.
With several corners loaded, a timing model can take the slow corner's
clock-to-output at FF and hide hold misses in the parent, and a driving
cell on the clock port is counted into every arc. ``make read-views`` fails
unless every delay arc of each mode falls from SS to TT to FF, and ``make
view-corners-bad`` shows it failing on a set whose FF view is the SS one.

The views time only the block's pins. Hold is closed with little margin.
The worst hold slack is +7.9 ps in the 1.0 GHz grade and +7.6 ps in the
1.1 GHz grade, both at FF, and +2.9 ps in ``zcmp32``, at TT on the input
``m_axis_data_tready`` (runs signoff-16, signoff-fast-5 and
zcmp32-signoff-6). Each figure is after the 8 ps of hold uncertainty that the constraints put
on every path. The margin was found with the block's own driver at ``clk``,
and the views do not carry the parent's clock slew into the block, so the
parent should also time the block flat, from ``zcmp.v`` and the SPEF of
each corner, before its own sign-off.

``make read-views`` links the small parent ``tests/cases/parent_top.v``
against the LEF and the Liberty of each mode at SS, TT and FF in the place and route tool. In
shift it holds ``scan_en`` and ``test_mode`` at 1 on the block's pins and
sets the 4.0 ns shift budget on the scan pins, which that parent leaves
open. The target fails if a view file is missing or empty, if the LEF and a
Liberty differ in a pin, if a shift view lacks an arc of any scan chain, if a
view has an arc on ``scan_en`` or ``test_mode``, or if a path through the
block's pins or a path report is missing. It does not judge slack, because
the small parent has no clock tree.

The clock pins carry the block's insertion delay as clock tree path arcs.
The parent's tree must deliver ``clk`` to the block that much ahead of its
own registers that talk to the block, or hold fails at the block's inputs.

The hand-off SDC holds every clock, uncertainty, driver, load, derate, case
setting, port budget and exception of the block's own constraints, with their
comments, and ``constraints/zcmp_ports.tcl`` written inline. Port budgets
count from the mean clock arrival at the block's registers. The flow resolves
that on the routed layout with SS, TT and FF loaded, and writes it as a
``-reference_pin`` on the register nearest the mean at all three corners. A
flat parent prefixes that pin with the block's instance path. Both clocks are
propagated. Times are in ps and loads in fF.

The sign-off resolves the reference register at each corner alone, so in
OpenSTA the port slacks of the hand-off SDC can differ from those of the
block's own constraints by about 2 ps at SS. Paths inside the block are the
same.

Speed grades
------------

The block comes in two grades built from the same RTL and stage scripts.
They share the outline, the pins and their order, the keep-out, the power
grid and the function, cycle for cycle, so either drops into the same place
in the parent. The netlist, placement, clock tree and routing are each
grade's own.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - ``clk`` / ``s_axil_aclk`` period
     - 1.0 / 2.0 ns
     - 0.909 / 1.818 ns
   * - Views
     - ``make views``, into ``build/views/``
     - ``make views-fast``, into ``build/fast/views/``
   * - Sign-off
     - ``signoff/zcmp.toml``
     - ``signoff/zcmp_fast.toml``
   * - Hand-off SDC
     - periods of 1000 and 2000 ps
     - periods of 909 and 1818 ps
   * - Power reports
     - at TT and 1.0 GHz
     - at TT and 1.1 GHz

The port budgets are the same in ns in both grades (450 ps on the tile
interface, 500 ps on the outputs, 1.0 ns on AXI4-Lite), so at 1.1 GHz the
block keeps a smaller share of each port path, and the parent's share is
the same as for the 1.0 GHz grade. The LEF of both grades has the same size
and the same pin shapes; only the obstructions over the routing differ.

The parent must time and balance each grade with that grade's own Liberty,
SPEF and SDC. The clock pins' insertion delays and every arc differ between
the grades, so the views of one grade are not valid for the other.

``make read-views`` reads the views of both grades into the small parent,
each with its own periods.

The 32-lane derivative
----------------------

``zcmp32`` is the block with 32 lanes, which takes every tile in the 8
cycles of ingest, so the render back end never waits for it. The cell is
still named ``zcmp``, with the same ports, clocks, modes, port budgets,
resets, layers and supply pins, so the parent's connections and constraints
are those of the 16-lane block.

- Footprint: 200.34 um wide and 135.00 um high (27,046 um2), against
  181.98 x 122.31 um for the 16-lane block, with a keep-out of one fifth of
  the height at the north-east corner.
- Pins: the same sides and layers as the 16-lane block, spread along the
  derivative's own edges by the flow's pin placer and recorded in
  ``flow/pin_plan_zcmp32.txt``, which the floorplan stage holds every build
  to. They are not at the 16-lane block's positions, so the derivative does
  not drop into a 16-lane block's place.
- Ten macros instead of seven: the output buffer is four register files.
- The ID register reads 0x5A43_0020.

The pins lie as follows, in um from the die's lower left corner.

=========  =====  =============================================  ===========
Side       Layer  Ports                                          Span
=========  =====  =============================================  ===========
West       M6     ``s_axis_tile_*``                              y 24.5-105.1
East       M6     ``m_axis_data_*``, ``m_axis_meta_*``           y 19.9-107.8
South      M5     ``s_axil_*``                                   x 0.8-199.5
North      M5     ``clk``, ``rst_n``, ``scan_*``, ``test_mode``  x 0.8-173.2
=========  =====  =============================================  ===========

``make views-zcmp32`` writes the derivative's hand-off set into
``build/zcmp32/views/`` with the same file names as the 16-lane block, and
``make read-views READ_VIEW_GRADES=zcmp32`` reads it into the small parent.
The README states whether that layout has signed off, with its run and
commit.

What rests on estimates
-----------------------

- Every figure that touches an SRAM (its timing arcs, the block's power and
  the drop) rests on the SRAMs' typical-only views.
- The figures of both the 16-lane block and ``zcmp32`` are their
  sign-off's. The drop of ``zcmp32`` is 1.67% on VDD and 1.86% on VSS at
  the worst of the 16 bump positions (run ir-positions-zcmp32-2), with
  the same bump pitch and pads as the 16-lane block.

The README states whether the layout of these views has signed off, with its
run and commit.
