# TARGET
set spec_chains 8

proc give_up {text} {
  puts "FAIL $text"
  puts "SCAN TRACE FAILED"
  exit 1
}

# INPUTS
foreach name {ZCMP_NETLIST ZCMP_CHAIN_REPORT ZCMP_CHAIN_ARGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set netlist $::env(ZCMP_NETLIST)
set chain_report $::env(ZCMP_CHAIN_REPORT)
foreach file [list $netlist $chain_report flow/settings.tcl] {
  if {![file exists $file]} { give_up "$file does not exist" }
}
if {[catch {source flow/settings.tcl} result]} { give_up "flow/settings.tcl does not read: $result" }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
if {[catch {read_verilog $netlist; link_design zcmp} result]} { give_up "$netlist does not link: $result" }
set block [ord::get_db_block]

proc plain {name} { string map {\\ ""} $name }

# SPARE FLOPS
# A spare flop that no ECO has used has every input on a tie cell and its output open. It holds
# no state of the design, so it is counted apart; a used one counts like any other flop.
proc unused_spare {inst} {
  if {![string match spare_* [string map {\\ ""} [$inst getName]]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
      continue
    }
    if {$net eq "NULL"} { return 0 }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  return 1
}

# STITCHING REPORT
set reported [dict create]
set stream [open $chain_report]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^chain (\d+) clock (\S+) +flops +(\d+) first (\S+) last (\S+)$} $line -> index clock count first last]} {
    close $stream
    give_up "$chain_report: line not understood: $line"
  }
  dict set reported $index [list $clock $count [plain $first] [plain $last]]
}
close $stream
if {[dict size $reported] != $spec_chains} {
  give_up "$chain_report lists [dict size $reported] chains, the specification asks for $spec_chains"
}

# CHAIN TRACE
# From a net, the next element of a chain is the one SI pin or scan_out port that the net
# reaches through buffers and inverters. Functional fan-out of the same net is passed over.
proc next_element {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net inverted
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend frontier [list $output $inverted] }
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend frontier [list $output [expr {!$inverted}]] }
      }
    }
  }
  return $found
}

set on_chains [dict create]
set arguments {}
set faults 0
puts [format "%-6s %-12s %6s %8s  %s" chain clock flops inverts "first and last flop"]
for {set index 0} {$index < $spec_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { give_up "scan_in\[$index\] is missing or unconnected" }
  set net [$bterm getNet]
  set flops {}
  set inversions 0
  set end ""
  while {1} {
    set found [next_element $net]
    if {[llength $found] != 1} {
      set names [lmap element $found { plain [expr {[lindex $element 0] eq "flop" ? [[lindex $element 1] getName] : [lindex $element 1]}] }]
      give_up "chain $index after [llength $flops] flops reaches [llength $found] next elements: [join [lrange $names 0 4] {, }]"
    }
    lassign [lindex $found 0] kind element inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end $element
      break
    }
    if {[dict exists $on_chains $element]} { give_up "chain $index runs into [plain [$element getName]] a second time" }
    dict set on_chains $element $index
    lappend flops $element
    incr inversions
    set net [[$element findITerm QN] getNet]
    if {$net eq "NULL"} { give_up "chain $index stops at [plain [$element getName]], whose QN is open" }
  }

  set first [plain [[lindex $flops 0] getName]]
  set last [plain [[lindex $flops end] getName]]
  set invert [expr {$inversions % 2}]
  lassign [dict get $reported $index] clock count reported_first reported_last
  puts [format "%-6d %-12s %6d %8s  %s ... %s" $index $clock [llength $flops] [expr {$invert ? "yes" : "no"}] $first $last]
  if {$end ne "scan_out\[$index\]"} {
    puts "FAIL chain $index ends at $end, not at scan_out\[$index\]"
    incr faults
  }
  if {[llength $flops] != $count || $first ne $reported_first || $last ne $reported_last} {
    puts "FAIL chain $index differs from $chain_report: $count flops from $reported_first to $reported_last"
    incr faults
  }
  lappend arguments "+chain_length_$index=[llength $flops]" "+chain_invert_$index=$invert"
}

# SCAN FLOPS OFF EVERY CHAIN
set off_chains {}
set spares 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chains $inst]} {
    if {[unused_spare $inst]} { incr spares; continue }
    lappend off_chains [plain [$inst getName]]
  }
}
puts "[dict size $on_chains] scan flops on $spec_chains chains, [llength $off_chains] on none, $spares unused spare flops off the chains"
if {[llength $off_chains]} {
  puts "FAIL scan flops on no chain, such as [join [lrange $off_chains 0 4] {, }]"
  incr faults
}
if {$faults} {
  puts "SCAN TRACE FAILED"
  exit 1
}

set stream [open $::env(ZCMP_CHAIN_ARGS) w]
puts $stream [join $arguments \n]
close $stream
puts "SCAN TRACE PASSED"
