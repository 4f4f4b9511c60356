# TARGETS
set idle_limit_pct 15.0
set quarter_limit_pct 40.0
set runs {idle quarter workload}
set annotated_minimum_pct 95.0

proc give_up {text} {
  puts "FAIL $text"
  puts "POWER CHECK FAILED"
  exit 1
}

# INPUTS
# ZCMP_POWER_DIR holds, for every run, the bench log (RUN.log), the dump log (RUN_dump.log)
# and the activity of its power window (RUN.vcd).
foreach name {ZCMP_DEF ZCMP_POWER_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set def_file $::env(ZCMP_DEF)
set run_dir $::env(ZCMP_POWER_DIR)
set spef_file [expr {[info exists ::env(ZCMP_SPEF)] ? $::env(ZCMP_SPEF) : ""}]
foreach file [concat [list $def_file flow/settings.tcl constraints/zcmp_func.sdc] [expr {$spef_file ne "" ? [list $spef_file] : {}}]] {
  if {![file exists $file]} { give_up "$file does not exist" }
}
foreach run $runs {
  foreach file [list $run_dir/$run.log $run_dir/${run}_dump.log $run_dir/$run.vcd] {
    if {![file exists $file]} { give_up "$file does not exist: run make power-runs" }
  }
}
if {[catch {source flow/settings.tcl} result]} { give_up "flow/settings.tcl does not read: $result" }
set stage [file rootname [file tail $def_file]]

# BENCH LOGS
# Each run must have passed its own checks and printed its window exactly once.
proc read_lines {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  split $text \n
}

proc figure {lines name file} {
  set values [lsearch -all -inline -regexp $lines "^FIGURE $name "]
  if {[llength $values] != 1} { give_up "$file prints FIGURE $name [llength $values] times" }
  set value [lindex $values 0 2]
  if {![string is double -strict $value]} { give_up "$file: FIGURE $name is not a number: $value" }
  return $value
}

set windows [dict create]
set verdicts [dict create]
foreach run $runs {
  set lines [read_lines $run_dir/$run.log]
  set from [figure $lines power_from_ns $run_dir/$run.log]
  set to [figure $lines power_to_ns $run_dir/$run.log]
  if {$to <= $from} { give_up "$run: power window $from to $to ns is empty" }
  dict set windows $run [list $from $to]
  if {[llength [lsearch -all -regexp $lines {^BENCH PASS$}]] == 1 && [lsearch -regexp $lines {^BENCH FAIL}] < 0} {
    dict set verdicts $run PASS
  } elseif {[lsearch -regexp $lines {^BENCH FAIL}] >= 0} {
    dict set verdicts $run FAIL
  } else {
    give_up "$run_dir/$run.log has no bench verdict"
  }

  set dump [lsearch -inline -regexp [read_lines $run_dir/${run}_dump.log] {^POWER DUMP }]
  if {![regexp {^POWER DUMP (\S+) from (\S+) ns to (\S+) ns$} $dump -> vcd dump_from dump_to]} {
    give_up "$run_dir/${run}_dump.log has no POWER DUMP line"
  }
  if {[file tail $vcd] ne "$run.vcd"} { give_up "$run_dir/${run}_dump.log dumped $vcd, not $run.vcd" }
  if {abs($dump_from - $from) > 0.05 || abs($dump_to - $to) > 0.05} {
    give_up "$run: the dump covers $dump_from to $dump_to ns, the bench window is $from to $to ns"
  }
}
set scene_cycles [figure [read_lines $run_dir/workload.log] scene_tile_cycles $run_dir/workload.log]

# DESIGN AT TT
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
foreach vt $vt_flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
}
# The SRAMs have a typical view only, which is the right one here. Their power is left out.
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
if {[catch {read_def $def_file} result]} { give_up "$def_file does not read: $result" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$def_file holds no design" }
set_thread_count 4
source constraints/zcmp_func.sdc

# PARASITICS
# A routed layout needs its extracted SPEF. A placed one gets wires estimated from placement,
# which makes every figure below an estimate.
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} { incr routed_nets }
}
set routed [expr {$signal_nets > 0 && $routed_nets > 0.5 * $signal_nets}]
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
  set estimate 0
} elseif {$routed} {
  give_up "$def_file is routed ($routed_nets of $signal_nets nets), so its power needs the extracted SPEF in ZCMP_SPEF"
} else {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, $stage is not routed"
  set estimate 1
}

# CLOCK TREE
# Before the tree is built, clk drives its gates and flops directly and no clock buffer is counted.
set clock_tree 0
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { give_up "port clk is unconnected in $def_file" }
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { set clock_tree 1 }
}
if {!$clock_tree} { set estimate 1 }

