source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_reports.tcl]

open_stage 6_detail_place
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# PORT BUFFERS
# Every input that switches gets a buffer of its own, so that no port meets logic directly
# and later repairs have a fixed cell to start from. The clock inputs get their trees, and
# the scan controls their buffer trees. Outputs leave registers, buffers or inverters.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $port_buffer_skip} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  # A buffer that an earlier repair put there serves as the port's own, and is kept as one.
  set load [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$load getMaster] getName]]} {
    lappend port_buffers [$load getName]
    continue
  }
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer]
}
# Setup repair would take the buffers out again where it gains.
if {[llength $port_buffers]} { set_dont_touch $port_buffers }
puts "[llength $port_buffers] inputs buffered"
detailed_placement
estimate_parasitics -placement

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr

# PORT BUDGETS
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# TREE BALANCE
# Both clocks are timed as one synchronous pair, but the AXI4-Lite tree is far smaller and
# comes out early. A chain of buffers at its root brings its mean register arrival up to
# that of the core clock at the slow corner, which holds at the fast one within a few ps.
proc arrival_gap {} {
  expr {[mean_clock_arrival $::balance_reference slow] - [mean_clock_arrival $::balance_clock slow]}
}
set root_net [[[ord::get_db_block] findBTerm $balance_clock] getNet]
set chain {}
set gap [arrival_gap]
puts [format "%s arrives %.1f ps before %s" $balance_clock $gap $balance_reference]
while {$gap > $balance_tolerance && [llength $chain] < $balance_limit} {
  set buffer [insert_buffer -buffer_cell $balance_buffer -net [$root_net getName] -buffer_name ${balance_clock}_delay]
  lappend chain $buffer
  estimate_parasitics -placement
  set gap [arrival_gap]
}
if {$gap > $balance_tolerance} { fail "$balance_clock is still [format %.1f $gap] ps early after [llength $chain] buffers" }
set_dont_touch $chain
foreach corner {slow fast} {
  puts [format "%-4s mean arrival %-12s %.1f ps, %-12s %.1f ps" $corner \
          $balance_reference [mean_clock_arrival $balance_reference $corner] \
          $balance_clock [mean_clock_arrival $balance_clock $corner]]
}
puts "[llength $chain] buffers at the root of $balance_clock"

# SCAN ORDER
# The chains were stitched by location before the tree existed, so nearly every shift hop
# joined flops on two leaf buffers and took the skew between them into its hold check. Each
# chain keeps its flops and its ends, and its flops are taken leaf by leaf, the leaves in the
# order in which the stitched chain first met them.
# A hop may pass buffers or inverter pairs that repair put on a long or loaded output net. The
# trace goes through them, and those that only served a hop are removed afterwards.
proc next_scan_pin {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        if {[llength [$out getBTerms]]} {
          if {[string match scan_out* [[lindex [$out getBTerms] 0] getName]]} { lappend found $iterm }
          continue
        }
        lappend frontier $out
        lappend ::hop_buffers $inst
      }
    }
  }
  return $found
}

proc chain_of {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set head ""
  while {1} {
    set next [next_scan_pin $net]
    if {[llength $next] != 1} { fail "chain $index forks or breaks after [llength $flops] flops" }
    set inst [[lindex $next 0] getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      set port [[lindex [[[$inst findITerm Y] getNet] getBTerms] 0] getName]
      if {$port ne "scan_out\[$index\]"} { fail "chain $index ends at $port" }
      return [list $head $flops [lindex $next 0]]
    }
    if {$head eq ""} { set head [[lindex $next 0] getNet] }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc leaf_of {flop} { [[$flop findITerm CLK] getNet] getName }

set stitched [dict create]
set stream [open $build_dir/scan_chains.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) } $line -> index clock]} { dict set stitched $index $clock }
}
close $stream
if {[dict size $stitched] != $scan_chains} { fail "$build_dir/scan_chains.rpt lists [dict size $stitched] chains" }
set hop_buffers {}
set lines {}
set hops 0
set leaf_hops 0
proc stitch {head order tail} {
  set previous $head
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
}

