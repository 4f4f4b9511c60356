# The 32-lane derivative: the block's RTL with LANES = 32 (set by the define in design_zcmp32.json),
# the block's stage scripts with the derivative's settings, built into build/zcmp32
# (make signoff-zcmp32). The drop analysis feeds the grid at the parent's bumps over the
# derivative's own straps, from make bump-sources GRADE=zcmp32.
include = ["signoff/zcmp32.limits.toml", "signoff/zcmp32.bumps.toml", "signoff/zcmp_design.toml", "signoff/zcmp_modes.toml"]
name = "zcmp32"
design = "design_zcmp32.json"

[vars]
grade_build = "build/zcmp32"

[files]
synth = "$grade_build/synth/synth.v"
def = "$grade_build/pnr/12_eco.def"
gds = "$grade_build/zcmp.gds"

# RATE CASES
# The cases that hold every tile to the ingest rate at 32 lanes: fully split tiles with a last
# step across a word, a stream of 421-bit tiles, back-to-back worst-case tiles, every tag live
# under output backpressure, and raw tiles after an output stall. range_edges puts the gradient
# limits of the record capture in every lane group and is checked for content only. The last
# three send plane quadrants under a slow data output and read STATUS.idle around a discarded
# tail and around two tiles that meet on one edge.
[[extra_bench]]
top = "zcmp_rate_tb"
files = ["tb/zcmp_rate_tb.sv"]
defines = ["ZCMP_LANES=32"]
plusargs = ["+test=split_533", "+test=stream_421", "+test=worst_back_to_back", "+test=tags_backpressure", "+test=raw_after_stall",
            "+test=range_edges", "+test=plane_q3_slow_data", "+test=status_discard", "+test=status_shared_edge"]

# OUTLINE
# Fixed at RTL freeze from the first routed area: a core of 196.02 x 130.68 um with 2.16 um to
# the die on every side, for 52% utilization over the core less the keep-out (Final outline of
# zcmp32 in the specification). The goal on die_area_um2, at most 27,046 um2 (200.34 x 135.00 um),
# is in signoff/zcmp32.limits.toml.
