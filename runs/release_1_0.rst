Release 1.0
===========

Release 1.0 is the layout of commit 0af6a4a. We made it three times from
committed files: ``make signoff`` in a fresh clone with an empty build
folder (signoff-8), a ``--record`` run on that layout (signoff-9), and a
``--release`` run on the same layout with the recorded figures
(release-1). The RTL is the frozen RTL of 18205db.

Runs
----

Signoff-8 ran ``make signoff`` in a clone of 0af6a4a with an empty build
folder, with only the tools' variables in the environment and an empty
home folder. It took 27 minutes. The clone had no lock folder beside it, so
the lock check had nothing to compare and was not applicable; signoff-9
and release-1 ran with it::

   SIGNOFF PASS zcmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS SLVT is 7.46% of 43707 cells, limit 35%
   PASS 98.97% of flops are gated, target 90%
   SCAN SHIFT PASS
   idle/full       4.44%  limit   15%
   quarter/full   38.77%  limit   40%  (37.20% expected from idle/full and T = 10.97 cycles)
   POWER CHECK PASSED
   GATE CHECK PASS
   OWN CHECKS PASSED
   PASS utilization 51.6% (cells and taps 7245 um2, macros 3312 um2, core less keep-out 20465 um2), target 54.0% +- 4.0

Signoff-9 ran ``signoff run signoff/zcmp.toml --record`` in the same clone
on the same layout, with the lock folder in place, and wrote
``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release-1 ran ``signoff run signoff/zcmp.toml --release`` in the same clone
on the same layout, with the figures of signoff-9 in ``runs/signoff.csv``::

   SIGNOFF PASS zcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures before and after
------------------------

Signoff-7 is the sign-off of the frozen design before this release work,
signoff-8 the clean run of the release. Slacks, power and drop touch the
SRAMs and are estimates.

================================  ================  ================
Figure                            signoff-7         signoff-8
================================  ================  ================
Setup slack, SS                   +23.1 ps          +28.8 ps
Hold slack, FF                    +3.7 ps           +6.4 ps
Power at the workload, TT         41.8 mW           41.6 mW
IR drop, worse rail               1.86% (one        1.61% (worst of
                                  bump alignment)   16 positions)
Placed cells                      43,849            43,707
Utilization (floorplan check)     53.8%             51.6%
SLVT share                        10.8%             7.5%
Idle / full                       5.21%             4.44%
Quarter / full                    39.26%            38.77%
Worst, split, ingest tile cycles  11.97, 12.00,     11.97, 12.00,
                                  7.94              7.94
Mutants caught (all, control)     28 of 30,         28 of 30,
                                  19 of 20          19 of 20
================================  ================  ================

The thin figures of signoff-7 were checked for repeatability first. A
rebuild of commit d29abfc (the flow and RTL of signoff-7) placed the same
components and routed the same nets as signoff-7, and two rebuilds of the
same commit in separate build folders gave identical DEFs at every stage,
with the thread count pinned at 8. The figures then moved because of the
grid change of commit 5fbbc30 (run record, IR drop at every bump position).
With the wider M8 and M9 straps the first stage whose placed components
differ is the detailed placement, and every later stage differs with it. We
did not trace which input of that stage the grid reaches.

Power reports
-------------

The three reports of ``make views`` (``build/views/power/``) come from the
testbench's runs on the routed netlist of signoff-8, at TT with the
extracted parasitics. The SRAM column rests on their typical-only views, so
it is an estimate. In mW:

========  ==================  =======  =====  ==========  =============  =======  ======
Run       Window (ns)         Cells    Clock  Sequential  Combinational  Leakage  SRAMs
========  ==================  =======  =====  ==========  =============  =======  ======
idle      156.5 to 4156.5     0.621    0.413  0.170       0.038          0.050    0.902
quarter   170.5 to 2080.5     5.418    1.487  2.283       1.648          0.051    7.032
workload  2735.5 to 3394.5    13.973   3.370  5.998       4.605          0.049    18.084
========  ==================  =======  =====  ==========  =============  =======  ======

The sign-off's own power figure (41.6 mW) is larger because it counts each
SRAM at its view's power plus 1.5 mW.

Reading of the views
--------------------

We opened each view once as the parent would, on the views of the main
build folder, whose layout has the same components, nets and grid as the
release layout (``scripts/read_views.tcl``, ``scripts/read_views_gds.py``
and the small parent ``tests/cases/parent_top.v``). This was a one-time
reading, not a check of CI.

=================  ===============  ==========================================  ==========================================
View               Tool             What was read                               Result
=================  ===============  ==========================================  ==========================================
LEF and Liberty    place and route  the parent netlist linked against the       block 181.98 x 122.31 um, class BLOCK,
                                    abstract and the three Liberty files        618 pins in both views, none missing
                                                                                either way
Liberty arcs       place and route  arcs by role, ``report_checks`` into and    674 clock-to-output, 237 setup, 235
                                    out of the block at SS, TT and FF           hold arcs and the clock tree paths; 40
                                                                                pins without arcs (unused AXI4-Lite
                                                                                bits, the constant responses,
                                                                                ``scan_en``, ``test_mode``); setup met
                                                                                at every corner; hold into the block
                                                                                fails by up to 221 ps with the parent's
                                                                                clock ideal, see below
GDS                KLayout          top cell, bounding box, layers, labels      top ``zcmp``, (0, 0) to (181.98,
                                                                                122.31) um, 42 layers with shapes,
                                                                                every LEF pin labelled and no other
                                                                                label; the three SRAM cells are empty
SPEF and netlist   OpenSTA          ``read_spef`` with ``zcmp.v`` at each       81 unannotated drivers at every
                                    corner, ``report_parasitic_annotation``     corner, none partial, none with a
                                                                                load (33 adder ``CON``, one ``SN``,
                                                                                47 SRAM ``rdata_out`` bits)
SDC                place and route  ``make check-handoff-sdc``                  func 3,396 and shift 3,450 figures
                                                                                equal to the block's own constraints
=================  ===============  ==========================================  ==========================================

Hold into the block fails in the small parent because its registers are
clocked at the ideal edge while the block's clock pin arcs carry the
block's insertion delay. The integration notes ask the parent to deliver
``clk`` that much earlier. We did not build a parent clock tree, read the
views in a third-party timer, or run LVS or DRC on the GDS outside the
sign-off.

Failed or unchecked
-------------------

- Three mutants of the sign-off's draw survive its testbench. Own checks
  catch two and a proof settles the third (run record, tests for the three
  surviving mutants). The sign-off does not count own checks.
- The sign-off's DRC ran the deck on 50 of the die's 247 windows, as it
  does by default.
- The RTL equivalence rests on random cycles for 10 of 32,913 compare
  points (the coefficient unit's anchor sums), as the sign-off reports.
- ``LANES`` at 8 and 32 does not elaborate, so those sizes were not built.
- The Liberty has no model of shift mode.
