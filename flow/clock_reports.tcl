# CLOCK ARRIVALS
# The port budgets count from the mean register arrival of each clock, so the registers
# behind the ports must sit near that mean at every corner, and the SRAMs must not be
# clocked ahead of the flops that feed them.
proc clock_pin_arrival {pin corner} {
  sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

proc port_registers {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $::port_register_skip { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} continue
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin lib_pin_name] ni {D CLK}} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
      dict set found [get_full_name $cell]/CLK 1
    }
  }
  dict keys $found
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Prints the spread of each group about its clock's mean and returns the widest offset of
# the port registers and the earliest lead of a macro, in ps.
proc report_clock_arrivals {} {
  set groups [list "port registers" [port_registers] macros [macro_clock_pins]]
  set port_worst 0
  set macro_lead 0
  foreach corner {slow fast} {
    foreach clock [list $::balance_reference $::balance_clock] {
      set mean [mean_clock_arrival $clock $corner]
      foreach {group names} $groups {
        set offsets {}
        foreach name $names {
          set pin [sta::find_pin $name]
          if {$clock ni [get_full_name [get_property $pin clocks]]} continue
          set arrival [clock_pin_arrival $pin $corner]
          if {$arrival ne ""} { lappend offsets [list [expr {$arrival - $mean}] $name] }
        }
        if {![llength $offsets]} continue
        set offsets [lsort -real -index 0 $offsets]
        lassign [lindex $offsets 0] low low_name
        lassign [lindex $offsets end] high high_name
        puts [format "%-4s %-12s %4d %-14s %+6.1f to %+6.1f ps about the mean of %.1f ps (%s, %s)" \
                $corner $clock [llength $offsets] $group $low $high $mean $low_name $high_name]
        if {$group eq "macros"} {
          set macro_lead [expr {max($macro_lead, -$low)}]
        } else {
          set port_worst [expr {max($port_worst, abs($low), abs($high))}]
        }
      }
    }
  }
  list $port_worst $macro_lead
}
