ZCMP release 1.1
================

Release 1.1 is a base layout with spare cells and one metal-only change on
it. The base is built from the frozen RTL in ``rtl/``, exactly as release
1.0 was but for the spare cells and a wider shift-mode hold margin. The
change is ``eco/register_gate.patch``, which shuts the AXI4-Lite register
gate while the slave is idle. It is made on the routed base by
``flow/metal_eco.tcl`` on spare gates, in the signal layers alone, and
signed off by ``signoff/zcmp_eco.toml`` with a ``[frozen]`` table against
the base.

Spare plan
----------

The mix and its reasons are in ZCMP specification, Floorplan, Spare cells.
``flow/spares.tcl`` runs after the stitched first placement and writes
``5_1_spares.rpt``:

=======  ========  =====  ======  ======  ===============
Group    Clusters  Cells  x (um)  y (um)  Region (um2)
=======  ========  =====  ======  ======  ===============
west     6         84     16.2    59.6    858
lanes    10        140    63.8    70.5    1,737
issue    6         84     74.0    67.4    3,492
east     8         112    118.6   64.1    2,494
south    6         84     123.3   9.5     170
=======  ========  =====  ======  ======  ===============

The 504 spare cells and 36 tie cells are 1.26% of the 40,114 cells at the
detailed placement (floorplan check) and 1.12% of the 44,806 routed cells.
All 504 reach the routed base unchanged, the gates and ties kept by
``dont_touch``, and the 36 flops stay on their tie nets with their outputs
open, although no repair was barred from them. The floorplan, gating and scan checks
count an unused spare flop (every input on a tie cell, output open) apart,
and count a used one like any other flop.

The first base with spares signed off with the shift-mode hold of the
``rst_n`` input at +0.4 ps at FF, where the router's extraction read
+4.1 ps. We raised the shift-mode hold round of ``flow/eco_shift.tcl`` from
1 to 5 ps (``eco_shift_hold_margin``), so that a metal change near the
reset input cannot take the last picoseconds. The functional hold, +5.7 ps,
then binds.

Base sign-off
-------------

Run base-1 is ``signoff run signoff/zcmp.toml --record`` in a fresh clone of
commit dd78cfc with an empty build folder, after ``make views picture``,
and then ``make check-floorplan own-checks`` in the same clone. It wrote the
``zcmp`` rows of ``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS utilization 52.0% (cells and taps 7320 um2, macros 3312 um2, core less keep-out 20465 um2), target 54.0% +- 4.0
   PASS 504 spare cells, 1.26% of 40114 placed cells
   PASS SLVT is 10.01% of 44806 cells, limit 35%
   PASS 98.97% of flops are gated, target 90%
   10504 scan flops on 8 chains, 0 on none, 36 unused spare flops off the chains
   idle/full       4.80%  limit   15%
   quarter/full   39.00%  limit   40%  (37.44% expected from idle/full and T = 10.97 cycles)
   OWN CHECKS PASSED

A rebuild of 0af6a4a in the same session placed 43,707 cells, as
signoff-8 did. The base has 1,099 more. 540 of them are the spare and tie
cells. Hold repair after the clock tree inserted 2,241 buffers against
1,722, and that accounts for most of the rest, because the spares change
the placement and with it the tree.

ECO
---

The patch opens the register gate only for an edge that carries an AW, W
or AR handshake, a write commit or ``reset_logic``, and for the edge after
a commit. ``gate_enable`` now holds only the commit, and the gate's enable
is formed in its own cycle (ZCMP specification, Clock gating and power).

``flow/eco_patch.py`` takes the input cones of the two changed pins
(``u_register_gate.u_icg/ENA`` and ``gate_enable$_DFF_P_/D``) from the
ECO's synthesized netlist, back to flop outputs and ports: 17 cells with 12
inputs (seven flop outputs and the ports ``s_axil_aresetn``,
``s_axil_arvalid``, ``s_axil_awvalid``, ``s_axil_wvalid`` and
``test_mode``, which reach ``reset_logic`` through the test bypass).
Synthesis maps them onto the spare masters alone, and the equivalence
checker proves the mapped cone equal to the synthesized one. ``flow/metal_eco.tcl`` then takes the nearest
free spares, rewires them and reroutes the touched nets.

==================  =====  ==================================================
Master              Used   Spares
==================  =====  ==================================================
``INVx2``           6      ``spare_south0_invx2_0``, ``_1``, ``spare_south1_invx2_0``, ``_1``, ``spare_south2_invx2_0``, ``_1``
``NAND2x1``         5      ``spare_south0_nand2x1_1``, ``spare_south1_nand2x1_0``, ``_1``, ``spare_south2_nand2x1_0``, ``_1``
``OAI21x1``         3      ``spare_south0_oai21x1_0``, ``spare_south1_oai21x1_0``, ``spare_south2_oai21x1_0``
``AOI22x1``         2      ``spare_south1_aoi22x1_0``, ``spare_south2_aoi22x1_0``
``NOR2x1``          1      ``spare_south1_nor2x1_1``
``OAI22x1``         1      ``spare_south1_oai22x1_0``
==================  =====  ==================================================

