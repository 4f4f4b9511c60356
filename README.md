# ZCMP

ZCMP is a depth-tile quadtree compressor, built as one flat ASAP7 hard macro
(`zcmp`) for a 1.0 GHz core clock at SS (0.63 V, 100 C) with hold closed at FF.
It takes 8x8 D24 depth tiles on a 192-bit AXI4-Stream input, one row a beat,
tests each tile and its 4x4 and 2x2 quadrants as a constant or a plane with
16 pixel lanes, and writes the quadtree as a bit stream in 256-bit words on
one AXI4-Stream output, with a 32-bit metadata beat per tile on another. A
tile whose stream would exceed 1,024 bits goes out raw. Control and counters
sit behind AXI4-Lite on a clock of half the core rate. The block holds seven
SRAM macros: three staging register files, the node stack, the leaf records,
the output buffer and the metadata FIFO.

![Routed layout](doc/images/zcmp_layout.png)

The picture is the routed layout of release 1.2, drawn by `make
readme-picture` (generated, not hand-made). Staging macros sit on the west
edge, the node stack and leaf records in the north of the lane band, the
output buffer and metadata FIFO on the east edge below the keep-out at the
north-east corner.

## Status

The RTL is frozen at commit 18205db, and the outline with it: a die
181.98 um wide and 122.31 um high (22,258 um2), with rows 167.29 um wide and
117.99 um high and a keep-out of 24.46 um at the north-east corner. After
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit. Release 1.2 is an all-layer revision. Its RTL
is that of 18205db with the register gate change of release 1.1 (design
review R20) in `rtl/`, and `eco/` holds no change. Its clock tree stage,
hold repair and clock buffers were changed for the causes found in the
release 1.1 base (`runs/release_1_2.rst`), and the pins, floorplan, power
grid and spare cells are those of release 1.1.

