Runs
====

Each row is one run that decided something. Slacks are at SS for setup and FF
for hold, in the functional mode, unless the row says otherwise. Paths that
touch the SRAM macros rest on their typical-only views, so every slack here
is an estimate until sign-off passes. A dash means the stage did not produce
the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `synthesis-16 <synthesis_16.rst>`_
     - cb73b28
     - synthesis
     - -84 (ideal wires, before repair)
     - -3,710
     - -
     - -
     - -
     - 36,712 cells, 9,318 um2
   * - `placement-16 <placement_16.rst>`_
     - cb73b28
     - detailed placement
     - +41.0
     - 0
     - +10.8
     - -
     - -
     - 39,755 cells, 53.3%
   * - `ingest-rate <ingest_rate.rst>`_
     - 4fea98e, cb73b28
     - RTL testbench
     - -
     - -
     - -
     - -
     - -
     - -
   * - `mutant-baseline <mutant_baseline.rst>`_
     - 2c0c53d
     - mutation reader
     - -
     - -
     - -
     - -
     - -
     - -
   * - `signoff-1 <signoff_first.rst>`_
     - before 4fea98e
     - whole sign-off
     - +32.4
     - 0
     - +10.6
     - 1 edge
     - 0
     - 59.8%
   * - `signoff-3 <signoff_first.rst>`_
     - 087478e
     - whole sign-off
     - +26.2
     - 0
     - +5.7
     - 16 edges
     - 0
     - 59.1%
   * - `signoff-4 <signoff_first.rst>`_
     - ff4a31e
     - whole sign-off, OPEN (ir, record)
     - +43.4
     - 0
     - +1.7
     - 7 edges
     - 0
     - 44,706 cells, 59.0%
   * - `ir-drop <ir_drop.rst>`_
     - ff4a31e
     - power and drop only
     - -
     - -
     - -
     - -
     - -
     - 1.82% worst rail with bump array B
   * - `signoff-5 <signoff_first.rst>`_
     - f92e822
     - whole sign-off, all but record
     - +31.5
     - 0
     - +2.1
     - -
     - 0
     - 43,692 cells, 58.6%
   * - `power-ratios <power_ratios.rst>`_
     - 1d7d8bc, d584041
     - own power check, routed
     - -
     - -
     - -
     - -
     - -
     - idle 6.75%, quarter 40.20%
   * - `signoff-6 <signoff_freeze.rst>`_
     - 18205db
     - whole sign-off at RTL freeze, OPEN (record)
     - +23.1
     - 0
     - +3.7
     - -
     - 0
     - 43,849 cells, 53.8%
   * - `signoff-7 <signoff_freeze.rst>`_
     - 18205db
     - whole sign-off, SIGNOFF PASS
     - +23.1
     - 0
     - +3.7
     - -
     - 0
     - 43,849 cells, 53.8%
   * - `mutant-tests <mutant_tests.rst>`_
     - d29abfc (RTL of 18205db)
     - gate-activity check and proofs
     - -
     - -
     - -
     - -
     - -
     - two gate mutants caught, counter-clear proved
   * - `ir-positions-1 <ir_positions.rst>`_
     - d29abfc
     - power and drop at 16 bump positions
     - -
     - -
     - -
     - -
     - -
     - worst 2.90% VDD, 2.85% VSS
   * - `ir-positions-2 <ir_positions.rst>`_
     - 5fbbc30
     - power and drop at 16 bump positions
     - -
     - -
     - -
     - -
     - -
     - worst 1.48% VDD, 1.61% VSS
   * - `signoff-8 <release_1_0.rst>`_
     - 0af6a4a
     - make signoff from a fresh clone, SIGNOFF PASS
     - +28.8
     - 0
     - +6.4
     - -
     - 0
     - 43,707 cells, 51.6%
   * - `signoff-9 <release_1_0.rst>`_
     - 0af6a4a
     - whole sign-off with --record, SIGNOFF PASS
     - +28.8
     - 0
     - +6.4
     - -
     - 0
     - 43,707 cells, 51.6%
   * - `release-1 <release_1_0.rst>`_
     - 0af6a4a with the figures of signoff-9
     - whole sign-off with --release
     - +28.8
     - 0
     - +6.4
     - -
     - 0
     - 43,707 cells, 51.6%
   * - `base-1 <release_1_1.rst>`_
     - dd78cfc
     - base with spare cells, whole sign-off with --record, SIGNOFF PASS
     - +91.1
     - 0
     - +5.7
     - -
     - 0
     - 44,806 cells, 52.0%
   * - `eco-1 <release_1_1.rst>`_
     - 78ba791
     - metal ECO on base-1, whole sign-off with --record and frozen, SIGNOFF PASS
     - +91.1
     - 0
     - +5.7
     - -
     - 0
     - 44,806 cells, 52.0%, 35 nets rerouted
   * - `release-1.1 <release_1_1.rst>`_
     - 78ba791 with the figures of eco-1
     - metal ECO, whole sign-off with --release
     - +91.1
     - 0
     - +5.7
     - -
     - 0
     - 44,806 cells, 52.0%
   * - `signoff-10 <release_1_1.rst>`_
     - 9542988
     - make signoff from a fresh clone: base and metal ECO, SIGNOFF PASS for both, every own check passes
     - +91.1
     - 0
     - +5.7
     - -
     - 0
     - 44,806 cells, 52.0%, 35 nets rerouted
   * - `diag-1 <release_1_2.rst>`_
     - 0af6a4a, 6a9eb98
     - release 1.0 and the 1.1 base and layout rebuilt, read by make diagnosis and make clock-power
     - +28.8, +91.1
     - 0
     - +6.4, +5.7
     - -
     - 0
     - 3,810 and 4,352 hold cells
   * - `trials 1 to 8 <release_1_2.rst>`_
     - ed1d9f3 to 8bb8089
     - whole flow per fix; trial 8 a sign-off with --record at 8bb8089, hold under the 5 ps aim
     - +25.3 (trial 8)
     - 0
     - +4.0 (trial 8)
     - -
     - 0
     - 633 to 1,735 hold cells
   * - `signoff-11 <release_1_2.rst>`_
     - 7e5a500
     - make signoff SIGNOFF_ARGS=--record from a fresh clone: SIGNOFF PASS, figures recorded, every own check passes
     - +25.3
     - 0
     - +4.4
     - -
     - 0
     - 42,119 cells, 51.6%, 722 hold cells
   * - `release-1.2 <release_1_2.rst>`_
     - 7e5a500 with the figures of signoff-11
     - whole sign-off with --release: SIGNOFF PASS, 29 passed, record compared
     - +25.3
     - 0
     - +4.4
     - -
     - 0
     - 42,119 cells, 51.6%
   * - `diag-13 <release_1_3.rst>`_
     - 7e5a500 layout, timed at 81904f8
     - release 1.2's routed layout timed at 0.909 ns (--only slack, clocks, electrical, sdc, constrained)
     - -65.7
     - -3,617
     - +4.4
     - -
     - -
     - 163 failing ends; port skew 45.7 ps over 45.45
   * - `fast-1 <release_1_3.rst>`_
     - 81904f8
     - 1.1 GHz grade with the 1.2 flow: whole sign-off, SIGNOFF FAIL on port skew and record
     - +39.0
     - 0
     - +3.5
     - -
     - 0
     - 42,191 cells, 51.8%; 195 port registers over 45.45 ps
   * - `fast-2 <release_1_3.rst>`_
     - c3375b7 without SCAN ENDS, port_clock_late 20
     - ingest data gate up the tree; --only slack, clocks
     - +23.7
     - 0
     - +2.8
     - -
     - -
     - 2 chain heads over 45.45 ps
   * - `fast-3 <release_1_3.rst>`_
     - c3375b7
     - chain ends near the mean; --only slack, clocks: both pass
     - +28.6
     - 0
     - +4.1
     - -
     - -
     - 42,603 cells, 1,053 hold cells
   * - `signoff-12 <release_1_3.rst>`_
     - ac89461
     - make signoff from a fresh clone (1.0 GHz grade): SIGNOFF PASS, 29 passed, record compared, every own check passes, DEF of release 1.2
     - +25.3
     - 0
     - +4.4
     - -
     - 0
     - 42,119 cells, 51.6%
   * - `fast-record <release_1_3.rst>`_
     - ac89461 with documents
     - signoff run signoff/zcmp_fast.toml --record on the grade's layout: SIGNOFF PASS, 29 passed, figures recorded
     - +28.6
     - 0
     - +4.1
     - -
     - 0
     - 42,603 cells, 51.8%
   * - `release-1.3 <release_1_3.rst>`_
     - b23f29c with the figures of fast-record
     - signoff run signoff/zcmp_fast.toml --release on the 1.1 GHz grade: SIGNOFF PASS, 30 passed, record compared
     - +28.6
     - 0
     - +4.1
     - -
     - 0
     - 42,603 cells, 51.8%
   * - `signoff-fast-1 <release_1_3.rst>`_
     - b23f29c
     - make signoff-fast SIGNOFF_ARGS=--record from a fresh clone (1.1 GHz grade): SIGNOFF PASS, 29 passed, figures equal to fast-record, every own check passes
     - +28.6
     - 0
     - +4.1
     - -
     - 0
     - 42,603 cells, 51.8%
   * - `ir-positions-3 <ir_positions.rst>`_
     - 81904f8, layout of release 1.2
     - make ir-positions on the 1.0 GHz grade: all 16 positions pass
     - -
     - -
     - -
     - -
     - -
     - worst 1.47% VDD, 1.62% VSS
   * - `ir-positions-fast-1 <ir_positions.rst>`_
     - b23f29c, layout of the 1.1 GHz grade
     - make ir-positions GRADE=fast: all 16 positions pass
     - -
     - -
     - -
     - -
     - -
     - worst 1.58% VDD, 1.73% VSS
   * - `lanes16-identity-1 <release_1_4.rst>`_
     - 9d102dc
     - both 16-lane grades rebuilt through 12_eco in an empty folder: netlist and both DEFs byte for byte those of release 1.3
     - +25.3 / +28.6
     - 0
     - +4.4 / +4.1
     - -
     - 0
     - 42,119 / 42,603 cells
   * - `rate-16-1 <release_1_4.rst>`_
     - c7f9c2f
     - make rate-bench at 16 lanes: all five rate cases pass at 12.00 cycles a tile
     - -
     - -
     - -
     - -
     - -
     - -
   * - `zcmp32-1 <release_1_4.rst>`_
     - 95efa8a, first outline
     - make GRADE=zcmp32 eco gds on a 200.02 x 133.11 um core: routed, utilization 49.9% under the target (router's figures)
     - +16.9
     - 0
     - +8.4
     - -
     - -
     - 56,886 cells, 49.9%
   * - `zcmp32-2 <release_1_4.rst>`_
     - 95efa8a, core for 54%
     - make GRADE=zcmp32 eco on a 192.35 x 128.25 um core: the clock tree stage stopped (third staging macro's clock lead)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `zcmp32-3 <release_1_4.rst>`_
     - acbddc9
     - make GRADE=zcmp32 eco gds on a 196.02 x 130.68 um core: routed at 51.8% (router's figures); signoff run of that layout below
     - +14.1
     - 0
     - +8.7
     - -
     - -
     - 56,808 cells, 51.8%
   * - `zcmp32-signoff-1 <release_1_4.rst>`_
     - acbddc9, layout of zcmp32-3
     - signoff run signoff/zcmp32.toml (not a fresh clone): SIGNOFF FAIL, 26 passed; power and ir stop on the limits' fakeram7_64x256 (pending), record has no row
     - +19.9
     - 0
     - +8.0
     - -
     - 0
     - 51,863 cells, 51.8%
   * - `lanes16-equiv-1 <release_1_4.rst>`_
     - 9e52870
     - make lanes16-equiv: the 16-lane RTL proved equal to release 1.3's (b3d0253), 10,597 register bits paired in each direction
     - -
     - -
     - -
     - -
     - -
     - -
   * - `zcmp32-views-1 <release_1_4.rst>`_
     - 81b3e96, layout of zcmp32-3
     - make views-zcmp32, read-views, loop-report, path-classes and drop-check on the derivative: views read by the parent, drop 1.53% VDD and 1.66% VSS worst of 16 positions (own check, estimate)
     - +14.1
     - 0
     - -
     - -
     - -
     - 56,808 cells, 51.8%
   * - `signoff-13 <release_1_4.rst>`_
     - b59f9ad
     - make signoff from a fresh clone (1.0 GHz grade): SIGNOFF PASS, 29 passed, record compared, every own check passes, DEF 702eacc6 of release 1.2
     - +25.3
     - 0
     - +4.4
     - -
     - 0
     - 42,119 cells, 51.6%
   * - `signoff-fast-2 <release_1_4.rst>`_
     - b59f9ad
     - make signoff-fast from a fresh clone (1.1 GHz grade): SIGNOFF PASS, 30 passed, record compared, every own check passes, DEF 30e99746 of release 1.3
     - +28.6
     - 0
     - +4.1
     - -
     - 0
     - 42,603 cells, 51.8%
   * - `zcmp32-signoff-2 <release_1_4.rst>`_
     - 2add504
     - make signoff-zcmp32 SIGNOFF_ARGS=--record from a fresh clone: SIGNOFF OPEN, 26 passed, power and ir pending on the limits' fakeram7_64x256, figures recorded, every own check passes, DEF b56156f2 of zcmp32-3
     - +19.9
     - 0
     - +8.0
     - -
     - 0
     - 59,883 cells, 51.8%
   * - `zcmp32-release-1 <release_1_4.rst>`_
     - 2add504, layout and record of zcmp32-signoff-2
     - signoff run signoff/zcmp32.toml --release: SIGNOFF FAIL, 27 passed, record compared, power and ir fail on the same limits entry
     - +19.9
     - 0
     - +8.0
     - -
     - 0
     - 59,883 cells, 51.8%
   * - `mutant-lockstep-1 <mutant_tests.rst>`_
     - 3d59230
     - make GRADE=zcmp32 mutant-lockstep in the working tree: the six 32-lane survivors give no mismatching output sample in 34 runs each, the control mismatches
     - -
     - -
     - -
     - -
     - -
     - -
   * - `zcmp32-power-2 <release_1_4.rst>`_
     - 7072c5b, layout of zcmp32-3
     - signoff run signoff/zcmp32.toml --only power (signoff 1.6d): stops again on the limits' fakeram7_64x256, power open
     - -
     - -
     - -
     - -
     - -
     - -
   * - `views-corners-1 <release_1_4.rst>`_
     - 4e42b03
     - make read-views READ_VIEW_GRADES="base fast zcmp32" in a re-laid checkout: both 16-lane grades rebuilt from synthesis to DEFs 702eacc6 and 30e99746 unchanged, every grade's 1,356 delay arcs a mode fall from SS to TT to FF, parent reads all views; view-corners-bad fails as it must
     - -
     - -
     - -
     - -
     - -
     - -
   * - `packer-gate-1 <mutant_tests.rst>`_
     - 4e42b03
     - make packer-gate-check, packer-gate-check-mutants at 8, 16 and 32 lanes and packer-gate-check-netlists on all three builds: RTL and six netlists pass, mutant 109 fails at the step gate alone
     - -
     - -
     - -
     - -
     - -
     - -
   * - `mutant-probes-1 <mutant_tests.rst>`_
     - 4e42b03
     - make GRADE=zcmp32 mutant-probes and mutant-probes-bad: every survivor acts in 34 runs and no case carries one to an output; all 13 bad inputs fail
     - -
     - -
     - -
     - -
     - -
     - -
   * - `range-proofs-1 <mutant_tests.rst>`_
     - 6b18c9a
     - make proof-range-mutants and proof-range-mutants-bad at 32 lanes: quadrant and 2x2 claims pass k-induction at depth 20, cover reached; both claims fail with the plane tolerance widened
     - -
     - -
     - -
     - -
     - -
     - -
   * - `zcmp32-signoff-3 <release_1_4.rst>`_
     - 7f74ee2
     - make signoff-zcmp32 from a fresh clone: SIGNOFF OPEN, 27 passed, record compared, power and ir pending on the limits' fakeram7_64x256, every own check passes (packer gate, mutant 109, probes included), DEF b56156f2
     - +19.9
     - 0
     - +8.0
     - -
     - 0
     - 59,883 cells, 51.8%
   * - `signoff-14 <release_1_4.rst>`_
     - da7e3ea
     - make signoff from a fresh clone (1.0 GHz grade): SIGNOFF PASS, 29 passed, record compared, every own check passes (packer gate and view corner order included), DEF 702eacc6
     - +25.3
     - 0
     - +4.4
     - -
     - 0
     - 42,119 cells, 51.6%
   * - `signoff-fast-3 <release_1_4.rst>`_
     - da7e3ea
     - make signoff-fast from a fresh clone (1.1 GHz grade): SIGNOFF PASS, 30 passed, record compared, every own check passes (packer gate and view corner order included), DEF 30e99746
     - +28.6
     - 0
     - +4.1
     - -
     - 0
     - 42,603 cells, 51.8%
   * - `packer-gate-2 <mutant_tests.rst>`_
     - 1ae9c62
     - make packer-gate-check and packer-gate-check-mutants at 8, 16 and 32 lanes, packer-gate-check-netlists on all three builds, full rate and backpressure: residual, slot and high gates held to counts from the tiles at the ports; RTL and six netlists pass, the three widened enables and mutant 109 fail where they must
     - -
     - -
     - -
     - -
     - -
     - -
   * - `own-checks-1ae9c62 <mutant_tests.rst>`_
     - 1ae9c62
     - make own-checks on the routed layouts of both 16-lane grades and of zcmp32 (DEFs 702eacc6, 30e99746, b56156f2) with the new packer gate check: OWN CHECKS PASSED on all three
     - -
     - -
     - -
     - -
     - -
     - -
   * - `issue-gate-proof-1 <mutant_tests.rst>`_
     - 76952a7
     - make GRADE=zcmp32 -j4 proof-issue-gate proof-issue-gate-bad: mutant 23 keeps the issue stage's control outputs and valid operands equal, ten k-induction tasks pass in 4.5 min; the copy that keeps operand_valid through a reset fails
     - -
     - -
     - -
     - -
     - -
     - -
   * - `zcmp32-signoff-4 <release_1_4.rst>`_
     - 377b0b3
     - make signoff-zcmp32 from a fresh clone: SIGNOFF OPEN, 27 passed, record compared (20 of 20), power and ir pending on the limits' fakeram7_64x256, every own check passes (packer gate check from the tiles, under backpressure), DEF b56156f2
     - +19.9
     - 0
     - +8.0
     - -
     - 0
     - 59,883 cells, 51.8%
   * - `back-gate-proof-1 <mutant_tests.rst>`_
     - 1ceb618
     - make GRADE=zcmp32 proof-back-gates proof-back-gates-bad: mutant 97 keeps all 16 outputs of the back end equal (k-induction, depth 10, 1 min), cover reached; the copy without meta_busy in the enable fails on the outputs; the step gate miter for 109 did not finish its induction (40 min, stopped)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `zcmp32-power-ir-1 <release_1_4.rst>`_
     - 429ac22
     - signoff run signoff/zcmp32.toml --only power,ir on the routed layout (DEF b56156f2) with the corrected limits: power 54.31 mW and drop 1.67% VDD, 1.86% VSS at the committed feed points pass; each check failed only on its pending row, which was then removed
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ir-positions-zcmp32-1 <ir_positions.rst>`_
     - 89af32f
     - make ir-positions GRADE=zcmp32: all 16 positions pass, worst 1.68% VDD and 1.86% VSS at the second staging register file; our drop check reads 0.15 and 0.20 point lower
     - -
     - -
     - -
     - -
     - -
     - -
   * - `signoff-15 <release_1_4.rst>`_
     - af72800
     - make signoff from a fresh clone (1.0 GHz grade) under the corrected lock: SIGNOFF PASS, 29 passed, record compared (21 of 21), every own check passes, DEF 702eacc6
     - +25.3
     - 0
     - +4.4
     - -
     - 0
     - 42,119 cells, 51.6%
   * - `zcmp32-signoff-5 <release_1_4.rst>`_
     - af72800
     - make signoff-zcmp32 SIGNOFF_ARGS=--record from a fresh clone: layout rebuilt (DEF b56156f2) and every own check passes; the sign-off was killed out of memory after power passed and was run again in the same clone: SIGNOFF PASS, 28 passed, 19 figures recorded
     - +19.9
     - 0
     - +8.0
     - -
     - 0
     - 59,883 cells, 51.8%
   * - `zcmp32-release-2 <release_1_4.rst>`_
     - af72800
     - signoff run signoff/zcmp32.toml --release in the clone of zcmp32-signoff-5, on its layout and record: SIGNOFF PASS, 29 passed, record compared (21 of 21)
     - +19.9
     - 0
     - +8.0
     - -
     - 0
     - 59,883 cells, 51.8%
   * - `signoff-fast-4 <release_1_4.rst>`_
     - af72800
     - make signoff-fast in the clone of signoff-15, after it (1.1 GHz grade): SIGNOFF PASS, 30 passed, record compared (21 of 21), every own check passes, DEF 30e99746
     - +28.6
     - 0
     - +4.1
     - -
     - 0
     - 42,603 cells, 51.8%
   * - `zcmp32-rebuild-1 <release_1_5.rst>`_
     - 21c3994
     - make signoff-zcmp32 from a fresh clone of the mended RTL: stopped at the floorplan, 534 pins placed off flow/pin_plan_zcmp32.txt
     - -
     - -
     - -
     - -
     - -
     - 51,699 synthesized cells
   * - `zcmp32-rebuild-2 <release_1_5.rst>`_
     - 21c3994 and the pins read from their plan
     - make GRADE=zcmp32 eco: every SRAM lead met at the tree stage; the routed stage stopped on scan_in[6], whose port buffer setup repair had turned into an inverter pair
     - +23.7 (router)
     - 0
     - +5.1 (router)
     - 0
     - -
     - -
   * - `signoff-16 <release_1_5.rst>`_
     - 0390c5c
     - make signoff SIGNOFF_ARGS=--record from a fresh clone (1.0 GHz grade): SIGNOFF PASS, 28 passed, figures recorded, every own check passes, DEF 3a2f96a0
     - +27.8
     - 0
     - +7.9
     - -
     - 0
     - 41,408 cells, 51.5%
   * - `release-1.5-base <release_1_5.rst>`_
     - 0390c5c
     - signoff run signoff/zcmp.toml --release in the clone of signoff-16, on its layout and record: SIGNOFF PASS, 29 passed, record compared (21 of 21)
     - +27.8
     - 0
     - +7.9
     - -
     - 0
     - 41,408 cells, 51.5%
   * - `signoff-fast-5 <release_1_5.rst>`_
     - 0390c5c
     - make signoff-fast SIGNOFF_ARGS=--record from a fresh clone (1.1 GHz grade, after the 1.0 GHz grade's layout): SIGNOFF PASS, 29 passed, figures recorded, every own check passes, DEF 60699197
     - +40.1
     - 0
     - +7.6
     - -
     - 0
     - 42,527 cells, 51.7%
   * - `zcmp32-signoff-6 <release_1_5.rst>`_
     - 0390c5c
     - make signoff-zcmp32 SIGNOFF_ARGS=--record from a fresh clone: SIGNOFF PASS, 28 passed, figures recorded, every own check passes, DEF 271f6876
     - +29.0
     - 0
     - +2.9 (TT)
     - -
     - 0
     - 59,868 cells, 51.8%
   * - `release-1.5-fast <release_1_5.rst>`_
     - 0390c5c
     - signoff run signoff/zcmp_fast.toml --release in the clone of signoff-fast-5, on its layout and record: SIGNOFF PASS, 30 passed, record compared (21 of 21)
     - +40.1
     - 0
     - +7.6
     - -
     - 0
     - 42,527 cells, 51.7%
   * - `release-1.5-zcmp32 <release_1_5.rst>`_
     - 0390c5c
     - signoff run signoff/zcmp32.toml --release in the clone of zcmp32-signoff-6, on its layout and record: SIGNOFF PASS, 29 passed, record compared (21 of 21)
     - +29.0
     - 0
     - +2.9 (TT)
     - -
     - 0
     - 59,868 cells, 51.8%
   * - `ir-positions-4 <ir_positions.rst>`_
     - 0390c5c
     - make ir-positions IR_JOBS=2 IR_CORES=3 in the clone of signoff-16 (1.0 GHz grade): all 16 positions pass, worst 1.47% VDD and 1.61% VSS at the committed feed points
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ir-positions-fast-2 <ir_positions.rst>`_
     - 0390c5c
     - make GRADE=fast ir-positions in the clone of signoff-fast-5: all 16 positions pass, worst 1.58% VDD and 1.72% VSS at the committed feed points
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ir-positions-zcmp32-2 <ir_positions.rst>`_
     - 0390c5c
     - make GRADE=zcmp32 ir-positions in the clone of zcmp32-signoff-6: all 16 positions pass, worst 1.67% VDD and 1.86% VSS, both at the second staging register file; our drop check reads 0.14 and 0.20 point lower
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ci-zcmp32 <release_1_5.rst>`_
     - e45a2dd
     - bash .ci/run on a clean clone with an empty HOME, with the derivative's function, flow, --early and floorplan steps: 18 passed, 0 failed in 14 min, beside three drop sweeps
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ci-zcmp32-mutants <ci_zcmp32_mutants.rst>`_
     - 1285e74
     - bash .ci/run on a clean clone with an empty HOME, with the derivative's mutants and coverage added to its function step: 18 passed, 0 failed in 10 min 24 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ci-zcmp32-mutants-2 <ci_zcmp32_mutants.rst>`_
     - e8a666c
     - bash .ci/run on a clean clone: 17 passed, 1 failed; the 16-lane mutants check could not start its first bench test (signoff 1.6d: Text file busy)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ci-zcmp32-mutants-3 <ci_zcmp32_mutants.rst>`_
     - e8a666c
     - bash .ci/run on a second clean clone of the same commit: 18 passed, 0 failed in 10 min 33 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ci-zcmp32-mutants-4 <ci_zcmp32_mutants.rst>`_
     - d42324a
     - bash .ci/run on a clean clone, with the derivative's function step last in the background job: 18 passed, 0 failed in 11 min 43 s
     - -
     - -
     - -
     - -
     - -
     - -
