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

A bench that did not start
--------------------------

The next landing, on a clean clone of e8a666c (run ci-zcmp32-mutants-2),
failed in the 16-lane function step. Sign-off could not start the first
test of its own unmutated bench::

   ERROR mutants      0 of 1 items passed, 26 s
           error run: the bench did not start: prlimit: failed to execute
           .../build/signoff-function/mutants/bench0/test=directed.sh: Text file busy
   17 passed, 1 failed

The script is written and started by ``signoff`` itself, so this is a fault
of the command (signoff 1.6d), not of the bench. Nothing of ours writes
that folder. A second clone of the same commit passed 18 of 18 (run
ci-zcmp32-mutants-3), and the error had not been seen in any earlier
landing or sign-off. In the failed landing the 16-lane and 32-lane benches
were being built and started at the same moment, on all 15 cores.

The derivative's function step now runs last in the background job, after
its flow, ``--early`` and floorplan steps. Its benches then start about 270 s
in, after the 16-lane function step has ended, and the 16-lane benches start
beside the derivative's synthesis as they did before. The job's total time
is unchanged. No check was changed. A clean clone of d42324a then passed
18 of 18 in 11 min 43 s (run ci-zcmp32-mutants-4), with the derivative's
function step last (354 s). The fault can still strike any sign-off run,
and a landing that it stops must be run again.
