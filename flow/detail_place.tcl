source [file join [file dirname [info script]] common.tcl]

open_stage 5_1_spares
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

# DESIGN RULES
repair_design -max_utilization $repair_max_utilization

# scan_en reaches every scan flop, so it must leave this step as a buffer tree.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set fanout [llength [$scan_enable getITerms]]
if {$fanout > 64} { fail "scan_en still drives $fanout pins without a buffer tree" }
puts "scan_en drives $fanout pins through its buffer tree"

detailed_placement

# TIMING
# Hold waits for the tree. With ideal clocks it padded the SRAM and port inputs for skews
# that the tree then changed, and the padding stayed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring

# CHECKS
global_connect
check_supply_pins
check_constrained
if {[catch {check_placement -verbose} result]} { fail "placement is not legal: $result" }

# REPORTS
estimate_parasitics -placement
report_slack_by_group 6_detail_place
report_design_area
set unit_report $build_dir/6_detail_place_units.rpt
close [open $unit_report w]
foreach unit {u_front u_evaluator u_back u_control} {
  foreach group {clk s_axil_aclk} {
    report_checks -path_delay max -scenes slow -path_group $group -to [get_cells $unit.*] \
      -group_path_count 3 -fields {fanout capacitance} >> $unit_report
    report_checks -path_delay min -scenes fast -path_group $group -to [get_cells $unit.*] \
      -group_path_count 1 >> $unit_report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_detail_place_drv.rpt

save_stage 6_detail_place
write_verilog -remove_cells [list $tap_cell] $build_dir/6_detail_place.v
