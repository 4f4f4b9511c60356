source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(ZCMP_VIEWS)

# LAYOUT
# The netlists and the abstract need no timing, so the layout is read without Liberty or constraints.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
read_db $build_dir/$final_stage.odb
set block [ord::get_db_block]

# NETLISTS
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $views_dir/zcmp.v
write_verilog $views_dir/zcmp_physical.v

# ABSTRACT
# The keep-out's blockages only kept the flow out of it. They are taken off in this session,
# so the abstract leaves the corner open for the parent's monitor.
set keepout [keepout_box]
lassign $keepout keepout_x1 keepout_y1
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} { odb::dbObstruction_destroy $obstruction }
}

proc layer_range {range} {
  lassign [lmap name $range { [[[ord::get_db] getTech] findLayer $name] getRoutingLevel }] low high
  lmap layer [[[ord::get_db] getTech] getLayers] {
    set level [$layer getRoutingLevel]
    expr {$level >= $low && $level <= $high ? $layer : [continue]}
  }
}

# The bloated wires of write_abstract_lef leave channels over the core, most of them along the
# macros, which a parent's router would take. The signal layers are closed over the whole core
# outside the keep-out, and the supply layers keep the bloated straps with the gaps between them.
set core [$block getCoreArea]
set core_boxes [list [list [$core xMin] [$core yMin] [$core xMax] $keepout_y1] \
                     [list [$core xMin] $keepout_y1 $keepout_x1 [$core yMax]]]
foreach layer [layer_range $signal_layers] {
  foreach box $core_boxes { odb::dbObstruction_create $block $layer {*}$box }
}
write_abstract_lef $views_dir/zcmp.lef

# The LEF is read back, and no obstruction or pin may reach into the keep-out.
set lef [open $views_dir/zcmp.lef]
set text [read $lef]
close $lef
lassign [lmap value $keepout { dbu $value }] x1 y1 x2 y2
set inside 0
foreach {- rx1 ry1 rx2 ry2} [regexp -all -inline {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $text] {
  if {$rx1 < $x2 && $x1 < $rx2 && $ry1 < $y2 && $y1 < $ry2} { incr inside }
}
if {$inside} { fail "$inside shapes of the abstract lie in the keep-out" }
puts "the abstract leaves the keep-out open"

# READ-BACK OF PINS AND OBSTRUCTIONS
if {[regexp {POLYGON} $text]} { fail "the abstract has polygons, which this read-back does not parse" }
set pins {}
set pin_use {}
set obstructions {}
set section ""
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- [join [lrange $words 0 1]] {
    "PIN *" { set section pin; set pin [lindex $words 1]; dict set pins $pin {} }
    "OBS" { set section obs }
    "END *" { if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" } }
    "END" { if {$section eq "obs"} { set section "" } }
    "USE *" { if {$section eq "pin"} { dict set pin_use $pin [lindex $words 1] } }
    "LAYER *" { set layer [lindex $words 1] }
    "RECT *" {
      set box [lmap value [lrange $words 1 4] { um $value }]
      switch $section {
        pin { dict lappend pins $pin [list $layer {*}$box] }
        obs { dict lappend obstructions $layer $box }
        default { fail "a RECT outside any pin or OBS: $line" }
      }
    }
  }
}

# Parts of a box left uncovered
proc uncovered {box rectangles} {
  set pieces [list $box]
  set sized [lmap rect $rectangles { lassign $rect rx1 ry1 rx2 ry2; list [expr {($rx2 - $rx1) * ($ry2 - $ry1)}] $rect }]
  foreach entry [lsort -integer -decreasing -index 0 $sized] {
    if {![llength $pieces]} break
    lassign [lindex $entry 1] rx1 ry1 rx2 ry2
    set left {}
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      if {$rx1 >= $px2 || $rx2 <= $px1 || $ry1 >= $py2 || $ry2 <= $py1} { lappend left $piece; continue }
      set low [expr {max($py1, $ry1)}]
      set high [expr {min($py2, $ry2)}]
      if {$ry1 > $py1} { lappend left [list $px1 $py1 $px2 $ry1] }
      if {$ry2 < $py2} { lappend left [list $px1 $ry2 $px2 $py2] }
      if {$rx1 > $px1} { lappend left [list $px1 $low $rx1 $high] }
      if {$rx2 < $px2} { lappend left [list $rx2 $low $px2 $high] }
    }
    set pieces $left
  }
  return $pieces
}

