module back_gate_top (
  input clk
);
  reg phase = 1'b0;
  reg first_step = 1'b1;

  back_gate_miter u_miter (.clk(clk), .first_step(first_step));

  always @($global_clock) begin
    phase <= ~phase;
    first_step <= 1'b0;
  end

  always @* begin
    assume (clk == phase);
  end
endmodule
