// Leaf record memory that holds each issued group's residuals for the packer.
module zcmp_leaf_records (
  input  logic        clk,
  input  logic        scan_en,

  // SEQUENCER WRITE
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  // PACKER READ
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  zcmp_regfile_128x64 u_regfile (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
