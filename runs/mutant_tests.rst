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
