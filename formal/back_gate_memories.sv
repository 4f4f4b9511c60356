module zcmp_regfile_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // An undriven net is a free input at every solver step.
  wire [63:0] free_read_data;

  assign read_data = free_read_data;

endmodule

module zcmp_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  wire [31:0] free_read_data;

  assign read_data = free_read_data;

endmodule
