# Run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir $out_dir/stages

set_thread_count 8

# LIBRARIES
# RVT comes first, so flops, clock buffers and the time unit come from it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
set macros {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# CELLS
# Only DFFHQNx1 to x3 have a scan twin (SDFHx1 to x3, QN only), so every other flop and the
# latches are barred. Scan flops come in later by swap, clock gates only as instantiated.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF* ICGx1p* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# REGISTERS
# Registers keep their names and polarity, so the equivalence and sign-off register checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -off

# DESIGN
# The lane count comes from a define, so that one RTL builds every configuration.
set defines {}
if {[info exists ::env(ZCMP_LANES)]} {
  lappend defines -D ZCMP_LANES=$::env(ZCMP_LANES)
}
read_slang -top zcmp {*}$defines {*}$rtl_files
link_design zcmp
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_timing.rpt
write_netlist -flat $out_dir/synth.v

# VT SHARE
set netlist [open $out_dir/synth.v]
set counts [dict create R 0 L 0 SL 0]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*\S+_ASAP7_75t_(R|L|SL)\s} $line -> vt]} { dict incr counts $vt }
}
close $netlist
set total 0
dict for {vt count} $counts { incr total $count }
set report [open $out_dir/synth_vt.rpt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d %6.2f%%" $vt $count [expr {100.0 * $count / ($total > 0 ? $total : 1)}]]
}
puts $report [format "all %7d" $total]
close $report