for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [chain_of $index] head flops tail
  set groups [dict create]
  foreach flop $flops { dict lappend groups [leaf_of $flop] $flop }
  set order [concat {*}[dict values $groups]]
  if {[llength $order] != [llength $flops]} { fail "chain $index lost flops in its new order" }
  stitch $head $order $tail
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    incr hops
    if {[leaf_of $launch] eq [leaf_of $capture]} { incr leaf_hops }
  }
  set line [format "chain %d clock %-12s flops %5d first %s last %s" $index [dict get $stitched $index] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  lappend lines $line
}
set record [open $build_dir/scan_chains.rpt w]
puts $record [join $lines \n]
close $record
set removed 0
set left [lsort -unique $hop_buffers]
set progress 1
while {$progress} {
  set progress 0
  foreach buffer $left {
    set out [[$buffer findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
    odb::dbInst_destroy $buffer
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    set left [lsearch -all -inline -exact -not $left $buffer]
    incr removed
    set progress 1
  }
}
puts "scan chains reordered: $leaf_hops of $hops hops stay on one leaf buffer, $removed hop buffers removed"
estimate_parasitics -placement

# SRAM CLOCKS
# Every SRAM input needs 50 ps of hold, and the SRAM's own clock gate and the buffer after it
# put its clock pin behind the flops that feed it, so each input took two or three hold cells.
# Each SRAM gate now takes its clock from the level of the tree that brings the clock pin
# ahead of the register mean by the set lead. Setup into the SRAMs has over 200 ps to spare.
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
      return [[$inst findITerm A] getNet]
    }
  }
  return ""
}

set mean [mean_clock_arrival $balance_reference fast]
set slow_mean [mean_clock_arrival $balance_reference slow]
foreach pin [macro_clock_pins] {
  set gate_net [[[ord::get_db_block] findInst [file dirname $pin]] findITerm [file tail $pin]]
  set gate [tree_parent [$gate_net getNet]]
  set icg ""
  if {$gate ne ""} {
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set icg [[$iterm getInst] findITerm CLK] }
    }
  }
  if {$icg eq ""} { fail "$pin is not behind a clock gate and one buffer" }
  set tried {}
  set candidate [$icg getNet]
  while {$candidate ne ""} {
    $icg disconnect
    $icg connect $candidate
    estimate_parasitics -placement
    set lead [expr {$mean - [clock_pin_arrival [sta::find_pin $pin] fast]}]
    set slow_lead [expr {$slow_mean - [clock_pin_arrival [sta::find_pin $pin] slow]}]
    if {$slow_lead <= $clock_macro_lead} { lappend tried [list [expr {abs($lead - $sram_clock_lead)}] $lead $candidate] }
    if {$lead >= $sram_clock_lead} break
    set candidate [tree_parent $candidate]
  }
  if {![llength $tried]} { fail "$pin leads the flops by over $clock_macro_lead ps at SS from every level" }
  lassign [lindex [lsort -real -index 0 $tried] 0] miss lead chosen
  if {$miss > $sram_clock_lead_tolerance} {
    fail "$pin leads the register mean by [format %.1f $lead] ps at best, against [format %.0f $sram_clock_lead]"
  }
  $icg disconnect
  $icg connect $chosen
  estimate_parasitics -placement
  puts [format "%-52s %+6.1f ps ahead of the mean from %s" $pin $lead [$chosen getName]]
}

# PORT REGISTER CLOCKS
# Port budgets count from the mean register arrival, and the registers behind the ports must
# stay within 5% of the period of it. A gated branch of port registers (the ingest's data
# register) comes out late by its gate and subtree, so at the 1.1 GHz grade its gate takes its
# clock from the level of the tree that brings the branch nearest the mean at SS. The grade
# sets the offset that starts the move; the 1.0 GHz grade moves no gate.
proc gate_of {pin} {
  set net [[[[ord::get_db_block] findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
  while {$net ne ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] findITerm CLK]
      }
    }
    set net [tree_parent $net]
  }
  return ""
}

proc branch_offsets {pins mean} {
  set offsets {}
  foreach pin $pins { lappend offsets [expr {[clock_pin_arrival [sta::find_pin $pin] slow] - $mean}] }
  return [lsort -real $offsets]
}

