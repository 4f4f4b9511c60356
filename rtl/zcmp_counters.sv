// Event counters of the core clock domain, each behind its own clock gate.
module zcmp_counters (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_logic,
  input  logic [4:0]       event_pulse,
  input  logic [4:0]       clear,        // s_axil_aclk register, one bit a counter
  output logic [4:0][31:0] count
);

  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic        gate_enable;
    logic        increment;
    logic        clear_pending;
    logic        gated_clk;
    logic [31:0] value;

    // EVENT STAGE
    // The clear level comes from the s_axil_aclk domain without a synchronizer, because
    // the two clocks are in phase and the path is timed as a synchronous one.
    always_ff @(posedge clk) begin
      gate_enable <= reset_logic | event_pulse[index] | clear[index];
    end

    always_ff @(posedge clk) begin
      if (reset_logic) begin
        increment <= 1'b0;
        clear_pending <= 1'b0;
      end else begin
        increment <= event_pulse[index];
        clear_pending <= clear[index];
      end
    end

    zcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // COUNT
    // An event in the same cycle as a clear is lost, so a cleared counter reads 0.
    always_ff @(posedge gated_clk) begin
      if (reset_logic | clear_pending) begin
        value <= 32'b0;
      end else begin
        value <= value + 32'(increment);
      end
    end

    assign count[index] = value;
  end

endmodule
