# Run as: gatesyn tools/lanes16_equiv.tcl OUT_FILE RTL_FILES..
lassign $argv out_file
set rtl_files [lrange $argv 1 end]

set_thread_count $::env(LANES16_THREADS)

# LIBRARIES
foreach lib $::env(LANES16_LIBS) {
  read_liberty $lib
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -off

# DESIGN
read_slang -top zcmp -D ZCMP_LANES=16 {*}$rtl_files
link_design zcmp

# GENERIC GATES
# The dump is taken at blast, the first stage in bits, before any optimisation of the gates.
synthesize -stop_after blast -dump blast=$out_file
