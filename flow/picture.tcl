source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
read_def $::env(ZCMP_DEF)

save_image -width 1200 $::env(ZCMP_IMAGE)