proc box_text {box} { join [lmap value $box { format %.3f [dbu $value] }] " " }

# Pin edges and layers
set die [$block getDieArea]
set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
                             south $pin_layer_vertical north $pin_layer_vertical]
set supply_layer [lindex $supply_layers end]
set faults {}
set sides {}
foreach bterm [$block getBTerms] {
  if {![dict exists $pins [$bterm getName]]} { lappend faults "port [$bterm getName] is no pin of the abstract" }
}
dict for {pin shapes} $pins {
  if {![llength $shapes]} { lappend faults "$pin has no shape"; continue }
  if {[dict get $pin_use $pin] in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne $supply_layer} { lappend faults "$pin has a shape on [lindex $shape 0]" }
    }
    dict incr sides supply
    continue
  }
  set side ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns { if {$side eq "" && [string match $pattern $pin]} { set side $edge } }
  }
  if {$side eq ""} { lappend faults "$pin belongs to no edge"; continue }
  dict incr sides $side
  foreach shape $shapes {
    lassign $shape layer sx1 sy1 sx2 sy2
    set on_edge [dict get [dict create west [expr {$sx1 == [$die xMin]}] east [expr {$sx2 == [$die xMax]}] \
                                       south [expr {$sy1 == [$die yMin]}] north [expr {$sy2 == [$die yMax]}]] $side]
    if {$layer ne [dict get $edge_layers $side] || !$on_edge} {
      lappend faults "$pin of the $side edge has a shape on $layer at [box_text [lrange $shape 1 4]]"
    }
  }
}

# Signal layers over the core
foreach layer [layer_range $signal_layers] {
  set name [$layer getName]
  set rectangles [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  foreach box $core_boxes {
    set open [uncovered $box $rectangles]
    if {[llength $open]} { lappend faults "$name leaves [llength $open] openings over the core, such as [box_text [lindex $open 0]]" }
  }
}

# Grid on the supply layers
foreach layer [layer_range $supply_layers] {
  set name [$layer getName]
  set rectangles [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  foreach pin {VDD VSS} {
    foreach shape [dict get $pins $pin] {
      if {[lindex $shape 0] eq $name} { lappend rectangles [lrange $shape 1 4] }
    }
  }
  set straps 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        incr straps
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[llength [uncovered $shape $rectangles]]} { lappend faults "the [$net getName] shape at [box_text $shape] on $name is open" }
      }
    }
  }
  if {!$straps} { lappend faults "the grid has no shape on $name" }
  set free 0
  foreach box $core_boxes {
    foreach piece [uncovered $box $rectangles] {
      lassign $piece px1 py1 px2 py2
      set free [expr {$free + double($px2 - $px1) * ($py2 - $py1)}]
    }
  }
  set core_area [tcl::mathop::+ {*}[lmap box $core_boxes { lassign $box bx1 by1 bx2 by2; expr {double($bx2 - $bx1) * ($by2 - $by1)} }]]
  puts [format "%s: %d grid shapes covered, %.1f%% of the core outside the keep-out left to the parent" $name $straps [expr {100.0 * $free / $core_area}]]
}

if {[llength $faults]} { fail "the abstract falls short:\n[join [lrange $faults 0 19] \n]" }
puts "pins by edge: [join [lmap {side count} $sides { list $side $count }] {, }]"
puts "the abstract has its pins on their edges and layers, the core closed on [join $signal_layers { to }] and the grid covered"
