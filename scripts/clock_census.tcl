# Loads are pin and wire capacitance at SS, from the router's extraction on a routed layout and
# from the tree stage's placement estimate before routing.
source flow/common.tcl

proc give_up {text} {
  puts "ERROR: $text"
  puts "CLOCK CENSUS FAILED"
  exit 1
}

# INPUTS
foreach name {ZCMP_CENSUS_DB ZCMP_CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set db_file $::env(ZCMP_CENSUS_DB)
set out_dir $::env(ZCMP_CENSUS_OUT)
if {![file isfile $db_file]} { give_up "$db_file does not exist" }
if {[catch {file mkdir $out_dir} result]} { give_up "$out_dir cannot be made: $result" }
set clocks {clk s_axil_aclk}
set load_scene slow

# DESIGN
set ::clock_tree_built 1
read_kit
if {[catch {read_db $db_file} result]} { give_up "$db_file does not read: $result" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$db_file holds no block" }
read_constraints $func_sdc
# The placement estimate leaves the wires of ideal clock nets out.
set_propagated_clock [all_clocks]

# A layout with routed clock nets is extracted; one without takes the tree stage's estimate.
set routed 0
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { give_up "$db_file has no clock port $clock" }
  if {[[$bterm getNet] getWire] ne "NULL"} { set routed 1 }
}
if {$routed} {
  set parasitics "extract_parasitics -ext_model_file rcx_patterns.rules -for_timing (routed wires)"
  if {[catch {extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing} result]} { give_up "extraction failed: $result" }
} else {
  set parasitics "estimate_parasitics -placement, clock wires as set_wire_rc -clock -layer $clock_wire_layer (the tree stage's estimate)"
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_wire_rc -clock -layer $clock_wire_layer
  if {[catch {estimate_parasitics -placement} result]} { give_up "estimate_parasitics failed: $result" }
}
set scene ""
foreach candidate [sta::scenes] { if {[$candidate name] eq $load_scene} { set scene $candidate } }
if {$scene eq ""} { give_up "the timer has no scene $load_scene" }

# TRACE
# Each cell of the network is kept in cell(NAME) as a dict: kind (buffer, gate), master, clock,
# level (cells from the port, this one included), gate (the nearest clock gate above, or ""),
# parent (the driving cell, or the port), net (its output net) and the counts of its loads.
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? "sram" : "other"}] }
  if {[string match ICG* $name] && $pin eq "CLK"} { return gate }
  if {[regexp {^(BUF|INV|HB)} $name]} { return buffer }
  if {$pin eq "CLK"} { return flop }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

array set cell {}
array set port_loads {}
set others {}
set seen_nets [dict create]
foreach clock $clocks {
  set root_net [[$block findBTerm $clock] getNet]
  set stack [list [list $root_net $clock 0 "" "port:$clock"]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net clock level gate parent
    if {[dict exists $seen_nets [$net getName]]} { give_up "the clock network meets [$net getName] twice" }
    dict set seen_nets [$net getName] $clock
    set counts [dict create flop 0 gate 0 sram 0 buffer 0 other 0]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set kind [load_kind $iterm]
      dict incr counts $kind
      set inst [$iterm getInst]
      set name [$inst getName]
      if {$kind eq "other"} { lappend others "$name/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) on [$net getName]"; continue }
      if {$kind ni {buffer gate}} continue
      if {[info exists cell($name)]} { give_up "$name is reached twice" }
      set out [output_net $inst]
      set cell($name) [dict create kind $kind master [[$inst getMaster] getName] clock $clock level [expr {$level + 1}] \
                         gate $gate parent $parent net [expr {$out eq "NULL" ? "" : [$out getName]}]]
      if {$out eq "NULL"} { dict set cell($name) counts [dict create flop 0 gate 0 sram 0 buffer 0 other 0]; continue }
      lappend stack [list $out $clock [expr {$level + 1}] [expr {$kind eq "gate" ? $name : $gate}] $name]
    }
    if {[string match port:* $parent]} {
      set port_loads($clock) $counts
      set port_net($clock) $net
    } else {
      dict set cell($parent) counts $counts
    }
  }
}
if {![array size cell]} { give_up "no buffer or clock gate lies on a clock net" }

# LOADS
proc net_load {net_name} {
  set net [sta::find_net $net_name]
  if {$net eq "NULL"} { set net [sta::find_net [string map {\\ ""} $net_name]] }
  if {$net eq "NULL"} { give_up "the timer does not know the net $net_name" }
  list [expr {1e15 * [$net pin_capacitance $::scene max]}] [expr {1e15 * [$net wire_capacitance $::scene max]}]
}

