Idle and quarter-load power
===========================

The project's own power check (``make check-power``) runs the idle,
quarter-load and sustained testbench runs on the layout's netlist, dumps
their activity over each run's power window and reports standard-cell power
at TT with the layout's parasitics. The SRAMs are left out of the ratios,
since each counts at a fixed figure in the grid analysis.

=========  =============================  =======  =========  ==============
Layout     RTL                            Idle     Quarter    Note
=========  =============================  =======  =========  ==============
placed     ff4a31e                        16.57%   51.03%     placed wires
routed     1d7d8bc (b3)                   6.74%    40.46%     input windows
routed     1d7d8bc (b3), bench d584041    6.75%    40.20%     tile windows
=========  =============================  =======  =========  ==============

The first figures came from the placed layout, with estimated wires and no
clock tree, so they are estimates of an estimate. At idle the ingest unit
and its 193-flop input register took every clock edge while tready was
high, and the issue stage's slot counter kept counting, toggling the pixel
selects of every lane group. Commit 1d7d8bc gates the input register from
the port's tvalid, lets the ingest unit clock follow a handshake, and holds
the slot while no tile is open.

On the routed layout the idle share fell to 6.7%, under its 15% target, and
the quarter-load share stayed just over 40%::

   run       window ns          bench    cells    clock sequential combinational
   idle      156.5 to 4156.5    PASS    0.9457   0.6049     0.3101        0.0308
   quarter   170.5 to 2080.5    PASS    5.6306   1.6755     2.3283        1.6268
   workload  2735.5 to 3394.5   PASS   14.0056   3.5613     5.8921        4.5522
   quarter/full   40.20%  limit   40%  (38.72% expected from idle/full and T = 10.97 cycles)

Two things set the quarter-load figure:

- The windows of the two loaded runs first ran between input beats. In the
  sustained run staging lets the input lead the evaluator by up to sixteen
  tiles, so the windows held different tiles (151 pJ a tile above idle in
  the quarter-load run against 144 pJ in the sustained run). Both windows
  now run between the metadata beats of the scene's third and third-last
  tiles, which took the share from 40.46% to 40.20%.
- The scene's tile interval T is 10.97 cycles against 10.25 by the
  schedule alone, because a split tile holds its bank for 34 cycles from
  accept to accept and three banks then give 11.3 cycles a tile.

Commit 18205db gates the 128 flops of the issue stage's schedule state,
which took every clock edge at idle; the result follows in the next run.