The figures below are those of release 1.2 from run signoff-11
(`runs/release_1_2.rst`): `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 7e5a500 with an empty build folder gave **SIGNOFF PASS**
(`signoff/zcmp.toml`), wrote its figures to `runs/signoff.csv`, and every
own check passed. `signoff run --release` then passed on the same layout
(run release-1.2). Slacks, power and drop that touch the SRAM macros rest
on their typical-only views and are estimates.

| Target | Limit | Measured |
|---|---|---|
| Core clock 1.0 ns at SS, setup | slack at least 0 | +25.3 ps |
| Hold at FF, functional and shift mode | slack at least 0 | +4.4 ps in both modes (the 5 ps aim is missed, see below) |
| Worst tile cycles (`test=workload`) | at most 12 | 11.97 |
| Compressed fully split tiles alone (`test=workload`) | at most 12 | 12.00 |
| Ingest tile cycles (`test=workload`) | at most 8 | 7.94 |
| Die area | at most 22,260 um2 | 22,258 um2 |
| SLVT share of cells (own check) | at most 35% | 7.2% |
| Flops behind clock gates (own check) | at least 90% | 99.0% |
| Idle standard-cell power (own check) | at most 15% of full load | 4.2% |
| Quarter-load standard-cell power (own check) | at most 40% of full load | 38.6% |
| Static IR drop per rail, at the worst bump position of release 1.0 | under 3% | 1.47% VDD, 1.62% VSS |
| Utilization (floorplan check, placed base) | 54% +- 4 | 51.6% |
| Spare cells (floorplan check) | 1% to 2% of placed cells | 504, 1.27% |
| DRC, LVS, routing, antenna | clean | 0 markers beyond stock, LVS passes, antenna has no rules in the kit |

Against the release 1.1 layout, release 1.2 aimed at half the hold cells,
less clock and standard-cell power, and hold of at least 5 ps in both
modes:

| Aim (release 1.1 layout) | Release 1.2 |
|---|---|
| Hold-repair cells at most 1,120 (1.1 base: 2,241 at the tree stage, 4,352 in all) | 722 (scan inputs 260, functional inputs 448, SRAM inputs 6, other 8) |
| Clock network under 3.41 mW at TT, full load | 3.23 mW |
| Standard cells under 14.50 mW at TT, full load | 13.68 mW |
| FF hold at least +5 ps in both modes | +4.4 ps in both modes: missed, see below |

Power at the workload is 41.3 mW, of which the SRAMs draw about 27 mW (an
estimate). The drop is taken at the feed points of
`signoff/zcmp.bumps.toml`, the worst of 16 positions of the parent's bump
arrays found for this grid in release 1.0 (`runs/ir_positions.rst`). The
sweep over all 16 was not run again on 1.2 (see below).

What is closed: the function (all testbench runs on the RTL and both
netlists, coverage and mutants), equivalence, timing in both modes at SS,
TT and FF, clocks, electrical rules, the grid and drop, DRC, LVS, routing, the outline and pins, the spare cells, the
hand-off views with their shift-mode Liberty, and the project's own checks
(Vt share, gating, gate activity, the register gate, scan shift through
every chain, power ratios, floorplan rules, four-state reset, counter-clear
proofs). No sign-off item is pending, so there is no `signoff/pending`.
What is open or thin:

- `LANES` other than 16 does not elaborate, so the short runs at 8 and 32
  lanes that the design review asks for do not exist, and the 8 and 32 lane
  cell counts in `runs/synthesis_16.rst` are estimates.
- Three mutants of the sign-off's draw survive its testbench. The two at
  gate enables are caught by the gate-activity check and the counter-clear
  one is proved equivalent under the minimum reset length
  (`runs/mutant_tests.rst`), but the sign-off's draw does not count own
  checks.
- The register gate check runs without delays, and removing the redundant
  `write_commit` term from the register gate's enable is a mutant that no
  test can catch (`runs/release_1_1.rst`).
- The largest class of hold cells left pads the ingest's input registers,
  whose clock runs 20 to 50 ps after the reference pin of the input delays.
  Their clock was not moved in 1.2.
- The 16-position drop sweep (`make ir-positions`) failed on every case
  since release 1.1 added a shared include to the sign-off configuration.
  The script is fixed, but the sweep was not run again on 1.2.
- The aim of +5 ps of FF hold is missed by 0.6 ps at one end: `scan_in[2]`
  into the first flop of chain 2, which the reorder put on a flop behind two
  nested clock gates, 35 ps after the register mean. The router's
  extraction read 8.0 ps there and sign-off 4.4 ps, and raising the routed
  hold round from 6 to 8 ps moved sign-off from +4.0 only to +4.4 ps. Only
  two attempts were made before the release. The next end is at +7.5 ps.
- Setup at SS has +25.3 ps, and the quarter-load share 1.4 points.

## Release 1.2

Release 1.2 is the layout of `12_eco` built from commit 7e5a500.
`signoff run signoff/zcmp.toml --release` passed on it (run release-1.2).
The hand-off set is built by `make views` into `build/views/`, with the
files of release 1.0 (table below) and shift-mode Liberty views
`zcmp_shift_SS.lib`, `zcmp_shift_TT.lib` and `zcmp_shift_FF.lib`, which
`make read-views` reads into the small parent. The integration notes
(`doc/integration.rst`, Hand-off views) say which views to use in which
mode. The metal ECO flow stays for a later change in metal (`eco/README.rst`),
and maps its cones with gatesyn onto the spare cells.

| Layout | Commit | Command |
|---|---|---|
| Release 1.2 | 7e5a500 or later | `make signoff`, or `make views` for the views alone |
| Release 1.1 (metal ECO on its base) | 6a9eb98 | `git checkout 6a9eb98 && make signoff` (base, then ECO) |
| Release 1.0 | 0af6a4a | `git checkout 0af6a4a && make signoff` |

## Release 1.1

Release 1.1 is the layout of `13_metal_eco` of commit 6a9eb98: a base with
504 spare cells, and on it the register gate change mapped onto 18 spare
gates of the south clusters and routed on M1 to M7 alone, with the figures
of run signoff-10 (`runs/release_1_1.rst`). `signoff run
signoff/zcmp_eco.toml --release` passed on it (run release-1.1). At that
commit `make signoff` rebuilds the base and then the ECO, and `make
eco-views` writes its views into `build/eco/views/`.

## Release 1.0

Release 1.0 is commit 0af6a4a with the figures of run signoff-9. `signoff
run signoff/zcmp.toml --release` passed on its layout (run release-1,
`runs/release_1_0.rst`). The hand-off set is built by `make
views` into `build/views/`:

| View | Files | Target |
|---|---|---|
| GDS, merged and filled | `zcmp.gds` | `make views` (copy of `make gds`) |
| LEF abstract | `zcmp.lef` | `make views` |
| Liberty | `zcmp_SS.lib`, `zcmp_TT.lib`, `zcmp_FF.lib` | `make views` |
| Netlists | `zcmp.v` (routed), `zcmp_physical.v` (with fill and taps), `zcmp_synth.v` | `make views` |
| SPEF | `zcmp_SS.spef`, `zcmp_TT.spef`, `zcmp_FF.spef` | `make views` |
| SDC | `zcmp_func.sdc`, `zcmp_shift.sdc` | `make views`, checked by `make check-handoff-sdc` |
| Power reports at TT | `power/idle_power.rpt`, `power/quarter_power.rpt`, `power/workload_power.rpt` | `make views` (runs `make check-power`) |

What rests on estimates: every figure through an SRAM (timing arcs, power,
drop), because the SRAMs have typical-only views, and the 8 and 32 lane
cell counts.

## Using the repository

The landing test is `bash .ci/run`: the model's tests, `signoff run
signoff/zcmp.toml --only lock,design,bench,mutants,coverage`, the flow
through detailed placement with an equivalence proof of its netlist,
`signoff run --early` on the placed DEF, the floorplan rules check, the
four-state reset check, the gate-activity check with its two mutants, the
register gate check on the RTL and on the enable of release 1.0, and the
counter-clear proofs. It prints `N passed, N failed` and takes about
five minutes.

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make detail_place` | floorplan, power grid, scan swap, global placement, chain stitching and detailed placement, one saved database a stage in `build/pnr/` |
| `make eco` | clock tree, global and detailed routing, fill and both timing ECO stages, ending at the base `build/pnr/12_eco.odb` |
| `make gds views` | the base's GDS and hand-off views in `build/views/` |
| `make metal-eco` | for a patch in `eco/`: the patched RTL copy, its synthesis, the patch on spare gates and the metal ECO stage, ending at `build/eco/pnr/13_metal_eco.odb` (release 1.2 has no patch) |
| `make eco-views`, `make signoff-eco` | the hand-off views and the sign-off of such a metal ECO |
| `make read-views` | the small parent netlist linked with the abstract and the Liberty of each mode at SS, TT and FF |
| `make diagnosis`, `make clock-power` | hold cells by class, setup paths, cells by Vt and origin, the clock trees, and the clock network's power by part |
| `make pin-plan` | writes `flow/pin_plan.txt` from a placed layout's pins (run once, for 1.2 from the floorplan of release 1.1) |
| `make check-handoff-sdc` | times the routed block with the hand-off SDC and with the block's own constraints, which must agree |
| `make signoff` | a clean rebuild to GDS and the hand-off views, the whole sign-off, the own checks, the parent's reading of the views and the register gate checks (`make signoff-base`) |
| `make own-checks` | Vt share, gated flops, scan shift through every chain, the idle and quarter-load power ratios, and the gate-activity check on both netlists |
| `make gate-check`, `make gate-check-mutants` | the gate-activity check on the RTL, and on the two gate-enable mutants, where it must fail |
| `make register-gate-check`, `make register-gate-check-base`, `make register-gate-check-netlists` | the register gate check on the RTL, on a copy with the enable of release 1.0 put back, where it must fail, and on the synthesized and routed netlists |
| `make proof-clear-pending`, `make proof-clear-pending-bad` | the counter-clear proofs, and the same proofs without their assumptions, which must fail |
| `make loop-report` | the two halves of the evaluator's decision loop at SS |
| `make ci-flow` | the flow through stitching, then equivalence of its netlist with the RTL |
| `make check-floorplan` | the floorplan and scan rules on the placed design |
| `make reset-check` | the four-state reset check |
| `make bench-sim` | every testbench run in the simulator |
| `make picture`, `make readme-picture` | the layout pictures |
| `make bump-sources` | the sign-off's drop feed points from the routed grid, at each rail's worst bump position |
| `make ir-positions` | the drop at 16 positions of the parent's bump arrays |

The project needs the sign-off command `signoff` and the installed tools; the
tools that run each step, their versions and their options are in
`tools/README.rst`. `build/` is the only output folder.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/models/` holds the SRAM macros' behavioural models |
| `eco/` | a functional change after the base layers, as a patch to `rtl/`; none in release 1.2 |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_vectors.py`, the small parent netlist that reads the views, and the patch that puts back the register gate enable of release 1.0 |
| `tb/` | the self-checking testbench, the four-state reset check, the gate-activity check and the register gate check |
| `formal/` | the counter-clear proofs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout flow, one Tcl script a stage, its settings and the pin plan |
| `scripts/` | the project's own checks and the layout diagnosis |
| `signoff/` | sign-off configurations of the base and the ECO with their shared part, locked limits, generated feed points of the drop analysis, and the pending list while anything is open |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool |
