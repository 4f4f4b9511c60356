source flow/settings.tcl

set views_dir $::env(ZCMP_VIEWS)
set step $::env(ZCMP_READ)
set corners {SS TT FF}

proc fail {message} {
  puts "READ VIEWS FAILED: $message"
  exit 1
}

proc read_cells {corner {scene ""}} {
  global lib_dir vt_flavours
  set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $vt_flavours {
    read_liberty {*}$where $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty {*}$where $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$where $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
}

proc slack_text {arguments} {
  set paths [find_timing_paths {*}$arguments -group_path_count 1]
  if {![llength $paths]} { return "no path" }
  set path [lindex $paths 0]
  format "%8.2f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# PARENT WITH THE ABSTRACT AND THE LIBERTY
# One mode a session, because the Liberty files of both modes name their cell zcmp.
if {$step eq "parent"} {
  set mode $::env(ZCMP_MODE)
  set prefix [dict get {func zcmp shift zcmp_shift} $mode]
  set faults {}

  # View files
  set view_files [list $views_dir/zcmp.lef]
  foreach corner $corners { lappend view_files $views_dir/${prefix}_$corner.lib }
  foreach file $view_files {
    if {![file isfile $file] || ![file size $file]} { lappend faults "$file is missing or empty" }
  }
  if {[llength $faults]} { fail [join $faults \n] }

  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $views_dir/zcmp.lef
  define_corners {*}$corners
  foreach corner $corners {
    read_cells $corner $corner
    read_liberty -corner $corner $views_dir/${prefix}_$corner.lib
  }
  set_thread_count 4
  read_verilog tests/cases/parent_top.v
  link_design parent_top

  # Abstract against Liberty
  set master [[ord::get_db] findMaster zcmp]
  set lef_pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "LEF macro zcmp: %.3f x %.3f um, class %s, %d pins" [expr {double([$master getWidth]) / $micron}] \
          [expr {double([$master getHeight]) / $micron}] [$master getType] [llength $lef_pins]]
  foreach corner $corners {
    set cell [get_lib_cells -quiet ${prefix}_$corner/zcmp]
    if {$cell eq ""} {
      lappend faults "${prefix}_$corner.lib has no cell zcmp in a library ${prefix}_$corner"
      continue
    }
    set lib_pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} { lappend lib_pins [[$members next] name] }
        $members finish
      } else {
        lappend lib_pins [$port name]
      }
    }
    $iterator finish
    set lib_pins [lsort $lib_pins]
    set roles {}
    set timed {}
    set pin_roles {}
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
      dict set timed [[$arc_set from] name] 1
      dict set timed [[$arc_set to] name] 1
      dict lappend pin_roles [[$arc_set to] name] [$arc_set role]
    }
    set untimed [lmap pin $lib_pins { expr {[dict exists $timed $pin] || $pin in {VDD VSS} ? [continue] : $pin} }]
    set missing [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
    set extra [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
    puts "Liberty ${prefix}_$corner: [llength $lib_pins] pins, arcs by role: $roles"
    puts "  pins of the LEF missing in the Liberty: [expr {[llength $missing] ? $missing : {none}}]"
    puts "  pins of the Liberty missing in the LEF: [expr {[llength $extra] ? $extra : {none}}]"
    puts "  pins without any arc ([llength $untimed]): $untimed"
    if {[llength $missing] || [llength $extra]} {
      lappend faults "${prefix}_$corner and the LEF differ in [expr {[llength $missing] + [llength $extra]}] pins"
    }

    # Scan arcs
    # Both modes hold scan_en and test_mode by case analysis, so neither may have an arc.
    set counts {}
    set unlinked {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set needs [list scan_in\[$chain\] setup setup scan_in\[$chain\] hold hold scan_out\[$chain\] {Reg Clk to Q} clock-to-output]
      foreach {pin role kind} $needs {
        set found [expr {[dict exists $pin_roles $pin] ? [llength [lsearch -all -exact [dict get $pin_roles $pin] $role]] : 0}]
        dict incr counts "[regsub {\[.*} $pin {}] $kind" $found
        if {!$found} { lappend unlinked "$pin $kind" }
      }
    }
    set controls [lmap pin {scan_en test_mode} { expr {[dict exists $timed $pin] ? $pin : [continue]} }]
    puts "  scan arcs: [join [lmap {kind count} $counts { string cat "$kind $count" }] {, }]"
    if {$mode eq "shift" && [llength $unlinked]} {
      lappend faults "${prefix}_$corner has no arc for [llength $unlinked] scan paths: [join $unlinked {, }]"
    }
    if {[llength $controls]} { lappend faults "${prefix}_$corner times $controls, which the $mode constraints hold constant" }
  }
  set block_cell [get_cells u_zcmp]
  set library [get_name [get_property [get_property $block_cell liberty_cell] library]]
  puts "u_zcmp links to [get_property $block_cell ref_name] of $library, [llength [get_pins u_zcmp/*]] pins in the parent"
  if {![string match ${prefix}_* $library]} { lappend faults "u_zcmp links to $library, not a $mode view" }

  # Parent constraints
  if {$mode eq "func"} {
    create_clock -name clk -period $clk_period [get_ports clk]
    create_clock -name s_axil_aclk -period [expr {2 * $clk_period}] [get_ports axil_clk]
  } else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name s_axil_aclk -period 10000 [get_ports axil_clk]
    # The parent's test controller holds both pins at 1 in shift. parent_top ties them low for
    # mission mode, so the case setting on the block's pins overrides the tie cell.
    set_case_analysis 1 [get_pins {u_zcmp/scan_en u_zcmp/test_mode}]
  }
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [get_ports {tile_valid_in tile_bit_in data_ready_in}]
  set_input_delay 0 -clock s_axil_aclk [get_ports awvalid_in]
  set level [dict get {func 0 shift 1} $mode]
  foreach pin {scan_en test_mode} {
    set value [sta::pin_sim_logic_value [get_pins u_zcmp/$pin]]
    puts "u_zcmp/$pin at $value"
    if {$value ne $level} { lappend faults "u_zcmp/$pin is at $value in the parent, not $level" }
  }

  # The small parent leaves the scan pins open, so in shift its budget of 4.0 ns and 0 is set
  # on the block's own pins, against the clock of each chain.
  set scan_inputs {}
  set scan_outputs {}
  if {$mode eq "shift"} {
    set clock_of {}
    foreach arc_set [[get_property $block_cell liberty_cell] timing_arc_sets] {
      dict set clock_of [[$arc_set to] name] [[$arc_set from] name]
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      foreach pin [list scan_in\[$chain\] scan_out\[$chain\]] {
        if {![dict exists $clock_of $pin]} continue
        set clock [get_property [get_pins u_zcmp/[dict get $clock_of $pin]] clocks]
        if {[string match scan_in* $pin]} {
          lappend scan_inputs $pin
          set_input_delay -max 4000 -clock $clock [get_pins u_zcmp/$pin]
          set_input_delay -min 0 -clock $clock [get_pins u_zcmp/$pin]
        } else {
          lappend scan_outputs $pin
          set_output_delay -max 4000 -clock $clock [get_pins u_zcmp/$pin]
          set_output_delay -min 0 -clock $clock [get_pins u_zcmp/$pin]
        }
      }
    }
  }

  # Paths through the block's arcs
  set lines {}
  set block_pins [list s_axis_tile_tvalid s_axis_tile_tdata\[0\] m_axis_data_tready s_axil_awvalid {*}$scan_inputs]
  set block_outputs [list s_axis_tile_tready m_axis_data_tvalid m_axis_data_tdata\[0\] s_axil_awready s_axil_rdata\[0\] {*}$scan_outputs]
  foreach corner $corners {
    foreach delay {max min} {
      foreach pin $block_pins {
        lappend lines "$corner $delay into u_zcmp/$pin: [slack_text [list -scenes $corner -path_delay $delay -to [get_pins u_zcmp/$pin]]]"
      }
      foreach pin $block_outputs {
        lappend lines "$corner $delay out of u_zcmp/$pin: [slack_text [list -scenes $corner -path_delay $delay -through [get_pins u_zcmp/$pin]]]"
      }
    }
  }
  set open_paths [lsearch -all -inline -glob $lines {*: no path}]
  if {[llength $open_paths]} { lappend faults "[llength $open_paths] block pins have no path, such as [lindex $open_paths 0]" }
  puts [join $lines \n]

  # Full paths
  set shown [dict get {
    func  {SS max -through m_axis_data_tvalid FF min -to s_axis_tile_tvalid}
    shift {SS max -through scan_out[0] FF min -to scan_in[0]}
  } $mode]
  set full_paths {}
  foreach {scene delay side pin} $shown {
    sta::with_output_to_variable text {
      report_checks -scenes $scene -path_delay $delay $side [get_pins u_zcmp/$pin] -format full_clock_expanded
    }
    if {![string match *slack* $text]} { lappend faults "the $scene $delay report $side u_zcmp/$pin is empty" }
    append full_paths $text
  }
  puts $full_paths

  set report [open $::env(ZCMP_REPORT) w]
  puts $report [join $lines \n]
  puts $report $full_paths
  close $report
  if {[llength $faults]} { fail [join $faults \n] }
  puts "PARENT READ DONE: $mode views of [llength $corners] corners"
}

# ROUTED NETLIST WITH THE SPEF
# One corner a session, with the constraints named in ZCMP_SDC.
if {$step eq "parasitics"} {
  set corner $::env(ZCMP_CORNER)
  read_cells $corner
  foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
  read_verilog $views_dir/zcmp.v
  link_design zcmp
  read_spef $views_dir/zcmp_$corner.spef
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  puts $annotation

  # Unannotated drivers by whether their net reaches any load
  set counts {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    set pin [regsub {\[[0-9]+\]$} [lindex [split $name /] end] {}]
    dict incr counts "[expr {$loads ? {with loads} : {without a load}}], pin $pin"
  }
  dict for {kind count} $counts { puts "unannotated drivers $kind: $count" }

  set ::clock_tree_built 1
  set ::zcmp_scan_free 0
  source $::env(ZCMP_SDC)
  foreach delay {max min} {
    puts "$corner $delay worst: [slack_text [list -path_delay $delay]]"
    foreach clock {clk s_axil_aclk} {
      puts "$corner $delay $clock from inputs: [slack_text [list -path_delay $delay -from [all_inputs] -to [all_registers -clock $clock]]]"
      puts "$corner $delay $clock to outputs: [slack_text [list -path_delay $delay -from [all_registers -clock $clock] -to [all_outputs]]]"
    }
  }
  puts "PARASITICS READ DONE"
}
