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

The picture is the routed layout of release 1.1, drawn by `make
eco-readme-picture` from the metal ECO's layout (generated, not
hand-made). Staging macros sit on the west edge, the node stack and leaf
records in the north of the lane band, the output buffer and metadata FIFO on
the east edge below the keep-out at the north-east corner.

## Status

The RTL is frozen at commit 18205db, and the outline with it: a die
181.98 um wide and 122.31 um high (22,258 um2), with rows 167.29 um wide and
117.99 um high and a keep-out of 24.46 um at the north-east corner. After
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit. Release 1.1 changes the RTL only by
`eco/register_gate.patch`, which make applies to a copy. Its base adds
spare cells to the layout of release 1.0, and the change is made on that
base in metal alone.

The figures below are those of release 1.1, the metal ECO's layout, from
run signoff-10 (`runs/release_1_1.rst`): `make signoff` in a fresh clone of
commit 9542988 with an empty build folder rebuilt the base and the ECO, and
gave **SIGNOFF PASS** for the base (`signoff/zcmp.toml`) and for the ECO
(`signoff/zcmp_eco.toml`, with `frozen` against the base), with the figures
of `runs/signoff.csv` compared and every own check of both passing. The
same layouts were recorded in runs base-1 and eco-1, and the ECO's passed
the release bars in run release-1.1. Slacks, power and drop that touch the SRAM macros
rest on their typical-only views and are estimates.

| Target | Limit | Measured |
|---|---|---|
| Core clock 1.0 ns at SS, setup | slack at least 0 | +91.1 ps |
| Hold at FF, functional and shift mode | slack at least 0 | +5.7 ps |
| Worst tile cycles (`test=workload`) | at most 12 | 11.97 |
| Compressed fully split tiles alone (`test=workload`) | at most 12 | 12.00 |
| Ingest tile cycles (`test=workload`) | at most 8 | 7.94 |
| Die area | at most 22,260 um2 | 22,258 um2 |
| SLVT share of cells (own check) | at most 35% | 10.0% |
| Flops behind clock gates (own check) | at least 90% | 99.0% |
| Idle standard-cell power (own check) | at most 15% of full load | 4.4% |
| Quarter-load standard-cell power (own check) | at most 40% of full load | 38.8% |
| Static IR drop per rail, worst bump position | under 3% | 1.48% VDD, 1.61% VSS |
| Utilization (floorplan check, placed base) | 54% +- 4 | 52.0% |
| Spare cells (floorplan check) | 1% to 2% of placed cells | 504, 1.26% |
| Metal ECO (`frozen`) | no cell added, removed, resized or moved | 0, 0, 0, 0; 35 nets rerouted |
| DRC, LVS, routing, antenna | clean | 0 markers beyond stock, LVS passes, antenna has no rules in the kit |

Power at the workload is 42.2 mW, of which the SRAMs draw 27.2 mW (an
estimate). The drop is taken with the parent's bump arrays at the worst of
16 positions for each rail (`runs/ir_positions.rst`), so it holds wherever
the parent puts them.

What is closed: the function (all testbench runs on the RTL and both
netlists, coverage and mutants), equivalence, timing in both modes at SS,
TT and FF, clocks, electrical rules, the grid and drop at every bump
position, DRC, LVS, routing, the outline, the spare cells, the metal ECO
with its `frozen` check, the hand-off views, and the project's own checks
(Vt share, gating, gate activity, the register gate, scan shift through
every chain, power ratios, floorplan rules, four-state reset, counter-clear
proofs). No sign-off item is pending, so there is no `signoff/pending`.
What is open or thin:

- `LANES` other than 16 does not elaborate, so the short runs at 8 and 32
  lanes that the design review asks for do not exist, and the 8 and 32 lane
  cell counts in `runs/synthesis_16.rst` are estimates.
- Three mutants of the sign-off's draw survive its testbench, in the base
  and in the ECO. The two at gate enables are caught by the gate-activity
  check and the counter-clear one is proved equivalent under the minimum
  reset length (`runs/mutant_tests.rst`), but the sign-off's draw does not
  count own checks.
