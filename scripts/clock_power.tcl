source flow/settings.tcl

proc give_up {text} {
  puts "ERROR: $text"
  puts "CLOCK POWER FAILED"
  exit 1
}

# INPUTS
foreach name {ZCMP_DEF ZCMP_SPEF ZCMP_VCD ZCMP_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
foreach name {ZCMP_DEF ZCMP_SPEF ZCMP_VCD} {
  if {![file exists $::env($name)]} { give_up "$::env($name) does not exist" }
}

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
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_def $::env(ZCMP_DEF)
set block [ord::get_db_block]
set_thread_count 4
source constraints/zcmp_func.sdc
read_spef $::env(ZCMP_SPEF)
read_vcd -scope zcmp_tb/dut $::env(ZCMP_VCD)

# CLOCK NETWORK
# Buffers and gates from both clock ports down to the register and SRAM clock pins.
set buffers {}
set gates {}
set nets {}
set frontier [list [[$block findBTerm clk] getNet] [[$block findBTerm s_axil_aclk] getNet]]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend buffers [$inst getName]
    } else {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
    }
  }
}

# INSTANCE POWER
proc instance_power {text count} {
  set rows [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)$} $line -> internal switching leakage total name]} {
      dict set rows [string map {\\ ""} $name] [list $internal $switching $leakage]
    }
  }
  if {[dict size $rows] != $count} { give_up "report_power gave [dict size $rows] of $count instances" }
  return $rows
}
# Names with escaped bus brackets are found one at a time: in a list the query misses them.
proc power_text {names} {
  set cells [lmap name $names { get_cells $name }]
  sta::with_output_to_variable text { report_power -instances $cells -digits 6 }
  return $text
}
set buffer_power [instance_power [power_text $buffers] [llength $buffers]]
set gate_power [instance_power [power_text $gates] [llength $gates]]

# SWITCHING BY LOAD
# The timer books a net's switching power on its driver. It is split here by the share of the
# net's capacitance that each kind of load and the wire hold.
proc load_kind {master pin} {
  if {[string match fakeram* $master] || [string match fakeregfile* $master]} { return sram_pins }
  if {[string match ICG* $master]} { return gate_pins }
  if {[regexp {^(BUF|INV|HB)} $master]} { return buffer_pins }
  if {$pin eq "CLK"} { return flop_pins }
  return other_pins
}
set share [dict create wire 0 buffer_pins 0 gate_pins 0 flop_pins 0 sram_pins 0 other_pins 0]
set unread {}
foreach net $nets {
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] } }
  if {$driver eq ""} continue
  if {[dict exists $buffer_power $driver]} {
    set switching [lindex [dict get $buffer_power $driver] 1]
  } elseif {[dict exists $gate_power $driver]} {
    set switching [lindex [dict get $gate_power $driver] 1]
  } else {
    continue
  }
  sta::with_output_to_variable text { report_net -digits 6 [get_nets [$net getName]] }
  if {![regexp -line {^\s*Wire capacitance: ([0-9.e+-]+)} $text -> wire] ||
      ![regexp -line {^\s*Total capacitance: ([0-9.e+]+)(?:-([0-9.e+]+))?$} $text -> low high]} {
    lappend unread [$net getName]
    continue
  }
  if {$high eq ""} { set high $low }
  set total [expr {($low + $high) / 2.0}]
  if {$total <= 0} continue
  dict set share wire [expr {[dict get $share wire] + $switching * $wire / $total}]
  foreach {- name master low high} [regexp -all -inline -line {^\s*(\S+) input \((\S+)\) ([0-9.e+]+)(?:-([0-9.e+]+))? } $text] {
    if {$high eq ""} { set high $low }
    set kind [load_kind $master [lindex [split $name /] end]]
    dict set share $kind [expr {[dict get $share $kind] + $switching * ($low + $high) / 2.0 / $total}]
  }
}
if {[llength $unread]} { give_up "report_net was not understood for [llength $unread] nets, such as [lrange $unread 0 4]" }

# GROUPS OF THE TIMER
sta::with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> clock_group]} { give_up "report_power has no Clock row" }

# REPORT
proc sum {rows index} {
  set total 0.0
  foreach {name values} $rows { set total [expr {$total + [lindex $values $index]}] }
  return $total
}
set lines [list "Clock network power at TT of [file tail $::env(ZCMP_DEF)] with the activity of [file tail $::env(ZCMP_VCD)], in mW" ""]
lappend lines [format "%-36s %8.4f  (%d buffers)" "tree buffers, internal and leakage" \
                 [expr {1e3 * ([sum $buffer_power 0] + [sum $buffer_power 2])}] [llength $buffers]]
lappend lines [format "%-36s %8.4f  (%d gates)" "clock gates, internal and leakage" \
                 [expr {1e3 * ([sum $gate_power 0] + [sum $gate_power 2])}] [llength $gates]]
foreach {kind label} {wire "switching of the wires" buffer_pins "switching of buffer inputs" gate_pins "switching of clock gate inputs"
                      flop_pins "switching of flop clock pins" sram_pins "switching of SRAM clock pins" other_pins "switching of other pins"} {
  lappend lines [format "%-36s %8.4f" $label [expr {1e3 * [dict get $share $kind]}]]
}
set sum_of_parts [expr {[sum $buffer_power 0] + [sum $buffer_power 1] + [sum $buffer_power 2] + [sum $gate_power 0] + [sum $gate_power 1] + [sum $gate_power 2]}]
lappend lines [format "%-36s %8.4f" "clock network" [expr {1e3 * $sum_of_parts}]]
lappend lines [format "%-36s %8.4f" "timer's Clock group" [expr {1e3 * $clock_group}]]
lappend lines "" "The flops' own internal power on clock edges is in the timer's Sequential group, not above."
set stream [open $::env(ZCMP_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "CLOCK POWER WRITTEN"
