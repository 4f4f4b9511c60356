# TARGET
set slvt_limit_pct 35.0

proc give_up {text} {
  puts "FAIL $text"
  puts "VT CHECK FAILED"
  exit 1
}

# INPUTS
if {![info exists ::env(ZCMP_DEF)] || $::env(ZCMP_DEF) eq ""} { give_up "no layout DEF given in ZCMP_DEF" }
set def_file $::env(ZCMP_DEF)
if {![file exists $def_file]} { give_up "$def_file does not exist" }
if {![file exists flow/settings.tcl]} { give_up "flow/settings.tcl is missing" }
if {[catch {source flow/settings.tcl} result]} { give_up "flow/settings.tcl does not read: $result" }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
if {[catch {read_def $def_file} result]} { give_up "$def_file does not read: $result" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$def_file holds no design" }

# COUNT BY FLAVOUR
# Taps, fill, decap and macros are left out, as in the sign-off cell count.
set flavours {R RVT L LVT SL SLVT}
set counts [dict create RVT 0 LVT 0 SLVT 0]
set areas [dict create RVT 0.0 LVT 0.0 SLVT 0.0]
set left_out [dict create]
set unknown {}
set scale [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr left_out $type
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
    lappend unknown "[$inst getName] ([$master getName])"
    continue
  }
  set flavour [dict get $flavours $suffix]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
}
if {[llength $unknown]} {
  give_up "[llength $unknown] cells have no ASAP7 flavour suffix, such as [join [lrange $unknown 0 4] {, }]"
}

set total 0
set total_area 0.0
dict for {flavour count} $counts {
  incr total $count
  set total_area [expr {$total_area + [dict get $areas $flavour]}]
}
if {$total == 0} { give_up "$def_file holds no standard cells" }

# REPORT
puts "Vt share of $def_file"
puts [format "%-6s %8s %8s %12s %8s" flavour cells share "area um2" share]
dict for {flavour count} $counts {
  set area [dict get $areas $flavour]
  puts [format "%-6s %8d %7.2f%% %12.1f %7.2f%%" $flavour $count [expr {100.0 * $count / $total}] \
          $area [expr {100.0 * $area / $total_area}]]
}
puts [format "%-6s %8d %8s %12.1f" all $total "" $total_area]
set skipped [join [lmap {type count} $left_out { format "%d %s" $count [string tolower $type] }] {, }]
puts "left out: [expr {$skipped eq {} ? {nothing} : $skipped}]"

set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "FAIL SLVT is %.2f%% of %d cells, over the limit of %.0f%%" $slvt_pct $total $slvt_limit_pct]
  puts "VT CHECK FAILED"
  exit 1
}
puts [format "PASS SLVT is %.2f%% of %d cells, limit %.0f%%" $slvt_pct $total $slvt_limit_pct]
puts "VT CHECK PASSED"
