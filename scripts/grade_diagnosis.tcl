# One corner a session (ZCMP_CORNER), with that corner's SPEF alone, because several corners'
# parasitics loaded together mix their delays. The script runs itself inside a catch, so that
# any error ends it with an ERROR line.
if {![info exists ::grade_diagnosis_inside]} {
  set ::grade_diagnosis_inside 1
  if {[catch {source [info script]} error options]} {
    puts [dict get $options -errorinfo]
    puts "ERROR: $error"
    exit 1
  }
  exit 0
}

source flow/common.tcl

proc give_up {text} {
  puts "ERROR: $text"
  exit 1
}

proc register_name {instance} {
  regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $instance {}] {}
}

proc matches_any {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { return [dict get {R RVT L LVT SL SLVT} $flavour] }
  return ""
}

# The launching register's clock arrival in the path's time frame: its clock pin's arrival at
# this corner (late for setup, early for hold), moved on by whole core periods to the launching
# edge. Every register and SRAM launches on the rising edge.
proc launch_arrival {pathend npoints first_pin first_arrival} {
  global corner delay period_s
  set pins [[$pathend path] pins]
  if {[get_full_name [lindex $pins [expr {$npoints - 1}]]] ne [get_full_name $first_pin]} {
    give_up "the path to [get_full_name [get_property $pathend endpoint]] does not list its start where expected"
  }
  set clock_pin [lindex $pins $npoints]
  if {$clock_pin eq ""} { give_up "the path from [get_full_name $first_pin] has no launch clock pin" }
  set clock [get_name [get_property $pathend startpoint_clock]]
  # The rising edge's early and late arrival at this corner, as the port budgets' helper reads them.
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 6 $clock_pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    give_up "no $clock arrival at [get_full_name $clock_pin] at $corner"
  }
  set arrival [expr {1e-12 * ($delay eq "max" ? $late : $early)}]
  set edges [expr {floor(($first_arrival - $arrival) / $period_s + 1e-6)}]
  set launch [expr {$arrival + $edges * $period_s}]
  set clock_to_output [expr {$first_arrival - $launch}]
  if {$clock_to_output < 0 || $clock_to_output >= $period_s} {
    give_up "the launch arc of [get_full_name $first_pin] comes out at [expr {1e12 * $clock_to_output}] ps"
  }
  return $launch
}

# depth: cell arcs on the data path, the launching register's clock-to-output arc included;
# cells: the instances that drive those arcs; net: the sum of the wire arcs (arrival at a load
# pin less arrival at its driver); data: the data arrival less the launch clock arrival, or less
# the arrival at the input port for a port path, whose external delay lies outside the block.
proc path_figures {pathend} {
  set points [$pathend points]
  set first [lindex $points 0]
  set first_pin [$first pin]
  set first_arrival [$first arrival]
  set start_port [get_property $first_pin is_port]
  set depth 0
  set net 0.0
  set vt [dict create RVT 0 LVT 0 SLVT 0 other 0]
  set previous $first_arrival
  set index 0
  foreach point $points {
    set pin [$point pin]
    set arrival [$point arrival]
    set is_port [get_property $pin is_port]
    if {!$is_port && [get_property $pin direction] eq "output"} {
      incr depth
      set flavour [vt_of [get_property [get_cells -of_objects $pin] ref_name]]
      dict incr vt [expr {$flavour eq "" ? "other" : $flavour}]
    } elseif {$index > 0} {
      set net [expr {$net + $arrival - $previous}]
    }
    set previous $arrival
    incr index
  }
  set data_arrival $previous
  if {$start_port} {
    set origin $first_arrival
  } else {
    set origin [launch_arrival $pathend [llength $points] $first_pin $first_arrival]
  }
  set data [expr {$data_arrival - $origin}]
  set start [expr {$start_port ? [get_full_name $first_pin] : [get_full_name [get_cells -of_objects $first_pin]]}]
  dict create slack [get_property $pathend slack] start $start end [get_full_name [get_property $pathend endpoint]] \
    depth $depth vt $vt net [expr {1e12 * $net}] data [expr {1e12 * $data}]
}

# The first two levels of an instance path, without the generate indices; cells at the top are (top).
proc prefix_of {instance} {
  set levels [split $instance .]
  if {[llength $levels] < 2} { return "(top)" }
  regsub -all {\[[0-9]+\]} [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .] {} prefix
  return $prefix
}

