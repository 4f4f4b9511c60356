ZCMP release 1.4
================

Release 1.4 is ``zcmp32``, the block with ``LANES`` = 32, for a parent whose
render back end must never wait for it: every tile, a fully split one
included, is to be taken in the 8 cycles of ingest. It keeps the ports,
clocks, modes, port budgets, resets, layers and targets of the block, in an
outline of its own (ZCMP specification, The 32-lane derivative). The two
16-lane grades of release 1.3 stay as they are.

One RTL for every lane count
----------------------------

The top takes ``LANES`` from the define ``ZCMP_LANES``, which only
``design_zcmp32.json`` sets. Logic that only one lane count uses sits in
generate branches, and the 16-lane statements stand unchanged in theirs, so
that the release 1.3 netlist comes out of synthesis again.

- Front: four pixel banks and 3-bit tags at 32 lanes, 16-record regions,
  and the node stack's write port brought out for the issue stage.
- Issue stage: tile groups in cycles 0 and 1, Q0 and Q1 in 2, Q2 and Q3 in
  3, the 2x2 nodes of each quadrant pair in 6 and 7. It captures the node
  records from the coefficient unit's write port into two sets of its own
  registers (D2), and reads no memory. It takes the tile decision from the
  sequencer's event register in cycle 5, which keeps the 32-lane AND off
  the checks-to-decision path, so a one-leaf tile takes 6 issue cycles.
- Sequencer: two quadrant decisions a cycle, the decision state of each live
  tile kept by tag, and a finished tile loaded into the result register in
  the cycle of its last decision. Without that last step the worst case ran
  at 8.23 cycles a tile, since the front offers a tile at S+7.
- Packer: a second tile result held and taken during the last step, and a
  tile's last partial word written from the accumulator in the next tile's
  first cycle (D1). Every tile releases its bank at S+30.
- Output buffer: four register files side by side, one write and one read a
  cycle. It reserves 64 of their 128 rows, so that the metadata stream
  leads held data by no more than the ZCMP interface allows (Buffers between
  the two outputs). With 128 rows the testbench's backpressure run failed at
  a lead of 125 words against its bound of 67. The rate comes from the
  second port, not from the depth.

The 16 lanes of release 1.3
---------------------------

Run lanes16-identity-1 rebuilt both 16-lane grades through ``12_eco`` from
the content of commit 9d102dc in a folder of its own, and the same was done
for the settings and floorplan changes of commit 6b235ab. Synthesis of the
16-lane RTL at commits 5d7ee7b and 95efa8a, with the evaluator and packer
at 32 lanes in, gave the same netlist again.

==========================  ============  =====================
Item                        Release 1.3   9d102dc to f02bb28
==========================  ============  =====================
Synthesized netlist md5     4d04bb65      4d04bb65
1.0 GHz grade DEF md5       702eacc6      702eacc6
1.1 GHz grade DEF md5       30e99746      30e99746
==========================  ============  =====================

The netlist being the same file, the equivalence of the 16-lane RTL with
release 1.3's follows from it and was not run as a separate proof. Neither
16-lane layout changed, so their sign-off (runs signoff-12 and
signoff-fast-1) was not repeated.

Function
--------

The rate testbench ``tb/zcmp_rate_tb.sv`` is a second bench of the top,
written from the specification and the model without reading the RTL. It
holds every tile to max(8, 192/``LANES``) cycles and checks every word and
metadata beat against the model's vectors (``tests/cases/rate_*``). It was
seen to fail with its goal lowered by one, with one bit of an expected word
flipped, and on commit 5d7ee7b, whose packer was still the 16-lane one.

==============================  ============  ===========  =========
Run (cycles a tile)             Goal          16 lanes     32 lanes
==============================  ============  ===========  =========
``zcmp_tb`` worst tile          12 / 8        11.97        7.97
``zcmp_tb`` split tile          12 / 8        12.00        8.00
``zcmp_tb`` ingest tile         8 / 8         7.94         7.99
``+test=split_533`` (D1)        12 / 8        12.00        8.00
``+test=stream_421`` (D1)       12 / 8        12.00        8.00
``+test=worst_back_to_back``    12 / 8        12.00        8.00
(D2, input cycles a tile)
``+test=raw_after_stall``       12 / 8        12.00        8.00
``+test=tags_backpressure``     pass          pass         pass
==============================  ============  ===========  =========

All eleven runs of the testbench and the five rate runs pass at 32 lanes in
the simulator (commit 95efa8a), and directed, random, backpressure and
workload in Verilator. At 32 lanes the issue stage takes 8 cycles for a tile
where Q2 or Q3 splits, 7 where only Q0 or Q1 splits and 6 for a one-leaf
tile, and back-to-back tiles start exactly 8 cycles apart.

At 8 lanes (``make lanes8-check``) synthesis and the short runs pass, the
rate runs at 24.00. The testbench's workload run fails there on
``ingest_tile_cycles`` (10.90 against its fixed 8), because a one-leaf
tile's decision comes in cycle 11 at 8 lanes, so ``lanes8-check`` leaves
that run out.

Synthesis and placement
-----------------------

==============================  =============  ==============================
Item                            Plan           ``zcmp32``
==============================  =============  ==============================
Synthesized cells               about 48,000   51,940 (14,132 registers)
Placed cells, first outline     about 62,000   56,886 with 686 spares
Macros                          10             10
Utilization, first outline      54%            49.9% (cells and taps
                                               10,077 um2, macros 2,879 um2)
==============================  =============  ==============================

The first synthesis came 8% over the plan's synthesized estimate and the
placed count 8% under its placed one, so the plan's 62,000 placed cells
stands as the derivative's size to within that. Synthesis without repair,
at ideal clocks, read -280 ps on the record capture path of D2: the
coefficient unit's write data now loads nine register groups besides the
node stack, against +47 ps at 16 lanes.

Run zcmp32-1 placed and routed the first outline (200.02 x 133.11 um core).
After the timing ECO the router's extraction read +16.9 ps of setup at SS
and +8.4 ps of hold at FF, with no failing end, so the record capture path
of D2, which synthesis had read at -280 ps before repair, closed in layout.
The utilization of 49.9% missed the 54% +- 4 target, so the outline was
fixed from this routed area.

============  ======================  =====================================
Run           Core (um)               Result
============  ======================  =====================================
zcmp32-1      200.02 x 133.11         routed, 49.9%, under the target
zcmp32-2      192.35 x 128.25 (54%)   clock tree stage stopped
zcmp32-3      196.02 x 130.68 (52%)   routed, 51.8%
============  ======================  =====================================

