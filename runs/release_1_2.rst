ZCMP release 1.2
================

Release 1.2 makes every layer anew. Its RTL is that of release 1.1: the
frozen RTL of 18205db with the register gate change (design review R20)
now in ``rtl/`` instead of ``eco/``, which holds no patch. The floorplan,
outline, pins, power grid and spare plan are those of release 1.1. What
changed is the clock tree stage, the hold repair and the clock buffers,
each for a cause found in the release 1.1 base below, and the hand-off set
gained shift-mode timing views.

Diagnosis of the 1.1 base
-------------------------

Run diag-1 rebuilt release 1.0 (commit 0af6a4a, ``make eco views``) and
the 1.1 base and layout (commit 6a9eb98, ``make eco-views``) in clones of
their own, and read each routed base with this release's
``scripts/timing_diagnosis.tcl`` (``make diagnosis``) and
``scripts/clock_power.tcl`` (``make clock-power``). Both rebuilt bases had
the DEF checksums of their sign-off runs. Slacks here are the router's
extraction of the flow, which sign-off read within about 1.3 ps for hold
and 7 ps for setup.

Hold cells
~~~~~~~~~~

Every hold cell is counted once, at the end of the worst FF hold path
through it, by the class of that end and by the capture clock arrival less
the launch arrival on that path (for an input port, less the arrival at the
port). The 2,241 cells of the 1.1 record are those of the clock tree stage
alone. The base holds 4,352 hold cells in all, 9.7% of its cells, because
the detailed placement padded 969 ends against ideal clocks and global
route padded another 1,144.

==========================  =====  ======  ======  =======  =======  ======
1.1 base, by class          Cells  Ends    0-10    10-20    20-30    30-50
==========================  =====  ======  ======  =======  =======  ======
Scan input (shift hop)      1,952  1,635   1       24       1,010    917
Functional data input       698    304     0       69       562      67
SRAM input pin              1,603  620     0       4        907      692
Clock-gate enable           0      0       0       0        0        0
Output port                 94     94      94      0        0        0
Other                       2      1       0       0        0        2
Data input in shift only    3      2       \-      \-       \-       \-
Total                       4,352
==========================  =====  ======  ======  =======  =======  ======

==========================  =====  ======  ======  =======  =======  ======
1.0, by class               Cells  Ends    0-10    10-20    20-30    30-50
==========================  =====  ======  ======  =======  =======  ======
Scan input (shift hop)      1,840  1,607   1       24       1,091    724
Functional data input       568    312     0       1        412      155
SRAM input pin              1,396  622     0       5        810      581
Clock-gate enable           0      0       0       0        0        0
Output port                 0      0       0       0        0        0
Other                       4      4       0       0        0        4
Data input in shift only    2      1       \-      \-       \-       \-
Total                       3,810
==========================  =====  ======  ======  =======  =======  ======

No hold cell sits where the capture clock comes before the launch clock.
The cells on inputs timed in shift mode alone have no functional path and
so no clock figure.
By the stage that inserted them:

=====================  ===============  ==========  ============  ===========
Stage                  Detailed place   Clock tree  Global route  Shift round
=====================  ===============  ==========  ============  ===========
1.0                    969              1,714       1,125         2
1.1 base               969              2,236       1,144         3
=====================  ===============  ==========  ============  ===========

The largest class is the shift hop. The chains were stitched by location
after the first global placement, before any tree existed, so only 3,241 of
the 10,496 flop-to-flop hops of the 1.1 base joined two flops on one leaf
buffer. Of the 1,635 padded hops, one did. A shift hop is a bare wire from
QN to SI, so every picosecond by which the capture flop's leaf runs late
must be padded, and across leaves that was 20 to 50 ps at FF.

