// Scan shift through every chain of the stitched netlist.
`timescale 1ns/1ps
module zcmp_scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam real PERIOD_NS = 10.0;           // 100 MHz shift clock
  localparam int  MARGIN    = 256;            // bits checked on every chain past the longest one

  // CLOCKS AND TEST CONTROLS
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axil_aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // FUNCTIONAL PORTS
  logic         s_axis_tile_tready;
  logic         m_axis_data_tvalid;
  logic [255:0] m_axis_data_tdata;
  logic         m_axis_data_tlast;
  logic         m_axis_meta_tvalid;
  logic [31:0]  m_axis_meta_tdata;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  zcmp dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tile_tvalid (1'b0),
    .s_axis_tile_tready (s_axis_tile_tready),
    .s_axis_tile_tdata  (192'd0),
    .s_axis_tile_tlast  (1'b0),
    .m_axis_data_tvalid (m_axis_data_tvalid),
    .m_axis_data_tready (1'b0),
    .m_axis_data_tdata  (m_axis_data_tdata),
    .m_axis_data_tlast  (m_axis_data_tlast),
    .m_axis_meta_tvalid (m_axis_meta_tvalid),
    .m_axis_meta_tready (1'b0),
    .m_axis_meta_tdata  (m_axis_meta_tdata),
    .s_axil_aclk        (s_axil_aclk),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (12'd0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (32'd0),
    .s_axil_wstrb       (4'd0),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b0),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (12'd0),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b0),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  bit pattern [CHAINS][$];

  initial begin : shift
    int  longest;
    int  failed;
    int  value;
    int  seed;
    bit  expected;
    string polarity;

    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL chain %0d has no +chain_length_%0d or +chain_invert_%0d", chain, chain, chain);
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      pattern[chain].push_back(1'b0);        // pattern[k] is the bit of edge k
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // SHIFT
    // The bit driven before edge k is captured by the first flop at that edge, so the chain's
    // output shows it before edge k + length, inverted once for every QN on the way.
    for (int cycle = 1; cycle <= longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom_range(1, 0)));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 4.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan_out[%0d] is %b before edge %0d, expected %b", chain, scan_out[chain], cycle, expected);
            end
            errors[chain]++;
          end
        end
      end
      #(PERIOD_NS / 4.0);

      clk = 1'b1;
      s_axil_aclk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      s_axil_aclk = 1'b0;
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = invert[chain] ? "inverting" : "not inverting";
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, length[chain], polarity,
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < MARGIN) failed++;
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
