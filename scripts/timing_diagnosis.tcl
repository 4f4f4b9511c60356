source flow/common.tcl

set report_dir $::env(ZCMP_DIAGNOSIS)
set stage_names {6_detail_place 7_clock_tree 8_global_route 11_eco_shift 12_eco}
file mkdir $report_dir

proc give_up {text} {
  puts "ERROR: $text"
  puts "DIAGNOSIS FAILED"
  exit 1
}

proc write_report {name lines} {
  set stream [open $::report_dir/$name w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}

# DESIGN
# Timed as the flow times it: functional constraints with scan left free, so that shift hops
# and functional paths are both seen, and the router's extraction.
set ::clock_tree_built 1
read_kit
if {[catch {read_db $build_dir/$final_stage.odb} result]} { give_up "$build_dir/$final_stage.odb does not read: $result" }
read_constraints $func_sdc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
set block [ord::get_db_block]

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { return [dict get {R RVT L LVT SL SLVT} $flavour] }
  return ""
}

# HOLD CELLS BY STAGE
# Each repair names its buffers hold<N>. The stage that inserted a cell is the first saved
# stage whose DEF holds it.
set hold_cells [lsort -dictionary [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^hold[0-9]+$}]]
if {![llength $hold_cells]} { give_up "$final_stage holds no hold cell" }
set inserted_by [dict create]
set final_number [lindex [split $final_stage _] 0]
foreach stage $stage_names {
  if {[lindex [split $stage _] 0] > $final_number} continue
  set def $build_dir/$stage.def
  if {![file exists $def]} { give_up "$def does not exist" }
  set stream [open $def]
  set text [read $stream]
  close $stream
  foreach {- name} [regexp -all -inline -line {^\s*- (hold[0-9]+) } $text] {
    if {![dict exists $inserted_by $name]} { dict set inserted_by $name $stage }
  }
}

# HOLD CELLS BY ENDPOINT
# A cell is counted once, at the end of the worst fast-corner hold path through it. The
# clock term is the capture arrival less the launch arrival on that path, with reconvergence
# pessimism removed, or less the arrival at the input port.
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} { return "output port" }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} { return "SRAM input" }
  if {[string match ICG* $master]} { return "clock-gate enable" }
  if {$port eq "SI"} { return "scan input" }
  if {$port eq "D"} { return "functional data" }
  return "other"
}

proc skew_bin {value} {
  foreach {limit name} {-10 "below -10" 0 "-10 to 0" 10 "0 to 10" 20 "10 to 20" 30 "20 to 30" 50 "30 to 50"} {
    if {$value < $limit} { return $name }
  }
  return "50 and more"
}

proc leaf_driver {flop} {
  set pin [sta::find_pin $flop/CLK]
  if {$pin eq "NULL"} { return "" }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} { return "" }
  get_full_name [get_cells -of_objects [lindex $drivers 0]]
}

proc clock_gate_of {flop} {
  # The nearest clock gate up the tree, or the root.
  set pin [sta::find_pin $flop/CLK]
  while {1} {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} { return root }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {[string match ICG* [get_property $cell ref_name]]} { return [get_full_name $cell] }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} { return root }
    set pin [lindex $inputs 0]
  }
}

set classes {"scan input" "functional data" "SRAM input" "clock-gate enable" "output port" "other"}
set bins {"below -10" "-10 to 0" "0 to 10" "10 to 20" "20 to 30" "30 to 50" "50 and more"}
set counts [dict create]
set by_stage [dict create]
set endpoints [dict create]
set hops [dict create]
set unpathed {}
set listing [list [format "%-10s %-15s %-18s %8s %8s  %s" cell stage class skew_ps slack_ps endpoint]]
foreach name $hold_cells {
  set stage [expr {[dict exists $inserted_by $name] ? [dict get $inserted_by $name] : "unknown"}]
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes fast \
               -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    # Cells of the shift-mode round pad inputs that have no hold check in the functional mode.
    set ends [get_fanout -from [get_pins $name/Y] -endpoints_only]
    if {![llength $ends]} { lappend unpathed $name; continue }
    set class "[endpoint_class [lindex $ends 0]], shift only"
    dict incr counts "$class|all"
    dict incr counts "$class|untimed"
    dict incr by_stage "$class|$stage"
    dict incr by_stage "all|$stage"
    dict lappend endpoints $class [get_full_name [lindex $ends 0]]
    if {$class ni $classes} { lappend classes $class }
    lappend listing [format "%-10s %-15s %-18s %8s %8s  %s" $name $stage $class - - [get_full_name [lindex $ends 0]]]
    continue
  }
  set path [lindex $paths 0]
  set endpoint [get_property $path endpoint]
  set class [endpoint_class $endpoint]
  set skew [expr {-1e12 * [$path clk_skew]}]
  # An input port launches at its input delay's reference, so its arrival stands for the launch clock.
  if {[get_property [get_property $path startpoint] is_port]} {
    set skew [expr {1e12 * ([$path target_clk_delay] - [[[$path path] start_path] arrival])}]
  }
  set slack [get_property $path slack]
  dict incr counts "$class|[skew_bin $skew]"
  dict incr counts "$class|all"
  dict incr by_stage "$class|$stage"
  dict incr by_stage "all|$stage"
  set end_name [get_full_name $endpoint]
  dict lappend endpoints $class $end_name
  if {$class eq "scan input"} {
    set capture [file dirname $end_name]
    set launch [file dirname [get_full_name [get_property $path startpoint]]]
    if {![dict exists $hops $end_name]} {
      set same_leaf [expr {[leaf_driver $capture] eq [leaf_driver $launch]}]
      set same_gate [expr {[clock_gate_of $capture] eq [clock_gate_of $launch]}]
      dict set hops $end_name [list $same_leaf $same_gate $skew]
    }
  }
  lappend listing [format "%-10s %-15s %-18s %8.1f %8.1f  %s" $name $stage $class $skew $slack $end_name]
}
if {[llength $unpathed]} {
  give_up "[llength $unpathed] hold cells lie on no timed hold path, such as [lrange $unpathed 0 9]"
}
write_report hold_cells_list.txt $listing

set lines [list "Hold cells of $final_stage by endpoint class and by capture less launch clock arrival at FF (ps)" ""]
lappend lines [format "%-18s %6s %7s  %s" class cells ends [join [lmap bin $bins { format %12s $bin }] ""]]
set total 0
foreach class $classes {
  set all [expr {[dict exists $counts "$class|all"] ? [dict get $counts "$class|all"] : 0}]
  incr total $all
  set ends [expr {[dict exists $endpoints $class] ? [llength [lsort -unique [dict get $endpoints $class]]] : 0}]
  set row [format "%-18s %6d %7d  " $class $all $ends]
  foreach bin $bins {
    append row [format %12d [expr {[dict exists $counts "$class|$bin"] ? [dict get $counts "$class|$bin"] : 0}]]
  }
  lappend lines $row
}
lappend lines [format "%-18s %6d" total $total] ""
lappend lines "Hold cells by the stage that inserted them"
lappend lines [format "%-18s %s" class [join [lmap stage $stage_names { format %15s $stage }] ""]]
foreach class [concat $classes all] {
  set row [format "%-18s " $class]
  foreach stage $stage_names {
    append row [format %15d [expr {[dict exists $by_stage "$class|$stage"] ? [dict get $by_stage "$class|$stage"] : 0}]]
  }
  lappend lines $row
}

# SHIFT HOPS
# A padded scan hop whose two flops hang on one leaf buffer sees almost no skew. Hops that
# cross leaves or clock gates carry the tree's skew into the hold check.
set leaf_same 0
set gate_same 0
foreach {end hop} $hops {
  lassign $hop same_leaf same_gate skew
  incr leaf_same $same_leaf
  incr gate_same $same_gate
}
set padded [dict size $hops]
lappend lines "" "Padded scan hops: $padded, of which $leaf_same on one leaf buffer and $gate_same behind one clock gate"

# ALL SCAN HOPS
# Every hop of the stitched chains, padded or not, for the share that crosses leaves.
set all_hops 0
set all_same_leaf 0
set all_same_gate 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set capture [$inst getName]
  set launch ""
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      # Through the hold buffers and repeaters back to the launching flop.
      while {![string match SDFH* [[$driver getMaster] getName]]} {
        set input [lsearch -inline -not -exact [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : ""} }] ""]
        if {[llength $input] != 1 || [[lindex $input 0] getNet] eq "NULL"} { set driver ""; break }
        set next ""
        foreach term [[[lindex $input 0] getNet] getITerms] { if {[$term isOutputSignal]} { set next [$term getInst] } }
        if {$next eq ""} { set driver ""; break }
        set driver $next
      }
      if {$driver ne ""} { set launch [$driver getName] }
    }
  }
  if {$launch eq ""} continue
  incr all_hops
  incr all_same_leaf [expr {[leaf_driver $capture] eq [leaf_driver $launch]}]
  incr all_same_gate [expr {[clock_gate_of $capture] eq [clock_gate_of $launch]}]
}
lappend lines "All flop-to-flop scan hops: $all_hops, of which $all_same_leaf on one leaf buffer and $all_same_gate behind one clock gate"
write_report hold_cells.rpt $lines

# SETUP
# The ten worst endpoints at the slow corner, with the depth and Vt of their cells and the
# clock arrivals at both ends.
set lines [list "Worst setup endpoints of $final_stage at SS (ps)" ""]
lappend lines [format "%8s %6s %5s %-16s %8s %8s  %s" slack depth cells "RVT/LVT/SLVT" launch capture "start -> end"]
set worst [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set worst [lrange [lsort -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} $worst] 0 9]
foreach path $worst {
  set vt [dict create RVT 0 LVT 0 SLVT 0]
  set depth 0
  set cells 0
  foreach pin [[$path path] pins] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {[string match clkbuf* [get_full_name $cell]] || [string match ICG* $master]} continue
    incr cells
    set flavour [vt_of $master]
    if {$flavour ne ""} { dict incr vt $flavour }
    if {![regexp {^(BUF|HB)} $master]} { incr depth }
  }
  set capture [expr {1e12 * [$path target_clk_delay]}]
  set launch [expr {$capture + 1e12 * [$path clk_skew]}]
  lappend lines [format "%8.1f %6d %5d %-16s %8.1f %8.1f  %s -> %s" [get_property $path slack] [expr {$depth - 1}] $cells \
                   [join [dict values $vt] /] $launch $capture \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
lappend lines "" "depth: logic cells after the launching register, buffers aside; launch: capture plus the path's clock skew"

# VT BY ORIGIN
# Cells are grouped by the name that the step which made them gives.
set origins {hold hold_repair load_slew design_repair rebuffer setup_repair split setup_repair remap setup_repair
             clkbuf clock_tree port_buffer port_buffer spare spare s_axil_aclk_delay clock_tree}
set vt_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  if {[string match TAP* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set origin synthesis
  foreach {prefix group} $origins { if {[string match $prefix* $name]} { set origin $group; break } }
  dict incr vt_count "$origin|[vt_of [$master getName]]"
  dict incr vt_count "$origin|all"
  dict incr vt_count "all|[vt_of [$master getName]]"
  dict incr vt_count "all|all"
}
lappend lines "" "Cells by origin and Vt"
lappend lines [format "%-14s %7s %7s %7s %7s %7s" origin cells RVT LVT SLVT "SLVT %"]
set get {{key} { upvar 1 vt_count vt_count; expr {[dict exists $vt_count $key] ? [dict get $vt_count $key] : 0} }}
foreach origin {synthesis design_repair setup_repair hold_repair clock_tree port_buffer spare all} {
  set all [apply $get "$origin|all"]
  if {!$all} continue
  lappend lines [format "%-14s %7d %7d %7d %7d %7.2f" $origin $all [apply $get "$origin|RVT"] [apply $get "$origin|LVT"] \
                   [apply $get "$origin|SLVT"] [expr {100.0 * [apply $get "$origin|SLVT"] / $all}]]
}
write_report setup_paths.rpt $lines

# CLOCK TREE
# Levels count buffers and gates from the port to each sink.
proc tree_walk {net level} {
  upvar tree tree
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { dict incr tree macros; dict set tree depth [expr {max([dict get $tree depth], $level)}]; continue }
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      dict incr tree flops
      dict set tree depth [expr {max([dict get $tree depth], $level)}]
      continue
    }
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict incr tree gates
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      dict incr tree buffers
    } else {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set next [$out getNet]
        dict incr tree nets
        if {[$next getWire] ne "NULL"} { dict set tree wire [expr {[dict get $tree wire] + [[$next getWire] getLength]}] }
        tree_walk $next [expr {$level + 1}]
      }
    }
  }
}
set lines [list "Clock trees of $final_stage" ""]
lappend lines [format "%-12s %7s %6s %6s %7s %7s %10s" clock buffers gates levels flops macros "wire um"]
foreach clock {clk s_axil_aclk} {
  set tree [dict create buffers 0 gates 0 flops 0 macros 0 depth 0 nets 1 wire 0]
  set root [[$block findBTerm $clock] getNet]
  if {[$root getWire] ne "NULL"} { dict set tree wire [[$root getWire] getLength] }
  tree_walk $root 0
  lappend lines [format "%-12s %7d %6d %6d %7d %7d %10.1f" $clock [dict get $tree buffers] [dict get $tree gates] \
                   [dict get $tree depth] [dict get $tree flops] [dict get $tree macros] [dbu [dict get $tree wire]]]
}
lappend lines "levels: buffers and gates from the port to the deepest sink; wire: routed length of every net of the tree"
write_report clock_tree.rpt $lines
puts "DIAGNOSIS WRITTEN"
