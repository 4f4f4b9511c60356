Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it. Each finding below came with a failing case, and
the plan was changed for every one of them. Rows R11 to R15 come from a
second reading of the changed plan, rows R16 to R19 from a reading of
the first signed-off layout as the parent would receive it, and rows R22
to R26 from the diagnosis of the release 1.1 base (ZCMP run record,
release 1.2). A test or run
marked open is not yet in the project.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` falls mid-cycle. The registered ``s_axis_tile_tready`` stays
       high to the next edge, where a beat is taken by an ingest that resets
       on the same edge and is lost. The AXI4-Lite readys likewise take a
       write into logic in reset, or never answer it
     - high
     - Ports close at the first edge that samples the reset, and the logic
       behind them resets one edge later. During a core reset the AXI4-Lite
       slave takes nothing new and completes what it had accepted
     - ``test=core_reset``, ``test=axil_reset``, ``test=resets_together``
   * - R2
     - With framing by beat count, one ``tlast`` on beat 7, or a core reset
       after beat 3, mixes the rows of two tiles in every later tile
     - high
     - Frame by ``tlast``. Commit a tile only with ``tlast`` on beat 8, and
       drop and count short and long tiles
     - ``test=framing``, ``test=core_reset``
   * - R3
     - Synchronous resets behind activity-driven clock gates never reach the
       gated registers. ``m_axis_data_tvalid`` is unknown after power-up and
       an idle counter keeps its count through ``rst_n``
     - high
     - Every gate enable is forced open while its domain's logic reset is
       active. The minimum reset length counts the three edges that a gated
       register needs
     - The four-state reset check. ``test=core_reset`` reads the counters
       after a core reset at idle
   * - R4
     - The plan called the two outputs independent. Holding
       ``m_axis_meta_tready`` low fills the metadata FIFO and then stops
       ``m_axis_data``, so a consumer that drains a frame's data before its
       metadata deadlocks
     - medium
     - The interface states the bounds between the two streams and requires
       the consumer to drain both
     - ``test=backpressure``
   * - R5
     - Leaf records had 16 tags of 16 records, twice the rows of the macro,
       so tag 9 overwrote tag 1. A tile has more groups than a region at 8
       lanes, and a record outgrows a word at 32 lanes. Tags taken from
       staging slots could be reused while a tile was still being packed
     - high
     - One 2-bit tag, given out in order at the loader, names the tile's
       region of 32 records in both record memories. The record layout
       follows ``LANES``
     - ``test=backpressure`` (all tags live behind a stalled packer),
       ``test=random``. At 32 lanes ``+test=tags_backpressure`` of
       ``tb/zcmp_rate_tb.sv``, 3-bit tags wrapping while both outputs stall:
       open. Short runs at 8 lanes: open
   * - R6
     - A tile whose quadrants all split into constant 2x2 nodes has 16
       leaves, so a packer of one node a cycle needs 16 cycles or more, and
       a quadrant of four literal 2x2 nodes does not fit a 256-bit step
     - high
     - One packer step a cycle, never longer than an 8x8 plane leaf: the
       tile leaf, a quadrant leaf, or a quadrant's split bit with two of its
       2x2 nodes. The tile's split bit rides with the first step
     - ``test=workload`` (``worst_tile_cycles`` over fully split tiles,
       compressed and raw)
   * - R7
     - With the checks registered and the decision steering the issue in the
       same cycle, the single-cycle decision loop was still there, and the
       schedule gave decisions a cycle early
     - medium
     - A registered node decision, so a node issued in cycle t steers cycle
       t + 4. The worst case stays at 12 cycles
     - Placed timing at SS, with the checks-to-decision and
       decision-to-issue paths and their slack in the run record
   * - R8
     - A 2x2 plane such as 100, 110, 120, 131 had no source for its
       gradients, and a 2x2 group needs four coefficient sets where the plan
       had one
     - medium
     - 2x2 gradients are pixel differences times 256 with their own range
       check, formed per lane group at issue and by the packer from its
       bank. Each lane group has its own coefficient register
     - ``test=directed``, the model's tests
   * - R9
     - With idle at the allowed 15% and a tile interval of 10 cycles,
       quarter load comes to 41.6% of full
     - medium
     - A slot is the eight cycles of one tile's ingest, the three power runs
       share one scene, and idle is held to the budget that the scene's
       interval leaves
     - ``test=idle``, ``test=quarter``, ``test=workload`` and the own power
       check (``make check-power``) on the routed layout
   * - R10
     - The plan's flop and logic counts together exceeded its placed cell
       count, its die came to 52% utilization on its own figures, and it
       routed the outputs east on M7, which is vertical
     - medium
     - The estimate was redone with the flops inside the synthesized count
       and the area derived from it, and the outputs cross the east macros
       on M6. The outline is resized from the first synthesis at RTL freeze
     - The first synthesis cell count in the run table
   * - R11
     - After every core reset the ingest dropped beats up to the next
       ``tlast``, so the first clean tile after power-up produced nothing
     - high
     - The rule was removed. The ingest starts at beat 1, and the rest of a
       tile cut by the reset ends early at its ``tlast`` and is dropped by
       the normal framing rule
     - ``test=core_reset``, ``test=framing``
   * - R12
     - An asynchronously asserted reset reached thousands of D inputs and
       gate latches at an arbitrary time, so registers saw it on different
       edges, and ``tready`` could take a beat while the logic reset
     - high
     - Assertion and release both pass a two-stage synchronizer of plain
       flops. Port closing, the logic reset and every gate enable come from
       its last stage and one register after it, and the minimum length
       covers the added latency
     - ``test=core_reset``, ``test=axil_reset``, ``test=resets_together``,
       the four-state reset check
   * - R13
     - After ``rst_n`` alone, a memory writer that is not reset joins its
       partial tile and unpaired metadata to the first tiles after the
       reset
     - medium
     - The integration notes require the writer to be reset or flushed with
       ``rst_n``. Both streams restart at a tile boundary with sequence 0
     - ``test=core_reset``
   * - R14
     - No check covered the skew between the two clock pins. The divider is
       outside the block, and 30 ps of skew at FF removes the hold margin of
       paths from ``clk`` to ``s_axil_aclk`` closed with 8 ps of uncertainty
     - medium
     - The integration notes bound the pin skew, and the constraints add the
       same amount to the setup and hold uncertainty between the clocks
     - Placed timing at SS, and the whole sign-off at SS, TT and FF with
       the inter-clock uncertainty in the SDC
   * - R15
     - Coefficient latency was not counted. GY of the tile needs the last
       row of a raster-order load, so issue started about 4 cycles after the
       load and a bank was held 37 cycles against the 36 that three banks
       give
     - high
     - The loader reads rows in the order 0, 7, 3, 4, 1, 2, 5, 6, so every
       corner pixel arrives in the first four reads and the tile is offered
       before the load ends
     - ``test=workload``, whose split set is a sustained run of compressed
       fully split tiles only (``split_tile_cycles``)
   * - R16
     - The drop passed at 1.86% only with the VSS pads centred on the die's
       corner. The four copies of the block sit at different positions under
       the parent's bumps, and with a rail's pad column 31 um from the west
       staging column the drop read 2.90% (VDD) and 2.85% (VSS)
     - high
     - M8 and M9 straps at the kit's widest metal, 2.0 um on a 6.0 um pitch,
       and the sign-off fed at the worst position of each rail. The
       integration notes ask the parent only for the pad size and pitch
     - ``make ir-positions`` over 16 positions (worst 1.48% and 1.61%), and
       the sign-off's drop check at the worst position
   * - R17
     - With ``pipe_active`` stuck at 1 in the output stage gate's enable,
       the gate passes every edge of an idle block, and no run of the
       testbench shows it at the ports
     - low
     - No RTL change. An own gate-activity check counts the edges of the
       output, issue, packer and lane-group gates under load, over 512 idle
       cycles and during a core reset at idle, and allows none while idle
     - ``make gate-check``, ``make gate-check-netlists``, ``make
       gate-check-mutants`` (idle 512 of 512 on the mutant)
   * - R18
     - With ``reset_logic`` stuck at 0 in the issue gate's enable, a core
       reset at idle passes no edge to the schedule state. The testbench and
       the four-state reset check both pass
     - medium
     - No RTL change. The gate check requires each probed gate to pass every
       edge of the logic reset
     - ``make gate-check-mutants`` (reset 0 of 31 on the mutant)
   * - R19
     - With counter 0's ``clear_pending`` resetting to 1, a logic reset of a
       single cycle keeps the original's count and clears the mutant's. No
       test at the ports can give such a reset within the minimum length
     - low
     - No RTL change. Two proofs show that with the 16-cycle minimum reset
       and ``test_mode`` at 0 the logic reset never lasts one cycle, and
       that the counters then equal their mutant
     - ``make proof-clear-pending``, ``make proof-clear-pending-bad``
   * - R20
     - The AXI4-Lite register gate of release 1.0 passes every
       ``s_axil_aclk`` edge of an idle block, because its registered enable
       follows the readys, which are high at idle. A registered enable cannot
       know a valid an edge ahead, so it cannot shut without delaying the
       handshakes
     - low
     - The enable is formed in the edge's own cycle from the valids and the
       ready registers, and opens only for a handshake, a commit, a logic
       reset and the edge after a commit. The path has the 1 ns of the
       AXI4-Lite budget. Made in metal on spare cells as release 1.1
     - ``make register-gate-check``, ``make register-gate-check-base`` (the
       release RTL fails with 320 of 320 idle edges passed), ``make
       register-gate-check-netlists``, and the ECO's sign-off
   * - R21
     - The specification's resets section read as if every clock gate were
       forced open during a logic reset, but the twelve SRAM port gates pass
       no edge in a core reset
     - low
     - The RTL is right and the specification now says so. The SRAMs take no
       reset and every record in them is read only behind a valid bit that
       the reset clears, so an edge at a port in reset would only clock the
       macro at a random address
     - ZCMP specification, Resets. The gate check's reset window covers the
       probed register-group gates only
   * - R22
     - In the 1.1 base, 1,952 hold cells (45% of 4,352) pad shift hops.
       The chains were stitched by location before the tree, so only 3,241
       of 10,496 hops joined flops on one leaf buffer, and the padded hops
       saw the capture flop clocked 20 to 50 ps after the launch flop at FF
     - medium
     - After the tree, each chain keeps its flops and ends and is reordered
       leaf by leaf (``flow/clock_tree.tcl``, SCAN ORDER). 8,997 hops stay on
       one leaf, and 257 cells pad the rest
     - ``make diagnosis``, ``make check-scan``, run signoff-11
   * - R23
     - 1,603 hold cells (2.6 a pin) pad 620 SRAM inputs. The SRAMs need
       50 ps of hold, and each SRAM's port gate and the buffer after it put
       its clock pin 20 to 50 ps after the flops that feed it. 776 of these
       cells were put in before the tree against ideal clocks
     - medium
     - Each SRAM gate takes its clock from the level of the tree that brings
       the SRAM 60 ps ahead of the register mean at FF (at most 160 ps at
       SS), which setup into the SRAMs (239 ps or more) allows. Hold repair
       waits for the tree. 6 cells pad SRAM inputs in 1.2
     - ``make diagnosis``, ``flow/clock_tree.tcl`` (the lead is checked at
       both corners), run signoff-11
   * - R24
     - Adding 1.1% spare cells moved SS setup slack from +28.8 to +91.1 ps
       and SLVT from 7.5 to 10.0%. One SRAM input (the node stack's
       ``wdata_in[22]``) could not meet hold within margin at global
       route, its padding took 4.5 ps of setup, and the setup step that
       followed resized 1,656 cells, 731 of them to a lower Vt. The slack
       came from that step, not from the placement
     - medium
     - With the SRAM lead of R23 no SRAM input needs a conflicting pad, and
       the global route round no longer pads ends that meet hold (margin
       just under 0), so that step no longer runs
     - ``make diagnosis`` (setup paths and cells by origin and Vt), run
       signoff-11
   * - R25
     - The clock network drew 3.41 of the 14.50 mW of standard-cell power
       in the 1.1 layout. Tree buffers took 1.39 mW of internal power, with
       507 BUFx12f and a BUFx16f at the root of every gated branch
     - low
     - The tree is built of BUFx4 and BUFx8 with a BUFx12f root. The clock
       network draws 3.23 mW in 1.2
     - ``make clock-power``, run signoff-11
   * - R26
     - The hand-off set had Liberty views of the functional mode only, so a
       parent could not time scan shift through the block
     - low
     - ``make views`` writes shift-mode views at SS, TT and FF from the
       routed layout and the shift constraints, and the small parent netlist
       reads both sets
     - ``make read-views``, ZCMP integration notes, Timing views

32-lane derivative
------------------

The plan for ``zcmp32`` (ZCMP specification, The 32-lane derivative) was
read against the 16-lane specification and RTL, with its cases worked by
hand and nothing simulated. The plan was changed for every finding below.
The ``+test`` runs below are those of the rate testbench
``tb/zcmp_rate_tb.sv`` at 32 lanes, and the slacks those of run zcmp32-3 at
SS (ZCMP release 1.4 run record).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The packer takes the next tile's result only after a tile's last
       step, so a tile costs its steps plus one cycle. A stream of 421-bit
       tiles whose 2x2 nodes are all constant (8 steps) then runs at 9
       cycles a tile. A 533-bit tile, the same with the two southern 2x2
       nodes of Q3 made planes, has its last step cross a word, adds an end
       step and takes 10
     - high
     - At 32 lanes the packer holds a second tile result and takes it during
       the last step. A tile's final partial word is written from the merge
       stage in the next tile's first cycle, so there is no end step
     - Closed. ``+test=split_533`` and ``+test=stream_421`` run at 8.00
       cycles a tile, and ``split_tile_cycles`` of ``test=workload`` in the
       top-level testbench at 8.00, at 32 lanes
   * - D2
     - The issue stage's one node-stack read port must deliver the records
       of the tile and its four quadrants within the four cycles after the
       coefficient unit writes them, and Q3's record is readable only in the
       last of them. Q2 and Q3 issue a cycle late, so a split tile takes 9
       cycles, or the bank hold grows to 33 cycles (8.25 a tile with four
       banks)
     - high
     - The issue stage captures each record from the coefficient unit's
       write port into its own registers, five for each of two tiles, and
       reads no memory. One node stack remains, read by the packer alone
     - Closed. ``+test=worst_back_to_back`` takes back-to-back worst-case
       tiles at 8.00 input cycles each. The record capture path has +131.9 ps
       placed and +138.6 ps routed (``make path-classes``)
   * - D3
     - The first area estimate of the derivative assumed 0.158 um2 a placed
       cell, where the routed 16-lane block used 0.175 with its taps. 62,000
       cells and the macros then fill about 14,000 um2, and the 190 x 127 um
       outline drawn from the estimate would be near 60% utilized
     - medium
     - Area redone at 0.176 um2 a placed cell, about 25,500 um2 beside the
       keep-out. The first outline is about 200 x 133 um with a 27 um
       keep-out, and the output buffer goes in two columns of two with the
       metadata macro west of them
     - Closed. The first synthesis gave 51,940 cells, the first outline
       was 49.9% utilized, and the outline fixed from it (run zcmp32-3) is
       51.8% utilized, within the 54% +- 4 target
   * - D4
     - The schedule freed the evaluator after 6 cycles for a split tile
       whose quadrants are all leaves, and kept the checks-to-decision
       reduction at 16 lanes. The decision of Q2 and Q3 that frees cycle 7
       arrives in cycle 7, and the tile decision reduces all 32 lanes of
       each of its two groups
     - low
     - The schedule now gives every tile at most 8 issue cycles, and the
       tile decision one more AND level. That half of the loop had +343 ps
       of slack at SS at 16 lanes
     - Closed. Checks to decision has +205.7 ps placed and +218.4 ps
       routed, decision to issue +92.6 ps and +60.0 ps (``make
       loop-report`` and ``make path-classes``)

Two further cases come from the derivative's port budget and tags rather
than from a finding (ZCMP specification, Memories). Both pass at 32 lanes:

- a run of raw tiles after a long stall of ``m_axis_data_tready`` must keep
  8 cycles a tile through the two-port output buffer (``+test=raw_after_stall``)
- tiles under random and long stalls on both outputs, so that staging fills
  and the 3-bit tags wrap many times with every bank held, must all come out
  exact and in order (``+test=tags_backpressure``)
