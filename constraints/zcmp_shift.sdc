# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name s_axil_aclk -period 10000 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may be 20 ps apart at the parent, as in functional mode.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks s_axil_aclk]
set_clock_uncertainty -setup 50 -from [get_clocks s_axil_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks s_axil_aclk]
set_clock_uncertainty -hold 28 -from [get_clocks s_axil_aclk] -to [get_clocks clk]

source [file join [file dirname [info script]] zcmp_ports.tcl]

# TEST CONTROLS
# Shift mode: every flop takes its scan input, and test_mode hands both resets to the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival s_axil_aclk]

set core_inputs [get_ports {rst_n scan_in[*]}]
set axil_only_inputs [get_ports s_axil_aresetn]

foreach {ports outside} [list $tile_inputs $core_outside $stream_inputs $core_outside \
                              $core_inputs $core_outside $axil_inputs $axil_outside \
                              $axil_only_inputs $axil_outside] {
  set_input_delay {*}$outside -max 4000 $ports
  set_input_delay {*}$outside -min 0    $ports
}
foreach {ports outside} [list $tile_outputs $core_outside $stream_outputs $core_outside \
                              $test_outputs $core_outside $axil_outputs $axil_outside] {
  set_output_delay {*}$outside -max 4000 $ports
  set_output_delay {*}$outside -min 0    $ports
}
