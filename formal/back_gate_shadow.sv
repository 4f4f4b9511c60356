module zcmp_packer_shadow #(
  parameter int LANES = 32,
  localparam int BANKS = (LANES == 32) ? 4 : 3,
  localparam int TAG_BITS = (LANES == 32) ? 3 : 2
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_logic,
  input  logic               result_valid,
  output logic               result_ready,
  input  logic [1:0]         result_bank,
  input  logic [TAG_BITS-1:0] result_tag,
  input  logic [1:0]         result_mode,
  input  logic [10:0]        result_length,
  input  logic [1:0]         result_tile_form,
  input  logic [7:0]         result_quadrant_form,
  input  logic [31:0]        result_pair_form,
  input  logic [BANKS*64*24-1:0] bank_pixels,
  output logic               node_pack_read,
  output logic [6:0]         node_pack_address,
  input  logic               node_pack_grant,
  input  logic [63:0]        node_read_data,
  input  logic [63:0]        leaf_read_data,
  output logic               leaf_read,
  output logic [6:0]         leaf_read_address,
  output logic               bank_release,
  output logic [1:0]         release_bank,
  output logic               word_valid,
  output logic [255:0]       word_data,
  output logic               word_last,
  input  logic               word_ready,
  input  logic               word_ready_next,
  output logic               meta_write,
  output logic [10:0]        meta_length,
  output logic [1:0]         meta_mode,
  input  logic               word_released,
  input  logic               meta_released,
  output logic               packer_idle,
  output logic               pipe_active
);

  // The miter asserts that every input here equals the same input of the original's packer.
  `define SHADOWED back_gate_miter.u_original.u_packer

  assign result_ready = `SHADOWED.result_ready;
  assign node_pack_read = `SHADOWED.node_pack_read;
  assign node_pack_address = `SHADOWED.node_pack_address;
  assign leaf_read = `SHADOWED.leaf_read;
  assign leaf_read_address = `SHADOWED.leaf_read_address;
  assign bank_release = `SHADOWED.bank_release;
  assign release_bank = `SHADOWED.release_bank;
  assign word_valid = `SHADOWED.word_valid;
  assign word_data = `SHADOWED.word_data;
  assign word_last = `SHADOWED.word_last;
  assign meta_write = `SHADOWED.meta_write;
  assign meta_length = `SHADOWED.meta_length;
  assign meta_mode = `SHADOWED.meta_mode;
  assign packer_idle = `SHADOWED.packer_idle;
  assign pipe_active = `SHADOWED.pipe_active;

endmodule