The SRAM inputs come second. The SRAMs' views ask 50 ps of hold on every
input, and each SRAM is clocked through its own port gate and a buffer after
the leaf that feeds the gate, which put its clock pin 20 to 50 ps after the
flops that feed it. For example, at the output buffer's ``wd_in[100]`` the
SRAM clock arrives at 191.5 ps and the launching flop at 160.0 ps. 776 of
these cells were put in by the detailed placement against ideal clocks, and
the tree stage then added 803 more for the real arrivals.

Most functional-data cells (585 in the 1.1 base) pad the ingest's input
registers, whose clock runs 20 ps after the reference pin of the input
delays. The detailed placement put a BUFx4 on each against ideal clocks,
and the tree stage added up to two more. The 94 output-port cells appeared in 1.1
alone, in the global route round, whose hold repair also pads ends that
meet hold narrowly (``RSZ-9495`` in 1.0: 1,608 ends padded with 1,123
cells while no end failed).

Setup swing
~~~~~~~~~~~

The ten worst SS setup ends are the same paths in both releases: the issue
unit's anchor and selection registers into the lane differences and the
plane flags, 16 to 28 logic cells deep. Launch and capture arrivals moved by
less than 4 ps. Only the cells on them changed.

=====  ========  =====  ============  ======  =======  =====================================================
Rel.   Slack ps  Depth  RVT/LVT/SLVT  Launch  Capture  Path
=====  ========  =====  ============  ======  =======  =====================================================
1.0    20.9      30     0/8/23        349.8   295.8    ``gen_group[3].anchor_q[0]`` to ``gen_lane[15] difference_q[23]``
1.0    21.2      25     7/10/9        347.2   296.8    ``gen_lane[3].round_up_q`` to ``gen_lane[3].plane_ok``
1.0    23.5      27     0/6/22        349.8   294.9    ``gen_group[3].anchor_q[0]`` to ``gen_lane[13] difference_q[23]``
1.0    24.4      28     0/9/20        345.6   294.9    ``gen_group[1].anchor_q[0]`` to ``gen_lane[7] difference_q[23]``
1.0    26.1      22     6/12/5        345.9   306.3    ``gen_lane[13].offset_q[0]`` to ``gen_lane[13].plane_ok``
1.0    26.9      25     1/15/10       343.3   292.0    ``gen_group[0].gradient_x_q[0]`` to ``gen_lane[3].round_up_q``
1.0    27.5      28     1/10/18       349.8   295.4    ``gen_group[3].anchor_q[0]`` to ``gen_lane[12] difference_q[24]``
1.0    28.3      28     0/11/18       342.5   291.4    ``gen_group[0].anchor_q[0]`` to ``gen_lane[2] difference_q[23]``
1.0    30.3      25     0/5/21        355.1   297.3    ``gen_group[2].pixel_q[24]`` to ``gen_lane[9] difference_q[23]``
1.0    31.9      22     0/13/10       366.9   298.4    ``gen_group[0].pixel_q[27]`` to ``prediction_available_q[0]``
1.1    84.1      27     0/1/27        347.7   292.1    ``gen_group[3].anchor_q[0]`` to ``gen_lane[13] difference_q[23]``
1.1    93.8      27     9/2/17        344.7   295.9    ``gen_lane[3].difference_q[0]`` to ``gen_lane[3].plane_ok``
1.1    94.7      28     0/1/28        347.7   292.2    ``gen_group[3].anchor_q[0]`` to ``gen_lane[13] difference_q[24]``
1.1    101.1     25     0/1/25        346.8   294.0    ``gen_group[0].anchor_q[0]`` to ``gen_lane[1] difference_q[23]``
1.1    101.3     19     0/4/18        384.6   298.1    ``gen_group[1].this_select_q[4]`` to ``gradient_y_q[22]``
1.1    101.9     20     3/9/9         352.2   290.1    ``d1_pixels[97]`` to ``s2_step[73]`` (packer)
1.1    102.5     28     0/1/28        346.8   293.9    ``gen_group[0].anchor_q[0]`` to ``gen_lane[2] difference_q[23]``
1.1    102.7     28     0/1/28        347.7   292.6    ``gen_group[3].anchor_q[0]`` to ``gen_lane[12] difference_q[24]``
1.1    103.1     16     1/2/17        383.4   293.9    ``gen_group[2].this_select_q[11]`` to ``gradient_x_q[21]``
1.1    104.3     19     0/3/19        384.6   296.4    ``gen_group[1].this_select_q[4]`` to ``gradient_y_q[23]``
=====  ========  =====  ============  ======  =======  =====================================================

Depth counts logic cells after the launching register, buffers aside.
Arrivals are in ps at SS. The launch arrival is the capture arrival plus the
path's clock skew.

The slack moved in one step of the global route round. Before it, the 1.1
base had +7.0 ps at SS (1.0: +2.3 ps). Its hold repair then could not meet
one SRAM input, the node stack's ``wdata_in[22]``, within margin, and the
padding took the setup slack of that end (``global_route.log``)::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-9488] 1 endpoints that miss hold take setup slack, which setup repair has to win back.
          0 |  ... |   -4.540 |  -4.5 |  1 | u_front.u_node_stack.u_regfile.u_macro/wdata_in[22]
         1s |  ... |   71.927 |   0.0 |  0 | u_evaluator.gen_lane\[13\].u_lane.difference_q\[23\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 1656 instances: 864 up, 0 up match, 61 down, 731 VT

The setup step that wins the slack back sizes all cells together, so one
end 4.5 ps short moved 1,656 cells, 731 of them to a lower Vt, and lifted
the whole design to +75.9 ps. In 1.0 no end missed hold there, and the
step did not run. The SLVT share rose with it: cells from synthesis went
from 7.3% to 10.7% SLVT (2,672 to 3,874), while the repair cells moved
little. The spares did not move the slack themselves. They moved the
placement, the tree and so the SRAM arrivals, and with them whether an
SRAM input ends in a hold and setup conflict.

Clock power
~~~~~~~~~~~

The clock network (the timer's Clock group: tree buffers and clock gates
with the switching of every clock net) at TT with the workload's activity:

=====================================  =============  ===========
Part (mW)                              Release 1.1    1.1 base
=====================================  =============  ===========
Tree buffers, internal and leakage     1.390          1.405
Clock gates, internal and leakage      0.073          0.073
Switching of the clock wires           0.736          0.739
Switching of buffer inputs             0.205          0.208
Switching of clock-gate inputs         0.089          0.089
Switching of flop clock pins           0.813          0.818
Switching of SRAM clock pins           0.078          0.078
Clock network                          3.411          3.436
=====================================  =============  ===========

A net's switching is split by the share of its capacitance that each kind
of load and the wire hold. The flops' internal power on clock edges is in
the timer's Sequential group and not above. The ``clk`` tree of the 1.1
base has 875 buffers and 86 gates on nine levels to 10,453 flops and 12
SRAM clock pins, and 39.4 mm of wire, and the ``s_axil_aclk`` tree 16
buffers and one gate. The buffers were 507 BUFx12f, 236 BUFx8, 73 BUFx4 and
69 BUFx16f, one BUFx16f at the root of every gated branch. Their internal
power is the largest part, 41% of the network.

Fixes
-----

Each fix is in ``flow/clock_tree.tcl``, ``flow/detail_place.tcl`` or
``flow/settings.tcl``, and was judged at the tree stage and at global route
before any detailed routing:

- Scan order. Once the tree is built, each chain keeps its flops and its
  two ends and is reordered leaf by leaf, the leaves in the order in which
  the stitched chain met them. Buffers and inverter pairs that repair had
  put on a hop are passed by the trace and removed when they are left
  without loads. The stitching report is written anew.
- SRAM clocks. Each SRAM port gate takes its clock from the level of the
  tree that puts the SRAM clock pin 60 ps (within 20 ps) ahead of the
  register mean at FF, and the stage fails if an SRAM leads by more than
  160 ps at SS. Setup into the SRAMs had 239 ps or more at SS before the
  lead.
- Hold repair waits for the tree. The detailed placement no longer repairs
  hold against ideal clocks. The tree stage repairs to 8 ps, global route
  only ends that fail (margin just under 0, so that ends meeting hold are
  not padded again), and the routed round to 8 ps in the functional mode
  (5 ps in shift mode, unchanged).
- Clock buffers. The tree is built of BUFx4 and BUFx8 with a BUFx12f root,
  in place of BUFx4, BUFx8 and BUFx12f with a BUFx16f root.
- Pins. The changed netlist made ``place_pins`` move 573 of the 616 signal
  pins by a track or more. The floorplan now places every pin at its box in
  ``flow/pin_plan.txt``, written by ``tools/pin_plan.py`` from the
  floorplan of release 1.1, and its PINS section equals that of 1.1.

Trials
~~~~~~

Each trial ran the whole flow in a build folder of its own with four
threads. Trials 3 to 5 used the synthesized netlist of the 1.1 RTL, so
their idle shares are not those of 1.2.

======  ==========================================  ==========  ==========  ===============
Trial   Change against the one before               Hold cells  Clock mW    Cells mW, TT
======  ==========================================  ==========  ==========  ===============
1       scan order, SRAM lead 40 ps, no hold        1,735 at    \-          \-
        repair before the tree                      global
                                                    route
3       global route pads failing ends only, tree   633         3.394       13.842
        stage 8 ps, routed round 6 ps
4       BUFx4 and BUFx8 with a BUFx12f root         871         2.994       13.399
5       every clock gate moved to the middle of     643         2.976       13.504
        its flops (75 gates, 3,423 um in all)
6       trial 4 with the 1.2 RTL and the pins of    946         \-          \-
        1.1
7       SRAM lead 60 ps                             718         \-          \-
======  ==========================================  ==========  ==========  ===============

Trial 1 put 617 cells in at the tree stage (1.1: 2,236), and global route
then padded 1,108 ends that met hold. Trial 2 was trial 3 with a
tree-stage margin of 4 ps, and put 610 cells in at the tree stage against
trial 3's 608. Trial 5 saved 0.02 mW of clock but cost 0.10 mW of
combinational power on the longer enable nets, so the gates stay where
placement puts them. In trial 6, 221 cells padded the output buffer's data
inputs, whose flops ran about 40 ps ahead of the register mean, so a lead
of 40 ps over the mean left them level. A lead measured from the earliest
flop feeding each SRAM instead gave 995 cells, because several SRAM gates
then hung on one leaf net and moved each other, and was dropped.

Release 1.2
-----------

Trial 8 was ``signoff run signoff/zcmp.toml --record`` on the layout of
commit 8bb8089 (trial 7). It gave SIGNOFF PASS with setup +25.3 ps at SS,
but hold +4.0 ps at FF in both modes, under the 5 ps aim. The worst end was
the first flop of chain 2, fed from ``scan_in[2]`` through its port buffer
and an inverter pair, where the router's extraction had read 6.9 ps. The
routed hold round now pads to 8 ps (``eco_hold_margin``), which added four
cells.

Run signoff-11 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of commit 7e5a500 with an empty build folder and an empty HOME, the lock
beside it. It rebuilt the layout (DEF checksum 702eacc6), wrote its figures
to ``runs/signoff.csv`` and ran every own check::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 396 s
   PASS  equiv        6 of 6 items passed, 556 s
   PASS  slack        36 of 36 items passed, 650 s
   PASS  drc          3 of 3 items passed, 1398 s
   PASS  ir           2 of 2 items passed, 1434 s
   PASS  mutants      2 of 2 items passed, 1484 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS utilization 51.6% (cells and taps 7251 um2, macros 3312 um2, core less keep-out 20465 um2), target 54.0% +- 4.0
   PASS 504 spare cells, 1.27% of 39565 placed cells
   PASS SLVT is 7.17% of 42119 cells, limit 35%
   PASS 98.97% of flops are gated, target 90%
   SCAN SHIFT PASS
   idle/full       4.20%  limit   15%
   quarter/full   38.61%  limit   40%  (37.04% expected from idle/full and T = 10.97 cycles)
   OWN CHECKS PASSED
   READ VIEWS PASSED: the parent reads the abstract and the func shift Liberty at SS TT FF
   REGISTER GATE CHECK FAIL: idle 320 of 320 edges passed, 482 edges against the rule
   register gate base: the bench fails on the idle gate of release 1.0
   REGISTER GATE CHECK PASS

The register gate check passed on the RTL (in the simulator and in
Verilator), on the synthesized netlist and on ``12_eco.v``, and failed as it
must on the copy with the enable of release 1.0. The whole run took 64 minutes.

Run release-1.2 is ``signoff run signoff/zcmp.toml --release`` on the same
layout, with the figures of signoff-11 in ``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 867 s
   PASS  drc          3 of 3 items passed, 1718 s
   PASS  mutants      2 of 2 items passed, 1819 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the ``record`` check compared the figures with those that
signoff-11 wrote, all 21 within 2%.

The hold cells of 1.2 by class and by the stage that inserted them
(``make diagnosis``):

==========================  =====  ====  =========  ======  ======  ======
1.2, by class               Cells  Ends  Before 0   0-20    20-30   30+
==========================  =====  ====  =========  ======  ======  ======
Scan input (shift hop)      260    244   0          1       65      194
Functional data input       448    236   0          2       12      434
SRAM input pin              6      6     6          0       0       0
Other                       6      4     0          0       3       3
Data input in shift only    2      1     \-         \-      \-      \-
Total                       722
==========================  =====  ====  =========  ======  ======  ======

The tree stage put in 692, global route 13, the shift round 6 and the
routed round 5. Six more came from setup repair at the detailed placement,
which pads an end that its own changes would make fail. 8,997 of the
10,496 shift hops now join flops on one leaf buffer. 400 of the
functional-data cells pad the ingest's input registers (``beat_data``),
whose clock runs 20 to 50 ps after the reference pin of the input delays.
That is the largest class left, and its clock was not moved in 1.2.

Before and after
~~~~~~~~~~~~~~~~

Slacks are sign-off's (``--only slack`` on the rebuilt 1.0 and 1.1
layouts of diag-1, and signoff-11), power is ``make check-power`` at TT with the workload's
activity, and the figures through the SRAMs are estimates.

===========================================  ==============  ==============  ==============  ==============
Figure                                       1.0             1.1 base        1.1             1.2
===========================================  ==============  ==============  ==============  ==============
Hold cells, all                              3,810           4,352           4,352           722
Hold cells, scan inputs                      1,840           1,952           1,952           260
Hold cells, functional data inputs           568             698             698             448
Hold cells, SRAM inputs                      1,396           1,603           1,603           6
Hold cells, output ports                     0               94              94              0
Hold cells, other and shift only             6               5               5               8
Placed cells (Vt check)                      43,707          44,806          44,806          42,119
Utilization (floorplan check)                51.6%           52.0%           52.0%           51.6%
Setup at SS, func / shift (ps)               +28.8 / +5,183  +91.1 / +5,219  +91.1 / +5,219  +25.3 / +5,156
Hold at FF, func / shift (ps)                +6.4 / +6.4     +5.7 / +5.7     +5.7 / +5.7     +4.4 / +4.4
Clock network (mW)                           3.370           3.436           3.411           3.233
Registers, Sequential group (mW)             5.998           6.222           6.193           5.927
Combinational (mW)                           4.605           4.894           4.894           4.521
Standard cells in all (mW)                   13.973          14.552          14.497          13.681
SRAMs, their views' power (mW)               18.084          18.084          18.084          18.084
Idle share                                   4.44%           4.80%           4.44%           4.20%
Quarter-load share                           38.77%          39.00%          38.77%          38.61%
SLVT share                                   7.5%            10.0%           10.0%           7.2%
Worst drop, committed feed points            1.61%           1.61%           1.61%           1.62%
Worst tile cycles                            11.97           11.97           11.97           11.97
===========================================  ==============  ==============  ==============  ==============

