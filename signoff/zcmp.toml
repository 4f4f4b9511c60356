# The feed points of the drop analysis are generated from the routed grid, see signoff/zcmp.bumps.toml.
# The base layers of release 1.1 with their spare cells, built from rtl/.
include = ["signoff/zcmp.limits.toml", "signoff/zcmp.bumps.toml", "signoff/zcmp_design.toml"]
design = "design.json"

[files]
synth = "build/synth/synth.v"
def = "build/pnr/12_eco.def"
gds = "build/zcmp.gds"
