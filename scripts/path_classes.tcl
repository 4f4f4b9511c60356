# The script runs itself inside a catch, so that any Tcl error ends it with an ERROR line and
# exit 1 rather than a report cut short.
if {![info exists ::path_classes_inside]} {
  set ::path_classes_inside 1
  if {[catch {source [info script]} error options]} {
    puts [dict get $options -errorinfo]
    puts "ERROR: $error"
    exit 1
  }
  exit 0
}

source flow/common.tcl

# INPUTS
if {![info exists ::env(ZCMP_PATH_STAGE)]} { fail "ZCMP_PATH_STAGE is not set" }
set kind $::env(ZCMP_PATH_STAGE)
set spef [expr {[info exists ::env(ZCMP_SPEF)] ? $::env(ZCMP_SPEF) : ""}]
switch -- $kind {
  placed  { set stage 6_detail_place }
  routed  { set stage $final_stage }
  default { fail "ZCMP_PATH_STAGE is '$kind', not placed or routed" }
}
set odb $build_dir/$stage.odb
if {![file isfile $odb]} { fail "$odb does not exist" }
if {$spef ne ""} {
  if {$kind ne "routed"} { fail "a placed layout has no extracted parasitics, but ZCMP_SPEF names $spef" }
  if {![file isfile $spef] || [file size $spef] == 0} { fail "the SPEF $spef does not exist or is empty" }
  if {[regexp {_(TT|FF)\.spef$} $spef -> tag]} { fail "$spef holds the $tag parasitics, and the classes are timed at SS" }
}
set report_file $build_dir/path_classes_$kind.rpt
file delete -force $report_file

# DESIGN
# Functional mode as sign-off times it, with scan_en and test_mode held at 0.
set ::zcmp_scan_free 0
read_kit
read_db $odb
set block [ord::get_db_block]

# PARASITICS
# The placed layout is timed as the placement stage times it, with ideal clocks. The routed one
# gets its SS SPEF before the constraints, as at sign-off, so that the port budgets' reference
# registers are found on the extracted tree. Without a SPEF it gets the global-route estimate,
# which needs the wire RC from the constraints first.
if {$kind eq "placed"} {
  read_constraints $func_sdc
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  estimate_parasitics -placement
  set parasitics "estimated from the placement (estimate_parasitics -placement), clocks ideal"
} elseif {$spef ne ""} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  set status [catch {read_spef -corner slow $spef} result]
  set text [utl::teeStringEnd]
  if {$status} { fail "$spef does not read: $result" }
  set complaints [regexp -all -inline -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text]
  if {[llength $complaints]} {
    fail "$spef does not fit $odb, [llength $complaints] complaints such as:\n[join [lrange $complaints 0 9] \n]"
  }
  read_constraints $func_sdc
  set parasitics "SS SPEF $spef, clocks propagated"
} else {
  set ::clock_tree_built 1
  read_constraints $func_sdc
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes (estimate_parasitics -global_routing, no SPEF given), clocks propagated"
}

# The lane count of the layout must be the grade's, or the classes below would look for the
# wrong registers.
set layout_lanes [llength [get_cells -quiet u_evaluator.gen_lane*.u_lane.plane_ok*]]
if {$layout_lanes != $lanes} { fail "$odb has $layout_lanes lanes, but grade $grade has $lanes" }

# PATH FIGURES
# depth: cell arcs on the data path, the launching register's clock-to-output arc included.
proc path_figures {path} {
  set depth 0
  foreach point [$path points] {
    set pin [$point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr depth }
  }
  set start_pin [get_property $path startpoint]
  set start [expr {[get_property $start_pin is_port] ? [get_full_name $start_pin] : [get_full_name [get_cells -of_objects $start_pin]]}]
  dict create slack [get_property $path slack] depth $depth start $start end [get_full_name [get_property $path endpoint]]
}

# The timer keeps the setup check of a scan flop's SI pin with scan_en held at 0, so scan hops
# are passed over here. Functional paths come first in slack order, ahead of the hops.
proc worst_path {from to} {
  set arguments {}
  if {$from ne ""} { lappend arguments -from $from }
  if {$to ne ""} { lappend arguments -to $to }
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack {*}$arguments] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port] && [get_property $end lib_pin_name] in {SI SE}} continue
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc cells_of {class patterns} {
  set cells [get_cells -quiet $patterns]
  if {![llength $cells]} { fail "class '$class' matches no cell with $patterns" }
  return $cells
}

# DECISION LOOP REGISTERS
# As in flow/loop_paths.tcl: a decision register is an issue register whose data input the lane
# check flags reach within one cycle, or such a sequencer register whose output reaches an issue
# register within one cycle.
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

set checks [cells_of "checks -> decision" {u_evaluator.gen_lane*.u_lane.plane_ok* u_evaluator.gen_lane*.u_lane.const_ok*
                                          u_evaluator.gen_lane*.u_lane.residual*}]
