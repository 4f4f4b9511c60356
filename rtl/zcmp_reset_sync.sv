// Reset synchronizer that delays both assertion and release of one domain's reset.
module zcmp_reset_sync (
  input  logic clk,
  input  logic reset_n,      // raw port, asynchronous
  input  logic test_mode,
  output logic reset_ports,  // closes the domain's ports
  output logic reset_logic   // resets the rest, one edge later
);

  logic stage_first;
  logic stage_second;
  logic logic_delay;

  // SYNCHRONIZER
  // Plain flops without asynchronous clear, so a reset edge close to the clock can only be
  // seen one cycle early or late and never reaches the logic part way through a cycle.
  always_ff @(posedge clk) begin
    stage_first <= ~reset_n;
    stage_second <= stage_first;
  end

  always_ff @(posedge clk) begin
    logic_delay <= stage_second;
  end

  // TEST BYPASS
  assign reset_ports = test_mode ? ~reset_n : stage_second;
  assign reset_logic = test_mode ? ~reset_n : logic_delay;

endmodule
