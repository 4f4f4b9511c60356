# TARGETS
set limit_pct 3.0
set supply_v 0.7
set annotated_minimum_pct 95.0
# A feed point is a 1 um square on its M9 strap. Squares from 0.1 to 4 um moved the worst drop
# of the 1.0 GHz grade by 0.05 points at most.
set feed_size 1.0
# The platform leaves M8 and M9 without resistance, which stops the analysis (PSM-0021). These
# are the kit's extraction rules (rcx_patterns.rules, RESOVER at the 0.04 um minimum width) in
# kohm per um, about 0.34 and 0.36 ohm a square.
set top_layer_rc {M8 8.44656e-3 M9 8.89465e-3}

proc give_up {text} {
  puts "FAIL $text"
  puts "DROP CHECK FAILED"
  exit 1
}

# INPUTS
foreach name {ZCMP_DB ZCMP_DEF ZCMP_POWER_DIR ZCMP_DROP_DIR ZCMP_BUMP_ARRAY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set db_file $::env(ZCMP_DB)
set def_file $::env(ZCMP_DEF)
set power_dir $::env(ZCMP_POWER_DIR)
set drop_dir $::env(ZCMP_DROP_DIR)
set spef_file [expr {[info exists ::env(ZCMP_SPEF)] ? $::env(ZCMP_SPEF) : ""}]
set vcd_file $power_dir/workload.vcd
set bench_log $power_dir/workload.log
foreach file [concat [list $db_file $def_file flow/settings.tcl flow/bump_sources.py constraints/zcmp_func.sdc] \
                [expr {$spef_file ne "" ? [list $spef_file] : {}}]] {
  if {![file exists $file]} { give_up "$file does not exist" }
}
foreach file [list $vcd_file $bench_log] {
  if {![file exists $file]} { give_up "$file does not exist: run make power-runs" }
}
if {[catch {source flow/settings.tcl} result]} { give_up "flow/settings.tcl does not read: $result" }

# The limit can be set lower to see the check fail, never higher.
if {[info exists ::env(ZCMP_DROP_LIMIT)] && $::env(ZCMP_DROP_LIMIT) ne ""} {
  set asked $::env(ZCMP_DROP_LIMIT)
  if {![string is double -strict $asked] || $asked <= 0 || $asked > $limit_pct} {
    give_up "ZCMP_DROP_LIMIT is $asked, and the limit can only be tightened below $limit_pct %"
  }
  set limit_pct $asked
}

set array $::env(ZCMP_BUMP_ARRAY)
if {[llength $array] != 3} { give_up "ZCMP_BUMP_ARRAY must give pitch, pad and step in um, not '$array'" }
foreach value $array {
  if {![string is double -strict $value] || $value <= 0} { give_up "ZCMP_BUMP_ARRAY holds '$value'" }
}
lassign $array pitch pad step

# BENCH VERDICT
set stream [open $bench_log]
set lines [split [read $stream] \n]
close $stream
if {[llength [lsearch -all -regexp $lines {^BENCH PASS$}]] != 1 || [lsearch -regexp $lines {^BENCH FAIL}] >= 0} {
  give_up "$bench_log does not end in one BENCH PASS, so $vcd_file is no full-load activity"
}

# POSITIONS
# By default the VDD and VSS arrays move together across one pitch in steps, with VSS pads at
# the die's lower left corner plus the offset and VDD pads half a pitch further in x and y.
# ZCMP_DROP_ORIGINS names other positions instead: name, VDD x and y, VSS x and y, in um.
set positions {}
if {[info exists ::env(ZCMP_DROP_ORIGINS)] && [string trim $::env(ZCMP_DROP_ORIGINS)] ne ""} {
  set origins $::env(ZCMP_DROP_ORIGINS)
  if {[llength $origins] % 5} { give_up "ZCMP_DROP_ORIGINS needs five values a position: '$origins'" }
  foreach {name vdd_x vdd_y vss_x vss_y} $origins {
    foreach value [list $vdd_x $vdd_y $vss_x $vss_y] {
      if {![string is double -strict $value]} { give_up "ZCMP_DROP_ORIGINS: $name has '$value'" }
    }
    lappend positions [list $name $vdd_x $vdd_y $vss_x $vss_y]
  }
} else {
  set steps [expr {int(round($pitch / $step))}]
  if {abs($steps * $step - $pitch) > 1e-6} { give_up "the step $step um does not divide the pitch $pitch um" }
  for {set index_y 0} {$index_y < $steps} {incr index_y} {
    for {set index_x 0} {$index_x < $steps} {incr index_x} {
      set dx [expr {$index_x * $step}]
      set dy [expr {$index_y * $step}]
      set name [string map {. p} "x[format %g $dx]_y[format %g $dy]"]
      lappend positions [list $name [expr {$dx + $pitch / 2.0}] [expr {$dy + $pitch / 2.0}] $dx $dy]
    }
  }
}

# FEED POINTS
# flow/bump_sources.py reads the M9 straps from the routed DEF and puts each pad's feed points
# on the straps of its rail under it.
set program {
import sys
sys.path.insert(0, "flow")
import bump_sources

def_path, pitch, pad = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
die, straps = bump_sources.read_straps(def_path)
print("DIE", *die)
values = sys.argv[4:]
for index in range(0, len(values), 5):
    name = values[index]
    vdd_x, vdd_y, vss_x, vss_y = (float(value) for value in values[index + 1:index + 5])
    for rail, origin in (("VDD", (vdd_x, vdd_y)), ("VSS", (vss_x, vss_y))):
        points = bump_sources.feed_points(die, straps[rail], pitch, pad, *origin)
        print("FEEDS", name, rail, len(points))
        for x, y in points:
            print("POINT", name, rail, f"{x:.3f}", f"{y:.3f}")
}
if {[catch {exec python3 -c $program $def_file $pitch $pad {*}[concat {*}$positions]} output]} {
  give_up "flow/bump_sources.py does not read $def_file: $output"
}
set die {}
set feeds [dict create]
foreach line [split $output \n] {
  switch -- [lindex $line 0] {
    DIE { set die [lrange $line 1 end] }
    FEEDS { dict set feeds [lrange $line 1 2] {} }
    POINT { dict lappend feeds [lrange $line 1 2] [lrange $line 3 4] }
    default { give_up "flow/bump_sources.py printed '$line'" }
  }
}
if {[llength $die] != 4} { give_up "flow/bump_sources.py gave no die area for $def_file" }

# DESIGN AT TT
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
foreach vt $vt_flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
}
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
if {[catch {read_db $db_file} result]} { give_up "$db_file does not read: $result" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$db_file holds no design" }
set_thread_count 4
source constraints/zcmp_func.sdc
source $kit_dir/setRC.tcl
foreach {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# The feed points come from the DEF and the grid from the database, so both must be one layout.
set db_die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
foreach value $die db_value [list [$db_die xMin] [$db_die yMin] [$db_die xMax] [$db_die yMax]] {
  if {abs($value - double($db_value) / $units) > 0.001} {
    give_up "$def_file has the die ($die), but $db_file has another"
  }
}

# PARASITICS
if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} result]} { give_up "$spef_file does not read: $result" }
  set parasitics "from [file tail $spef_file]"
} else {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set parasitics "extracted with the kit's rules, no TT SPEF among the views"
}

