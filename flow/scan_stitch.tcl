source [file join [file dirname [info script]] common.tcl]

open_stage 4_global_place
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back through clock gates and buffers.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni $scan_clocks} { fail "[$inst getName] is clocked from '$port', not from a scan clock" }
  dict lappend domains $port $inst
}

# CHAINS PER DOMAIN
# Each domain gets chains in proportion to its flops, at least one, so every chain has one clock.
set total 0
dict for {port flops} $domains { incr total [llength $flops] }
set shares [dict create]
set given 0
dict for {port flops} $domains {
  set share [expr {max(1, int(round(double($scan_chains) * [llength $flops] / $total)))}]
  dict set shares $port $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {port flops} $domains { llength $flops }]] 0]
dict incr shares $largest [expr {$scan_chains - $given}]

# ORDER BY LOCATION
# A domain is cut into vertical stripes of equal count, one a chain. Each chain runs down the
# west half of its stripe and back up the east half, row band by row band, because its
# scan_in and scan_out pins sit on the north edge.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {flops band descending} {
  set rows [dict create]
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set order [lsort -integer [dict keys $rows]]
  if {$descending} { set order [lreverse $order] }
  set path {}
  set east 0
  foreach key $order {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {$east} { set row [lreverse $row] }
    foreach entry $row { lappend path [lindex $entry 1] }
    set east [expr {!$east}]
  }
  return $path
}

set band [um 2.7]
set chains {}
dict for {port flops} $domains {
  set count [dict get $shares $port]
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]]
  set size [expr {int(ceil(double([llength $by_x]) / $count))}]
  for {set index 0} {$index < $count} {incr index} {
    set stripe [lmap entry [lrange $by_x [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] { lindex $entry 1 }]
    set middle [lindex [centre [lindex $stripe [expr {[llength $stripe] / 2}]]] 0]
    set west {}
    set east {}
    foreach inst $stripe {
      if {[lindex [centre $inst] 0] < $middle} { lappend west $inst } else { lappend east $inst }
    }
    set path [concat [snake $west $band 1] [snake $east $band 0]]
    lappend chains [list $middle $port $path]
  }
}

# PORTS BY CHAIN
# Chains are numbered west to east, as their scan_in pins are.
set chains [lsort -integer -index 0 $chains]
proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { fail "port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# STITCH
set record [open $build_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain middle port path
  set previous [net_of_port "scan_in\[$index\]"]
  foreach inst $path {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # The scan_out port buffer was tied low in the RTL; it now takes the chain's last output.
  set out_net [net_of_port "scan_out\[$index\]"]
  set driver ""
  foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    fail "scan_out\[$index\] is not driven by a port buffer"
  }
  set input [[$driver getInst] findITerm A]
  $input disconnect
  $input connect $previous

  set line [format "chain %d clock %-12s flops %5d first %s last %s" $index $port [llength $path] \
              [[lindex $path 0] getName] [[lindex $path end] getName]]
  puts $line
  puts $record $line
  incr index
}
close $record

# CHECKS
check_constrained
check_supply_pins

save_stage 5_scan_stitch
write_verilog -remove_cells [list $tap_cell] $build_dir/5_scan_stitch.v