if {$port_clock_late ne ""} {
  set slow_mean [mean_clock_arrival $balance_reference slow]
  set branches [dict create]
  set registers [port_registers]
  foreach pin $registers {
    if {$balance_reference ni [get_full_name [get_property [sta::find_pin $pin] clocks]]} continue
    set arrival [clock_pin_arrival [sta::find_pin $pin] slow]
    if {$arrival eq "" || $arrival - $slow_mean <= $port_clock_late} continue
    set gate [gate_of $pin]
    if {$gate ne ""} { dict set branches [[$gate getInst] getName] 1 }
  }
  foreach name [dict keys $branches] {
    set gate [[[ord::get_db_block] findInst $name] findITerm CLK]
    set pins [lmap pin $registers { expr {[gate_of $pin] eq $gate ? $pin : [continue]} }]
    set tried {}
    set candidate [$gate getNet]
    while {$candidate ne ""} {
      $gate disconnect
      $gate connect $candidate
      estimate_parasitics -placement
      set offsets [branch_offsets $pins $slow_mean]
      set worst [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets end]))}]
      lappend tried [list $worst [lindex $offsets 0] [lindex $offsets end] $candidate]
      if {[lindex $offsets end] <= $port_clock_late} break
      set candidate [tree_parent $candidate]
    }
    lassign [lindex [lsort -real -index 0 $tried] 0] worst low high chosen
    if {$worst >= 0.05 * $clk_period} {
      fail "the port registers behind $name sit [format %.1f $low] to [format %+.1f $high] ps about the mean at best"
    }
    $gate disconnect
    $gate connect $chosen
    estimate_parasitics -placement
    puts [format "%-40s %4d port registers %+6.1f to %+6.1f ps about the mean from %s" $name [llength $pins] $low $high [$chosen getName]]
  }
}

# SCAN ENDS
# The scan inputs count as ports at sign-off, so at the 1.1 GHz grade a chain whose first or
# last leaf sits more than scan_end_late ps from the mean at SS, once the gates above have
# moved, starts or ends on the leaf nearest the mean instead.
proc leaf_offset {flops mean} {
  set arrival [clock_pin_arrival [sta::find_pin [[lindex $flops 0] getName]/CLK] slow]
  if {$arrival eq ""} { return 1e9 }
  expr {abs($arrival - $mean)}
}

if {$scan_end_late ne ""} {
  set moved_ends 0
  set lines {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    lassign [chain_of $index] head flops tail
    set clock [dict get $stitched $index]
    set mean [mean_clock_arrival $clock slow]
    set groups [dict create]
    foreach flop $flops { dict lappend groups [leaf_of $flop] $flop }
    set leaves [dict keys $groups]
    set first_late [expr {[leaf_offset [dict get $groups [lindex $leaves 0]] $mean] > $scan_end_late}]
    set last_late [expr {[leaf_offset [dict get $groups [lindex $leaves end]] $mean] > $scan_end_late}]
    if {[dict size $groups] > 2 && ($first_late || $last_late)} {
      set offsets [lsort -real -index 1 [lmap {leaf members} $groups { list $leaf [leaf_offset $members $mean] }]]
      if {$first_late} {
        set first [lindex $offsets 0 0]
        set groups [dict merge [dict create $first [dict get $groups $first]] $groups]
        incr moved_ends
      }
      if {$last_late} {
        set last [lindex [lsearch -inline -not -index 0 $offsets [lindex [dict keys $groups] 0]] 0]
        set members [dict get $groups $last]
        dict unset groups $last
        dict set groups $last $members
        incr moved_ends
      }
      set order [concat {*}[dict values $groups]]
      if {[llength $order] != [llength $flops]} { fail "chain $index lost flops in its new ends" }
      stitch $head $order $tail
      set flops $order
    }
    lappend lines [format "chain %d clock %-12s flops %5d first %s last %s" $index $clock [llength $flops] \
                     [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  set record [open $build_dir/scan_chains.rpt w]
  puts $record [join $lines \n]
  close $record
  puts "$moved_ends scan chain ends moved to leaves within $scan_end_late ps of the mean"
  estimate_parasitics -placement
}

# ARRIVALS
lassign [report_clock_arrivals] port_offset macro_lead
if {$macro_lead > $clock_macro_lead} { fail "an SRAM is clocked [format %.1f $macro_lead] ps ahead of the flops" }

# TIMING
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $clock_tree_setup_margin -max_utilization $repair_max_utilization
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $clock_tree_hold_margin -max_utilization $repair_max_utilization
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_supply_pins
check_constrained

# REPORTS
estimate_parasitics -placement
report_slack_by_group 7_clock_tree
report_clock_arrivals
report_design_area

save_stage 7_clock_tree
