`timescale 1ns/1ps
module zcmp_register_gate_tb;

  localparam int  AXIL_RESET_CYCLES = 16;     // s_axil_aresetn minimum, s_axil_aclk cycles
  localparam int  CORE_RESET_CYCLES = 16;     // rst_n minimum, clk cycles
  localparam int  SETTLE_CYCLES     = 16;
  localparam int  IDLE_CYCLES       = 256;
  localparam int  LATE_IDLE_CYCLES  = 64;
  localparam int  REPORT_LIMIT      = 8;
  localparam real WATCHDOG_NS       = 20000.0;

  // REGISTER OFFSETS
  localparam logic [11:0] ID_OFFSET            = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET       = 12'h004;
  localparam logic [11:0] STATUS_OFFSET        = 12'h008;
  localparam logic [11:0] CLEAR_OFFSET         = 12'h00C;
  localparam logic [11:0] TILES_IN_OFFSET      = 12'h010;
  localparam logic [11:0] DROPPED_TILES_OFFSET = 12'h01C;
  localparam logic [11:0] UNLISTED_OFFSET      = 12'h030;
  localparam logic [31:0] ID_VALUE             = 32'h5A43_0010;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   s_axil_aclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   s_axil_aresetn = 1'b0;
  longint core_edge = 0;                      // clk rising edges so far
  event   core_drive;                         // a quarter period after each clk edge
  event   core_quiet;                         // three eighths after
  event   core_sample;                        // a quarter period before each clk edge
  event   axil_drive;                         // core_drive of an s_axil_aclk rising edge
  event   axil_sample;                        // core_sample before one

  // DUT PORTS
  logic         s_axis_tile_tvalid = 1'b0;
  logic         s_axis_tile_tready;
  logic         s_axis_tile_tlast = 1'b0;
  logic         m_axis_data_tvalid;
  logic [255:0] m_axis_data_tdata;
  logic         m_axis_data_tlast;
  logic         m_axis_meta_tvalid;
  logic [31:0]  m_axis_meta_tdata;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [7:0]   scan_out;

  zcmp dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tile_tvalid (s_axis_tile_tvalid),
    .s_axis_tile_tready (s_axis_tile_tready),
    .s_axis_tile_tdata  (192'd0),
    .s_axis_tile_tlast  (s_axis_tile_tlast),
    .m_axis_data_tvalid (m_axis_data_tvalid),
    .m_axis_data_tready (1'b1),
    .m_axis_data_tdata  (m_axis_data_tdata),
    .m_axis_data_tlast  (m_axis_data_tlast),
    .m_axis_meta_tvalid (m_axis_meta_tvalid),
    .m_axis_meta_tready (1'b1),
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
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // Both clocks change in one process, so that s_axil_aclk rises with every other clk edge
  // in the same time step. The AXI4-Lite inputs change only while s_axil_aclk is high, where
  // the gate's latch is closed, because its enable is formed from the valids in the same cycle.
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      core_edge = core_edge + 1;
      s_axil_aclk = core_edge[0];
      #0.25;
      -> core_drive;
      if (s_axil_aclk) -> axil_drive;
      #0.125;
      -> core_quiet;
      #0.125;
      clk = 1'b0;
      #0.25;
      -> core_sample;
      if (!s_axil_aclk) -> axil_sample;
      #0.25;
    end
  end

  // GATED CLOCK PROBE
  // The netlists are flat, so the instance name is an escaped copy of the RTL hierarchy. Only
  // the RTL run also compares the bench's logic reset with the synchronizer's own.
  wire register_clock;

`ifdef ZCMP_GATE_NETLIST
  assign register_clock = dut.\u_control.u_axil_slave.u_register_gate.u_icg .GCLK;
