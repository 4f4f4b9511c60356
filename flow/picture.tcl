source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
read_def $::env(ZCMP_DEF)

# The supply straps on M5 to M9 cover the die, so the picture leaves them out.
set width [expr {[info exists ::env(ZCMP_IMAGE_WIDTH)] ? $::env(ZCMP_IMAGE_WIDTH) : 1200}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(ZCMP_IMAGE)
