First routed layouts and whole sign-off runs
============================================

Four runs took the placed design through the clock tree, routing, fill, the
two ECO stages and the GDS merge, each followed by a whole ``signoff run``.
Each stage took under 25 s, and a whole sign-off about 14 minutes. Slacks
are the sign-off's, from extracted parasitics. Paths that touch the SRAMs
rest on their typical-only views and are estimates.

=====  ========  ==========  =========  ========  =====  ====================  ===========
Run    RTL       Setup SS    Hold FF    Overflow  DRC    Power                 Utilization
=====  ========  ==========  =========  ========  =====  ====================  ===========
1      note (1)  +32.4 ps    +10.6 ps   1 edge    0      not run (bench)       59.8%
3      087478e   +26.2 ps    +5.7 ps    16 edges  0      59.2 mW               59.1%
4      ff4a31e   +43.4 ps    +1.7 ps    7 edges   0      42.0 mW               59.0%
5      f92e822   +31.5 ps    +2.1 ps    -         0      41.7 mW               58.6%
=====  ========  ==========  =========  ========  =====  ====================  ===========

(1) Run 1 used the working RTL before the evaluator was committed
(4fea98e), with the ingest rate still failing, so its bench-driven checks
did not run.

Overflow is counted at global routing, where every overflowing edge was one
track over with free tracks beside it; detailed routing left no marker. DRC
counts markers beyond the stock blocks' (about 40,000 stock markers are not
judged). Run 2 ran only the timing, electrical, structure and clock checks.

What failed and what followed
-----------------------------

- Run 1, ``hold/shift``: -63.7 ps at SS from ``s_axil_aresetn`` to the
  first synchronizer stage. The flow times the functional mode, where the
  resets have no hold check, but the tester drives them in shift mode with
  a minimum delay of 0. A stage after routing now reads the shift
  constraints alone and pads only the ends that miss (5 cells in run 4).
- Run 1, ``electrical/port_buffers``: 32 inputs met logic with no buffer.
  The clock tree stage now buffers every switching input, and in run 3
  setup repair had removed 7 of them again, so the buffers are now fixed and
  the last ECO stage fails if an input meets anything but a buffer.
- Run 1, ``structure``: the constant ``bresp`` and ``rresp`` and the unread
  AXI4-Lite input bits, listed under ``[[allow]]`` with the interface's
  reasons.
- The ``s_axil_aclk`` tree has 57 sinks against 10,300 on ``clk`` and came
  out 204 ps early, so paths from the AXI4-Lite registers into the core
  missed hold by 149 ps. Buffers at its root now bring its mean arrival to
  that of ``clk``.
- Hold repair added 5,746 cells in run 1. With the hold margin lowered from
  10 to 4 ps, which the close agreement between the router's extraction and
  the sign-off's (within 1.3 ps over three runs) allows, and the delay cells
  given to hold repair alone, it added 2,862 in run 4.
- Run 3, ``ir``: VDD 4.53%, VSS 6.93% against 3%. The seven SRAMs drew 44.0
  of 59.2 mW, because their views charge every clock edge whether or not a
  port is used. Commit ff4a31e gates every SRAM port clock with its own
  enable, and run 4 read 42.0 mW and VDD 3.30%, VSS 5.10%. The drop gathers
  at the west staging column, 41 um from the nearest assumed VSS bump.

Run 5 took the RTL of commit 1d7d8bc (ingest and issue stage still at
idle) and fed the drop analysis from the bump array of the integration
notes (run record IR drop). Every check passed but ``record``, and ``ir``
failed only because its pending rows no longer covered a miss (worst rail
1.82%). Still open after run 4: ``ir`` (both rails) and ``record``. The FF hold
margin of +1.7 ps is thin. Utilization is 59.0% against the 54% at which
the outline is to be fixed.
