// Two-port 128x64 register file wrapper with one-cycle read latency.
module zcmp_regfile_128x64 (
  input  logic        clk,
  input  logic        test_enable,  // scan_en
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data     // valid the cycle after read_enable, held until the next read
);

  // PORT CLOCKS
  // Each port is clocked only in the cycles that use it, because the macro's view charges its
  // clock pins on every edge whether or not the port is enabled.
  logic write_clk;
  logic read_clk;

  zcmp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  zcmp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
