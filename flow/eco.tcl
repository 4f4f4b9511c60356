source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_reports.tcl]

set ::clock_tree_built 1
open_stage 11_eco_shift
set block [ord::get_db_block]
set rules $kit_dir/rcx_patterns.rules

# ROUTED TIMING
extract_parasitics -ext_model_file $rules -for_timing
report_slack_by_group 12_eco_before

proc worst_slack {delay corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set setup_slack [worst_slack max slow]
set hold_slack [worst_slack min fast]
set limit_faults [regexp -all -line {VIOLATED} $limits]
puts [format "routed: setup %.1f ps at SS, hold %.1f ps at FF, %d limit violations" $setup_slack $hold_slack $limit_faults]

# REPAIR
# Only a routed design that misses gets a round; fillers come out for it and go back after.
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $limit_faults} {
  remove_fillers
  # Hold padding goes only to ends that miss the margin, because most ends sit just above it
  # after the router and a round that pads them all costs hundreds of cells.
  repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -hold_args [list -hold_missed_only -hold_beyond $eco_hold_beyond] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer [lindex $route_signal_layers 0] \
                      -top_routing_layer [lindex $route_signal_layers 1]]
  filler_placement $filler_cells
  global_connect
  extract_parasitics -ext_model_file $rules -for_timing
} else {
  puts "nothing to repair"
}

# CHECKS
check_supply_pins
check_constrained
if {[catch {check_placement -verbose} result]} { fail "placement is not legal: $result" }
set faults [check_wiring]
if {$faults} { fail "$faults wiring faults" }
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $port_buffer_skip} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { lappend bare [$bterm getName]; break }
  }
}
if {[llength $bare]} { fail "[llength $bare] inputs meet other cells than buffers: [lrange $bare 0 9]" }

# REPORTS
report_slack_by_group 12_eco
report_clock_arrivals
report_design_area
report_clock_skew -scenes slow > $build_dir/12_eco_skew.rpt
report_clock_skew -hold -scenes fast >> $build_dir/12_eco_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/12_eco_drv.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/12_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $build_dir/12_eco_hold.rpt

save_stage 12_eco
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/12_eco.v