proc sink_slew {net_name} {
  # The worst slew at a sink pin of the net, max over rise and fall (ps).
  set worst 0.0
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {![$iterm isInputSignal] || [load_kind $iterm] in {buffer other}} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [sta::find_pin [string map {\\ ""} $name]] }
    if {$pin eq "NULL"} { give_up "the timer does not know the pin $name" }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# STATISTICS
proc stats {values} {
  if {![llength $values]} { return [list 0 - - - -] }
  set sorted [lsort -real $values]
  set n [llength $sorted]
  set median [expr {$n % 2 ? [lindex $sorted [expr {$n / 2}]] : ([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  list $n [lindex $sorted 0] $median [expr {$sum / $n}] [lindex $sorted end]
}
proc stats_row {label values {format %.1f}} {
  lassign [stats $values] n low median mean high
  if {!$n} { return [format "%-34s %6d" $label 0] }
  format "%-34s %6d %9s %9s %9s %9s" $label $n [format $format $low] [format $format $median] [format %.2f $mean] [format $format $high]
}
set stats_head [format "%-34s %6s %9s %9s %9s %9s" "" count min median mean max]

proc short {master} { regsub {_ASAP7_75t_} $master {_} master; return $master }
proc sinks_of {counts} { expr {[dict get $counts flop] + [dict get $counts gate] + [dict get $counts sram]} }
proc bin_of {count} {
  foreach {limit name} {1 "1" 4 "2-4" 8 "5-8" 12 "9-12" 16 "13-16" 20 "17-20" 24 "21-24"} {
    if {$count <= $limit} { return $name }
  }
  return "25+"
}
set bins {1 2-4 5-8 9-12 13-16 17-20 21-24 25+}

set report [list "Clock census of $db_file" "" "Loads: pin and wire capacitance at the $load_scene corner (max), fF, by $parasitics." \
              "Level: cells (buffers and clock gates) from the clock port, the cell itself included." \
              "Sinks: register CLK pins, clock-gate CLK pins and SRAM clock pins. Gated: below a clock gate (ICG)." \
              "Slew at sinks: the worst of a leaf's sink pins, rise or fall, over the corners (the timer's slew_max)." ""]

# 1. BUFFERS BY MASTER AND LEVEL
set max_level 0
set masters {}
foreach name [array names cell] {
  set max_level [expr {max($max_level, [dict get $cell($name) level])}]
  if {[dict get $cell($name) kind] eq "buffer"} { lappend masters [short [dict get $cell($name) master]] }
}
set masters [lsort -unique $masters]
lappend report "1. BUFFERS BY MASTER AND LEVEL"
foreach clock $clocks {
  foreach part {ungated gated} {
    set table [dict create]
    set total 0
    foreach name [array names cell] {
      set c $cell($name)
      if {[dict get $c kind] ne "buffer" || [dict get $c clock] ne $clock} continue
      if {($part eq "gated") != ([dict get $c gate] ne "")} continue
      dict incr table "[short [dict get $c master]]|[dict get $c level]"
      dict incr table "[short [dict get $c master]]|all"
      dict incr table "all|[dict get $c level]"
      incr total
    }
    lappend report "" "$clock, $part tree: $total buffers"
    set head [format "%-16s" master]
    for {set level 1} {$level <= $max_level} {incr level} { append head [format %6s L$level] }
    lappend report "$head [format %7s all]"
    foreach master [concat $masters all] {
      if {![dict exists $table "$master|all"] && $master ne "all"} continue
      set row [format "%-16s" $master]
      for {set level 1} {$level <= $max_level} {incr level} {
        append row [format %6d [expr {[dict exists $table "$master|$level"] ? [dict get $table "$master|$level"] : 0}]]
      }
      append row [format " %7d" [expr {$master eq "all" ? $total : [dict get $table "$master|all"]}]]
      lappend report $row
    }
  }
  set gates [dict create]
  foreach name [array names cell] {
    if {[dict get $cell($name) kind] eq "gate" && [dict get $cell($name) clock] eq $clock} { dict incr gates [dict get $cell($name) level] }
  }
  set row [format "%-16s" "clock gates"]
  set all 0
  for {set level 1} {$level <= $max_level} {incr level} {
    set n [expr {[dict exists $gates $level] ? [dict get $gates $level] : 0}]
    append row [format %6d $n]
    incr all $n
  }
  lappend report "$row [format %7d $all]"
}

# Sinks by level of the cell that drives them.
lappend report "" "Sinks by the level of their driver (0: the port)"
foreach clock $clocks {
  set by_level [dict create]
  set depth 0
  dict incr by_level 0 [sinks_of $port_loads($clock)]
  foreach name [array names cell] {
    set c $cell($name)
    if {[dict get $c clock] ne $clock} continue
    set n [sinks_of [dict get $c counts]]
    if {$n} { dict incr by_level [dict get $c level] $n; set depth [expr {max($depth, [dict get $c level])}] }
  }
  set row [format "%-16s" $clock]
  foreach level [lsort -integer [dict keys $by_level]] { append row [format " L%d:%d" $level [dict get $by_level $level]] }
  lappend report "$row   (deepest driver L$depth)"
}

# 2. LEAF BUFFERS
# A leaf buffer drives at least one sink; mixed leaves also drive buffers.
set leaf_lines [list [format "%-28s %-12s %-10s %3s %-7s %5s %5s %5s %5s %5s %8s %8s %8s %7s  %s" \
                        buffer master clock lvl part flops gates srams bufs other pin_fF wire_fF total_fF slew_ps gate]]
set leaves {}
foreach name [lsort -dictionary [array names cell]] {
  set c $cell($name)
  if {[dict get $c kind] ne "buffer" || ![sinks_of [dict get $c counts]]} continue
  lappend leaves $name
  lassign [net_load [dict get $c net]] pin wire
  set slew [sink_slew [dict get $c net]]
  dict set cell($name) load [list $pin $wire $slew]
  set counts [dict get $c counts]
  lappend leaf_lines [format "%-28s %-12s %-10s %3d %-7s %5d %5d %5d %5d %5d %8.2f %8.2f %8.2f %7.1f  %s" $name [short [dict get $c master]] \
                        [dict get $c clock] [dict get $c level] [expr {[dict get $c gate] eq "" ? "ungated" : "gated"}] \
                        [dict get $counts flop] [dict get $counts gate] [dict get $counts sram] [dict get $counts buffer] [dict get $counts other] \
                        $pin $wire [expr {$pin + $wire}] $slew [dict get $c gate]]
}
set stream [open $out_dir/clock_census_leaves.txt w]
puts $stream [join $leaf_lines \n]
close $stream

lappend report "" "2. LEAF BUFFERS (drive at least one sink)"
foreach clock [concat $clocks all] {
  foreach part {ungated gated all} {
    set group [lmap name $leaves {
      set c $cell($name)
      if {$clock ne "all" && [dict get $c clock] ne $clock} continue
      if {$part ne "all" && ($part eq "gated") != ([dict get $c gate] ne "")} continue
      set name
    }]
    if {![llength $group]} continue
    lappend report "" "$clock, $part: [llength $group] leaf buffers"
    lappend report $stats_head
    set by_master [dict create]
    foreach name $group { dict lappend by_master [short [dict get $cell($name) master]] $name }
    foreach master [concat [lsort [dict keys $by_master]] all] {
      set names [expr {$master eq "all" ? $group : [dict get $by_master $master]}]
      set label [expr {$master eq "all" ? "all masters" : $master}]
      lappend report [stats_row "$label: sinks" [lmap n $names { sinks_of [dict get $cell($n) counts] }] %.0f]
      lappend report [stats_row "$label: load fF" [lmap n $names { expr {[lindex [dict get $cell($n) load] 0] + [lindex [dict get $cell($n) load] 1]} }] %.2f]
      lappend report [stats_row "$label: wire fF" [lmap n $names { lindex [dict get $cell($n) load] 1 }] %.2f]
      lappend report [stats_row "$label: fF per sink" [lmap n $names { expr {([lindex [dict get $cell($n) load] 0] + [lindex [dict get $cell($n) load] 1]) / [sinks_of [dict get $cell($n) counts]]} }] %.2f]
      lappend report [stats_row "$label: slew at sinks ps" [lmap n $names { lindex [dict get $cell($n) load] 2 }] %.1f]
    }
    set histogram [dict create]
    foreach name $group { dict incr histogram [bin_of [sinks_of [dict get $cell($name) counts]]] }
    set row "sinks per leaf:"
    foreach bin $bins { append row [format "  %s:%d" $bin [expr {[dict exists $histogram $bin] ? [dict get $histogram $bin] : 0}]] }
    lappend report $row
    set kinds [dict create flop 0 gate 0 sram 0 mixed 0]
    foreach name $group {
      set counts [dict get $cell($name) counts]
      foreach kind {flop gate sram} { dict incr kinds $kind [dict get $counts $kind] }
      if {[dict get $counts buffer]} { dict incr kinds mixed }
    }
    lappend report "sinks: [dict get $kinds flop] register, [dict get $kinds gate] clock-gate, [dict get $kinds sram] SRAM pins; [dict get $kinds mixed] leaves also drive buffers"
  }
}
set direct [dict create]
foreach name [array names cell] {
  set c $cell($name)
  if {[dict get $c kind] eq "gate"} { dict incr direct gate [sinks_of [dict get $c counts]] }
}
foreach clock $clocks { dict incr direct port [sinks_of $port_loads($clock)] }
lappend report "" "Sinks driven with no buffer between: [dict get $direct gate] by clock gates, [dict get $direct port] by the ports"

# 3. GATED BRANCHES
# A branch is what a clock gate drives down to the sinks, through buffers, and stops at the
# next gate (which is one of its sinks).
set gate_names [lsort -dictionary [lmap name [array names cell] { expr {[dict get $cell($name) kind] eq "gate" ? $name : [continue]} }]]
set branch_buffers [dict create]
foreach name [array names cell] {
  set c $cell($name)
  if {[dict get $c kind] eq "buffer" && [dict get $c gate] ne ""} { dict lappend branch_buffers [dict get $c gate] $name }
}
proc branch_sinks {gate} {
  # Sinks of the branch: those of the gate's own net and of its buffers.
  set total [sinks_of [dict get $::cell($gate) counts]]
  if {[dict exists $::branch_buffers $gate]} {
    foreach name [dict get $::branch_buffers $gate] { incr total [sinks_of [dict get $::cell($name) counts]] }
  }
  return $total
}
set gate_lines [list [format "%-64s %-12s %-12s %3s %-8s %6s %7s %6s  %s" gate master clock lvl nested sinks buffers first "first masters / parent"]]
set gate_rows {}
foreach gate $gate_names {
  set c $cell($gate)
  set buffers [expr {[dict exists $branch_buffers $gate] ? [dict get $branch_buffers $gate] : {}}]
  set first [lmap name $buffers { expr {[dict get $cell($name) parent] eq $gate ? $name : [continue]} }]
  set first_masters [lsort [lmap name $first { short [dict get $cell($name) master] }]]
  set sinks [branch_sinks $gate]
  set srams 0
  foreach name [concat [list $gate] $buffers] { incr srams [dict get [dict get $cell($name) counts] sram] }
  lappend gate_rows [list $gate $sinks [llength $buffers] [llength $first] $first_masters $srams]
  lappend gate_lines [format "%-64s %-12s %-12s %3d %-8s %6d %7d %6d  %s / %s" $gate [short [dict get $c master]] [dict get $c clock] \
                        [dict get $c level] [expr {[dict get $c gate] ne "" ? "yes" : "no"}] $sinks [llength $buffers] [llength $first] \
                        [join $first_masters ,] [dict get $c parent]]
}
set stream [open $out_dir/clock_census_gates.txt w]
puts $stream [join $gate_lines \n]
close $stream

lappend report "" "3. GATED BRANCHES"
set nested [llength [lmap gate $gate_names { expr {[dict get $cell($gate) gate] ne "" ? $gate : [continue]} }]]
set sram_gates [lmap row $gate_rows { expr {[lindex $row 5] ? [lindex $row 0] : [continue]} }]
lappend report "[llength $gate_names] clock gates ($nested below another gate; [llength $sram_gates] clock SRAM pins)"
lappend report $stats_head
lappend report [stats_row "sinks per gate" [lmap row $gate_rows { lindex $row 1 }] %.0f]
lappend report [stats_row "buffers per gated branch" [lmap row $gate_rows { lindex $row 2 }] %.0f]
lappend report [stats_row "buffers right after the gate" [lmap row $gate_rows { lindex $row 3 }] %.0f]
set buckets {"1-4" 1 4 "5-24" 5 24 "25-100" 25 100 "101-400" 101 400 "401+" 401 1000000000}
lappend report [format "%-12s %6s %8s %9s %9s %10s" "gate sinks" gates sinks buffers "first" "buf/sink"]
foreach {label low high} $buckets {
  set n 0; set sinks 0; set buffers 0; set first 0
  foreach row $gate_rows {
    if {[lindex $row 1] < $low || [lindex $row 1] > $high} continue
    incr n; incr sinks [lindex $row 1]; incr buffers [lindex $row 2]; incr first [lindex $row 3]
  }
  lappend report [format "%-12s %6d %8d %9d %9d %10s" $label $n $sinks $buffers $first [expr {$sinks ? [format %.3f [expr {double($buffers) / $sinks}]] : "-"}]]
}
set first_masters [dict create]
set first_total 0
foreach row $gate_rows { foreach master [lindex $row 4] { dict incr first_masters $master; incr first_total } }
lappend report "buffers right after a gate: $first_total ([join [lmap {m n} $first_masters { format "%s %d" $m $n }] ", "])"
set srow "SRAM gates:"
foreach row $gate_rows {
  if {![lindex $row 5]} continue
  set gate [lindex $row 0]
  append srow "\n  [format "%-60s L%d from %s (%s), %d sinks, %d buffers" $gate [dict get $cell($gate) level] [dict get $cell($gate) parent] \
                   [expr {[string match port:* [dict get $cell($gate) parent]] ? "port" : [short [dict get $cell([dict get $cell($gate) parent]) master]]}] \
                   [lindex $row 1] [lindex $row 2]]"
}
lappend report $srow

# 4. NON-LEAF BUFFERS AND THE ROOT
lappend report "" "4. NON-LEAF BUFFERS (drive only buffers and gates) AND THE ROOT"
foreach clock $clocks {
  foreach part {ungated gated} {
    set group [lmap name [array names cell] {
      set c $cell($name)
      if {[dict get $c kind] ne "buffer" || [dict get $c clock] ne $clock || [sinks_of [dict get $c counts]]} continue
      if {($part eq "gated") != ([dict get $c gate] ne "")} continue
      set name
    }]
    set by_master [dict create]
    foreach name $group { dict incr by_master [short [dict get $cell($name) master]] }
    set fanout [lmap name $group { expr {[dict get [dict get $cell($name) counts] buffer] + [dict get [dict get $cell($name) counts] gate]} }]
    lassign [stats $fanout] n low median mean high
    lappend report [format "%-12s %-8s %5d non-leaf buffers (%s); buffers driven each: min %s median %s mean %s max %s" $clock $part [llength $group] \
                      [join [lmap {m k} $by_master { format "%s %d" $m $k }] ", "] $low $median [expr {$n ? [format %.2f $mean] : "-"}] $high]
  }
  # The root: the port's loads, and the chain of buffers below it that each drive one buffer alone.
  set chain {}
  set net $port_net($clock)
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [load_kind [lindex $loads 0]] ne "buffer"} break
    set inst [[lindex $loads 0] getInst]
    lappend chain "[$inst getName] ([short [[$inst getMaster] getName]])"
    set next [output_net $inst]
    if {$next eq "NULL"} break
    set net $next
  }
  set counts $port_loads($clock)
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [load_kind $iterm] : [continue]} }]
  set spread [dict create]
  foreach kind $loads { dict incr spread $kind }
  lappend report "$clock root: the port drives [dict get $counts buffer] buffers, [dict get $counts gate] gates and [sinks_of $counts] sinks;\
 below it a chain of [llength $chain] single-load buffers: [join $chain { -> }]"
  lappend report "  the first branching net [$net getName] drives [join [lmap {k n} $spread { format "%d %s" $n $k }] {, }]"
}

