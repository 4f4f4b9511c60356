// Single-port 256x32 SRAM wrapper with one-cycle read latency.
module zcmp_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,  // scan_en
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data     // valid the cycle after a read, held until the next access
);

  // MACRO CLOCK
  // The macro is clocked only in the cycles that access it, because its view charges the clock
  // pin on every edge.
  logic macro_clk;

  zcmp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