`else
  wire internal_reset;

  assign register_clock = dut.u_control.u_axil_slave.u_register_gate.u_icg.GCLK;
  assign internal_reset = dut.axil_reset_logic;
`endif

  // EDGE RULE
  // The gate must pass an s_axil_aclk edge exactly when that edge carries an AW, W or AR
  // handshake, a write commit or the AXI4-Lite logic reset, or follows a commit. All of it is
  // worked out from the ports. The logic reset covers edge 4 after s_axil_aresetn falls to edge
  // 3 after it rises, so an edge is in it when the pin was low three edges earlier.
  typedef enum int {WINDOW_NONE, WINDOW_IDLE, WINDOW_AXIL_RESET, WINDOW_CORE_RESET} window_t;

  window_t    window = WINDOW_NONE;
  logic [2:0] reset_history = 3'b000;         // pin low at the last three edges, newest in [0]
  int         pin_samples = 0;
  bit         address_pending = 1'b0;
  bit         data_pending = 1'b0;
  bit         commit_before = 1'b0;

  bit         edge_checked = 1'b0;
  bit         edge_expected;
  bit         edge_reset;
  window_t    edge_window;
  string      edge_reason;
  real        edge_time;

  int edges_checked = 0;
  int mismatches = 0;
  int unknown_edges = 0;
  int reset_model_errors = 0;
  int reset_edges = 0;
  int reset_passed = 0;
  int window_edges [4] = '{default: 0};
  int window_passed [4] = '{default: 0};
  int window_reset_edges [4] = '{default: 0};

  always @(axil_sample) begin
    bit    address_handshake;
    bit    data_handshake;
    bit    read_handshake;
    bit    commit;
    bit    logic_reset;
    string reason;

    address_handshake = s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
    data_handshake = s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
    read_handshake = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
    commit = (address_handshake || address_pending) && (data_handshake || data_pending);
    logic_reset = reset_history[2] === 1'b1;

    reason = "";
    if (logic_reset) reason = {reason, " logic reset"};
    if (address_handshake) reason = {reason, " AW"};
    if (data_handshake) reason = {reason, " W"};
    if (read_handshake) reason = {reason, " AR"};
    if (commit) reason = {reason, " commit"};
    if (commit_before) reason = {reason, " after commit"};
    if (reason == "") reason = " nothing";

    edge_checked = pin_samples >= 3;
    edge_expected = logic_reset || address_handshake || data_handshake || read_handshake || commit || commit_before;
    edge_reset = logic_reset;
    edge_window = window;
    edge_reason = reason.substr(1, reason.len() - 1);
    edge_time = $realtime + 0.25;

