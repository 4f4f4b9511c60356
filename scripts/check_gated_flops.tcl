# TARGET
set gated_limit_pct 90.0

proc give_up {text} {
  puts "FAIL $text"
  puts "GATING CHECK FAILED"
  exit 1
}

# INPUTS
# ZCMP_DEF names a layout and ZCMP_NETLIST a netlist, exactly one of them.
set def_file [expr {[info exists ::env(ZCMP_DEF)] ? $::env(ZCMP_DEF) : ""}]
set netlist [expr {[info exists ::env(ZCMP_NETLIST)] ? $::env(ZCMP_NETLIST) : ""}]
if {($def_file eq "") == ($netlist eq "")} { give_up "give either ZCMP_DEF or ZCMP_NETLIST" }
set source_file [expr {$def_file ne "" ? $def_file : $netlist}]
if {![file exists $source_file]} { give_up "$source_file does not exist" }
if {![file exists flow/settings.tcl]} { give_up "flow/settings.tcl is missing" }
if {[catch {source flow/settings.tcl} result]} { give_up "flow/settings.tcl does not read: $result" }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
if {$def_file ne ""} {
  if {[catch {read_def $def_file} result]} { give_up "$def_file does not read: $result" }
} else {
  if {[catch {read_verilog $netlist; link_design zcmp} result]} { give_up "$netlist does not link: $result" }
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$source_file holds no design" }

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

# CLOCK TRACE
# Each clock net is traced once and the answer kept, because thousands of flops share a net.
set sources [dict create]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} $master
}

# An enable that is constant, or undriven, leaves the gate always open.
proc enable_is_live {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} { return 0 }
    if {![is_repeater $master]} { return 1 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc clock_source {net depth} {
  global sources
  if {$net eq "NULL"} { return [list unconnected ""] }
  if {[dict exists $sources $net]} { return [dict get $sources $net] }
  if {$depth > 64} { return [list loop [$net getName]] }

  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set result [list root [$bterm getName]] }
  }
  if {$result eq ""} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set result [list undriven [$net getName]]
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[enable_is_live [[$inst findITerm ENA] getNet]]} {
          set result [list gate [$inst getName]]
        } else {
          set result [list open_gate [$inst getName]]
        }
      } elseif {[is_repeater $master]} {
        set result [clock_source [[$inst findITerm A] getNet] [expr {$depth + 1}]]
      } else {
        set result [list logic "$master/[[$driver getMTerm] getName]"]
      }
    }
  }
  dict set sources $net $result
  return $result
}

proc module_of {name} {
  set name [string map {\\ ""} $name]
  set cut [string last . $name]
  expr {$cut < 0 ? "(top)" : [string range $name 0 [expr {$cut - 1}]]}
}

# FLOPS
set flops 0
set spares 0
set gated 0
set gates [dict create]
set ungated [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} continue
  if {[unused_spare $inst]} { incr spares; continue }
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { give_up "[$inst getName] ($master) has no CLK pin" }
  lassign [clock_source [$clock_pin getNet] 0] kind detail
  if {$kind eq "gate"} {
    incr gated
    dict incr gates $detail
    continue
  }
  set reason [switch -- $kind {
    root        { format "clock port %s" $detail }
    open_gate   { format "gate with a constant enable" }
    unconnected { format "clock pin unconnected" }
    undriven    { format "clock net undriven" }
    logic       { format "clocked by %s" $detail }
    default     { format "clock trace ends in a loop" }
  }]
  dict incr ungated [list [module_of [$inst getName]] $reason]
}
if {$flops == 0} { give_up "$source_file holds no flops" }

# REPORT
set share [expr {100.0 * $gated / $flops}]
puts "Gated flops in $source_file"
puts [format "flops %d, gated %d through %d clock gates, ungated %d" $flops $gated [dict size $gates] [expr {$flops - $gated}]]
puts [format "unused spare flops %d, not counted" $spares]
if {[dict size $ungated]} {
  puts "ungated flops by module:"
  puts [format "  %6s  %-36s %s" flops reason module]
  set rows [lsort -integer -decreasing -index 1 [lmap {key count} $ungated { list $key $count }]]
  foreach row $rows {
    lassign $row key count
    lassign $key module reason
    puts [format "  %6d  %-36s %s" $count $reason $module]
  }
}

if {$share < $gated_limit_pct} {
  puts [format "FAIL %.2f%% of flops are gated, under the target of %.0f%%" $share $gated_limit_pct]
  puts "GATING CHECK FAILED"
  exit 1
}
puts [format "PASS %.2f%% of flops are gated, target %.0f%%" $share $gated_limit_pct]
puts "GATING CHECK PASSED"
