source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(ZCMP_VIEWS)
set ::clock_tree_built 1
set ::zcmp_scan_free 0
open_stage 12_eco
set block [ord::get_db_block]

# NETLIST AND CONSTRAINTS
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $views_dir/zcmp.v
write_sdc -map_hpins $views_dir/zcmp.sdc

# ABSTRACT
# The keep-out's blockages only kept the flow out of it. They are taken off in this session,
# so the abstract leaves the corner open for the parent's monitor.
set keepout [keepout_box]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} { odb::dbObstruction_destroy $obstruction }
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
