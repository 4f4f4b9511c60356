source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_reports.tcl]

set ::clock_tree_built 1
open_stage 7_clock_tree
set_wire_rc -clock -layer $clock_wire_layer

# LAYERS
# M1 holds the cell pins and rails, so signal wires start on M2 and only reach down for access.
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# ROUTE
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build_dir/8_global_route_congestion.rpt
estimate_parasitics -global_routing
report_slack_by_group 8_global_route_first

# TIMING
global_route -start_incremental
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_max_utilization
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# The kit has no antenna rules and no diode, so a finding here can only be bridged in metal.
set antennas [check_antennas -report_file $build_dir/8_global_route_antennas.rpt]
if {$antennas} {
  repair_antennas "" -jumper_only
  set antennas [check_antennas]
}
puts "$antennas antenna violations"

# CHECKS
global_connect
check_supply_pins
check_constrained
if {[catch {check_placement -verbose} result]} { fail "placement is not legal: $result" }

# REPORTS
report_slack_by_group 8_global_route
report_clock_arrivals
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/8_global_route_drv.rpt

save_stage 8_global_route
