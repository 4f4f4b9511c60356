// Lockstep stand-in for zcmp that runs the RTL beside a mutated copy and counts output mismatches.
`timescale 1ns/1ps
module zcmp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tile_tvalid,
  output logic         s_axis_tile_tready,
  input  logic [191:0] s_axis_tile_tdata,
  input  logic         s_axis_tile_tlast,
  output logic         m_axis_data_tvalid,
  input  logic         m_axis_data_tready,
  output logic [255:0] m_axis_data_tdata,
  output logic         m_axis_data_tlast,
  output logic         m_axis_meta_tvalid,
  input  logic         m_axis_meta_tready,
  output logic [31:0]  m_axis_meta_tdata,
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
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // MUTANT OUTPUTS
  logic         mutant_tile_tready;
  logic         mutant_data_tvalid;
  logic [255:0] mutant_data_tdata;
  logic         mutant_data_tlast;
  logic         mutant_meta_tvalid;
  logic [31:0]  mutant_meta_tdata;
  logic         mutant_awready;
  logic         mutant_wready;
  logic         mutant_bvalid;
  logic [1:0]   mutant_bresp;
  logic         mutant_arready;
  logic         mutant_rvalid;
  logic [31:0]  mutant_rdata;
  logic [1:0]   mutant_rresp;
  logic [7:0]   mutant_scan_out;

  // REFERENCE, WHICH THE BENCH SEES
  zcmp_reference u_reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tile_tvalid (s_axis_tile_tvalid),
    .s_axis_tile_tready (s_axis_tile_tready),
    .s_axis_tile_tdata  (s_axis_tile_tdata),
    .s_axis_tile_tlast  (s_axis_tile_tlast),
    .m_axis_data_tvalid (m_axis_data_tvalid),
    .m_axis_data_tready (m_axis_data_tready),
    .m_axis_data_tdata  (m_axis_data_tdata),
    .m_axis_data_tlast  (m_axis_data_tlast),
    .m_axis_meta_tvalid (m_axis_meta_tvalid),
    .m_axis_meta_tready (m_axis_meta_tready),
    .m_axis_meta_tdata  (m_axis_meta_tdata),
    .s_axil_aclk        (s_axil_aclk),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // MUTANT
  zcmp_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tile_tvalid (s_axis_tile_tvalid),
    .s_axis_tile_tready (mutant_tile_tready),
    .s_axis_tile_tdata  (s_axis_tile_tdata),
    .s_axis_tile_tlast  (s_axis_tile_tlast),
    .m_axis_data_tvalid (mutant_data_tvalid),
    .m_axis_data_tready (m_axis_data_tready),
    .m_axis_data_tdata  (mutant_data_tdata),
    .m_axis_data_tlast  (mutant_data_tlast),
    .m_axis_meta_tvalid (mutant_meta_tvalid),
    .m_axis_meta_tready (m_axis_meta_tready),
    .m_axis_meta_tdata  (mutant_meta_tdata),
    .s_axil_aclk        (s_axil_aclk),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (mutant_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (mutant_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (mutant_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (mutant_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (mutant_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (mutant_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (mutant_rdata),
    .s_axil_rresp       (mutant_rresp),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (mutant_scan_out)
  );

  // COMPARISON
  localparam int OUTPUT_BITS = 1 + 1 + 256 + 1 + 1 + 32 + 1 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 8;

  logic [OUTPUT_BITS-1:0] reference_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;
  longint                 samples = 0;
  longint                 mismatches = 0;

  assign reference_outputs = {s_axis_tile_tready, m_axis_data_tvalid, m_axis_data_tdata, m_axis_data_tlast,
                              m_axis_meta_tvalid, m_axis_meta_tdata, s_axil_awready, s_axil_wready,
                              s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rdata,
                              s_axil_rresp, scan_out};
  assign mutant_outputs = {mutant_tile_tready, mutant_data_tvalid, mutant_data_tdata, mutant_data_tlast,
                           mutant_meta_tvalid, mutant_meta_tdata, mutant_awready, mutant_wready,
                           mutant_bvalid, mutant_bresp, mutant_arready, mutant_rvalid, mutant_rdata,
                           mutant_rresp, mutant_scan_out};

  // The AXI4-Lite outputs are sampled on the core clock too, because both clocks rise together.
  always @(negedge clk) begin
    samples++;
    if (reference_outputs !== mutant_outputs) begin
      mismatches++;
      if (mismatches <= 3) $display("LOCKSTEP MISMATCH at %0t: outputs differ in %h", $time, reference_outputs ^ mutant_outputs);
    end
  end

  final $display("LOCKSTEP %0d mismatching samples of %0d", mismatches, samples);

endmodule
