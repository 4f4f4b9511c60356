source flow/common.tcl

set views_dir $::env(ZCMP_VIEWS)
set netlist $::env(ZCMP_NETLIST)
set sdc $::env(ZCMP_SDC)
set report_file $::env(ZCMP_REPORT)
set scenes {SS TT FF}

# DESIGN
# The helper in the block's own constraints ranks its registers over every corner loaded, so
# the three corners are loaded here as they were when the hand-off pins were resolved.
set corner_tags {SS SS TT TT FF FF}
set threads 4
read_kit
read_verilog $netlist
link_design zcmp
foreach scene $scenes { read_spef -corner $scene $views_dir/zcmp_$scene.spef }

# CONSTRAINTS
set ::clock_tree_built 1
set ::zcmp_scan_free 0
read_constraints $sdc

# FIGURES
proc worst_slack {arguments} {
  set slack ""
  foreach path [find_timing_paths {*}$arguments -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  expr {$slack eq "" ? "none" : [format %.3f $slack]}
}

set lines {}
set inputs [lsort [lmap port [get_ports *] {
  expr {[get_property $port direction] eq "input" && [get_name $port] ni {clk s_axil_aclk} ? [get_name $port] : [continue]}
}]]
set outputs [lsort [lmap port [all_outputs] { get_name $port }]]
foreach scene $scenes {
  foreach delay {max min} {
    lappend lines "$scene $delay worst [worst_slack [list -scenes $scene -path_delay $delay]]"
    foreach port $inputs {
      lappend lines "$scene $delay from $port [worst_slack [list -scenes $scene -path_delay $delay -from [get_ports $port]]]"
    }
    foreach port $outputs {
      lappend lines "$scene $delay to $port [worst_slack [list -scenes $scene -path_delay $delay -to [get_ports $port]]]"
    }
  }
}

# Worst port paths in full
foreach {scene delay} {SS max FF min} {
  foreach clock {clk s_axil_aclk} {
    sta::with_output_to_variable text {
      report_checks -scenes $scene -path_delay $delay -from [all_inputs] -to [all_registers -clock $clock] \
        -format full_clock_expanded -digits 3
      report_checks -scenes $scene -path_delay $delay -to [all_outputs] -from [all_registers -clock $clock] \
        -format full_clock_expanded -digits 3
    }
    lappend lines $text
  }
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
set numbers [llength [lsearch -all -regexp $lines {^(SS|TT|FF) .* -?[0-9.]+$}]]
puts "HANDOFF SDC FIGURES $numbers in $report_file"
