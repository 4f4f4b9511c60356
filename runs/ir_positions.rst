IR drop at every bump position
==============================

The block is placed four times in the GPU, so the parent cannot give every
copy one alignment of its bump arrays. Up to signoff-7 the drop passed at
1.86% only with the VSS pads centred on the die's corner, one of three
alignments tried (run record, static IR drop and the bump array). We now
run the sign-off's power and drop checks over every position that the parent
can give and take the worst.

Positions
---------

``make ir-positions`` (``flow/ir_positions.py``) keeps the parent's arrays as
the specification gives them, 16 um pads for each rail at 50 um pitch, and
moves them across one pitch in x and y in 12.5 um steps. VSS pads stand at
the offset and VDD pads half a pitch further in both directions, which gives
16 cases. A rail's drop depends on its own feed points only, so the 16 cases
also cover each rail at all 16 positions of its own, and any relative
placement of the two arrays on the same grid. For each case the script
writes the feed points with ``flow/bump_sources.py`` and runs ``signoff run
--only power,ir`` with the committed configuration in every other respect.
It fails when a case gives no figure or reaches 3%.

Old grid
--------

Run ir-positions-1 used the layout of commit d29abfc, whose flow and RTL
equal those of signoff-7 (the placed components and nets are identical).
Every case stayed under 3%, but the worst came within 0.10 point of it::

   worst VDD: 2.90 % (20.3 mV) with the VDD array at (37.5, 25), at
     u_front.u_staging.g_third[1].u_regfile.u_macro (6.34, 61.344)
   worst VSS: 2.85 % (20 mV) with the VSS array at (37.5, 25), at
     u_front.u_staging.g_third[2].u_regfile.u_macro (6.34, 94.56)

The drop gathers at the three staging register files on the west edge, each
of which draws about 9 mA at the workload. Whenever a rail's pad column
stands at x = 37.5 um, the column is 31 um from its nearest pad, and the
current crosses that distance on M8 and M9 straps of 1.6 um at a 10.8 um
pitch, 15% of each layer for each rail. The position in y matters little.

===============  ===============  ============  ==================  ============  ==================
VSS origin (um)  VDD origin (um)  VDD drop (%)  VDD worst at        VSS drop (%)  VSS worst at
===============  ===============  ============  ==================  ============  ==================
0, 0             25, 25           1.69          staging g_third[1]  1.68          staging g_third[0]
12.5, 0          37.5, 25         2.90          staging g_third[1]  1.85          staging g_third[0]
25, 0            50, 25           1.48          node stack          2.32          staging g_third[0]
37.5, 0          62.5, 25         1.44          node stack          2.84          staging g_third[1]
0, 12.5          25, 37.5         1.64          staging g_third[1]  1.51          leaf records
12.5, 12.5       37.5, 37.5       2.84          staging g_third[1]  1.59          staging g_third[2]
25, 12.5         50, 37.5         1.37          node stack          2.09          staging g_third[2]
37.5, 12.5       62.5, 37.5       1.32          node stack          2.65          staging g_third[1]
0, 25            25, 50           1.64          staging g_third[0]  1.73          node stack
12.5, 25         37.5, 50         2.76          staging g_third[1]  1.75          staging g_third[2]
25, 25           50, 50           1.45          staging g_third[0]  2.28          staging g_third[2]
37.5, 25         62.5, 50         1.38          staging g_third[0]  2.85          staging g_third[2]
0, 37.5          25, 62.5         1.52          staging g_third[1]  1.59          leaf records
12.5, 37.5       37.5, 62.5       2.68          staging g_third[1]  1.65          staging g_third[0]
25, 37.5         50, 62.5         1.22          node stack          2.17          staging g_third[1]
37.5, 37.5       62.5, 62.5       1.17          node stack          2.76          staging g_third[1]
===============  ===============  ============  ==================  ============  ==================

Fix
---

M8 and M9 carry no signals, so their straps can take the kit's widest metal
without any cost in routing. Commit 5fbbc30 makes them 2.0 um wide (the M8.W.5
and M9.W.5 maximum) with 1.0 um between them (M8.S.8 and M9.S.8), on a 6.0 um
pitch for the pair, so each rail covers 33% of both layers. M5 to M7 are
unchanged. Run ir-positions-2 used the same layout as commit 5fbbc30 (built in
a separate checkout of d29abfc with the same settings, with identical
components, nets and grid):