With the core for 54% (zcmp32-2) the clock tree stage stopped: no level of
the tree brought the third staging macro's clocks more than 34.1 ps ahead of
the register mean at FF within the setup bound at SS, against the stage's
aim of 60 +- 20 ps. Two tries at loosening the stage's own bounds for the
derivative (a lead tolerance of 30 ps, then an SRAM lead bound at SS of
170 ps) moved the fault to another SRAM each time (162.5 ps, then 178.8 ps
ahead at SS after the tree's later steps), so they were dropped. The core
was sized for 52% instead, nearer the first outline's tree, and routed
(zcmp32-3): a die of 200.34 x 135.00 um (27,046 um2), which is the goal on
``die_area_um2`` in ``signoff/zcmp32.toml``.

=====================================  ============  ============
zcmp32-3, commit acbddc9               Target        Figure
=====================================  ============  ============
Placed setup at SS, ``clk``            within 5%     +38.0 ps
Routed setup at SS (router)            at least 0    +14.1 ps
Routed hold at FF (router)             at least 0    +8.7 ps
Utilization (floorplan check)          54% +- 4      51.8%
Spare cells                            1% to 2%      686, 1.21%
SLVT share (own check)                 at most 35%   8.39%
Flops behind clock gates (own check)   at least 90%  99.08%
Scan shift, eight chains (own check)   pass          pass
=====================================  ============  ============

Run zcmp32-signoff-1 was ``signoff run signoff/zcmp32.toml`` on the layout
of zcmp32-3, in a folder built from commit acbddc9 (not a fresh clone). It
ended SIGNOFF FAIL with 26 checks passed and three failed:

- ``power`` and ``ir`` stop before running: the derivative's locked limits
  count ``fakeram7_64x256`` at 1.5 mW, and the derivative has no such macro
  (its output buffer is four ``fakeregfile_128x64``). Both are pending in
  ``signoff/pending``. The project's power check stands in for the power
  ratios; no own check stands in for the drop, which is unchecked.
- ``record``: ``runs/signoff.csv`` has no row for ``zcmp32``, since no clean
  run has been recorded.

Everything else passed: bench (all eleven runs and the five rate runs),
coverage, mutants (three survivors, the bars met), gate-level simulation,
equivalence, timing at SS, TT and FF in both modes, clocks (port skew
48.5 ps against 50), electrical rules, DRC, LVS, routing and the goals
(tile cycles and ``die_area_um2``).

=====================================  =============  =============
zcmp32-signoff-1 (SRAMs estimated)     Target         Figure
=====================================  =============  =============
Setup at SS, func and shift            at least 0     +19.9 ps
Hold at FF, func and shift             at least 0     +8.0 ps
Port register skew about the mean      within 50 ps   48.5 ps
Logic cells, placed cells              124,000        51,863, 59,883
Die                                    27,046 um2     27,046 um2
=====================================  =============  =============

The project's power check on the routed netlist at TT (``make GRADE=zcmp32
check-power``) gave idle 3.14% and quarter load 28.96% of full load, with
the scene's tile interval T = 7.86 cycles.

=====================================  ================  ================
Against the 16-lane block              1.0 GHz grade     ``zcmp32``
=====================================  ================  ================
Cells (logic, sign-off)                36,432            51,863
Macros                                 7                 10
Die                                    22,258 um2        27,046 um2
Utilization                            51.6%             51.8%
Setup at SS / hold at FF               +25.3 / +4.4 ps   +19.9 / +8.0 ps
SLVT share                             7.2%              8.39%
Std-cell power, workload (TT)          13.68 mW          21.33 mW
Clock / sequential / combinational     3.23 mW / - / -   4.54 / 8.40 /
                                                         8.39 mW
SRAM power, workload (estimate)        about 27 mW       22.2 mW
Idle / quarter of full load            4.2% / 38.6%      3.14% / 28.96%
Drop                                   1.47% / 1.62%     not run
Worst tile cycles, ns a worst tile     11.97, 11.97 ns   7.97, 7.97 ns
=====================================  ================  ================

Energy per tile at full load was not worked out for this record, and the
16-lane sequential and combinational split is not in its run records.


What is open
------------

- Sign-off of ``zcmp32``: power and drop pending on the locked limits, no
  clean ``make signoff-zcmp32`` in a fresh clone, and no ``--record`` or
  ``--release`` run.
- The hand-off views of ``zcmp32`` and their reading by the small parent.
  Its pins are placed by side on every build and have no committed plan.
- The loop report at 32 lanes (D4) and the placed timing by path class (loop
  halves, coefficient fan-out, packer, record capture, SRAMs, ports). Only
  the worst slacks of the router and sign-off are recorded, which cover
  every path.
- The drop at the 16 bump positions.
- Utilization at 51.8% rather than 54%, after the core for 54% stopped the
  clock tree stage.
- Mutant survivors at 32 lanes: the record capture's ``half_available``
  term, ``pipe_active`` in the output gate enable, and the metadata FIFO's
  reset in the packer's step enable.
- At 8 lanes the testbench's workload run fails on its fixed ingest goal.
- At 32 lanes the testbench's backpressure run passes because the output
  buffer keeps 64 of its 128 rows; with all 128 it would fail the bench's
  fixed bound of 67 words.
