// Tile staging store of sixteen slots, each row split across three register files.
module zcmp_staging (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [6:0]   write_address,   // {slot, row}
  input  logic [191:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,    // {slot, row}
  output logic [191:0] read_data        // the cycle after read_enable, held until the next read
);

  // THIRDS OF A ROW
  for (genvar third = 0; third < 3; third++) begin : g_third
    zcmp_regfile_128x64 u_regfile (
      .clk           (clk),
      .test_enable   (scan_en),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*third +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*third +: 64])
    );
  end

endmodule
