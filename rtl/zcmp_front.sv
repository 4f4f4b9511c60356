// Front of the core: tile ingest, staging, loader, pixel banks, coefficients and node stack.
module zcmp_front #(
  parameter int LANES = 16,
  localparam int BANKS = (LANES == 32) ? 4 : 3,
  localparam int TAG_BITS = (LANES == 32) ? 3 : 2
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_ports,
  input  logic                reset_logic,

  // TILE INPUT
  input  logic                s_axis_tile_tvalid,
  output logic                s_axis_tile_tready,
  input  logic [191:0]        s_axis_tile_tdata,
  input  logic                s_axis_tile_tlast,

  // TILE OFFER
  output logic                tile_valid,
  output logic [1:0]          tile_bank,
  output logic [TAG_BITS-1:0] tile_tag,
  input  logic                tile_accept,
  output logic [BANKS*64*24-1:0] bank_pixels,

  // NODE STACK READ PORT
  input  logic                node_issue_read,
  input  logic [6:0]          node_issue_address,
  input  logic                node_pack_read,
  input  logic [6:0]          node_pack_address,
  output logic                node_pack_grant,
  output logic [63:0]         node_read_data,

  // NODE RECORD WRITE PORT
  output logic                node_write,
  output logic [6:0]          node_write_address,
  output logic [63:0]         node_write_data,

  // BANK RELEASE
  input  logic                bank_release,
  input  logic [1:0]          release_bank,

  // EVENTS AND STATUS
  output logic                tile_committed,
  output logic                tile_dropped,
  output logic                front_idle
);

  // UNIT CLOCK GATES
  // The three enable flops and front_idle run on the ungated clock, as do tready and the bank flags.
  logic ingest_wake;
  logic loader_wake;
  logic coefficient_wake;
  logic ingest_enable;
  logic loader_enable;
  logic coefficient_enable;
  logic ingest_clk;
  logic loader_clk;
  logic coefficient_clk;
  logic read_active;

  always_ff @(posedge clk) begin
    ingest_enable <= reset_logic | ingest_wake | read_active;
    loader_enable <= reset_logic | loader_wake;
    coefficient_enable <= reset_logic | coefficient_wake;
  end

  zcmp_clock_gate u_ingest_gate (
    .clk         (clk),
    .enable      (ingest_enable),
    .test_enable (scan_en),
    .gated_clk   (ingest_clk)
  );

  zcmp_clock_gate u_loader_gate (
    .clk         (clk),
    .enable      (loader_enable),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  zcmp_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_enable),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  // INGEST
  logic [4:0]   free_pointer;
  logic [4:0]   commit_pointer;
  logic         commit;
  logic         staging_write;
  logic [6:0]   staging_write_address;
  logic [191:0] staging_write_data;
  logic         ingest_holds_beats;

  zcmp_ingest u_ingest (
    .clk                   (ingest_clk),
    .free_clk              (clk),
    .scan_en               (scan_en),
    .reset_ports           (reset_ports),
    .reset_logic           (reset_logic),
    .s_axis_tile_tvalid    (s_axis_tile_tvalid),
    .s_axis_tile_tready    (s_axis_tile_tready),
    .s_axis_tile_tdata     (s_axis_tile_tdata),
    .s_axis_tile_tlast     (s_axis_tile_tlast),
    .free_pointer          (free_pointer),
    .commit_pointer        (commit_pointer),
    .commit                (commit),
    .staging_write         (staging_write),
    .staging_write_address (staging_write_address),
    .staging_write_data    (staging_write_data),
    .tile_committed        (tile_committed),
    .tile_dropped          (tile_dropped),
    .holds_beats           (ingest_holds_beats),
    .wake                  (ingest_wake)
  );

  // STAGING
  logic         staging_read;
  logic [6:0]   staging_read_address;
  logic [191:0] staging_read_data;

  zcmp_staging u_staging (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (staging_write),
    .write_address (staging_write_address),
    .write_data    (staging_write_data),
    .read_enable   (staging_read),
    .read_address  (staging_read_address),
    .read_data     (staging_read_data)
  );

  // LOADER
  logic [2:0] read_count;
  logic [1:0] read_bank;
  logic [2:0] read_row;
  logic       row_valid;
  logic [2:0] row_index;
  logic [1:0] row_bank;
  logic [TAG_BITS-1:0] row_tag;
  logic       loader_busy;

  zcmp_loader #(.LANES(LANES)) u_loader (
    .clk                  (loader_clk),
    .free_clk             (clk),
    .reset_logic          (reset_logic),
    .clock_open           (loader_enable),
    .commit_pointer       (commit_pointer),
    .commit               (commit),
    .free_pointer         (free_pointer),
    .staging_read         (staging_read),
    .staging_read_address (staging_read_address),
    .read_active          (read_active),
    .read_count           (read_count),
    .read_bank            (read_bank),
    .read_row             (read_row),
    .row_valid            (row_valid),
    .row_index            (row_index),
    .row_bank             (row_bank),
    .row_tag              (row_tag),
    .tile_valid           (tile_valid),
    .tile_bank            (tile_bank),
    .tile_tag             (tile_tag),
    .tile_accept          (tile_accept),
    .bank_release         (bank_release),
    .release_bank         (release_bank),
    .busy                 (loader_busy),
    .wake                 (loader_wake)
  );

  // PIXEL BANKS
  zcmp_pixel_banks #(.LANES(LANES)) u_pixel_banks (
    .clk             (loader_clk),
    .scan_en         (scan_en),
    .reset_logic     (reset_logic),
    .write_next      (read_active),
    .write_bank_next (read_bank),
    .write_row_next  (read_row),
    .write_data      (staging_read_data),
    .bank_pixels     (bank_pixels)
  );

  // COEFFICIENTS
  logic        coefficient_busy;

  zcmp_coefficient #(.LANES(LANES)) u_coefficient (
    .clk                (coefficient_clk),
    .scan_en            (scan_en),
    .reset_logic        (reset_logic),
    .read_active        (read_active),
    .read_count         (read_count),
    .row_valid          (row_valid),
    .row_index          (row_index),
    .row_bank           (row_bank),
    .row_tag            (row_tag),
    .row_corner         (staging_read_data[23:0]),
    .bank_pixels        (bank_pixels),
    .node_write         (node_write),
    .node_write_address (node_write_address),
    .node_write_data    (node_write_data),
    .busy               (coefficient_busy),
    .wake               (coefficient_wake)
  );

  // NODE STACK
  zcmp_node_stack u_node_stack (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_enable       (node_write),
    .write_address      (node_write_address),
    .write_data         (node_write_data),
    .node_issue_read    (node_issue_read),
    .node_issue_address (node_issue_address),
    .node_pack_read     (node_pack_read),
    .node_pack_address  (node_pack_address),
    .node_pack_grant    (node_pack_grant),
    .node_read_data     (node_read_data)
  );

  // IDLE
  // A tile counts from its first beat until the evaluator accepts it.
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      front_idle <= 1'b1;
    end else begin
      front_idle <= ~(ingest_holds_beats | (commit_pointer != free_pointer) | loader_busy | coefficient_busy);
    end
  end

endmodule
