# ZCMP

ZCMP is a depth-tile quadtree compressor, built as one flat ASAP7 hard macro
(`zcmp`) in two speed grades of the same outline and pins: 1.0 GHz and
1.1 GHz core clock at SS (0.63 V, 100 C), with hold closed at FF.
It takes 8x8 D24 depth tiles on a 192-bit AXI4-Stream input, one row a beat,
tests each tile and its 4x4 and 2x2 quadrants as a constant or a plane with
16 pixel lanes, and writes the quadtree as a bit stream in 256-bit words on
one AXI4-Stream output, with a 32-bit metadata beat per tile on another. A
tile whose stream would exceed 1,024 bits goes out raw. Control and counters
sit behind AXI4-Lite on a clock of half the core rate. The block holds seven
SRAM macros: three staging register files, the node stack, the leaf records,
the output buffer and the metadata FIFO. A 32-lane derivative, `zcmp32`,
with ten macros in an outline of its own, is release 1.4 (below), still open.

![Routed layout, 1.0 GHz grade](doc/images/zcmp_layout.png)
![Routed layout, 1.1 GHz grade](doc/images/zcmp_fast_layout.png)

The pictures are the routed layouts of release 1.3, the 1.0 GHz grade first
and the 1.1 GHz grade second, drawn by `make readme-picture` and `make
readme-picture GRADE=fast` (generated, not hand-made). Staging macros sit on
the west edge, the node stack and leaf records in the north of the lane
band, the output buffer and metadata FIFO on the east edge below the
keep-out at the north-east corner.

## Status

The RTL is frozen at commit 18205db, and the outline with it: a die
181.98 um wide and 122.31 um high (22,258 um2), with rows 167.29 um wide and
117.99 um high and a keep-out of 24.46 um at the north-east corner. After
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The RTL of release 1.3 is that of release 1.2
(18205db with the register gate change of design review R20), for both
grades, and `eco/` holds no change. Release 1.4 adds the branches for 8
and 32 lanes beside the 16-lane logic, whose synthesized netlist is
unchanged.

Release 1.3 adds the 1.1 GHz grade (`runs/release_1_3.rst`). Both grades
come from one RTL and one set of stage scripts, and share the floorplan,
outline, pins, pin order, power grid and spare plan. The constraints take
the period from the grade, and `flow/settings.tcl` holds the few settings
that differ. The 1.0 GHz grade is the layout of release 1.2, rebuilt byte
for byte (DEF md5 702eacc6).

The figures below come from fresh clones with an empty build folder, an
empty HOME and the lock beside them. Run signoff-12 was `make signoff` in a
clone of commit ac89461, and run signoff-fast-1 was `make signoff-fast
SIGNOFF_ARGS=--record` in a clone of commit b23f29c (the commits between
change only documents, comments and the README picture target). Both gave **SIGNOFF PASS**, and every own check
passed. Run release-1.3, `signoff run signoff/zcmp_fast.toml --release`
on the grade's layout (DEF md5 30e99746, the same in the working tree and
the clean clone), then passed with 30 checks and the record compared.
Slacks, power and drop that touch the SRAM macros rest on their
typical-only views and are estimates.

