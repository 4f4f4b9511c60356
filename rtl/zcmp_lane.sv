// Evaluator lane that predicts one pixel from its node's plane and checks the residual.
module zcmp_lane (
  input  logic        prediction_clock,
  input  logic        check_clock,

  // OPERANDS
  input  logic [23:0] pixel,
  input  logic [23:0] anchor,
  input  logic [23:0] gradient_x,
  input  logic [23:0] gradient_y,
  input  logic [27:0] origin_sum,   // GX*i + GY*j at the origin of the lane's 2x2 cell
  input  logic        column,       // i within the 2x2 cell
  input  logic        row,          // j within the 2x2 cell

  // FLAGS
  output logic [1:0]  residual,
  output logic        plane_ok,
  output logic        const_ok
);

  // PREDICTION STAGE
  logic [27:0] column_term;
  logic [27:0] row_term;
  logic [27:0] plane_sum;
  logic [24:0] difference;
  logic        round_up;
  logic [19:0] offset_q;
  logic        round_up_q;
  logic [24:0] difference_q;

  assign column_term = column ? {{4{gradient_x[23]}}, gradient_x} : 28'd0;
  assign row_term = row ? {{4{gradient_y[23]}}, gradient_y} : 28'd0;
  assign plane_sum = origin_sum + column_term + row_term;
  assign difference = {1'b0, pixel} - {1'b0, anchor};

  // A tie rounds up only for a positive sum, which gives rounding away from zero.
  assign round_up = plane_sum[7] & ((|plane_sum[6:0]) | ~plane_sum[27]);

  always_ff @(posedge prediction_clock) begin
    offset_q <= plane_sum[27:8];
    round_up_q <= round_up;
    difference_q <= difference;
  end

  // CHECK STAGE
  logic [25:0] error;

  assign error = {difference_q[24], difference_q} - {{6{offset_q[19]}}, offset_q} - {25'd0, round_up_q};

  always_ff @(posedge check_clock) begin
    residual <= error[1:0];
    plane_ok <= (error[25:1] == '0) | (error[25:1] == '1);
    const_ok <= (difference_q == '0);
  end

endmodule
