# CONE
read_liberty -ignore_miss_func cone_cells.lib
read_verilog cone.v
hierarchy -top eco_cone
flatten
hierarchy -top eco_cone
opt_clean -purge
design -save cone

# SPARE MAPPING
techmap
opt -fast
abc -liberty spare_cells.lib
opt_clean -purge
tee -o mapped_cells.rpt stat -liberty spare_cells.lib
write_json mapped.json
write_verilog -noattr mapped.v

# EQUIVALENCE
# The mapped cone is proved equal to the synthesized one for every input, with the spare
# masters read by their Liberty functions.
read_liberty -ignore_miss_func spare_cells.lib
flatten
rename eco_cone mapped
design -copy-from cone -as gold eco_cone
miter -equiv -flatten -make_assert gold mapped miter
hierarchy -top miter
tee -o equivalence.rpt sat -verify -prove-asserts -show-inputs miter
