module clear_pending_miter (
  input logic       clk,
  input logic       scan_en,
  input logic       reset_logic,
  input logic [4:0] event_pulse,
  input logic [4:0] clear
);

  logic [4:0][31:0] count_original;
  logic [4:0][31:0] count_mutant;

  zcmp_counters u_original (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_logic (reset_logic),
    .event_pulse (event_pulse),
    .clear       (clear),
    .count       (count_original)
  );

  zcmp_counters_mutant u_mutant (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_logic (reset_logic),
    .event_pulse (event_pulse),
    .clear       (clear),
    .count       (count_mutant)
  );

  // CLOCK AND INPUT TIMING
  // A solver step is half a clk period, so the clock-gate latches are modelled as they are.
  // The inputs come from clk flops in the block and change only with a rising edge.
  logic        phase = 1'b0;
  logic [11:0] inputs_q;

  always @($global_clock) begin
    phase <= ~phase;
    inputs_q <= {scan_en, reset_logic, event_pulse, clear};
  end

  always @* begin
    assume (clk == phase);
    if (!phase) assume ({scan_en, reset_logic, event_pulse, clear} == inputs_q);
  end

  // RESET HISTORY
  // Samples taken at the rising edges. The first two are known only after two edges.
  logic [1:0] edges = 2'd0;
  logic       reset_q1;
  logic       reset_q2;
  logic       reset_done = 1'b0;

  always @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
    reset_q1 <= reset_logic;
    reset_q2 <= reset_q1;
    if (edges != 2'd0 && reset_q1 && reset_logic) reset_done <= 1'b1;
  end

  // ENVIRONMENT
  // reset_logic never stays high for a single cycle, which the reset pulse proof shows for the block.
`ifndef ANY_RESET
  always @* begin
    if (edges >= 2'd2 && !reset_q2 && reset_q1) assume (reset_logic);
  end
`endif

  // EQUAL COUNTS
  // Both copies start from any state, so the counts are compared once a reset of two cycles or
  // more has been sampled.
  always @* begin
    if (reset_done) assert (count_original == count_mutant);
  end

  // REACHABLE RESETS
  // A reset that starts with counter 0 above zero, the case that the mutant could change.
  always @* begin
    cover (reset_done && !reset_q2 && reset_q1 && count_original[0] != 32'd0);
    cover (reset_done && reset_q2 && reset_q1 && !reset_logic && edges == 2'd3);
  end

endmodule