proc classify {pathend} {
  global decision lane_check_patterns issue_register_patterns macro_masters
  set start_pin [get_property $pathend startpoint]
  set end_pin [get_property $pathend endpoint]
  set start_port [get_property $start_pin is_port]
  set end_port [get_property $end_pin is_port]
  set start_cell [expr {$start_port ? "" : [get_cells -of_objects $start_pin]}]
  set end_cell [expr {$end_port ? "" : [get_cells -of_objects $end_pin]}]
  set start [expr {$start_port ? "" : [get_full_name $start_cell]}]
  set end [expr {$end_port ? "" : [get_full_name $end_cell]}]
  set end_lib_pin [expr {$end_port ? "" : [get_property $end_pin lib_pin_name]}]
  set end_data [expr {$end_lib_pin eq "D"}]

  # 1: checks to decision, and decision to the issue registers.
  if {$end_data && [matches_any $start $lane_check_patterns] && [dict exists $decision $end]} {
    return {loop "checks -> decision"}
  }
  if {$end_data && [string match u_evaluator.u_issue.* $start] && [dict exists $decision $start] &&
      ([dict exists $decision $end] || [matches_any $end $issue_register_patterns])} {
    return {loop "decision -> issue"}
  }
  # 2: the group registers into the lanes' differences, plane offsets and flags.
  if {$end_data && [string match u_evaluator.u_issue.* $start] && [string match u_evaluator.gen_lane* $end]} { return plane }
  # 3
  if {[string match u_back.u_packer.* $end]} { return packer }
  # 4: an SRAM's output starts the path, or one of its inputs ends it.
  foreach cell [list $start_cell $end_cell] {
    if {$cell ne "" && [get_property $cell ref_name] in $macro_masters} { return sram }
  }
  # 5
  set ports {}
  if {$start_port} { lappend ports [get_full_name $start_pin] }
  if {$end_port} { lappend ports [get_full_name $end_pin] }
  if {[llength $ports]} {
    foreach port $ports { if {[string match s_axil_* $port]} { return port_axil } }
    return port_other
  }
  # 6
  if {[string match ICG* [get_property $end_cell ref_name]] && $end_lib_pin eq "ENA"} { return clock_gate }
  # 7
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $pathend $side]
    if {$clock ne "" && $clock ne "NULL" && [get_name $clock] eq "s_axil_aclk"} { return axil }
  }
  # 8
  return [list other "[prefix_of $start] -> [prefix_of $end]"]
}

