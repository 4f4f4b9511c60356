Tests for the three surviving mutants
=====================================

Three mutants survived the draw at commit 519891f (run record, mutant
baseline on the mutation reader). Two of them sit in clock-gate enables, and
the third in the reset value of a counter flag. None of them changes the
ports under the main testbench, because a gate that is held open only costs
power, and a gate that stays shut during a reset at idle leaves registers
that already hold their idle values.

=========================  ===========================================  ==================
File, line                 Mutant                                       Effect
=========================  ===========================================  ==================
``zcmp_back.sv:63``        ``pipe_active`` stuck at 1 in                output stage gate
                           ``output_enable``                            never closes
``zcmp_issue.sv:127``      ``reset_logic`` stuck at 0 in                issue gate shut in
                           ``issue_enable_q``                           a reset at idle
``zcmp_counters.sv:28``    counter 0's ``clear_pending`` resets to 1    one extra clear
                                                                        after each reset
=========================  ===========================================  ==================

Gate activity check
-------------------

The testbench ``tb/zcmp_gate_check_tb.sv`` drives the block through its
ports only and reads the gated clocks of twelve gates by hierarchical
reference: the output stage gate, the issue stage gate, the packer's unit
and accumulator gates, and the unit and operand gate of each of the four
lane groups. After the power-up reset it sends the first 24 tiles of the
scene set at full rate with both output readys high, waits for all 24 data
tiles and metadata beats and 32 more cycles, counts an idle window of 512
cycles, and then asserts ``rst_n`` for 32 cycles with the block idle. A
quarter period after every ``clk`` edge it samples each gated clock, which is
high when the gate passed that edge. A gate passes the check when it shows:

- every edge of the reset window, the 31 edges from edge 5 after ``rst_n``
  falls to edge 3 after it rises, because each of these enables is
  registered straight from ``reset_logic``
- no edge in the idle window
- at least one edge under load
- no unknown sample in any window

The bench ends in ``GATE CHECK PASS``, or in ``GATE CHECK FAIL`` with the
failing gates and a non-zero exit, and a watchdog stops it at 100 us. For
the netlists the define ``ZCMP_GATE_NETLIST`` selects the escaped flat
instance names. The scan inputs are held at 0.

Every run gave the same counts, on the RTL in the simulator and in
Verilator, on ``synth.v`` and on ``12_eco.v`` in the simulator, and on
``12_eco.v`` in Verilator:

==========================================  =============  =====  =====
Gate                                        Load (of 341)  Idle   Reset
==========================================  =============  =====  =====
``u_back.u_output_gate``                    192            0      31
``u_evaluator.u_issue.u_issue_gate``        261            0      31
``u_back.u_packer.u_unit_gate``             194            0      31
``u_back.u_packer.u_accumulator_gate``      103            0      31
lane group unit gates 0 to 3                254 each       0      31
lane group operand gates 0 to 3             220 each       0      31
==========================================  =============  =====  =====

Both gate mutants are written into the build folder by one ``sed`` each,
which must change exactly one line, and the bench must fail on each and
name that gate alone (``make gate-check-mutants``)::

   gate u_back.u_output_gate load 341 of 341, idle 512 of 512, reset 31 of 31, unknown 0, FAIL
   GATE CHECK FAIL: u_back.u_output_gate

   gate u_evaluator.u_issue.u_issue_gate load 261 of 341, idle 0 of 512, reset 0 of 31, unknown 0, FAIL
   GATE CHECK FAIL: u_evaluator.u_issue.u_issue_gate

The issue mutant also fails the bench in Verilator. To see the netlist
probes fail, we tied the output gate's ``ENA`` to 1 in a copy of
``12_eco.v``, and the bench failed at that gate with 512 of 512 idle edges.

Counter clear after reset
-------------------------

The counter's gate enable is registered, so a logic reset of a single cycle
reaches the count only if the gate was already open. The original then
keeps its count through the reset, whereas the mutant clears it one edge
later. With a logic reset of two cycles or more the second edge clears the
count in both, and the first edge after release adds 0 in the original and
clears in the mutant, which gives the same 0.

``reset_logic`` of the counters is ``core_reset_logic``, wired from
``u_core_reset`` through ``u_control`` with no logic (read in ``zcmp.sv``
and ``zcmp_control.sv``). The synchronizer is a plain shift register, so it
passes a pulse of any length. A ``rst_n`` sampled low at a single edge gives
a logic reset of exactly one cycle, and with ``test_mode`` at 1 the reset
bypasses the flops. The mutant is therefore equivalent only under the
minimum reset length of 16 cycles and with ``test_mode`` at 0, and a test at
the ports would need a reset shorter than the minimum, whose result the
specification does not define. We did not write such a test.

The proof has two parts, both k-induction in SymbiYosys with the
``smtbmc yices`` engine (``make proof-clear-pending``):

- ``formal/reset_pulse.sby`` on ``zcmp_reset_sync``, with ``test_mode`` at 0
  and the sampled ``rst_n`` low for at least two edges once it falls. From
  cycle 5 on, ``reset_logic`` never stays high for a single cycle. Depth 12.
- ``formal/clear_pending.sby``, a miter of ``zcmp_counters`` and its mutant
  with shared inputs. The mutant is made from the RTL by one ``sed`` into
  the build folder. The miter runs in multiclock mode with two solver steps a
  ``clk`` period, so the clock-gate latch model ``ICGx1_ASAP7_75t_R`` works
  as it does in simulation, and the inputs change only with a rising edge.
  Both copies start from any state. Assuming no single-cycle logic reset,
  all five counts are equal from the first sampled reset of two cycles or
  more. Depth 24 steps.

The first three samples that the miter constrains are the three that the
reset proof checks at cycle 5, and the miter's free start state covers
anything the block holds before them. ``scan_en``, the events and the
clears are free inputs.

=================================  ========  ============  =================
Task                               Mode      Result        Step
=================================  ========  ============  =================
``reset_pulse proof``              prove     PASS          basecase and
                                                           induction
``reset_pulse reach``              cover     PASS          both covers, 5
``clear_pending proof``            prove     PASS          basecase and
                                                           induction
``clear_pending reach``            cover     PASS          covers at 5, 9
``reset_pulse short``              prove     FAIL          5
``clear_pending any_reset``        prove     FAIL          11
=================================  ========  ============  =================

The cover tasks show that the assumptions allow resets to start and end, and
that a reset can start while counter 0 is above 0. The last two tasks drop
the assumption of each proof and must fail with a counterexample
(``make proof-clear-pending-bad``). Without the length of ``rst_n`` the
synchronizer gives a single-cycle reset. In the trace ``rst_n`` is sampled
low at cycle 1 only, and ``reset_logic`` is high at cycle 4 only::

   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary:   failed assertion reset_pulse_check._witness_.check_assert_reset_pulse_sv_46_19 at reset_pulse.sv:46.49-46.69 step 5

Without the assumption the miter shows the mutant's extra clear. After a
two-cycle reset counter 0 counts to 1, a single-cycle reset meets a closed
gate, and at the next edge the original holds 1 where the mutant reads 0::

   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary:   failed assertion clear_pending_miter._witness_.check_assert_clear_pending_miter_sv_72_92 at clear_pending_miter.sv:72.21-72.60 step 11

Runs
----

All runs used the RTL at the frozen commit 18205db on the working tree of
d29abfc, and the synthesized and routed netlists already in our build
folder, which we did not rebuild.

=========================================  ======  =========
Command (``make BUILD=...``)               Result  Time
=========================================  ======  =========
``gate-check`` (simulator and Verilator)   pass    6.3 s
``gate-check-netlists``                    pass    2.6 s
``gate-check-mutants``                     pass    0.5 s
``proof-clear-pending``                    pass    2.9 s
``proof-clear-pending-bad``                pass    1.2 s
``gate-check-routed-verilator``            pass    86.9 s
=========================================  ======  =========

The first five in one call, from a build folder without the cell models,
took 14.6 s.

Survivors before and after:

=============================  ===================  =========================
Mutant                         Before               After
=============================  ===================  =========================
output gate, ``pipe_active``   no test sees it      gate check, idle window
issue gate, ``reset_logic``    no test sees it      gate check, reset window
counter 0 ``clear_pending``    no test sees it      proved equivalent under
                                                    the minimum reset length
=============================  ===================  =========================

Open points
-----------

- The mutant draw of the sign-off was not run again. The gate check and the
  proof are own checks, and the main testbench still cannot see any of the
  three, so they stay survivors of the draw.
- The bench watches 12 of the 87 gates. A run of our own with all 87 on
  ``12_eco.v`` (not part of the check) showed three things. The twelve
  port gates of the seven memory macros pass no edge during a core reset,
  which fits memories that need no reset but not the wording "every
  clock-gate enable is forced open" in ZCMP specification, Resets. The
  pixel-bank row gates and the coefficient gates pass 30 of the 31 reset
  edges, because their enable flops sit behind the loader and coefficient
  unit gates and first see the reset one edge later, which the three-edge
  count of the minimum reset length allows. The AXI4-Lite register gate
  passes every ``s_axil_aclk`` edge while idle, because its enable follows
  the readys, which are high at idle (it passes none in a core reset, which
  does not reset its domain).
- Under load the bench asks for at least one edge a gate, so a gate that is
  open too often while tiles flow is not caught.
- The reset window covers a core reset at idle only. ``s_axil_aresetn`` and
  resets with tiles in flight are not counted.
- The reset proof assumes ``test_mode`` at 0 and the minimum reset length.
  The wiring from the synchronizer to the counters was read, not proved.
- The synthesized netlist was not run in Verilator.

32 lanes
--------

The mutant check of ``signoff/zcmp32.toml`` left six survivors, four of
the 30 drawn over all modules and two of the 20 in control logic. We found
no test at the ports that catches any of them. Two are range checks that
the lanes' plane check already covers, three are clock-gate enables whose
extra loads change no register that an output reads, and the counter flag
is the 16-lane case above. Each reason is given below with the runs that
back it. We added one run to the rate testbench, ``+test=range_edges``,
because the existing runs never reach the condition of mutant 29.

======  =========================  ========================================  =====================================
Number  File, line                 Mutant                                    Why the ports cannot show it
======  =========================  ========================================  =====================================
30      ``zcmp_issue.sv:536``      ``half_available`` stuck at 1             the quadrant fails its plane check
                                                                             at the corner pixel anyway
29      ``zcmp_issue.sv:617``      bit 19 of lane group 6's difference       the 2x2 node fails its plane check
                                   stuck at 1 in the lower range check       at the east or south pixel anyway
23      ``zcmp_issue.sv:225``      issue gate not forced open in reset       only ``slot_q`` keeps a stale value,
                                                                             and it is rewritten before use
97      ``zcmp_back.sv:65``        output stage gate always open             every register behind the gate
                                                                             holds in the extra cycles, proved
                                                                             below for all outputs
109     ``zcmp_packer.sv:1070``    packer step gate always open              the extra loads only write step data
                                                                             that is marked invalid
11      ``zcmp_counters.sv:26``    counter 0's ``clear_pending`` resets to   equal under the minimum reset
                                   1                                         length, as proved above
======  =========================  ========================================  =====================================

Why each one survives
~~~~~~~~~~~~~~~~~~~~~

Range checks (30, 29). Both mutants can only turn "not available" into
"available", and availability is ANDed with the lane group plane flags in
the sequencer. For a quadrant, the coefficient unit writes the gradient
modulo 2^24 whether or not it is in range. When it is out of range, the
stored gradient differs from the true one by a multiple of 2^24, so the
prediction at the corner pixel (i = 3) misses by a multiple of 196,608 and
that lane's plane flag is low. For a 2x2 node the lanes take the gradient
from the low 16 bits of the pixel difference. Mutant 29 only acts on
differences from -557,056 to -524,289, where the prediction misses by a
multiple of 65,536. The lane arithmetic is wide enough that neither miss
wraps back into [-2, 1].

The arithmetic part of this is proved (``make proof-range-mutants``).
``formal/range_lemmas.sv`` runs the RTL coefficient unit at 32 lanes on one
picture in every bank, with any south corner and any quadrant record (rows
2 to 5), and gives its record to two RTL lanes wired as the issue stage
wires the quadrant's east corner (lane 5, cell origin 2 GX, column 1) and
south corner (lane 10, cell origin 2 GY, row 1). For every picture an
unavailable record fails the plane check in at least one of the two. Two
more RTL lanes take a 2x2 node's gradients as the issue stage forms them
(the low 16 bits of the pixel difference times 256, cell origin 0), and
each fails whenever its difference lies outside [-32768, 32767]. That
range holds every difference that mutant 29 lets through. Both claims pass
k-induction at depth 20 with the ``smtbmc yices`` engine in about 5 s each.
Every input is held constant and the pipelines settle within eight edges,
so the induction covers all inputs. A cover task reaches an unavailable
quadrant, an available one with a nonzero gradient, and a 2x2 difference in
mutant 29's range. On a copy of the lane with the plane tolerance widened to
2^18 both claims fail (``make proof-range-mutants-bad``), and that target
fails unless each claim's own assertion fails.

We also tried the whole argument as one miter, the 32-lane evaluator against
a copy built from the mutated issue stage and a second sequencer, both from
one arbitrary state, with the state equality asserted as the invariant.
Yices did not finish the first step with every assertion live within
25 minutes, so we dropped that route.

Issue gate (23). The gate is shut at the first reset edge only if the
issue stage was idle in the cycle before, and then every register of
``issue_busy`` already holds its reset value. ``slot_q`` is the one that
does not, because the slot holds after a tile ends. The kinds, selects and
``operand_slot`` that follow it are read only in the start cycle of the
next tile, where the operand and coefficient registers take the start
operands and ``operand_valid`` is low.
This is now proved on the issue stage for every input sequence, from any
common start state, in the section on the issue gate proof below.

Output gate (97). The enable is registered from the occupancy of the cycle
before, so a cycle with the gate shut follows a cycle with no packer stage,
FIFO entry or skid entry valid. No word or metadata write can arrive in
it, and every register behind the gate then loads its own value. The one
exception is the first edge of a reset at idle, where the mutant clears the
pointers and the tile number one edge before the RTL does. The proof below
shows that the outputs of ``zcmp_back`` stay equal in every reachable state.

Step gate (109). Extra loads of the step registers matter only while
``word_ready`` is low with a step held. At 32 lanes the output buffer
writes its input head into the register files in every cycle that it is
not bypassed, so the input skid buffer never fills and ``word_ready`` is low
only in the cycle after a core reset, when the packer is empty. The extra
loads then fall in cycles without a step, and the step data is read only
behind ``s2_valid``. This reason is not proved. The proof that we tried is
described below and did not finish.

Counter flag (11). ``zcmp_counters`` has no lane parameter, and the two
proofs of the previous section hold unchanged. We ran them again.

Proof of the back end gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make proof-back-gates`` (``tools/back_gate_proofs.mk``) proves mutant 97
in SymbiYosys with the ``smtbmc yices`` engine. ``formal/back_gate_miter.sv``
holds the RTL ``zcmp_back`` at 32 lanes and a copy made by the mutant's
``sed`` edit, with shared inputs, and asserts at every solver step that all
16 outputs of the two are equal, bit for bit, valid or not. The miter runs in
multiclock mode with two solver steps a ``clk`` period, so the clock-gate
latches of ``ICGx1_ASAP7_75t_R`` act as they do in simulation.

We made two cuts:

- The mutant leaves the packer unchanged, so the copy's packer is a stand-in
  (``formal/back_gate_shadow.sv``) that repeats the outputs of the RTL's
  packer. The miter asserts at every step that the stand-in sees the same
  inputs as that packer, including ``word_ready``, ``word_ready_next``,
  ``word_released`` and ``meta_released`` from the copy's own output buffer.
- The four ``zcmp_regfile_128x64`` of the output buffer and the
  ``zcmp_sram_256x32`` of the metadata FIFO are replaced, with their port
  clock gates and macro models, by stand-ins with free read data
  (``formal/back_gate_memories.sv``). The read data of each memory is assumed
  equal in both copies, which amounts to one shared free input. The miter
  asserts that both copies give each memory the same enables at every step,
  and the same address, write data and mask whenever the model would use
  them.

The assumptions are these:

- ``scan_en`` is 0, as in function mode.
- Both copies start from one arbitrary state, with every register and latch
  equal, as two simulations of one power-up would.
- The run starts in a core reset, so ``reset_logic`` is high at the first two
  edges. After that ``reset_logic`` never stays high for a single cycle, which
  the reset pulse proof above shows for the synchronizer under the minimum
  reset length.
- Every other input is free at every step. This covers the tile result, the
  pixel banks, the node and leaf read data, the grant, both output readys,
  and ``reset_ports``, which is not tied to ``reset_logic``. No valid/ready
  rule is assumed.

For the induction the miter also asserts that every register of the output
stage is equal in both copies. The output buffer's pointers and the metadata
FIFO's pointers and tile number are the exception, and they may differ only
in the cycle after the first edge of a reset that found the RTL's gate shut.
It further asserts that the mutant's enable is 1 from the first edge on, and
that while the RTL's enable is 0 the buffer, the FIFO, both port skid buffers
and the packer's merge and tail stages are empty. Each of these is proved
with the outputs.

=================  ==========================  ================================  ========
Task               Mode                        Result                            Time
=================  ==========================  ================================  ========
``output``         prove, depth 10 (5 cycles)  PASS, basecase and induction      60 s
``output_reach``   cover, depth 40             both covers, steps 21 and 25      12.6 min
``output_bad``     prove, depth 24             FAIL, output assertion, step 21   21.7 min
=================  ==========================  ================================  ========

The cover task reaches an edge that the mutant's gate passes and the RTL's
does not, after a word that the packer wrote since the reset has left the
data port, and a cycle in which the two copies' buffer pointers differ. For
``make proof-back-gates-bad`` the copy drops ``meta_busy`` from the enable, so
the gate stays shut while only the metadata FIFO holds entries. The base case
runs on with ``--keep-going``, and the target fails unless the output
assertion is among the failures::

   summary:   failed assertion back_gate_top.u_miter._witness_.check_2077 at back_gate_miter.sv:238.7-238.39 step 5
   summary:   failed assertion back_gate_top.u_miter._witness_.check_2063 at back_gate_miter.sv:164.5-164.33 step 21

Line 238 is the mutant's enable and line 164 the output assertion. The
memory and packer input assertions fail at step 21 as well.

For mutant 109 the same miter with ``STEP_GATE`` defined (task ``step`` of
``formal/back_gates.sby``) holds two whole copies of ``zcmp_back``, because the
mutant sits in the packer. Its invariants allow the shift stage registers to
differ while ``s2_valid`` is low, the merge stage registers while ``s3_valid``
is low, ``high_word`` unless the merge stage holds an emitting step, the tail
length and mode while ``tail_valid`` is low, and the accumulator unless the
next step to reach the merge stage is a tile's first. It also asserts that
``word_ready`` is the inverse of the reset sampled at the last edge and that
each packer enable register equals its load condition. The base case passes
at depth 8, but four cycles from the start cover only the reset and the
first cycles after it, so this shows nothing about the mutant. Two earlier
versions failed the induction on unreachable states, in 3 and 24 minutes,
and we added the condition on ``high_word`` and the enable invariants after
them. The last version had not finished step 5 of the induction after 40
minutes, and with z3 in non-incremental mode the base case took 28 s but the
induction stalled at step 3. The solver has to show the two packers' data
paths (the 256-bit step, the funnel shift and the accumulator) equal at every
step, and that is where it spends its time. No target runs this task.

What we ran
~~~~~~~~~~~

All runs are at 32 lanes in Verilator unless the table says otherwise.

- Lockstep, ``make GRADE=zcmp32 mutant-lockstep``. The wrapper
  ``tb/zcmp_lockstep.sv`` takes the place of ``zcmp``, holds the RTL and a
  mutated copy of it side by side and compares every output bit at every
  falling ``clk`` edge. The testbench sees the RTL's outputs. Each mutant is
  written into the copy by one ``sed`` in ``tools/mutant_lockstep.mk``,
  which must change exactly one line and quotes the sign-off's text for the
  mutant. Mutant 29 sits in a function that every group calls twice and
  mutant 30 in a loop, so their edits act only at group 6's second call and
  at the term of set 1, row 1 in half 0, where the sign-off's netlist has
  them. The control is the draw's mutant 104 (the packer's residual gate
  enable, caught at ``test=directed``), because mutant 0 sits in one lane of
  a module that has no lane index and cannot be written by one ``sed``.
  All 17 runs (11 of ``zcmp_tb``, 6 of ``zcmp_rate_tb``) are made from a
  start of all zeros and again from all ones, with every output bit
  compared. The target took 11 and 13 minutes in two runs on 4 threads,
  most of it in the 16 builds. A probe showed each edit live, in that the
  mutated signal differs from the RTL's in some run (mutant 29 in
  ``range_edges`` alone).
- The earlier lockstep, made by hand in our build folder, compared the RTL
  with the sign-off's mutated netlist and gave the same verdicts (mutant 0
  mismatched in 14 of 17 runs). From all ones it left out the metadata
  word while both copies held ``tvalid`` low, because the SRAM model's read
  data differed between netlist and RTL until the first read.
- Probes, ``make GRADE=zcmp32 mutant-probes``. ``tb/zcmp_mutant_probes.sv``
  is bound into ``zcmp`` under both testbenches and samples at every falling
  ``clk`` edge, by hierarchical reference. For each survivor it counts the
  cycles in which the mutant would act on the RTL, and the cases that would
  carry it to an output: a quadrant or 2x2 node split by availability alone,
  a word or metadata write with the output gate shut, and ``word_ready`` low
  outside reset with a step in the shift stage. The 17 runs are made from
  all zeros and from all ones. Each run must end in ``BENCH PASS`` with
  every count read, each survivor must act from each start, and no such case
  may occur. ``make GRADE=zcmp32 mutant-probes-bad`` takes each survivor's
  edit from ``tools/mutant_lockstep.mk``, which must take its count to 0,
  four edits that break a reason, which must raise the count that should
  stay at 0, and the counts with one line dropped or damaged. All 13 fail
  where expected.
- The gate check, ``tb/zcmp_gate_check_tb.sv``, in the simulator with
  ``ZCMP_LANES=32``, on the RTL and with each of the two ``sed`` edits of
  the gate check section, which are mutants 97 and 23.
- ``make proof-clear-pending proof-clear-pending-bad``.
- ``make GRADE=zcmp32 proof-back-gates proof-back-gates-bad``, and the task
  ``step`` of ``formal/back_gates.sby`` by hand.
- The new run on the sign-off's mutated netlist, as the sign-off builds it,
  with mutants 29 and 30 switched on.

=======================================================  ==============================================
Check                                                    Result
=======================================================  ==============================================
Lockstep, no mutant, 17 runs from zeros and from ones    0 mismatching samples
Lockstep, mutants 11, 23, 29, 30, 97 and 109             0 mismatching samples in every run
Lockstep, control (mutant 104)                           mismatches in 9 of 17 runs from zeros and
                                                         11 of 17 from ones
Probe, mutant 30 active (west quadrant unavailable)      900 decisions (1,689 in both halves), none
                                                         decided by availability
Probe, mutant 29 active (y difference in the band)       6 operands, all in ``range_edges``, and
                                                         no 2x2 decision of 3,642 unavailable ones was
                                                         decided by availability
Probe, mutant 23 active (reset with stale ``slot_q``)    3 resets (``core_reset`` 2,
                                                         ``resets_together`` 1)
Probe, mutant 97 active (output gate shut)               20,149 cycles from zeros, 20,098 from ones,
                                                         none with a word or metadata write
Probe, mutant 109 active (step shut, unit gate open)     6,683 cycles. ``word_ready`` low outside
                                                         reset 58 cycles, never with a step held
Probes, bad inputs                                       all 13 fail where expected
Gate check, RTL                                          pass, 31 of 31 reset edges at all 12 gates
Gate check, mutant 97                                    fail at ``u_back.u_output_gate``, 512 of 512
                                                         idle edges
Gate check, mutant 23                                    fail at the issue gate, 0 of 31 reset edges
Issue gate proof, mutant 23                              all ten tasks pass, the copy that also keeps
                                                         ``operand_valid`` through a reset fails
Counter proofs                                           both proofs and covers pass, both tasks without
                                                         their assumption fail
Proof, mutant 97                                         every output equal, k-induction passes, cover
                                                         reached, the bad copy fails on the outputs
Proof, mutant 109                                        base case passes at depth 8, induction did not
                                                         finish
``range_edges``, mutants 29 and 30                       pass, so both survive
=======================================================  ==============================================

The probe rows are from ``make GRADE=zcmp32 mutant-probes``, which took
66 s from an empty build folder, and ``mutant-probes-bad`` took a further
11 minutes for its 18 builds. Every count is the same from zeros and from
ones, except that from zeros the output gate is also shut in the first
three cycles of each run. Four rows differ from the first probes, which
counted more than the mutants change:

- Mutant 30 holds the availability of the west half alone, so only west
  quadrants count. The first probe counted both halves (1,689).
- Mutant 29 forces bit 19 of the y difference alone, and only where the x
  difference fits. The first probe also counted x differences in the band
  (12 operands).
- The first probe counted each reset with a stale slot twice, in its first
  cycle, when both gates are shut, and again in the second, when only the
  mutant's stays shut (6 resets).
- Mutant 109 adds step loads only where the packer's unit gate is open. The
  first probe counted every cycle with the step gate shut (54,097).

A held step now means a valid shift stage, whose registers the step gate
loads, where the first probe took any of three stages in any cycle. Both
give no such cycle.

The gate check is our own and reads internal clocks, which the sign-off's
benches may not do, so 23 and 97 stay survivors of the draw. ``make
GRADE=zcmp32 gate-check-mutants`` now passes the lane define to the
simulator and repeats both gate mutants at 32 lanes, each caught at its
gate.

Mutant 109 is caught by the packer gate check (``tb/zcmp_packer_gate_tb.sv``,
``make packer-gate-check``). It takes the gate check's windows and watches
the packer's gates below its unit gate, which the gate check does not. The
idle and reset windows cannot show this mutant, because the unit gate is
shut while idle and open in reset. Under load the bench therefore holds each
gate to a count. The step and low gates must pass one edge a step, and the
accumulator gate gives the step count. With the step gate always open,
``make GRADE=zcmp32 packer-gate-check-mutants`` fails on that gate alone::

   packer gate u_back.u_packer.u_step_gate load 161 (rule 100, one a step), idle 0 of 512, reset 31 of 31, unknown 0, FAIL
   PACKER GATE CHECK FAIL: u_back.u_packer.u_step_gate

The residual, slot and high gates are held to exact counts that the bench
takes from the tiles as they left the ports, not from any enable. It walks
each compressed tile's bits in pre-order, requires the walk to end at the
length in the tile's metadata beat and the length to fill the tile's data
beats, and counts:

- leaf record reads, 64 / LANES for a plane tile, 16 / LANES (at least
  one) for a plane quadrant and one for each pair of 2x2 nodes that holds a
  plane. Each read reaches the residual registers once, in the next cycle
  that word_ready lets through, so the residual gate passes one edge a read.
- gradient fetches, one for each plane leaf, into slot 0 for a plane tile
  and into slot q for a plane quadrant q. A slot gate passes one edge a
  granted fetch. In these runs 3 to 6 requests were denied, which load
  nothing.
- full words, a tile's length in bits divided by 256 and rounded down (six
  for a raw tile). Only a step that fills or crosses a word loads the high
  word.

A walk that does not match, or a count of zero, fails the check. We saw both
fail on bad inputs: a copy of the bench that walks a plane tile one bit too
long, and ``+tiles=1``, whose one raw tile reads no record.

Every run is now made twice, at full rate and with ``+backpressure``. There
the bench raises ``m_axis_data_tready`` in one cycle of eight and
``m_axis_meta_tready`` in one of two, from a 32-bit xorshift with a fixed
seed (``+backpressure_seed`` sets another), so the simulator and Verilator see the
same pattern. A stall that meets a read of the single-port output buffer
blocks its writes, which fills its input registers and drops word_ready
while the packer holds a step. The bench counts these cycles from the
``busy`` and ``in_ready`` registers, whose names the netlists keep, and at 8
and 16 lanes fails if there are none (seen with seed 1 at 8 lanes). At 32
lanes the two-port buffer takes a word in every cycle, so word_ready never
falls and the packer sees exactly the full-rate run. The rules are the same
in both workloads. In 52 further RTL runs at 8 and 16 lanes, with five ready
patterns and six seeds, every rule held. Eight more runs held no step and
stopped at that check.

===============================  ====================  ===========  ===========  ========
Gate (``u_back.u_packer.``)      Load rule             8 lanes      16 lanes     32 lanes
===============================  ====================  ===========  ===========  ========
``u_tile_gate``                  one a tile            24           24           24
``u_pixel_gate``                 steps to unit         133 / 135    114          104
``u_residual_gate``              one a record read     60           39           33
``u_step_gate``                  one a step            103          103          100
``u_low_gate``                   one a step            103          103          100
``u_high_gate``                  one a full word       48           48           48
``g_slot_gate[0..3]``            one a fetch           4, 1, 3, 4   4, 1, 3, 4   none
``g_hold.u_take_gate``           tiles to unit         none         none         40
unit gate (reference)                                  217 / 286    194 / 262    161
busy packer held by word_ready                         0 / 66       0 / 73       0
===============================  ====================  ===========  ===========  ========

Where two counts are given, the first is at full rate and the second with
backpressure. Otherwise both workloads gave the same count. An upper bound
of "unit" means fewer edges than the unit gate passed under load, and there
were 68 data beats. Every gate passed 31 of 31 reset edges and no idle edge.
The RTL passes both workloads at 8, 16 and 32 lanes in the simulator and in
Verilator, and so do ``synth.v`` and ``12_eco.v`` of both 16-lane grades and
of the derivative in the simulator, with the RTL's counts. No 8-lane netlist exists,
so none was run. The RTL target took 16 to 18 s a lane count, most of it in
the Verilator build, the mutant target 3 s and the netlist target 11 to 13 s
a grade. To see the netlist probes fail, we tied the step gate's ``ENA`` to
1 in a copy of the derivative's ``12_eco.v``, and the bench failed at that
gate alone with 161 edges under load.

