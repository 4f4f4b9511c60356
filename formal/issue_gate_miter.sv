module issue_gate_miter (
  input logic              clk,
  input logic              first_step,
  input logic              scan_en,
  input logic              reset_logic,
  input logic              force_raw,
  input logic              tile_valid,
  input logic [1:0]        tile_bank,
  input logic [2:0]        tile_tag,
  input logic [6143:0]     bank_pixels,
  input logic [63:0]       node_read_data,
  input logic              node_write,
  input logic [6:0]        node_write_address,
  input logic [63:0]       node_write_data,
  input logic              tile_leaf_now,
  input logic              quadrant_split_now,
  input logic              room_next
);

  localparam int LANES = 32;
  localparam int GROUPS = LANES / 4;

  // ORIGINAL
  logic                    original_tile_accept;
  logic                    original_node_issue_read;
  logic [6:0]              original_node_issue_address;
  logic                    original_issue_fire;
  logic                    original_tile_start;
  logic                    original_tile_pending;
  logic [GROUPS-1:0]       original_unit_enable;
  logic [GROUPS-1:0]       original_operand_enable;
  logic [GROUPS-1:0]       original_coefficient_enable;
  logic [GROUPS-1:0]       original_prediction_enable;
  logic [GROUPS-1:0]       original_check_enable;
  logic [GROUPS-1:0]       original_unit_clock;
  logic [GROUPS-1:0]       original_operand_clock;
  logic [GROUPS-1:0]       original_coefficient_clock;
  logic [LANES-1:0][23:0]  original_lane_pixel;
  logic [GROUPS-1:0][23:0] original_group_anchor;
  logic [GROUPS-1:0][23:0] original_group_gradient_x;
  logic [GROUPS-1:0][23:0] original_group_gradient_y;
  logic [GROUPS-1:0][27:0] original_group_origin_sum;
  logic [GROUPS-1:0]       original_group_available;
  logic                    original_operand_valid;
  logic [3:0]              original_operand_slot;
  logic [2:0]              original_operand_tag;
  logic [1:0]              original_operand_bank;
  logic                    original_operand_force;

  zcmp_issue #(.LANES(LANES)) u_original (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_logic        (reset_logic),
    .force_raw          (force_raw),
    .tile_valid         (tile_valid),
    .tile_bank          (tile_bank),
    .tile_tag           (tile_tag),
    .tile_accept        (original_tile_accept),
    .bank_pixels        (bank_pixels),
    .node_issue_read    (original_node_issue_read),
    .node_issue_address (original_node_issue_address),
    .node_read_data     (node_read_data),
    .node_write         (node_write),
    .node_write_address (node_write_address),
    .node_write_data    (node_write_data),
    .tile_leaf_now      (tile_leaf_now),
    .quadrant_split_now (quadrant_split_now),
    .room_next          (room_next),
    .issue_fire         (original_issue_fire),
    .tile_start         (original_tile_start),
    .tile_pending       (original_tile_pending),
    .unit_enable        (original_unit_enable),
    .operand_enable     (original_operand_enable),
    .coefficient_enable (original_coefficient_enable),
    .prediction_enable  (original_prediction_enable),
    .check_enable       (original_check_enable),
    .operand_clock      (original_operand_clock),
    .coefficient_clock  (original_coefficient_clock),
    .lane_pixel         (original_lane_pixel),
    .group_anchor       (original_group_anchor),
    .group_gradient_x   (original_group_gradient_x),
    .group_gradient_y   (original_group_gradient_y),
    .group_origin_sum   (original_group_origin_sum),
    .group_available    (original_group_available),
    .operand_valid      (original_operand_valid),
    .operand_slot       (original_operand_slot),
    .operand_tag        (original_operand_tag),
    .operand_bank       (original_operand_bank),
    .operand_force      (original_operand_force)
  );

  // MUTANT
  logic                    mutant_tile_accept;
  logic                    mutant_node_issue_read;
  logic [6:0]              mutant_node_issue_address;
  logic                    mutant_issue_fire;
  logic                    mutant_tile_start;
  logic                    mutant_tile_pending;
  logic [GROUPS-1:0]       mutant_unit_enable;
  logic [GROUPS-1:0]       mutant_operand_enable;
  logic [GROUPS-1:0]       mutant_coefficient_enable;
  logic [GROUPS-1:0]       mutant_prediction_enable;
  logic [GROUPS-1:0]       mutant_check_enable;
  logic [GROUPS-1:0]       mutant_unit_clock;
  logic [GROUPS-1:0]       mutant_operand_clock;
  logic [GROUPS-1:0]       mutant_coefficient_clock;
  logic [LANES-1:0][23:0]  mutant_lane_pixel;
  logic [GROUPS-1:0][23:0] mutant_group_anchor;
  logic [GROUPS-1:0][23:0] mutant_group_gradient_x;
  logic [GROUPS-1:0][23:0] mutant_group_gradient_y;
  logic [GROUPS-1:0][27:0] mutant_group_origin_sum;
  logic [GROUPS-1:0]       mutant_group_available;
  logic                    mutant_operand_valid;
  logic [3:0]              mutant_operand_slot;
  logic [2:0]              mutant_operand_tag;
  logic [1:0]              mutant_operand_bank;
  logic                    mutant_operand_force;

  zcmp_issue_mutant #(.LANES(LANES)) u_mutant (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_logic        (reset_logic),
    .force_raw          (force_raw),
    .tile_valid         (tile_valid),
    .tile_bank          (tile_bank),
    .tile_tag           (tile_tag),
    .tile_accept        (mutant_tile_accept),
    .bank_pixels        (bank_pixels),
    .node_issue_read    (mutant_node_issue_read),
    .node_issue_address (mutant_node_issue_address),
    .node_read_data     (node_read_data),
    .node_write         (node_write),
    .node_write_address (node_write_address),
    .node_write_data    (node_write_data),
    .tile_leaf_now      (tile_leaf_now),
    .quadrant_split_now (quadrant_split_now),
    .room_next          (room_next),
    .issue_fire         (mutant_issue_fire),
    .tile_start         (mutant_tile_start),
    .tile_pending       (mutant_tile_pending),
    .unit_enable        (mutant_unit_enable),
    .operand_enable     (mutant_operand_enable),
    .coefficient_enable (mutant_coefficient_enable),
    .prediction_enable  (mutant_prediction_enable),
    .check_enable       (mutant_check_enable),
    .operand_clock      (mutant_operand_clock),
    .coefficient_clock  (mutant_coefficient_clock),
    .lane_pixel         (mutant_lane_pixel),
    .group_anchor       (mutant_group_anchor),
    .group_gradient_x   (mutant_group_gradient_x),
    .group_gradient_y   (mutant_group_gradient_y),
    .group_origin_sum   (mutant_group_origin_sum),
    .group_available    (mutant_group_available),
    .operand_valid      (mutant_operand_valid),
    .operand_slot       (mutant_operand_slot),
    .operand_tag        (mutant_operand_tag),
    .operand_bank       (mutant_operand_bank),
    .operand_force      (mutant_operand_force)
  );

  // LANE GROUP CLOCKS
  // Each copy gates its own operand and coefficient clocks from its own enables, as the evaluator
  // does. The prediction and check gates feed only the lanes, which are cut off.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_clock
    zcmp_clock_gate u_original_unit_gate (
      .clk         (clk),
      .enable      (original_unit_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (original_unit_clock[g])
    );

    zcmp_clock_gate u_original_operand_gate (
      .clk         (original_unit_clock[g]),
      .enable      (original_operand_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (original_operand_clock[g])
    );

    zcmp_clock_gate u_original_coefficient_gate (
      .clk         (original_unit_clock[g]),
      .enable      (original_coefficient_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (original_coefficient_clock[g])
    );

    zcmp_clock_gate u_mutant_unit_gate (
      .clk         (clk),
      .enable      (mutant_unit_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (mutant_unit_clock[g])
    );

    zcmp_clock_gate u_mutant_operand_gate (
      .clk         (mutant_unit_clock[g]),
      .enable      (mutant_operand_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (mutant_operand_clock[g])
    );

    zcmp_clock_gate u_mutant_coefficient_gate (
      .clk         (mutant_unit_clock[g]),
      .enable      (mutant_coefficient_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (mutant_coefficient_clock[g])
    );
  end

  // COMMON START STATE
  // Both copies power up in the same arbitrary state. From different states even two copies of
  // the RTL differ, because the record and operand registers have no reset.
  always @* begin
    if (first_step) begin
      assume (u_original.active_q == u_mutant.active_q);
      assume (u_original.slot_q == u_mutant.slot_q);
      assume (u_original.fire_q == u_mutant.fire_q);
      assume (u_original.start_q == u_mutant.start_q);
      assume (u_original.pending_q == u_mutant.pending_q);
      assume (u_original.accept_q == u_mutant.accept_q);
      assume (u_original.pending_bank_q == u_mutant.pending_bank_q);
      assume (u_original.pending_tag_q == u_mutant.pending_tag_q);
      assume (u_original.pending_force_q == u_mutant.pending_force_q);
      assume (u_original.current_bank_q == u_mutant.current_bank_q);
      assume (u_original.current_tag_q == u_mutant.current_tag_q);
      assume (u_original.current_force_q == u_mutant.current_force_q);
      assume (u_original.issue_enable_q == u_mutant.issue_enable_q);
      assume (u_original.tile_record_enable_q == u_mutant.tile_record_enable_q);
      assume (u_original.kind_quadrant_q == u_mutant.kind_quadrant_q);
      assume (u_original.kind_pair_q == u_mutant.kind_pair_q);
      assume (u_original.pending_gradient_x_q == u_mutant.pending_gradient_x_q);
      assume (u_original.pending_gradient_y_q == u_mutant.pending_gradient_y_q);
      assume (u_original.pending_sum_q == u_mutant.pending_sum_q);
      assume (u_original.pending_available_q == u_mutant.pending_available_q);
      assume (u_original.tile_gradient_x_q == u_mutant.tile_gradient_x_q);
      assume (u_original.tile_gradient_y_q == u_mutant.tile_gradient_y_q);
      assume (u_original.tile_sum_q == u_mutant.tile_sum_q);
      assume (u_original.gen_records_wide.pending_sum_enable_q == u_mutant.gen_records_wide.pending_sum_enable_q);
      assume (u_original.gen_records_wide.record_select_q == u_mutant.gen_records_wide.record_select_q);
      assume (u_original.operand_valid == u_mutant.operand_valid);
      assume (u_original.operand_slot == u_mutant.operand_slot);
      assume (u_original.operand_tag == u_mutant.operand_tag);
      assume (u_original.operand_bank == u_mutant.operand_bank);
      assume (u_original.operand_force == u_mutant.operand_force);
      assume (u_original.u_issue_gate.u_icg.enable_latch == u_mutant.u_issue_gate.u_icg.enable_latch);
      assume (u_original.u_pending_record_gate.u_icg.enable_latch == u_mutant.u_pending_record_gate.u_icg.enable_latch);
      assume (u_original.u_tile_record_gate.u_icg.enable_latch == u_mutant.u_tile_record_gate.u_icg.enable_latch);
      assume (u_original.u_quadrant_record_gate.u_icg.enable_latch == u_mutant.u_quadrant_record_gate.u_icg.enable_latch);
      assume (u_original.gen_records_wide.u_pending_sum_gate.u_icg.enable_latch
              == u_mutant.gen_records_wide.u_pending_sum_gate.u_icg.enable_latch);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_set_start
    for (genvar q = 0; q < 4; q++) begin : gen_quadrant_start
      always @* begin
        if (first_step) begin
          assume (u_original.gen_records_wide.gen_set[s].gen_quadrant[q].gradient_x_q
                  == u_mutant.gen_records_wide.gen_set[s].gen_quadrant[q].gradient_x_q);
          assume (u_original.gen_records_wide.gen_set[s].gen_quadrant[q].gradient_y_q
                  == u_mutant.gen_records_wide.gen_set[s].gen_quadrant[q].gradient_y_q);
          assume (u_original.gen_records_wide.gen_set[s].gen_quadrant[q].available_q
                  == u_mutant.gen_records_wide.gen_set[s].gen_quadrant[q].available_q);
          assume (u_original.gen_records_wide.gen_set[s].gen_quadrant[q].u_capture_gate.u_icg.enable_latch
                  == u_mutant.gen_records_wide.gen_set[s].gen_quadrant[q].u_capture_gate.u_icg.enable_latch);
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_start
    always @* begin
      if (first_step) begin
        assume (u_original.gen_group[g].start_group_q == u_mutant.gen_group[g].start_group_q);
        assume (u_original.gen_group[g].this_select_q == u_mutant.gen_group[g].this_select_q);
        assume (u_original.gen_group[g].start_select_q == u_mutant.gen_group[g].start_select_q);
        assume (u_original.gen_group[g].pixel_q == u_mutant.gen_group[g].pixel_q);
        assume (u_original.gen_group[g].origin_sum_q == u_mutant.gen_group[g].origin_sum_q);
        assume (u_original.gen_group[g].anchor_q == u_mutant.gen_group[g].anchor_q);
        assume (u_original.gen_group[g].gradient_x_q == u_mutant.gen_group[g].gradient_x_q);
        assume (u_original.gen_group[g].gradient_y_q == u_mutant.gen_group[g].gradient_y_q);
        assume (u_original.gen_group[g].available_q == u_mutant.gen_group[g].available_q);
        assume (u_original.gen_group[g].operand_enable_q == u_mutant.gen_group[g].operand_enable_q);
        assume (u_original.gen_group[g].coefficient_enable_q == u_mutant.gen_group[g].coefficient_enable_q);
        assume (u_original.gen_group[g].prediction_enable_q == u_mutant.gen_group[g].prediction_enable_q);
        assume (u_original.gen_group[g].check_enable_q == u_mutant.gen_group[g].check_enable_q);
        assume (u_original.gen_group[g].unit_enable_q == u_mutant.gen_group[g].unit_enable_q);
        assume (gen_group_clock[g].u_original_unit_gate.u_icg.enable_latch
                == gen_group_clock[g].u_mutant_unit_gate.u_icg.enable_latch);
        assume (gen_group_clock[g].u_original_operand_gate.u_icg.enable_latch
                == gen_group_clock[g].u_mutant_operand_gate.u_icg.enable_latch);
        assume (gen_group_clock[g].u_original_coefficient_gate.u_icg.enable_latch
                == gen_group_clock[g].u_mutant_coefficient_gate.u_icg.enable_latch);
      end
    end
  end

  // SCHEDULE STATE
  logic flags_zero;
  logic idle;
  logic start_phase;

  assign flags_zero = ~u_original.active_q & ~u_original.pending_q & ~u_original.start_q & ~u_original.fire_q
                    & ~u_original.accept_q & ~u_original.operand_valid;
  assign idle = ~u_original.active_q & ~u_original.start_q & ~u_original.fire_q & ~u_original.operand_valid;

  // The cycle after a tile start, when the operand and coefficient registers take the start
  // operands in both copies.
  logic [GROUPS-1:0] group_starts;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_starts
    assign group_starts[g] = u_original.gen_group[g].start_group_q & u_mutant.gen_group[g].start_group_q
                           & u_original.gen_group[g].unit_enable_q & u_original.gen_group[g].operand_enable_q
                           & u_original.gen_group[g].coefficient_enable_q;
  end

  assign start_phase = u_original.start_q & u_original.active_q & u_original.fire_q & ~u_original.operand_valid
                     & (u_original.slot_q == 4'd0) & u_original.issue_enable_q & u_mutant.issue_enable_q
                     & (&group_starts);

  // HELPER INVARIANTS
  // Registers that the mutant cannot reach are equal in every cycle.
  always @* begin
    assert (u_original.active_q == u_mutant.active_q);
    assert (u_original.fire_q == u_mutant.fire_q);
    assert (u_original.start_q == u_mutant.start_q);
    assert (u_original.pending_q == u_mutant.pending_q);
    assert (u_original.accept_q == u_mutant.accept_q);
    assert (u_original.operand_valid == u_mutant.operand_valid);
    assert (u_original.pending_bank_q == u_mutant.pending_bank_q);
    assert (u_original.pending_tag_q == u_mutant.pending_tag_q);
    assert (u_original.pending_force_q == u_mutant.pending_force_q);
    assert (u_original.current_bank_q == u_mutant.current_bank_q);
    assert (u_original.current_tag_q == u_mutant.current_tag_q);
    assert (u_original.current_force_q == u_mutant.current_force_q);
    assert (u_original.tile_record_enable_q == u_mutant.tile_record_enable_q);
    assert (u_original.pending_gradient_x_q == u_mutant.pending_gradient_x_q);
    assert (u_original.pending_gradient_y_q == u_mutant.pending_gradient_y_q);
    assert (u_original.pending_sum_q == u_mutant.pending_sum_q);
    assert (u_original.pending_available_q == u_mutant.pending_available_q);
    assert (u_original.tile_gradient_x_q == u_mutant.tile_gradient_x_q);
    assert (u_original.tile_gradient_y_q == u_mutant.tile_gradient_y_q);
    assert (u_original.tile_sum_q == u_mutant.tile_sum_q);
    assert (u_original.gen_records_wide.pending_sum_enable_q == u_mutant.gen_records_wide.pending_sum_enable_q);
    assert (u_original.u_pending_record_gate.u_icg.enable_latch == u_mutant.u_pending_record_gate.u_icg.enable_latch);
    assert (u_original.u_tile_record_gate.u_icg.enable_latch == u_mutant.u_tile_record_gate.u_icg.enable_latch);
    assert (u_original.u_quadrant_record_gate.u_icg.enable_latch == u_mutant.u_quadrant_record_gate.u_icg.enable_latch);
    assert (u_original.gen_records_wide.u_pending_sum_gate.u_icg.enable_latch
            == u_mutant.gen_records_wide.u_pending_sum_gate.u_icg.enable_latch);
  end

  for (genvar s = 0; s < 2; s++) begin : gen_set_equal
    for (genvar q = 0; q < 4; q++) begin : gen_quadrant_equal
      always @* begin
        assert (u_original.gen_records_wide.gen_set[s].gen_quadrant[q].gradient_x_q
                == u_mutant.gen_records_wide.gen_set[s].gen_quadrant[q].gradient_x_q);
        assert (u_original.gen_records_wide.gen_set[s].gen_quadrant[q].gradient_y_q
                == u_mutant.gen_records_wide.gen_set[s].gen_quadrant[q].gradient_y_q);
        assert (u_original.gen_records_wide.gen_set[s].gen_quadrant[q].available_q
                == u_mutant.gen_records_wide.gen_set[s].gen_quadrant[q].available_q);
        assert (u_original.gen_records_wide.gen_set[s].gen_quadrant[q].u_capture_gate.u_icg.enable_latch
                == u_mutant.gen_records_wide.gen_set[s].gen_quadrant[q].u_capture_gate.u_icg.enable_latch);
      end
    end
  end

  // The mutant's gate is shut where the original's is open only with every schedule flag low.
  always @* begin
    if (u_mutant.issue_enable_q) assert (u_original.issue_enable_q);
    if (u_original.issue_enable_q != u_mutant.issue_enable_q) assert (flags_zero);
    if (u_mutant.u_issue_gate.u_icg.enable_latch) assert (u_original.u_issue_gate.u_icg.enable_latch);
    if (u_original.u_issue_gate.u_icg.enable_latch != u_mutant.u_issue_gate.u_icg.enable_latch) assert (flags_zero);
  end

  // The slot and what follows it differ only at idle, and the kinds, selects and operand slot
  // also in the cycle after a start.
  always @* begin
    if (u_original.slot_q != u_mutant.slot_q) assert (idle);
    if (u_original.operand_tag != u_mutant.operand_tag) assert (idle);
    if (u_original.operand_bank != u_mutant.operand_bank) assert (idle);
    if (u_original.operand_force != u_mutant.operand_force) assert (idle);
    if (u_original.kind_quadrant_q != u_mutant.kind_quadrant_q) assert (idle || start_phase);
    if (u_original.kind_pair_q != u_mutant.kind_pair_q) assert (idle || start_phase);
    if (u_original.gen_records_wide.record_select_q != u_mutant.gen_records_wide.record_select_q)
      assert (idle || start_phase);
    if (u_original.operand_slot != u_mutant.operand_slot) assert (idle || start_phase);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_equal
    always @* begin
      assert (u_original.gen_group[g].operand_enable_q == u_mutant.gen_group[g].operand_enable_q);
      assert (u_original.gen_group[g].coefficient_enable_q == u_mutant.gen_group[g].coefficient_enable_q);
      assert (u_original.gen_group[g].prediction_enable_q == u_mutant.gen_group[g].prediction_enable_q);
      assert (u_original.gen_group[g].check_enable_q == u_mutant.gen_group[g].check_enable_q);
      assert (u_original.gen_group[g].unit_enable_q == u_mutant.gen_group[g].unit_enable_q);
      assert (gen_group_clock[g].u_original_unit_gate.u_icg.enable_latch
              == gen_group_clock[g].u_mutant_unit_gate.u_icg.enable_latch);
      assert (gen_group_clock[g].u_original_operand_gate.u_icg.enable_latch
              == gen_group_clock[g].u_mutant_operand_gate.u_icg.enable_latch);
      assert (gen_group_clock[g].u_original_coefficient_gate.u_icg.enable_latch
              == gen_group_clock[g].u_mutant_coefficient_gate.u_icg.enable_latch);

      if (u_original.gen_group[g].start_group_q != u_mutant.gen_group[g].start_group_q) assert (idle);
      if (u_original.gen_group[g].start_select_q != u_mutant.gen_group[g].start_select_q) assert (idle);
      if (u_original.gen_group[g].this_select_q != u_mutant.gen_group[g].this_select_q) assert (idle || start_phase);
    end
  end

  // OPERAND REGISTERS
  // One task a lane group, because the solver does not finish all 32 lanes in one run. Every task
  // also asserts every invariant above.
`ifdef GROUP
  localparam int CHECKED_GROUP = `GROUP;
`else
  localparam int CHECKED_GROUP = -1;
`endif

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_operands
    if (g == CHECKED_GROUP) begin : gen_checked
      always @* begin
        if (u_original.gen_group[g].pixel_q != u_mutant.gen_group[g].pixel_q) assert (idle || start_phase);
        if (u_original.gen_group[g].origin_sum_q != u_mutant.gen_group[g].origin_sum_q) assert (idle || start_phase);
        if (u_original.gen_group[g].anchor_q != u_mutant.gen_group[g].anchor_q) assert (idle || start_phase);
        if (u_original.gen_group[g].gradient_x_q != u_mutant.gen_group[g].gradient_x_q) assert (idle || start_phase);
        if (u_original.gen_group[g].gradient_y_q != u_mutant.gen_group[g].gradient_y_q) assert (idle || start_phase);
        if (u_original.gen_group[g].available_q != u_mutant.gen_group[g].available_q) assert (idle || start_phase);
      end
    end
  end

  // EQUAL OUTPUTS
  // The schedule, the gate enables and operand_valid are equal in every cycle. The operands and
  // their descriptor are compared only where operand_valid is high, because they do differ at idle
  // after a reset that met a shut gate.
  logic control_equal;
  logic descriptor_equal;

  assign control_equal = (original_tile_accept == mutant_tile_accept)
                       && (original_tile_start == mutant_tile_start)
                       && (original_tile_pending == mutant_tile_pending)
                       && (original_issue_fire == mutant_issue_fire)
                       && (original_operand_valid == mutant_operand_valid)
                       && (original_node_issue_read == mutant_node_issue_read)
                       && (original_node_issue_address == mutant_node_issue_address)
                       && (original_unit_enable == mutant_unit_enable)
                       && (original_operand_enable == mutant_operand_enable)
                       && (original_coefficient_enable == mutant_coefficient_enable)
                       && (original_prediction_enable == mutant_prediction_enable)
                       && (original_check_enable == mutant_check_enable);

  assign descriptor_equal = (original_operand_slot == mutant_operand_slot)
                          && (original_operand_tag == mutant_operand_tag)
                          && (original_operand_bank == mutant_operand_bank)
                          && (original_operand_force == mutant_operand_force);

  always @* begin
    assert (control_equal);
    if (original_operand_valid) assert (descriptor_equal);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_outputs
    if (g == CHECKED_GROUP) begin : gen_checked
      logic operands_equal;

      assign operands_equal = (original_lane_pixel[4 * g +: 4] == mutant_lane_pixel[4 * g +: 4])
                            && (original_group_anchor[g] == mutant_group_anchor[g])
                            && (original_group_gradient_x[g] == mutant_group_gradient_x[g])
                            && (original_group_gradient_y[g] == mutant_group_gradient_y[g])
                            && (original_group_origin_sum[g] == mutant_group_origin_sum[g])
                            && (original_group_available[g] == mutant_group_available[g]);

      always @* begin
        if (original_operand_valid) assert (operands_equal);
      end
    end
  end

`ifdef REACH
  // RESET HISTORY
  // Samples at the rising clk edges. A reset counts once it has been sampled at two edges in a row.
  logic [1:0] edges = 2'd0;
  logic       reset_q1;
  logic       reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
    reset_q1 <= reset_logic;
    if (edges != 2'd0 && reset_q1 && reset_logic) reset_done <= 1'b1;
  end

  // REACHABLE CASES
  // A reset edge that the original's issue gate passes and the mutant's does not, with the mutant's
  // slot away from 0, and the first operands of a tile started from such a stale slot.
  logic stale_start = 1'b0;

  always_ff @(posedge clk) begin
    if (start_phase && u_original.operand_slot != u_mutant.operand_slot) stale_start <= 1'b1;
  end

  always @* begin
    cover (reset_done && reset_logic && clk && u_original.issue_clock && !u_mutant.issue_clock
           && u_mutant.slot_q != 4'd0);
    cover (reset_done && stale_start && original_operand_valid);
  end
`endif

endmodule
