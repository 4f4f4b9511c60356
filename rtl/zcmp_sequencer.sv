// Sequencer that turns lane flags into node decisions, stream length and the tile result.
module zcmp_sequencer #(
  parameter int LANES = 16,
  localparam int TAG_BITS = (LANES == 32) ? 3 : 2,
  localparam int SLOT_BITS = (LANES == 8) ? 5 : 4
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     reset_logic,

  // ISSUE
  input  logic                     issue_fire,
  input  logic                     tile_start,
  input  logic                     operand_valid,
  input  logic [SLOT_BITS-1:0]     operand_slot,
  input  logic [TAG_BITS-1:0]      operand_tag,
  input  logic [1:0]               operand_bank,
  input  logic                     operand_force,
  input  logic [LANES/4-1:0]       operand_available,
  output logic                     tile_leaf_now,
  output logic                     quadrant_split_now,
  output logic                     room_next,
  output logic                     tiles_open,

  // LANE FLAGS
  input  logic [LANES-1:0][1:0]    lane_residual,
  input  logic [LANES-1:0]         lane_plane_ok,
  input  logic [LANES-1:0]         lane_const_ok,

  // LEAF RECORD WRITE
  output logic                     leaf_write,
  output logic [6:0]               leaf_write_address,
  output logic [63:0]              leaf_write_data,

  // TILE RESULT
  output logic                     result_valid,
  input  logic                     result_ready,
  output logic [1:0]               result_bank,
  output logic [TAG_BITS-1:0]      result_tag,
  output logic [1:0]               result_mode,
  output logic [10:0]              result_length,
  output logic [1:0]               result_tile_form,
  output logic [7:0]               result_quadrant_form,
  output logic [31:0]              result_pair_form
);

  localparam int GROUPS = LANES / 4;
  localparam int OPEN_BITS = (LANES == 32) ? 3 : 2;         // tiles between start and result
  localparam int EVENT_PAIRS = (LANES == 8) ? 4 : GROUPS;   // 2x2 forms that one pair event carries

  localparam logic [1:0] FORM_CONST = 2'd0;
  localparam logic [1:0] FORM_PLANE = 2'd1;
  localparam logic [1:0] FORM_SPLIT = 2'd2;

  function automatic logic [10:0] leaf_size(input logic [1:0] form);
    case (form)
      FORM_CONST: return 11'd26;
      FORM_PLANE: return 11'd106;
      default: return 11'd1;
    endcase
  endfunction

  function automatic logic [10:0] pair_size(input logic [1:0] form);
    case (form)
      FORM_CONST: return 11'd26;
      FORM_PLANE: return 11'd82;
      default: return 11'd97;
    endcase
  endfunction

  // UNIT CLOCK
  logic prediction_valid_q;
  logic check_valid_q;
  logic tile_event_q;
  logic quadrant_event_q;
  logic pair_event_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic splitting_q;                           // 8 and 16 lanes
  logic complete_q;
  logic any_complete;                          // 32 lanes
  /* verilator lint_on UNUSEDSIGNAL */
  logic enable_q;
  logic sequencer_clock;

  // Every register here changes only after one of these was set in the cycle before.
  if (LANES == 32) begin : gen_unit_enable_wide
    always_ff @(posedge clk) begin
      enable_q <= reset_logic | issue_fire | operand_valid | prediction_valid_q | check_valid_q | tile_event_q | quadrant_event_q | pair_event_q | any_complete | result_valid;
    end
  end else begin : gen_unit_enable
    always_ff @(posedge clk) begin
      enable_q <= reset_logic | issue_fire | operand_valid | prediction_valid_q | check_valid_q | tile_event_q | quadrant_event_q | pair_event_q | splitting_q | complete_q | result_valid;
    end
  end

  zcmp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clock)
  );

  // DESCRIPTOR PIPELINE
  logic [SLOT_BITS-1:0] prediction_slot_q;
  logic [TAG_BITS-1:0]  prediction_tag_q;
  logic [1:0]           prediction_bank_q;
  logic                 prediction_force_q;
  logic [GROUPS-1:0]    prediction_available_q;
  logic [SLOT_BITS-1:0] check_slot_q;
  logic [TAG_BITS-1:0]  check_tag_q;
  logic [1:0]           check_bank_q;
  logic                 check_force_q;
  logic [GROUPS-1:0]    check_available_q;

  always_ff @(posedge sequencer_clock) begin
    if (reset_logic) begin
      prediction_valid_q <= 1'b0;
      check_valid_q <= 1'b0;
    end else begin
      prediction_valid_q <= operand_valid;
      check_valid_q <= prediction_valid_q;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    prediction_slot_q <= operand_slot;
    prediction_tag_q <= operand_tag;
    prediction_bank_q <= operand_bank;
    prediction_force_q <= operand_force;
    prediction_available_q <= operand_available;
    check_slot_q <= prediction_slot_q;
    check_tag_q <= prediction_tag_q;
    check_bank_q <= prediction_bank_q;
    check_force_q <= prediction_force_q;
    check_available_q <= prediction_available_q;
  end

  // FLAG REDUCTION
  logic [GROUPS-1:0]      group_const;
  logic [GROUPS-1:0]      group_plane;
  logic [GROUPS-1:0][1:0] pair_form;
  logic                   all_const;
  logic                   all_plane;
  logic                   check_tile;
  logic                   check_quadrant;
  logic                   check_pair;
  logic                   first_group;
  logic                   last_group;
  logic                   tile_const_acc_q;
  logic                   tile_plane_acc_q;
  logic                   tile_const;
  logic                   tile_plane;
  logic                   node_const;
  logic                   node_plane;
  logic [1:0]             node_form;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_flags
    assign group_const[g] = &lane_const_ok[4 * g +: 4];
    assign group_plane[g] = &lane_plane_ok[4 * g +: 4];
    assign pair_form[g] = group_const[g] ? FORM_CONST : (group_plane[g] & check_available_q[g]) ? FORM_PLANE : FORM_SPLIT;
  end

  assign all_const = &group_const;
  assign all_plane = &group_plane;

  // NODE DECISIONS
  logic [1:0]                   event_form_q;
  logic [EVENT_PAIRS-1:0][1:0]  event_pair_form_q;
  logic [1:0]                   event_bank_q;
  logic [TAG_BITS-1:0]          event_tag_q;
  logic                         event_force_q;

  // Each lane count uses its own part of these.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                   event_quadrant_q;
  logic                         event_row_q;             // at 32 lanes, 0 for Q0 and Q1, 1 for Q2 and Q3
  logic [1:0]                   event_second_form_q;
  logic [10:0]                  event_quadrant_size_q;   // at 32 lanes, both quadrants' leaves
  logic [10:0]                  event_west_size_q;       // at 32 lanes, the 2x2 nodes of a split
  logic [10:0]                  event_east_size_q;       // quadrant in each half
  /* verilator lint_on UNUSEDSIGNAL */

  if (LANES == 32) begin : gen_decisions_wide
    // A quadrant group holds two quadrants, one in each half of the lanes. Only the tile decision
    // reduces all 32 lanes, and it goes to the issue stage from the event register.
    logic [1:0] half_const;
    logic [1:0] half_plane;
    logic [1:0] half_split;
    logic [1:0][1:0] half_form;

    assign check_tile = check_valid_q & (check_slot_q[3:1] == 3'd0);
    assign check_quadrant = check_valid_q & (check_slot_q[3:1] == 3'd1);
    assign check_pair = check_valid_q & (check_slot_q[3:1] == 3'd3);
    assign first_group = ~check_slot_q[0];
    assign last_group = check_slot_q[0];
    assign tile_const = all_const & (first_group | tile_const_acc_q);
    assign tile_plane = all_plane & (first_group | tile_plane_acc_q);
    assign node_const = tile_const;
    assign node_plane = tile_plane & check_available_q[0];
    assign node_form = node_const ? FORM_CONST : node_plane ? FORM_PLANE : FORM_SPLIT;

    for (genvar h = 0; h < 2; h++) begin : gen_half
      assign half_const[h] = &group_const[4 * h +: 4];
      assign half_plane[h] = &group_plane[4 * h +: 4] & check_available_q[4 * h];
      assign half_split[h] = ~half_const[h] & ~half_plane[h];
      assign half_form[h] = half_const[h] ? FORM_CONST : half_plane[h] ? FORM_PLANE : FORM_SPLIT;
    end

    assign quadrant_split_now = check_quadrant & (|half_split);
    assign tile_leaf_now = tile_event_q & (event_form_q != FORM_SPLIT);

    always_ff @(posedge sequencer_clock) begin
      if (check_tile) begin
        tile_const_acc_q <= tile_const;
        tile_plane_acc_q <= tile_plane;
      end
    end

    always_ff @(posedge sequencer_clock) begin
      if (reset_logic) begin
        tile_event_q <= 1'b0;
        quadrant_event_q <= 1'b0;
        pair_event_q <= 1'b0;
      end else begin
        tile_event_q <= check_tile & last_group;
        quadrant_event_q <= check_quadrant;
        pair_event_q <= check_pair;
      end
    end

    always_ff @(posedge sequencer_clock) begin
      event_row_q <= check_slot_q[0];
      event_form_q <= check_tile ? node_form : half_form[0];
      event_second_form_q <= half_form[1];
      event_pair_form_q <= pair_form;
      event_bank_q <= check_bank_q;
      event_tag_q <= check_tag_q;
      event_force_q <= check_force_q;
      event_quadrant_size_q <= leaf_size(half_form[0]) + leaf_size(half_form[1]);
    end
  end else if (LANES == 8) begin : gen_decisions_narrow
    // A quadrant and its four 2x2 nodes take two groups each, so their decisions come with the second.
    logic                   quadrant_const_acc_q;
    logic                   quadrant_plane_acc_q;
    logic                   quadrant_const;
    logic                   quadrant_plane;
    logic [GROUPS-1:0][1:0] pair_first_q;

    assign check_tile = check_valid_q & (check_slot_q[4:3] == 2'd0);
    assign check_quadrant = check_valid_q & (check_slot_q[4:3] == 2'd1);
    assign check_pair = check_valid_q & (check_slot_q[4:3] == 2'd2);
    assign first_group = (check_slot_q[2:0] == 3'd0);
    assign last_group = (check_slot_q[2:0] == 3'd7);
    assign tile_const = all_const & (first_group | tile_const_acc_q);
    assign tile_plane = all_plane & (first_group | tile_plane_acc_q);
    assign quadrant_const = all_const & (~check_slot_q[0] | quadrant_const_acc_q);
    assign quadrant_plane = all_plane & (~check_slot_q[0] | quadrant_plane_acc_q);
    assign node_const = check_tile ? tile_const : quadrant_const;
    assign node_plane = (check_tile ? tile_plane : quadrant_plane) & check_available_q[0];
    assign node_form = node_const ? FORM_CONST : node_plane ? FORM_PLANE : FORM_SPLIT;
    assign tile_leaf_now = check_tile & last_group & (node_const | node_plane);
    assign quadrant_split_now = check_quadrant & check_slot_q[0] & ~(node_const | node_plane);

    always_ff @(posedge sequencer_clock) begin
      if (check_tile) begin
        tile_const_acc_q <= tile_const;
        tile_plane_acc_q <= tile_plane;
      end
      if (check_quadrant) begin
        quadrant_const_acc_q <= quadrant_const;
        quadrant_plane_acc_q <= quadrant_plane;
      end
      if (check_pair & ~check_slot_q[0]) begin
        pair_first_q <= pair_form;
      end
    end

    always_ff @(posedge sequencer_clock) begin
      if (reset_logic) begin
        tile_event_q <= 1'b0;
        quadrant_event_q <= 1'b0;
        pair_event_q <= 1'b0;
      end else begin
        tile_event_q <= check_tile & last_group;
        quadrant_event_q <= check_quadrant & check_slot_q[0];
        pair_event_q <= check_pair & check_slot_q[0];
      end
    end

    always_ff @(posedge sequencer_clock) begin
      event_quadrant_q <= check_slot_q[2:1];
      event_form_q <= node_form;
      event_pair_form_q <= {pair_form, pair_first_q};
      event_bank_q <= check_bank_q;
      event_tag_q <= check_tag_q;
      event_force_q <= check_force_q;
    end
  end else begin : gen_decisions
    assign check_tile = check_valid_q & (check_slot_q[3:2] == 2'd0);
    assign check_quadrant = check_valid_q & (check_slot_q[3:2] == 2'd1);
    assign check_pair = check_valid_q & (check_slot_q[3:2] == 2'd2);
    assign first_group = (check_slot_q[1:0] == 2'd0);
    assign last_group = (check_slot_q[1:0] == 2'd3);
    assign tile_const = all_const & (first_group | tile_const_acc_q);
    assign tile_plane = all_plane & (first_group | tile_plane_acc_q);
    assign node_const = check_tile ? tile_const : all_const;
    assign node_plane = (check_tile ? tile_plane : all_plane) & check_available_q[0];
    assign node_form = node_const ? FORM_CONST : node_plane ? FORM_PLANE : FORM_SPLIT;
    assign tile_leaf_now = check_tile & last_group & (node_const | node_plane);
    assign quadrant_split_now = check_quadrant & ~(node_const | node_plane);

    always_ff @(posedge sequencer_clock) begin
      if (check_tile) begin
        tile_const_acc_q <= tile_const;
        tile_plane_acc_q <= tile_plane;
      end
    end

    always_ff @(posedge sequencer_clock) begin
      if (reset_logic) begin
        tile_event_q <= 1'b0;
        quadrant_event_q <= 1'b0;
        pair_event_q <= 1'b0;
      end else begin
        tile_event_q <= check_tile & last_group;
        quadrant_event_q <= check_quadrant;
        pair_event_q <= check_pair;
      end
    end

    always_ff @(posedge sequencer_clock) begin
      event_quadrant_q <= check_slot_q[1:0];
      event_form_q <= node_form;
      event_pair_form_q <= pair_form;
      event_bank_q <= check_bank_q;
      event_tag_q <= check_tag_q;
      event_force_q <= check_force_q;
    end
  end

  // LEAF RECORD WRITE
  logic [2*LANES-1:0] residuals;

  for (genvar l = 0; l < LANES; l++) begin : gen_residuals
    assign residuals[2 * l +: 2] = lane_residual[l];
  end

  assign leaf_write = check_valid_q;

  if (LANES == 32) begin : gen_leaf_wide
    // Slots 6 and 7 take records 4 and 5, since slots 4 and 5 issue nothing.
    assign leaf_write_address = {check_tag_q, 1'b0, check_slot_q[2], check_slot_q[1] & ~check_slot_q[2], check_slot_q[0]};
    assign leaf_write_data = residuals;
  end else if (LANES == 8) begin : gen_leaf_narrow
    assign leaf_write_address = {check_tag_q, check_slot_q};
    assign leaf_write_data = {{(64 - 2 * LANES){1'b0}}, residuals};
  end else begin : gen_leaf
    assign leaf_write_address = {check_tag_q, 1'b0, check_slot_q};
    assign leaf_write_data = {{(64 - 2 * LANES){1'b0}}, residuals};
  end

  // TILE STATE
  // At 32 lanes the per-tile registers below give way to one entry a live tile.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]          tile_form_q;
  logic [7:0]          quadrant_form_q;
  logic [31:0]         pair_form_q;
  logic [3:0]          quadrant_seen_q;
  logic [3:0]          pair_pending_q;
  logic [10:0]         length_q;
  logic [1:0]          tile_bank_q;
  logic [TAG_BITS-1:0] tile_tag_q;
  logic                tile_force_q;
  logic [3:0]          quadrant_bit;
  logic                result_valid_d;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]          quadrant_seen_d;
  logic [3:0]          pair_pending_d;
  logic                tile_finished;
  logic [10:0]         quadrant_size;
  logic [10:0]         pair_size_sum;
  logic [10:0]         length_increment;
  logic                load;
  logic [1:0]          mode;
  logic [OPEN_BITS-1:0] open_q;
  logic [OPEN_BITS-1:0] open_d;

  if (LANES == 32) begin : gen_tiles_wide
    // The last decisions of a tile come while the next one issues, and a finished tile may wait
    // for the result register, so every live tile keeps its own decision state. At most four
    // tiles are live, one per pixel bank, so the entry is the tag modulo 4. Results leave in tag
    // order.
    localparam int ENTRIES = 4;

    logic [1:0]               event_entry;
    logic [1:0]               result_entry_q;
    logic [ENTRIES-1:0]       entry_enable_q;
    logic [ENTRIES-1:0]       entry_clock;
    logic [ENTRIES-1:0]       entry_splitting;
    logic [ENTRIES-1:0]       entry_complete;
    logic [ENTRIES-1:0][1:0]  entry_tile_form;
    logic [ENTRIES-1:0][7:0]  entry_quadrant_form;
    logic [ENTRIES-1:0][31:0] entry_pair_form;
    logic [ENTRIES-1:0][3:0]  entry_seen;
    logic [ENTRIES-1:0][3:0]  entry_pending;
    logic [ENTRIES-1:0][10:0] entry_length;
    logic [ENTRIES-1:0][1:0]  entry_bank;
    logic [ENTRIES-1:0][2:0]  entry_tag;
    logic [ENTRIES-1:0]       entry_force;
    logic [3:0]               row_bits;
    logic [3:0]               split_bits;
    logic [3:0]               event_pending;
    logic                     node_event;
    logic                     entry_update;
    logic                     tile_leaf_event;
    logic                     finish_now;
    logic                     direct;

    // Next state of the event's entry
    logic [1:0]               next_tile_form;
    logic [7:0]               next_quadrant_form;
    logic [31:0]              next_pair_form;
    logic [10:0]              next_length;
    logic [1:0]               next_bank;
    logic [2:0]               next_tag;
    logic                     next_force;

    assign event_entry = event_tag_q[1:0];
    assign event_pending = entry_pending[event_entry];
    assign node_event = quadrant_event_q | pair_event_q;
    assign entry_update = tile_event_q | (entry_splitting[event_entry] & node_event);

    // Row 0 is Q0 and Q1, row 1 is Q2 and Q3.
    assign row_bits = event_row_q ? 4'b1100 : 4'b0011;
    assign split_bits = {2{event_second_form_q == FORM_SPLIT, event_form_q == FORM_SPLIT}} & row_bits;
    assign quadrant_seen_d = entry_seen[event_entry] | (quadrant_event_q ? row_bits : 4'd0);
    assign pair_pending_d = (event_pending | (quadrant_event_q ? split_bits : 4'd0)) & ~(pair_event_q ? row_bits : 4'd0);
    assign tile_finished = (&quadrant_seen_d) & ~(|pair_pending_d);

    // The 2x2 nodes of a quadrant that did not split are dropped here. Their sizes are summed in
    // the check cycle, from the pending bits that the quadrant's event set at least two cycles before.
    logic [3:0]  check_pending;
    logic [3:0]  check_row_bits;
    logic [10:0] west_pair_size;
    logic [10:0] east_pair_size;

    assign check_pending = entry_pending[check_tag_q[1:0]];
    assign check_row_bits = check_slot_q[0] ? 4'b1100 : 4'b0011;

    always_comb begin
      west_pair_size = 11'd0;
      east_pair_size = 11'd0;
      for (int g = 0; g < 4; g++) begin
        west_pair_size = west_pair_size + pair_size(pair_form[g]);
        east_pair_size = east_pair_size + pair_size(pair_form[g + 4]);
      end
    end

    always_ff @(posedge sequencer_clock) begin
      event_west_size_q <= ((check_pending & check_row_bits & 4'b0101) != 4'd0) ? west_pair_size : 11'd0;
      event_east_size_q <= ((check_pending & check_row_bits & 4'b1010) != 4'd0) ? east_pair_size : 11'd0;
    end

    always_comb begin
      quadrant_size = event_quadrant_size_q;
      pair_size_sum = event_west_size_q + event_east_size_q;
      length_increment = 11'd0;
      if (quadrant_event_q) begin
        length_increment = quadrant_size;
      end
      if (pair_event_q) begin
        length_increment = pair_size_sum;
      end
    end

    always_comb begin
      next_tile_form = entry_tile_form[event_entry];
      next_quadrant_form = entry_quadrant_form[event_entry];
      next_pair_form = entry_pair_form[event_entry];
      next_length = entry_length[event_entry] + length_increment;
      next_bank = entry_bank[event_entry];
      next_tag = entry_tag[event_entry];
      next_force = entry_force[event_entry];
      if (tile_event_q) begin
        next_tile_form = event_form_q;
        next_quadrant_form = 8'd0;
        next_pair_form = 32'd0;
        next_length = (event_form_q == FORM_CONST) ? 11'd26 : (event_form_q == FORM_PLANE) ? 11'd202 : 11'd1;
        next_bank = event_bank_q;
        next_tag = event_tag_q;
        next_force = event_force_q;
      end else begin
        // Fields are written with constant indices, as in the 16-lane tile state.
        for (int q = 0; q < 4; q++) begin
          if (quadrant_event_q & row_bits[q]) begin
            next_quadrant_form[2 * q +: 2] = (q % 2 == 1) ? event_second_form_q : event_form_q;
          end
          if (pair_event_q & row_bits[q] & event_pending[q]) begin
            next_pair_form[8 * q +: 8] = (q % 2 == 1) ? event_pair_form_q[7:4] : event_pair_form_q[3:0];
          end
        end
      end
    end

    // A tile that finishes while it is next in order goes to the result register at once.
    assign tile_leaf_event = tile_event_q & (event_form_q != FORM_SPLIT);
    assign finish_now = tile_leaf_event | (entry_splitting[event_entry] & node_event & tile_finished);
    assign direct = finish_now & (event_entry == result_entry_q);

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
      // An entry takes its tile's events one cycle after their checks.
      always_ff @(posedge clk) begin
        entry_enable_q[e] <= reset_logic | (check_valid_q & (check_tag_q[1:0] == 2'(e)));
      end

      zcmp_clock_gate u_entry_gate (
        .clk         (sequencer_clock),
        .enable      (entry_enable_q[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[e])
      );

      logic        own_splitting_q;
      logic        own_complete_q;
      logic [1:0]  own_tile_form_q;
      logic [7:0]  own_quadrant_form_q;
      logic [31:0] own_pair_form_q;
      logic [3:0]  own_seen_q;
      logic [3:0]  own_pending_q;
      logic [10:0] own_length_q;
      logic [1:0]  own_bank_q;
      logic [2:0]  own_tag_q;
      logic        own_force_q;

      always_ff @(posedge entry_clock[e]) begin
        if (entry_update & (event_entry == 2'(e))) begin
          own_tile_form_q <= next_tile_form;
          own_quadrant_form_q <= next_quadrant_form;
          own_pair_form_q <= next_pair_form;
          own_seen_q <= tile_event_q ? 4'd0 : quadrant_seen_d;
          own_pending_q <= tile_event_q ? 4'd0 : pair_pending_d;
          own_length_q <= next_length;
          own_bank_q <= next_bank;
          own_tag_q <= next_tag;
          own_force_q <= next_force;
        end
      end

      // Quadrant decisions that follow a leaf tile come from speculative issue and are dropped here.
      always_ff @(posedge sequencer_clock) begin
        if (reset_logic) begin
          own_splitting_q <= 1'b0;
          own_complete_q <= 1'b0;
        end else if (finish_now & (event_entry == 2'(e))) begin
          own_splitting_q <= 1'b0;
          own_complete_q <= ~(direct & load);
        end else if (tile_event_q & (event_entry == 2'(e))) begin
          own_splitting_q <= 1'b1;
        end else if (load & (result_entry_q == 2'(e))) begin
          own_complete_q <= 1'b0;
        end
      end

      assign entry_splitting[e] = own_splitting_q;
      assign entry_complete[e] = own_complete_q;
      assign entry_tile_form[e] = own_tile_form_q;
      assign entry_quadrant_form[e] = own_quadrant_form_q;
      assign entry_pair_form[e] = own_pair_form_q;
      assign entry_seen[e] = own_seen_q;
      assign entry_pending[e] = own_pending_q;
      assign entry_length[e] = own_length_q;
      assign entry_bank[e] = own_bank_q;
      assign entry_tag[e] = own_tag_q;
      assign entry_force[e] = own_force_q;
    end

    assign any_complete = |entry_complete;

    // TILE RESULT
    logic [1:0]  result_tile_form_d;
    logic [7:0]  result_quadrant_form_d;
    logic [31:0] result_pair_form_d;
    logic [10:0] result_length_d;
    logic [1:0]  result_bank_d;
    logic [2:0]  result_tag_d;
    logic        result_force_d;

    assign load = (entry_complete[result_entry_q] | direct) & (~result_valid | result_ready);

    always_comb begin
      if (entry_complete[result_entry_q]) begin
        result_tile_form_d = entry_tile_form[result_entry_q];
        result_quadrant_form_d = entry_quadrant_form[result_entry_q];
        result_pair_form_d = entry_pair_form[result_entry_q];
        result_length_d = entry_length[result_entry_q];
        result_bank_d = entry_bank[result_entry_q];
        result_tag_d = entry_tag[result_entry_q];
        result_force_d = entry_force[result_entry_q];
      end else begin
        result_tile_form_d = next_tile_form;
        result_quadrant_form_d = next_quadrant_form;
        result_pair_form_d = next_pair_form;
        result_length_d = next_length;
        result_bank_d = next_bank;
        result_tag_d = next_tag;
        result_force_d = next_force;
      end
    end

    assign mode = result_force_d ? 2'd2 : (result_length_d > 11'd1024) ? 2'd1 : 2'd0;

    always_ff @(posedge sequencer_clock) begin
      if (reset_logic) begin
        result_valid <= 1'b0;
        result_entry_q <= 2'd0;
      end else begin
        result_entry_q <= result_entry_q + 2'(load);
        if (load) begin
          result_valid <= 1'b1;
        end else if (result_ready) begin
          result_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge sequencer_clock) begin
      if (load) begin
        result_bank <= result_bank_d;
        result_tag <= result_tag_d;
        result_mode <= mode;
        result_length <= (mode == 2'd0) ? result_length_d : 11'd1536;
        result_tile_form <= result_tile_form_d;
        result_quadrant_form <= result_quadrant_form_d;
        result_pair_form <= result_pair_form_d;
      end
    end

    // OPEN TILES
    // A new tile never meets a busy entry, because the tile four tags back released its bank.
    assign open_d = open_q + 3'(tile_start) - 3'(load);
    assign room_next = 1'b1;
    assign tiles_open = (open_q != 3'd0);

    always_ff @(posedge clk) begin
      if (reset_logic) begin
        open_q <= 3'd0;
      end else begin
        open_q <= open_d;
      end
    end
  end else begin : gen_tiles
    assign quadrant_bit = 4'b0001 << event_quadrant_q;
    assign quadrant_seen_d = quadrant_seen_q | (quadrant_event_q ? quadrant_bit : 4'd0);
    assign pair_pending_d = (pair_pending_q | ((quadrant_event_q & (event_form_q == FORM_SPLIT)) ? quadrant_bit : 4'd0)) & ~(pair_event_q ? quadrant_bit : 4'd0);
    assign tile_finished = (&quadrant_seen_d) & ~(|pair_pending_d);

    always_comb begin
      case (event_form_q)
        FORM_CONST: quadrant_size = 11'd26;
        FORM_PLANE: quadrant_size = 11'd106;
        default: quadrant_size = 11'd1;
      endcase
      pair_size_sum = 11'd0;
      for (int g = 0; g < EVENT_PAIRS; g++) begin
        case (event_pair_form_q[g])
          FORM_CONST: pair_size_sum = pair_size_sum + 11'd26;
          FORM_PLANE: pair_size_sum = pair_size_sum + 11'd82;
          default: pair_size_sum = pair_size_sum + 11'd97;
        endcase
      end
      length_increment = 11'd0;
      if (quadrant_event_q) begin
        length_increment = quadrant_size;
      end
      if (pair_event_q) begin
        length_increment = pair_size_sum;
      end
    end

    // Quadrant decisions that follow a leaf tile come from speculative issue and are dropped here.
    always_ff @(posedge sequencer_clock) begin
      if (reset_logic) begin
        splitting_q <= 1'b0;
        complete_q <= 1'b0;
      end else if (tile_event_q) begin
        splitting_q <= (event_form_q == FORM_SPLIT);
        complete_q <= (event_form_q != FORM_SPLIT);
      end else if (splitting_q & tile_finished) begin
        splitting_q <= 1'b0;
        complete_q <= 1'b1;
      end else if (load) begin
        complete_q <= 1'b0;
      end
    end

    always_ff @(posedge sequencer_clock) begin
      if (tile_event_q) begin
        tile_form_q <= event_form_q;
        quadrant_form_q <= 8'd0;
        pair_form_q <= 32'd0;
        quadrant_seen_q <= 4'd0;
        pair_pending_q <= 4'd0;
        tile_bank_q <= event_bank_q;
        tile_tag_q <= event_tag_q;
        tile_force_q <= event_force_q;
        case (event_form_q)
          FORM_CONST: length_q <= 11'd26;
          FORM_PLANE: length_q <= 11'd202;
          default: length_q <= 11'd1;
        endcase
      end else if (splitting_q) begin
        quadrant_seen_q <= quadrant_seen_d;
        pair_pending_q <= pair_pending_d;
        length_q <= length_q + length_increment;

        // Each quadrant's field is written with a constant index, because the mutation reader of
        // the sign-off keeps only the first field of a variable part-select beside a full write.
        for (int q = 0; q < 4; q++) begin
          if (quadrant_event_q & (event_quadrant_q == 2'(q))) begin
            quadrant_form_q[2 * q +: 2] <= event_form_q;
          end
          if (pair_event_q & (event_quadrant_q == 2'(q))) begin
            pair_form_q[8 * q +: 8] <= event_pair_form_q;
          end
        end
      end
    end

    // TILE RESULT
    assign load = complete_q & (~result_valid | result_ready);
    assign mode = tile_force_q ? 2'd2 : (length_q > 11'd1024) ? 2'd1 : 2'd0;

    always_ff @(posedge sequencer_clock) begin
      if (reset_logic) begin
        result_valid <= 1'b0;
      end else if (load) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end

    always_ff @(posedge sequencer_clock) begin
      if (load) begin
        result_bank <= tile_bank_q;
        result_tag <= tile_tag_q;
        result_mode <= mode;
        result_length <= (mode == 2'd0) ? length_q : 11'd1536;
        result_tile_form <= tile_form_q;
        result_quadrant_form <= quadrant_form_q;
        result_pair_form <= pair_form_q;
      end
    end

    // OPEN TILES
    // A tile may start only if its predecessor's result will find the result register free, or
    // no tile is open, because the decision state holds one tile at a time.
    assign open_d = open_q + {1'b0, tile_start} - {1'b0, load};
    assign result_valid_d = load | (result_valid & ~result_ready);
    assign room_next = ~result_valid_d | (open_d == 2'd0);
    assign tiles_open = (open_q != 2'd0);

    always_ff @(posedge clk) begin
      if (reset_logic) begin
        open_q <= 2'd0;
      end else begin
        open_q <= open_d;
      end
    end
  end

endmodule
