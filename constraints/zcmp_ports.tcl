# PORT GROUPS
set tile_inputs   [get_ports {s_axis_tile_tvalid s_axis_tile_tdata[*] s_axis_tile_tlast}]
set tile_outputs  [get_ports s_axis_tile_tready]
set stream_inputs [get_ports {m_axis_data_tready m_axis_meta_tready}]
set stream_outputs [get_ports {m_axis_data_tvalid m_axis_data_tdata[*] m_axis_data_tlast
                               m_axis_meta_tvalid m_axis_meta_tdata[*]}]
set axil_inputs   [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                              s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs  [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                              s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set reset_inputs  [get_ports {rst_n s_axil_aresetn}]
set test_inputs   [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs  [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late  -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram7_256x32}]
