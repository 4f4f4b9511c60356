// Node record store, written by the coefficient unit and read by the issue stage and the packer.
module zcmp_node_stack (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,   // {tag, index}
  input  logic [63:0] write_data,
  input  logic        node_issue_read,
  input  logic [6:0]  node_issue_address,
  input  logic        node_pack_read,
  input  logic [6:0]  node_pack_address,
  output logic        node_pack_grant,
  output logic [63:0] node_read_data
);

  // READ ARBITRATION
  // The issue stage always wins, so the packer learns in the same cycle whether its read was done.
  logic       read_enable;
  logic [6:0] read_address;

  assign node_pack_grant = node_pack_read & ~node_issue_read;
  assign read_enable = node_issue_read | node_pack_read;
  assign read_address = node_issue_read ? node_issue_address : node_pack_address;

  zcmp_regfile_128x64 u_regfile (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (node_read_data)
  );

endmodule
