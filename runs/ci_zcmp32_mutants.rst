Landing test with the 32-lane mutants and coverage
==================================================

The landing test ran the sign-off of ``zcmp32``'s function with ``--only
lock,design,bench`` alone. Its mutants and coverage were left to ``make
signoff-zcmp32``, because one landing with them had taken 20 minutes. That
landing ran beside three drop sweeps, which held most of the machine.

We added ``mutants,coverage`` to the step. It runs first in the background
job on 4 cores, ahead of the derivative's flow, ``--early`` and floorplan
steps. On a quiet machine the job then ends about when the foreground steps
do, so the landing is no longer.

Run ci-zcmp32-mutants, ``bash .ci/run`` on a clean clone of 1285e74 with an
empty HOME::

   PASS  coverage     3 of 3 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 313 s
   === function-32 passed in 314 s
   === flow-32 passed in 49 s
   === early-32 passed in 223 s
   === floorplan-32 passed in 9 s
   18 passed, 0 failed
   real	10m24.576s

==========================  ===============  ==================
Landing of                  11a5f5e          1285e74
==========================  ===============  ==================
zcmp32 function step        22 s             314 s
Background job (4 steps)    324 s            595 s
Foreground steps            679 s            624 s
Whole landing               11 min 20 s      10 min 24 s
==========================  ===============  ==================

Both landings ran on a clean clone with an empty HOME and nothing else on
the machine. The foreground figure is the sum of the steps' logged times. The 32-lane mutant
check passes with the six survivors that the README lists, as in the whole
sign-off.
