// Back of the core: packer, output buffer, metadata FIFO and the output skid buffers.
module zcmp_back #(
  parameter int LANES = 16,
  localparam int BANKS = (LANES == 32) ? 4 : 3,
  localparam int TAG_BITS = (LANES == 32) ? 3 : 2
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_ports,
  input  logic               reset_logic,

  // TILE RESULT
  input  logic               result_valid,
  output logic               result_ready,
  input  logic [1:0]         result_bank,
  input  logic [TAG_BITS-1:0] result_tag,
  input  logic [1:0]         result_mode,
  input  logic [10:0]        result_length,
  input  logic [1:0]         result_tile_form,
  input  logic [7:0]         result_quadrant_form,
  input  logic [31:0]        result_pair_form,

  // PIXEL BANKS AND RECORDS
  input  logic [BANKS*64*24-1:0] bank_pixels,
  output logic               node_pack_read,
  output logic [6:0]         node_pack_address,
  input  logic               node_pack_grant,
  input  logic [63:0]        node_read_data,
  output logic               leaf_read,
  output logic [6:0]         leaf_read_address,
  input  logic [63:0]        leaf_read_data,
  output logic               bank_release,
  output logic [1:0]         release_bank,

  // COMPRESSED OUTPUT
  output logic               m_axis_data_tvalid,
  input  logic               m_axis_data_tready,
  output logic [255:0]       m_axis_data_tdata,
  output logic               m_axis_data_tlast,

  // METADATA OUTPUT
  output logic               m_axis_meta_tvalid,
  input  logic               m_axis_meta_tready,
  output logic [31:0]        m_axis_meta_tdata,

  // EVENTS AND STATUS
  output logic               raw_tile,
  output logic               data_word,
  output logic               meta_beat,
  output logic               back_idle
);

  // OUTPUT STAGE GATE
  // The enable looks at occupancy before this cycle's transfers, so it stays on one cycle longer
  // than needed and never depends on the output readys.
  logic output_enable;
  logic output_clk;
  logic pipe_active;
  logic buffer_busy;
  logic meta_busy;
  logic data_skid_occupied;
  logic meta_skid_occupied;

  always_ff @(posedge clk) begin
    output_enable <= reset_logic | pipe_active | buffer_busy | meta_busy | data_skid_occupied | meta_skid_occupied;
  end

  zcmp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // PACKER
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_last;
  logic         word_ready;
  logic         word_ready_next;
  logic         meta_write;
  logic [10:0]  meta_length;
  logic [1:0]   meta_mode;
  logic         word_released;
  logic         meta_released;
  logic         packer_idle;

  zcmp_packer #(.LANES(LANES)) u_packer (
    .clk                  (clk),
    .scan_en              (scan_en),
    .reset_logic          (reset_logic),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_bank          (result_bank),
    .result_tag           (result_tag),
    .result_mode          (result_mode),
    .result_length        (result_length),
    .result_tile_form     (result_tile_form),
    .result_quadrant_form (result_quadrant_form),
    .result_pair_form     (result_pair_form),
    .bank_pixels          (bank_pixels),
    .node_pack_read       (node_pack_read),
    .node_pack_address    (node_pack_address),
    .node_pack_grant      (node_pack_grant),
    .node_read_data       (node_read_data),
    .leaf_read_data       (leaf_read_data),
    .leaf_read            (leaf_read),
    .leaf_read_address    (leaf_read_address),
    .bank_release         (bank_release),
    .release_bank         (release_bank),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_last            (word_last),
    .word_ready           (word_ready),
    .word_ready_next      (word_ready_next),
    .meta_write           (meta_write),
    .meta_length          (meta_length),
    .meta_mode            (meta_mode),
    .word_released        (word_released),
    .meta_released        (meta_released),
    .packer_idle          (packer_idle),
    .pipe_active          (pipe_active)
  );

  // OUTPUT BUFFER
  logic         buffer_valid;
  logic [255:0] buffer_data;
  logic         buffer_last;
  logic         data_skid_ready;

  zcmp_output_buffer #(.LANES(LANES)) u_output_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage_clk     (output_clk),
    .reset_logic   (reset_logic),
    .in_valid      (word_valid),
    .in_data       (word_data),
    .in_last       (word_last),
    .in_ready      (word_ready),
    .in_ready_next (word_ready_next),
    .out_valid     (buffer_valid),
    .out_data      (buffer_data),
    .out_last      (buffer_last),
    .out_ready     (data_skid_ready),
    .word_released (word_released),
    .busy          (buffer_busy)
  );

  // DATA PORT
  // Only the valid registers of the port skid buffers reset on reset_ports, so the outputs
  // close at the first edge that samples it.
  /* verilator lint_off PINCONNECTEMPTY */
  zcmp_skid_buffer #(.WIDTH(257)) u_data_skid (
    .clk           (clk),
    .data_clk      (output_clk),
    .reset         (reset_ports),
    .in_valid      (buffer_valid),
    .in_ready      (data_skid_ready),
    .in_ready_next (),
    .in_data       ({buffer_last, buffer_data}),
    .out_valid     (m_axis_data_tvalid),
    .out_ready     (m_axis_data_tready),
    .out_data      ({m_axis_data_tlast, m_axis_data_tdata}),
    .occupied      (data_skid_occupied),
    .transfer      (data_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // METADATA FIFO
  logic        meta_valid;
  logic [31:0] meta_data;
  logic        meta_skid_ready;

  zcmp_metadata_fifo u_metadata_fifo (
    .clk            (clk),
    .scan_en        (scan_en),
    .stage_clk      (output_clk),
    .reset_logic    (reset_logic),
    .write          (meta_write),
    .write_length   (meta_length),
    .write_mode     (meta_mode),
    .out_valid      (meta_valid),
    .out_data       (meta_data),
    .out_ready      (meta_skid_ready),
    .entry_released (meta_released),
    .raw_tile       (raw_tile),
    .busy           (meta_busy)
  );

  // METADATA PORT
  /* verilator lint_off PINCONNECTEMPTY */
  zcmp_skid_buffer #(.WIDTH(32)) u_meta_skid (
    .clk           (clk),
    .data_clk      (output_clk),
    .reset         (reset_ports),
    .in_valid      (meta_valid),
    .in_ready      (meta_skid_ready),
    .in_ready_next (),
    .in_data       (meta_data),
    .out_valid     (m_axis_meta_tvalid),
    .out_ready     (m_axis_meta_tready),
    .out_data      (m_axis_meta_tdata),
    .occupied      (meta_skid_occupied),
    .transfer      (meta_beat)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // STATUS
  assign back_idle = packer_idle & ~buffer_busy & ~meta_busy & ~data_skid_occupied & ~meta_skid_occupied;

endmodule