===============  ===============  ============  ==================  ============  ==================
VSS origin (um)  VDD origin (um)  VDD drop (%)  VDD worst at        VSS drop (%)  VSS worst at
===============  ===============  ============  ==================  ============  ==================
0, 0             25, 25           1.18          node stack          1.11          staging g_third[0]
12.5, 0          37.5, 25         1.48          staging g_third[2]  1.07          staging g_third[0]
25, 0            50, 25           1.16          node stack          1.29          staging g_third[0]
37.5, 0          62.5, 25         1.12          node stack          1.58          staging g_third[1]
0, 12.5          25, 37.5         1.12          node stack          1.00          staging g_third[0]
12.5, 12.5       37.5, 37.5       1.43          staging g_third[1]  0.99          leaf records
25, 12.5         50, 37.5         1.08          node stack          1.24          staging g_third[1]
37.5, 12.5       62.5, 37.5       1.05          node stack          1.54          staging g_third[1]
0, 25            25, 50           1.09          staging g_third[1]  1.00          staging g_third[1]
12.5, 25         37.5, 50         1.40          staging g_third[1]  1.02          leaf records
25, 25           50, 50           1.00          node stack          1.24          staging g_third[1]
37.5, 25         62.5, 50         0.97          node stack          1.54          staging g_third[1]
0, 37.5          25, 62.5         1.17          staging g_third[2]  1.08          staging g_third[0]
12.5, 37.5       37.5, 62.5       1.46          staging g_third[2]  1.05          staging g_third[0]
25, 37.5         50, 62.5         1.10          node stack          1.31          staging g_third[0]
37.5, 37.5       62.5, 62.5       1.06          node stack          1.61          staging g_third[1]
===============  ===============  ============  ==================  ============  ==================

========  ============  ============
Rail      Old grid      New grid
========  ============  ============
VDD       2.90%         1.48%
VSS       2.85%         1.61%
========  ============  ============

The worst positions still put the staging column 31 um from its pad, but the
drop there is now about half. The sign-off's feed points in
``signoff/zcmp.bumps.toml`` are written by ``make bump-sources`` at the
worst position of each rail, VDD pads at (37.5, 25) and VSS pads at
(37.5, 37.5), so a passing sign-off holds for any position. The integration
notes ask the parent only for the pad size and pitch.

The changed grid moved the detailed placement, so the layout differs from
signoff-7. A whole run on it with the old feed points (signoff g1, not
recorded) passed every check but the drop, which failed because those feed
points no longer lay on the new straps.

Every figure here counts each SRAM at its typical-only view's power plus
1.5 mW, so the figures are estimates. We did not try steps finer than
12.5 um, so a position between two steps may read somewhat higher than the
table. In y the neighbouring cases differ by 0.1 point at most and in x by
0.4, against 1.39 points of margin at the worst case.

Release 1.3
-----------

The sweep had not run since release 1.1, because the script had dropped the
shared include of the sign-off configuration. It now takes the grade's
configuration (``--config``), and ran on both grades of release 1.3: run
ir-positions-3 on the 1.0 GHz grade (the layout of release 1.2) and run
ir-positions-fast-1 on the 1.1 GHz grade (DEF md5 30e99746), each with the
workload's activity at the grade's own period. Every case passed:

===============  ===============  ===========  ===========  ===========  ===========
VSS origin (um)  VDD origin (um)  1.0 GHz VDD  1.0 GHz VSS  1.1 GHz VDD  1.1 GHz VSS
===============  ===============  ===========  ===========  ===========  ===========
0, 0             25, 25           1.17%        1.12%        1.25%        1.20%
12.5, 0          37.5, 25         1.47%        1.07%        1.58%        1.15%
25, 0            50, 25           1.14%        1.30%        1.21%        1.39%
37.5, 0          62.5, 25         1.10%        1.58%        1.18%        1.69%
0, 12.5          25, 37.5         1.12%        1.01%        1.20%        1.08%
12.5, 12.5       37.5, 37.5       1.44%        0.99%        1.53%        1.06%
25, 12.5         50, 37.5         1.07%        1.24%        1.14%        1.33%
37.5, 12.5       62.5, 37.5       1.04%        1.55%        1.11%        1.66%
0, 25            25, 50           1.09%        1.00%        1.17%        1.07%
12.5, 25         37.5, 50         1.40%        1.01%        1.50%        1.07%
25, 25           50, 50           0.99%        1.25%        1.05%        1.33%
37.5, 25         62.5, 50         0.96%        1.55%        1.02%        1.65%
0, 37.5          25, 62.5         1.16%        1.09%        1.25%        1.16%
12.5, 37.5       37.5, 62.5       1.45%        1.05%        1.56%        1.13%
25, 37.5         50, 62.5         1.08%        1.32%        1.15%        1.41%
37.5, 37.5       62.5, 62.5       1.05%        1.62%        1.12%        1.73%
===============  ===============  ===========  ===========  ===========  ===========

The worst cases are the committed feed points of ``signoff/zcmp.bumps.toml``
on both grades: 1.47% VDD and 1.62% VSS at 1.0 GHz, 1.58% VDD and 1.73% VSS
at 1.1 GHz, where the higher clock raises the drop by about 7%. The
figures rest on the SRAMs' typical-only views and are estimates.


The 32-lane derivative
----------------------

Run ir-positions-zcmp32-1 is ``make ir-positions GRADE=zcmp32`` on the
routed layout of ``zcmp32`` (DEF md5 b56156f2), once its corrected limits
let the sign-off's power and drop run. The script now takes the feed point
file from the grade's configuration, which names ``signoff/zcmp32.bumps.toml``.
Every case passed. The own check's figures (``make GRADE=zcmp32
drop-check`` on the same layout, the same in run zcmp32-signoff-5) stand
beside them:

===============  ===============  ============  ============  ============  ============
VSS origin (um)  VDD origin (um)  Sign-off VDD  Sign-off VSS  Own VDD       Own VSS
===============  ===============  ============  ============  ============  ============
0, 0             25, 25           1.36%         1.25%         1.27%         1.20%
12.5, 0          37.5, 25         1.67%         1.21%         1.51%         1.16%
25, 0            50, 25           1.23%         1.51%         1.17%         1.38%
37.5, 0          62.5, 25         1.15%         1.86%         1.11%         1.66%
0, 12.5          25, 37.5         1.32%         1.21%         1.24%         1.15%
12.5, 12.5       37.5, 37.5       1.67%         1.18%         1.53%         1.12%
25, 12.5         50, 37.5         1.11%         1.47%         1.11%         1.34%
37.5, 12.5       62.5, 37.5       1.05%         1.81%         1.06%         1.63%
0, 25            25, 50           1.30%         1.16%         1.19%         1.15%
12.5, 25         37.5, 50         1.65%         1.15%         1.50%         1.11%
25, 25           50, 50           1.07%         1.47%         1.07%         1.35%
37.5, 25         62.5, 50         1.02%         1.80%         1.00%         1.63%
0, 37.5          25, 62.5         1.35%         1.23%         1.24%         1.20%
12.5, 37.5       37.5, 62.5       1.68%         1.20%         1.51%         1.17%
25, 37.5         50, 62.5         1.18%         1.51%         1.13%         1.38%
37.5, 37.5       62.5, 62.5       1.12%         1.86%         1.08%         1.66%
===============  ===============  ============  ============  ============  ============

The worst cases are 1.68% on VDD, with its pads at (37.5, 62.5), and 1.86%
on VSS, with its pads at (37.5, 0) or (37.5, 37.5), both at the second staging register
file (``g_third[1]``) on the west edge. The committed feed points read
1.67% and 1.86%, so the committed VDD position sits 0.01 point under the
worst one. The derivative keeps the 16-lane block's rule that a rail is
worst when its pad column stands at x = 37.5 um, 31 um from the staging
column. The figures rest on the SRAMs' typical-only views and are
estimates.


Release 1.5
-----------

The mended RTL gives new layouts, so the sweep ran again on all three: run
ir-positions-4 on the 1.0 GHz grade (DEF md5 3a2f96a0), ir-positions-fast-2
on the 1.1 GHz grade (60699197) and ir-positions-zcmp32-2 on ``zcmp32``
(271f6876), each in the clone of its sign-off with ``IR_JOBS=2
IR_CORES=3``. Every case passed. The 16-lane grades:

