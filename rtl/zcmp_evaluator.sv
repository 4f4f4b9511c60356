// Evaluator sub-top with the issue stage, the pixel lanes, the sequencer and the leaf records.
module zcmp_evaluator #(
  parameter int LANES = 16,
  localparam int BANKS = (LANES == 32) ? 4 : 3,
  localparam int TAG_BITS = (LANES == 32) ? 3 : 2,
  localparam int SLOT_BITS = (LANES == 8) ? 5 : 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_logic,
  input  logic                force_raw,

  // TILE FROM FRONT
  input  logic                tile_valid,
  input  logic [1:0]          tile_bank,
  input  logic [TAG_BITS-1:0] tile_tag,
  output logic                tile_accept,
  input  logic [BANKS*64*24-1:0] bank_pixels,

  // NODE STACK READ PORT
  output logic                node_issue_read,
  output logic [6:0]          node_issue_address,
  input  logic [63:0]         node_read_data,

  // NODE RECORD WRITE PORT
  input  logic                node_write,
  input  logic [6:0]          node_write_address,
  input  logic [63:0]         node_write_data,

  // LEAF RECORD READ PORT
  input  logic                leaf_read,
  input  logic [6:0]          leaf_read_address,
  output logic [63:0]         leaf_read_data,

  // TILE RESULT
  output logic                result_valid,
  input  logic                result_ready,
  output logic [1:0]          result_bank,
  output logic [TAG_BITS-1:0] result_tag,
  output logic [1:0]          result_mode,
  output logic [10:0]         result_length,
  output logic [1:0]          result_tile_form,
  output logic [7:0]          result_quadrant_form,
  output logic [31:0]         result_pair_form,

  output logic                evaluator_idle
);

  localparam int GROUPS = LANES / 4;

  if (LANES != 8 && LANES != 16 && LANES != 32) begin : gen_lanes_illegal
    $error("zcmp_evaluator: LANES = %0d is not legal, only 8, 16 and 32", LANES);
  end

  // ISSUE
  logic                     tile_leaf_now;
  logic                     quadrant_split_now;
  logic                     room_next;
  logic                     issue_fire;
  logic                     tile_start;
  logic                     tile_pending;
  logic                     tiles_open;
  logic [GROUPS-1:0]        unit_enable;
  logic [GROUPS-1:0]        operand_enable;
  logic [GROUPS-1:0]        coefficient_enable;
  logic [GROUPS-1:0]        prediction_enable;
  logic [GROUPS-1:0]        check_enable;
  logic [GROUPS-1:0]        unit_clock;
  logic [GROUPS-1:0]        operand_clock;
  logic [GROUPS-1:0]        coefficient_clock;
  logic [GROUPS-1:0]        prediction_clock;
  logic [GROUPS-1:0]        check_clock;
  logic [LANES-1:0][23:0]   lane_pixel;
  logic [GROUPS-1:0][23:0]  group_anchor;
  logic [GROUPS-1:0][23:0]  group_gradient_x;
  logic [GROUPS-1:0][23:0]  group_gradient_y;
  logic [GROUPS-1:0][27:0]  group_origin_sum;
  logic [GROUPS-1:0]        group_available;
  logic                     operand_valid;
  logic [SLOT_BITS-1:0]     operand_slot;
  logic [TAG_BITS-1:0]      operand_tag;
  logic [1:0]               operand_bank;
  logic                     operand_force;

  zcmp_issue #(.LANES(LANES)) u_issue (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_logic        (reset_logic),
    .force_raw          (force_raw),
    .tile_valid         (tile_valid),
    .tile_bank          (tile_bank),
    .tile_tag           (tile_tag),
    .tile_accept        (tile_accept),
    .bank_pixels        (bank_pixels),
    .node_issue_read    (node_issue_read),
    .node_issue_address (node_issue_address),
    .node_read_data     (node_read_data),
    .node_write         (node_write),
    .node_write_address (node_write_address),
    .node_write_data    (node_write_data),
    .tile_leaf_now      (tile_leaf_now),
    .quadrant_split_now (quadrant_split_now),
    .room_next          (room_next),
    .issue_fire         (issue_fire),
    .tile_start         (tile_start),
    .tile_pending       (tile_pending),
    .unit_enable        (unit_enable),
    .operand_enable     (operand_enable),
    .coefficient_enable (coefficient_enable),
    .prediction_enable  (prediction_enable),
    .check_enable       (check_enable),
    .operand_clock      (operand_clock),
    .coefficient_clock  (coefficient_clock),
    .lane_pixel         (lane_pixel),
    .group_anchor       (group_anchor),
    .group_gradient_x   (group_gradient_x),
    .group_gradient_y   (group_gradient_y),
    .group_origin_sum   (group_origin_sum),
    .group_available    (group_available),
    .operand_valid      (operand_valid),
    .operand_slot       (operand_slot),
    .operand_tag        (operand_tag),
    .operand_bank       (operand_bank),
    .operand_force      (operand_force)
  );

  // LANE GROUP CLOCKS
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_clock
    zcmp_clock_gate u_unit_gate (
      .clk         (clk),
      .enable      (unit_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (unit_clock[g])
    );

    zcmp_clock_gate u_operand_gate (
      .clk         (unit_clock[g]),
      .enable      (operand_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (operand_clock[g])
    );

    zcmp_clock_gate u_coefficient_gate (
      .clk         (unit_clock[g]),
      .enable      (coefficient_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clock[g])
    );

    zcmp_clock_gate u_prediction_gate (
      .clk         (unit_clock[g]),
      .enable      (prediction_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (prediction_clock[g])
    );

    zcmp_clock_gate u_check_gate (
      .clk         (unit_clock[g]),
      .enable      (check_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (check_clock[g])
    );
  end

  // LANES
  logic [LANES-1:0][1:0] lane_residual;
  logic [LANES-1:0]      lane_plane_ok;
  logic [LANES-1:0]      lane_const_ok;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    zcmp_lane u_lane (
      .prediction_clock (prediction_clock[l / 4]),
      .check_clock      (check_clock[l / 4]),
      .pixel            (lane_pixel[l]),
      .anchor           (group_anchor[l / 4]),
      .gradient_x       (group_gradient_x[l / 4]),
      .gradient_y       (group_gradient_y[l / 4]),
      .origin_sum       (group_origin_sum[l / 4]),
      .column           (1'(l % 2)),
      .row              (1'((l / 2) % 2)),
      .residual         (lane_residual[l]),
      .plane_ok         (lane_plane_ok[l]),
      .const_ok         (lane_const_ok[l])
    );
  end

  // SEQUENCER
  logic        leaf_write;
  logic [6:0]  leaf_write_address;
  logic [63:0] leaf_write_data;

  zcmp_sequencer #(.LANES(LANES)) u_sequencer (
    .clk                  (clk),
    .scan_en              (scan_en),
    .reset_logic          (reset_logic),
    .issue_fire           (issue_fire),
    .tile_start           (tile_start),
    .operand_valid        (operand_valid),
    .operand_slot         (operand_slot),
    .operand_tag          (operand_tag),
    .operand_bank         (operand_bank),
    .operand_force        (operand_force),
    .operand_available    (group_available),
    .tile_leaf_now        (tile_leaf_now),
    .quadrant_split_now   (quadrant_split_now),
    .room_next            (room_next),
    .tiles_open           (tiles_open),
    .lane_residual        (lane_residual),
    .lane_plane_ok        (lane_plane_ok),
    .lane_const_ok        (lane_const_ok),
    .leaf_write           (leaf_write),
    .leaf_write_address   (leaf_write_address),
    .leaf_write_data      (leaf_write_data),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_bank          (result_bank),
    .result_tag           (result_tag),
    .result_mode          (result_mode),
    .result_length        (result_length),
    .result_tile_form     (result_tile_form),
    .result_quadrant_form (result_quadrant_form),
    .result_pair_form     (result_pair_form)
  );

  // LEAF RECORDS
  zcmp_leaf_records u_leaf_records (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (leaf_write),
    .write_address (leaf_write_address),
    .write_data    (leaf_write_data),
    .read_enable   (leaf_read),
    .read_address  (leaf_read_address),
    .read_data     (leaf_read_data)
  );

  assign evaluator_idle = ~tile_pending & ~tiles_open & ~result_valid;

endmodule
