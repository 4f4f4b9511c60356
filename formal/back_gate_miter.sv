module back_gate_miter (
  input logic clk,
  input logic first_step
);

  // FREE INPUTS
  // Undriven nets take any value at every solver step, and both copies share them.
  wire                scan_en;
  wire                reset_ports;
  wire                reset_logic;
  wire                result_valid;
  wire [1:0]          result_bank;
  wire [2:0]          result_tag;
  wire [1:0]          result_mode;
  wire [10:0]         result_length;
  wire [1:0]          result_tile_form;
  wire [7:0]          result_quadrant_form;
  wire [31:0]         result_pair_form;
  wire [4*64*24-1:0]  bank_pixels;
  wire                node_pack_grant;
  wire [63:0]         node_read_data;
  wire [63:0]         leaf_read_data;
  wire                m_axis_data_tready;
  wire                m_axis_meta_tready;

  // COPIES
  `define BACK_PORTS(name) \
    .clk                  (clk), \
    .scan_en              (scan_en), \
    .reset_ports          (reset_ports), \
    .reset_logic          (reset_logic), \
    .result_valid         (result_valid), \
    .result_ready         (name.result_ready), \
    .result_bank          (result_bank), \
    .result_tag           (result_tag), \
    .result_mode          (result_mode), \
    .result_length        (result_length), \
    .result_tile_form     (result_tile_form), \
    .result_quadrant_form (result_quadrant_form), \
    .result_pair_form     (result_pair_form), \
    .bank_pixels          (bank_pixels), \
    .node_pack_read       (name.node_pack_read), \
    .node_pack_address    (name.node_pack_address), \
    .node_pack_grant      (node_pack_grant), \
    .node_read_data       (node_read_data), \
    .leaf_read            (name.leaf_read), \
    .leaf_read_address    (name.leaf_read_address), \
    .leaf_read_data       (leaf_read_data), \
    .bank_release         (name.bank_release), \
    .release_bank         (name.release_bank), \
    .m_axis_data_tvalid   (name.m_axis_data_tvalid), \
    .m_axis_data_tready   (m_axis_data_tready), \
    .m_axis_data_tdata    (name.m_axis_data_tdata), \
    .m_axis_data_tlast    (name.m_axis_data_tlast), \
    .m_axis_meta_tvalid   (name.m_axis_meta_tvalid), \
    .m_axis_meta_tready   (m_axis_meta_tready), \
    .m_axis_meta_tdata    (name.m_axis_meta_tdata), \
    .raw_tile             (name.raw_tile), \
    .data_word            (name.data_word), \
    .meta_beat            (name.meta_beat), \
    .back_idle            (name.back_idle)

  typedef struct packed {
    logic         result_ready;
    logic         node_pack_read;
    logic [6:0]   node_pack_address;
    logic         leaf_read;
    logic [6:0]   leaf_read_address;
    logic         bank_release;
    logic [1:0]   release_bank;
    logic         m_axis_data_tvalid;
    logic [255:0] m_axis_data_tdata;
    logic         m_axis_data_tlast;
    logic         m_axis_meta_tvalid;
    logic [31:0]  m_axis_meta_tdata;
    logic         raw_tile;
    logic         data_word;
    logic         meta_beat;
    logic         back_idle;
  } back_outputs_t;

  back_outputs_t original;
  back_outputs_t mutant;

  zcmp_back #(.LANES(32)) u_original (`BACK_PORTS(original));
  zcmp_back_mutant #(.LANES(32)) u_mutant (`BACK_PORTS(mutant));

  // RESET HISTORY
  logic [1:0] edges = 2'd0;        // clk edges so far, held at 2
  logic       reset_q1;
  logic       reset_q2;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) edges <= edges + 2'd1;
    reset_q1 <= reset_logic;
    reset_q2 <= reset_q1;
  end

  // ENVIRONMENT
  // Function mode, so scan_en is 0. The run starts in a core reset, which the first two edges
  // sample, and a later reset_logic never stays high for a single cycle, which the reset pulse
  // proof shows for the synchronizer under the minimum reset length.
  always @* begin
    assume (!scan_en);
    if (edges != 2'd2) assume (reset_logic);
    if (edges == 2'd2 && !reset_q2 && reset_q1) assume (reset_logic);
  end

  // MEMORY CUT
  // Both copies read the same free data from each register file and from the metadata SRAM.
  // That is sound while both present the same enables, and the same address and write data
  // whenever the model would use them, which is asserted below.
  `define RF(copy, c) copy.u_output_buffer.g_two_port.g_column[c].u_regfile
  `define META_SRAM(copy) copy.u_metadata_fifo.u_sram

  for (genvar c = 0; c < 4; c++) begin : g_regfile
    always @* begin
      assume (`RF(u_original, c).read_data == `RF(u_mutant, c).read_data);
      assert (`RF(u_original, c).test_enable == `RF(u_mutant, c).test_enable);
      assert (`RF(u_original, c).write_enable == `RF(u_mutant, c).write_enable);
      assert (`RF(u_original, c).read_enable == `RF(u_mutant, c).read_enable);
      if (`RF(u_original, c).write_enable) begin
        assert (`RF(u_original, c).write_address == `RF(u_mutant, c).write_address);
        assert (`RF(u_original, c).write_data == `RF(u_mutant, c).write_data);
        assert (`RF(u_original, c).write_mask == `RF(u_mutant, c).write_mask);
      end
      if (`RF(u_original, c).read_enable) begin
        assert (`RF(u_original, c).read_address == `RF(u_mutant, c).read_address);
      end
    end
  end

  always @* begin
    assume (`META_SRAM(u_original).read_data == `META_SRAM(u_mutant).read_data);
    assert (`META_SRAM(u_original).test_enable == `META_SRAM(u_mutant).test_enable);
    assert (`META_SRAM(u_original).enable == `META_SRAM(u_mutant).enable);
    if (`META_SRAM(u_original).enable) begin
      assert (`META_SRAM(u_original).write == `META_SRAM(u_mutant).write);
      assert (`META_SRAM(u_original).address == `META_SRAM(u_mutant).address);
      if (`META_SRAM(u_original).write) begin
        assert (`META_SRAM(u_original).write_data == `META_SRAM(u_mutant).write_data);
      end
    end
  end

`ifndef STEP_GATE
  // PACKER CUT
  // Mutant 97 leaves the packer as it is, so the mutant copy's packer repeats the original's
  // outputs. That is sound while it sees the same inputs, which is asserted here.
  `define PACKER_INPUTS(copy) {copy.u_packer.scan_en, copy.u_packer.reset_logic, copy.u_packer.result_valid, \
    copy.u_packer.result_bank, copy.u_packer.result_tag, copy.u_packer.result_mode, copy.u_packer.result_length, \
    copy.u_packer.result_tile_form, copy.u_packer.result_quadrant_form, copy.u_packer.result_pair_form, \
    copy.u_packer.bank_pixels, copy.u_packer.node_pack_grant, copy.u_packer.node_read_data, \
    copy.u_packer.leaf_read_data, copy.u_packer.word_ready, copy.u_packer.word_ready_next, \
    copy.u_packer.word_released, copy.u_packer.meta_released}

  always @* begin
    assert (`PACKER_INPUTS(u_original) == `PACKER_INPUTS(u_mutant));
  end
`endif

  // EQUAL OUTPUTS
  always @* begin
    assert (original == mutant);
  end

  // STATE
  // Both copies start from one arbitrary state. Each register is then equal in both, except
  // where the mutant's extra gate edges may load it, and there only while it is not read.
  `define EQUAL(path) (u_original.path == u_mutant.path)
  `define SAME(path) if (first_step) assume (`EQUAL(path)); else assert (`EQUAL(path));
  `define SAME_UNLESS(free, path) if (first_step) assume (`EQUAL(path)); else assert ((free) || `EQUAL(path));
  `define LATCH(gate) gate.u_icg.enable_latch

  logic output_stage_free;
  logic step_free;
  logic merge_free;
  logic high_free;
  logic accumulator_free;
  logic tail_free;

`ifdef STEP_GATE
  assign output_stage_free = 1'b0;
  assign step_free = !u_original.u_packer.s2_valid;
  assign merge_free = !u_original.u_packer.s3_valid;
  assign high_free = !(u_original.u_packer.s3_valid && u_original.u_packer.s3_emit);   // read only by a word that emits
  // The accumulator is also loaded in a reset, from merge registers that may differ. It is not
  // read again before the next step to reach the merge stage, which is a tile's first.
  assign accumulator_free = !u_original.u_packer.g_tail.tail_valid &&
                            (u_original.u_packer.s3_valid ? u_original.u_packer.s3_first :
                             u_original.u_packer.s2_valid ? u_original.u_packer.s2_first :
                             u_original.u_packer.d1_valid ? u_original.u_packer.d1_first :
                             u_original.u_packer.first_step);
  assign tail_free = !u_original.u_packer.g_tail.tail_valid;
`else
  // The mutant's gate also passes the first edge of a reset that finds the stage idle, so its
  // pointers and tile number clear one edge before the original's.
  assign output_stage_free = reset_q1 && !reset_q2 && u_original.output_enable;
  assign step_free = 1'b0;
  assign merge_free = 1'b0;
  assign high_free = 1'b0;
  assign accumulator_free = 1'b0;
  assign tail_free = 1'b0;
`endif

`ifdef STEP_GATE
  // STEP GATE
  // The input skid buffer of the output buffer never fills its spare entry, so word_ready is low
  // only in the cycle after a reset edge.
  always @* begin
    if (edges != 2'd0) begin
      assert (u_original.word_ready == !reset_q1);
      assert (u_original.u_output_buffer.u_input.spare_valid == 1'b0);
    end
  end

  // Each packer enable register holds the load condition of this cycle.
  `define PACKER u_original.u_packer
  always @* begin
    if (edges != 2'd0) begin
      if (`PACKER.busy || `PACKER.d1_valid || `PACKER.d1_read_arrive || `PACKER.s2_valid || `PACKER.s3_valid ||
          `PACKER.g_tail.tail_valid || `PACKER.g_hold.hold_valid) assert (`PACKER.unit_enable);
      assert (`PACKER.pixel_enable == (reset_q1 || `PACKER.busy));
      assert (`PACKER.residual_enable == (reset_q1 || `PACKER.d1_read_arrive));
      assert (`PACKER.step_enable == (reset_q1 || `PACKER.d1_valid));
      assert (`PACKER.low_enable == (reset_q1 || `PACKER.s2_valid));
      assert (`PACKER.high_enable == (reset_q1 || (`PACKER.s2_valid && `PACKER.s2_emit)));
      assert (`PACKER.accumulator_enable == (reset_q1 || `PACKER.s3_valid));
      if (edges == 2'd2 && !`PACKER.busy) assert (`PACKER.first_step);
    end
  end
`else
  // OUTPUT GATE
  // With the original's gate shut, the cycle before held no word, beat or stage entry, so
  // nothing can arrive in this one. The mutant's gate is open from the first edge on.
  always @* begin
    if (edges != 2'd0) begin
      assert (u_mutant.output_enable);
      if (!u_original.output_enable) begin
        assert (!u_original.buffer_busy && !u_original.meta_busy && !u_original.data_skid_occupied &&
                !u_original.meta_skid_occupied && !u_original.u_packer.s3_valid &&
                !u_original.u_packer.g_tail.tail_valid);
      end
    end
  end
`endif

  // REACHABLE CASES
  // An edge that the mutant's gate passes and the original's does not, after a word that the
  // packer wrote since the first reset has left the port, and the registers that such an edge
  // loads differently.
  logic word_written = 1'b0;
  logic word_sent = 1'b0;

  always_ff @(posedge clk) begin
    if (edges == 2'd2 && !reset_q1 && u_original.word_valid && u_original.word_ready) word_written <= 1'b1;
    if (word_written && original.data_word) word_sent <= 1'b1;
  end

`ifndef STEP_GATE
  always @* begin
    cover (word_sent && clk && !u_original.output_clk && u_mutant.output_clk);
    cover (word_sent && !`EQUAL(u_output_buffer.write_pointer));
  end
`endif

  always @* begin
    // output stage
`ifdef STEP_GATE
    `SAME(output_enable)
    `SAME(`LATCH(u_output_gate))
`else
    if (first_step) assume (`EQUAL(output_enable) && `EQUAL(`LATCH(u_output_gate)));
`endif
    `SAME(u_output_buffer.u_input.head_valid)
    `SAME(u_output_buffer.u_input.spare_valid)
    `SAME(u_output_buffer.u_input.in_ready)
    `SAME(u_output_buffer.u_input.transfer)
    `SAME(u_output_buffer.u_input.head_data)
    `SAME(u_output_buffer.u_input.spare_data)
    `SAME_UNLESS(output_stage_free, u_output_buffer.write_pointer)
    `SAME_UNLESS(output_stage_free, u_output_buffer.read_pointer)
    `SAME(u_output_buffer.count)
    `SAME(u_output_buffer.pending)
    `SAME(u_output_buffer.pending_last)
    `SAME(u_output_buffer.last_bits)
    `SAME(u_data_skid.head_valid)
    `SAME(u_data_skid.spare_valid)
    `SAME(u_data_skid.in_ready)
    `SAME(u_data_skid.transfer)
    `SAME(u_data_skid.head_data)
    `SAME(u_data_skid.spare_data)
    `SAME_UNLESS(output_stage_free, u_metadata_fifo.write_pointer)
    `SAME_UNLESS(output_stage_free, u_metadata_fifo.read_pointer)
    `SAME(u_metadata_fifo.count)
    `SAME_UNLESS(output_stage_free, u_metadata_fifo.sequence_number)
    `SAME(u_metadata_fifo.pending)
    `SAME(u_metadata_fifo.raw_tile)
    `SAME(u_meta_skid.head_valid)
    `SAME(u_meta_skid.spare_valid)
    `SAME(u_meta_skid.in_ready)
    `SAME(u_meta_skid.transfer)
    `SAME(u_meta_skid.head_data)
    `SAME(u_meta_skid.spare_data)

`ifdef STEP_GATE
    // packer gates
    `SAME(u_packer.unit_enable)
    `SAME(u_packer.tile_enable)
    `SAME(u_packer.pixel_enable)
    `SAME(u_packer.residual_enable)
    `SAME(u_packer.low_enable)
    `SAME(u_packer.high_enable)
    `SAME(u_packer.accumulator_enable)
    `SAME(u_packer.g_hold.take_enable)
    `SAME(`LATCH(u_packer.u_unit_gate))
    `SAME(`LATCH(u_packer.u_tile_gate))
    `SAME(`LATCH(u_packer.u_pixel_gate))
    `SAME(`LATCH(u_packer.u_residual_gate))
    `SAME(`LATCH(u_packer.u_low_gate))
    `SAME(`LATCH(u_packer.u_high_gate))
    `SAME(`LATCH(u_packer.u_accumulator_gate))
    `SAME(`LATCH(u_packer.g_hold.u_take_gate))
    if (first_step) assume (`EQUAL(u_packer.step_enable) && `EQUAL(`LATCH(u_packer.u_step_gate)));

    // packer tile and step state
    `SAME(u_packer.g_hold.hold_valid)
    `SAME(u_packer.g_hold.hold_bank)
    `SAME(u_packer.g_hold.hold_tag)
    `SAME(u_packer.g_hold.hold_mode)
    `SAME(u_packer.g_hold.hold_length)
    `SAME(u_packer.g_hold.hold_form)
    `SAME(u_packer.g_hold.hold_quadrant_form)
    `SAME(u_packer.g_hold.hold_pair_form)
    `SAME(u_packer.tile_bank)
    `SAME(u_packer.tile_tag)
    `SAME(u_packer.tile_mode)
    `SAME(u_packer.tile_length)
    `SAME(u_packer.tile_form)
    `SAME(u_packer.tile_quadrant_form)
    `SAME(u_packer.tile_pair_form)
    `SAME(u_packer.end_step)
    `SAME(u_packer.busy)
    `SAME(u_packer.first_step)
    `SAME(u_packer.quadrant)
    `SAME(u_packer.half)
    `SAME(u_packer.word_index)
    `SAME(u_packer.read_index)
    `SAME(u_packer.offset)
    `SAME(u_packer.bank_release)
    `SAME(u_packer.release_bank)
    `SAME(u_packer.data_reserved)
    `SAME(u_packer.meta_reserved)
    `SAME(u_packer.result_ready)

    // form stage
    `SAME(u_packer.d1_valid)
    `SAME(u_packer.d1_read_arrive)
    `SAME(u_packer.d1_pixels)
    `SAME(u_packer.d1_kind_tile)
    `SAME(u_packer.d1_kind_quadrant)
    `SAME(u_packer.d1_kind_pair)
    `SAME(u_packer.d1_kind_raw)
    `SAME(u_packer.d1_quadrant)
    `SAME(u_packer.d1_half)
    `SAME(u_packer.d1_leaf_plane)
    `SAME(u_packer.d1_first_form)
    `SAME(u_packer.d1_second_form)
    `SAME(u_packer.d1_first_shift)
    `SAME(u_packer.d1_second_shift)
    `SAME(u_packer.d1_read_position)
    `SAME(u_packer.d1_offset)
    `SAME(u_packer.d1_emit)
    `SAME(u_packer.d1_last)
    `SAME(u_packer.d1_first)
    `SAME(u_packer.d1_length)
    `SAME(u_packer.d1_mode)
    `SAME(u_packer.residuals)

    // shift stage
    `SAME(u_packer.s2_valid)
    `SAME_UNLESS(step_free, u_packer.s2_step)
    `SAME_UNLESS(step_free, u_packer.s2_offset)
    `SAME_UNLESS(step_free, u_packer.s2_emit)
    `SAME_UNLESS(step_free, u_packer.s2_last)
    `SAME_UNLESS(step_free, u_packer.s2_first)
    `SAME_UNLESS(step_free, u_packer.s2_length)
    `SAME_UNLESS(step_free, u_packer.s2_mode)

    // merge stage
    `SAME(u_packer.s3_valid)
    `SAME_UNLESS(merge_free, u_packer.low_word)
    `SAME_UNLESS(high_free, u_packer.high_word)
    `SAME_UNLESS(merge_free, u_packer.s3_emit)
    `SAME_UNLESS(merge_free, u_packer.s3_last)
    `SAME_UNLESS(merge_free, u_packer.s3_first)
    `SAME_UNLESS(merge_free, u_packer.s3_length)
    `SAME_UNLESS(merge_free, u_packer.s3_mode)
    `SAME_UNLESS(accumulator_free, u_packer.accumulator)
    `SAME(u_packer.g_tail.tail_valid)
    `SAME_UNLESS(tail_free, u_packer.g_tail.tail_length)
    `SAME_UNLESS(tail_free, u_packer.g_tail.tail_mode)
`endif
  end

endmodule
