# Run as: gatesyn tools/eco_patch.tcl THREADS, in the patch folder
lassign $argv threads
set_thread_count $threads

# SPARE MASTERS
# Only the spare gates are read as a library. gatesyn keeps a placed cell that is set dont_use
# instead of mapping it anew, so the cone's other masters come in as models built from their
# Liberty functions, and no dont_use list is needed.
read_liberty spare_cells.lib

# CONE
set_design_rules -rebuild cells
read_verilog cone_models.v cone.v
link_design eco_cone

# SPARE MAPPING
synthesize -goal area
stat -liberty spare_cells.lib > mapped_cells.rpt
write_netlist mapped.v
write_json mapped.json
