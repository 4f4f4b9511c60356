source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 9_detail_route
set block [ord::get_db_block]

# FILLERS
filler_placement $filler_cells
global_connect

# CHECKS
# Every site of every row must be covered by a cell or a macro, so the wells and rails run
# unbroken from tap to tap.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}
set open_sites 0
set open_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  set reach [$box xMin]
  set row_spans [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $row_spans] {
    lassign $span x1 x2
    set x2 [expr {min($x2, [$box xMax])}]
    if {$x2 <= $reach} continue
    incr covered [expr {$x2 - max($x1, $reach)}]
    set reach $x2
  }
  set gap [expr {[$box dx] - $covered}]
  if {$gap > 0} {
    incr open_sites [expr {$gap / [[$row getSite] getWidth]}]
    lappend open_rows [$row getName]
  }
}
if {$open_sites} { fail "$open_sites sites in [llength $open_rows] rows are empty, such as [lrange $open_rows 0 4]" }
puts "every row is filled"

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} { incr taps }
}
if {!$taps} { fail "the taps are gone" }
puts "$taps taps in place"

check_supply_pins
if {[catch {check_placement -verbose} result]} { fail "placement is not legal: $result" }

save_stage 10_fill
