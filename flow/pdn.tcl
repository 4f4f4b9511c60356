source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so M7 straps join them. The default via arrays on V6
# and V8 break the kit's cut spacing, so those cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRIDS
# The SRAM supply pins are horizontal M4 bars under the core's M5 straps, which run on over every macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
set keepout [keepout_box]
set inside 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} { incr inside }
    }
  }
}
if {$inside} { fail "$inside grid shapes lie inside the keep-out" }
puts "no grid shape inside the keep-out"

check_supply_pins
foreach net {VDD VSS} {
  utl::teeStringBegin
  set broken [catch {check_power_grid -net $net} result]
  set text [utl::teeStringEnd]
  if {$broken || ![string match "*All shapes on net $net are connected*" $text]} {
    fail "the $net grid is not one connected net: $result"
  }
}

save_stage 2_pdn
