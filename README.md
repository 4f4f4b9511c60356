# ZCMP

ZCMP is a depth-tile quadtree compressor, built as one flat ASAP7 hard macro
(`zcmp`). It takes 8x8 D24 depth tiles on a 192-bit AXI4-Stream input, one
row a beat, tests each tile and its 4x4 and 2x2 quadrants as a constant or a
plane, and writes the quadtree as a bit stream in 256-bit words on one
AXI4-Stream output, with a 32-bit metadata beat per tile on another. A tile
whose stream would exceed 1,024 bits goes out raw. Control and counters sit
behind AXI4-Lite on a clock of half the core rate, and the SRAMs sit behind
wrappers.

The block comes in three layouts of one RTL, all of release 1.5:

| Layout | Lanes | Core clock at SS | Macros | Die | Pins |
|---|---|---|---|---|---|
| 1.0 GHz grade | 16 | 1.0 ns | 7 | 181.98 x 122.31 um | those of release 1.1 |
| 1.1 GHz grade | 16 | 0.909 ns | 7 | the same outline and pins | those of release 1.1 |
| `zcmp32` | 32 | 1.0 ns | 10 | 200.34 x 135.00 um | those of release 1.4 |

![Placement of the 1.0 GHz grade: macros, keep-out and standard-cell density](doc/images/zcmp_layout.png)

The picture shows the routed 1.0 GHz grade as macros (magenta), the
keep-out at the north-east corner (grey) and standard-cell density, with
the routing left out (`make readme-picture`, generated). The pictures of
the other two layouts are `doc/images/zcmp_fast_layout.png` and
`doc/images/zcmp32_layout.png`.

## Status

Every layout is signed off: the sign-off command `signoff` gave SIGNOFF
PASS on each from a fresh clone with an empty build folder and an empty
HOME, and every own check passed. The figures below come from those runs,
all on commit 0390c5c: signoff-16 (`make signoff`), signoff-fast-5 (`make
signoff-fast`) and zcmp32-signoff-6 (`make signoff-zcmp32`), each with
`SIGNOFF_ARGS=--record`. `signoff run --release` then passed on each
layout in the same clones (release-1.5-base, release-1.5-fast and
release-1.5-zcmp32). The layouts rebuild byte for byte (DEF md5 3a2f96a0,
60699197 and 271f6876). Later commits change the landing test, the
reference of its equivalence proofs and the documents, and none of the
layouts' inputs.

Slacks, power and drop that touch the SRAM macros rest on their
typical-only views and are estimates.

### 16-lane grades

| Target | Limit | 1.0 GHz grade (signoff-16) | 1.1 GHz grade (signoff-fast-5) |
|---|---|---|---|
| Setup at SS, both modes | at least 0 | +27.8 ps | +40.1 ps |
| Hold at SS, TT and FF, both modes | at least 0 | +7.9 ps (FF) | +7.6 ps (FF) |
| Port registers about the clock mean, SS, func | within 5% of the period | 24.1 ps (bar 50) | 32.3 ps (bar 45.45) |
| Worst, split and ingest tile cycles (`test=workload`) | at most 12, 12 and 8 | 11.97, 12.00, 7.94 | 11.97, 12.00, 7.94 |
| Die area | at most 22,260 um2 | 22,258 um2 | 22,258 um2 |
| Power at the workload, TT (sign-off) | reported | 41.2 mW | 44.3 mW |
| Static drop per rail, worst of 16 bump positions (sign-off) | under 3% | 1.47% VDD, 1.61% VSS (ir-positions-4) | 1.58% VDD, 1.72% VSS (ir-positions-fast-2) |
| SLVT share of cells (own check) | at most 35% | 7.58% | 6.11% |
| Flops behind clock gates (own check) | at least 90% | 98.97% | 98.97% |
| Idle and quarter-load standard-cell power (own check) | at most 15% and 40% of full load | 3.70%, 38.32% | 3.77%, 38.35% |
| Utilization (floorplan check) | 54% +- 4 | 51.5% | 51.7% |
| Spare cells (floorplan check) | 1% to 2% of placed cells | 504, 1.29% | 504, 1.26% |
| Mutants, all and control | at least 26 of 30 and 14 of 20 | 28, 19 | 28, 19 |
| DRC, LVS, routing | clean | clean | clean |

### `zcmp32`

| Target | Limit | zcmp32-signoff-6 |
|---|---|---|
| Setup at SS, both modes | at least 0 | +29.0 ps |
| Hold at SS, TT and FF, both modes | at least 0 | +2.9 ps (TT, `m_axis_data_tready`), +5.4 ps at FF |
| Port registers about the clock mean, SS, func | within 50 ps | 40.4 ps (43.8 ps in shift, bar 500) |
| Worst, split and ingest tile cycles (`test=workload`) | at most 8 | 7.97, 8.00, 7.99 |
| Rate cases (`tb/zcmp_rate_tb.sv`) | at most 8 | 8.00 in all four measuring runs |
| Cells | at most 124,000 | 51,605 logic, 59,868 placed |
| Die area | at most 27,046 um2 | 27,046 um2 (200.34 x 135.00 um), keep-out 27.0 um |
| Power at the workload, TT (sign-off) | reported | 54.27 mW, 427 pJ a tile |
| Static drop per rail, worst of 16 bump positions (sign-off) | under 3% | 1.67% VDD, 1.86% VSS (ir-positions-zcmp32-2) |
| SLVT share (own check) | at most 35% | 8.48% |
| Flops behind clock gates (own check) | at least 90% | 99.08% |
| Idle and quarter-load standard-cell power (own check) | at most 15% and 40% of full load | 3.34%, 29.12% |
| Utilization (floorplan check) | 54% +- 4 | 51.8% |
| Spare cells (floorplan check) | 1% to 2% of placed cells | 686, 1.23% |
| Mutants, all and control | at least 26 of 30 and 14 of 20 | 26, 18 |
| DRC, LVS, routing | clean | clean |

The drop comes from `make ir-positions`, which runs the sign-off's power
and drop checks with the parent's bump arrays at each of 16 offsets across
one pitch, on the layouts above (`runs/ir_positions.rst`). The sign-off
itself feeds the worst positions, committed in `signoff/*.bumps.toml`.

## Release 1.5

Release 1.5 mends three defects of the RTL that all three layouts shared,
and rebuilds every layout from the mended RTL with the same outline, pins
and power grid (run record `runs/release_1_5.rst`):

- At 8 and 16 lanes a plane quadrant leaf could leave with the next tile's
  gradients when the data output was slow. The packer no longer fetches
  gradients into a slot while a plane step waits in its form stage to read
  that slot. `zcmp32` reads the gradients with the step and was not
  affected.
- STATUS.idle read 0 while the tail of a long tile was discarded, and read
  1 for one cycle when one tile's last output transfer and the next tile's
  first beat shared an edge. The ingest now counts a beat as held from its
  port handshake, as the outputs count their last transfer, and never
  counts a discarded beat.
- The rate testbench has a test for each (`plane_q3_slow_data`,
  `status_discard`, `status_shared_edge`), which fails on the RTL of
  release 1.4 and passes on release 1.5 at 8, 16 and 32 lanes where the
  defect exists. The landing test runs them, and `zcmp32`'s sign-off runs
  them in its extra bench.

A parent takes every view of release 1.5 afresh. The 16-lane equivalence
proof (`make lanes16-equiv`) now holds later commits to the RTL of commit
7e85868, the mended RTL.

## Open in `zcmp32`

- Hold at TT is closed with +2.9 ps, at the input `m_axis_data_tready`
  into the data skid buffer. The flow repairs hold at FF only, where the
  worst end has +5.4 ps.
- Six mutants of the 32-lane draw survive its testbench, and none is caught
  at the ports. The sign-off's draw counts only port-level tests, so our own
  checks and proofs stand beside it (`runs/mutant_tests.rst`, which numbers
  them by the draw of release 1.4; in release 1.5's draw the step gate
  mutant is 110):
  - 11 (counter flag) is proved equivalent under the minimum reset length.
  - 97 (output gate) is proved to leave every output of the back end
    unchanged.
  - 23 (issue gate) is proved to leave the issue stage's control outputs,
    and its operands while they are valid, unchanged. That the lanes and
    the sequencer read those operands only while they are valid was read,
    not proved.
  - 29 and 30 (range checks): only the arithmetic on the coefficient unit
    and lanes is proved. The wiring from the issue stage rests on reading
    and on the lockstep and probe runs.
  - 109 (step gate): the miter's induction did not finish (a listed miss,
    `make proof-back-step`). Its reason rests on reading, the lockstep and
    probe runs, and the packer gate check, which catches it under
    backpressure at 8 and 16 lanes but not at 32, where backpressure never
    drops `word_ready`.
- `zcmp32` is placed at 51.8% utilization, inside 54% +- 4 but under the
  plan's 54%, because a core for 54% stopped the clock tree stage on a
  staging macro's clock lead (run zcmp32-2).
- Port register skew is 40.4 ps against 50 in the functional mode, with
  only the base tree steps. The 1.1 GHz grade's PORT REGISTER CLOCKS step
  was not tried on `zcmp32`.
- At 8 lanes the testbench's workload run fails its fixed ingest goal of 8
  cycles (10.90), which a one-leaf tile cannot meet at 8 lanes.
- At 32 lanes the testbench's backpressure run passes because the output
  buffer keeps 64 of its 128 rows. With all 128 it would fail the bench's
  fixed bound of 67 words.
- The packer gate check holds the pixel and take gates to loose bounds.

## Open in the 16-lane grades

- Three mutants of the 16-lane draw survive its testbench. The two at gate
  enables are caught by the gate-activity check, and the counter-clear one
  is proved equivalent under the minimum reset length.
- The ingest's input registers take about 400 hold cells (422 in the
  1.0 GHz grade and 400 in the 1.1 GHz grade, `make diagnosis`).
- The tree stage leaves two leaf buffers without loads in both grades
  (`make clock-census`).
- The register gate check runs without delays, and removing the redundant
  `write_commit` term from the register gate's enable is a mutant that no
  test can catch (`runs/release_1_1.rst`).

## In every layout

- Our own drop check reads up to 0.2 point under the sign-off's drop.
- Every figure that touches an SRAM (its timing arcs, power and drop) rests
  on the SRAMs' typical-only views and is an estimate.
- `signoff` 1.6d once failed to start a test of its own mutant bench
  ("Text file busy") in a landing, and the same commit passed when landed
  again. It is a fault of the command, so such a landing must be run again
  (`runs/ci_zcmp32_mutants.rst`).

## Building and releases

The project needs the sign-off command `signoff` and the installed tools.
The tools that run each step, their versions and their options are in
`tools/README.rst`. The landing test is `bash .ci/run`, and it prints
`N passed, N failed`. It checks all three layouts through placement,
and runs the mutants and coverage of both lane counts, `zcmp32` included. It
leaves the layouts' routing and whole sign-off to
`make signoff`, `make signoff-fast` and `make signoff-zcmp32`. `make`
rebuilds every result into `build/`, and `GRADE=fast` or `GRADE=zcmp32`
selects the other layouts. The make targets, the landing test's steps and
the folders are described in `doc/build.rst`, the hand-off views in
`doc/integration.rst`, and every run with its figures in `runs/index.rst`
and the run records beside it.

| Release | Commit | Command |
|---|---|---|
| 1.5, all three layouts | 0390c5c or later | `make signoff`, `make signoff-fast`, `make signoff-zcmp32`, or `make views`, `make views-fast`, `make views-zcmp32` for the views alone |
| 1.4, `zcmp32` | 2e087f0 | `git checkout 2e087f0 && make signoff-zcmp32` |
| 1.3, both 16-lane grades | 2e087f0 | `git checkout 2e087f0 && make signoff && make signoff-fast` |
| 1.2 | 7e5a500 | `git checkout 7e5a500 && make signoff` |
| 1.1 (metal ECO on its base) | 6a9eb98 | `git checkout 6a9eb98 && make signoff` (base, then ECO) |
| 1.0 | 0af6a4a | `git checkout 0af6a4a && make signoff` |

Each release's record is `runs/release_1_N.rst`. The metal ECO scripts of
release 1.1 (`flow/metal_eco.tcl`, `flow/eco_patch.py`,
`tools/metal_eco.mk`, `tools/eco_patch.tcl` and `signoff/zcmp_eco.toml`)
stay in the tree for a later patch in `eco/`. No layout of release 1.5
uses them, and neither the build nor the landing test runs them. They run
with the patch of release 1.1 at 6a9eb98.