===============  ===============  ===========  ===========  ===========  ===========
VSS origin (um)  VDD origin (um)  1.0 GHz VDD  1.0 GHz VSS  1.1 GHz VDD  1.1 GHz VSS
===============  ===============  ===========  ===========  ===========  ===========
0, 0             25, 25           1.17%        1.12%        1.25%        1.19%
12.5, 0          37.5, 25         1.47%        1.07%        1.58%        1.14%
25, 0            50, 25           1.15%        1.30%        1.21%        1.38%
37.5, 0          62.5, 25         1.11%        1.58%        1.17%        1.68%
0, 12.5          25, 37.5         1.12%        1.01%        1.19%        1.07%
12.5, 12.5       37.5, 37.5       1.43%        0.99%        1.53%        1.05%
25, 12.5         50, 37.5         1.08%        1.24%        1.14%        1.32%
37.5, 12.5       62.5, 37.5       1.05%        1.54%        1.11%        1.65%
0, 25            25, 50           1.09%        1.00%        1.16%        1.07%
12.5, 25         37.5, 50         1.40%        1.01%        1.50%        1.06%
25, 25           50, 50           1.00%        1.24%        1.05%        1.33%
37.5, 25         62.5, 50         0.96%        1.54%        1.02%        1.65%
0, 37.5          25, 62.5         1.16%        1.09%        1.25%        1.15%
12.5, 37.5       37.5, 62.5       1.45%        1.05%        1.55%        1.12%
25, 37.5         50, 62.5         1.09%        1.32%        1.15%        1.40%
37.5, 37.5       62.5, 62.5       1.06%        1.61%        1.12%        1.72%
===============  ===============  ===========  ===========  ===========  ===========

The worst cases are again the committed feed points: 1.47% VDD and 1.61%
VSS at 1.0 GHz, 1.58% VDD and 1.72% VSS at 1.1 GHz, within 0.01 point of
release 1.3's at every position.

``zcmp32``, with the own check's figures from run zcmp32-signoff-6 (``make
GRADE=zcmp32 drop-check`` on the same layout) beside them:

===============  ===============  ============  ============  ============  ============
VSS origin (um)  VDD origin (um)  Sign-off VDD  Sign-off VSS  Own VDD       Own VSS
===============  ===============  ============  ============  ============  ============
0, 0             25, 25           1.36%         1.24%         1.26%         1.20%
12.5, 0          37.5, 25         1.67%         1.20%         1.51%         1.16%
25, 0            50, 25           1.22%         1.51%         1.16%         1.37%
37.5, 0          62.5, 25         1.15%         1.86%         1.10%         1.66%
0, 12.5          25, 37.5         1.32%         1.20%         1.24%         1.15%
12.5, 12.5       37.5, 37.5       1.67%         1.18%         1.53%         1.12%
25, 12.5         50, 37.5         1.11%         1.47%         1.11%         1.34%
37.5, 12.5       62.5, 37.5       1.05%         1.81%         1.06%         1.63%
0, 25            25, 50           1.30%         1.16%         1.19%         1.14%
12.5, 25         37.5, 50         1.65%         1.15%         1.50%         1.11%
25, 25           50, 50           1.07%         1.47%         1.07%         1.34%
37.5, 25         62.5, 50         1.02%         1.80%         1.00%         1.63%
0, 37.5          25, 62.5         1.35%         1.23%         1.24%         1.20%
12.5, 37.5       37.5, 62.5       1.67%         1.20%         1.50%         1.17%
25, 37.5         50, 62.5         1.18%         1.50%         1.13%         1.38%
37.5, 37.5       62.5, 62.5       1.12%         1.85%         1.07%         1.66%
===============  ===============  ============  ============  ============  ============

The worst cases are 1.67% on VDD, with its pads at (37.5, 62.5), and 1.86%
on VSS, with its pads at (37.5, 0), both at the second staging register
file (``g_third[1]``). The committed feed points read 1.67% and 1.85%. The
own check reads 1.53% and 1.66% at its worst, 0.14 and 0.20 point lower.
The figures rest on the SRAMs' typical-only views and are estimates.