``packer-gate-check-mutants`` also writes three widened enables into the
build folder, each by one ``sed``. Each fails at its gate alone in both
workloads, at every lane count where the gate exists. The bench before this
change passed all three at full rate, because each stays within the old
bound (the unit gate's count, or the 68 data beats for the high gate).

========================================================  ===============  ===============  ========
Edit (edges under load, rule in parentheses)              8 lanes          16 lanes         32 lanes
========================================================  ===============  ===============  ========
residual: ``& (d1_read_arrive_next | d1_valid_next)``     133 (60)         112 (39)         103 (33)
slot 1: ``| (busy_next && s == 1)``                       133 / 201 (1)    114 / 187 (1)    no gate
high: ``& (s2_emit_next | d1_last)``                      68 (48)          68 (48)          65 (48)
========================================================  ===============  ===============  ========

Mutant 109 fails at the step gate in both workloads at 32 lanes and at full
rate at 8 and 16 lanes. With backpressure at 8 and 16 lanes its shift stage
loads while word_ready holds a step there, so a step is lost, only 13 and 11
of the 24 tiles drain, and the bench fails on the drain, which the target
requires there. The mutant is therefore not benign where word_ready can
fall. At 16 lanes the testbench's own runs catch the same edit: six of its
eleven runs fail (``directed``, ``backpressure``, ``framing``,
``core_reset``, ``axil_reset`` and ``resets_together``), in the simulator
on a copy of the RTL at commit 9094acc. It was drawn at 32 lanes, where word_ready cannot fall. Like 23 and
97, mutant 109 stays a survivor of the draw, because the sign-off's benches
see only the ports.

The run ``range_edges``
~~~~~~~~~~~~~~~~~~~~~~~

The vector set ``rate_ranges`` (121 tiles, written by
``model/gen_vectors.py``) puts the gradient limits at every quadrant and
every 2x2 position:

- quadrant corner differences of 98,303, 98,304, -98,304 and -98,305 along x
  and along y, in each quadrant, twice and one tile apart, so that both
  record sets of the issue stage take them
- 2x2 differences of 32,767, 32,768, -32,768 and -32,769 along x and along y,
  and three in the band of mutant 29 (-524,289, -540,000 and -557,056), each
  at all 16 positions of the tile

Every tile is compressed, and the bench checks each word and metadata beat.
The 2x2 limits of the directed set sit in lane group 0 only. To see that the
new run reaches the other groups, we made two mutants by hand in a copy of
the RTL. One has lane group 6 reject an x difference of exactly -32,768,
the other has lane group 3 reject a y difference of 32,767. Both fail
``range_edges`` (at tiles 11 and 94) and pass the 16 other runs.

The 17 runs at 32 lanes took 1.8 s together in Verilator (1.1 s for the
main testbench, 0.7 s for the rate testbench, of which ``range_edges`` took
0.04 s). ``make rate-bench GRADE=zcmp32`` passes in the simulator, and
``range_edges`` also passes there at 8 and 16 lanes.

The issue gate proof
~~~~~~~~~~~~~~~~~~~~

``make GRADE=zcmp32 proof-issue-gate`` proves the reason for mutant 23 by
k-induction in SymbiYosys (``smtbmc yices``, ``read_slang``).
``formal/issue_gate_miter.sv`` holds ``zcmp_issue`` at 32 lanes beside a copy
that the mutant's ``sed`` from ``tools/mutant_lockstep.mk`` writes, with the
module renamed. Each copy drives its own unit, operand and coefficient gates
of the eight lane groups from its own enables, wired as in
``zcmp_evaluator.sv``, so its operand and coefficient registers see the
clocks they have in the block. Every gate is the RTL wrapper with the
``ICGx1_ASAP7_75t_R`` latch model, and a solver step is half a ``clk``
period, as in the counter proof.

Everything outside the issue stage and these gates is cut off. The front,
the coefficient unit, the node stack, the sequencer and the lanes become
inputs that both copies share and that are free in every cycle (the tile
offer, the pixel banks, the node record write port, the node stack's read
data, both decisions, ``room_next``, ``reset_logic`` and ``scan_en``). The
only assumptions are these:

- Both copies start from the same arbitrary state, in every register and
  latch of the issue stage and its gates. From different states even two
  copies of the RTL differ, because the record, select and operand
  registers have no reset.
- Every input changes only with a rising ``clk`` edge, because each comes
  from a ``clk`` flop of the block.

No reset length is assumed, so the claims also hold for single-cycle
resets, and ``scan_en`` may be high in any cycle. The miter asserts in every
cycle from the start state:

- equal control outputs, which are ``tile_accept``, ``tile_start``,
  ``tile_pending``, ``issue_fire``, ``operand_valid``, the node stack read
  port and the five gate enables of every lane group
- where ``operand_valid`` is high, an equal descriptor (``operand_slot``,
  ``operand_tag``, ``operand_bank``, ``operand_force``) and equal operands of
  the lane group (``lane_pixel``, anchor, both gradients, origin sum and
  ``group_available``)

The descriptor and the operands do differ while ``operand_valid`` is low,
during a reset and after it. A reset that meets the mutant's shut gate
leaves the mutant's slot, kinds, selects and descriptor as they were, and
the operand and coefficient registers, whose gates a reset opens, load
other pixels. The difference ends with the first operands of the next
tile. By our reading of ``zcmp_sequencer.sv``, the sequencer clears
``prediction_valid_q`` and ``check_valid_q`` in the same reset and uses the
lane flags and the descriptor only behind them.

The helper invariants are asserted in every task, not assumed:

- Registers that the mutant cannot reach are equal (the schedule flags,
  the pending and current tile, the records, the gate enables and the
  latches of every gate but the issue gate).
- The mutant's issue gate enable and latch imply the original's, and they
  differ only with every schedule flag low.
- ``slot_q``, ``start_group_q``, the start selects and ``operand_tag``,
  ``operand_bank`` and ``operand_force`` differ only at idle, with no tile
  open, no fire and ``operand_valid`` low.
- The kinds, the record and pixel selects, ``operand_slot`` and the operand
  and coefficient registers differ only at idle or in the cycle after a
  tile start, in which every lane group takes the start operands.

One task with all 32 lanes did not finish. With Yices its induction passed
at depth 6 after 15 minutes, but the base case was still at step 4 after
20 minutes, and ABC's pdr timed out on single outputs. The pixel registers
are the hard part, and those of one lane group take about a minute. The target
therefore runs one task for the schedule and one for each lane group, at
depth 3 (one and a half cycles). Each task asserts all the schedule
invariants itself, so no task relies on another.

=========================  =====  ==============================  ===========
Task                       Mode   Result                          Time
=========================  =====  ==============================  ===========
``control``                prove  PASS                            34 s
``group0`` to ``group7``   prove  PASS, each                      63 to 104 s
``reach``                  cover  PASS, both covers, steps 3, 7   87 s
``bad``                    prove  FAIL at step 1, as required     27 s
=========================  =====  ==============================  ===========

The whole target took 764 s in one call, one task after another. The cover
task reaches a reset edge that the original's issue gate passes and the
mutant's does not, with the mutant's ``slot_q`` away from 0, two edges after
power-up, and the first valid operands of a tile that started from such a
slot. The operand claims are therefore met where the mutant acts.

``make GRADE=zcmp32 proof-issue-gate-bad`` runs the schedule task on a copy
with mutant 23 whose ``operand_valid`` also keeps its value in a reset
(``operand_valid <= operand_valid;``), a register that the sequencer reads
after every reset. The target passes only if that task fails on the output
equality. It fails at step 1, where a reset meets ``operand_valid`` high,
on the helper for ``operand_valid`` and on the output equality::

   summary:   failed assertion issue_gate_top.u_miter._witness_.check_6355 at issue_gate_miter.sv:327.5-327.65 step 1
   summary:   failed assertion issue_gate_top.u_miter._witness_.check_6872 at issue_gate_miter.sv:455.5-455.28 step 1

To see the target fail, we gave it a copy whose ``available_q`` takes the
start value only while the kind is not a quadrant. The schedule task does
not read that register and passed, so the target failed.

Sign-off
~~~~~~~~

``signoff run signoff/zcmp32.toml --only mutants`` with the new run passed
in 472 s with the same draw. Over all modules 26 of 30 were caught (24 by a
failing run, 2 by a hang) and one more was replaced as proved equivalent.
In control logic 18 of 20 were caught and three were replaced. The six
survivors are the six above, so the new run changed no verdict.

Open points
~~~~~~~~~~~

- For 29 and 30 only the arithmetic is proved. The rest of the reason was
  read from the RTL and is backed by the lockstep runs, not by a proof. It
  covers the issue stage's wiring of the corner lanes and the 2x2
  gradients, the capture of each quadrant's own record from the pixels
  that the issue stage later selects, and the sequencer's AND of each
  availability with the flags of the same operands.
- Mutant 97 is proved to change no output of ``zcmp_back`` only from a
  state in which both copies are equal when the first core reset reaches the
  logic, and under the assumptions listed with the proof. The packer and the
  memories are cut as described there.
- For mutant 109 the probes show that no case that would carry it to an
  output occurs in the 17 runs, not that none can occur. Its proof did not
  finish, and the reason above rests on reading, lockstep and probes.
- For 23 the proof stops at the issue stage's ports. That the lanes and the
  sequencer use the operands and the descriptor only behind
  ``operand_valid`` was read from ``zcmp_lane.sv`` and
  ``zcmp_sequencer.sv`` and is backed by the lockstep runs. The lane group
  gates of the miter copy the wiring of ``zcmp_evaluator.sv`` rather than
  read it, and two copies that power up in different states are not
  covered.
- Where mutants 29 and 30 act (which call, which term) was read by hand
  from the sign-off's netlist, whose internal names are lost.
- The packer gate check still holds the pixel gate between the step count
  and the unit gate, and the take gate between the tile count and the unit
  gate. Their counts follow busy and hold cycles that no port gives.
- At 32 lanes the backpressure run does not drop word_ready, so there the
  rules are seen only with word_ready high. At 8 and 16 lanes the held
  cycles depend on the seed, and all counts come from the same 24 scene
  tiles.
