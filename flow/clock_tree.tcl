source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_reports.tcl]

open_stage 6_detail_place
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# PORT BUFFERS
# Every input that switches gets a buffer of its own, so that no port meets logic directly
# and later repairs have a fixed cell to start from. The clock inputs get their trees, and
# the scan controls their buffer trees. Outputs leave registers, buffers or inverters.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $port_buffer_skip} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer]
}
# Setup repair would take the buffers out again where it gains.
if {[llength $port_buffers]} { set_dont_touch $port_buffers }
puts "[llength $port_buffers] inputs buffered"
detailed_placement
estimate_parasitics -placement

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr

# PORT BUDGETS
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# TREE BALANCE
# Both clocks are timed as one synchronous pair, but the AXI4-Lite tree is far smaller and
# comes out early. A chain of buffers at its root brings its mean register arrival up to
# that of the core clock at the slow corner, which holds at the fast one within a few ps.
proc arrival_gap {} {
  expr {[mean_clock_arrival $::balance_reference slow] - [mean_clock_arrival $::balance_clock slow]}
}
set root_net [[[ord::get_db_block] findBTerm $balance_clock] getNet]
set chain {}
set gap [arrival_gap]
puts [format "%s arrives %.1f ps before %s" $balance_clock $gap $balance_reference]
while {$gap > $balance_tolerance && [llength $chain] < $balance_limit} {
  set buffer [insert_buffer -buffer_cell $balance_buffer -net [$root_net getName] -buffer_name ${balance_clock}_delay]
  lappend chain $buffer
  estimate_parasitics -placement
  set gap [arrival_gap]
}
if {$gap > $balance_tolerance} { fail "$balance_clock is still [format %.1f $gap] ps early after [llength $chain] buffers" }
set_dont_touch $chain
foreach corner {slow fast} {
  puts [format "%-4s mean arrival %-12s %.1f ps, %-12s %.1f ps" $corner \
          $balance_reference [mean_clock_arrival $balance_reference $corner] \
          $balance_clock [mean_clock_arrival $balance_clock $corner]]
}
puts "[llength $chain] buffers at the root of $balance_clock"

# ARRIVALS
# The tree builder balances the SRAM clock pins with the registers here, so they stay on
# the tree and this checks that none is clocked ahead of the flops.
lassign [report_clock_arrivals] port_offset macro_lead
if {$macro_lead > $clock_macro_lead} { fail "an SRAM is clocked [format %.1f $macro_lead] ps ahead of the flops" }

# TIMING
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $clock_tree_setup_margin -max_utilization $repair_max_utilization
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $clock_tree_hold_margin -max_utilization $repair_max_utilization
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_supply_pins
check_constrained

# REPORTS
estimate_parasitics -placement
report_slack_by_group 7_clock_tree
report_clock_arrivals
report_design_area

save_stage 7_clock_tree
