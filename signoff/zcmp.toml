# The feed points of the drop analysis are generated from the routed grid, see signoff/zcmp.bumps.toml.
# The 1.0 GHz grade, built from rtl/ with its spare cells.
include = ["signoff/zcmp.limits.toml", "signoff/zcmp.bumps.toml", "signoff/zcmp_design.toml", "signoff/zcmp_modes.toml"]
design = "design.json"

[files]
synth = "build/synth/synth.v"
def = "build/pnr/12_eco.def"
gds = "build/zcmp.gds"