The clock network of 1.2 at TT (``make clock-power``): tree buffers
1.253 mW of internal power and leakage (1,323 buffers), clock gates
0.072, switching of the wires 0.785, of buffer inputs 0.138, of clock-gate
inputs 0.090, of flop clock pins 0.793 and of SRAM clock pins 0.078.
The ``clk`` tree has 1,298 buffers and 86 gates on nine levels with
43.2 mm of wire. It has more buffers than 1.1's 875, all of them BUFx4,
BUFx8 or BUFx12f, and each draws less.

New checks seen to fail
-----------------------

- The floorplan stops when a port has no place in the pin plan (a plan
  without ``scan_out[7]``: ``1 ports have no place in the pin plan``).
- The tree stage stops when a chain cannot be traced from ``scan_in`` to
  ``scan_out`` (first seen on an inverter pair at chain 0), and when an
  SRAM leads the flops by more than its limit at SS (``an SRAM is clocked
  193.4 ps ahead of the flops``, with the limit then at 130 ps).
- ``make read-views`` fails on a shift Liberty without its ``scan_in``
  arcs, on a missing view and on a Liberty whose pins differ from the LEF.
- ``scripts/timing_diagnosis.tcl`` and ``scripts/clock_power.tcl`` stop on a
  missing database or DEF, on a hold cell that lies on no path, and on an
  instance or net report that they cannot read.
