module reset_pulse_check (
  input logic clk,
  input logic reset_n,
  input logic test_mode
);

  logic reset_ports;
  logic reset_logic;

  zcmp_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .reset_ports (reset_ports),
    .reset_logic (reset_logic)
  );

  // HISTORY
  logic [2:0] cycle = 3'd0;        // clk edges so far, held at 5
  logic       reset_n_q1;
  logic       reset_n_q2;
  logic       logic_q1;
  logic       logic_q2;

  always @(posedge clk) begin
    if (cycle != 3'd5) cycle <= cycle + 3'd1;
    reset_n_q1 <= reset_n;
    reset_n_q2 <= reset_n_q1;
    logic_q1 <= reset_logic;
    logic_q2 <= logic_q1;
  end

  // ENVIRONMENT
  // The sampled rst_n stays low for at least two edges once it falls, far less than the
  // minimum reset length. The synchronizer flops start at any value.
  always @* begin
    assume (!test_mode);
`ifndef SHORT_RESET
    if (cycle >= 3'd2 && reset_n_q2 && !reset_n_q1) assume (!reset_n);
`endif
  end

  // NO SINGLE-CYCLE LOGIC RESET
  // From cycle 5 the three samples below all come from the synchronizer's own input.
  always @* begin
    if (cycle == 3'd5 && !logic_q2 && logic_q1) assert (reset_logic);
  end

  // REACHABLE RESETS
  always @* begin
    cover (cycle == 3'd5 && !logic_q2 && logic_q1);
    cover (cycle == 3'd5 && logic_q2 && logic_q1 && !reset_logic);
  end

endmodule
