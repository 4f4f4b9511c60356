// Plane gradients of the tile and its quadrants from their corner pixels, written as node records.
module zcmp_coefficient #(
  parameter int LANES = 16,
  localparam int BANKS = (LANES == 32) ? 4 : 3,
  localparam int TAG_BITS = (LANES == 32) ? 3 : 2
) (
  input  logic               clk,             // coefficient unit clock
  input  logic               scan_en,
  input  logic               reset_logic,

  // LOADER
  input  logic               read_active,
  input  logic [2:0]         read_count,
  input  logic               row_valid,
  input  logic [2:0]         row_index,
  input  logic [1:0]         row_bank,
  input  logic [TAG_BITS-1:0] row_tag,
  input  logic [23:0]        row_corner,      // pixel 0 of the staging read data
  input  logic [BANKS*64*24-1:0] bank_pixels,

  // NODE RECORD WRITE
  output logic               node_write,
  output logic [6:0]         node_write_address,
  output logic [63:0]        node_write_data,

  // STATUS
  output logic               busy,
  output logic               wake             // the unit needs the edge after next
);

  // PIXEL ARITHMETIC
  // Digit sums for the residue of a pixel modulo 7 (octal digits, folded once to 0..14) and
  // modulo 3 (base-4 digits, folded once to 0..8). The lookups follow in the next stage.
  function automatic logic [7:0] digit_sums(input logic [23:0] pixel);
    logic [5:0] octal_sum;
    logic [5:0] quaternary_sum;
    logic [3:0] octal_fold;
    logic [3:0] quaternary_fold;
    octal_sum = 6'd0;
    for (int digit = 0; digit < 8; digit++) begin
      octal_sum = octal_sum + 6'(pixel[3*digit +: 3]);
    end
    quaternary_sum = 6'd0;
    for (int digit = 0; digit < 12; digit++) begin
      quaternary_sum = quaternary_sum + 6'(pixel[2*digit +: 2]);
    end
    octal_fold = 4'(octal_sum[5:3]) + 4'(octal_sum[2:0]);
    quaternary_fold = 4'(quaternary_sum[5:4]) + 4'(quaternary_sum[3:2]) + 4'(quaternary_sum[1:0]);
    digit_sums = {quaternary_fold, octal_fold};
  endfunction

  function automatic logic [2:0] residue(input logic [7:0] sums, input logic tile);
    if (tile) begin
      case (sums[3:0])
        4'd0, 4'd7, 4'd14: residue = 3'd0;
        4'd1, 4'd8:        residue = 3'd1;
        4'd2, 4'd9:        residue = 3'd2;
        4'd3, 4'd10:       residue = 3'd3;
        4'd4, 4'd11:       residue = 3'd4;
        4'd5, 4'd12:       residue = 3'd5;
        default:           residue = 3'd6;
      endcase
    end else begin
      case (sums[7:4])
        4'd0, 4'd3, 4'd6: residue = 3'd0;
        4'd1, 4'd4, 4'd7: residue = 3'd1;
        default:          residue = 3'd2;
      endcase
    end
  endfunction

  // Correction term of the exact division. With d the corner difference and n the divisor, the
  // gradient sign(v) floor((2|v| + n) / 2n) of v = 256 d equals (256 d - c) / n, where c in [-3, 3]
  // (tile) or [-1, 1] (quadrant) is 256 d modulo n. Modulo 2^24 that is (c - 256 d) times
  // (2^24 - 1) / n, and this returns the c part. A tie would go away from zero by the same formula.
  function automatic logic [23:0] correction(input logic [2:0] residue_corner, input logic [2:0] residue_anchor,
                                             input logic tile);
    logic [3:0] difference;
    difference = 4'(residue_corner) - 4'(residue_anchor);
    if (tile) begin
      if (difference[3]) begin
        difference = difference + 4'd7;
      end
      case (difference)
        4'd1:    correction = 24'h924925;
        4'd2:    correction = 24'h249249;
        4'd3:    correction = 24'hB6DB6E;
        4'd4:    correction = 24'h492492;
        4'd5:    correction = 24'hDB6DB7;
        4'd6:    correction = 24'h6DB6DB;
        default: correction = 24'h000000;
      endcase
    end else begin
      if (difference[3]) begin
        difference = difference + 4'd3;
      end
      case (difference)
        4'd1:    correction = 24'h555555;
        4'd2:    correction = 24'hAAAAAB;
        default: correction = 24'h000000;
      endcase
    end
  endfunction

  // Gradient in range: d in [-7*2^15, 7*2^15 - 1] for the tile, [-3*2^15, 3*2^15 - 1] for a quadrant.
  function automatic logic in_range(input logic [9:0] high, input logic tile);
    if (tile) begin
      in_range = ((high[9:3] == 7'h00) & (high[2:0] != 3'd7)) | ((high[9:3] == 7'h7F) & (high[2:0] != 3'd0));
    end else begin
      in_range = ((high[9:2] == 8'h00) & (high[1:0] != 2'd3)) | ((high[9:2] == 8'hFF) & (high[1:0] != 2'd0));
    end
  endfunction

  // GROUP ENABLES
  // Node k of the tile has its operands selected while row index k+1 is on the staging data.
  logic operand_enable;
  logic first_enable;
  logic second_enable;
  logic operand_clk;
  logic first_clk;
  logic second_clk;
  logic operand_next;

  assign operand_next = row_valid & (row_index >= 3'd1) & (row_index <= 3'd5);

  always_ff @(posedge clk) begin
    operand_enable <= reset_logic | (read_active & (read_count >= 3'd1) & (read_count <= 3'd5));
    first_enable <= reset_logic | operand_next;
  end

  zcmp_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  zcmp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  zcmp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // VALID BITS
  logic operand_valid;
  logic first_valid;
  logic second_valid;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      operand_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      operand_valid <= operand_next;
      first_valid <= operand_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_enable <= reset_logic | operand_valid;
  end

  // OPERAND SELECT
  // The south corner of the tile and of Q0 is taken straight from the staging data, because its
  // row reaches the bank at the same edge.
  logic [23:0] load_pixel [0:7][0:7];          // [y][x] of the bank being loaded
  logic [23:0] anchor_next;
  logic [23:0] east_next;
  logic [23:0] south_next;

  for (genvar y = 0; y < 8; y++) begin : g_y
    for (genvar x = 0; x < 8; x++) begin : g_x
      if (BANKS == 4) begin : g_four_banks
        always_comb begin
          case (row_bank)
            2'd1:    load_pixel[y][x] = bank_pixels[(64 + 8*y + x)*24 +: 24];
            2'd2:    load_pixel[y][x] = bank_pixels[(128 + 8*y + x)*24 +: 24];
            2'd3:    load_pixel[y][x] = bank_pixels[(192 + 8*y + x)*24 +: 24];
            default: load_pixel[y][x] = bank_pixels[(8*y + x)*24 +: 24];
          endcase
        end
      end else begin : g_three_banks
        always_comb begin
          case (row_bank)
            2'd1:    load_pixel[y][x] = bank_pixels[(64 + 8*y + x)*24 +: 24];
            2'd2:    load_pixel[y][x] = bank_pixels[(128 + 8*y + x)*24 +: 24];
            default: load_pixel[y][x] = bank_pixels[(8*y + x)*24 +: 24];
          endcase
        end
      end
    end
  end

  always_comb begin
    case (row_index)
      3'd1: begin
        anchor_next = load_pixel[0][0];
        east_next = load_pixel[0][7];
        south_next = row_corner;
      end
      3'd2: begin
        anchor_next = load_pixel[0][0];
        east_next = load_pixel[0][3];
        south_next = row_corner;
      end
      3'd3: begin
        anchor_next = load_pixel[0][4];
        east_next = load_pixel[0][7];
        south_next = load_pixel[3][4];
      end
      3'd4: begin
        anchor_next = load_pixel[4][0];
        east_next = load_pixel[4][3];
        south_next = load_pixel[7][0];
      end
      default: begin
        anchor_next = load_pixel[4][4];
        east_next = load_pixel[4][7];
        south_next = load_pixel[7][4];
      end
    endcase
  end

  // OPERAND REGISTERS
  logic [23:0] anchor;
  logic [23:0] east;
  logic [23:0] south;
  logic [2:0]  operand_node;                   // 0 tile, 1 to 4 quadrants
  logic [TAG_BITS-1:0] operand_tag;

  always_ff @(posedge operand_clk) begin
    anchor <= anchor_next;
    east <= east_next;
    south <= south_next;
    operand_node <= row_index - 3'd1;
    operand_tag <= row_tag;
  end

  // FIRST STAGE
  // Differences, the low half of their negation and the digit sums of the pixels.
  logic        operand_tile;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] difference_x;                   // only the bits above 2^15 are kept
  logic [24:0] difference_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] first_negative_x;
  logic [15:0] first_negative_y;
  logic [9:0]  first_high_x;
  logic [9:0]  first_high_y;
  logic [7:0]  first_sums_anchor;
  logic [7:0]  first_sums_east;
  logic [7:0]  first_sums_south;
  logic        first_tile;
  logic [2:0]  first_node;
  logic [TAG_BITS-1:0] first_tag;

  assign operand_tile = operand_node == 3'd0;
  assign difference_x = {1'b0, east} - {1'b0, anchor};
  assign difference_y = {1'b0, south} - {1'b0, anchor};

  always_ff @(posedge first_clk) begin
    first_negative_x <= anchor[15:0] - east[15:0];
    first_negative_y <= anchor[15:0] - south[15:0];
    first_high_x <= difference_x[24:15];
    first_high_y <= difference_y[24:15];
    first_sums_anchor <= digit_sums(anchor);
    first_sums_east <= digit_sums(east);
    first_sums_south <= digit_sums(south);
    first_tile <= operand_tile;
    first_node <= operand_node;
    first_tag <= operand_tag;
  end

  // SECOND STAGE
  // The negated difference is multiplied by (2^24 - 1) / n modulo 2^16, which is 73 * 513 (tile)
  // or 85 * 257 (quadrant). The first factor is applied here.
  logic [15:0] tile_product_x;
  logic [15:0] tile_product_y;
  logic [15:0] quadrant_product_x;
  logic [15:0] quadrant_product_y;
  logic [15:0] second_product_x;
  logic [15:0] second_product_y;
  logic [23:0] second_correction_x;
  logic [23:0] second_correction_y;
  logic        second_plane;
  logic        second_tile;
  logic [2:0]  second_node;
  logic [TAG_BITS-1:0] second_tag;

  assign tile_product_x = first_negative_x + (first_negative_x << 3) + (first_negative_x << 6);
  assign tile_product_y = first_negative_y + (first_negative_y << 3) + (first_negative_y << 6);
  assign quadrant_product_x = first_negative_x + (first_negative_x << 2) + (first_negative_x << 4) + (first_negative_x << 6);
  assign quadrant_product_y = first_negative_y + (first_negative_y << 2) + (first_negative_y << 4) + (first_negative_y << 6);

  always_ff @(posedge second_clk) begin
    second_product_x <= first_tile ? tile_product_x : quadrant_product_x;
    second_product_y <= first_tile ? tile_product_y : quadrant_product_y;
    second_correction_x <= correction(residue(first_sums_east, first_tile), residue(first_sums_anchor, first_tile), first_tile);
    second_correction_y <= correction(residue(first_sums_south, first_tile), residue(first_sums_anchor, first_tile), first_tile);
    second_plane <= in_range(first_high_x, first_tile) & in_range(first_high_y, first_tile);
    second_tile <= first_tile;
    second_node <= first_node;
    second_tag <= first_tag;
  end

  // RECORD
  // The second factor and the correction are added on the way into the node stack, so that Q3 is
  // written in time for the issue stage.
  logic [15:0] gradient_high_x;
  logic [15:0] gradient_high_y;
  logic [23:0] gradient_x;
  logic [23:0] gradient_y;

  always_comb begin
    if (second_tile) begin
      gradient_high_x = second_product_x + (second_product_x << 9) + second_correction_x[23:8];
      gradient_high_y = second_product_y + (second_product_y << 9) + second_correction_y[23:8];
    end else begin
      gradient_high_x = second_product_x + (second_product_x << 8) + second_correction_x[23:8];
      gradient_high_y = second_product_y + (second_product_y << 8) + second_correction_y[23:8];
    end
  end

  assign gradient_x = {gradient_high_x, second_correction_x[7:0]};
  assign gradient_y = {gradient_high_y, second_correction_y[7:0]};

  assign node_write = second_valid;
  assign node_write_address = {second_tag, {(4 - TAG_BITS){1'b0}}, second_node};
  assign node_write_data = {15'd0, second_plane, gradient_y, gradient_x};

  // STATUS
  assign busy = operand_valid | first_valid | second_valid;
  assign wake = read_active | row_valid | busy;

endmodule
