First synthesis at 16 lanes
===========================

The whole RTL was synthesized at commit cb73b28 with the project's synthesis
script (RVT, LVT and SLVT at SS, registers kept with their names and
polarity, only flops that have a scan twin). The counts decide ``LANES``.

=================  ==========
Figure             Value
=================  ==========
Cells              36,712
Registers          10,510
Cell area          9,318 um2
SLVT share         6.0%
Worst slack        -84 ps, ideal clocks, fan-out wires, before repair
=================  ==========

About 10,500 of the cells are inverters behind the QN outputs of the kit's
flops, and 4,608 registers are the three pixel banks.

Sizing
------

The plan sets ``LANES`` to the legal value whose placed count lies nearest
50,000. Only 16 lanes elaborate today, so the other two values are estimated
from the parts that scale with the lane count:

- One ``zcmp_lane`` synthesized alone is 374 cells, 50 of them registers.
- Each lane adds a 12-to-1 pixel select and a 24-bit operand register in the
  issue stage (about 200 cells), and each lane group of four adds its
  coefficient registers and 2x2 gradient logic (about 450 cells).
- Placed cells came out at 1.20 times the synthesized count on the routed
  layout of run signoff-4 (44,706 placed for 37,352 synthesized at commit
  ff4a31e, with the clock tree, hold repair and port buffers).

=====  ============================  =========================  ============
LANES  Synthesized cells             Placed cells                Distance
                                                                 to 50,000
=====  ============================  =========================  ============
8      about 31,900 (estimate)       about 38,200 (estimate)     11,800
16     37,352 (measured)             44,706 (measured, routed)   5,294
32     about 48,400 (estimate)       about 57,900 (estimate)     7,900
=====  ============================  =========================  ============

``LANES`` stays at 16. The 8 and 32 lane figures are estimates because the
evaluator stops elaboration at any other value, and no run at those values
exists yet.