The 18 spares lie between x = 119.1 and 133.3 um at y = 5.9 to 6.8 um, in
the three south clusters at the slave. Two old gates lose their loads and
stay in place (``_39130_``, an ``INVx1``, and ``_63673_``, an ``OR5x1``).

35 nets were touched and the same 35 rerouted: the 18 new ``eco_net*``
nets, the seven flop outputs, the five buffered port nets, the two old endpoint
nets and the three tie nets of the south clusters. No other net moved. The
wiring changed on M1 to M7 and V1 to V6 (M1 to M3 and V1, V2 on all 35 nets,
M4 on 28, M5 on 12, M6 on 8, M7 and V6 on 2). The 1,842 shapes on V7, M8, V8
and M9 are unchanged, as are all 339,080 instances (fill included), the 618
pins, the outline and the 980 clock nets (``13_metal_eco.rpt``).

The rerouted nets and the layers their wiring changed on (``13_metal_eco.rpt``)::

   _10207_            M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   _10221_            M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   _10222_            M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   _10224_            M1 M2 M3 M4 M5 V1 V2 V3 V4
   _10226_            M1 M2 M3 V1 V2
   _10227_            M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   _10343_            M1 M2 M3 M4 M5 V1 V2 V3 V4
   _12231_            M1 M2 M3 M4 V1 V2 V3
   _37715_            M1 M2 M3 V1 V2
   eco_net0           M1 M2 M3 M4 V1 V2 V3
   eco_net1           M1 M2 M3 M4 V1 V2 V3
   eco_net10          M1 M2 M3 M4 V1 V2 V3
   eco_net11          M1 M2 M3 V1 V2
   eco_net12          M1 M2 M3 V1 V2
   eco_net13          M1 M2 M3 V1 V2
   eco_net14          M1 M2 M3 V1 V2
   eco_net15          M1 M2 M3 V1 V2
   eco_net16          M1 M2 M3 M4 V1 V2 V3
   eco_net17          M1 M2 M3 M4 V1 V2 V3
   eco_net2           M1 M2 M3 M4 V1 V2 V3
   eco_net3           M1 M2 M3 M4 V1 V2 V3
   eco_net4           M1 M2 M3 M4 V1 V2 V3
   eco_net5           M1 M2 M3 M4 V1 V2 V3
   eco_net6           M1 M2 M3 M4 M5 V1 V2 V3 V4
   eco_net7           M1 M2 M3 M4 V1 V2 V3
   eco_net8           M1 M2 M3 M4 V1 V2 V3
   eco_net9           M1 M2 M3 M4 V1 V2 V3
   net3513            M1 M2 M3 M4 M5 V1 V2 V3 V4
   net3514            M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   net3525            M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   net3534            M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   net6333            M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   spare_south0_low   M1 M2 M3 M4 V1 V2 V3
   spare_south1_low   M1 M2 M3 M4 V1 V2 V3
   spare_south2_low   M1 M2 M3 M4 V1 V2 V3

======================================  ======  =======  ====================
Patch endpoint, router's extraction     Before  After    Worst path from
======================================  ======  =======  ====================
``u_icg/ENA`` setup at SS (ps)          1717.9  654.3    ``s_axil_wvalid``
``u_icg/ENA`` hold at FF (ps)           86.6    74.9     ``s_axil_arvalid``
``gate_enable$_DFF_P_/D`` setup at SS   498.7   789.9    ``s_axil_awvalid``
``gate_enable$_DFF_P_/D`` hold at FF    41.2    11.7     ``s_axil_wvalid``
======================================  ======  =======  ====================

ECO sign-off
------------

