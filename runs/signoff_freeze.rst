Sign-off at RTL freeze
======================

Commit 18205db froze the RTL and fixed the outline. ``make signoff`` rebuilt
the design from a clean build folder to GDS and the hand-off views in about
two minutes, ran the whole sign-off (about 12 minutes) and then the
project's own checks (about 10 minutes). This run is signoff-6.

Outline
-------

The routed area of signoff-5 (11,008 um2 of cells, taps and macros) set the
core at 437 rows by 3,290 sites, 117.99 x 177.66 um, for 54% over the core
less the keep-out. The die is 181.98 x 122.31 um (1.49:1), and the keep-out
is 24.46 um on a side, one fifth of the die height. On the routed layout of
this run the floorplan check reads::

   PASS keep-out of 24.46 um is empty
   PASS utilization 53.8% (cells and taps 7690 um2, macros 3312 um2, core less keep-out 20465 um2), target 54.0% +- 4.0
   PASS 616 signal pins on their planned sides
   PASS signals are routed on M1-M7

Sign-off report
---------------

The verdict lines of ``build/signoff/full/report.json``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  crossings    4 of 4 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   13 of 13 items passed, 204 s
   PASS  slack        36 of 36 items passed, 205 s
   PASS  corners      11 of 11 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  bench        15 of 15 items passed, 319 s
   PASS  rtl          7 of 7 items passed, 404 s
   PASS  macros       15 of 15 items passed, 405 s
   PASS  routing      6 of 6 items passed, 569 s
   PASS  power        4 of 4 items passed, 585 s
   PASS  gatesim      22 of 22 items passed, 598 s
   PASS  drc          3 of 3 items passed, 623 s
   PASS  exceptions   3 of 3 items passed, 623 s
   PASS  clocks       16 of 16 items passed, 623 s
   PASS  constrained  19 of 19 items passed, 623 s
   PASS  sdc          21 of 21 items passed, 624 s
   PASS  ir           2 of 2 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 691 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN zcmp (not signed off): 28 passed; open: record; not applicable: frozen, anten

Main figures: setup +23.1 ps at SS, hold +3.7 ps at FF (both in the
functional and the shift mode), clock skew 26 ps, port skew 17 ps, clock
slew 28.9 ps, 43,849 placed cells, 0 DRC markers beyond the stock blocks'
(43,311 stock markers not judged), 0 router markers, workload power
41.8 mW of which the SRAMs 27.2 mW, static drop 1.86% on the worse rail.
Slacks that touch the SRAMs and the power and drop figures rest on the
SRAMs' typical-only views, so they are estimates.

The only open item was ``record``, since runs/signoff.csv had no row yet.

Own checks
----------

::

   PASS SLVT is 10.81% of 43849 cells, limit 35%
   PASS 98.97% of flops are gated, target 90%
   SCAN SHIFT PASS
   idle/full       5.21%  limit   15%
   quarter/full   39.26%  limit   40%  (37.71% expected from idle/full and T = 10.97 cycles)
   OWN CHECKS PASSED

Gating the issue stage's schedule state (commit 18205db) took idle from
0.946 to 0.738 mW and the quarter-load share from 40.20% to 39.26%.

Decision loop
-------------

``make loop-report`` on this layout, at SS with its parasitics:

================================  ============================================  ========
Half of the loop                  Worst path                                    Slack
================================  ============================================  ========
lane checks to decision           ``gen_lane[7].u_lane.plane_ok`` to            +343 ps
                                  ``u_issue.record_read_q``
decision to issue registers       ``gen_group[1].this_select_q[4]`` to          +91 ps
                                  ``gen_group[1].gradient_y_q[22]``
================================  ============================================  ========

Recording and the passing run
-----------------------------

A whole run with ``--record`` on the same layout wrote runs/signoff.csv and
failed only because the pending row of ``record`` no longer covered a miss.
With that row gone, the next whole run (signoff-7, same layout and commit,
the pending list removed) gave::

   PASS  drc          3 of 3 items passed, 641 s
   PASS  ir           2 of 2 items passed, 691 s
   PASS  mutants      2 of 2 items passed, 694 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