# A group's failing endpoints, each with its worst path.
proc failing_paths {group} {
  global delay corner
  set paths [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] -slack_max 0 \
               -group_path_count 1000000 -endpoint_path_count 1]
  lsearch -all -inline -not -exact [lmap path $paths { expr {[get_property $path slack] < 0 ? $path : ""} }] ""
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return - }
  set middle [expr {$count / 2}]
  if {$count % 2} { return [lindex $values $middle] }
  format %g [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

proc vt_text {vt} {
  format "%d/%d/%d" [dict get $vt RVT] [dict get $vt LVT] [dict get $vt SLVT]
}

proc share {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

proc row_of {title rows} {
  set slacks [lmap row $rows { dict get $row slack }]
  set depths [lmap row $rows { dict get $row depth }]
  set vt [dict create RVT 0 LVT 0 SLVT 0 other 0]
  set net 0.0
  set data 0.0
  foreach row $rows {
    dict for {flavour count} [dict get $row vt] { dict incr vt $flavour $count }
    set net [expr {$net + [dict get $row net]}]
    set data [expr {$data + [dict get $row data]}]
  }
  set cells [expr {[dict get $vt RVT] + [dict get $vt LVT] + [dict get $vt SLVT]}]
  set vt_columns [join [lmap flavour {RVT LVT SLVT} {
    format "%5d %3.0f%%" [dict get $vt $flavour] [share [dict get $vt $flavour] $cells]
  }] "  "]
  format "%-50s %5d %8.1f %10.1f  %3d/%5s/%3d        %s  %5.1f%%" $title [llength $rows] [tcl::mathfunc::min {*}$slacks] \
    [tcl::mathop::+ {*}$slacks] [tcl::mathfunc::min {*}$depths] [median $depths] [tcl::mathfunc::max {*}$depths] \
    $vt_columns [share $net $data]
}

proc path_line {row} {
  format "    %8.1f %5d  %-8s %5.1f%% %7.1f  %s -> %s" [dict get $row slack] [dict get $row depth] [vt_text [dict get $row vt]] \
    [share [dict get $row net] [dict get $row data]] [dict get $row data] [dict get $row start] [dict get $row end]
}

proc class_tables {paths what} {
  global class_order class_title
  set rows [dict create]
  set parts [dict create loop {"checks -> decision" 1 "decision -> issue" 1}]
  set parts_rows [dict create]
  foreach path $paths {
    set class [classify $path]
    set figures [path_figures $path]
    dict lappend rows [lindex $class 0] $figures
    if {[llength $class] > 1} {
      dict set parts [lindex $class 0] [lindex $class 1] 1
      dict lappend parts_rows "[lindex $class 0]|[lindex $class 1]" $figures
    }
  }
  set counted 0
  dict for {class list} $rows { incr counted [llength $list] }
  if {$counted != [llength $paths]} { give_up "$counted of [llength $paths] failing endpoints were classed" }

  set header [format "%-50s %5s %8s %10s  %-17s  %-9s  %-9s  %-9s  %6s" class ends "WNS ps" "TNS ps" "depth min/med/max" \
                "RVT" "LVT" "SLVT" wire]
  set lines [list "Failing $what endpoints by class of their worst path" "" $header]
  foreach class $class_order {
    if {![dict exists $rows $class]} {
      lappend lines [format "%-50s %5d %8s %10s" [dict get $class_title $class] 0 - -]
      continue
    }
    lappend lines [row_of [dict get $class_title $class] [dict get $rows $class]]
    if {[dict exists $parts $class]} {
      # The parts of a class, the most failing endpoints first.
      set keys [lsort -integer -decreasing -index 1 [lmap part [dict keys [dict get $parts $class]] {
        list $part [expr {[dict exists $parts_rows "$class|$part"] ? [llength [dict get $parts_rows "$class|$part"]] : 0}]
      }]]
      foreach key $keys {
        lassign $key part count
        if {$count} {
          lappend lines [row_of "  $part" [dict get $parts_rows "$class|$part"]]
        } else {
          lappend lines [format "%-50s %5d %8s %10s" "  $part" 0 - -]
        }
      }
    }
  }
  lappend lines [format "%-50s %5d" "all classes" [llength $paths]]
  lappend lines "" "Three worst paths of each class: slack ps, depth, RVT/LVT/SLVT cells, wire share, data-path delay ps, start -> end"
  if {![llength $paths]} { lappend lines "  (no failing endpoint)" }
  foreach class $class_order {
    if {![dict exists $rows $class]} continue
    lappend lines "  [dict get $class_title $class]"
    set sorted [lsort -real -index 1 [lmap row [dict get $rows $class] { list $row [dict get $row slack] }]]
    foreach item [lrange $sorted 0 2] { lappend lines [path_line [lindex $item 0]] }
  }
  return $lines
}

# MAIN
set started [clock milliseconds]

# INPUTS
foreach name {ZCMP_CORNER ZCMP_SPEF ZCMP_DIAGNOSIS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set corner $::env(ZCMP_CORNER)
set corner_checks {slow {max setup SS} fast {min hold FF}}
if {![dict exists $corner_checks $corner]} { give_up "ZCMP_CORNER is '$corner', not one of [dict keys $corner_checks]" }
lassign [dict get $corner_checks $corner] delay check corner_tag
set other_corner [lindex [lsearch -all -inline -exact -not [dict keys $corner_checks] $corner] 0]
set spef [file normalize $::env(ZCMP_SPEF)]
set odb [file normalize $build_dir/$final_stage.odb]
set report_dir $::env(ZCMP_DIAGNOSIS)
if {![file isfile $odb]} { give_up "the layout $odb does not exist" }
if {![file isfile $spef] || ![file readable $spef]} { give_up "the SPEF $spef does not exist" }
if {[file size $spef] == 0} { give_up "the SPEF $spef is empty" }
# A hand-off SPEF names its corner; the other corner's file is refused.
if {[regexp {_(SS|TT|FF)\.spef$} $spef -> named] && $named ne $corner_tag} {
  give_up "$spef is the $named parasitics, but the $corner corner reads $corner_tag"
}
file mkdir $report_dir
set report_file $report_dir/grade_$corner.rpt
file delete -force $report_file

# DESIGN
# The kit at both corners, the routed layout and this corner's parasitics only. The parasitics
# come before the constraints, so that the port budgets' reference registers are found on the
# extracted clock tree.
read_kit
if {[catch {read_db $odb} result]} { give_up "$odb does not read: $result" }
utl::teeStringBegin
set status [catch {read_spef -corner $corner $spef} result]
set text [utl::teeStringEnd]
if {$status} { give_up "$spef does not read: $result" }
set complaints [regexp -all -inline -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text]
if {[llength $complaints]} {
  give_up "$spef does not fit $odb, [llength $complaints] complaints such as:\n[join [lrange $complaints 0 9] \n]"
}

# Functional mode as the sign-off times it: scan_en and test_mode held at 0, and the port
# budgets counted from the built clock tree.
set ::clock_tree_built 1
set ::zcmp_scan_free 0
if {[catch {read_constraints $func_sdc} result]} { give_up "$func_sdc does not read: $result" }

set scene_of [dict create]
foreach scene [sta::scenes] { dict set scene_of [$scene name] $scene }
if {![dict exists $scene_of $corner]} { give_up "the timer has no scene $corner" }

# Every net with wires carries this corner's parasitics, and the other corner none.
set nets 0
set bare 0
set foreign 0
foreach net [get_nets *] {
  incr nets
  if {[$net wire_capacitance [dict get $scene_of $corner] max] == 0} { incr bare }
  if {[dict exists $scene_of $other_corner] && [$net wire_capacitance [dict get $scene_of $other_corner] max] != 0} { incr foreign }
}
if {!$nets || $bare > 0.01 * $nets} { give_up "$bare of $nets nets have no parasitics at $corner from $spef" }
if {$foreign} { give_up "$foreign nets carry parasitics at $other_corner as well; one corner a session" }

set clk_ps [get_property [get_clocks clk] period]
set axil_ps [get_property [get_clocks s_axil_aclk] period]
if {abs($clk_ps - $clk_period) > 0.01 || abs($axil_ps - 2 * $clk_period) > 0.01} {
  give_up "the SDC clocks are clk $clk_ps ps and s_axil_aclk $axil_ps ps, but grade $grade runs clk at $clk_period ps"
}
set period_s [expr {$clk_ps * 1e-12}]
set clk_ps [format %g $clk_ps]
set axil_ps [format %g $axil_ps]
puts "grade $grade: clk $clk_ps ps, s_axil_aclk $axil_ps ps; $check at $corner ($corner_tag) from $spef"
puts "threads: [sta::thread_count] (settings $::threads, ZCMP_THREADS [expr {[info exists ::env(ZCMP_THREADS)] ? $::env(ZCMP_THREADS) : "unset"}])"
if {[info exists ::env(ZCMP_THREADS)] && [sta::thread_count] != $::env(ZCMP_THREADS)} {
  give_up "ZCMP_THREADS is $::env(ZCMP_THREADS), but the timer runs [sta::thread_count] threads"
}

# DECISION LOOP REGISTERS
# The loop has four registers (doc/specification.rst, Throughput and schedule): the issue
# unit's group operand and coefficient registers, the lanes' prediction and check registers, and
# the registered node decision. Its two halves are the lanes' check flags through the flag
# reduction into the decision, and the decision through the pixel and coefficient select into the
# issue registers. The decision registers are found, not listed: they are the issue and sequencer
# registers whose data input the check flags reach within one cycle (slot, fire, start, the
# selects and gate enables of the issue unit; the node form and tile accumulators of the
# sequencer). The lanes' check registers feed the reduction and, for the residuals, the leaf
# record SRAM only.
set lane_check_patterns {u_evaluator.gen_lane*.u_lane.plane_ok* u_evaluator.gen_lane*.u_lane.const_ok*
                         u_evaluator.gen_lane*.u_lane.residual*}
set issue_register_patterns {u_evaluator.u_issue.gen_group*.pixel_q* u_evaluator.u_issue.gen_group*.origin_sum_q*
                             u_evaluator.u_issue.gen_group*.anchor_q* u_evaluator.u_issue.gen_group*.gradient_x_q*
                             u_evaluator.u_issue.gen_group*.gradient_y_q* u_evaluator.u_issue.gen_group*.available_q*}
set check_cells [get_cells $lane_check_patterns]
if {![llength $check_cells]} { give_up "no lane check register found" }
set check_outputs [get_pins -of_objects $check_cells -filter "direction == output"]
set decision [dict create]
foreach pin [get_fanout -from $check_outputs -endpoints_only] {
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} continue
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[string match u_evaluator.u_issue.* $name] || [string match u_evaluator.u_sequencer.* $name]} {
    dict set decision $name 1
  }
}
if {![dict size $decision]} { give_up "the lane check flags reach no issue or sequencer register" }

set decision_names [lsort -unique [lmap name [dict keys $decision] { register_name $name }]]
# The RTL's registers fed by tile_leaf_now and quadrant_split_now, for comparison only.
set rtl_decision {}
foreach name {active_q slot_q fire_q start_q record_read_q record_index_q this_quadrant_q kind_quadrant_q
              kind_pair_q issue_enable_q tile_record_enable_q gen_group.start_group_q gen_group.this_select_q
              gen_group.operand_enable_q gen_group.coefficient_enable_q gen_group.unit_enable_q} {
  lappend rtl_decision u_evaluator.u_issue.$name
}
foreach name {event_form_q event_pair_form_q tile_const_acc_q tile_plane_acc_q} { lappend rtl_decision u_evaluator.u_sequencer.$name }
set decision_notes {}
foreach name $rtl_decision {
  if {$name ni $decision_names} { lappend decision_notes "$name: in the RTL's decision cone, not reached by the check flags in the netlist" }
}
foreach name $decision_names {
  if {$name ni $rtl_decision} { lappend decision_notes "$name: reached by the check flags in the netlist, not in the RTL's decision cone" }
}

# CLASSES
# The first class that matches a failing endpoint's worst path.
set class_order {loop plane packer sram port_axil port_other clock_gate axil other}
set class_title {
  loop       "1 decision loop"
  plane      "2 plane coefficients"
  packer     "3 packer shifter"
  sram       "4 SRAM"
  port_axil  "5 ports, AXI4-Lite s_axil_*"
  port_other "5 ports, other"
  clock_gate "6 clock-gate enables"
  axil       "7 AXI4-Lite internal"
  other      "8 other"
}

# FAILING ENDPOINTS
# The worst path of every failing endpoint over all path groups, and each group's figures.
set group_lines {}
set worst_of [dict create]
set design_wns ""
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} continue
  set wns [get_property [lindex $worst 0] slack]
  set failing [failing_paths $group]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst_of $end] || [get_property $path slack] < [get_property [dict get $worst_of $end] slack]} {
      dict set worst_of $end $path
    }
  }
  if {$design_wns eq "" || $wns < $design_wns} { set design_wns $wns }
  lappend group_lines [format "  %-14s WNS %9.1f ps   TNS %10.1f ps   failing %5d   worst endpoint %s" $group $wns $tns \
                         [llength $failing] [get_full_name [get_property [lindex $worst 0] endpoint]]]
}
if {![llength $group_lines]} { give_up "no path is timed for $check at $corner" }
set design_tns 0.0
dict for {end path} $worst_of { set design_tns [expr {$design_tns + [get_property $path slack]}] }
lappend group_lines [format "  %-14s WNS %9.1f ps   TNS %10.1f ps   failing %5d   (endpoints counted once)" \
                       "whole design" $design_wns $design_tns [dict size $worst_of]]
