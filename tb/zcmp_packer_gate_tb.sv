`timescale 1ns/1ps
module zcmp_packer_gate_tb;

`ifdef ZCMP_LANES
  localparam int  LANES           = `ZCMP_LANES;
`else
  localparam int  LANES           = 16;
`endif
  localparam int  SLOTS           = (LANES == 32) ? 0 : 4;
  localparam int  TAKES           = (LANES == 32) ? 1 : 0;
  localparam int  GATES           = 6 + SLOTS + TAKES;
  localparam int  PROBES          = GATES + 2;
  localparam int  RESET_CYCLES    = 32;       // core cycles of each rst_n pulse
  localparam int  SETTLE_CYCLES   = 32;       // after the last output beat, before the idle window
  localparam int  IDLE_CYCLES     = 512;
  localparam int  DRAIN_LIMIT     = 20000;    // cycles allowed from the first beat to the last output
  localparam int  MAX_TILES       = 64;
  localparam int  MAX_BEATS       = 8;        // data beats of the longest tile that the length field allows
  localparam int  TILE_READS      = 64 / LANES;
  localparam int  QUADRANT_READS  = (LANES >= 16) ? 1 : 16 / LANES;
  localparam logic [31:0] BACKPRESSURE_SEED = 32'h0123_4567;
  localparam real WATCHDOG_NS     = 100000.0;

  // PROBE INDEX
  localparam int  TILE            = 0;
  localparam int  PIXEL           = 1;
  localparam int  RESIDUAL        = 2;
  localparam int  STEP            = 3;
  localparam int  LOW             = 4;
  localparam int  HIGH            = 5;
  localparam int  SLOT            = 6;        // 8 and 16 lanes
  localparam int  TAKE            = 6;        // 32 lanes
  localparam int  UNIT            = GATES;    // parent of every gate here, judged by the gate check
  localparam int  ACCUMULATOR     = GATES + 1;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   s_axil_aclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   s_axil_aresetn = 1'b0;
  longint core_edge = 0;
  event   core_drive;                         // a quarter period after each clk edge
  event   core_quiet;                         // three eighths after
  event   core_sample;                        // a quarter period before each clk edge

  // DUT PORTS
  logic         s_axis_tile_tvalid = 1'b0;
  logic         s_axis_tile_tready;
  logic [191:0] s_axis_tile_tdata = '0;
  logic         s_axis_tile_tlast = 1'b0;
  logic         m_axis_data_tvalid;
  logic         m_axis_data_tready = 1'b1;
  logic [255:0] m_axis_data_tdata;
  logic         m_axis_data_tlast;
  logic         m_axis_meta_tvalid;
  logic         m_axis_meta_tready = 1'b1;
  logic [31:0]  m_axis_meta_tdata;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [7:0]   scan_out;

  zcmp dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tile_tvalid (s_axis_tile_tvalid),
    .s_axis_tile_tready (s_axis_tile_tready),
    .s_axis_tile_tdata  (s_axis_tile_tdata),
    .s_axis_tile_tlast  (s_axis_tile_tlast),
    .m_axis_data_tvalid (m_axis_data_tvalid),
    .m_axis_data_tready (m_axis_data_tready),
    .m_axis_data_tdata  (m_axis_data_tdata),
    .m_axis_data_tlast  (m_axis_data_tlast),
    .m_axis_meta_tvalid (m_axis_meta_tvalid),
    .m_axis_meta_tready (m_axis_meta_tready),
    .m_axis_meta_tdata  (m_axis_meta_tdata),
    .s_axil_aclk        (s_axil_aclk),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (12'd0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (32'd0),
    .s_axil_wstrb       (4'd0),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b1),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (12'd0),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b1),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // Both clocks change in one process, as in the main testbench, so that s_axil_aclk rises
  // with every other clk edge in the same time step.
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      core_edge = core_edge + 1;
      s_axil_aclk = core_edge[0];
      #0.25;
      -> core_drive;
      #0.125;
      -> core_quiet;
      #0.125;
      clk = 1'b0;
      #0.25;
      -> core_sample;
      #0.25;
    end
  end

  // GATED CLOCK PROBES
  function automatic string probe_name(input int index);
    if (index == TILE)              return "u_back.u_packer.u_tile_gate";
    if (index == PIXEL)             return "u_back.u_packer.u_pixel_gate";
    if (index == RESIDUAL)          return "u_back.u_packer.u_residual_gate";
    if (index == STEP)              return "u_back.u_packer.u_step_gate";
    if (index == LOW)               return "u_back.u_packer.u_low_gate";
    if (index == HIGH)              return "u_back.u_packer.u_high_gate";
    if (index == UNIT)              return "u_back.u_packer.u_unit_gate";
    if (index == ACCUMULATOR)       return "u_back.u_packer.u_accumulator_gate";
    if (index == TAKE && TAKES > 0) return "u_back.u_packer.g_hold.u_take_gate";
    return $sformatf("u_back.u_packer.g_slot_gate[%0d].u_slot_gate", index - SLOT);
  endfunction

  wire [PROBES-1:0] gated_clock;

`ifdef ZCMP_GATE_NETLIST
  assign gated_clock[TILE]        = dut.\u_back.u_packer.u_tile_gate.u_icg .GCLK;
  assign gated_clock[PIXEL]       = dut.\u_back.u_packer.u_pixel_gate.u_icg .GCLK;
  assign gated_clock[RESIDUAL]    = dut.\u_back.u_packer.u_residual_gate.u_icg .GCLK;
  assign gated_clock[STEP]        = dut.\u_back.u_packer.u_step_gate.u_icg .GCLK;
  assign gated_clock[LOW]         = dut.\u_back.u_packer.u_low_gate.u_icg .GCLK;
  assign gated_clock[HIGH]        = dut.\u_back.u_packer.u_high_gate.u_icg .GCLK;
  assign gated_clock[UNIT]        = dut.\u_back.u_packer.u_unit_gate.u_icg .GCLK;
  assign gated_clock[ACCUMULATOR] = dut.\u_back.u_packer.u_accumulator_gate.u_icg .GCLK;
  if (TAKES > 0) begin : g_take_probe
    assign gated_clock[TAKE] = dut.\u_back.u_packer.g_hold.u_take_gate.u_icg .GCLK;
  end else begin : g_slot_probe
    assign gated_clock[SLOT]     = dut.\u_back.u_packer.g_slot_gate[0].u_slot_gate.u_icg .GCLK;
    assign gated_clock[SLOT + 1] = dut.\u_back.u_packer.g_slot_gate[1].u_slot_gate.u_icg .GCLK;
    assign gated_clock[SLOT + 2] = dut.\u_back.u_packer.g_slot_gate[2].u_slot_gate.u_icg .GCLK;
    assign gated_clock[SLOT + 3] = dut.\u_back.u_packer.g_slot_gate[3].u_slot_gate.u_icg .GCLK;
  end
`else
  assign gated_clock[TILE]        = dut.u_back.u_packer.u_tile_gate.u_icg.GCLK;
  assign gated_clock[PIXEL]       = dut.u_back.u_packer.u_pixel_gate.u_icg.GCLK;
  assign gated_clock[RESIDUAL]    = dut.u_back.u_packer.u_residual_gate.u_icg.GCLK;
  assign gated_clock[STEP]        = dut.u_back.u_packer.u_step_gate.u_icg.GCLK;
  assign gated_clock[LOW]         = dut.u_back.u_packer.u_low_gate.u_icg.GCLK;
  assign gated_clock[HIGH]        = dut.u_back.u_packer.u_high_gate.u_icg.GCLK;
  assign gated_clock[UNIT]        = dut.u_back.u_packer.u_unit_gate.u_icg.GCLK;
  assign gated_clock[ACCUMULATOR] = dut.u_back.u_packer.u_accumulator_gate.u_icg.GCLK;
  if (TAKES > 0) begin : g_take_probe
    assign gated_clock[TAKE] = dut.u_back.u_packer.g_hold.u_take_gate.u_icg.GCLK;
  end else begin : g_slot_probe
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign gated_clock[SLOT + s] = dut.u_back.u_packer.g_slot_gate[s].u_slot_gate.u_icg.GCLK;
    end
  end
`endif

  // EDGE COUNTS
  // A quarter period after a clk edge the gated clock is high exactly when the gate passed
  // that edge, so one sample a cycle counts its edges without an event on a probed net.
  typedef enum int {WINDOW_NONE, WINDOW_LOAD, WINDOW_IDLE, WINDOW_RESET} window_t;

  window_t window = WINDOW_NONE;
  int      window_cycles [4] = '{default: 0};
  int      edges [PROBES][4];
  int      unknown [PROBES];

  initial begin
    foreach (edges[i, w]) edges[i][w] = 0;
    foreach (unknown[i]) unknown[i] = 0;
  end

  always @(core_drive) begin
    if (window != WINDOW_NONE) begin
      window_cycles[window]++;
      for (int i = 0; i < PROBES; i++) begin
        if ($isunknown(gated_clock[i])) begin
          unknown[i]++;
        end else if (gated_clock[i]) begin
          edges[i][window]++;
        end
      end
    end
  end

  // BACKPRESSURE
  // With +backpressure both readys follow a 32-bit xorshift stepped once a cycle, so that every
  // simulator sees the same pattern. The data port takes a beat in one cycle of eight on
  // average. A stall that catches a read of the single-port output buffer blocks its writes,
  // which at 8 and 16 lanes fills its input registers and drops word_ready. The seed was chosen
  // so that this happens at both lane counts, and the bench counts it.
  bit          backpressure = 1'b0;
  logic [31:0] pattern = BACKPRESSURE_SEED;

  always @(core_drive) begin
    if (backpressure) begin
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      m_axis_data_tready = pattern[2:0] == 3'd0;
      m_axis_meta_tready = pattern[7];
    end
  end

  // STALL PROBE
  // Cycles under load in which the busy packer waits on word_ready. Both come from registers,
  // whose instance names the netlists keep.
  wire probe_word_ready;
  wire probe_busy;
  int  held_cycles = 0;

