# TARGETS
set spec_utilization 54.0
set spec_keepout_share 0.2
set spec_signal_layers {M1 M7}
set spec_supply_layers {M8 M9}
set spec_chains 8
set spec_spare_share {1.0 2.0}      ;# spare cells over the placed cells, in percent
set spec_scan_clocks {clk s_axil_aclk}

set findings {}
proc finding {text} {
  lappend ::findings $text
  puts "FAIL $text"
}
proc pass {text} { puts "PASS $text" }

proc give_up {text} {
  puts "FAIL $text"
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}

# INPUTS
if {![info exists ::env(ZCMP_DEF)] || ![file exists $::env(ZCMP_DEF)]} { give_up "no placed DEF given in ZCMP_DEF" }
if {![file exists flow/settings.tcl]} { give_up "flow/settings.tcl is missing" }
set ::env(ZCMP_BUILD) [file dirname $::env(ZCMP_DEF)]
if {[catch {source flow/settings.tcl} result]} { give_up "flow/settings.tcl does not read: $result" }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
if {[catch {read_def $::env(ZCMP_DEF)} result]} { give_up "the DEF does not read: $result" }

set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "the DEF holds no design" }
set scale [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::scale} }
proc box_of {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc area {box} {
  lassign $box x1 y1 x2 y2
  expr {double($x2 - $x1) * ($y2 - $y1)}
}

# A DEF carries no core outline, so the core is the die less the flow's margin.
set die [box_of [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set margin [expr {round($core_margin * $scale)}]
set core [list [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}] [expr {$die_x2 - $margin}] [expr {$die_y2 - $margin}]]
lassign $core core_x1 core_y1 core_x2 core_y2

# KEEP-OUT
set side [expr {round($spec_keepout_share * ($die_y2 - $die_y1))}]
set keepout [list [expr {$die_x2 - $side}] [expr {$die_y2 - $side}] $die_x2 $die_y2]
set keepout_core [list [expr {max($core_x1, [lindex $keepout 0])}] [expr {max($core_y1, [lindex $keepout 1])}] \
                       [expr {min($core_x2, [lindex $keepout 2])}] [expr {min($core_y2, [lindex $keepout 3])}]]

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keepout]} { lappend inside "cell [$inst getName]" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box_of $shape] $keepout]} { lappend inside "grid shape of [$net getName]" }
    }
  }
}

# The database gives no shapes of a routed wire here, so the routes are read from the DEF. The
# keep-out meets the die's north and east edges, so a wire that enters it ends or turns inside it,
# and its points are enough to find.
set def_file [open $::env(ZCMP_DEF)]
set in_nets 0
set routed_layers {}
while {[gets $def_file line] >= 0} {
  if {[string match "NETS *" $line]} { set in_nets 1 ; continue }
  if {[string match "END NETS*" $line]} { break }
  if {!$in_nets} { continue }
  if {[regexp {^\s*-\s+(\S+)} $line -> net_name]} {
    set point_x ""
    set point_y ""
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
    dict incr routed_layers $layer
  }
  foreach {match x y} [regexp -all -inline {\(\s*(\*|-?\d+)\s+(\*|-?\d+)} $line] {
    if {$x ne "*"} { set point_x $x }
    if {$y ne "*"} { set point_y $y }
    if {$point_x eq "" || $point_y eq ""} { continue }
    lassign $keepout kx1 ky1 kx2 ky2
    if {$point_x > $kx1 && $point_x < $kx2 && $point_y > $ky1 && $point_y < $ky2} {
      lappend inside "wire of $net_name"
      break
    }
  }
}
close $def_file
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[overlaps [box_of $shape] $keepout]} { lappend inside "pin [$bterm getName]" }
    }
  }
}
if {[llength $inside]} {
  finding "keep-out holds [llength $inside] objects, such as [lrange $inside 0 4]"
} else {
  pass "keep-out of [format %.2f [um $side]] um is empty"
}

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  lassign $keepout kx1 ky1 kx2 ky2
  if {[$shape xMin] <= $kx1 && [$shape yMin] <= $ky1 && [$shape xMax] >= $kx2 && [$shape yMax] >= $ky2} {
    lappend blocked_layers [[$shape getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked_layers} { lappend open_layers [$layer getName] }
}
if {[llength $open_layers]} {
  finding "keep-out has no routing blockage on [join $open_layers {, }]"
} else {
  pass "keep-out is blocked on every routing and cut layer"
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set shape [box_of [$blockage getBBox]]
  lassign $shape bx1 by1 bx2 by2
  lassign $keepout_core kx1 ky1 kx2 ky2
  if {$bx1 <= $kx1 && $by1 <= $ky1 && $bx2 >= $kx2 && $by2 >= $ky2 && ![$blockage isSoft]} { set placement_blocked 1 }
}
if {$placement_blocked} { pass "keep-out has a hard placement blockage" } else { finding "keep-out has no hard placement blockage" }

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
  set master [$inst getMaster]
  # Fill cells only take the space that the utilization counts as free.
  if {[$master getType] eq "CORE_SPACER"} { continue }
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $size}] } else { set cell_area [expr {$cell_area + $size}] }
}
if {$unplaced} { finding "$unplaced instances are not placed" }
set free_area [expr {[area $core] - [area $keepout_core]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set line [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core less keep-out %.0f um2), target %.1f%% +- %.1f" \
            $utilization [expr {$cell_area / $scale / $scale}] [expr {$macro_area / $scale / $scale}] \
            [expr {$free_area / $scale / $scale}] $spec_utilization $utilization_tolerance]
if {abs($utilization - $spec_utilization) > $utilization_tolerance} { finding $line } else { pass $line }
if {$spec_utilization != $target_utilization} { finding "the flow aims at $target_utilization% utilization" }

# PIN SIDES
set expected_side [dict create]
foreach {edge patterns} {west {s_axis_tile_*} east {m_axis_data_* m_axis_meta_*} south {s_axil_*}
                         north {clk rst_n scan_* test_mode}} {
  foreach pattern $patterns { dict set expected_side $pattern $edge }
}
set misplaced {}
set high_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {pattern edge} $expected_side { if {[string match $pattern $name]} { set want $edge; break } }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      incr pin_count
      lassign [box_of $shape] x1 y1 x2 y2
      set side ""
      if {$x1 <= $die_x1} { set side west } elseif {$x2 >= $die_x2} { set side east } \
        elseif {$y1 <= $die_y1} { set side south } elseif {$y2 >= $die_y2} { set side north }
      if {$want eq "" || $side ne $want} { lappend misplaced "$name on '$side', wanted '$want'" }
      if {$side eq "east" && $y2 > [lindex $keepout 1]} { lappend misplaced "$name beside the keep-out" }
      if {$side eq "north" && $x2 > [lindex $keepout 0]} { lappend misplaced "$name beside the keep-out" }
      set layer [[$shape getTechLayer] getName]
      if {[scan $layer M%d level] != 1 || $level > [string range [lindex $spec_signal_layers 1] 1 end]} {
        lappend high_pins "$name on $layer"
      }
    }
  }
}
if {!$pin_count} { finding "the design has no placed pins" }
if {[llength $misplaced]} { finding "[llength $misplaced] pins off their side, such as [lrange $misplaced 0 4]" } \
  else { pass "$pin_count signal pins on their planned sides" }
if {[llength $high_pins]} { finding "signal pins above [lindex $spec_signal_layers 1]: [lrange $high_pins 0 4]" }

# MACROS
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# The edge that a macro's signal pins face, from where they lie in its placed outline.
proc pin_face {inst} {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - $x1 < $x2 - [$pin xMax]} { incr west } else { incr east }
  }
  expr {$west > $east ? "west" : "east"}
}

# The plan of the level being checked, which settings.tcl takes from ZCMP_GRADE.
set roles {staging node_stack leaf_records output_buffer metadata}
set planned {}
foreach {role master pattern count orient face} $macro_plan { lappend planned $role }
if {[lsort $planned] ne [lsort $roles]} { give_up "the macro plan of $grade has roles $planned, wanted $roles" }
set placed_macros [dict create]
foreach {role master pattern count orient face} $macro_plan {
  set found [macros_of $master $pattern]
  if {[llength $found] != $count} { finding "$role: $count $master instances wanted, [llength $found] found"; continue }
  dict set placed_macros $role $found
  foreach inst $found {
    set actual [pin_face $inst]
    if {$actual ne $face} { finding "$role [$inst getName] ([$inst getOrient]) has its pins facing $actual, wanted $face" } \
      else { pass "$role [$inst getName] ([$inst getOrient]) pins face $face" }
    if {[overlaps [box_of [$inst getBBox]] $keepout]} { finding "$role [$inst getName] is in the keep-out" }
  }
}

set slack [expr {round(0.1 * $scale)}]
set core_middle_y [expr {($core_y1 + $core_y2) / 2}]
if {[dict exists $placed_macros staging]} {
  foreach inst [dict get $placed_macros staging] {
    if {[[$inst getBBox] xMin] - $core_x1 > $slack} { finding "staging [$inst getName] is not flush on the west edge" }
  }
}
foreach role {node_stack leaf_records} {
  if {![dict exists $placed_macros $role]} continue
  set box [box_of [[dict get $placed_macros $role] getBBox]]
  lassign $box x1 y1 x2 y2
  lassign $lane_band band_x1 band_x2
  if {$y1 < $core_middle_y} { finding "$role is not in the north half" }
  if {$x1 < $core_x1 + round($band_x1 * $scale) - $slack || $x2 > $core_x1 + round($band_x2 * $scale) + $slack} {
    finding "$role is outside the lane band"
  }
}
# The output buffer may be several macros in columns, so it is checked by its bounding box.
if {[dict exists $placed_macros output_buffer] && [dict exists $placed_macros metadata]} {
  set boxes {}
  foreach inst [dict get $placed_macros output_buffer] { lappend boxes [box_of [$inst getBBox]] }
  set ox1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set oy1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set ox2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set oy2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  lassign [box_of [[dict get $placed_macros metadata] getBBox]] mx1 my1 mx2 my2
  if {$core_x2 - $ox2 > $slack} { finding "output buffer is not flush on the east edge" }
  if {$oy2 > [lindex $keepout 1]} { finding "output buffer reaches the keep-out's rows" }
  if {!($my2 <= $oy1 || $mx2 <= $ox1)} { finding "metadata FIFO is neither south nor west of the output buffer" }
  foreach box $boxes {
    foreach other $boxes {
      if {$box ne $other && [overlaps $box $other]} { finding "output buffer macros overlap at $box" }
    }
  }
  if {[overlaps [list $mx1 $my1 $mx2 $my2] [list $ox1 $oy1 $ox2 $oy2]]} { finding "metadata FIFO overlaps the output buffer" }
}

# SCAN CHAINS
proc single_input {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Scan inputs that a net reaches through buffers and inverters, and port buffers to scan_out.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[single_input $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} { set iterm [$source findITerm CLK] } \
      elseif {[single_input $source]} { set iterm [$source findITerm A] } \
      else { return "" }
  }
  return ""
}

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

set scan_flops [dict create]
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [unused_spare $inst]} { incr spare_flops; continue }
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 0 }
  if {[regexp {^DFF} $master]} { lappend plain_flops [$inst getName] }
}
foreach name $plain_flops {
  set allowed 0
  foreach pattern $scan_unscanned { if {[string match $pattern $name]} { set allowed 1 } }
  if {!$allowed} { finding "flop $name has no scan twin and is not a synchronizer stage" }
}

