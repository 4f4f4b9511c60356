// AXI4-Lite handshakes for one outstanding write and one outstanding read.
module zcmp_axil_slave (
  input  logic       s_axil_aclk,
  input  logic       scan_en,
  input  logic       reset_ports,
  input  logic       reset_logic,
  input  logic       core_reset_ports,  // clk domain
  input  logic       core_reset_logic,  // clk domain

  input  logic       s_axil_awvalid,
  output logic       s_axil_awready,
  input  logic       s_axil_wvalid,
  output logic       s_axil_wready,
  output logic       s_axil_bvalid,
  input  logic       s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic       s_axil_arvalid,
  output logic       s_axil_arready,
  output logic       s_axil_rvalid,
  input  logic       s_axil_rready,
  output logic [1:0] s_axil_rresp,

  output logic       register_clk,      // gated s_axil_aclk for the register file
  output logic       address_taken,     // AW handshake on this edge
  output logic       data_taken,        // W handshake on this edge
  output logic       write_commit,      // the later of the two
  output logic       read_taken         // AR handshake on this edge
);

  logic closed;
  logic address_held;
  logic data_held;
  logic awready_next;
  logic wready_next;
  logic arready_next;
  logic gate_enable;
  logic register_enable;

  // HANDSHAKES
  assign address_taken = s_axil_awvalid & s_axil_awready;
  assign data_taken = s_axil_wvalid & s_axil_wready;
  assign read_taken = s_axil_arvalid & s_axil_arready;
  assign write_commit = (address_taken | address_held) & (data_taken | data_held);

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // READY
  // The core resets are read here straight from the clk domain, which is timed as
  // synchronous with this one, so the readys close at the first edge that sees them.
  assign closed = reset_logic | core_reset_ports | core_reset_logic;
  assign awready_next = ~address_taken & ~address_held & (~s_axil_bvalid | s_axil_bready) & ~closed;
  assign wready_next = ~data_taken & ~data_held & (~s_axil_bvalid | s_axil_bready) & ~closed;
  assign arready_next = ~read_taken & (~s_axil_rvalid | s_axil_rready) & ~closed;

  // PORT REGISTERS
  always_ff @(posedge s_axil_aclk) begin
    if (reset_ports) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_awready <= awready_next;
      s_axil_wready <= wready_next;
      s_axil_arready <= arready_next;
      s_axil_bvalid <= write_commit | (s_axil_bvalid & ~s_axil_bready);
      s_axil_rvalid <= read_taken | (s_axil_rvalid & ~s_axil_rready);
    end
  end

  // REGISTER CLOCK GATE
  // Open only for an edge that carries a handshake, a commit or a logic reset, and for the
  // edge after a commit, where the register file drops its counter clear level. A valid is
  // not known an edge ahead, so unlike the other gates this enable is not registered, and the
  // port budget leaves it half of the s_axil_aclk period.
  always_ff @(posedge s_axil_aclk) begin
    gate_enable <= write_commit;
  end

  assign register_enable = reset_logic | address_taken | data_taken | read_taken | write_commit | gate_enable;

  zcmp_clock_gate u_register_gate (
    .clk         (s_axil_aclk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // WRITE HALVES
  always_ff @(posedge register_clk) begin
    if (reset_logic) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_taken | address_held) & ~write_commit;
      data_held <= (data_taken | data_held) & ~write_commit;
    end
  end

endmodule
