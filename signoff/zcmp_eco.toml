# A metal-only change of a patch in eco/ on the routed base of signoff/zcmp.toml.
include = ["signoff/zcmp.limits.toml", "signoff/zcmp.bumps.toml", "signoff/zcmp_design.toml", "signoff/zcmp_modes.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/pnr/13_metal_eco.def"
gds = "build/eco/zcmp.gds"

# Every base-layer shape, the pins, the outline and the clock tree are those of the base, and
# only the signal layers M1 to M7 may be rewired.
[frozen]
start = "build/pnr/12_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "the change is made in metal on spare cells of the signed-off base"

# A metal-only change adds, moves and removes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
