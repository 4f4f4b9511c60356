source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(ZCMP_BUILD)
# The routed stage that the views and reports read: the base's last stage, or the metal ECO's.
set final_stage [expr {[info exists ::env(ZCMP_FINAL_STAGE)] ? $::env(ZCMP_FINAL_STAGE) : "12_eco"}]
set ::zcmp_scan_free 1

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# LIBRARIES
proc read_kit {} {
  global tech_lef cell_lefs macro_masters kit_dir lib_dir vt_flavours corner_tags
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }

  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    foreach vt $vt_flavours {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
      }
    }
    # The macros have one typical view, read at both corners and derated by the SDC.
    foreach macro $macro_masters { read_liberty -corner $corner $lib_dir/$macro.lib }
  }
  set_dont_use $::dont_use_cells
  set_thread_count $::threads
}

# CONSTRAINTS
# A constraint whose object query matches nothing is only a warning in the timer, so the
# warnings are caught here and stop the run.
proc read_constraints {sdc} {
  utl::teeStringBegin
  uplevel #0 [list source $sdc]
  set text [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no objects).*$} $text]
  if {[llength $misses]} {
    fail "[llength $misses] constraints in $sdc match nothing:\n[join $misses \n]"
  }
  source $::kit_dir/setRC.tcl
}

proc open_stage {name} {
  read_kit
  read_db $::build_dir/$name.odb
  read_constraints $::func_sdc
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# STAGE CHECKS
proc check_constrained {{skip_pins ""}} {
  sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  set faults {}
  foreach line [split $text \n] {
    if {![regexp {^  (\S+)$} $line -> line]} continue
    if {$skip_pins ne "" && [string match $skip_pins $line]} continue
    # Spare flops have their clock tied low until an ECO uses them.
    if {[string match spare_*/CLK $line]} continue
    # The timer also lists endpoints whose hold check an exception removed on purpose
    # (the reset synchronizers' first stage); those with a setup or delay bound pass.
    set pattern [string map {[ \\[ ] \\]} $line]
    # Behind the tree the timer also lists inputs that drive nothing, which are no endpoints.
    if {[string first / $line] < 0} {
      set net [[[ord::get_db_block] findBTerm $line] getNet]
      if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    }
    set pin [expr {[string first / $line] >= 0 ? [get_pins $pattern] : [get_ports $pattern]}]
    sta::with_output_to_variable report [list report_checks -to $pin -path_delay max]
    if {[string match "*slack*" $report]} continue
    lappend faults $line
  }
  if {[llength $faults]} {
    fail "[llength $faults] endpoints are unconstrained, such as:\n[join [lrange $faults 0 19] \n]"
  }
  puts "every endpoint is constrained"
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} { fail "[llength $open] supply pins are unconnected, such as [lrange $open 0 9]" }
  puts "every supply pin is connected"
}

# The keep-out box in database units, snapped outwards to the site and row grid.
proc keepout_box {} {
  global keepout_share
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set side [um [expr {$keepout_share * [dbu [$die dy]]}]]
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set row [[$first_row getSite] getHeight]
  set x1 [expr {[$die xMax] - $side}]
  set y1 [expr {[$die yMax] - $side}]
  set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $site) * $site}]
  set y1 [expr {[$core yMin] + (($y1 - [$core yMin]) / $row) * $row}]
  list $x1 $y1 [$die xMax] [$die yMax]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set keepout [keepout_box]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [inst_box $inst]
    lassign $box x1 y1 x2 y2
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    if {$x1 < [lindex $core_box 0] || $y1 < [lindex $core_box 1] ||
        $x2 > [lindex $core_box 2] || $y2 > [lindex $core_box 3]} { lappend faults "$name leaves the core" }
    if {[overlaps $box $keepout]} { lappend faults "$name enters the keep-out" }
    set grid [expr {max(1, round(0.001 * [$block getDbUnitsPerMicron]))}]
    if {$x1 % $grid || $y1 % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "$name is turned ([$inst getOrient]), so its M4 supply pins run across the M5 straps" }
    foreach other $macros {
      if {$other ne $inst && [overlaps $box [inst_box $other]]} { lappend faults "$name overlaps [$other getName]" }
    }
  }
  if {[llength $faults]} { fail "illegal macro placement:\n[join $faults \n]" }
  puts "[llength $macros] macros are legal"
}

# REPORTS
# Worst and total negative slack of each path group: setup at the slow corner, hold at the fast one.
proc report_slack_by_group {stage} {
  set lines [list "stage $stage"]
  foreach {delay corner} {max slow min fast} {
    foreach group {clk s_axil_aclk} {
      set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group $group -group_path_count 1]
      if {![llength $worst]} { lappend lines [format "%-4s %-6s %-12s no paths" $delay $corner $group]; continue }
      set failing [find_timing_paths -path_delay $delay -scenes $corner -path_group $group \
                     -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
      set total 0.0
      foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
      lappend lines [format "%-4s %-6s %-12s WNS %9.1f ps  TNS %11.1f ps  failing %d" \
                       $delay $corner $group [get_property [lindex $worst 0] slack] $total [llength $failing]]
    }
  }
  set report [open $::build_dir/${stage}_slack.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