# ACTIVITY
utl::teeStringBegin
read_vcd -scope zcmp_tb/dut $vcd_file
set messages [utl::teeStringEnd]
set faults [regexp -all -inline -line {^\[WARNING STA-145[0-3]\].*$} $messages]
if {[llength $faults]} { give_up "$vcd_file does not fit the design:\n[join [lrange $faults 0 9] \n]" }
sta::with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  give_up "the annotation report is not understood:\n$annotation"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_pct < $annotated_minimum_pct} {
  give_up [format "$vcd_file gives activity for %.1f%% of the pins, under %.0f%%" $annotated_pct $annotated_minimum_pct]
}

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ANALYSIS
# The worst place is taken from the voltage of every instance pin, lowest on VDD and highest on VSS.
proc worst_pin {csv rail} {
  set stream [open $csv]
  gets $stream
  set worst ""
  set worst_v [expr {$rail eq "VDD" ? 1e9 : -1e9}]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {($rail eq "VDD" && $voltage < $worst_v) || ($rail eq "VSS" && $voltage > $worst_v)} {
      set worst_v $voltage
      set worst [list [string map {\\ {}} [lindex $fields 0]] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $stream
  return $worst
}

proc analyze {name rail points} {
  global drop_dir feed_size supply_v
  if {![llength $points]} { return [list FAIL "no $rail bump lies over an M9 strap of its rail"] }
  set vsrc $drop_dir/${name}_$rail.vsrc
  set stream [open $vsrc w]
  foreach point $points {
    puts $stream "[lindex $point 0], [lindex $point 1], $feed_size, [expr {$rail eq "VDD" ? $supply_v : 0.0}]"
  }
  close $stream

  set csv $drop_dir/$rail.csv
  file delete $csv
  utl::teeStringBegin
  set broken [catch {analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $csv} result]
  set text [utl::teeStringEnd]
  if {$broken} { return [list FAIL "the analysis stopped: $result"] }
  if {![string match "*Reading location of sources from: $vsrc*" $text]} {
    return [list FAIL "the analysis did not read $vsrc"]
  }
  if {![regexp -line {^Worstcase IR drop:\s*(\S+) V} $text -> drop_v] || ![string is double -strict $drop_v] ||
      ![regexp -line {^Total power\s*:\s*(\S+) W} $text -> power_w] || ![string is double -strict $power_w]} {
    return [list FAIL "the analysis report is not understood:\n$text"]
  }
  if {$power_w <= 0} { return [list FAIL "the analysis found no power on $rail"] }
  if {$rail eq "VDD" && (![regexp -line {^Supply voltage\s*:\s*(\S+) V} $text -> volts] || abs($volts - $supply_v) > 1e-6)} {
    return [list FAIL "VDD is not analyzed at $supply_v V"]
  }
  if {![file exists $csv]} { return [list FAIL "the analysis wrote no voltages"] }
  set worst [worst_pin $csv $rail]
  if {$worst eq ""} { return [list FAIL "the analysis gave no instance pin a voltage"] }
  list PASS [expr {100.0 * $drop_v / $supply_v}] $power_w $worst
}

file mkdir $drop_dir
set results [dict create]
foreach position $positions {
  set name [lindex $position 0]
  foreach rail {VDD VSS} {
    if {![dict exists $feeds [list $name $rail]]} { give_up "flow/bump_sources.py gave no $rail feed points for $name" }
    dict set results $name $rail [analyze $name $rail [dict get $feeds [list $name $rail]]]
  }
}

# REPORT
set rows {}
set faults {}
set power_w 0
foreach position $positions {
  lassign $position name vdd_x vdd_y vss_x vss_y
  set row [list $name "[format %g $vss_x], [format %g $vss_y]" "[format %g $vdd_x], [format %g $vdd_y]"]
  foreach rail {VDD VSS} {
    set result [dict get $results $name $rail]
    lappend row [llength [dict get $feeds [list $name $rail]]]
    if {[lindex $result 0] eq "FAIL"} {
      lappend row FAIL -
      lappend faults "$name $rail: [lindex $result 1]"
      continue
    }
    lassign $result -> percent power_w worst
    lassign $worst instance x y
    lappend row [format %.2f $percent] "$instance ($x, $y)"
    if {$percent >= $limit_pct} { lappend faults [format "%s %s: %.2f %% is not under %g %%" $name $rail $percent $limit_pct] }
  }
  lappend rows $row
}

set heads {position {VSS origin (um)} {VDD origin (um)} {VDD feeds} {VDD drop (%)} {VDD worst at}
           {VSS feeds} {VSS drop (%)} {VSS worst at}}
set widths {}
for {set column 0} {$column < [llength $heads]} {incr column} {
  set width [string length [lindex $heads $column]]
  foreach row $rows { set width [expr {max($width, [string length [lindex $row $column]])}] }
  lappend widths $width
}
proc table_line {cells widths} {
  set padded {}
  foreach cell $cells width $widths { lappend padded [format "%-${width}s" $cell] }
  string trimright [join $padded "  "]
}
set rule [table_line [lmap width $widths { string repeat = $width }] $widths]
set table [list $rule [table_line $heads $widths] $rule]
foreach row $rows { lappend table [table_line $row $widths] }
lappend table $rule

set report [open $drop_dir/drop.rpt w]
puts $report "Static drop at TT of [file tail $db_file], [format %.1f [expr {1e3 * $power_w}]] mW, parasitics $parasitics"
puts $report "Bumps of $pad um, each rail every $pitch um, limit $limit_pct % of $supply_v V"
puts $report [join $table \n]
close $report

puts "Static drop at TT of [file tail $db_file], [format %.1f [expr {1e3 * $power_w}]] mW, parasitics $parasitics"
puts [format "activity of the workload run on %.1f%% of the pins, M8 and M9 at %s kohm/um" $annotated_pct \
        [join [dict values $top_layer_rc] " and "]]
puts [join $table \n]

# WORST CASE
foreach rail {VDD VSS} column [list 4 7] {
  set measured [lsearch -all -inline -index $column -regexp $rows {^[0-9.]+$}]
  if {![llength $measured]} continue
  set worst [lindex [lsort -real -decreasing -index $column $measured] 0]
  puts "worst $rail: [lindex $worst $column] % at [lindex $worst 0], [lindex $worst [expr {$column + 1}]]"
}

foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} {
  puts "DROP CHECK FAILED"
  exit 1
}
puts "DROP CHECK PASSED"
