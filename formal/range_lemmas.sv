module range_lemmas (
  input logic          clk,
  input logic [1535:0] picture,
  input logic [23:0]   corner,
  input logic [2:0]    record_row,
  input logic [23:0]   pair_anchor,
  input logic [23:0]   pair_east,
  input logic [23:0]   pair_south
);

  // QUADRANT RECORD
  logic        node_write;
  logic [6:0]  node_write_address;
  logic [63:0] node_write_data;
  logic        busy;
  logic        wake;

  zcmp_coefficient #(.LANES(32)) u_coefficient (
    .clk                (clk),
    .scan_en            (1'b0),
    .reset_logic        (1'b0),
    .read_active        (1'b1),
    .read_count         (record_row),
    .row_valid          (1'b1),
    .row_index          (record_row),
    .row_bank           (2'd0),
    .row_tag            (3'd0),
    .row_corner         (corner),
    .bank_pixels        ({4{picture}}),
    .node_write         (node_write),
    .node_write_address (node_write_address),
    .node_write_data    (node_write_data),
    .busy               (busy),
    .wake               (wake)
  );

  logic [23:0] gradient_x;
  logic [23:0] gradient_y;
  logic        available;

  assign gradient_x = node_write_data[23:0];
  assign gradient_y = node_write_data[47:24];
  assign available = node_write_data[48];

  // CORNER LANES
  // The east corner is lane 1 of the north-east 2x2 cell and the south corner lane 2 of the
  // south-west cell, with the cell origins that the issue stage gives a quadrant.
  logic [1:0] east_residual;
  logic       east_plane_ok;
  logic       east_const_ok;
  logic [1:0] south_residual;
  logic       south_plane_ok;
  logic       south_const_ok;

  zcmp_lane u_east_lane (
    .prediction_clock (clk),
    .check_clock      (clk),
    .pixel            (u_coefficient.east),
    .anchor           (u_coefficient.anchor),
    .gradient_x       (gradient_x),
    .gradient_y       (gradient_y),
    .origin_sum       ({{3{gradient_x[23]}}, gradient_x, 1'b0}),
    .column           (1'b1),
    .row              (1'b0),
    .residual         (east_residual),
    .plane_ok         (east_plane_ok),
    .const_ok         (east_const_ok)
  );

  zcmp_lane u_south_lane (
    .prediction_clock (clk),
    .check_clock      (clk),
    .pixel            (u_coefficient.south),
    .anchor           (u_coefficient.anchor),
    .gradient_x       (gradient_x),
    .gradient_y       (gradient_y),
    .origin_sum       ({{3{gradient_y[23]}}, gradient_y, 1'b0}),
    .column           (1'b0),
    .row              (1'b1),
    .residual         (south_residual),
    .plane_ok         (south_plane_ok),
    .const_ok         (south_const_ok)
  );

  // 2X2 NODE LANES
  // The gradients are the low 16 bits of the pixel differences times 256 and the cell origin is
  // zero, as the issue stage gives a 2x2 node.
  logic [15:0] pair_difference_x;
  logic [15:0] pair_difference_y;
  logic [1:0]  pair_east_residual;
  logic        pair_east_plane_ok;
  logic        pair_east_const_ok;
  logic [1:0]  pair_south_residual;
  logic        pair_south_plane_ok;
  logic        pair_south_const_ok;

  assign pair_difference_x = pair_east[15:0] - pair_anchor[15:0];
  assign pair_difference_y = pair_south[15:0] - pair_anchor[15:0];

  zcmp_lane u_pair_east_lane (
    .prediction_clock (clk),
    .check_clock      (clk),
    .pixel            (pair_east),
    .anchor           (pair_anchor),
    .gradient_x       ({pair_difference_x, 8'd0}),
    .gradient_y       ({pair_difference_y, 8'd0}),
    .origin_sum       (28'd0),
    .column           (1'b1),
    .row              (1'b0),
    .residual         (pair_east_residual),
    .plane_ok         (pair_east_plane_ok),
    .const_ok         (pair_east_const_ok)
  );

  zcmp_lane u_pair_south_lane (
    .prediction_clock (clk),
    .check_clock      (clk),
    .pixel            (pair_south),
    .anchor           (pair_anchor),
    .gradient_x       ({pair_difference_x, 8'd0}),
    .gradient_y       ({pair_difference_y, 8'd0}),
    .origin_sum       (28'd0),
    .column           (1'b0),
    .row              (1'b1),
    .residual         (pair_south_residual),
    .plane_ok         (pair_south_plane_ok),
    .const_ok         (pair_south_const_ok)
  );

  logic signed [25:0] pair_x;
  logic signed [25:0] pair_y;

  assign pair_x = $signed({2'b00, pair_east}) - $signed({2'b00, pair_anchor});
  assign pair_y = $signed({2'b00, pair_south}) - $signed({2'b00, pair_anchor});

  // SETTLING
  // Every input is constant, so after eight edges each register holds its value from them.
  logic [3:0] edges = 4'd0;

  always_ff @(posedge clk) begin
    if (edges != 4'd8) edges <= edges + 4'd1;
  end

  always_comb begin
    assume (record_row >= 3'd2 && record_row <= 3'd5);
  end

  // CLAIMS
  always_comb begin
    if (edges == 4'd8) begin
      assert (node_write && node_write_address == {3'd0, 1'b0, record_row - 3'd1});
`ifdef QUADRANT_CLAIM
      if (!available) assert (!(east_plane_ok && south_plane_ok));
`endif
`ifdef PAIR_CLAIM
      if (pair_x < -26'sd32768 || pair_x > 26'sd32767) assert (!pair_east_plane_ok);
      if (pair_y < -26'sd32768 || pair_y > 26'sd32767) assert (!pair_south_plane_ok);
`endif
    end
  end

  // REACHABLE CASES
  always_comb begin
    if (edges == 4'd8) begin
      cover (!available && !(east_plane_ok && south_plane_ok));
      cover (available && east_plane_ok && south_plane_ok && gradient_x != 24'd0);
      cover (pair_y >= -26'sd557056 && pair_y <= -26'sd524289 && !pair_south_plane_ok);
    end
  end

endmodule
