source flow/settings.tcl

set views_dir $::env(ZCMP_VIEWS)
set step $::env(ZCMP_READ)
set corners {SS TT FF}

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
if {$step eq "parent"} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $views_dir/zcmp.lef
  define_corners {*}$corners
  foreach corner $corners {
    read_cells $corner $corner
    read_liberty -corner $corner $views_dir/zcmp_$corner.lib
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
    set cell [get_lib_cells zcmp_$corner/zcmp]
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
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
      dict set timed [[$arc_set from] name] 1
      dict set timed [[$arc_set to] name] 1
    }
    set untimed [lmap pin $lib_pins { expr {[dict exists $timed $pin] || $pin in {VDD VSS} ? [continue] : $pin} }]
    set missing [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
    set extra [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
    puts "Liberty zcmp_$corner: [llength $lib_pins] pins, arcs by role: $roles"
    puts "  pins of the LEF missing in the Liberty: [expr {[llength $missing] ? $missing : {none}}]"
    puts "  pins of the Liberty missing in the LEF: [expr {[llength $extra] ? $extra : {none}}]"
    puts "  pins without any arc ([llength $untimed]): $untimed"
  }
  set block_cell [get_cells u_zcmp]
  puts "u_zcmp links to [get_property $block_cell ref_name], [llength [get_pins u_zcmp/*]] pins in the parent"

  # Parent constraints
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name s_axil_aclk -period 2000 [get_ports axil_clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [get_ports {tile_valid_in tile_bit_in data_ready_in}]
  set_input_delay 0 -clock s_axil_aclk [get_ports awvalid_in]

  # Paths through the block's arcs
  set block_pins {s_axis_tile_tvalid s_axis_tile_tdata[0] m_axis_data_tready s_axil_awvalid}
  set block_outputs {s_axis_tile_tready m_axis_data_tvalid m_axis_data_tdata[0] s_axil_awready s_axil_rdata[0]}
  foreach corner $corners {
    foreach pin $block_pins {
      foreach delay {max min} {
        puts "$corner $delay into u_zcmp/$pin: [slack_text [list -scenes $corner -path_delay $delay -to [get_pins u_zcmp/$pin]]]"
      }
    }
    foreach pin $block_outputs {
      foreach delay {max min} {
        puts "$corner $delay out of u_zcmp/$pin: [slack_text [list -scenes $corner -path_delay $delay -through [get_pins u_zcmp/$pin]]]"
      }
    }
  }
  report_checks -scenes SS -path_delay max -through [get_pins u_zcmp/m_axis_data_tvalid] -format full_clock_expanded
  report_checks -scenes FF -path_delay min -to [get_pins u_zcmp/s_axis_tile_tvalid] -format full_clock_expanded
  puts "PARENT READ DONE"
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
