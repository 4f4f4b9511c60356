# The 1.1 GHz grade of the block: the RTL, floorplan, pins and stage scripts of the 1.0 GHz grade,
# built with the grade's settings into build/fast (make signoff-fast). The design description there
# is design.json with the grade's clock periods, so that the bench runs at 0.909 ns.
# The feed points of the drop analysis are those of the 1.0 GHz grade, whose power grid it shares.
include = ["signoff/zcmp_fast.limits.toml", "signoff/zcmp.bumps.toml", "signoff/zcmp_design.toml", "signoff/zcmp_fast_modes.toml"]
name = "zcmp_fast"
design = "$grade_build/design.json"

[vars]
grade_build = "build/fast"

[files]
synth = "$grade_build/synth/synth.v"
def = "$grade_build/pnr/12_eco.def"
gds = "$grade_build/zcmp.gds"

# Either grade drops into the same place in the parent: the outline, the pins and their order
# are those of the 1.0 GHz grade's routed layout.
[frozen]
start = "build/pnr/12_eco.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade keeps the footprint and pins of the 1.0 GHz grade"
