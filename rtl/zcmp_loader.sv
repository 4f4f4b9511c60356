// Loader that moves committed tiles from staging into the pixel banks and offers them in order.
module zcmp_loader #(
  parameter int LANES = 16,
  localparam int BANKS = (LANES == 32) ? 4 : 3,
  localparam int TAG_BITS = (LANES == 32) ? 3 : 2,
  localparam int PENDING_BITS = (BANKS == 4) ? 3 : 2
) (
  input  logic       clk,                    // loader unit clock
  input  logic       free_clk,               // core clock, not gated
  input  logic       reset_logic,
  input  logic       clock_open,             // the loader unit gate passes the coming edge

  // SLOT RING
  input  logic [4:0] commit_pointer,
  input  logic       commit,                 // the ingest commits a tile at the coming edge
  output logic [4:0] free_pointer,

  // STAGING READ
  output logic       staging_read,
  output logic [6:0] staging_read_address,

  // READ STAGE
  output logic       read_active,            // a staging row is read at the coming edge
  output logic [2:0] read_count,             // position in the row order
  output logic [1:0] read_bank,
  output logic [2:0] read_row,

  // ROW STAGE
  output logic       row_valid,              // the staging read data holds a row this cycle
  output logic [2:0] row_index,
  output logic [1:0] row_bank,
  output logic [TAG_BITS-1:0] row_tag,

  // TILE OFFER
  output logic       tile_valid,
  output logic [1:0] tile_bank,
  output logic [TAG_BITS-1:0] tile_tag,
  input  logic       tile_accept,
  input  logic       bank_release,
  input  logic [1:0] release_bank,

  // STATUS
  output logic       busy,
  output logic       wake                    // the unit needs the edge after next
);

  // ROW ORDER
  // Rows 0, 7, 3 and 4 come first, because they hold every corner that the gradients need.
  function automatic logic [2:0] row_of(input logic [2:0] count);
    case (count)
      3'd0:    row_of = 3'd0;
      3'd1:    row_of = 3'd7;
      3'd2:    row_of = 3'd3;
      3'd3:    row_of = 3'd4;
      3'd4:    row_of = 3'd1;
      3'd5:    row_of = 3'd2;
      3'd6:    row_of = 3'd5;
      default: row_of = 3'd6;
    endcase
  endfunction

  // LOAD START
  logic [4:0] next_slot;       // next committed tile to load, modulo 32
  logic [1:0] next_bank;       // tile number modulo BANKS
  logic [TAG_BITS-1:0] next_tag;  // tile number modulo 2**TAG_BITS
  logic [BANKS-1:0] bank_free;
  logic [BANKS-1:0] bank_available;
  logic [BANKS-1:0] release_mask;
  logic [BANKS-1:0] start_mask;
  logic       next_bank_free;
  logic       waiting;
  logic       last_read;
  logic       start;

  if (BANKS == 4) begin : g_four_banks
    always_comb begin
      release_mask = 4'b0000;
      if (bank_release) begin
        release_mask[release_bank] = 1'b1;
      end
    end

    assign next_bank_free = bank_available[next_bank];
  end else begin : g_three_banks
    always_comb begin
      release_mask = 3'b000;
      if (bank_release) begin
        case (release_bank)
          2'd1:    release_mask = 3'b010;
          2'd2:    release_mask = 3'b100;
          default: release_mask = 3'b001;
        endcase
      end
    end

    always_comb begin
      case (next_bank)
        2'd1:    next_bank_free = bank_available[1];
        2'd2:    next_bank_free = bank_available[2];
        default: next_bank_free = bank_available[0];
      endcase
    end
  end

  assign bank_available = bank_free | release_mask;

  assign waiting = commit_pointer != next_slot;
  assign last_read = read_active & (read_count == 3'd7);
  assign start = clock_open & ~reset_logic & waiting & next_bank_free & (~read_active | last_read);

  if (BANKS == 4) begin : g_four_starts
    assign start_mask = {3'b000, start} << next_bank;
  end else begin : g_three_starts
    always_comb begin
      case (next_bank)
        2'd1:    start_mask = {1'b0, start, 1'b0};
        2'd2:    start_mask = {start, 2'b00};
        default: start_mask = {2'b00, start};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      next_slot <= 5'd0;
      next_bank <= 2'd0;
      next_tag <= '0;
    end else if (start) begin
      next_slot <= next_slot + 5'd1;
      next_bank <= (next_bank == 2'(BANKS - 1)) ? 2'd0 : next_bank + 2'd1;
      next_tag <= next_tag + TAG_BITS'(1);
    end
  end

  // BANK STATE
  // These flags run on the ungated clock so that no release pulse is missed while the loader sleeps.
  always_ff @(posedge free_clk) begin
    if (reset_logic) begin
      bank_free <= '1;
    end else begin
      bank_free <= bank_available & ~start_mask;
    end
  end

  // READ STAGE
  logic [3:0] read_slot;
  logic [TAG_BITS-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      read_active <= 1'b0;
      read_count <= 3'd0;
      free_pointer <= 5'd0;
    end else begin
      read_active <= start | (read_active & ~last_read);
      read_count <= start ? 3'd0 : read_count + 3'(read_active);
      free_pointer <= free_pointer + 5'(last_read);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_slot <= next_slot[3:0];
      read_bank <= next_bank;
      read_tag <= next_tag;
    end
  end

  assign read_row = row_of(read_count);
  assign staging_read = read_active;
  assign staging_read_address = {read_slot, read_row};

  // ROW STAGE
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    row_index <= read_count;
    row_bank <= read_bank;
    row_tag <= read_tag;
  end

  // TILE OFFER
  // A tile is offered from the edge that writes its row at index 5. Rows 0 to 3 and node
  // record 0 are then in place, and the rest follows within three cycles.
  logic       loaded;
  logic       accept;
  logic [PENDING_BITS-1:0] pending;   // loaded tiles not yet accepted
  logic [PENDING_BITS-1:0] pending_next;

  assign loaded = row_valid & (row_index == 3'd5);
  assign accept = tile_accept & tile_valid;
  assign pending_next = pending + PENDING_BITS'(loaded) - PENDING_BITS'(accept);

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      pending <= '0;
      tile_valid <= 1'b0;
      tile_bank <= 2'd0;
      tile_tag <= '0;
    end else begin
      pending <= pending_next;
      tile_valid <= pending_next != '0;
      if (accept) begin
        tile_bank <= (tile_bank == 2'(BANKS - 1)) ? 2'd0 : tile_bank + 2'd1;
        tile_tag <= tile_tag + TAG_BITS'(1);
      end
    end
  end

  // STATUS
  assign busy = read_active | row_valid | (pending != '0);
  // This may keep the clock one edge longer than needed, which costs nothing.
  assign wake = read_active | waiting | commit | loaded | (pending != '0);

endmodule