| Target | Limit | 1.0 GHz grade (signoff-12) | 1.1 GHz grade (signoff-fast-1) |
|---|---|---|---|
| Core clock at SS, setup | slack at least 0 at 1.0 ns and 0.909 ns | +25.3 ps | +28.6 ps |
| Hold at FF, functional and shift mode | slack at least 0 | +4.4 ps | +4.1 ps in both modes |
| Port registers about the clock mean, SS | within 5% of the period | 45.7 ps (bar 50) | 33.8 ps (bar 45.45) |
| Worst tile cycles (`test=workload`) | at most 12 | 11.97 (11.97 ns) | 11.97 (10.88 ns) |
| Compressed fully split tiles alone (`test=workload`) | at most 12 | 12.00 | 12.00 |
| Ingest tile cycles (`test=workload`) | at most 8 | 7.94 | 7.94 |
| Die area | at most 22,260 um2 | 22,258 um2 | 22,258 um2, same outline and pins |
| SLVT share of cells (own check) | at most 35% | 7.2% | 7.2% |
| Flops behind clock gates (own check) | at least 90% | 99.0% | 99.0% |
| Idle standard-cell power (own check) | at most 15% of full load | 4.2% | 3.6% |
| Quarter-load standard-cell power (own check) | at most 40% of full load | 38.6% | 38.2% |
| Static IR drop per rail, committed feed points | under 3% | 1.47% VDD, 1.62% VSS | 1.58% VDD, 1.73% VSS |
| Static IR drop per rail, worst of 16 bump positions | under 3% | 1.47% VDD, 1.62% VSS (run ir-positions-3) | 1.58% VDD, 1.73% VSS (run ir-positions-fast-1) |
| Utilization (floorplan check, placed) | 54% +- 4 | 51.6% | 51.8% |
| Spare cells (floorplan check) | 1% to 2% of placed cells | 504, 1.27% | 504, 1.26% |
| DRC, LVS, routing, antenna | clean | clean; antenna has no rules in the kit | clean; antenna has no rules in the kit |

Power at the workload is 41.3 mW at 1.0 GHz and 44.2 mW at 1.1 GHz, of
which the SRAMs draw about 27 and 29 mW (estimates). The power ratios come
from the testbench's idle, quarter and workload runs on the routed netlist
at the grade's own period (`+period_ns=0.909` for the 1.1 GHz grade), so the
activity is that of the grade's clock. The 1.0 GHz grade also keeps its
aims against release 1.1: 722 hold cells (at most 1,120), clock network
3.23 mW (under 3.41) and standard cells 13.68 mW (under 14.50), and it
misses the aim of +5 ps of FF hold by 0.6 ps, as recorded for 1.2.

What is closed: the function (all testbench runs on the RTL and both
netlists, coverage and mutants), equivalence, timing in both modes at SS,
TT and FF, clocks, electrical rules, the grid and drop, DRC, LVS, routing,
the outline and pins (held for the 1.1 GHz grade by `[frozen]` against the
1.0 GHz grade's routed layout), the spare cells, the hand-off views of both
grades, and the project's own checks (Vt share, gating, gate activity, the
packer gates, the register gate, scan shift through every chain, power ratios, floorplan
rules, four-state reset, counter-clear proofs). No sign-off item of the
16-lane grades is pending; `signoff/pending` holds only the derivative's
power and drop. Both grades were signed off again from fresh clones in
release 1.4 (runs signoff-13 and signoff-fast-2, commit b59f9ad), with the
same layouts and figures, and a later rebuild of both from synthesis gave
the same DEFs again (run views-corners-1, commit 4e42b03). Runs signoff-14
and signoff-fast-3 (`make signoff` and `make signoff-fast` in fresh clones
of commit da7e3ea) gave SIGNOFF PASS again (29 and 30 checks, record
compared) with the same DEFs, and every own check passed, the packer gate
check and the views' corner order included. What is open or thin:

- The 32-lane derivative is open (Release 1.4 below). At 8 lanes the
  testbench's workload run fails on its fixed ingest goal of 8 cycles
  (10.90), which a one-leaf tile cannot meet at 8 lanes.
- Three mutants of the sign-off's draw survive its testbench. The two at
  gate enables are caught by the gate-activity check and the counter-clear
  one is proved equivalent under the minimum reset length
  (`runs/mutant_tests.rst`), but the sign-off's draw does not count own
  checks.
- The register gate check runs without delays, and removing the redundant
  `write_commit` term from the register gate's enable is a mutant that no
  test can catch (`runs/release_1_1.rst`).
- The 1.0 GHz grade misses its +5 ps FF hold aim at one end (`scan_in[2]`,
  +4.4 ps). The chain end fix of the 1.1 GHz grade (SCAN ENDS) was not
  applied to it, so that its layout stays release 1.2's.
- The ingest's input registers still take about 400 hold cells in both
  grades. In the 1.1 GHz grade their gate was moved up the tree for the
  port skew bar, which did not lower that count.
- The tree stage leaves two leaf buffers without loads after it moves the
  SRAM gates (both grades). They were not removed, to keep the 1.0 GHz
  grade's layout.
- The 1.0 GHz grade's port registers sit up to 45.7 ps from the mean
  against its bar of 50 ps, so it has 4.3 ps of margin there.

## Release 1.4 (open)

Release 1.4 is `zcmp32`, the block with `LANES` = 32 in an outline of its
own, which takes every tile, a fully split one included, in the 8 cycles of
ingest (ZCMP specification, The 32-lane derivative). It keeps the block's
ports, clocks, modes, port budgets, resets, layers and targets. The top
module stays `zcmp`; `design_zcmp32.json` sets the define `ZCMP_LANES` = 32,
and `make GRADE=zcmp32 eco` builds it into `build/zcmp32/`. Its record is
`runs/release_1_4.rst`.

![Routed layout of zcmp32, run zcmp32-3](doc/images/zcmp32_layout.png)

The picture is the routed layout of run zcmp32-3 (commit acbddc9), drawn by
`make readme-picture GRADE=zcmp32` (generated): staging on the west edge,
node stack and leaf records on the north edge, the four output-buffer
register files in two columns on the east edge below the keep-out, with the
metadata macro west of them.

The 16-lane RTL is still release 1.3's. `make lanes16-equiv` proves it
equal to the RTL of commit b3d0253 (run lanes16-equiv-1), and both 16-lane
grades were signed off again from fresh clones of commit b59f9ad with
their release 1.3 layouts (runs signoff-13 and signoff-fast-2, SIGNOFF PASS,
every own check passing). At 8 lanes the RTL synthesizes and passes the
short runs (`make lanes8-check`).

The figures below come from run zcmp32-signoff-2, `make signoff-zcmp32
SIGNOFF_ARGS=--record` in a fresh clone of commit 2add504 with an empty
build folder and HOME, which rebuilt zcmp32-3's layout byte for byte. Its
verdict is **SIGNOFF OPEN**, with 26 checks passed and every own check
passing. The sign-off's `power` and `ir` checks stop before running,
because the derivative's locked limits count `fakeram7_64x256`, which the
derivative does not have (its output buffer is four `fakeregfile_128x64`).
Both are listed in `signoff/pending`, and the project's power and drop
checks stand in. `zcmp32` is therefore **not signed off**, and
`--release` fails on them (run zcmp32-release-1: SIGNOFF FAIL, 27 passed, record compared). SRAM
figures are estimates. Run zcmp32-signoff-3, `make signoff-zcmp32` in a
fresh clone of commit 7f74ee2, rebuilt the same layout, compared the
record (20 of 20) and gave the same figures and verdict (SIGNOFF OPEN, 27
passed, power and ir open), and every own check passed, the packer gate
check, its mutant and the survivor probes included. Run zcmp32-signoff-4, the same
target in a fresh clone of commit 377b0b3, whose packer gate check takes its
counts from the tiles and runs under backpressure, gave the same layout,
record (20 of 20) and verdict, and every own check passed.

| Target of `zcmp32` | Limit | zcmp32-signoff-2 (commit 2add504) |
|---|---|---|
| Setup at SS, both modes | at least 0 | +19.9 ps |
| Hold at FF, both modes | at least 0 | +8.0 ps |
| Port registers about the clock mean, SS | within 50 ps | 48.5 ps |
| Worst, split and ingest tile cycles (`test=workload`) | at most 8 | 7.97, 8.00, 7.99 |
| Rate cases (`tb/zcmp_rate_tb.sv`) | at most 8 | 8.00 in all four measuring runs |
| Cells | at most 124,000 | 51,863 logic, 59,883 placed |
| SLVT share (own check) | at most 35% | 8.39% |
| Flops behind clock gates (own check) | at least 90% | 99.08% |
| Idle and quarter-load standard-cell power (own check) | at most 15% and 40% | 3.14% and 28.96% |
| Utilization (floorplan check) | 54% +- 4 | 51.8% |
| Die | 3:2, keep-out one fifth of the height | 200.34 x 135.00 um (27,046 um2), keep-out 27.0 um |
| Spares (floorplan check) | 1% to 2% | 686, 1.21% |
| Static drop, worst of 16 bump positions | under 3% per rail | 1.53% VDD, 1.66% VSS by the own check (`make drop-check`, estimate); the sign-off's drop is open |
| Power by the sign-off | reported | open, same cause; own check 21.3 mW in standard cells and 22.2 mW in the SRAMs at full load |
| Mutants, all and control | 26 of 30, 14 of 20 | 26, 18 (six survivors, none caught at the ports) |
| DRC, LVS, routing | clean | clean |