Run eco-1 is ``make metal-eco eco-views`` (by their parts) in the same clone
at commit 78ba791, then ``signoff run signoff/zcmp_eco.toml --record``,
which wrote the ``zcmp_eco`` rows of ``runs/signoff.csv``. Its start is the
base of base-1 (``build/pnr/12_eco.def``), its netlist the ECO's synthesized
netlist and its RTL the patched copy::

   PASS  frozen       7 of 7 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  rtl          7 of 7 items passed, 482 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zcmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` reports 0 changes on each of ``base_layers``, ``pins``,
``pin_order``, ``outline``, ``clock_tree``, M8 and M9, with 0 cells added,
removed, resized or moved and 35 nets rerouted. The configuration holds the
four cell figures to 0 as goals of its own. The base of commit 78ba791 is
byte for byte the base of dd78cfc (the same DEF checksum), because the
later commits add only the ECO stage and its settings.

The ECO's own checks then ran in the same clone, on ``13_metal_eco`` with the
patched RTL and the ECO's synthesized netlist. The first ``own-checks`` run
failed at ``check-scan``, because the ECO's build looked for the stitching
report in its own layout folder (``FAIL build/eco/pnr/scan_chains.rpt does
not exist``). The ECO's make now takes the base's report, and the scan check
alone was run again. Every other check passed in the first run::

   PASS SLVT is 10.01% of 44806 cells, limit 35%
   PASS 98.97% of flops are gated, target 90%
   SCAN SHIFT PASS
   idle/full       4.44%  limit   15%
   quarter/full   38.77%  limit   40%  (37.20% expected from idle/full and T = 10.97 cycles)
   GATE CHECK PASS
   register gate idle: 0 of 320 edges passed
   register gate rule: 590 edges checked, 0 against the rule, 0 unknown
   REGISTER GATE CHECK PASS

The register gate check passed on the patched RTL (in the simulator and in
Verilator), on the ECO's synthesized netlist and on ``13_metal_eco.v``. On
the release RTL and on the base's routed netlist ``12_eco.v`` it fails as it
must::

   register gate idle: 320 of 320 edges passed
   REGISTER GATE CHECK FAIL: idle 320 of 320 edges passed, 482 edges against the rule

Run release-1.1 is ``signoff run signoff/zcmp_eco.toml --release`` in the
same clone on the same layout, with the figures of eco-1 in
``runs/signoff.csv``::

   SIGNOFF PASS zcmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Clean rebuild
-------------

Run signoff-10 is ``make signoff`` in a fresh clone of commit 9542988 with an
empty build folder, only the tools' variables in the environment, an empty
home folder and the lock folder beside it. It took 66 minutes. It rebuilt
the base with the same DEF checksum as base-1 and the ECO with the same DEF
checksum as eco-1, signed both off with the recorded figures compared, and
ran every own check of both, the register gate checks included::

   SIGNOFF PASS zcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OWN CHECKS PASSED
   PASS  frozen       7 of 7 items passed, 164 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zcmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS
   idle/full       4.44%  limit   15%
   quarter/full   38.77%  limit   40%  (37.20% expected from idle/full and T = 10.97 cycles)
   OWN CHECKS PASSED
   register gate idle: 0 of 320 edges passed
   REGISTER GATE CHECK PASS
   register gate base: the bench fails on the idle gate of rtl/

The ECO's scan check passed here with the base's stitching report, which
eco-1 had to rerun by hand.

Figures before and after
------------------------

Release 1.0 is signoff-8 (``runs/release_1_0.rst``), the base is base-1 and
the ECO is eco-1. Slacks, power and drop touch the SRAMs and
are estimates.

================================  ============  ============  ============
Figure                            Release 1.0   Base          ECO
================================  ============  ============  ============
Setup slack, SS                   +28.8 ps      +91.1 ps      +91.1 ps
Hold slack, FF                    +6.4 ps       +5.7 ps       +5.7 ps
Power at the workload, TT         41.6 mW       42.2 mW       42.2 mW
IR drop, worse rail               1.61%         1.61%         1.61%
Placed cells                      43,707        44,806        44,806
Cell area                         7,631 um2     7,823 um2     7,823 um2
Utilization (floorplan check)     51.6%         52.0%         52.0%
SLVT share                        7.46%         10.01%        10.01%
Flops behind clock gates          98.97%        98.97%        98.97%
Idle/full standard-cell power     4.44%         4.80%         4.44%
Quarter/full                      38.77%        39.00%        38.77%
Mutants caught (all, control)     28/30, 19/20  28/30, 19/20  28/30, 19/20
Cells added, removed, moved       -             -             0, 0, 0
Nets rerouted                     -             -             35
================================  ============  ============  ============

The spares change the placement and the clock tree, so the base's slacks
differ from release 1.0's. We did not trace which of 1.0's worst paths
moved. The three surviving mutants are the
same in all three draws (``runs/mutant_tests.rst``).

Idle power
----------

The three power runs of ``make check-power`` leave the AXI4-Lite port idle,
so the change lowers each of them by the same amount. Standard-cell power
at TT, from the base and the ECO layout of the same clone:

=============  =========  =========  =========  =========
Run            Cells      Clock      Registers  Combin.
               (mW)       (mW)       (mW)       (mW)
=============  =========  =========  =========  =========
Idle, base     0.6987     0.4720     0.1754     0.0514
Idle, ECO      0.6438     0.4464     0.1461     0.0514
Full, base     14.5522    3.4360     6.2224     4.8938
Full, ECO      14.4974    3.4105     6.1931     4.8938
=============  =========  =========  =========  =========

Idle power falls by 0.055 mW (7.9%), and idle/full from 4.80% to 4.44%.

What was not run or stays open
------------------------------

- The register gate check runs without delays, so glitches on the gated
  clock and the new combinational enable's timing rest on static timing.
- Removing the ``write_commit`` term from the new enable changes nothing,
  because every commit edge also carries an AW or W handshake. No test can
  catch that mutant, and it was left in the enable because it names the
  rule.
- The ECO stage's retry after DRT-1231 never ran, because the router never
  stopped.
- The new ``gate_enable`` D path holds with 11.7 ps at FF in the router's
  extraction, against 41.2 ps before.
