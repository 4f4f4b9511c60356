// Four-state check that every control output is known after resets of minimum length.
`timescale 1ns/1ps
module zcmp_reset_check_tb;

  logic         clk = 1'b0;
  logic         s_axil_aclk = 1'b0;
  logic         rst_n;
  logic         s_axil_aresetn;
  logic         s_axis_tile_tvalid;
  logic         s_axis_tile_tready;
  logic [191:0] s_axis_tile_tdata;
  logic         s_axis_tile_tlast;
  logic         m_axis_data_tvalid;
  logic         m_axis_data_tready;
  logic [255:0] m_axis_data_tdata;
  logic         m_axis_data_tlast;
  logic         m_axis_meta_tvalid;
  logic         m_axis_meta_tready;
  logic [31:0]  m_axis_meta_tdata;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  int reset_cycles;
  int failures;

  zcmp dut (.*);

  // CLOCKS
  always #0.5 clk = ~clk;
  always #1.0 s_axil_aclk = ~s_axil_aclk;

  // CONTROL OUTPUTS
  task automatic check_known(input string when);
    logic [10:0] control;
    // tlast is qualified by tvalid, like the data, so it is not held to a known value here.
    control = {s_axis_tile_tready, m_axis_data_tvalid, m_axis_meta_tvalid,
               s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
               s_axil_bresp, scan_out[0]};
    if ($isunknown(control)) begin
      $display("RESET CHECK: unknown control output %s: %b", when, control);
      failures++;
    end
  endtask

  // REGISTER READS
  // Counters and status sit behind clock gates, so a reset too short for the gates leaves them
  // unknown, which a read shows.
  task automatic read_known(input logic [11:0] address, input logic check_zero);
    int wait_cycles;
    @(posedge s_axil_aclk);
    #0.25;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge s_axil_aclk);
      wait_cycles++;
    end while (s_axil_arready !== 1'b1 && wait_cycles < 64);
    #0.25;
    s_axil_arvalid = 1'b0;
    wait_cycles = 0;
    while (s_axil_rvalid !== 1'b1 && wait_cycles < 64) begin
      @(posedge s_axil_aclk);
      #0.25;
      wait_cycles++;
    end
    if (s_axil_rvalid !== 1'b1) begin
      $display("RESET CHECK: no read response from offset %03h", address);
      failures++;
    end else if ($isunknown(s_axil_rdata) || (check_zero && s_axil_rdata != 32'd0)) begin
      $display("RESET CHECK: offset %03h reads %h after reset", address, s_axil_rdata);
      failures++;
    end
    @(posedge s_axil_aclk);
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 32;
    end
    failures = 0;

    // INPUTS IDLE, STATE UNKNOWN
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_tile_tvalid = 1'b0;
    s_axis_tile_tdata = '0;
    s_axis_tile_tlast = 1'b0;
    m_axis_data_tready = 1'b1;
    m_axis_meta_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // RESET OF GIVEN LENGTH IN CORE CYCLES
    repeat (reset_cycles) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;

    // OUTPUTS AFTER RELEASE
    repeat (8) @(posedge clk);
    #0.25;
    check_known("8 cycles after release");
    repeat (64) begin
      @(posedge clk);
      #0.25;
      check_known("while idle");
    end

    read_known(12'h000, 1'b0);
    read_known(12'h004, 1'b1);
    read_known(12'h008, 1'b0);
    for (int offset = 12'h010; offset <= 12'h020; offset += 4) begin
      read_known(12'(offset), 1'b1);
    end

    if (failures == 0) begin
      $display("RESET CHECK PASS after %0d core cycles of reset", reset_cycles);
    end else begin
      $display("RESET CHECK FAIL: %0d unknown samples after %0d core cycles of reset", failures, reset_cycles);
      $fatal(1);
    end
    $finish;
  end

endmodule
