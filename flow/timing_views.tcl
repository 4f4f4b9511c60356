source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(ZCMP_VIEWS)
set corner $::env(ZCMP_CORNER)
set mode $::env(ZCMP_MODE)

# LIBRARIES
# One corner a session, because with several loaded the timing model takes the slow
# corner's clock-to-output at every corner.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
foreach vt $vt_flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
# The sessions of all corners and modes may run side by side, so each takes four threads.
set_thread_count 4

# DESIGN
# The constraints are the mode's hand-off SDC, with its reference pins resolved over all
# three corners, less the input driving cell, which the timing model would otherwise count
# into every arc from a port.
read_db $build_dir/$final_stage.odb
read_constraints $views_dir/sdc/zcmp_$mode.sdc

# PARASITICS
# Only the functional session extracts and writes the corner's SPEF. The shift session reads
# that file, so that two jobs of one corner never write it at once.
set spef $views_dir/zcmp_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# TIMING MODEL
set library [dict get [list func zcmp_$corner shift zcmp_shift_$corner] $mode]
write_timing_model -library_name $library $views_dir/$library.lib
report_checks -path_delay min_max -group_path_count 3 > $views_dir/$library.timing.rpt
