source [file join [file dirname [info script]] common.tcl]

open_stage 2_pdn
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SCAN FLOPS
# Each DFFHQNx flop becomes the SDFHx of its size and flavour. The scan input stays open
# until the chains are stitched by location after the first placement.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
  set keep 0
  foreach pattern $scan_unscanned { if {[string match $pattern $name]} { set keep 1 } }
  if {$keep} { lappend unscanned $name; continue }

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] ${name}.swap]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "$swapped flops swapped for scan flops, [llength $unscanned] left as they are:"
foreach name $unscanned { puts "  $name" }
if {!$swapped} { fail "no flop was swapped" }

global_connect
check_supply_pins

save_stage 3_scan_swap
