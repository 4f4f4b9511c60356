source [file join [file dirname [info script]] common.tcl]

# DECISION LOOP PATHS
# The two halves of the evaluator's loop, on the final layout at SS with its parasitics: the lane
# checks into the registered decisions, and the decisions into the issue registers.
# The clocks are propagated through the routed tree, as at sign-off. Without the flag the
# constraints keep them ideal, which read the loop up to 90 ps better than sign-off at 909 ps.
set ::clock_tree_built 1
set spef [expr {[info exists ::env(ZCMP_SPEF)] ? $::env(ZCMP_SPEF) : ""}]
if {![file isfile $spef]} { fail "no SS parasitics at '$spef'; write the views first" }
open_stage $final_stage
read_spef -corner slow $spef
set report $build_dir/loop_paths.rpt

# LOOP REGISTERS
# The decision registers are found from the netlist, because the lane count moves them. At 16
# lanes the node decisions go straight from the checks into the issue registers. At 32 the tile
# decision is taken a cycle later from the sequencer's event register, and the issue stage also
# holds captured node records that no decision drives. A decision register is an issue register
# whose data input the check flags reach within one cycle, or such a sequencer register whose
# output reaches an issue register within one cycle.
set checks [get_cells {u_evaluator.gen_lane*.u_lane.plane_ok* u_evaluator.gen_lane*.u_lane.const_ok*
                       u_evaluator.gen_lane*.u_lane.residual*}]
set issue [get_cells u_evaluator.u_issue.*]
if {![llength $checks] || ![llength $issue]} { fail "no lane check or issue register found" }

proc data_ends {pins patterns} {
  set ends {}
  foreach pin [get_fanout -from $pins -endpoints_only] {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend ends $pin; break }
    }
  }
  return $ends
}

set decision {}
foreach pin [data_ends [get_pins -of_objects $checks -filter "direction == output"] {u_evaluator.u_issue.* u_evaluator.u_sequencer.*}] {
  set cell [get_cells -of_objects $pin]
  if {![string match u_evaluator.u_issue.* [get_full_name $cell]]} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength [data_ends $outputs u_evaluator.u_issue.*]]} continue
  }
  lappend decision $cell
}
if {![llength $decision]} { fail "the check flags reach no register that steers the issue" }
set decision_inputs [get_pins -of_objects $decision -filter "lib_pin_name == D"]
set issue_inputs [get_pins -of_objects $issue -filter "lib_pin_name == D"]
set decision_names [lsort -unique [lmap cell $decision { regsub -all {\[[0-9]+\]|\$_.*$} [get_full_name $cell] {} }]]
puts "$lanes lanes, [llength $checks] check flags, [llength $decision] decision registers:\n  [join $decision_names "\n  "]"

proc slack_lines {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  llength [regexp -all -inline -line {slack \(} $text]
}

puts "checks to decision"
report_checks -path_delay max -scenes slow -from $checks -to $decision_inputs -group_path_count 1 -fields {fanout} > $report
if {[slack_lines $report] < 1} { fail "checks to decision has no timed path" }
set first [slack_lines $report]
puts "decision to issue"
report_checks -path_delay max -scenes slow -from $decision -to $issue_inputs -group_path_count 1 -fields {fanout} >> $report
if {[slack_lines $report] == $first} { fail "decision to issue has no timed path" }
foreach line [split [exec grep -E "^Startpoint|^Endpoint|slack" $report] \n] { puts $line }
