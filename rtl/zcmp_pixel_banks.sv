// Pixel banks of eight rows, each row written whole from a staging row.
module zcmp_pixel_banks #(
  parameter int LANES = 16,
  localparam int BANKS = (LANES == 32) ? 4 : 3
) (
  input  logic                clk,            // loader unit clock
  input  logic                scan_en,
  input  logic                reset_logic,
  input  logic                write_next,     // a row is written at the edge after next
  input  logic [1:0]          write_bank_next,
  input  logic [2:0]          write_row_next,
  input  logic [191:0]        write_data,
  output logic [BANKS*64*24-1:0] bank_pixels
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar row = 0; row < 8; row++) begin : g_row

      // ROW GATE
      logic row_enable;
      logic row_clk;

      always_ff @(posedge clk) begin
        row_enable <= reset_logic | (write_next & (write_bank_next == 2'(bank)) & (write_row_next == 3'(row)));
      end

      zcmp_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      // ROW REGISTER
      logic [191:0] row_pixels;

      always_ff @(posedge row_clk) begin
        row_pixels <= write_data;
      end

      assign bank_pixels[(64*bank + 8*row)*24 +: 192] = row_pixels;

    end
  end

endmodule