- The metal ECO's mapping fails on a spare list without the needed gates
  (``MAP-001`` from synthesis) and its proof on a mapped cone with one pin
  moved (``NOT-EQUIVALENT`` from the equivalence checker).

Failed or unchecked
-------------------

- The aim of +5 ps of FF hold in both modes is missed: signoff-11 reads
  +4.4 ps at one end, ``scan_in[2]`` into ``second_tag[0]``, the first flop
  of chain 2 after the reorder, clocked through two nested gates 35 ps
  after the register mean. The router's extraction read 8.0 ps there, so
  the routed round (now 8 ps, +4.0 ps at 6 ps in trial 8) does not pad it.
  Two attempts were made. A third, such as starting each chain on a flop
  near the mean or a margin of its own for the scan inputs, was not tried
  before the release. The next worst end is at +7.5 ps, and the other aims
  are met: 722 hold cells (at most 1,120), 3.23 mW of clock network (under
  3.41) and 13.68 mW of standard cells (under 14.50) at TT.
- The sweep of ``make ir-positions`` over 16 bump positions has failed on
  every case since the sign-off configuration gained
  ``signoff/zcmp_design.toml`` in release 1.1, because the script dropped
  that include and the SRAM masters were unknown. The figures of 1.1 and
  1.2 are the sign-off's at the committed feed points, which are the worst
  positions found for this grid in release 1.0. The script is fixed, but the
  sweep was not run again on 1.2, so the drop at other positions is not
  checked.
- Trials 3 to 5 ran on the netlist of the 1.1 RTL, and trials 1 to 5 with
  the pins that ``place_pins`` chose, so their figures compare the fixes
  with each other and not with 1.2.
- The ingest's input registers still take 400 hold cells. Moving their
  clock as the SRAMs' was not tried.
- The clock tree of 1.2 has 1,323 buffers against 970 in a build before
  the pin plan with the same settings. The builder's leaf count moves with
  the placement, and that spread was not studied.
- The sign-off's ``equiv`` passes with the note that 10 of 32,913 compare
  points (``first_sums_anchor`` bits of the coefficient unit) rest on 20,000
  random cycles rather than a proof.
- Three mutants of the sign-off's draw survive, as in 1.1 (``runs/mutant_tests.rst``).
