# SPEED GRADE
# The core clock period in ps is the grade's: 1000 for the 1.0 GHz grade and 909 for the 1.1 GHz
# grade. flow/settings.tcl sets ZCMP_CLK_PERIOD for the grade that it builds, and each grade's
# sign-off configuration sets it for its modes. The port budgets below stay in ps in both grades.
if {![info exists ::env(ZCMP_CLK_PERIOD)] || ![string is integer -strict $::env(ZCMP_CLK_PERIOD)]} {
  error "zcmp_func.sdc: ZCMP_CLK_PERIOD must give the grade's core clock period in ps"
}
set clk_period $::env(ZCMP_CLK_PERIOD)

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]

# The parent makes s_axil_aclk by dividing clk by two, so its rising edge comes with every
# other clk edge and the two domains are timed as one synchronous pair.
create_clock -name s_axil_aclk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports s_axil_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The parent keeps the skew between the two clock pins within 20 ps, which is added between the domains.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks s_axil_aclk]
set_clock_uncertainty -setup 50 -from [get_clocks s_axil_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks s_axil_aclk]
set_clock_uncertainty -hold 28 -from [get_clocks s_axil_aclk] -to [get_clocks clk]

source [file join [file dirname [info script]] zcmp_ports.tcl]

# TEST CONTROLS
# Functional mode holds scan and test off. The flow reads this file with ::zcmp_scan_free set,
# so that the scan paths behind scan_en and test_mode stay timed and get hold repair.
if {![info exists ::zcmp_scan_free] || !$::zcmp_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival s_axil_aclk]

set_input_delay  {*}$core_outside -max 450 $tile_inputs
set_input_delay  {*}$core_outside -min 0   $tile_inputs
set_output_delay {*}$core_outside -max 450 $tile_outputs
set_output_delay {*}$core_outside -min 0   $tile_outputs

set_input_delay  {*}$core_outside -max 500 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 500 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

set_input_delay  {*}$axil_outside -max 1000 $axil_inputs
set_input_delay  {*}$axil_outside -min 0    $axil_inputs
set_output_delay {*}$axil_outside -max 1000 $axil_outputs
set_output_delay {*}$axil_outside -min 0    $axil_outputs

# RESETS
# Both resets are asynchronous and enter through two-stage synchronizers, so the wire to the
# first stage is bounded by one core period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# TEST PORTS
if {[info exists ::zcmp_scan_free] && $::zcmp_scan_free} {
  set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
  # Scan setup is judged in shift mode at 10 ns, so the flow only repairs hold behind these inputs.
  set_false_path -setup -from $test_inputs
}

set_input_delay  {*}$core_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 500 $test_outputs
set_output_delay {*}$core_outside -min 0   $test_outputs

# Nothing samples the chain outputs outside shift mode.
set_false_path -to $test_outputs
