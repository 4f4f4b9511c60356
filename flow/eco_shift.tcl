source [file join [file dirname [info script]] common.tcl]

# The flow times the functional constraints with scan left free, but the reset inputs have no
# hold check there, while the tester drives them in shift mode. This round reads the shift
# constraints alone and mends hold under them; the functional round follows.
set ::clock_tree_built 1
read_kit
read_db $build_dir/10_fill.odb
read_constraints $shift_sdc
set rules $kit_dir/rcx_patterns.rules

# ROUTED TIMING
extract_parasitics -ext_model_file $rules -for_timing
proc worst_hold {} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set hold_slack [worst_hold]
puts [format "shift mode: worst hold %.1f ps" $hold_slack]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build_dir/11_eco_shift_before.rpt

# REPAIR
if {$hold_slack < $eco_shift_hold_margin} {
  remove_fillers
  # Ends that meet hold here are timed by the functional round too, so only those that miss
  # are padded.
  repair_routed_timing -rounds $eco_rounds -hold_margin $eco_shift_hold_margin \
    -hold_args [list -hold_missed_only -hold_beyond $eco_hold_beyond] -skip_design \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer [lindex $route_signal_layers 0] \
                      -top_routing_layer [lindex $route_signal_layers 1]]
  filler_placement $filler_cells
  global_connect
  extract_parasitics -ext_model_file $rules -for_timing
  set hold_slack [worst_hold]
  puts [format "shift mode after repair: worst hold %.1f ps" $hold_slack]
} else {
  puts "nothing to repair"
}

# CHECKS
check_supply_pins
if {[catch {check_placement -verbose} result]} { fail "placement is not legal: $result" }
set faults [check_wiring]
if {$faults} { fail "$faults wiring faults" }

# REPORTS
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build_dir/11_eco_shift.rpt

save_stage 11_eco_shift
