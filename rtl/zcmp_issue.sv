// Issue stage that schedules each tile's groups and registers the lane operands.
module zcmp_issue #(
  parameter int LANES = 16,
  localparam int BANKS = (LANES == 32) ? 4 : 3,
  localparam int TAG_BITS = (LANES == 32) ? 3 : 2,
  localparam int SLOT_BITS = (LANES == 8) ? 5 : 4
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       reset_logic,
  input  logic                       force_raw,

  // TILE FROM FRONT
  input  logic                       tile_valid,
  input  logic [1:0]                 tile_bank,
  input  logic [TAG_BITS-1:0]        tile_tag,
  output logic                       tile_accept,
  input  logic [BANKS*64*24-1:0]     bank_pixels,

  // NODE STACK
  // The issue stage reads the node stack at 8 and 16 lanes and takes the write port at 32.
  /* verilator lint_off UNUSEDSIGNAL */
  output logic                       node_issue_read,
  output logic [6:0]                 node_issue_address,
  input  logic [63:0]                node_read_data,

  // NODE RECORD WRITE
  input  logic                       node_write,
  input  logic [6:0]                 node_write_address,        // {tag, index}, the tag's high bits unused
  input  logic [63:0]                node_write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // STEERING
  input  logic                       tile_leaf_now,
  input  logic                       quadrant_split_now,
  input  logic                       room_next,
  output logic                       issue_fire,
  output logic                       tile_start,
  output logic                       tile_pending,

  // LANE GROUP CLOCKS
  output logic [LANES/4-1:0]         unit_enable,
  output logic [LANES/4-1:0]         operand_enable,
  output logic [LANES/4-1:0]         coefficient_enable,
  output logic [LANES/4-1:0]         prediction_enable,
  output logic [LANES/4-1:0]         check_enable,
  input  logic [LANES/4-1:0]         operand_clock,
  input  logic [LANES/4-1:0]         coefficient_clock,

  // OPERANDS
  output logic [LANES-1:0][23:0]     lane_pixel,
  output logic [LANES/4-1:0][23:0]   group_anchor,
  output logic [LANES/4-1:0][23:0]   group_gradient_x,
  output logic [LANES/4-1:0][23:0]   group_gradient_y,
  output logic [LANES/4-1:0][27:0]   group_origin_sum,
  output logic [LANES/4-1:0]         group_available,

  // OPERAND DESCRIPTOR
  output logic                       operand_valid,
  output logic [SLOT_BITS-1:0]       operand_slot,
  output logic [TAG_BITS-1:0]        operand_tag,
  output logic [1:0]                 operand_bank,
  output logic                       operand_force
);

  localparam int GROUPS = LANES / 4;
  localparam int POSITIONS = 64 / LANES;       // groups of one tree level

  // SCHEDULE STATE
  logic                 active_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic                 fire_q;
  logic                 start_q;
  logic                 pending_q;
  logic                 accept_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 record_read_q;                 // 8 and 16 lanes
  logic [2:0]           record_index_q;
  logic                 record0_read_q;
  logic [2:0]           record0_wait_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]           pending_bank_q;
  logic [TAG_BITS-1:0]  pending_tag_q;
  logic                 pending_force_q;
  logic [1:0]           current_bank_q;
  logic [TAG_BITS-1:0]  current_tag_q;
  logic                 current_force_q;

  logic                 tile_done;
  logic                 this_fire;
  logic                 take_tile;
  logic                 next_available;
  logic                 start_d;
  logic                 active_d;
  logic [SLOT_BITS-1:0] slot_d;
  logic                 fire_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 record_read_d;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]           current_bank_d;
  logic [1:0]           start_bank_d;
  logic                 issue_busy;
  logic                 issue_enable_q;
  logic                 issue_clock;

  if (LANES == 32) begin : gen_schedule_wide
    // Slots 4 and 5 stay idle. The tile decision is taken from the sequencer's event register in
    // slot 5 rather than from the checks in slot 4, so the 32-lane reduction stays out of the loop.
    always_comb begin
      tile_done = 1'b0;
      this_fire = 1'b0;
      case (slot_q)
        4'd3, 4'd4: begin
        end
        4'd5: begin
          tile_done = tile_leaf_now;
          this_fire = ~tile_leaf_now & quadrant_split_now;
        end
        4'd6: begin
          tile_done = ~quadrant_split_now;
          this_fire = quadrant_split_now;
        end
        4'd7: begin
          tile_done = 1'b1;
        end
        default: begin
          this_fire = 1'b1;
        end
      endcase
      if (!active_q) begin
        tile_done = 1'b1;
        this_fire = 1'b0;
      end
    end
  end else if (LANES == 8) begin : gen_schedule_narrow
    // Quadrant decisions arrive before their 2x2 slots, so each is kept until then.
    logic [3:0] split_q;

    always_ff @(posedge issue_clock) begin
      if (start_q) begin
        split_q <= 4'd0;
      end else if (active_q & (slot_q >= 5'd12) & (slot_q <= 5'd18) & ~slot_q[0]) begin
        split_q[2'(slot_q[4:1] - 4'd6)] <= quadrant_split_now;
      end
    end

    always_comb begin
      tile_done = 1'b0;
      this_fire = 1'b0;
      case (slot_q)
        5'd10: begin
          tile_done = tile_leaf_now;
          this_fire = ~tile_leaf_now;
        end
        5'd15, 5'd16: begin
          this_fire = split_q[0];
        end
        5'd17, 5'd18: begin
          this_fire = split_q[1];
        end
        5'd19, 5'd20: begin
          this_fire = split_q[2];
        end
        5'd21: begin
          tile_done = ~split_q[3];
          this_fire = split_q[3];
        end
        5'd22: begin
          this_fire = split_q[3];
        end
        5'd23: begin
          tile_done = 1'b1;
        end
        default: begin
          this_fire = 1'b1;
        end
      endcase
      if (!active_q) begin
        tile_done = 1'b1;
        this_fire = 1'b0;
      end
    end
  end else begin : gen_schedule
    always_comb begin
      tile_done = 1'b0;
      this_fire = 1'b0;
      case (slot_q)
        4'd6: begin
          tile_done = tile_leaf_now;
          this_fire = ~tile_leaf_now;
        end
        4'd7, 4'd8, 4'd9: begin
          this_fire = quadrant_split_now;
        end
        4'd10: begin
          tile_done = ~quadrant_split_now;
          this_fire = quadrant_split_now;
        end
        4'd11: begin
          tile_done = 1'b1;
        end
        default: begin
          this_fire = 1'b1;
        end
      endcase
      if (!active_q) begin
        tile_done = 1'b1;
        this_fire = 1'b0;
      end
    end
  end

  // ISSUE CLOCK
  // The schedule state runs only while a tile is offered or open, or its last effects are still
  // settling, so an idle issue stage draws no clock. tile_valid comes straight from the front's
  // register, because a tile may be taken in the first cycle that it is offered.
  if (LANES == 32) begin : gen_busy_wide
    assign issue_busy = take_tile | active_d | active_q | pending_q | start_q | fire_q | accept_q | operand_valid;
  end else begin : gen_busy
    assign issue_busy = take_tile | active_d | active_q | pending_q | start_q | fire_q | accept_q
                      | record_read_q | record0_read_q | (record0_wait_q != 3'd0) | operand_valid;
  end

  always_ff @(posedge clk) begin
    issue_enable_q <= reset_logic | issue_busy;
  end

  zcmp_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_enable_q | tile_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  // TILE TAKE
  if (LANES == 32) begin : gen_take_wide
    assign take_tile = tile_valid & ~accept_q & ~pending_q & ~reset_logic;
  end else begin : gen_take
    // Quadrant record reads own their slots, so the record 0 read of a new tile waits for a free
    // cycle. One record 0 read in any 7 cycles keeps the issue stage to 5 reads in 7, which the
    // packer's read budget needs.
    assign take_tile = tile_valid & ~accept_q & ~pending_q & ~record_read_q & (record0_wait_q == 3'd0) & ~reset_logic;
  end

  assign next_available = (pending_q & ~start_q) | take_tile;
  assign start_d = tile_done & next_available & room_next & ~reset_logic;
  assign active_d = start_d | ~tile_done;
  // The slot holds while no tile is open, so the selects and descriptors below stay still at idle.
  assign slot_d = start_d ? '0 : (active_q ? slot_q + 1'b1 : slot_q);
  assign fire_d = start_d | this_fire;
  assign current_bank_d = start_q ? pending_bank_q : current_bank_q;
  assign start_bank_d = take_tile ? tile_bank : pending_bank_q;

  always_ff @(posedge issue_clock) begin
    if (reset_logic) begin
      active_q <= 1'b0;
      slot_q <= '0;
      fire_q <= 1'b0;
      start_q <= 1'b0;
      pending_q <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      active_q <= active_d;
      slot_q <= slot_d;
      fire_q <= fire_d;
      start_q <= start_d;
      pending_q <= take_tile | (pending_q & ~start_q);
      accept_q <= take_tile;
    end
  end

  always_ff @(posedge issue_clock) begin
    if (take_tile) begin
      pending_bank_q <= tile_bank;
      pending_tag_q <= tile_tag;
      pending_force_q <= force_raw;
    end
    if (start_q) begin
      current_bank_q <= pending_bank_q;
      current_tag_q <= pending_tag_q;
      current_force_q <= pending_force_q;
    end
  end

  assign tile_accept = accept_q;
  assign tile_start = start_q;
  assign tile_pending = pending_q;
  assign issue_fire = fire_q;

  // NODE STACK READS
  if (LANES == 32) begin : gen_reads_wide
    // Every node record is captured from the write port, so the node stack serves the packer alone.
    assign node_issue_read = 1'b0;
    assign node_issue_address = 7'd0;
  end else begin : gen_reads
    // Quadrant records are read two slots ahead of their first issue.
    if (LANES == 8) begin : gen_read_slots_narrow
      assign record_read_d = active_d & (slot_d >= 5'd6) & (slot_d <= 5'd12) & ~slot_d[0];
    end else begin : gen_read_slots
      assign record_read_d = active_d & (slot_d >= 4'd2) & (slot_d <= 4'd5);
    end

    always_ff @(posedge issue_clock) begin
      if (reset_logic) begin
        record_read_q <= 1'b0;
        record0_read_q <= 1'b0;
        record0_wait_q <= 3'd0;
      end else begin
        record_read_q <= record_read_d;
        record0_read_q <= take_tile;
        record0_wait_q <= take_tile ? 3'd6 : record0_wait_q - {2'd0, record0_wait_q != 3'd0};
      end
    end

    if (LANES == 8) begin : gen_read_index_narrow
      always_ff @(posedge issue_clock) begin
        record_index_q <= 3'(slot_d[4:1] - 4'd2);
      end
    end else begin : gen_read_index
      always_ff @(posedge issue_clock) begin
        record_index_q <= 3'(slot_d - 4'd1);
      end
    end

    assign node_issue_read = record_read_q | take_tile;
    assign node_issue_address = record_read_q ? {current_tag_q, 2'b00, record_index_q} : {tile_tag, 5'd0};
  end

  // CANDIDATE KIND
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] this_quadrant_q;                 // 16 lanes
  logic [2:0] this_position_q;                 // group within its tree level at 8 lanes
  /* verilator lint_on UNUSEDSIGNAL */
  logic       kind_quadrant_q;
  logic       kind_pair_q;

  if (LANES == 32) begin : gen_kind_wide
    // The kinds follow the slot after this one, since a new tile takes the start operands anyway.
    always_ff @(posedge issue_clock) begin
      kind_quadrant_q <= (slot_q == 4'd1) | (slot_q == 4'd2);
      kind_pair_q <= (slot_q == 4'd5) | (slot_q == 4'd6);
    end
  end else if (LANES == 8) begin : gen_kind_narrow
    always_ff @(posedge issue_clock) begin
      this_position_q <= slot_d[2:0];
      kind_quadrant_q <= (slot_d[4:3] == 2'd1);
      kind_pair_q <= (slot_d[4:3] == 2'd2);
    end
  end else begin : gen_kind
    always_ff @(posedge issue_clock) begin
      this_quadrant_q <= slot_d[1:0];
      kind_quadrant_q <= (slot_d[3:2] == 2'd1);
      kind_pair_q <= (slot_d[3:2] == 2'd2);
    end
  end

  // PIXEL CANDIDATES
  logic [LANES-1:0][23:0] this_pixel;
  logic [LANES-1:0][23:0] start_pixel;

  // NODE RECORDS
  // Each lane count uses its own part of these.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] read_gradient_x;
  logic [23:0] read_gradient_y;
  logic [24:0] read_sum;
  logic        read_available;

  logic [14:0] record_spare;                   // record bits 63 to 49 are zero

  logic        pending_record_enable_q;
  logic        tile_record_enable_q;
  logic        quadrant_record_enable_q;
  logic        pending_record_enable;
  logic        tile_record_enable;
  logic        quadrant_record_enable;
  logic        pending_record_clock;
  logic        tile_record_clock;
  logic        quadrant_record_clock;
  logic [23:0] quadrant_gradient_x_q;
  logic [23:0] quadrant_gradient_y_q;
  logic [24:0] quadrant_sum_q;
  logic        quadrant_available_q;
  logic [23:0] pending_gradient_x_q;
  logic [23:0] pending_gradient_y_q;
  logic [24:0] pending_sum_q;
  logic        pending_available_q;
  logic [23:0] tile_gradient_x_q;
  logic [23:0] tile_gradient_y_q;
  logic [24:0] tile_sum_q;
  logic [23:0] start_gradient_x;
  logic [23:0] start_gradient_y;
  logic [24:0] start_sum;
  logic        start_available;

  // Quadrant of each half of the lanes at 32 lanes (Q0 and Q2 west, Q1 and Q3 east)
  logic [1:0][23:0] half_gradient_x;
  logic [1:0][23:0] half_gradient_y;
  logic [1:0][24:0] half_sum;
  logic [1:0]       half_available;
  /* verilator lint_on UNUSEDSIGNAL */

  zcmp_clock_gate u_pending_record_gate (
    .clk         (clk),
    .enable      (pending_record_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_record_clock)
  );

  zcmp_clock_gate u_tile_record_gate (
    .clk         (clk),
    .enable      (tile_record_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_record_clock)
  );

  zcmp_clock_gate u_quadrant_record_gate (
    .clk         (clk),
    .enable      (quadrant_record_enable),
    .test_enable (scan_en),
    .gated_clk   (quadrant_record_clock)
  );

  always_ff @(posedge clk) begin
    tile_record_enable_q <= reset_logic | start_d;
  end

  assign tile_record_enable = tile_record_enable_q;

  if (LANES == 32) begin : gen_records_wide
    // A tile needs its quadrant records until its slot 3, and the next tile's records start to
    // arrive near its slot 5, so two sets chosen by the tag's low bit hold them. Record 0 goes to
    // the pending record, and from there to the tile record when the tile starts.
    logic                  write_record0;
    logic                  write_quadrant;
    logic                  pending_sum_enable_q;
    logic                  pending_sum_clock;
    logic [1:0][3:0]       capture_enable;
    logic [1:0][3:0]       capture_clock;
    logic [1:0][3:0][23:0] capture_gradient_x;
    logic [1:0][3:0][23:0] capture_gradient_y;
    logic [1:0][3:0]       capture_available;
    logic [1:0][1:0]       record_select_q;      // [set][row] of the next quadrant slot

    // The capture gates open on the coefficient unit's write itself. Its valid and address come
    // straight from that unit's registers, so the enables are known early in the cycle.
    assign write_record0 = node_write & (node_write_address[3:0] == 4'd0);
    assign write_quadrant = node_write & (node_write_address[3:0] != 4'd0);
    assign pending_record_enable = reset_logic | write_record0;
    assign quadrant_record_enable = reset_logic | write_quadrant;

    assign record_spare = node_write_data[63:49];
    assign read_gradient_x = node_write_data[23:0];
    assign read_gradient_y = node_write_data[47:24];
    assign read_available = node_write_data[48];

    always_ff @(posedge pending_record_clock) begin
      pending_gradient_x_q <= read_gradient_x;
      pending_gradient_y_q <= read_gradient_y;
      pending_available_q <= read_available;
    end

    // The gradient sum follows a cycle later from the pending record, to keep its adder off the
    // write port. Record 0 is written at least two cycles before the tile can start.
    always_ff @(posedge clk) begin
      pending_sum_enable_q <= reset_logic | write_record0;
    end

    zcmp_clock_gate u_pending_sum_gate (
      .clk         (clk),
      .enable      (pending_sum_enable_q),
      .test_enable (scan_en),
      .gated_clk   (pending_sum_clock)
    );

    always_ff @(posedge pending_sum_clock) begin
      pending_sum_q <= {pending_gradient_x_q[23], pending_gradient_x_q} + {pending_gradient_y_q[23], pending_gradient_y_q};
    end

    for (genvar s = 0; s < 2; s++) begin : gen_set
      for (genvar q = 0; q < 4; q++) begin : gen_quadrant
        assign capture_enable[s][q] = reset_logic | (write_quadrant & (node_write_address[4:0] == 5'(16 * s + q + 1)));

        zcmp_clock_gate u_capture_gate (
          .clk         (quadrant_record_clock),
          .enable      (capture_enable[s][q]),
          .test_enable (scan_en),
          .gated_clk   (capture_clock[s][q])
        );

        logic [23:0] gradient_x_q;
        logic [23:0] gradient_y_q;
        logic        available_q;

        always_ff @(posedge capture_clock[s][q]) begin
          gradient_x_q <= read_gradient_x;
          gradient_y_q <= read_gradient_y;
          available_q <= read_available;
        end

        assign capture_gradient_x[s][q] = gradient_x_q;
        assign capture_gradient_y[s][q] = gradient_y_q;
        assign capture_available[s][q] = available_q;
      end
    end

    assign start_gradient_x = pending_gradient_x_q;
    assign start_gradient_y = pending_gradient_y_q;
    assign start_sum = pending_sum_q;
    assign start_available = pending_available_q;

    always_ff @(posedge tile_record_clock) begin
      tile_gradient_x_q <= start_gradient_x;
      tile_gradient_y_q <= start_gradient_y;
      tile_sum_q <= start_sum;
    end

    // Slot 2 takes row 0 (Q0, Q1) and slot 3 row 1 (Q2, Q3) of the tile's set.
    always_ff @(posedge issue_clock) begin
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 2; r++) begin
          record_select_q[s][r] <= (current_tag_q[0] == 1'(s)) & (slot_q[0] != 1'(r));
        end
      end
    end

    for (genvar h = 0; h < 2; h++) begin : gen_half
      always_comb begin
        half_gradient_x[h] = 24'd0;
        half_gradient_y[h] = 24'd0;
        half_available[h] = 1'b0;
        for (int s = 0; s < 2; s++) begin
          for (int r = 0; r < 2; r++) begin
            half_gradient_x[h] = half_gradient_x[h] | ({24{record_select_q[s][r]}} & capture_gradient_x[s][2 * r + h]);
            half_gradient_y[h] = half_gradient_y[h] | ({24{record_select_q[s][r]}} & capture_gradient_y[s][2 * r + h]);
            half_available[h] = half_available[h] | (record_select_q[s][r] & capture_available[s][2 * r + h]);
          end
        end
      end

      assign half_sum[h] = {half_gradient_x[h][23], half_gradient_x[h]} + {half_gradient_y[h][23], half_gradient_y[h]};
    end
  end else begin : gen_records
    assign record_spare = node_read_data[63:49];
    assign read_gradient_x = node_read_data[23:0];
    assign read_gradient_y = node_read_data[47:24];
    assign read_available = node_read_data[48];
    assign read_sum = {read_gradient_x[23], read_gradient_x} + {read_gradient_y[23], read_gradient_y};

    always_ff @(posedge clk) begin
      pending_record_enable_q <= reset_logic | take_tile;
      quadrant_record_enable_q <= reset_logic | record_read_q;
    end

    assign pending_record_enable = pending_record_enable_q;
    assign quadrant_record_enable = quadrant_record_enable_q;

    // Quadrant records arrive one slot ahead of their issue, so the gradient sum comes from a register.
    always_ff @(posedge quadrant_record_clock) begin
      quadrant_gradient_x_q <= read_gradient_x;
      quadrant_gradient_y_q <= read_gradient_y;
      quadrant_sum_q <= read_sum;
      quadrant_available_q <= read_available;
    end

    always_ff @(posedge pending_record_clock) begin
      pending_gradient_x_q <= read_gradient_x;
      pending_gradient_y_q <= read_gradient_y;
      pending_sum_q <= read_sum;
      pending_available_q <= read_available;
    end

    // A tile started in the cycle after its record 0 read takes the record straight from the node stack.
    assign start_gradient_x = record0_read_q ? read_gradient_x : pending_gradient_x_q;
    assign start_gradient_y = record0_read_q ? read_gradient_y : pending_gradient_y_q;
    assign start_sum = record0_read_q ? read_sum : pending_sum_q;
    assign start_available = record0_read_q ? read_available : pending_available_q;

    always_ff @(posedge tile_record_clock) begin
      tile_gradient_x_q <= start_gradient_x;
      tile_gradient_y_q <= start_gradient_y;
      tile_sum_q <= start_sum;
    end
  end

  // TILE GROUP OFFSET
  logic [27:0] tile_offset;

  if (LANES == 32) begin : gen_offset_wide
    // The second tile group is the south half, four rows below the first. Lane groups 4 to 7 add
    // their four columns to it themselves.
    assign tile_offset = {{2{tile_gradient_y_q[23]}}, tile_gradient_y_q, 2'b00};
  end else if (LANES == 8) begin : gen_offset_narrow
    // Tile group p covers 2x2 cells 2p and 2p + 1 in Z order.
    logic [27:0] offset_x;
    logic [27:0] offset_y;

    assign offset_x = this_position_q[1] ? {{2{tile_gradient_x_q[23]}}, tile_gradient_x_q, 2'b00} : 28'd0;
    assign offset_y = (this_position_q[0] ? {{3{tile_gradient_y_q[23]}}, tile_gradient_y_q, 1'b0} : 28'd0)
                    + (this_position_q[2] ? {{2{tile_gradient_y_q[23]}}, tile_gradient_y_q, 2'b00} : 28'd0);
    assign tile_offset = offset_x + offset_y;
  end else begin : gen_offset
    always_comb begin
      case (this_quadrant_q)
        2'd1: tile_offset = {{2{tile_gradient_x_q[23]}}, tile_gradient_x_q, 2'b00};
        2'd2: tile_offset = {{2{tile_gradient_y_q[23]}}, tile_gradient_y_q, 2'b00};
        2'd3: tile_offset = {tile_sum_q[24], tile_sum_q, 2'b00};
        default: tile_offset = 28'd0;
      endcase
    end
  end

  // LANE GROUP OPERANDS
  function automatic logic difference_fits(input logic [23:0] minuend, input logic [23:0] subtrahend);
    logic signed [25:0] difference;
    difference = $signed({2'b00, minuend}) - $signed({2'b00, subtrahend});
    return (difference >= -26'sd32768) & (difference <= 26'sd32767);
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic [BANKS-1:0][POSITIONS-1:0] this_select_q;
    logic [BANKS-1:0]                start_select_q;
    logic [27:0] start_origin;
    logic [27:0] read_origin;
    logic [27:0] tile_origin;
    logic [27:0] this_origin;
    logic [15:0] pair_difference_x;
    logic [15:0] pair_difference_y;
    logic        operand_fit;
    logic [23:0] quadrant_gradient_x;
    logic [23:0] quadrant_gradient_y;
    logic        quadrant_available;
    logic [23:0] this_anchor;
    logic [23:0] this_gradient_x;
    logic [23:0] this_gradient_y;
    logic        this_available;
    logic        operand_enable_q;
    logic        coefficient_enable_q;
    logic        prediction_enable_q;
    logic        check_enable_q;
    logic        unit_enable_q;

    // Each lane group has its own copy of the start decision and the pixel selects to keep their
    // fan-out short.
    logic start_group_q;

    always_ff @(posedge issue_clock) begin
      if (reset_logic) begin
        start_group_q <= 1'b0;
      end else begin
        start_group_q <= start_d;
      end
    end

    if (LANES == 32) begin : gen_select_wide
      // The select follows the slot after this one, as in the kinds above.
      always_ff @(posedge issue_clock) begin
        for (int b = 0; b < BANKS; b++) begin
          start_select_q[b] <= (start_bank_d == 2'(b));
          for (int q = 0; q < POSITIONS; q++) begin
            this_select_q[b][q] <= (current_bank_d == 2'(b)) & (slot_q[0] != 1'(q));
          end
        end
      end
    end else if (LANES == 8) begin : gen_select_narrow
      always_ff @(posedge issue_clock) begin
        for (int b = 0; b < BANKS; b++) begin
          start_select_q[b] <= (start_bank_d == 2'(b));
          for (int q = 0; q < POSITIONS; q++) begin
            this_select_q[b][q] <= (current_bank_d == 2'(b)) & (slot_d[2:0] == 3'(q));
          end
        end
      end
    end else begin : gen_select
      always_ff @(posedge issue_clock) begin
        for (int b = 0; b < 3; b++) begin
          start_select_q[b] <= (start_bank_d == 2'(b));
          for (int q = 0; q < 4; q++) begin
            this_select_q[b][q] <= (current_bank_d == 2'(b)) & (slot_d[1:0] == 2'(q));
          end
        end
      end
    end

    for (genvar k = 0; k < 4; k++) begin : gen_pixel_select
      localparam int L = 4 * g + k;
      logic [BANKS-1:0][POSITIONS-1:0][23:0] bank_pixel;

      for (genvar b = 0; b < BANKS; b++) begin : gen_bank
        for (genvar q = 0; q < POSITIONS; q++) begin : gen_quadrant
          localparam int Z = LANES * q + L;
          localparam int X = 4 * ((Z >> 4) & 1) + 2 * ((Z >> 2) & 1) + (Z & 1);
          localparam int Y = 4 * ((Z >> 5) & 1) + 2 * ((Z >> 3) & 1) + ((Z >> 1) & 1);
          assign bank_pixel[b][q] = bank_pixels[(64 * b + 8 * Y + X) * 24 +: 24];
        end
      end

      always_comb begin
        this_pixel[L] = 24'd0;
        start_pixel[L] = 24'd0;
        for (int b = 0; b < BANKS; b++) begin
          start_pixel[L] = start_pixel[L] | ({24{start_select_q[b]}} & bank_pixel[b][0]);
          for (int q = 0; q < POSITIONS; q++) begin
            this_pixel[L] = this_pixel[L] | ({24{this_select_q[b][q]}} & bank_pixel[b][q]);
          end
        end
      end
    end

    // Origin of the lane group's 2x2 cell (2*(g0*GX + g1*GY)) for the node's own gradients.
    if (LANES == 32) begin : gen_origin_wide
      // Lane groups 4 to 7 lie in the east half of the tile, four columns on.
      logic [27:0] start_cell;
      logic [27:0] group_offset;

      if (g >= 4) begin : gen_offset_east
        assign start_origin = start_cell + {{2{start_gradient_x[23]}}, start_gradient_x, 2'b00};
        assign group_offset = {tile_sum_q[24], tile_sum_q, 2'b00};
      end else begin : gen_offset_west
        assign start_origin = start_cell;
        assign group_offset = tile_offset;
      end

      if (g % 4 == 0) begin : gen_origin_nw
        assign start_cell = 28'd0;
        assign read_origin = 28'd0;
        assign tile_origin = group_offset;
      end else if (g % 4 == 1) begin : gen_origin_ne
        assign start_cell = {{3{start_gradient_x[23]}}, start_gradient_x, 1'b0};
        assign read_origin = {{3{half_gradient_x[g / 4][23]}}, half_gradient_x[g / 4], 1'b0};
        assign tile_origin = {{3{tile_gradient_x_q[23]}}, tile_gradient_x_q, 1'b0} + group_offset;
      end else if (g % 4 == 2) begin : gen_origin_sw
        assign start_cell = {{3{start_gradient_y[23]}}, start_gradient_y, 1'b0};
        assign read_origin = {{3{half_gradient_y[g / 4][23]}}, half_gradient_y[g / 4], 1'b0};
        assign tile_origin = {{3{tile_gradient_y_q[23]}}, tile_gradient_y_q, 1'b0} + group_offset;
      end else begin : gen_origin_se
        assign start_cell = {{2{start_sum[24]}}, start_sum, 1'b0};
        assign read_origin = {{2{half_sum[g / 4][24]}}, half_sum[g / 4], 1'b0};
        assign tile_origin = {{2{tile_sum_q[24]}}, tile_sum_q, 1'b0} + group_offset;
      end

      assign quadrant_gradient_x = half_gradient_x[g / 4];
      assign quadrant_gradient_y = half_gradient_y[g / 4];
      assign quadrant_available = half_available[g / 4];
    end else if (LANES == 8) begin : gen_origin_narrow
      // A quadrant spans two slots, so its cell also depends on the slot's half.
      if (g == 0) begin : gen_origin_west
        assign start_origin = 28'd0;
        assign read_origin = this_position_q[0] ? {{3{quadrant_gradient_y_q[23]}}, quadrant_gradient_y_q, 1'b0} : 28'd0;
        assign tile_origin = tile_offset;
      end else begin : gen_origin_east
        assign start_origin = {{3{start_gradient_x[23]}}, start_gradient_x, 1'b0};
        assign read_origin = this_position_q[0] ? {{2{quadrant_sum_q[24]}}, quadrant_sum_q, 1'b0}
                                                : {{3{quadrant_gradient_x_q[23]}}, quadrant_gradient_x_q, 1'b0};
        assign tile_origin = {{3{tile_gradient_x_q[23]}}, tile_gradient_x_q, 1'b0} + tile_offset;
      end

      assign quadrant_gradient_x = quadrant_gradient_x_q;
      assign quadrant_gradient_y = quadrant_gradient_y_q;
      assign quadrant_available = quadrant_available_q;
    end else begin : gen_origin
      if (g % 4 == 0) begin : gen_origin_nw
        assign start_origin = 28'd0;
        assign read_origin = 28'd0;
        assign tile_origin = tile_offset;
      end else if (g % 4 == 1) begin : gen_origin_ne
        assign start_origin = {{3{start_gradient_x[23]}}, start_gradient_x, 1'b0};
        assign read_origin = {{3{quadrant_gradient_x_q[23]}}, quadrant_gradient_x_q, 1'b0};
        assign tile_origin = {{3{tile_gradient_x_q[23]}}, tile_gradient_x_q, 1'b0} + tile_offset;
      end else if (g % 4 == 2) begin : gen_origin_sw
        assign start_origin = {{3{start_gradient_y[23]}}, start_gradient_y, 1'b0};
        assign read_origin = {{3{quadrant_gradient_y_q[23]}}, quadrant_gradient_y_q, 1'b0};
        assign tile_origin = {{3{tile_gradient_y_q[23]}}, tile_gradient_y_q, 1'b0} + tile_offset;
      end else begin : gen_origin_se
        assign start_origin = {{2{start_sum[24]}}, start_sum, 1'b0};
        assign read_origin = {{2{quadrant_sum_q[24]}}, quadrant_sum_q, 1'b0};
        assign tile_origin = {{2{tile_sum_q[24]}}, tile_sum_q, 1'b0} + tile_offset;
      end

      assign quadrant_gradient_x = quadrant_gradient_x_q;
      assign quadrant_gradient_y = quadrant_gradient_y_q;
      assign quadrant_available = quadrant_available_q;
    end

    always_comb begin
      if (kind_quadrant_q) begin
        this_origin = read_origin;
      end else if (kind_pair_q) begin
        this_origin = 28'd0;
      end else begin
        this_origin = tile_origin;
      end
    end

    // 2x2 node gradients are the pixel differences times 256. Their range check is made from the
    // operand registers in the next cycle, to keep it off the pixel select path.
    assign pair_difference_x = this_pixel[4 * g + 1][15:0] - this_pixel[4 * g][15:0];
    assign pair_difference_y = this_pixel[4 * g + 2][15:0] - this_pixel[4 * g][15:0];

    assign this_anchor = kind_quadrant_q ? this_pixel[16 * (g / 4)] : this_pixel[4 * g];
    assign this_gradient_x = kind_quadrant_q ? quadrant_gradient_x : {pair_difference_x, 8'd0};
    assign this_gradient_y = kind_quadrant_q ? quadrant_gradient_y : {pair_difference_y, 8'd0};
    assign this_available = quadrant_available;

    // Operand registers
    logic [3:0][23:0] pixel_q;
    logic [27:0]      origin_sum_q;
    logic [23:0]      anchor_q;
    logic [23:0]      gradient_x_q;
    logic [23:0]      gradient_y_q;
    logic             available_q;

    always_ff @(posedge operand_clock[g]) begin
      for (int k = 0; k < 4; k++) begin
        pixel_q[k] <= start_group_q ? start_pixel[4 * g + k] : this_pixel[4 * g + k];
      end
      origin_sum_q <= start_group_q ? start_origin : this_origin;
    end

    // Coefficient registers hold through the tile groups after the first.
    always_ff @(posedge coefficient_clock[g]) begin
      anchor_q <= start_group_q ? start_pixel[0] : this_anchor;
      gradient_x_q <= start_group_q ? start_gradient_x : this_gradient_x;
      gradient_y_q <= start_group_q ? start_gradient_y : this_gradient_y;
      available_q <= start_group_q ? start_available : this_available;
    end

    assign lane_pixel[4 * g +: 4] = pixel_q;
    assign group_origin_sum[g] = origin_sum_q;
    assign group_anchor[g] = anchor_q;
    assign group_gradient_x[g] = gradient_x_q;
    assign group_gradient_y[g] = gradient_y_q;

    assign operand_fit = difference_fits(pixel_q[1], pixel_q[0]) & difference_fits(pixel_q[2], pixel_q[0]);

    // Gate enables, one cycle ahead of the edge they open
    if (LANES == 32) begin : gen_enable_wide
      assign group_available[g] = (operand_slot[2:1] == 2'd3) ? operand_fit : available_q;

      always_ff @(posedge clk) begin
        operand_enable_q <= reset_logic | fire_d;
        coefficient_enable_q <= reset_logic | start_d | (this_fire & (slot_q != 4'd0));
        prediction_enable_q <= reset_logic | fire_q;
        check_enable_q <= reset_logic | prediction_enable_q;
        unit_enable_q <= reset_logic | fire_d | fire_q | prediction_enable_q;
      end
    end else if (LANES == 8) begin : gen_enable_narrow
      // A quadrant's second slot keeps the coefficients of its first.
      assign group_available[g] = (operand_slot[4:3] == 2'd2) ? operand_fit : available_q;

      always_ff @(posedge clk) begin
        operand_enable_q <= reset_logic | fire_d;
        coefficient_enable_q <= reset_logic | start_d | (this_fire & (slot_d[4:3] != 2'd0) & (~slot_d[0] | slot_d[4]));
        prediction_enable_q <= reset_logic | fire_q;
        check_enable_q <= reset_logic | prediction_enable_q;
        unit_enable_q <= reset_logic | fire_d | fire_q | prediction_enable_q;
      end
    end else begin : gen_enable
      assign group_available[g] = (operand_slot[3:2] == 2'd2) ? operand_fit : available_q;

      always_ff @(posedge clk) begin
        operand_enable_q <= reset_logic | fire_d;
        coefficient_enable_q <= reset_logic | start_d | (this_fire & (slot_d[3:2] != 2'd0));
        prediction_enable_q <= reset_logic | fire_q;
        check_enable_q <= reset_logic | prediction_enable_q;
        unit_enable_q <= reset_logic | fire_d | fire_q | prediction_enable_q;
      end
    end

    assign operand_enable[g] = operand_enable_q;
    assign coefficient_enable[g] = coefficient_enable_q;
    assign prediction_enable[g] = prediction_enable_q;
    assign check_enable[g] = check_enable_q;
    assign unit_enable[g] = unit_enable_q;
  end

  // OPERAND DESCRIPTOR
  always_ff @(posedge issue_clock) begin
    if (reset_logic) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= fire_q;
    end
  end

  always_ff @(posedge issue_clock) begin
    operand_slot <= slot_q;
    operand_tag <= start_q ? pending_tag_q : current_tag_q;
    operand_bank <= start_q ? pending_bank_q : current_bank_q;
    operand_force <= start_q ? pending_force_q : current_force_q;
  end

endmodule