`ifndef ZCMP_GATE_NETLIST
    if (edge_checked && internal_reset !== logic_reset) begin
      reset_model_errors++;
      if (reset_model_errors <= REPORT_LIMIT)
        $display("register gate: at %0.2f ns the logic reset is %b, the bench expects %b", edge_time,
                 internal_reset, logic_reset);
    end
`endif

    // State after the edge
    commit_before = commit;
    if (logic_reset) begin
      address_pending = 1'b0;
      data_pending = 1'b0;
    end else begin
      address_pending = (address_handshake || address_pending) && !commit;
      data_pending = (data_handshake || data_pending) && !commit;
    end
    reset_history = {reset_history[1:0], !s_axil_aresetn};
    pin_samples++;
  end

  // A quarter clk period after the edge the gated clock is high exactly when the gate passed it.
  always @(axil_drive) begin
    if (edge_checked) begin
      edges_checked++;
      window_edges[edge_window]++;
      if (register_clock === 1'b1) window_passed[edge_window]++;
      if (edge_reset) begin
        reset_edges++;
        window_reset_edges[edge_window]++;
        if (register_clock === 1'b1) reset_passed++;
      end
      if ($isunknown(register_clock)) unknown_edges++;
      if (register_clock !== edge_expected) begin
        string seen;
        string expected;
        seen = $isunknown(register_clock) ? "unknown" : register_clock ? "passed" : "held";
        expected = edge_expected ? "passed" : "held";
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("register gate: edge at %0.2f ns %s, expected %s (%s)", edge_time, seen, expected, edge_reason);
      end
    end
  end

  // AXI4-LITE MASTER
  // Every task starts and ends at an axil_drive point, so a task called straight after another
  // keeps its valid high and the transfers run back to back.
  longint data_edge;                          // clk edge of the last W handshake
  longint read_edge;                          // clk edge of the last AR handshake
  int     reads_checked = 0;
  int     read_errors = 0;

  task automatic wait_axil(input int cycles);
    repeat (cycles) @(axil_drive);
  endtask

  task automatic address_phase(input logic [11:0] address);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    do @(axil_sample); while (s_axil_awready !== 1'b1);
    @(axil_drive);
    s_axil_awvalid = 1'b0;
  endtask

  task automatic data_phase(input logic [31:0] data, input logic [3:0] strobe);
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    do @(axil_sample); while (s_axil_wready !== 1'b1);
    data_edge = core_edge + 1;
    @(axil_drive);
    s_axil_wvalid = 1'b0;
  endtask

  task automatic write_response();
    do @(axil_sample); while (s_axil_bvalid !== 1'b1 || s_axil_bready !== 1'b1);
    @(axil_drive);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input int address_delay = 0,
                                input int data_delay = 0);
    fork
      begin
        wait_axil(address_delay);
        address_phase(address);
      end
      begin
        wait_axil(data_delay);
        data_phase(data, strobe);
      end
    join
    write_response();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do @(axil_sample); while (s_axil_arready !== 1'b1);
    read_edge = core_edge + 1;
    @(axil_drive);
    s_axil_arvalid = 1'b0;
    do @(axil_sample); while (s_axil_rvalid !== 1'b1 || s_axil_rready !== 1'b1);
    data = s_axil_rdata;
    @(axil_drive);
  endtask

  task automatic check_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    reads_checked++;
    if (value !== expected) begin
      read_errors++;
      if (read_errors <= REPORT_LIMIT)
        $display("register gate: %s read 0x%08h, expected 0x%08h at %0.2f ns", name, value, expected, $realtime);
    end
  endtask

  task automatic check_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check_value(name, value, expected);
  endtask

  // TILE INPUT
  // A single beat with tlast is a dropped tile, which gives DROPPED_TILES a count without
  // any output to drain.
  task automatic drop_tile();
    @(core_drive);
    s_axis_tile_tvalid = 1'b1;
    s_axis_tile_tlast = 1'b1;
    do @(core_sample); while (s_axis_tile_tready !== 1'b1);
    @(core_drive);
    s_axis_tile_tvalid = 1'b0;
    s_axis_tile_tlast = 1'b0;
  endtask

  // RESETS
  // rst_n changes at a quiet point and s_axil_aresetn a quarter clk period after an
  // s_axil_aclk edge, so neither lands in a synchronizer's setup window.
  longint core_release_edge;

  task automatic axil_reset();
    s_axil_aresetn = 1'b0;
    wait_axil(AXIL_RESET_CYCLES);
    s_axil_aresetn = 1'b1;
  endtask

  task automatic core_reset();
    @(core_quiet);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(core_quiet);
    rst_n = 1'b1;
    core_release_edge = core_edge;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("REGISTER GATE CHECK FAIL: watchdog at %0.1f ns, %0d edges against the rule by then", $realtime,
             mismatches);
    $error("register gate check failed");
    $finish;
  end

  // TEST PROGRAM
  initial begin
    logic [31:0] status_value;
    int          handshake_errors;
    string       verdict;

    handshake_errors = 0;

    // POWER-UP RESET
    wait_axil(AXIL_RESET_CYCLES);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_axil(SETTLE_CYCLES);

    // IDLE
    window = WINDOW_IDLE;
    wait_axil(IDLE_CYCLES);
    window = WINDOW_NONE;

    // READS AFTER RESET
    check_read("ID", ID_OFFSET, ID_VALUE);
    check_read("CONTROL", CONTROL_OFFSET, 32'h0);
    check_read("STATUS", STATUS_OFFSET, 32'h1);
    check_read("TILES_IN", TILES_IN_OFFSET, 32'h0);
    check_read("DROPPED_TILES", DROPPED_TILES_OFFSET, 32'h0);
    check_read("COUNTER_CLEAR", CLEAR_OFFSET, 32'h0);
    check_read("unlisted offset", UNLISTED_OFFSET, 32'h0);
    wait_axil(4);

    // WRITE ORDERS
    write_register(CONTROL_OFFSET, 32'h1);
    check_read("CONTROL after AW and W together", CONTROL_OFFSET, 32'h1);
    wait_axil(3);
    write_register(CONTROL_OFFSET, 32'h0, 4'hF, 0, 6);
    check_read("CONTROL after AW first", CONTROL_OFFSET, 32'h0);
    wait_axil(3);
    write_register(CONTROL_OFFSET, 32'hFFFF_FFFF, 4'hF, 5, 0);
    check_read("CONTROL after W first", CONTROL_OFFSET, 32'h1);
    wait_axil(3);
    write_register(CONTROL_OFFSET, 32'h0, 4'h0);
    check_read("CONTROL after a write without strobes", CONTROL_OFFSET, 32'h1);
    write_register(UNLISTED_OFFSET, 32'hFFFF_FFFF);
    check_read("unlisted offset after a write", UNLISTED_OFFSET, 32'h0);
    wait_axil(5);

    // BACK TO BACK
    write_register(CONTROL_OFFSET, 32'h0);
    write_register(CONTROL_OFFSET, 32'h1, 4'h1);
    write_register(STATUS_OFFSET, 32'h0);
    write_register(CONTROL_OFFSET, 32'h0, 4'h1, 2, 0);
    check_read("CONTROL back to back", CONTROL_OFFSET, 32'h0);
    check_read("ID back to back", ID_OFFSET, ID_VALUE);
    check_read("STATUS back to back", STATUS_OFFSET, 32'h1);
    wait_axil(4);

    // READ AND WRITE ON ONE EDGE
    // A read on the commit edge of a write to the same register returns the old value.
    fork
      write_register(CONTROL_OFFSET, 32'h1);
      check_read("CONTROL read on its commit edge", CONTROL_OFFSET, 32'h0);
    join
    fork
      write_register(CONTROL_OFFSET, 32'h0, 4'hF, 0, 3);
      check_read("STATUS read beside a write", STATUS_OFFSET, 32'h1);
    join
    check_read("CONTROL after the shared edges", CONTROL_OFFSET, 32'h0);
    wait_axil(4);

    // RESPONSES HELD
    // A second write and a second read are offered while the first response is held, so their
    // valids wait on a low ready.
    fork
      write_register(CONTROL_OFFSET, 32'h1);
      begin
        s_axil_bready = 1'b0;
        wait_axil(12);
        s_axil_bready = 1'b1;
      end
      begin
        wait_axil(4);
        fork
          address_phase(CONTROL_OFFSET);
          data_phase(32'h0, 4'hF);
        join
        write_response();
      end
    join
    fork
      check_read("CONTROL with rready held", CONTROL_OFFSET, 32'h0);
      begin
        s_axil_rready = 1'b0;
        wait_axil(10);
        s_axil_rready = 1'b1;
      end
      begin
        wait_axil(3);
        check_read("ID behind a held read", ID_OFFSET, ID_VALUE);
      end
    join
    wait_axil(4);

    // COUNTER READ AND CLEAR
    repeat (3) drop_tile();
    wait_axil(4);
    check_read("DROPPED_TILES after three dropped tiles", DROPPED_TILES_OFFSET, 32'd3);
    check_read("TILES_IN after dropped tiles", TILES_IN_OFFSET, 32'd0);
    write_register(CLEAR_OFFSET, 32'h8);
    check_read("DROPPED_TILES after its clear", DROPPED_TILES_OFFSET, 32'd0);
    drop_tile();
    wait_axil(4);
    check_read("DROPPED_TILES after one more", DROPPED_TILES_OFFSET, 32'd1);
    write_register(CONTROL_OFFSET, 32'h1);
    wait_axil(4);

    // AXI4-LITE RESET
    // A write whose AW alone was taken is dropped by the reset, and the master shares the reset,
    // so its W never comes. The register file returns to its reset values and the core goes on.
    address_phase(CONTROL_OFFSET);
    wait_axil(3);
    window = WINDOW_AXIL_RESET;
    axil_reset();
    wait_axil(8);
    window = WINDOW_NONE;
    check_read("CONTROL after the AXI4-Lite reset", CONTROL_OFFSET, 32'h0);
    check_read("DROPPED_TILES after the AXI4-Lite reset", DROPPED_TILES_OFFSET, 32'd1);
    write_register(CONTROL_OFFSET, 32'h1, 4'hF, 4, 0);
    check_read("CONTROL after a write following the reset", CONTROL_OFFSET, 32'h1);
    wait_axil(4);

    // CORE RESET
    // The register gate belongs to the AXI4-Lite domain, whose logic reset a core reset does not
    // assert, so the gate is not forced open. The slave takes no new AW, W or AR from two
    // s_axil_aclk edges after the core's port-closing edge until clk edge 4 after rst_n rises, so
    // the gate must stay shut through the reset except for transfers taken before the slave
    // closes and the edge after their commit. A write with only its AW taken waits and then
    // completes, CONTROL keeps its value and the counters return to 0.
    address_phase(UNLISTED_OFFSET);
    wait_axil(2);
    window = WINDOW_CORE_RESET;
    fork
      core_reset();
      begin
        repeat (12) @(core_quiet);
        @(axil_drive);
        fork
          begin
            data_phase(32'h1, 4'hF);
            write_response();
          end
          read_register(STATUS_OFFSET, status_value);
        join
      end
    join
    wait_axil(4);
    window = WINDOW_NONE;
    if (data_edge < core_release_edge + 4 || data_edge > core_release_edge + 12) begin
      handshake_errors++;
      $display("register gate: W taken at clk edge %0d, rst_n rose after edge %0d", data_edge, core_release_edge);
    end
    if (read_edge < core_release_edge + 4 || read_edge > core_release_edge + 12) begin
      handshake_errors++;
      $display("register gate: AR taken at clk edge %0d, rst_n rose after edge %0d", read_edge, core_release_edge);
    end
    check_value("STATUS read across the core reset", status_value, 32'h1);
    check_read("CONTROL after the core reset", CONTROL_OFFSET, 32'h1);
    check_read("DROPPED_TILES after the core reset", DROPPED_TILES_OFFSET, 32'd0);
    check_read("STATUS after the core reset", STATUS_OFFSET, 32'h1);
    wait_axil(SETTLE_CYCLES);

    // IDLE AFTER TRAFFIC
    window = WINDOW_IDLE;
    wait_axil(LATE_IDLE_CYCLES);
    window = WINDOW_NONE;
    wait_axil(2);

    // SUMMARY
    $display("register gate idle: %0d of %0d edges passed", window_passed[WINDOW_IDLE], window_edges[WINDOW_IDLE]);
    $display("register gate rule: %0d edges checked, %0d against the rule, %0d unknown", edges_checked,
             mismatches, unknown_edges);
    $display("register gate logic reset: %0d of %0d edges passed, %0d in the mid-run reset", reset_passed,
             reset_edges, window_reset_edges[WINDOW_AXIL_RESET]);
    $display("register gate core reset: %0d of %0d edges passed", window_passed[WINDOW_CORE_RESET],
             window_edges[WINDOW_CORE_RESET]);
    $display("register gate reads: %0d checked, %0d wrong", reads_checked, read_errors);

    // VERDICT
    // The idle finding comes first, because register-gate-check-base looks for it there.
    verdict = "";
    if (window_passed[WINDOW_IDLE] != 0)
      verdict = {verdict, $sformatf(", idle %0d of %0d edges passed", window_passed[WINDOW_IDLE], window_edges[WINDOW_IDLE])};
    if (window_edges[WINDOW_IDLE] != IDLE_CYCLES + LATE_IDLE_CYCLES)
      verdict = {verdict, $sformatf(", idle window of %0d edges", window_edges[WINDOW_IDLE])};
    if (mismatches != 0)
      verdict = {verdict, $sformatf(", %0d edges against the rule", mismatches)};
    if (unknown_edges != 0)
      verdict = {verdict, $sformatf(", %0d unknown edges", unknown_edges)};
    if (window_reset_edges[WINDOW_AXIL_RESET] != AXIL_RESET_CYCLES)
      verdict = {verdict, $sformatf(", %0d logic reset edges in a reset of %0d cycles",
                                    window_reset_edges[WINDOW_AXIL_RESET], AXIL_RESET_CYCLES)};
    if (reset_model_errors != 0)
      verdict = {verdict, $sformatf(", logic reset differs from the pin at %0d edges", reset_model_errors)};
    if (read_errors != 0)
      verdict = {verdict, $sformatf(", %0d of %0d reads wrong", read_errors, reads_checked)};
    if (handshake_errors != 0)
      verdict = {verdict, $sformatf(", %0d handshakes out of place around the core reset", handshake_errors)};
    if (edges_checked == 0)
      verdict = {verdict, ", no edge checked"};

    if (verdict != "") begin
      $display("REGISTER GATE CHECK FAIL: %s", verdict.substr(2, verdict.len() - 1));
      $error("register gate check failed");
    end else begin
      $display("REGISTER GATE CHECK PASS");
    end
    $finish;
  end

endmodule
