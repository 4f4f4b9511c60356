source [file join [file dirname [info script]] common.tcl]

# DECISION LOOP PATHS
# The two halves of the evaluator's loop, on the final layout at SS with its parasitics: the lane
# checks into the registered decisions, and the decisions into the issue registers.
# The clocks are propagated through the routed tree, as at sign-off. Without the flag the
# constraints keep them ideal, which read the loop up to 90 ps better than sign-off at 909 ps.
set ::clock_tree_built 1
open_stage $final_stage
read_spef -corner slow $::env(ZCMP_SPEF)
set report $build_dir/loop_paths.rpt

set lanes [get_cells u_evaluator.gen_lane*]
set evaluator [get_cells {u_evaluator.u_sequencer.* u_evaluator.u_issue.*}]
set issue [get_cells u_evaluator.u_issue.*]
if {![llength $lanes] || ![llength $issue]} { fail "no lane or issue register found" }

puts "checks to decision"
report_checks -path_delay max -scenes slow -from $lanes -to $evaluator -group_path_count 1 -fields {fanout} > $report
puts "decision to issue"
report_checks -path_delay max -scenes slow -from $issue -to $issue -group_path_count 1 -fields {fanout} >> $report
foreach line [split [exec grep -E "^Startpoint|^Endpoint|slack" $report] \n] { puts $line }