The hand-off set of `zcmp32` is written by `make views-zcmp32` into
`build/zcmp32/views/` with the file names of the 16-lane block, and `make
read-views READ_VIEW_GRADES=zcmp32` reads it into the small parent. Its
pins are recorded in `flow/pin_plan_zcmp32.txt`, and the integration notes
(`doc/integration.rst`, The 32-lane derivative) give the footprint and pin
spans. The run record `runs/release_1_4.rst` holds the timing by path class,
the loop report, the drop at each position and a comparison with the
16-lane block (energy per tile at full load 342 pJ against 349 pJ, from the
own power check).

What is open for release 1.4:

- Sign-off of `zcmp32`: the sign-off's power and drop stop on the locked
  limits' `fakeram7_64x256` (`signoff/pending`), so the verdict is SIGNOFF
  OPEN and the release run fails on them. The drop figures are the own
  check's, which read 0.1 to 0.2 points under the sign-off on the 16-lane
  block.
- Six mutants survive the sign-off's draw at 32 lanes. None is caught at
  the ports, and `runs/mutant_tests.rst` gives each reason. Mutant 97 (the
  output gate) is proved to leave every output of the back end unchanged,
  mutant 23 (the issue gate) to leave the issue stage's control outputs and
  its valid operands unchanged, and the counter flag (11) is proved as at
  16 lanes. For the step gate (109) the miter's induction did not finish,
  so its reason rests on reading, the lockstep and probe runs and the packer
  gate check, which catches it. For the two range-check mutants only the
  arithmetic is proved; the wiring from the issue stage to the lanes and the
  sequencer rests on reading and on the lockstep and probe runs. That the
  lanes and sequencer read the issue stage's operands only while they are
  valid is read, not proved.
- Utilization is 51.8%, inside 54% +- 4 but not at 54%: the core for 54%
  stopped the clock tree stage on a staging macro's clock lead (run
  zcmp32-2).
- Port register skew has 1.5 ps of margin against its bar.
- At 8 lanes the testbench's workload run fails on its fixed ingest goal.

## Release 1.3

Release 1.3 is the pair of layouts of `12_eco` built from commit ac89461:
the 1.0 GHz grade (`make signoff`, `make views` into `build/views/`) and the
1.1 GHz grade (`make signoff-fast`, `make views-fast` into
`build/fast/views/`). `signoff run signoff/zcmp_fast.toml --release`
passed on the 1.1 GHz grade (run release-1.3), and the 1.0 GHz grade is
release 1.2's layout, which passed it as run release-1.2. Each grade's hand-off set holds the
files listed under Release 1.0 below, with shift-mode Liberty at SS, TT and
FF, an SDC at the grade's period and the three power reports at TT at the
grade's clock. `make read-views` reads both grades' views into the small
parent. The integration notes (`doc/integration.rst`, Speed grades) say
which grade's views to use where and how the two differ. The diagnosis of
1.2 at 0.909 ns, the steps that closed the grade and a before-and-after
table are in `runs/release_1_3.rst`.

| Layout | Commit | Command |
|---|---|---|
| Release 1.4 (open), `zcmp32` | 2add504 or later | `make signoff-zcmp32`, or `make views-zcmp32` for the views alone |
| Release 1.3, 1.1 GHz grade | ac89461 or later (the 16-lane layouts are unchanged by the commits of release 1.4) | `make signoff-fast`, or `make views-fast` for the views alone |
| Release 1.3, 1.0 GHz grade (the layout of 1.2) | ac89461 or later | `make signoff`, or `make views` |
| Release 1.2 | 7e5a500 | `git checkout 7e5a500 && make signoff` |
| Release 1.1 (metal ECO on its base) | 6a9eb98 | `git checkout 6a9eb98 && make signoff` (base, then ECO) |
| Release 1.0 | 0af6a4a | `git checkout 0af6a4a && make signoff` |

## Release 1.2

Release 1.2 is the layout of `12_eco` built from commit 7e5a500, signed off
by run signoff-11 and `signoff run signoff/zcmp.toml --release` (run
release-1.2, `runs/release_1_2.rst`). Its clock tree stage, hold repair and
clock buffers were changed for the causes found in the release 1.1 base,
and its hand-off set gained shift-mode timing views. Against release 1.1 it
aimed at half the hold cells, less clock and standard-cell power, and hold
of at least 5 ps in both modes, and met all but the last (+4.4 ps).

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
four-state reset check, the rate testbench at 16 lanes, the gate-activity check with its two mutants, the
register gate check on the RTL and on the enable of release 1.0, the
counter-clear proofs, the range-check proofs, the packer gate check with its mutants at 16 and 32 lanes, the issue gate proof and the output gate proof (without its cover and bad copy, which take 13 and 22 minutes), and for the 1.1 GHz grade the flow through detailed
placement with its equivalence proof, `signoff run signoff/zcmp_fast.toml
--early` and the floorplan rules check. It prints `N passed, N failed`.

Every target below builds the 1.0 GHz grade into `build/`. With
`GRADE=fast` it builds the 1.1 GHz grade into `build/fast/` instead (for
example `make GRADE=fast detail_place`), and with `GRADE=zcmp32` the 32-lane
derivative into `build/zcmp32/`.

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make detail_place` | floorplan, power grid, scan swap, global placement, chain stitching and detailed placement, one saved database a stage in `build/pnr/` |
| `make eco` | clock tree, global and detailed routing, fill and both timing ECO stages, ending at the base `build/pnr/12_eco.odb` |
| `make gds views` | the base's GDS and hand-off views in `build/views/` |
| `make metal-eco` | for a patch in `eco/`: the patched RTL copy, its synthesis, the patch on spare gates and the metal ECO stage, ending at `build/eco/pnr/13_metal_eco.odb` (release 1.2 has no patch) |
| `make eco-views`, `make signoff-eco` | the hand-off views and the sign-off of such a metal ECO |
| `make read-views` | the small parent netlist linked with the abstract and the Liberty of each mode at SS, TT and FF, for both grades, with every delay arc falling from SS to TT to FF |
| `make diagnosis`, `make clock-power` | hold cells by class, setup paths, cells by Vt and origin, the clock trees, and the clock network's power by part |
| `make pin-plan` | writes `flow/pin_plan.txt` from a placed layout's pins (run once, for 1.2 from the floorplan of release 1.1); with `GRADE=zcmp32` it writes `flow/pin_plan_zcmp32.txt`, which the derivative's floorplan checks its pins against |
| `make check-handoff-sdc` | times the routed block with the hand-off SDC and with the block's own constraints, which must agree |
| `make signoff` | a clean rebuild to GDS and the hand-off views, the whole sign-off, the own checks, the parent's reading of the views and the register gate checks (`make signoff-base`) |
| `make signoff-fast`, `make views-fast` | the same for the 1.1 GHz grade, whose sign-off holds its pins and outline to the 1.0 GHz grade's routed layout (built first when missing), and its hand-off views |
| `make grade-diagnosis GRADE=fast`, `make clock-census` | a routed layout timed at the grade's period with its failing ends by class, and a census of both clock trees |
| `make own-checks` | Vt share, gated flops, scan shift through every chain, the idle and quarter-load power ratios, and the gate-activity and packer gate checks on both netlists |
| `make gate-check`, `make gate-check-mutants` | the gate-activity check on the RTL, and on the two gate-enable mutants, where it must fail |
| `make register-gate-check`, `make register-gate-check-base`, `make register-gate-check-netlists` | the register gate check on the RTL, on a copy with the enable of release 1.0 put back, where it must fail, and on the synthesized and routed netlists |
| `make proof-clear-pending`, `make proof-clear-pending-bad` | the counter-clear proofs, and the same proofs without their assumptions, which must fail |
| `make proof-range-mutants`, `make proof-range-mutants-bad` | the proofs on the coefficient unit and lanes that an unavailable quadrant or 2x2 node fails the plane check (the arithmetic behind survivors 29 and 30), and the same claims with a wider plane tolerance, which must fail |
| `make GRADE=zcmp32 -j4 proof-issue-gate`, `proof-issue-gate-bad` | the proof that the issue gate survivor 23 keeps the issue stage's control outputs, and its operands wherever they are valid, equal to the RTL's, and a copy that keeps `operand_valid` through a reset, which must fail it |
| `make GRADE=zcmp32 -j3 proof-back-gates`, `proof-back-gates-bad`, `proof-back-step` | the proof that the output gate survivor 97 keeps every output of the back end equal to the RTL's, with its cover, a copy whose gate ignores the metadata FIFO, which must fail it, and the unfinished miter of the step gate survivor 109 (a listed miss, outside CI) |
| `make loop-report` | the two halves of the evaluator's decision loop at SS |
| `make ci-flow` | the flow through stitching, then equivalence of its netlist with the RTL |
| `make check-floorplan` | the floorplan and scan rules on the placed design |
| `make reset-check` | the four-state reset check |
| `make bench-sim` | every testbench run in the simulator |
| `make picture`, `make readme-picture` | the layout pictures |
| `make bump-sources` | the sign-off's drop feed points from the routed grid, at each rail's worst bump position |
| `make ir-positions` | the drop at 16 positions of the parent's bump arrays, with the grade's sign-off configuration |
| `make rate-bench` | the six runs of the rate testbench at the build's lane count |
| `make lanes8-check` | synthesis at 8 lanes and short runs of both benches there |
| `make signoff-zcmp32`, `make views-zcmp32` | the sign-off, own checks and hand-off views of the 32-lane derivative in `build/zcmp32/` |
| `make path-classes` | the worst setup path of each path class at SS, placed and routed |
| `make drop-check` | the own static drop at the 16 bump positions, which stands in for the derivative's sign-off drop |
| `make GRADE=zcmp32 mutant-lockstep` | the six surviving mutants of the 32-lane draw in lockstep with the RTL under every testbench run, where no output may differ, and a control mutant, where some must |
| `make GRADE=zcmp32 mutant-probes`, `mutant-probes-bad` | counts under every testbench run that each 32-lane survivor acts and that nothing carries it to an output, and edits and damaged logs where the counts must fail |
| `make packer-gate-check`, `packer-gate-check-mutants`, `packer-gate-check-netlists` | the packer's clock gates held to edge counts taken from the tiles at the ports, at full rate and under backpressure, on the RTL, on mutant 109 and three widened enables, where it must fail, and on both netlists |
| `make view-corners-bad` | a view set whose FF Liberty is the SS one, which the corner order that `read-views` holds must fail |
| `make lanes16-equiv`, `make lanes16-equiv-mutants` | the proof that the 16-lane RTL equals release 1.3's, and three altered copies that must fail it |

The project needs the sign-off command `signoff` and the installed tools; the
tools that run each step, their versions and their options are in
`tools/README.rst`. `build/` is the only output folder.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/models/` holds the SRAM macros' behavioural models |
| `eco/` | a functional change after the base layers, as a patch to `rtl/`; none in release 1.2 |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_vectors.py`, the small parent netlist that reads the views, and the patch that puts back the register gate enable of release 1.0 |
| `tb/` | the self-checking testbench, the rate testbench, the four-state reset check, the scan shift check, the activity dump of the power runs, the gate-activity check, the register gate check, the packer gate check, and the lockstep and probe benches of the 32-lane survivors |
| `formal/` | the counter-clear proofs, the range-check proofs and the issue and output gate proofs |
| `constraints/` | SDC for the `func` and `shift` modes, with the period from the grade |
| `flow/` | the layout flow, one Tcl script a stage, its settings and the pin plan |
| `scripts/` | the project's own checks and the layout diagnosis |
| `signoff/` | sign-off configurations of both grades and the ECO with their shared part and each grade's modes, locked limits, generated feed points of the drop analysis, and the pending list while anything is open |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool |
