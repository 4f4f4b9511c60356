source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit
read_db $::env(ZCMP_BASE_DB)
read_constraints $func_sdc
set block [ord::get_db_block]
set rules $kit_dir/rcx_patterns.rules
set report_lines [list "base $::env(ZCMP_BASE_DB)" "patch $::env(ZCMP_ECO_PATCH)"]

# LAYOUT STATE
proc layout_state {} {
  set block [ord::get_db_block]
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state inst [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend shapes [$bpin getPlacementStatus]
    }
    dict set state pin [$bterm getName] $shapes
  }
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    dict set state outline $kind [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    dict set state clock [$net getName] \
      [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  return $state
}

# Wiring by net and layer, vias by cut layer
proc via_cut {via} {
  [[$via getBottomLayer] getUpperLayer] getName
}

proc wiring_by_layer {} {
  set wiring [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set layers [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          dict lappend layers [via_cut $via] [list [$via getName] {*}$shape]
        } else {
          dict lappend layers [[$box getTechLayer] getName] $shape
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
          dict lappend layers [[$decoder getLayer] getName] [$decoder getPoint]
        } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
          dict lappend layers [via_cut $via] [$via getName]
        } elseif {$code == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
          dict lappend layers [via_cut $via] [$via getName]
        } elseif {$code == $odb::dbWireDecoder_RECT} {
          dict lappend layers [[$decoder getLayer] getName] [$decoder getRect]
        }
      }
      odb::delete_dbWireDecoder $decoder
    }
    if {[dict size $layers]} { dict set wiring [$net getName] $layers }
  }
  return $wiring
}

set base_state [layout_state]
set base_wiring [wiring_by_layer]

# BASE TIMING
# Each path group gives its own worst path to the pin (the max_delay exceptions form one), so
# the least slack of them is taken.
proc endpoint_timing {pin delay corner} {
  set worst [list untimed ""]
  foreach path [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {[lindex $worst 0] eq "untimed" || $slack < [lindex $worst 0]} {
      set worst [list [format %.1f $slack] [get_full_name [get_property $path startpoint]]]
    }
  }
  return $worst
}

extract_parasitics -ext_model_file $rules -for_timing
report_slack_by_group 13_metal_eco_before
set timing_before [dict create]
foreach pin $eco_endpoints {
  foreach {delay corner} {max slow min fast} {
    dict set timing_before $pin $delay [endpoint_timing $pin $delay $corner]
  }
}

# PATCH
set patch_file [open $::env(ZCMP_ECO_PATCH)]
set boundary [dict create]
set cells [dict create]
set endpoints [dict create]
while {[gets $patch_file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    "" - "#" {}
    input { dict set boundary [lindex $words 1] [lrange $words 2 end] }
    cell { dict set cells [lindex $words 1] [list [lindex $words 2] [lrange $words 3 end]] }
    endpoint { dict set endpoints [lindex $words 1] [lindex $words 2] }
    default { fail "unread line in the patch: $line" }
  }
}
close $patch_file
if {![dict size $cells]} { fail "the patch holds no cells" }
if {[lsort [dict keys $endpoints]] ne [lsort $eco_endpoints]} {
  fail "the patch drives [dict keys $endpoints], and the settings name $eco_endpoints"
}
lappend report_lines "patch: [dict size $cells] cells, [dict size $boundary] boundary inputs, [dict size $endpoints] endpoints"

# BOUNDARY NETS
# A flop is tapped at its own output. A port is tapped behind its input buffer, so that it still
# meets buffers only, and a port that the flow leaves unbuffered is tapped at its own net.
proc base_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

set patch_nets [dict create]
dict for {name source} $boundary {
  lassign $source kind object pin
  if {$kind eq "flop"} {
    set inst [base_inst $object]
    if {$inst eq "NULL"} { fail "boundary $name: flop $object is not in the base" }
    if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      fail "boundary $name: $object is a [[$inst getMaster] getName], not a flop"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "boundary $name: $object/$pin is not connected in the base" }
    set net [$iterm getNet]
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $object]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { fail "boundary $name: input port $object is not in the base" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      }
    } elseif {$object ni $port_buffer_skip} {
      fail "boundary $name: port $object meets [llength $loads] cells and no single input buffer"
    }
  } else {
    fail "boundary $name: unknown kind $kind"
  }
  dict set patch_nets $name $net
  lappend report_lines [format "boundary %-6s %-5s %-50s net %s" $name $kind "$object $pin" [$net getName]]
}

# SPARE CHOICE
# Free spares by master
set free [dict create]
set spare_count [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { set used 1 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} { set used 1 }
  }
  dict incr spare_count [[$inst getMaster] getName]
  if {!$used} { dict lappend free [[$inst getMaster] getName] $inst }
}

# Each patch cell takes the free spare of its master nearest to the endpoints that it feeds,
# the cells next to the endpoints first.
set cell_outputs [dict create]
set loads [dict create]
dict for {name cell} $cells {
  lassign $cell master pins
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} { fail "patch cell $name: master $master is not in the kit" }
  foreach pair $pins {
    lassign [split $pair =] pin net
    set mterm [$master_object findMTerm $pin]
    if {$mterm eq "NULL"} { fail "patch cell $name: $master has no pin $pin" }
    if {[$mterm getIoType] eq "OUTPUT"} { dict set cell_outputs $name $net } else { dict lappend loads $net $name }
  }
  if {![dict exists $cell_outputs $name]} { fail "patch cell $name drives nothing" }
}
dict for {pin net} $endpoints { dict lappend loads $net $pin }

proc reached_endpoints {net} {
  set found {}
  if {![dict exists $::loads $net]} { return $found }
  foreach load [dict get $::loads $net] {
    if {[dict exists $::endpoints $load]} {
      lappend found $load
    } else {
      lappend found {*}[reached_endpoints [dict get $::cell_outputs $load]]
    }
  }
  lsort -unique $found
}

set chosen [dict create]
foreach name [lreverse [dict keys $cells]] {
  set master [lindex [dict get $cells $name] 0]
  set pins [reached_endpoints [dict get $cell_outputs $name]]
  if {![llength $pins]} { fail "patch cell $name reaches no endpoint" }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [base_inst [file dirname $pin]]
    if {$inst eq "NULL"} { fail "endpoint $pin: [file dirname $pin] is not in the base" }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set best ""
  set best_distance inf
  foreach spare [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    set box [$spare getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {![dict exists $spare_count $master]} { fail "patch cell $name needs master $master, which no spare of the base has" }
  if {$best eq ""} { fail "patch cell $name needs master $master, and all [dict get $spare_count $master] spares of it are taken" }
  dict set free $master [lsearch -all -inline -exact -not [dict get $free $master] $best]
  dict set chosen $name $best
}

# REWIRE
# Spares, endpoints and tie nets are dont_touch, which odb also holds against a new connection,
# so each is released for its edit and kept again once the routes are in.
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

set touched [dict create]
set kept {}
proc patch_net {name} {
  global patch_nets block
  if {![dict exists $patch_nets $name]} {
    if {[$block findNet $name] ne "NULL"} { fail "patch net $name is already a net of the base" }
    dict set patch_nets $name [odb::dbNet_create $block $name]
  }
  dict get $patch_nets $name
}

proc reconnect {iterm net} {
  global touched kept
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

dict for {name spare} $chosen {
  foreach pair [lindex [dict get $cells $name] 1] {
    lassign [split $pair =] pin net
    reconnect [$spare findITerm $pin] [patch_net $net]
  }
}
set old_nets [dict create]
dict for {pin net} $endpoints {
  set iterm [[base_inst [file dirname $pin]] findITerm [file tail $pin]]
  if {$iterm eq "NULL"} { fail "endpoint $pin is not a pin of the base" }
  dict set old_nets $pin [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}]
  reconnect $iterm [patch_net $net]
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# ROUTE
# A detailed route on the routed block can stop on a pin without access (DRT-1231) on a net
# that was not touched. The nets of such pins lose their wires too, and the route runs again.
proc route_touched {} {
  global build_dir route_signal_layers detail_route_iterations detail_route_seed
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build_dir/13_metal_eco_drc.rpt \
      -bottom_routing_layer [lindex $route_signal_layers 0] -top_routing_layer [lindex $route_signal_layers 1] \
      -droute_end_iter $detail_route_iterations -or_seed $detail_route_seed -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} { return {} }
  if {![regexp {DRT-1231} "$text $message"]} { fail "detailed route failed: $message" }
  set nets {}
  foreach {match pin} [regexp -all -inline {[Nn]o access point for (\S+?)[.,]?\s} "$text $message "] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  if {![llength $nets]} { fail "detailed route stopped with DRT-1231 on pins that the stage cannot name: $message" }
  return [lsort -unique $nets]
}
set blocked [route_touched]
if {[llength $blocked]} {
  puts "DRT-1231 on [llength $blocked] nets, routed again without their wires: [lmap net $blocked { $net getName }]"
  foreach net $blocked {
    dict set touched [$net getName] $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {[llength [route_touched]]} { fail "detailed route stopped with DRT-1231 twice" }
}
foreach object $kept { $object setDoNotTouch 1 }

proc router_markers {} {
  utl::teeStringBegin
  detailed_route -check_only -output_drc $::build_dir/13_metal_eco_drc.rpt
  set text [utl::teeStringEnd]
  if {![regexp {.*Number of violations = ([0-9]+)} $text -> count]} { fail "the router check gave no count" }
  return $count
}
set markers [router_markers]
if {$markers} {
  finish_route
  set markers [router_markers]
}
set faults [check_wiring]
puts "$markers router markers, $faults wiring faults"
if {$markers || $faults} { fail "$markers router markers and $faults wiring faults remain" }
set antennas [check_antennas -report_file $build_dir/13_metal_eco_antennas.rpt]
puts "$antennas antenna violations"

# OLD LOGIC
set dead {}
set pending [dict values $old_nets]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set live 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm getInst] ni $dead} {
      set live 1
    }
  }
  if {$live || $driver eq "" || $driver in $dead || [[$driver getMaster] isSequential]} continue
  lappend dead $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [[$iterm getNet] getName] }
  }
}

# CHECKS
global_connect
check_supply_pins
check_constrained
if {[catch {check_placement -verbose} result]} { fail "placement is not legal: $result" }
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $port_buffer_skip} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { lappend bare [$bterm getName]; break }
  }
}
if {[llength $bare]} { fail "[llength $bare] inputs meet other cells than buffers: [lrange $bare 0 9]" }

# Comparison with the base
set final_state [layout_state]
set labels {inst cells pin pins outline outline clock "clock nets"}
foreach {kind label} $labels {
  set before [dict get $base_state $kind]
  set after [dict get $final_state $kind]
  set differences {}
  foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $before $key]} {
      lappend differences "$key is new"
    } elseif {![dict exists $after $key]} {
      lappend differences "$key is gone"
    } elseif {[dict get $before $key] ne [dict get $after $key]} {
      lappend differences "$key was {[dict get $before $key]}, is {[dict get $after $key]}"
    }
  }
  if {[llength $differences]} {
    fail "[llength $differences] $label differ from the base, such as:\n[join [lrange $differences 0 9] \n]"
  }
  lappend report_lines "same as the base: [dict size $after] $label"
}

# Rerouted nets and their layers
set final_wiring [wiring_by_layer]
set rerouted [dict create]
foreach net [lsort -unique [concat [dict keys $base_wiring] [dict keys $final_wiring]]] {
  set before [expr {[dict exists $base_wiring $net] ? [dict get $base_wiring $net] : {}}]
  set after [expr {[dict exists $final_wiring $net] ? [dict get $final_wiring $net] : {}}]
  set layers {}
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old ne $new} { lappend layers $layer }
  }
  if {[llength $layers]} { dict set rerouted $net $layers }
}
set frozen_shapes 0
dict for {net layers} $base_wiring {
  foreach layer $eco_frozen_layers {
    if {[dict exists $layers $layer]} { incr frozen_shapes [llength [dict get $layers $layer]] }
  }
}
if {!$frozen_shapes} { fail "the base holds no shapes on $eco_frozen_layers, so their check reads nothing" }
set frozen {}
dict for {net layers} $rerouted {
  foreach layer $layers {
    if {$layer in $eco_frozen_layers} { lappend frozen "$net on $layer" }
  }
}
if {[llength $frozen]} { fail "[llength $frozen] wirings changed on $eco_frozen_layers: [lrange $frozen 0 9]" }
lappend report_lines "unchanged layers: $frozen_shapes shapes on $eco_frozen_layers"

# REPORTS
extract_parasitics -ext_model_file $rules -for_timing
report_slack_by_group 13_metal_eco

lappend report_lines "" "SPARES USED"
lappend report_lines [format "%-11s %-22s %-34s %-14s %9s %9s" cell master spare cluster x_um y_um]
dict for {name spare} $chosen {
  lassign [$spare getLocation] x y
  regexp {^(spare_[a-z]+[0-9]+)_} [$spare getName] -> cluster
  lappend report_lines [format "%-11s %-22s %-34s %-14s %9.3f %9.3f" $name [[$spare getMaster] getName] \
                          [$spare getName] $cluster [dbu $x] [dbu $y]]
}

lappend report_lines "" "ENDPOINTS"
dict for {pin net} $endpoints {
  lappend report_lines "$pin: [dict get $old_nets $pin] -> $net"
}

lappend report_lines "" "OLD LOGIC WITHOUT LOADS ([llength $dead] cells)"
foreach inst $dead {
  lappend report_lines [format "  %-50s %s" [$inst getName] [[$inst getMaster] getName]]
}

lappend report_lines "" "NETS TOUCHED ([dict size $touched])"
foreach net [lsort [dict keys $touched]] {
  lappend report_lines "  $net [llength [[$block findNet $net] getITerms]] pins"
}

set neighbours [lsearch -all -inline -exact -not [lmap net [dict keys $rerouted] {
  expr {[dict exists $touched $net] ? "" : $net}
}] ""]
lappend report_lines "" "NETS REROUTED ([dict size $rerouted], [llength $neighbours] of them not touched)"
set layer_counts [dict create]
dict for {net layers} $rerouted {
  lappend report_lines [format "  %-50s %s" $net $layers]
  foreach layer $layers { dict incr layer_counts $layer }
}
lappend report_lines "" "LAYERS CHANGED"
foreach layer [lsort -dictionary [dict keys $layer_counts]] {
  lappend report_lines [format "  %-4s %5d nets" $layer [dict get $layer_counts $layer]]
}

# A miss is reported with its amount and its path, and left to a later round with cells.
lappend report_lines "" "SLACK AT THE ENDPOINTS (ps)"
lappend report_lines [format "%-60s %-5s %9s %9s  %s" endpoint check before after "worst path from"]
set misses {}
set paths_file [open $build_dir/13_metal_eco_paths.rpt w]
dict for {pin net} $endpoints {
  foreach {delay corner check} {max slow setup min fast hold} {
    lassign [dict get $timing_before $pin $delay] before
    lassign [endpoint_timing $pin $delay $corner] after startpoint
    if {$after eq "untimed"} { fail "$check at $pin is untimed after the change" }
    lappend report_lines [format "%-60s %-5s %9s %9s  %s" $pin $check $before $after $startpoint]
    if {$after < 0} { lappend misses "$check misses by [expr {-$after}] ps at $pin ($corner), from $startpoint" }
    sta::with_output_to_variable text {
      report_checks -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay $delay -scenes $corner -fields {fanout capacitance slew} -digits 1
    }
    puts $paths_file $text
  }
}
close $paths_file

lappend report_lines "" "SLACK BY GROUP (ps)"
foreach stage {13_metal_eco_before 13_metal_eco} {
  set handle [open $build_dir/${stage}_slack.rpt]
  lappend report_lines {*}[split [string trim [read $handle]] \n]
  close $handle
}
foreach {delay corner check} {max slow setup min fast hold} {
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    if {[get_property $path slack] >= 0} continue
    lappend misses [format "%s misses by %.1f ps at %s (%s), from %s" $check [expr {-[get_property $path slack]}] \
                      [get_full_name [get_property $path endpoint]] $corner [get_full_name [get_property $path startpoint]]]
  }
}
lappend report_lines "" "TIMING"
if {[llength $misses]} {
  foreach miss $misses { lappend report_lines "MISS: $miss" }
} else {
  lappend report_lines "setup at SS and hold at FF are met at the endpoints of the patch and across the block"
}
lappend report_lines "$antennas antenna violations, $markers router markers, $faults wiring faults"

set report [open $build_dir/13_metal_eco.rpt w]
puts $report [join $report_lines \n]
close $report
puts [join $report_lines \n]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/13_metal_eco_drv.rpt

save_stage 13_metal_eco
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/13_metal_eco.v