# Every cell of the networks, for lookups.
set cell_lines [list [format "%-40s %-6s %-12s %-12s %3s %5s %5s %5s %5s %5s  %-28s %s" cell kind master clock lvl flops gates srams bufs other parent gate]]
set idle {}
foreach name [lsort -dictionary [array names cell]] {
  set c $cell($name)
  set counts [dict get $c counts]
  if {[dict get $c kind] eq "buffer" && ![sinks_of $counts] && ![dict get $counts buffer] && ![dict get $counts gate]} { lappend idle "$name ([short [dict get $c master]], [dict get $c net])" }
  lappend cell_lines [format "%-40s %-6s %-12s %-12s %3d %5d %5d %5d %5d %5d  %-28s %s" $name [dict get $c kind] [short [dict get $c master]] [dict get $c clock] \
                        [dict get $c level] {*}[dict values $counts] [dict get $c parent] [dict get $c gate]]
}
set stream [open $out_dir/clock_census_cells.txt w]
puts $stream [join $cell_lines \n]
close $stream
lappend report "buffers that drive no sink, buffer or gate: [llength $idle][expr {[llength $idle] ? ": [join [lrange $idle 0 9] {, }]" : ""}]"

# 5. TOTALS
# The tree builder's count (CTS-0018, "Created N clock buffers") covers its own clkbuf cells of
# each clock; the balance chain and other cells on clock nets come on top.
lappend report "" "5. TOTALS"
lappend report [format "%-12s %7s %7s %8s %7s %7s %9s %8s" clock all clkbuf balance other gates leaves non-leaf]
set sum [dict create]
foreach clock $clocks {
  set row [dict create all 0 clkbuf 0 balance 0 other 0 gates 0 leaves 0 nonleaf 0]
  set other_names {}
  foreach name [array names cell] {
    set c $cell($name)
    if {[dict get $c clock] ne $clock} continue
    if {[dict get $c kind] eq "gate"} { dict incr row gates; continue }
    dict incr row all
    if {[string match clkbuf* $name]} {
      dict incr row clkbuf
    } elseif {[string match ${balance_clock}_delay* $name]} {
      dict incr row balance
    } else {
      dict incr row other
      lappend other_names "$name ([short [dict get $c master]])"
    }
    dict incr row [expr {[sinks_of [dict get $c counts]] ? "leaves" : "nonleaf"}]
  }
  dict for {key value} $row { dict incr sum $key $value }
  lappend report [format "%-12s %7d %7d %8d %7d %7d %9d %8d" $clock {*}[dict values $row]]
  if {[llength $other_names]} { lappend report "  other cells on $clock: [join [lrange [lsort $other_names] 0 19] {, }]" }
  set built($clock) [dict get $row clkbuf]
}
lappend report [format "%-12s %7d %7d %8d %7d %7d %9d %8d" both {*}[dict values $sum]]
set named 0
set named_off 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr named
    if {![info exists cell([$inst getName])]} { incr named_off }
  }
}
lappend report "clkbuf*/clkload* cells in the block: $named, of which $named_off off the clock networks"
set all_masters [dict create]
foreach name [array names cell] { if {[dict get $cell($name) kind] eq "buffer"} { dict incr all_masters [short [dict get $cell($name) master]] } }
lappend report "buffers of both clocks by master: [join [lmap {m n} [lsort -stride 2 $all_masters] { format "%s %d" $m $n }] {, }]"
set log [file join [file dirname $db_file] clock_tree.log]
if {[file exists $log]} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  foreach {- clock count} [regexp -all -inline {Clock net "(\S+)" has \d+ sinks\.\s+\[INFO CTS-0018\]\s+Created (\d+) clock buffers} $text] {
    lappend report [format "tree stage log (%s): CTS-0018 created %d buffers for %s; clkbuf cells of %s here: %d (%s)" \
                      [file tail $log] $count $clock $clock $built($clock) [expr {$count == $built($clock) ? "same" : "differs by [expr {$built($clock) - $count}]"}]]
  }
}
foreach {figure meaning} {1298 "release 1.2's clk tree, as written in runs/release_1_2.rst"
                          875 "release 1.1 base's clk tree, as written in runs/release_1_2.rst"} {
  set matches {}
  if {$built(clk) == $figure} { lappend matches "clkbuf cells of clk" }
  set clk_all 0
  foreach name [array names cell] { if {[dict get $cell($name) clock] eq "clk" && [dict get $cell($name) kind] eq "buffer"} { incr clk_all } }
  if {$clk_all == $figure} { lappend matches "all buffers of clk" }
  if {[dict get $sum all] == $figure} { lappend matches "all buffers of both clocks" }
  if {[dict get $sum clkbuf] == $figure} { lappend matches "clkbuf cells of both clocks" }
  lappend report [format "%5d (%s): %s" $figure $meaning [expr {[llength $matches] ? "matches [join $matches {, }]" : "matches no count of this layout"}]]
}
if {[llength $others]} {
  lappend report "clock net loads that are neither sinks nor tree cells: [llength $others], such as [lrange $others 0 4]"
}
# Registers that no clock reaches; spare flops have their clock tied low until an ECO uses them.
set unclocked 0
set spare 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && [dict exists $seen_nets [$net getName]]} continue
  if {[string match spare_* [$inst getName]]} { incr spare } else { incr unclocked }
}
lappend report "registers off the clock networks: $spare spare flops, $unclocked others"

set stream [open $out_dir/clock_census.rpt w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
puts "CLOCK CENSUS WRITTEN"