`ifdef ZCMP_GATE_NETLIST
  assign probe_word_ready = ~dut.\u_back.u_output_buffer.u_input.in_ready$_DFF_P_ .QN;
  assign probe_busy       = ~dut.\u_back.u_packer.busy$_DFF_P_ .QN;
`else
  assign probe_word_ready = dut.u_back.word_ready;
  assign probe_busy       = dut.u_back.u_packer.busy;
`endif

  always @(core_drive) begin
    if (window == WINDOW_LOAD && probe_busy === 1'b1 && probe_word_ready === 1'b0) held_cycles++;
  end

  // OUTPUT SINKS
  // Counting starts after the power-up reset, because the outputs may hold any value before it.
  // Each tile's beats and metadata are kept for the references below.
  bit            sinks_on = 1'b0;
  int            data_beats = 0;
  int            data_tiles = 0;
  int            meta_beats = 0;
  int            tile_beats [MAX_TILES];
  logic [2047:0] tile_bits [MAX_TILES];
  logic [31:0]   tile_meta [MAX_TILES];

  initial begin
    foreach (tile_beats[i]) tile_beats[i] = 0;
    foreach (tile_bits[i]) tile_bits[i] = '0;
    foreach (tile_meta[i]) tile_meta[i] = 'x;
  end

  always @(core_sample) begin
    if (sinks_on && m_axis_data_tvalid === 1'b1 && m_axis_data_tready === 1'b1) begin
      data_beats++;
      if (data_tiles < MAX_TILES) begin
        if (tile_beats[data_tiles] < MAX_BEATS) begin
          tile_bits[data_tiles][256 * tile_beats[data_tiles] +: 256] = m_axis_data_tdata;
        end
        tile_beats[data_tiles]++;
      end
      if (m_axis_data_tlast === 1'b1) data_tiles++;
    end
    if (sinks_on && m_axis_meta_tvalid === 1'b1 && m_axis_meta_tready === 1'b1) begin
      if (meta_beats < MAX_TILES) tile_meta[meta_beats] = m_axis_meta_tdata;
      meta_beats++;
    end
  end

  // TILE FORMS
  // A compressed tile is walked in pre-order as it left the data port: a split bit, then for a
  // leaf a plane bit, the anchor and, for a plane, two gradients and its residuals. The walk
  // gives the tile's length, its leaf record reads and the slots that its plane leaves fetch.
  function automatic int walk_tile(input int tile, output int reads, output logic [3:0] fetches);
    logic [2047:0] bits;
    int            position;
    bits = tile_bits[tile];
    reads = 0;
    fetches = '0;
    if (!bits[0]) begin
      fetches[0] = bits[1];
      reads = bits[1] ? TILE_READS : 0;
      return bits[1] ? 202 : 26;
    end
    position = 1;
    for (int q = 0; q < 4; q++) begin
      if (!bits[position]) begin
        fetches[q] = bits[position + 1];
        reads += bits[position + 1] ? QUADRANT_READS : 0;
        position += bits[position + 1] ? 106 : 26;
      end else begin
        logic [3:0] plane;
        plane = '0;
        position++;
        for (int n = 0; n < 4; n++) begin
          if (bits[position]) begin
            position += 97;
          end else begin
            plane[n] = bits[position + 1];
            position += plane[n] ? 82 : 26;
          end
        end
        // one record a pair of 2x2 nodes with a plane among them
        reads += int'(plane[0] | plane[1]) + int'(plane[2] | plane[3]);
      end
    end
    return position;
  endfunction

  // TILE VECTORS
  string        cases_dir = "tests/cases";
  string        set_name = "scene";
  int           tile_count;
  logic [31:0]  set_size [2];
  logic [191:0] rows [8 * MAX_TILES];

  task automatic load_tiles();
    int available;
    set_size = '{default: 'x};
    $readmemh({cases_dir, "/", set_name, ".size.memh"}, set_size);
    if ($isunknown(set_size[0]) || set_size[0] == 0) begin
      $display("PACKER GATE CHECK FAIL: cannot read %s/%s.size.memh", cases_dir, set_name);
      $fatal(1);
    end
    available = int'(set_size[0]);
    if (available > MAX_TILES) begin
      $display("PACKER GATE CHECK FAIL: %s has %0d tiles, more than the %0d that the bench holds", set_name, available, MAX_TILES);
      $fatal(1);
    end
    if (tile_count == 0 || tile_count > available) tile_count = available;
    foreach (rows[i]) rows[i] = 'x;
    $readmemh({cases_dir, "/", set_name, ".tiles.memh"}, rows);
    if ($isunknown(rows[8 * available - 1])) begin
      $display("PACKER GATE CHECK FAIL: %s/%s.tiles.memh holds fewer than %0d rows", cases_dir, set_name, 8 * available);
      $fatal(1);
    end
    $display("packer gate check: %0d lanes, %0d tiles of %s/%s", LANES, tile_count, cases_dir, set_name);
  endtask

  task automatic send_tiles();
    for (int beat = 0; beat < 8 * tile_count; beat++) begin
      @(core_drive);
      s_axis_tile_tvalid = 1'b1;
      s_axis_tile_tdata = rows[beat];
      s_axis_tile_tlast = beat % 8 == 7;
      do @(core_sample); while (s_axis_tile_tready !== 1'b1);
    end
    @(core_drive);
    s_axis_tile_tvalid = 1'b0;
    s_axis_tile_tlast = 1'b0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(core_quiet);
  endtask

  // RESET AT IDLE
  // rst_n falls at the quiet point after edge F and rises after edge F + RESET_CYCLES. The logic
  // reset is sampled by the gate enables at F + 4 to F + RESET_CYCLES + 3, so a gate that is
  // forced open passes every edge from F + 5 to F + RESET_CYCLES + 3.
  task automatic core_reset_at_idle();
    @(core_quiet);
    rst_n = 1'b0;
    wait_cycles(4);
    window = WINDOW_RESET;
    wait_cycles(RESET_CYCLES - 4);
    rst_n = 1'b1;
    wait_cycles(3);
    window = WINDOW_NONE;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("PACKER GATE CHECK FAIL: watchdog at %0.1f ns, edge %0d", $realtime, core_edge);
    $fatal(1);
  end

  // LOAD RULES
  // Every gate must pass every edge of the logic reset and none while idle. The unit gate above
  // them is shut while idle, so a gate held open shows only under load, where each gate is held
  // to a count. The accumulator gate opens once for every step that leaves the merge stage, so
  // its count is the number of steps. The residual, slot and high gates are held to counts
  // taken from the tiles as they left the ports, not from any enable.
  typedef enum int {RULE_TILES, RULE_STEPS, RULE_STEPS_OR_MORE, RULE_READS, RULE_FETCHES, RULE_FULL_WORDS,
                    RULE_TILES_OR_MORE} rule_t;

  int steps;
  int unit_edges;
  int leaf_reads;
  int full_words;
  int slot_fetches [4];

  function automatic rule_t load_rule(input int index);
    if (index == TILE)              return RULE_TILES;          // ready_next
    if (index == PIXEL)             return RULE_STEPS_OR_MORE;  // word_ready_next & busy_next
    if (index == RESIDUAL)          return RULE_READS;          // word_ready_next & d1_read_arrive_next
    if (index == STEP)              return RULE_STEPS;          // word_ready_next & d1_valid_next
    if (index == LOW)               return RULE_STEPS;          // word_ready_next & s2_valid_next
    if (index == HIGH)              return RULE_FULL_WORDS;     // word_ready_next & s2_valid_next & s2_emit_next
    if (index == TAKE && TAKES > 0) return RULE_TILES_OR_MORE;  // ready_next | entry_busy_next
    return RULE_FETCHES;                                        // node_pack_grant & (fetch_slot == s)
  endfunction

  function automatic string rule_text(input int index);
    case (load_rule(index))
      RULE_TILES:         return $sformatf("%0d, one a tile", tile_count);
      RULE_STEPS:         return $sformatf("%0d, one a step", steps);
      RULE_STEPS_OR_MORE: return $sformatf("%0d to %0d", steps, unit_edges - 1);
      RULE_READS:         return $sformatf("%0d, one a leaf record read", leaf_reads);
      RULE_FETCHES:       return $sformatf("%0d, one a gradient fetch", slot_fetches[index - SLOT]);
      RULE_FULL_WORDS:    return $sformatf("%0d, one a full word", full_words);
      default:            return $sformatf("%0d to %0d", tile_count, unit_edges - 1);
    endcase
  endfunction

  function automatic bit load_ok(input int index, input int count);
    case (load_rule(index))
      // The ready register is high for one cycle a result, and only in a handshake.
      RULE_TILES:         return count == tile_count;
      // A step leaves the form and the shift stage once each, with word_ready, as it leaves the merge stage.
      RULE_STEPS:         return count == steps;
      // The form stage loads in every busy cycle that word_ready lets through, each step's included.
      RULE_STEPS_OR_MORE: return count >= steps && count < unit_edges;
      // Each leaf record read reaches the residual registers once, in the next cycle that word_ready lets through.
      RULE_READS:         return count == leaf_reads;
      // Each plane leaf fetches its gradients once, a tile into slot 0 and a quadrant into its own.
      RULE_FETCHES:       return count == slot_fetches[index - SLOT];
      // Only a step that fills or crosses a word loads the high word, so a tile of L bits loads it L / 256 times.
      RULE_FULL_WORDS:    return count == full_words;
      // A result is taken once and may wait in the hold registers, which keeps the gate open longer.
      default:            return count >= tile_count && count < unit_edges;
    endcase
  endfunction

  // PORT REFERENCES
  // Every tile must walk to the length in its metadata beat and fill exactly the data beats
  // that the length asks for, and each of these counts must be nonzero, or the rules that
  // rest on them mean nothing.
  function automatic bit port_references();
    bit ok;
    ok = 1'b1;
    leaf_reads = 0;
    full_words = 0;
    foreach (slot_fetches[s]) slot_fetches[s] = 0;
    for (int tile = 0; tile < tile_count; tile++) begin
      int         length;
      int         walked;
      int         reads;
      logic [3:0] fetches;
      if ($isunknown(tile_meta[tile])) begin
        $display("packer gate reference: tile %0d has no metadata beat", tile);
        return 1'b0;
      end
      length = int'(tile_meta[tile][10:0]);
      walked = length;
      reads = 0;
      fetches = '0;
      if (tile_meta[tile][12:11] == 2'd0) walked = walk_tile(tile, reads, fetches);
      if (walked != length || tile_beats[tile] != (length + 255) / 256) begin
        $display("packer gate reference: tile %0d, mode %0d, length %0d, walked %0d bits in %0d data beats",
                 tile, tile_meta[tile][12:11], length, walked, tile_beats[tile]);
        ok = 1'b0;
      end
      leaf_reads += reads;
      full_words += length / 256;
      for (int s = 0; s < 4; s++) slot_fetches[s] += int'(fetches[s]);
    end
    if (leaf_reads == 0 || full_words == 0) ok = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_fetches[s] == 0) ok = 1'b0;
    end
    return ok;
  endfunction

  // TEST PROGRAM
  initial begin
    int     drain_cycles;
    int     failures;
    string  failed;

    void'($value$plusargs("cases_dir=%s", cases_dir));
    void'($value$plusargs("set=%s", set_name));
    if (!$value$plusargs("tiles=%d", tile_count)) tile_count = 24;
    backpressure = $test$plusargs("backpressure");
    void'($value$plusargs("backpressure_seed=%h", pattern));
    if (backpressure && pattern == 32'd0) begin
      $display("PACKER GATE CHECK FAIL: the backpressure seed must not be zero");
      $fatal(1);
    end
    load_tiles();
    if (backpressure) begin
      $display("packer gate check: backpressure, seed %08h", pattern);
    end else begin
      $display("packer gate check: full rate");
    end

    // POWER-UP RESET
    @(core_quiet);
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_cycles(64);
    sinks_on = 1'b1;

    // TILES
    window = WINDOW_LOAD;
    fork
      send_tiles();
    join_none
    drain_cycles = 0;
    while ((meta_beats < tile_count || data_tiles < tile_count) && drain_cycles < DRAIN_LIMIT) begin
      @(core_quiet);
      drain_cycles++;
    end
    wait fork;
    if (meta_beats != tile_count || data_tiles != tile_count) begin
      $display("packer gate drain: %0d tiles in, %0d metadata beats and %0d data tiles out after %0d cycles",
               tile_count, meta_beats, data_tiles, drain_cycles);
      $display("PACKER GATE CHECK FAIL: drain");
      $fatal(1);
    end
    wait_cycles(SETTLE_CYCLES);

    // IDLE AFTER THE DRAIN
    window = WINDOW_IDLE;
    wait_cycles(IDLE_CYCLES);
    window = WINDOW_NONE;

    // CORE RESET WITH THE BLOCK IDLE
    core_reset_at_idle();
    wait_cycles(16);

    // REFERENCES
    // The unit and accumulator gates are judged by the gate check. Here they only give counts,
    // which must be known and nonzero for the rules to mean anything.
    steps = edges[ACCUMULATOR][WINDOW_LOAD];
    unit_edges = edges[UNIT][WINDOW_LOAD];
    $display("packer gate reference %s load %0d, unknown %0d", probe_name(UNIT), unit_edges, unknown[UNIT]);
    $display("packer gate reference %s load %0d, unknown %0d", probe_name(ACCUMULATOR), steps, unknown[ACCUMULATOR]);
    $display("packer gate reference data beats %0d, tiles %0d", data_beats, tile_count);
    if (unknown[UNIT] != 0 || unknown[ACCUMULATOR] != 0 || steps == 0 || unit_edges <= steps) begin
      $display("PACKER GATE CHECK FAIL: reference gates give no usable count");
      $fatal(1);
    end
    if (!port_references()) begin
      $display("PACKER GATE CHECK FAIL: the tiles at the ports give no usable count");
      $fatal(1);
    end
    $display("packer gate reference ports %0d leaf record reads, %0d full words, slot fetches %0d %0d %0d %0d",
             leaf_reads, full_words, slot_fetches[0], slot_fetches[1], slot_fetches[2], slot_fetches[3]);

    // The two-port buffer at 32 lanes takes a word in every cycle, so word_ready stays high there.
    $display("packer gate reference busy packer held by word_ready for %0d cycles", held_cycles);
    if (backpressure && LANES != 32 && held_cycles == 0) begin
      $display("PACKER GATE CHECK FAIL: the backpressure workload held no step");
      $fatal(1);
    end
    if (window_cycles[WINDOW_RESET] != RESET_CYCLES - 1 || window_cycles[WINDOW_IDLE] != IDLE_CYCLES) begin
      $display("PACKER GATE CHECK FAIL: windows of %0d reset and %0d idle cycles", window_cycles[WINDOW_RESET],
               window_cycles[WINDOW_IDLE]);
      $fatal(1);
    end

    // VERDICT
    failures = 0;
    failed = "";
    for (int i = 0; i < GATES; i++) begin
      bit ok;
      ok = unknown[i] == 0
        && edges[i][WINDOW_RESET] == window_cycles[WINDOW_RESET]
        && edges[i][WINDOW_IDLE] == 0
        && load_ok(i, edges[i][WINDOW_LOAD]);
      $display("packer gate %s load %0d (rule %s), idle %0d of %0d, reset %0d of %0d, unknown %0d, %s",
               probe_name(i), edges[i][WINDOW_LOAD], rule_text(i),
               edges[i][WINDOW_IDLE], window_cycles[WINDOW_IDLE],
               edges[i][WINDOW_RESET], window_cycles[WINDOW_RESET], unknown[i], ok ? "pass" : "FAIL");
      if (!ok) begin
        failures++;
        failed = {failed, " ", probe_name(i)};
      end
    end
    if (failures != 0) begin
      $display("PACKER GATE CHECK FAIL:%s", failed);
      $fatal(1);
    end
    $display("PACKER GATE CHECK PASS");
    $finish;
  end

endmodule
