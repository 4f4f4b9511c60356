source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(ZCMP_NETLIST)
link_design zcmp
read_constraints $func_sdc

# OUTLINE
set site_width 0.054
set row_height 0.270
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# KEEP-OUT
# Rows are cut at the keep-out before taps go in, so no row piece or tap is left inside it.
set keepout [keepout_box]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} continue
  set site [$row getSite]
  set sites [expr {($keepout_x1 - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] origin_x origin_y
  odb::dbRow_create $block [$row getName] $site $origin_x $origin_y [$row getOrient] HORIZONTAL $sites [$row getSpacing]
  odb::dbRow_destroy $row
}
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}
puts "keep-out [format %.3f [dbu [expr {$keepout_x2 - $keepout_x1}]]] um square at the north-east corner"

# MACROS
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    fail "expected $count instances of $master matching $pattern, found [llength $found]"
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set core_x1 [dbu [$core xMin]]
set core_y1 [dbu [$core yMin]]
set core_x2 [dbu [$core xMax]]
set core_y2 [dbu [$core yMax]]
set keepout_bottom [dbu $keepout_y1]

set macros [dict create]
foreach {role master pattern count orient facing} $macro_plan {
  dict set macros $role [find_macros $master $pattern $count]
  dict set orients $role $orient
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [dbu [$master getWidth]] [dbu [$master getHeight]]
}

# The macro pins sit on the M4 track pitch, so macros are moved down onto that grid
# (place_macro would round up and push a flush macro out of the core).
proc place_role {role inst x y} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $::orients $role]
  puts [format "%-14s %-48s %s at %.3f %.3f" $role [$inst getName] [dict get $::orients $role] $x $y]
}

# Staging column flush on the west edge, centred on the tile input pins.
set staging [dict get $macros staging]
lassign [macro_size [lindex $staging 0]] width height
set column_y [expr {$core_y1 + round(($core_y2 - $core_y1 - 3 * $height) / 2 / $row_height) * $row_height}]
foreach inst $staging {
  place_role staging $inst $core_x1 $column_y
  set column_y [expr {$column_y + $height}]
}

# Node stack and leaf records flush on the north edge at the two sides of the lane band.
set inst [dict get $macros node_stack]
lassign [macro_size $inst] width height
place_role node_stack $inst [expr {$core_x1 + [lindex $lane_band 0]}] [expr {$core_y2 - $height}]

set inst [dict get $macros leaf_records]
lassign [macro_size $inst] width height
place_role leaf_records $inst [expr {$core_x1 + [lindex $lane_band 1] - $width}] [expr {$core_y2 - $height}]

# Output buffer flush on the east edge under the keep-out, in as few columns as the edge allows.
# Every column has its pins on the west, so columns stand one tapped row (and the halos) apart.
set buffers [dict get $macros output_buffer]
lassign [macro_size [lindex $buffers 0]] width height
set buffer_height $height
set column_gap [expr {$min_channel + 2 * $macro_halo}]
set per_column [expr {max(1, int(($keepout_bottom - $macro_halo - $core_y1) / $height))}]
set columns [expr {([llength $buffers] + $per_column - 1) / $per_column}]
set rows [expr {([llength $buffers] + $columns - 1) / $columns}]
set index 0
foreach inst $buffers {
  set x [expr {$core_x2 - $width - ($index / $rows) * ($width + $column_gap)}]
  set y [expr {$keepout_bottom - $macro_halo - ($index % $rows + 1) * $height}]
  place_role output_buffer $inst $x $y
  incr index
}
set buffer_x1 [expr {$core_x2 - $width - ($columns - 1) * ($width + $column_gap)}]
set buffer_y1 [expr {$keepout_bottom - $macro_halo - $rows * $height}]

# Metadata FIFO below the output buffer where it fits, otherwise west of it at its middle.
set inst [dict get $macros metadata]
lassign [macro_size $inst] width height
if {$core_y1 + $height + $macro_halo <= $buffer_y1} {
  place_role metadata $inst [expr {$core_x2 - $width}] $core_y1
} else {
  set middle [expr {$buffer_y1 + $rows * $buffer_height / 2.0}]
  place_role metadata $inst [expr {$buffer_x1 - $column_gap - $width}] [expr {$middle - $height / 2.0}]
}

foreach role [dict keys $macros] {
  foreach inst [dict get $macros $role] { $inst setPlacementStatus FIRM }
}
check_macros

# CHANNELS
# A gap narrower than a tapped row, between two macros, a macro and the keep-out, or a macro
# and the west or east core edge, gets a hard blockage, so no cell lands where no tap reaches.
# Gaps to the north and south edges are left open, as their rows run on past the macro.
set limit [um $min_channel]
set macro_boxes {}
foreach role [dict keys $macros] {
  foreach inst [dict get $macros $role] { lappend macro_boxes [inst_box $inst] }
}
set side_edges [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
                     [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]]]
set channels 0
proc block_gap {box other across} {
  global block limit channels
  foreach {a b} [list $box $other $other $box] {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set low_y [expr {max($ay1, $by1)}]
    set high_y [expr {min($ay2, $by2)}]
    if {$high_y > $low_y && $bx1 > $ax2 && $bx1 - $ax2 < $limit} {
      odb::dbBlockage_create $block $ax2 $low_y $bx1 $high_y
      incr channels
    }
    set low_x [expr {max($ax1, $bx1)}]
    set high_x [expr {min($ax2, $bx2)}]
    if {$across && $high_x > $low_x && $by1 > $ay2 && $by1 - $ay2 < $limit} {
      odb::dbBlockage_create $block $low_x $ay2 $high_x $by1
      incr channels
    }
  }
}
foreach box $macro_boxes {
  foreach other $macro_boxes {
    if {[string compare $box $other] < 0} { block_gap $box $other 1 }
  }
  block_gap $box $keepout 1
  foreach edge $side_edges { block_gap $box $edge 0 }
}
puts "$channels narrow channels blocked"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_channel

# A row piece that got no tap would leave its cells unbiased, so it is removed.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set has_tap 1; break }
    }
  }
  if {!$has_tap} { odb::dbRow_destroy $row; incr removed }
}
puts "$removed untapped row pieces removed"

# PINS
# Every pin keeps the place of its committed plan, to which the parent has routed: that of
# release 1.1 at 16 lanes and of release 1.4 at 32. place_pins, run on a changed netlist, moved
# 573 of the 16-lane pins by a track or more, and 534 of the 32-lane ones.
set pin_plan [expr {$grade eq "zcmp32" ? "pin_plan_zcmp32.txt" : "pin_plan.txt"}]
set stream [open [file join [file dirname [info script]] $pin_plan]]
while {[gets $stream line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line name layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "the pin plan names $name, which is no port" }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus PLACED
}
close $stream
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { fail "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]" }

save_stage 1_floorplan
