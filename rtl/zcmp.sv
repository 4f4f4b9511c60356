// Depth-tile quadtree compressor, one hard macro with a core and an AXI4-Lite clock.
`ifndef ZCMP_LANES
`define ZCMP_LANES 16
`endif

module zcmp #(
  parameter int LANES = `ZCMP_LANES                 // 8, 16 or 32; zcmp32 sets 32 by its define
) (
  input  logic         clk,
  input  logic         rst_n,

  // TILE INPUT
  input  logic         s_axis_tile_tvalid,
  output logic         s_axis_tile_tready,
  input  logic [191:0] s_axis_tile_tdata,
  input  logic         s_axis_tile_tlast,

  // COMPRESSED OUTPUT
  output logic         m_axis_data_tvalid,
  input  logic         m_axis_data_tready,
  output logic [255:0] m_axis_data_tdata,
  output logic         m_axis_data_tlast,

  // METADATA OUTPUT
  output logic         m_axis_meta_tvalid,
  input  logic         m_axis_meta_tready,
  output logic [31:0]  m_axis_meta_tdata,

  // AXI4-LITE
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BANKS = (LANES == 32) ? 4 : 3;
  localparam int TAG_BITS = (LANES == 32) ? 3 : 2;

  // RESETS
  logic core_reset_ports;
  logic core_reset_logic;
  logic axil_reset_ports;
  logic axil_reset_logic;

  zcmp_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .reset_ports (core_reset_ports),
    .reset_logic (core_reset_logic)
  );

  zcmp_reset_sync u_axil_reset (
    .clk         (s_axil_aclk),
    .reset_n     (s_axil_aresetn),
    .test_mode   (test_mode),
    .reset_ports (axil_reset_ports),
    .reset_logic (axil_reset_logic)
  );

  // FRONT TO EVALUATOR
  logic                tile_valid;
  logic [1:0]          tile_bank;
  logic [TAG_BITS-1:0] tile_tag;
  logic                tile_accept;
  logic [BANKS*64*24-1:0] bank_pixels;     // bank b, pixel (x,y) at [(64*b + 8*y + x)*24 +: 24]

  // NODE STACK READ PORT
  logic                node_issue_read;
  logic [6:0]          node_issue_address;
  logic                node_pack_read;
  logic [6:0]          node_pack_address;
  logic                node_pack_grant;
  logic [63:0]         node_read_data;

  // NODE RECORD WRITE PORT
  logic                node_write;
  logic [6:0]          node_write_address;
  logic [63:0]         node_write_data;

  // LEAF RECORD READ PORT
  logic                leaf_read;
  logic [6:0]          leaf_read_address;
  logic [63:0]         leaf_read_data;

  // TILE RESULT
  logic                result_valid;
  logic                result_ready;
  logic [1:0]          result_bank;
  logic [TAG_BITS-1:0] result_tag;
  logic [1:0]          result_mode;
  logic [10:0]         result_length;
  logic [1:0]          result_tile_form;
  logic [7:0]          result_quadrant_form;
  logic [31:0]         result_pair_form;

  // BANK RELEASE
  logic                bank_release;
  logic [1:0]          release_bank;

  // EVENTS AND STATUS
  logic                tile_committed;
  logic                tile_dropped;
  logic                raw_tile;
  logic                data_word;
  logic                meta_beat;
  logic                front_idle;
  logic                evaluator_idle;
  logic                back_idle;
  logic                force_raw;

  zcmp_front #(.LANES(LANES)) u_front (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_ports        (core_reset_ports),
    .reset_logic        (core_reset_logic),
    .s_axis_tile_tvalid (s_axis_tile_tvalid),
    .s_axis_tile_tready (s_axis_tile_tready),
    .s_axis_tile_tdata  (s_axis_tile_tdata),
    .s_axis_tile_tlast  (s_axis_tile_tlast),
    .tile_valid         (tile_valid),
    .tile_bank          (tile_bank),
    .tile_tag           (tile_tag),
    .tile_accept        (tile_accept),
    .bank_pixels        (bank_pixels),
    .node_issue_read    (node_issue_read),
    .node_issue_address (node_issue_address),
    .node_pack_read     (node_pack_read),
    .node_pack_address  (node_pack_address),
    .node_pack_grant    (node_pack_grant),
    .node_read_data     (node_read_data),
    .node_write         (node_write),
    .node_write_address (node_write_address),
    .node_write_data    (node_write_data),
    .bank_release       (bank_release),
    .release_bank       (release_bank),
    .tile_committed     (tile_committed),
    .tile_dropped       (tile_dropped),
    .front_idle         (front_idle)
  );

  zcmp_evaluator #(.LANES(LANES)) u_evaluator (
    .clk                  (clk),
    .scan_en              (scan_en),
    .reset_logic          (core_reset_logic),
    .force_raw            (force_raw),
    .tile_valid           (tile_valid),
    .tile_bank            (tile_bank),
    .tile_tag             (tile_tag),
    .tile_accept          (tile_accept),
    .bank_pixels          (bank_pixels),
    .node_issue_read      (node_issue_read),
    .node_issue_address   (node_issue_address),
    .node_read_data       (node_read_data),
    .node_write           (node_write),
    .node_write_address   (node_write_address),
    .node_write_data      (node_write_data),
    .leaf_read            (leaf_read),
    .leaf_read_address    (leaf_read_address),
    .leaf_read_data       (leaf_read_data),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_bank          (result_bank),
    .result_tag           (result_tag),
    .result_mode          (result_mode),
    .result_length        (result_length),
    .result_tile_form     (result_tile_form),
    .result_quadrant_form (result_quadrant_form),
    .result_pair_form     (result_pair_form),
    .evaluator_idle       (evaluator_idle)
  );

  zcmp_back #(.LANES(LANES)) u_back (
    .clk                  (clk),
    .scan_en              (scan_en),
    .reset_ports          (core_reset_ports),
    .reset_logic          (core_reset_logic),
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
    .leaf_read            (leaf_read),
    .leaf_read_address    (leaf_read_address),
    .leaf_read_data       (leaf_read_data),
    .bank_release         (bank_release),
    .release_bank         (release_bank),
    .m_axis_data_tvalid   (m_axis_data_tvalid),
    .m_axis_data_tready   (m_axis_data_tready),
    .m_axis_data_tdata    (m_axis_data_tdata),
    .m_axis_data_tlast    (m_axis_data_tlast),
    .m_axis_meta_tvalid   (m_axis_meta_tvalid),
    .m_axis_meta_tready   (m_axis_meta_tready),
    .m_axis_meta_tdata    (m_axis_meta_tdata),
    .raw_tile             (raw_tile),
    .data_word            (data_word),
    .meta_beat            (meta_beat),
    .back_idle            (back_idle)
  );

  zcmp_control #(.LANES(LANES)) u_control (
    .clk              (clk),
    .core_reset_ports (core_reset_ports),
    .core_reset_logic (core_reset_logic),
    .s_axil_aclk      (s_axil_aclk),
    .axil_reset_ports (axil_reset_ports),
    .axil_reset_logic (axil_reset_logic),
    .scan_en          (scan_en),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .tile_committed   (tile_committed),
    .tile_dropped     (tile_dropped),
    .raw_tile         (raw_tile),
    .data_word        (data_word),
    .meta_beat        (meta_beat),
    .core_idle        (front_idle & evaluator_idle & back_idle),
    .force_raw        (force_raw)
  );

  // SCAN PORTS
  // The chains are stitched by the flow after the first global placement.
  assign scan_out = 8'b0;

endmodule