# POWER PER RUN
# A clock whose period in the dump differs from the constraints, or a dump without changes, stops the check.
proc power_of_run {run vcd} {
  utl::teeStringBegin
  read_vcd -scope zcmp_tb/dut $vcd
  set messages [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^\[WARNING STA-145[0-3]\].*$} $messages]
  if {[llength $faults]} { give_up "$run: $vcd does not fit the design:\n[join [lrange $faults 0 9] \n]" }
  sta::with_output_to_variable annotation { report_activity_annotation }
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    give_up "$run: the annotation report is not understood:\n$annotation"
  }

  sta::with_output_to_variable report { report_power -digits 6 }

  # Each run's whole report is kept beside its activity, as one of the hand-off power reports.
  set report_file [open $::run_dir/${run}_power.rpt w]
  puts $report_file "Power of run $run at TT, window [join [dict get $::windows $run] { to }] ns"
  puts $report_file $report
  close $report_file

  set rows [dict create]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total] ||
        ![string is double -strict $total]} {
      give_up "$run: the power report has no $group row:\n$report"
    }
    dict set rows $group [list $internal $switching $leakage $total]
  }
  set cells_w [expr {[lindex [dict get $rows Total] 3] - [lindex [dict get $rows Macro] 3] - [lindex [dict get $rows Pad] 3]}]
  set leakage_w [expr {[lindex [dict get $rows Total] 2] - [lindex [dict get $rows Macro] 2] - [lindex [dict get $rows Pad] 2]}]
  list $cells_w [lindex [dict get $rows Clock] 3] [lindex [dict get $rows Sequential] 3] \
    [lindex [dict get $rows Combinational] 3] $leakage_w [lindex [dict get $rows Macro] 3] \
    [expr {100.0 * $annotated / ($annotated + $unannotated)}]
}

set results [dict create]
foreach run $runs {
  dict set results $run [power_of_run $run $run_dir/$run.vcd]
}

# REPORT
puts "Standard-cell power at TT of $stage, parasitics $parasitics"
puts "Power in mW. The standard cells (cells) split into the timer's clock, sequential and combinational groups."
puts [format "%-9s %-18s %-5s %8s %8s %10s %13s %8s %8s %9s" run "window ns" bench cells clock sequential combinational leakage macros annotated]
set faults {}
foreach run $runs {
  lassign [dict get $results $run] cells_w clock_w sequential_w combinational_w leakage_w macro_w annotated_pct
  lassign [dict get $windows $run] from to
  puts [format "%-9s %-18s %-5s %8.4f %8.4f %10.4f %13.4f %8.4f %8.3f %8.1f%%" $run "$from to $to" [dict get $verdicts $run] \
          [expr {1e3 * $cells_w}] [expr {1e3 * $clock_w}] [expr {1e3 * $sequential_w}] [expr {1e3 * $combinational_w}] \
          [expr {1e3 * $leakage_w}] [expr {1e3 * $macro_w}] $annotated_pct]
  if {[dict get $verdicts $run] ne "PASS"} { lappend faults "the $run run failed its own checks ($run_dir/$run.log)" }
  if {$annotated_pct < $annotated_minimum_pct} {
    lappend faults [format "the $run run gives activity for %.1f%% of the pins, under %.0f%%" $annotated_pct $annotated_minimum_pct]
  }
}

set full_w [lindex [dict get $results workload] 0]
if {$full_w <= 0} { give_up "the workload run gives no standard-cell power" }
set idle_pct [expr {100.0 * [lindex [dict get $results idle] 0] / $full_w}]
set quarter_pct [expr {100.0 * [lindex [dict get $results quarter] 0] / $full_w}]

# With equal energy per tile, quarter/full = I + (1 - I) x T/32 for the scene's tile interval T.
set share [expr {$scene_cycles / 32.0}]
set expected_pct [expr {$idle_pct + (100.0 - $idle_pct) * $share}]
puts [format "idle/full     %6.2f%%  limit %4.0f%%" $idle_pct $idle_limit_pct]
puts [format "quarter/full  %6.2f%%  limit %4.0f%%  (%.2f%% expected from idle/full and T = %.2f cycles)" \
        $quarter_pct $quarter_limit_pct $expected_pct $scene_cycles]
if {$idle_pct > $idle_limit_pct} { lappend faults [format "idle/full is %.2f%%, over %.0f%%" $idle_pct $idle_limit_pct] }
if {$quarter_pct > $quarter_limit_pct} { lappend faults [format "quarter/full is %.2f%%, over %.0f%%" $quarter_pct $quarter_limit_pct] }
if {$spef_file eq ""} { puts "ESTIMATE: wires are estimated from placement, so these ratios are estimates" }
if {!$clock_tree} { puts "ESTIMATE: $stage has no clock tree yet, so its power is missing from every run" }

foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} {
  puts "POWER CHECK FAILED"
  exit 1
}
puts "POWER CHECK PASSED[expr {$estimate ? { (estimate)} : {}}]"
