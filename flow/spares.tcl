source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]

# REGIONS
# Each group of spares covers the placed cells of its units. The central 80% of those cells in
# x and in y bounds the group, so that a few cells pulled far towards a port do not stretch it.
proc quantile {values share} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}

proc unit_region {patterns} {
  set xs {}
  set ys {}
  foreach pattern $patterns {
    foreach inst [get_cells -quiet $pattern] {
      set inst [sta::sta_to_db_inst $inst]
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 8} { fail "units $patterns have [llength $xs] placed cells" }
  list [quantile $xs 0.1] [quantile $ys 0.1] [quantile $xs 0.9] [quantile $ys 0.9]
}

# CLUSTER SITES
# Clusters sit on a grid over the region, each cell of the grid taking one at its centre. A
# centre in the keep-out or on a macro with its halo moves to the nearest free point of the grid
# line below it; a region with no room left is an error.
set keepout [keepout_box]
set blocked [list $keepout]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [inst_box $inst] x1 y1 x2 y2
  set halo [um $macro_halo]
  lappend blocked [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}

proc free_point {x y} {
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 0 }
  }
  return 1
}

proc cluster_sites {region count} {
  lassign $region x1 y1 x2 y2
  set columns [expr {max(1, int(ceil(sqrt($count * double($x2 - $x1 + 1) / ($y2 - $y1 + 1)))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns && [llength $sites] < $count} {incr column} {
      set x [expr {$x1 + int(($column + 0.5) * ($x2 - $x1) / $columns)}]
      set y [expr {$y1 + int(($row + 0.5) * ($y2 - $y1) / $rows)}]
      set step [um 1.0]
      while {![free_point $x $y] && $x < $x2} { incr x $step }
      if {![free_point $x $y]} { fail "no free point for a spare cluster in row $row of region $region" }
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# SPARE CELLS
# Every input of a cluster is tied low by the cluster's own tie cell, and the outputs are open.
# Gates and ties are kept by every later repair; the flop stays free, because the tree builder
# stops on a flop that may not be touched.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_count 0
set tie_count 0
set report [open $build_dir/5_1_spares.rpt w]
puts $report [format "%-8s %8s %8s %8s %8s %8s" group clusters cells x_um y_um area_um2]
foreach {group patterns clusters} $spare_groups {
  set region [unit_region $patterns]
  set index 0
  foreach site [cluster_sites $region $clusters] {
    lassign $site x y
    set prefix spare_${group}${index}
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr tie_count
    set offset [expr {[[$tie getMaster] getWidth] + $site_width}]
    foreach {kind count} $spare_cluster {
      set master [$db findMaster $kind]
      if {$master eq "NULL"} { fail "spare master $kind is not in the kit's LEF" }
      for {set copy 0} {$copy < $count} {incr copy} {
        set name [string tolower [lindex [split $kind _] 0]]
        set inst [odb::dbInst_create $block $master ${prefix}_${name}_$copy]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          [$inst findITerm [$mterm getName]] connect $low
        }
        # A cluster starts as one row from its point, and the legaliser finds its sites.
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        if {![string match SDF* $kind]} { $inst setDoNotTouch 1 }
        set offset [expr {$offset + [$master getWidth] + $site_width}]
        incr spare_count
      }
    }
    $low setDoNotTouch 1
    incr index
  }
  lassign $region x1 y1 x2 y2
  puts $report [format "%-8s %8d %8d %8.1f %8.1f %8.1f" $group $clusters \
                  [expr {$clusters * [tcl::mathop::+ {*}[dict values $spare_cluster]]}] \
                  [dbu [expr {($x1 + $x2) / 2}]] [dbu [expr {($y1 + $y2) / 2}]] \
                  [expr {[dbu [expr {$x2 - $x1}]] * [dbu [expr {$y2 - $y1}]]}]]
}

# CHECKS
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr placed }
}
set share [expr {100.0 * $spare_count / $placed}]
puts $report [format "spares %d, ties %d, core cells %d, spares %.2f%% of the core cells" $spare_count $tie_count $placed $share]
close $report
puts [format "spares %d, ties %d, %.2f%% of %d core cells" $spare_count $tie_count $share $placed]
if {$share < $spare_share_min || $share > $spare_share_max} {
  fail [format "spares are %.2f%% of the core cells, outside %s to %s%%" $share $spare_share_min $spare_share_max]
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[overlaps [inst_box $inst] $keepout]} { fail "[$inst getName] starts in the keep-out" }
}
global_connect
check_supply_pins

save_stage 5_1_spares