set chains 0
for {set index 0} {$index < $spec_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { finding "scan_in\[$index\] is missing or open"; continue }
  set net [$port getNet]
  set clocks {}
  set length 0
  set ended ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { finding "chain $index forks or breaks after $length flops ([llength $loads] next loads)"; break }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} { set ended $target; break }
    set name [$target getName]
    if {[dict get $scan_flops $name]} { finding "chain $index passes $name a second time"; break }
    dict set scan_flops $name 1
    foreach pattern $scan_unscanned { if {[string match $pattern $name]} { finding "chain $index holds synchronizer stage $name" } }
    set clock [clock_port $target]
    if {$clock ni $clocks} { lappend clocks $clock }
    incr length
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} { finding "chain $index stops at $name, whose output is open"; break }
  }
  if {$ended ne "scan_out\[$index\]"} { finding "chain $index ends at '$ended', not scan_out\[$index\]"; continue }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $spec_scan_clocks} {
    finding "chain $index mixes clocks: $clocks"
    continue
  }
  pass "chain $index: $length flops on [lindex $clocks 0]"
  incr chains
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missed} { finding "$missed scan flops are on no chain" }
pass "$spare_flops unused spare flops are off the chains"
if {$chains != $spec_chains} { finding "$chains of $spec_chains chains are whole" }
if {![dict size $scan_flops]} { finding "the design has no scan flops" }

# SPARE CELLS
set spare_cells 0
set placed_cells 0
set clusters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr placed_cells
  if {![regexp {^spare_([a-z]+)([0-9]+)_} [$inst getName] -> group index]} continue
  if {[string match TIE* [$master getName]]} { dict set clusters $group $index 1; continue }
  incr spare_cells
}
set spare_share [expr {$placed_cells ? 100.0 * $spare_cells / $placed_cells : 0.0}]
lassign $spec_spare_share low high
if {$spare_share < $low || $spare_share > $high} {
  finding [format "%d spare cells are %.2f%% of %d placed cells, outside %s to %s%%" $spare_cells $spare_share $placed_cells $low $high]
} else {
  pass [format "%d spare cells, %.2f%% of %d placed cells" $spare_cells $spare_share $placed_cells]
}
foreach {group patterns count} $spare_groups {
  set found [expr {[dict exists $clusters $group] ? [dict size [dict get $clusters $group]] : 0}]
  if {$found != $count} { finding "spare group $group has $found clusters, planned $count" }
}
if {[dict size $clusters] == 0} { finding "the layout holds no spare clusters" }

# ROUTING LAYERS
if {$signal_layers ne $spec_signal_layers} { finding "the flow routes signals on $signal_layers" } \
  else { pass "signals are routed on [join $signal_layers -]" }
if {$supply_layers ne $spec_supply_layers} { finding "the flow puts the top supply on $supply_layers" }
set top_signal [string range [lindex $spec_signal_layers 1] 1 end]
set high_wires 0
dict for {layer count} $routed_layers {
  if {[scan $layer M%d level] == 1 && $level > $top_signal} { incr high_wires $count }
}
if {$high_wires} { finding "$high_wires signal wire shapes lie above [lindex $spec_signal_layers 1]" }
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} { finding "supply net $supply is missing"; continue }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
    }
  }
  foreach layer $spec_supply_layers {
    if {![dict exists $layers $layer]} { finding "$supply has no straps on $layer" }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] { dict set pin_layers [[$shape getTechLayer] getName] 1 }
    }
  }
  if {[dict keys $pin_layers] ne [list [lindex $spec_supply_layers 1]]} {
    finding "$supply block pins are on [dict keys $pin_layers], wanted [lindex $spec_supply_layers 1] alone"
  } else {
    pass "$supply straps on [join [lsort [dict keys $layers]] { }], block pins on [lindex $spec_supply_layers 1]"
  }
}

# RESULT
if {[llength $findings]} {
  puts "FLOORPLAN CHECK FAILED: [llength $findings] findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
