Mutant baseline on the mutation reader
======================================

The first mutant run (commit 2c0c53d) stopped before drawing any mutant:
with no mutant on, the directed run failed on the RTL as the sign-off's
mutation reader elaborates it::

   BENCH FAIL directed cycle 187 (186.250 ns): data tile 10 (directed tile 10)
   word 0: expected 012a93d6204b0cb2c300002abfffcaa4630c12c32cb0c7fff2...
   tlast 0, got 00000000000000000058804013d62004630c02c32cb0c7fff2... tlast 1

Directed tile 10 is a split tile with four plane quadrants. We wrote each
sub-top through the same reader and ran the testbench with one of them at a
time. Only the sequencer failed, and its tile results showed the cause::

   RTL     174 RESULT bank 1 form 2 mode 0 len 425 qf 01010101
   reader  174 RESULT bank 1 form 2 mode 0 len 425 qf 00000001

The reader kept only quadrant 0 of the variable part-select
``quadrant_form_q[2 * event_quadrant_q +: 2] <= ...`` that stands beside a
full clear of the same register. The sequencer now writes each quadrant's
field with a constant index in a loop, which has the same function. With
that change all eleven runs pass on the reader's netlist of the whole
design, and on the RTL in the simulator.

The reader's behaviour itself was not reported anywhere else. Other
variable-index writes in the RTL (a bit of ``last_bits`` in the output
buffer) pass on the reader's netlist.

Survivors
---------

With the baseline passing, the first draw passed the bars (26 of 30 over all
modules, 14 of 20 in control logic) with four survivors. One showed a
gap in the testbench: the register file's held write address was captured
with its condition inverted, which the bench missed because its AXI4-Lite
master kept the address bus steady outside the handshake. The master now
drives unrelated values on every address, data and strobe bus while its
valid is low, and that mutant is caught. The run after that change (commit
ae7b610) caught 28 of 30 and 19 of 20, one control mutant having been proved
equivalent and replaced. The other three survivors remain:

- ``zcmp_counters.sv``: the reset value of counter 0's ``clear_pending``
  inverted. The extra clear lands in the first cycle after the reset, when
  the counter is already 0 and no tile can have been committed, so no test
  at the ports can see it.
- ``zcmp_clock_gate.sv``: ``test_enable`` inverted at the ingest unit gate,
  and ``zcmp_back.sv``: ``pipe_active`` stuck at 1 in the output stage's
  gate enable. Both only hold a clock gate open, which costs power and
  changes nothing at the ports. The power runs are the check that sees them.

Coverage reached the bars on the same run (lines and branches over 90%).

After the issue stage got its own clock gate (commit 18205db) the draw
changed: the survivor at the ingest gate's test enable was redrawn away, and
a new one appeared in ``zcmp_issue.sv``, ``reset_logic`` stuck at 0 in the
issue gate's enable. The gate then opens during a reset only if the schedule
state looks busy or a tile is offered. When neither holds, every register
behind the gate already holds a value that a new tile overwrites before use,
so the ports cannot show it. The four-state reset check was run with this
mutant applied by hand and passed too, so no test of the project sees it,
and it stays listed here. Landing run at commit 519891f: 3 survivors,
bars met.