- The register gate check runs without delays, and removing the redundant
  `write_commit` term from the new enable is a mutant that no test can
  catch (`runs/release_1_1.rst`).
- Hold at FF has 5.7 ps of margin and the quarter-load share 1.2 points.

## Release 1.1

Release 1.1 is the layout of `13_metal_eco`: the base with its 504 spare
cells, and on it the register gate change mapped onto 18 spare gates of the
south clusters and routed on M1 to M7 alone. `signoff run
signoff/zcmp_eco.toml --release` passed on it (run release-1.1). The
hand-off set is built by `make eco-views` into `build/eco/views/`, with the
same files as release 1.0's (table below). The integration notes
(`doc/integration.rst`) say what changed for the parent.

| Layout | Commit | Command |
|---|---|---|
| Release 1.1 (ECO on the base) | 9542988 or later | `make signoff` (base, then ECO), or `make eco-views` for the views alone |
| Base of release 1.1 | 9542988 or later | `make signoff-base`, or `make views` for its views alone |
| Release 1.0 | 0af6a4a | `git checkout 0af6a4a && make signoff` |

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
register gate check on the patched and the release RTL, and the
counter-clear proofs. It prints `N passed, N failed` and takes about
five minutes.

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make detail_place` | floorplan, power grid, scan swap, global placement, chain stitching and detailed placement, one saved database a stage in `build/pnr/` |
| `make eco` | clock tree, global and detailed routing, fill and both timing ECO stages, ending at the base `build/pnr/12_eco.odb` |
| `make gds views` | the base's GDS and hand-off views in `build/views/` |
| `make metal-eco` | the patched RTL copy, its synthesis, the patch on spare gates and the metal ECO stage, ending at `build/eco/pnr/13_metal_eco.odb` |
| `make eco-views` | the hand-off views of release 1.1 in `build/eco/views/` |
| `make check-handoff-sdc` | times the routed block with the hand-off SDC and with the block's own constraints, which must agree |
| `make signoff` | a clean rebuild of the base to GDS with its whole sign-off and own checks (`make signoff-base`), then the metal ECO with its own (`make signoff-eco`) |
| `make own-checks` | Vt share, gated flops, scan shift through every chain, the idle and quarter-load power ratios, and the gate-activity check on both netlists |
| `make gate-check`, `make gate-check-mutants` | the gate-activity check on the RTL, and on the two gate-enable mutants, where it must fail |
| `make register-gate-check`, `make register-gate-check-base`, `make register-gate-check-netlists` | the register gate check on the patched RTL, on the release RTL, where it must fail, and on the ECO's two netlists |
| `make proof-clear-pending`, `make proof-clear-pending-bad` | the counter-clear proofs, and the same proofs without their assumptions, which must fail |
| `make loop-report` | the two halves of the evaluator's decision loop at SS |
| `make ci-flow` | the flow through stitching, then equivalence of its netlist with the RTL |
| `make check-floorplan` | the floorplan and scan rules on the placed design |
| `make reset-check` | the four-state reset check |
| `make bench-sim` | every testbench run in the simulator |
| `make picture`, `make readme-picture`, `make eco-readme-picture` | the layout pictures |
| `make bump-sources` | the sign-off's drop feed points from the routed grid, at each rail's worst bump position |
| `make ir-positions` | the drop at 16 positions of the parent's bump arrays |

The project needs the sign-off command `signoff` and the installed tools; the
tools that run each step, their versions and their options are in
`tools/README.rst`. `build/` is the only output folder.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/models/` holds the SRAM macros' behavioural models |
| `eco/` | the functional change after the base layers, as a patch to `rtl/` |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_vectors.py`, and the small parent netlist that read the views |
| `tb/` | the self-checking testbench, the four-state reset check, the gate-activity check and the register gate check |
| `formal/` | the counter-clear proofs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout flow, one Tcl script a stage, and its settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the base and the ECO with their shared part, locked limits, generated feed points of the drop analysis, and the pending list while anything is open |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool |
