source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 8_global_route

# ROUTE
detailed_route -output_drc $build_dir/9_detail_route_drc.rpt \
  -bottom_routing_layer [lindex $route_signal_layers 0] -top_routing_layer [lindex $route_signal_layers 1] \
  -droute_end_iter $detail_route_iterations -or_seed $detail_route_seed -verbose 1
# The check prints its count, the remaining markers are mended in place.
proc router_markers {} {
  utl::teeStringBegin
  detailed_route -check_only -output_drc $::build_dir/9_detail_route_drc.rpt
  set text [utl::teeStringEnd]
  if {![regexp {.*Number of violations = ([0-9]+)} $text -> count]} { fail "the router check gave no count" }
  return $count
}
set markers [router_markers]
if {$markers} {
  finish_route
  set markers [router_markers]
}
set faults [check_wiring]
puts "$markers router markers, $faults wiring faults"
if {$markers || $faults} { fail "$markers router markers and $faults wiring faults remain" }

# ANTENNAS
set antennas [check_antennas -report_file $build_dir/9_detail_route_antennas.rpt]
puts "$antennas antenna violations"

# CHECKS
global_connect
check_supply_pins

# REPORTS
save_stage 9_detail_route
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_slack_by_group 9_detail_route
report_design_area
