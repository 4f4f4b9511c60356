source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(ZCMP_VIEWS)
set mode $::env(ZCMP_MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set handoff $views_dir/zcmp_$mode.sdc
set ::clock_tree_built 1
set ::zcmp_scan_free 0

# LIBRARIES
# One reference pin serves the views of every corner, so the helper ranks the registers
# with SS, TT and FF loaded and takes the one nearest the mean at all three.
set corner_tags {SS SS TT TT FF FF}
set threads 4
read_kit
read_db $build_dir/$final_stage.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing

# REFERENCE PINS
# The helper defines at_mean_arrival only when the constraints read it, so the command is
# wrapped after every source and each pin that it returns is kept by clock.
set reference_pins {}
set kept_arrival {
  set words [helper_at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { fail "at_mean_arrival $clock gave no reference pin: $words" }
  dict set ::reference_pins [lindex $words 1] [get_full_name [lindex $words $at+1]]
  return $words
}
proc wrap_mean_arrival {args} {
  if {[info procs ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] eq $::kept_arrival} return
  if {[info procs ::helper_at_mean_arrival] ne ""} { rename ::helper_at_mean_arrival "" }
  rename ::at_mean_arrival ::helper_at_mean_arrival
  proc ::at_mean_arrival {clock} $::kept_arrival
}
trace add execution source leave wrap_mean_arrival
read_constraints $sdc
trace remove execution source leave wrap_mean_arrival
if {![dict size $reference_pins]} { fail "$sdc asks for no reference pin" }
dict for {clock pin} $reference_pins { puts "$clock counts from $pin" }

# PLAIN COMMANDS
# The constraints run again in a child interpreter, where each object query returns its own
# text and each SDC command is kept with its file and line. The hand-off thus keeps the
# patterns as written, with the resolved pins in place of the helper's calls.
set checkout [file normalize [pwd]]
set events {}

proc keep_event {kind frame words} {
  if {![dict exists $frame file]} { fail "$kind [lindex $words 0] has no file and line" }
  lappend ::events [list $kind [file normalize [dict get $frame file]] [dict get $frame line] $words]
}

set queries {}
proc query_text {command args} {
  set words [list $command]
  foreach arg $args { lappend words [expr {[string match -* $arg] ? $arg : "{[join $arg]}"}] }
  set text "\[[join $words]\]"
  dict set ::queries $text 1
  return $text
}

proc resolved_arrival {frame clock} {
  if {![dict exists $::reference_pins $clock]} { fail "no reference pin was resolved for $clock" }
  keep_event note $frame {}
  list -clock $clock -reference_pin [query_text get_pins [list [dict get $::reference_pins $clock]]]
}

proc inline_source {frame file} {
  set path [file normalize $file]
  if {![string match $::checkout/* $path]} {
    puts "left out: source $file"
    return 0
  }
  if {[dict exists $frame file]} { keep_event source $frame {} }
  return 1
}

interp create plain
plain eval [list set ::zcmp_scan_free 0]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs all_registers} {
  plain alias $command query_text $command
}
plain alias keep_command keep_event command
plain alias resolved_arrival resolved_arrival
plain alias inline_source inline_source
plain eval {
  rename source tcl_source
  proc source {file} {
    set frame [expr {[info frame] > 1 ? [info frame -1] : {}}]
    if {[inline_source $frame $file]} { uplevel #0 [list tcl_source $file] }
  }
  proc at_mean_arrival {clock} { resolved_arrival [info frame -1] $clock }
  proc unknown {args} { keep_command [info frame -1] $args }
}
plain eval [list source $sdc]
interp delete plain

# COMMENTS
# A label in capitals is written where its section gives a command. Any other comment is
# written when the statement below it gives one, so reasons of branches that this mode
# skips stay out.
proc comment_plan {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set plan {}
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} continue
    if {[regexp {^#\s+[A-Z][A-Z0-9 ]*$} $text]} {
      dict set plan [expr {$index + 1}] [list label $text]
      continue
    }
    set next $index
    while {$next < $count && [regexp {^\s*(#.*)?$} [lindex $lines $next]]} { incr next }
    set statement [lindex $lines $next]
    set last $next
    while {![info complete $statement] && $last + 1 < $count} {
      incr last
      append statement \n [lindex $lines $last]
    }
    dict set plan [expr {$index + 1}] [list reason $text [expr {$next + 1}] [expr {$last + 1}]]
  }
  return $plan
}

proc command_text {words} {
  set out {}
  foreach word $words {
    if {[dict exists $::queries $word]} {
      lappend out $word
    } elseif {$word eq "" || [regexp {[\s\[\]$;"{}]} $word]} {
      lappend out "{$word}"
    } else {
      lappend out $word
    }
  }
  join $out
}

# HAND-OFF FILE
set mode_files {}
foreach event $events {
  if {[lindex $event 1] ni $mode_files} { lappend mode_files [lindex $event 1] }
}
set plans [dict create]
set cursors [dict create]
foreach file $mode_files {
  dict set plans $file [comment_plan $file]
  dict set cursors $file 0
}
set sources [lmap file $mode_files { string range $file [string length $checkout/] end }]

set out [open $handoff w]
puts $out "# Hand-off constraints of zcmp in $mode mode, written by flow/handoff_sdc.tcl"
puts $out "# from [join $sources { and }] on the routed layout ($final_stage)."
puts $out "# Times are in ps and loads in fF."
set noted 0
foreach event $events {
  lassign $event kind file line words
  set plan [dict get $plans $file]
  set labels [lsort -integer [lmap {number entry} $plan { expr {[lindex $entry 0] eq "label" ? $number : [continue]} }]]
  foreach number [lsort -integer [dict keys $plan]] {
    if {$number <= [dict get $cursors $file] || $number >= $line} continue
    set entry [dict get $plan $number]
    if {[lindex $entry 0] eq "label"} {
      if {[llength [lmap other $labels { expr {$other > $number && $other < $line ? $other : [continue]} }]]} continue
      puts $out "\n[lindex $entry 1]"
    } elseif {$line >= [lindex $entry 2] && $line <= [lindex $entry 3]} {
      puts $out [lindex $entry 1]
    }
  }
  dict set cursors $file [expr {max([dict get $cursors $file], $line)}]
  switch $kind {
    command { puts $out [command_text $words] }
    note {
      if {$noted} continue
      set noted 1
      puts $out "# Port delays count from the mean clock arrival at the registers. Each reference pin"
      puts $out "# below was resolved on the routed layout as the register nearest that mean at SS, TT"
      puts $out "# and FF. A flat parent prefixes it with the block's instance path."
      puts $out "# Both clocks are propagated, as the constraints' own helper does once the tree is built."
      puts $out "set_propagated_clock \[all_clocks\]"
    }
  }
}
close $out
if {!$noted} { fail "$handoff has no port budget against a reference pin" }
puts "wrote $handoff"
