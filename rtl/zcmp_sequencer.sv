// Sequencer that turns lane flags into node decisions, stream length and the tile result.
module zcmp_sequencer #(
  parameter int LANES = 16
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     reset_logic,

  // ISSUE
  input  logic                     issue_fire,
  input  logic                     tile_start,
  input  logic                     operand_valid,
  input  logic [3:0]               operand_slot,
  input  logic [1:0]               operand_tag,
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
  output logic [1:0]               result_tag,
  output logic [1:0]               result_mode,
  output logic [10:0]              result_length,
  output logic [1:0]               result_tile_form,
  output logic [7:0]               result_quadrant_form,
  output logic [31:0]              result_pair_form
);

  localparam int GROUPS = LANES / 4;

  localparam logic [1:0] FORM_CONST = 2'd0;
  localparam logic [1:0] FORM_PLANE = 2'd1;
  localparam logic [1:0] FORM_SPLIT = 2'd2;

  // UNIT CLOCK
  logic prediction_valid_q;
  logic check_valid_q;
  logic tile_event_q;
  logic quadrant_event_q;
  logic pair_event_q;
  logic splitting_q;
  logic complete_q;
  logic enable_q;
  logic sequencer_clock;

  // Every register here changes only after one of these was set in the cycle before.
  always_ff @(posedge clk) begin
    enable_q <= reset_logic | issue_fire | operand_valid | prediction_valid_q | check_valid_q | tile_event_q | quadrant_event_q | pair_event_q | splitting_q | complete_q | result_valid;
  end

  zcmp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clock)
  );

  // DESCRIPTOR PIPELINE
  logic [3:0]        prediction_slot_q;
  logic [1:0]        prediction_tag_q;
  logic [1:0]        prediction_bank_q;
  logic              prediction_force_q;
  logic [GROUPS-1:0] prediction_available_q;
  logic [3:0]        check_slot_q;
  logic [1:0]        check_tag_q;
  logic [1:0]        check_bank_q;
  logic              check_force_q;
  logic [GROUPS-1:0] check_available_q;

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

  // LEAF RECORD WRITE
  logic [2*LANES-1:0] residuals;

  for (genvar l = 0; l < LANES; l++) begin : gen_residuals
    assign residuals[2 * l +: 2] = lane_residual[l];
  end

  assign leaf_write = check_valid_q;
  assign leaf_write_address = {check_tag_q, 1'b0, check_slot_q};
  assign leaf_write_data = {{(64 - 2 * LANES){1'b0}}, residuals};

  // NODE DECISIONS
  logic [1:0]             event_quadrant_q;
  logic [1:0]             event_form_q;
  logic [GROUPS-1:0][1:0] event_pair_form_q;
  logic [1:0]             event_bank_q;
  logic [1:0]             event_tag_q;
  logic                   event_force_q;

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

  // TILE STATE
  logic [1:0]        tile_form_q;
  logic [7:0]        quadrant_form_q;
  logic [31:0]       pair_form_q;
  logic [3:0]        quadrant_seen_q;
  logic [3:0]        pair_pending_q;
  logic [10:0]       length_q;
  logic [1:0]        tile_bank_q;
  logic [1:0]        tile_tag_q;
  logic              tile_force_q;
  logic [3:0]        quadrant_bit;
  logic [3:0]        quadrant_seen_d;
  logic [3:0]        pair_pending_d;
  logic              tile_finished;
  logic [10:0]       quadrant_size;
  logic [10:0]       pair_size_sum;
  logic [10:0]       length_increment;
  logic              load;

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
    for (int g = 0; g < GROUPS; g++) begin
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
  logic [1:0] mode;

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
  logic [1:0] open_q;
  logic [1:0] open_d;
  logic       result_valid_d;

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

endmodule