set issue [cells_of "decision -> issue" u_evaluator.u_issue.*]
set decision {}
foreach pin [data_ends [get_pins -of_objects $checks -filter "direction == output"] {u_evaluator.u_issue.* u_evaluator.u_sequencer.*}] {
  set cell [get_cells -of_objects $pin]
  if {![string match u_evaluator.u_issue.* [get_full_name $cell]]} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength [data_ends $outputs u_evaluator.u_issue.*]]} continue
  }
  lappend decision $cell
}
if {![llength $decision]} { fail "class 'checks -> decision' finds no register that steers the issue" }

# CLASSES
# Each row is a title and the start and end objects of its paths; an empty side takes every start
# or end. Classes may share a path (a node-stack read by the packer is both SRAM and packer).
set rows {}
lappend rows [list loop "checks -> decision" $checks [get_pins -of_objects $decision -filter "lib_pin_name == D"]]
lappend rows [list loop "decision -> issue" $decision [get_pins -of_objects $issue -filter "lib_pin_name == D"]]

lappend rows [list coefficients "issue group registers -> lanes" \
  [cells_of coefficients {u_evaluator.u_issue.gen_group*.anchor_q* u_evaluator.u_issue.gen_group*.gradient_x_q*
                          u_evaluator.u_issue.gen_group*.gradient_y_q* u_evaluator.u_issue.gen_group*.origin_sum_q*}] \
  [cells_of coefficients u_evaluator.gen_lane*]]

lappend rows [list packer "any start -> packer" "" [cells_of packer u_back.u_packer.*]]

# At 16 lanes the issue stage reads its node records from the node stack, which the SRAM rows cover.
if {$lanes == 32} {
  lappend rows [list capture "coefficient unit -> issue capture registers" \
    [cells_of capture u_front.u_coefficient.*] \
    [cells_of capture {u_evaluator.u_issue.gen_records_wide.* u_evaluator.u_issue.pending_gradient_x_q*
                       u_evaluator.u_issue.pending_gradient_y_q* u_evaluator.u_issue.pending_available_q*
                       u_evaluator.u_issue.u_pending_record_gate.* u_evaluator.u_issue.u_quadrant_record_gate.*}]]
}

set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
if {![llength $macros]} { fail "class 'sram' finds no macro in $odb" }
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros] {
  set cell [get_cells [$inst getName]]
  set name [string map {\\ {}} [$inst getName]]
  lappend rows [list sram "into $name" "" $cell]
  lappend rows [list sram "out of $name" $cell ""]
}

set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {
  expr {[get_full_name $port] in {clk s_axil_aclk} ? "" : $port}
}] ""]
lappend rows [list ports "inputs -> registers" $inputs [all_registers]]
lappend rows [list ports "registers -> outputs" [all_registers] [all_outputs]]

# WORST PATHS
set class_titles {
  loop         "decision loop"
  coefficients "coefficient fan-out"
  packer       "packer"
  capture      "record capture"
  sram         "SRAM"
  ports        "ports"
}
set results {}
foreach row $rows {
  lassign $row class title from to
  set path [worst_path $from $to]
  if {$path eq ""} { fail "class '[dict get $class_titles $class]', $title, has no timed path" }
  lappend results [list $class $title [path_figures $path]]
}

# REPORT
set design [worst_path "" ""]
set format "%-20s %-70s %9s %5s  %s"
set lines [list "Worst setup paths by class, $stage of grade $grade ($lanes lanes, clk $clk_period ps)" \
             "layout $odb" "parasitics $parasitics" \
             "constraints $func_sdc, functional mode (scan_en and test_mode held at 0), slow corner (SS)" "" \
             [format $format class part "slack ps" depth "start -> end"]]
foreach class [dict keys $class_titles] {
  set members [lsearch -all -inline -index 0 $results $class]
  if {![llength $members]} {
    lappend lines [format $format [dict get $class_titles $class] "not built at $lanes lanes" - - ""]
    continue
  }
  set worst [lindex [lsort -real -index {2 1} $members] 0]
  set figures [lindex $worst 2]
  set part [expr {[llength $members] == 1 ? [lindex $worst 1] : "worst of [llength $members]"}]
  lappend lines [format $format [dict get $class_titles $class] $part \
                   [format %.1f [dict get $figures slack]] [dict get $figures depth] \
                   "[dict get $figures start] -> [dict get $figures end]"]
  if {[llength $members] == 1} continue
  foreach member $members {
    set figures [lindex $member 2]
    lappend lines [format $format "" [lindex $member 1] [format %.1f [dict get $figures slack]] [dict get $figures depth] \
                     "[dict get $figures start] -> [dict get $figures end]"]
  }
}
set figures [path_figures $design]
lappend lines "" [format $format "whole design" "" [format %.1f [dict get $figures slack]] [dict get $figures depth] \
                    "[dict get $figures start] -> [dict get $figures end]"]
lappend lines "" "decision registers: [join [lsort -unique [lmap cell $decision { regsub -all {\[[0-9]+\]|\$_.*$} [get_full_name $cell] {} }]] {, }]"

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "PATH CLASSES WRITTEN"
