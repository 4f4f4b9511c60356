module parent_top (clk, axil_clk, rst_n, axil_rst_n,
                   tile_valid_in, tile_bit_in, data_ready_in, awvalid_in,
                   tile_ready_out, data_valid_out, data_bit_out, awready_out, rdata_bit_out);
  input clk;
  input axil_clk;
  input rst_n;
  input axil_rst_n;
  input tile_valid_in;
  input tile_bit_in;
  input data_ready_in;
  input awvalid_in;
  output tile_ready_out;
  output data_valid_out;
  output data_bit_out;
  output awready_out;
  output rdata_bit_out;

  wire tie_low;
  wire tile_valid;
  wire data_ready;
  wire awvalid;
  wire tile_ready;
  wire data_valid;
  wire awready;
  wire [191:0] tile_data;
  wire [255:0] data;
  wire [31:0] rdata;

  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));

  // LAUNCH REGISTERS
  DFFHQNx1_ASAP7_75t_R u_tile_valid (.CLK(clk), .D(tile_valid_in), .QN(tile_valid));
  DFFHQNx1_ASAP7_75t_R u_tile_bit (.CLK(clk), .D(tile_bit_in), .QN(tile_data[0]));
  DFFHQNx1_ASAP7_75t_R u_data_ready (.CLK(clk), .D(data_ready_in), .QN(data_ready));
  DFFHQNx1_ASAP7_75t_R u_awvalid (.CLK(axil_clk), .D(awvalid_in), .QN(awvalid));

  // BLOCK
  zcmp u_zcmp (
    .clk(clk),
    .s_axil_aclk(axil_clk),
    .rst_n(rst_n),
    .s_axil_aresetn(axil_rst_n),
    .scan_en(tie_low),
    .test_mode(tie_low),
    .s_axis_tile_tvalid(tile_valid),
    .s_axis_tile_tdata(tile_data),
    .s_axis_tile_tready(tile_ready),
    .m_axis_data_tready(data_ready),
    .m_axis_data_tvalid(data_valid),
    .m_axis_data_tdata(data),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_rdata(rdata)
  );

  // CAPTURE REGISTERS
  DFFHQNx1_ASAP7_75t_R u_tile_ready (.CLK(clk), .D(tile_ready), .QN(tile_ready_out));
  DFFHQNx1_ASAP7_75t_R u_data_valid (.CLK(clk), .D(data_valid), .QN(data_valid_out));
  DFFHQNx1_ASAP7_75t_R u_data_bit (.CLK(clk), .D(data[0]), .QN(data_bit_out));
  DFFHQNx1_ASAP7_75t_R u_awready (.CLK(axil_clk), .D(awready), .QN(awready_out));
  DFFHQNx1_ASAP7_75t_R u_rdata_bit (.CLK(axil_clk), .D(rdata[0]), .QN(rdata_bit_out));
endmodule
