module issue_gate_top (
  input              clk,
  input              scan_en,
  input              reset_logic,
  input              force_raw,
  input              tile_valid,
  input  [1:0]       tile_bank,
  input  [2:0]       tile_tag,
  input  [6143:0]    bank_pixels,
  input  [63:0]      node_read_data,
  input              node_write,
  input  [6:0]       node_write_address,
  input  [63:0]      node_write_data,
  input              tile_leaf_now,
  input              quadrant_split_now,
  input              room_next
);

  reg first_step = 1'b1;

  issue_gate_miter u_miter (
    .clk                (clk),
    .first_step         (first_step),
    .scan_en            (scan_en),
    .reset_logic        (reset_logic),
    .force_raw          (force_raw),
    .tile_valid         (tile_valid),
    .tile_bank          (tile_bank),
    .tile_tag           (tile_tag),
    .bank_pixels        (bank_pixels),
    .node_read_data     (node_read_data),
    .node_write         (node_write),
    .node_write_address (node_write_address),
    .node_write_data    (node_write_data),
    .tile_leaf_now      (tile_leaf_now),
    .quadrant_split_now (quadrant_split_now),
    .room_next          (room_next)
  );

  // CLOCK AND INPUT TIMING
  // A solver step is half a clk period, so the clock-gate latches work as they do in simulation.
  // Every input comes from a clk flop of the block and changes only with a rising edge.
  reg           phase = 1'b0;
  reg  [6291:0] inputs_q;
  wire [6291:0] inputs = {scan_en, reset_logic, force_raw, tile_valid, tile_bank, tile_tag, bank_pixels,
                          node_read_data, node_write, node_write_address, node_write_data,
                          tile_leaf_now, quadrant_split_now, room_next};

  always @($global_clock) begin
    phase <= ~phase;
    first_step <= 1'b0;
    inputs_q <= inputs;
  end

  always @* begin
    assume (clk == phase);
    if (!phase) assume (inputs == inputs_q);
  end

endmodule
