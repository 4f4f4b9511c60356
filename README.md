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

The picture is the routed layout, drawn by `make picture` (generated, not
hand-made). Staging macros sit on the west edge, the node stack and leaf
records in the north of the lane band, the output buffer and metadata FIFO on
the east edge below the keep-out at the north-east corner.

## Status

The RTL is frozen at commit 18205db, and the outline with it: a core of
117.99 x 177.66 um in a die of 122.31 x 181.98 um, with a keep-out of
24.46 um at the north-east corner. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The whole sign-off of the frozen design ends in **SIGNOFF PASS** (run
signoff-7, `runs/signoff_freeze.rst`), and the project's own checks pass on
the same layout (run signoff-6), so the block is signed off against the
targets below.

The figures below come from run signoff-6 (`runs/signoff_freeze.rst`), a
`make signoff` from a clean build at commit 18205db, unless the row says
otherwise. Slacks, power and drop that touch the SRAM macros rest on their
typical-only views and are estimates.

| Target | Limit | Measured |
|---|---|---|
| Core clock 1.0 ns at SS, setup | slack at least 0 | +23.1 ps |
| Hold at FF, functional and shift mode | slack at least 0 | +3.7 ps |
| Worst tile cycles (`test=workload`) | at most 12 | 11.97; compressed split tiles alone 12.00 |
| Ingest tile cycles (`test=workload`) | at most 8 | 7.94 |
| SLVT share of cells (own check) | at most 35% | 10.8% |
| Flops behind clock gates (own check) | at least 90% | 99.0% |
| Idle standard-cell power (own check) | at most 15% of full load | 5.2% |
| Quarter-load standard-cell power (own check) | at most 40% of full load | 39.3% |
| Static IR drop per rail | under 3% | 1.86% on the worse rail |
| Utilization (floorplan check, routed) | 54% | 53.8% |
| DRC, LVS, routing, antenna | clean | 0 markers beyond stock, LVS passes, antenna has no rules in the kit |

What is closed: the function (all testbench runs on the RTL and both
netlists, coverage and mutants), equivalence, timing in both modes at SS,
TT and FF, clocks, electrical rules, the grid and drop, DRC, LVS, routing,
and the project's own checks (Vt share, gating, scan shift through every
chain, power ratios, floorplan rules, four-state reset). What is open:

- `LANES` other than 16 does not elaborate, so the short runs at 8 and 32
  lanes that the design review asks for do not exist, and the 8 and 32 lane
  cell counts in `runs/synthesis_16.rst` are estimates.
- The quarter-load share has 0.7 points of margin and the FF hold 3.7 ps.
- No sign-off item is pending, so there is no `signoff/pending`.

## Using the repository

The landing test is `bash .ci/run`: the model's tests, `signoff run
signoff/zcmp.toml --only lock,design,bench,mutants,coverage`, the flow
through detailed placement with an equivalence proof of its netlist,
`signoff run --early` on the placed DEF, the floorplan rules check and the
four-state reset check. It prints `N passed, N failed` and takes about six
minutes.

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make detail_place` | floorplan, power grid, scan swap, global placement, chain stitching and detailed placement, one saved database a stage in `build/pnr/` |
| `make eco` | clock tree, global and detailed routing, fill and both ECO stages, ending at `build/pnr/12_eco.odb` |
| `make gds views` | the GDS and the hand-off views in `build/views/`: LEF with the keep-out left open, Liberty and SPEF for SS, TT and FF, netlist, SDC |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the project's own checks |
| `make own-checks` | Vt share, gated flops, scan shift through every chain, and the idle and quarter-load power ratios; `make check-power` leaves the three power reports in `build/checks/power/` (idle, quarter and workload `_power.rpt`) |
| `make loop-report` | the two halves of the evaluator's decision loop at SS |
| `make ci-flow` | the flow through stitching, then equivalence of its netlist with the RTL |
| `make check-floorplan` | the floorplan and scan rules on the placed design |
| `make reset-check` | the four-state reset check |
| `make bench-sim` | every testbench run in the simulator |
| `make picture`, `make readme-picture` | the layout pictures |
| `make bump-sources` | the drop analysis's feed points from the routed grid and the parent's bump array |

The project needs the sign-off command `signoff` and the installed tools; the
tools that run each step, their versions and their options are in
`tools/README.rst`. `build/` is the only output folder.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/models/` holds the SRAM macros' behavioural models |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_vectors.py` |
| `tb/` | the self-checking testbench and the four-state reset check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout flow, one Tcl script a stage, and its settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, generated feed points of the drop analysis, and the pending list while anything is open |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool |
