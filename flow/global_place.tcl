source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# PLACEMENT
global_placement -timing_driven -skip_io -density $place_density -random_seed $place_seed

# CHECKS
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { fail "$unplaced instances are not placed" }

# The scan inputs are open until the next stage, so only they may lack a constraint here.
check_constrained */SI

estimate_parasitics -placement
report_slack_by_group 4_global_place

save_stage 4_global_place