puts "$check at $corner: WNS [format %.1f $design_wns] ps, TNS [format %.1f $design_tns] ps, [dict size $worst_of] failing endpoints"

# REPORT
set lines [list "Grade diagnosis of $final_stage at grade $grade: clk $clk_ps ps, s_axil_aclk $axil_ps ps" \
             "layout $odb" "parasitics $spef, read at the $corner corner ($corner_tag) alone" \
             "constraints $func_sdc, functional mode (scan_en and test_mode held at 0), clock tree propagated" \
             "timer version [ord::openroad_version], [sta::thread_count] threads" ""]
lappend lines "Whole design, $check at $corner ($corner_tag), by path group" {*}$group_lines ""

set failing [dict values $worst_of]
if {$check eq "hold" && ![llength $failing]} {
  lappend lines "No $check failure, so no class split."
} else {
  lappend lines {*}[class_tables $failing $check] ""
  lappend lines "Decision loop registers (class 1)" \
    "  check flags:  [join [lsort -unique [lmap cell $check_cells { register_name [get_full_name $cell] }]] {, }]" \
    "  decision:     [join $decision_names {, }]" \
    "  issue:        [join [lsort -unique [lmap pattern $issue_register_patterns { register_name [string map {* {}} $pattern] }]] {, }]" \
    "  checks -> decision: from a check flag to a decision register; decision -> issue: from a decision register of the" \
    "  issue unit to a decision or issue register; both into the register's data pin (D), as are class 2's paths"
  foreach note $decision_notes { lappend lines "  note: $note" }
  lappend lines "" \
    "depth: cell arcs on the data path, the launching register's clock-to-output arc included" \
    "RVT/LVT/SLVT: data-path cells by the master's suffix (_R, _L, _SL), counted per path; SRAM macros have none" \
    "wire: sum of net delays (arrival at a load pin less arrival at its driver) over the data arrival less the launch clock" \
    "      arrival, over all the class's paths; a port path counts from the input port, its external delay left out" \
    "other: first two levels of the start and end instance paths, generate indices dropped"
}
lappend lines "" "run time [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

set stream [open $report_file.part w]
puts $stream [join $lines \n]
close $stream
file rename -force $report_file.part $report_file
puts [join $lines \n]
puts "GRADE DIAGNOSIS WRITTEN"
