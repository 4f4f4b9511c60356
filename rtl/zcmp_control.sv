// Control sub-top with the AXI4-Lite slave, the register file and the event counters.
module zcmp_control #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        core_reset_ports,
  input  logic        core_reset_logic,
  input  logic        s_axil_aclk,
  input  logic        axil_reset_ports,
  input  logic        axil_reset_logic,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // CORE EVENTS AND STATUS
  input  logic        tile_committed,
  input  logic        tile_dropped,
  input  logic        raw_tile,
  input  logic        data_word,
  input  logic        meta_beat,
  input  logic        core_idle,
  output logic        force_raw
);

  logic             register_clk;
  logic             address_taken;
  logic             data_taken;
  logic             write_commit;
  logic             read_taken;
  logic [4:0]       counter_clear;
  logic [4:0]       event_pulse;
  logic [4:0][31:0] counter_value;

  zcmp_axil_slave u_axil_slave (
    .s_axil_aclk      (s_axil_aclk),
    .scan_en          (scan_en),
    .reset_ports      (axil_reset_ports),
    .reset_logic      (axil_reset_logic),
    .core_reset_ports (core_reset_ports),
    .core_reset_logic (core_reset_logic),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rresp     (s_axil_rresp),
    .register_clk     (register_clk),
    .address_taken    (address_taken),
    .data_taken       (data_taken),
    .write_commit     (write_commit),
    .read_taken       (read_taken)
  );

  // REGISTER FILE
  // Address bits [1:0], wdata[31:5] and wstrb[3:1] reach no writable bit and are left open.
  zcmp_register_file #(.LANES(LANES)) u_register_file (
    .clk           (register_clk),
    .reset_logic   (axil_reset_logic),
    .address_taken (address_taken),
    .write_address (s_axil_awaddr[11:2]),
    .data_taken    (data_taken),
    .write_data    (s_axil_wdata[4:0]),
    .write_byte    (s_axil_wstrb[0]),
    .write_commit  (write_commit),
    .read_taken    (read_taken),
    .read_address  (s_axil_araddr[11:2]),
    .read_data     (s_axil_rdata),
    .core_idle     (core_idle),
    .counter_value (counter_value),
    .force_raw     (force_raw),
    .counter_clear (counter_clear)
  );

  // COUNTERS
  // Bit order is the register order: TILES_IN, TILES_OUT, RAW_TILES, DROPPED_TILES, DATA_WORDS.
  assign event_pulse = {data_word, tile_dropped, raw_tile, meta_beat, tile_committed};

  zcmp_counters u_counters (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_logic (core_reset_logic),
    .event_pulse (event_pulse),
    .clear       (counter_clear),
    .count       (counter_value)
  );

endmodule
