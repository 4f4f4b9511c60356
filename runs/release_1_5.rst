ZCMP release 1.5
================

Release 1.5 mends three defects of the RTL that were seen at the block's
ports and rebuilds all three layouts from the mended RTL: the 1.0 GHz and
1.1 GHz grades at 16 lanes and ``zcmp32``. The outline, pins and power grid
of each layout are unchanged. Nothing else in the function changed.

The defects
-----------

Gradients under a slow data output (8 and 16 lanes). At these lane counts
the packer fetches the gradients of a tile's plane leaves into four slots
ahead of their steps, and the form stage reads ``gradient_slot[d1_quadrant]``
in the cycle in which the step advances on ``word_ready``. When the output
buffer's input was full, the last step of a tile, a Q3 plane leaf, waited
in the form stage while the next tile was taken. That tile's handshake
cleared ``have`` and its fetch refilled slot 3, and the waiting step then
left with the next tile's GX and GY. Length, metadata, anchor and residuals
stayed right, so nothing downstream could see it. The fetch now leaves out
any slot that a plane step waiting in the form stage will read
(``slot_in_use``, from registers alone). Within a tile a slot is fetched
once and before its step, so the block only ever holds back the next
tile's fetch. At 32 lanes the gradients come from the step's own
node-stack read, so that path was not affected.

STATUS.idle during a discarded tail (all lane counts). ``holds_beats`` in
``zcmp_ingest`` followed ``beat_valid``, which is high for discarded beats
too, so STATUS read 0 while the beats after a long tile's eighth were
thrown away.

STATUS.idle between two tiles (all lane counts). ``core_idle`` is the AND of
``front_idle``, ``evaluator_idle`` and ``back_idle``. ``back_idle`` rises
from the edge of the last output transfer, while ``front_idle`` fell two
edges after the first beat's handshake. When one tile's last word or
metadata beat and the next tile's first beat shared an edge, the AND read 1
for one cycle. ``holds_beats`` now counts a beat from its port handshake
(``port_take & ~discard_next``), keeps counting it while it sits in the
input register unless it is discarded, and never counts a discarded beat.
``front_idle`` therefore falls at the edge that takes a tile's first beat,
the same edge at which the outputs count their last transfer.

Tests
-----

Each defect has a run in the rate testbench (``tb/zcmp_rate_tb.sv``). The
RTL of release 1.4 (commit 2e087f0) and the mended RTL were both run in the
simulator and in Verilator:

=======================  ======  ==========================  ==========
Run                      Lanes   RTL of release 1.4          Release 1.5
=======================  ======  ==========================  ==========
``plane_q3_slow_data``   16      fails, 20 errors (stopped)  passes
``plane_q3_slow_data``   8       fails, 10 errors            passes
``plane_q3_slow_data``   32      passes                      passes
``status_discard``       8 to 32 fails, 8 errors             passes
``status_shared_edge``   8 to 32 fails, 2 errors             passes
=======================  ======  ==========================  ==========

``plane_q3_slow_data`` sends 960 tiles whose Q3 is a plane leaf with new
gradients in each (the generated set ``rate_plane_q3``), with the data
output ready one cycle in five (one in eleven at 8 lanes) and every word
and metadata beat checked against the model. The first failing word of
release 1.4 decodes to the next tile's Q3 gradients with every other bit
right. Over seeds 1 to 248 the RTL of release 1.4 failed every run at 8 and
16 lanes, and the mended RTL passed 48 seeds at each lane count.
``status_discard`` reads STATUS at several edges while a 68-beat tile's tail
is discarded, with the eighth beat in either phase of ``s_axil_aclk``.
``status_shared_edge`` places one tile's last word, then its last metadata
beat, on the edge of the next tile's first beat and reads STATUS on the
next ``s_axil_aclk`` edge. The defect shows only with the shared edge on an
even ``clk`` edge, because the window is one cycle wide.

The landing test runs all three at 16 lanes and ``plane_q3_slow_data`` at 8
(``make rate-bench rate-bench-lanes8``), and the sign-off of ``zcmp32`` runs
them in its extra bench.

Flow changes for the rebuild
----------------------------

Two stages needed a change before ``zcmp32`` would rebuild from the mended
RTL. Both apply to every layout.

- Floorplan. The derivative's pins were placed by the pin placer on every
  build and held to ``flow/pin_plan_zcmp32.txt``. On the mended netlist the
  placer moved 534 of them, and the stage stopped, as it must. The pins are
  now read from the plan, as the 16-lane pins are from theirs. On release
  1.4's netlist this had changed the global placement and stopped the tree
  stage; on the mended netlist the tree stage met every SRAM lead, from
  +47.5 to +67.8 ps ahead of the register mean against the 60 +- 20 ps aim.
- Tree stage. An input whose only load was already a buffer kept that
  buffer without protection, and setup repair replaced the one on
  ``scan_in[6]`` with an inverter pair, which the routed stage's port check
  rejected. Such a buffer is now the port's buffer under ``dont_touch``. In
  the 16-lane grades two more buffers are kept this way, and both layouts
  changed with it.

A first sign-off of all three layouts started on commit 21c3994. That of
``zcmp32`` stopped at the floorplan on the moved pins. Those of the 16-lane
grades were stopped during the sign-off after their layouts had rebuilt,
since the tree stage change gives new layouts.

Sign-off
--------

All three ran in fresh clones of commit 0390c5c with an empty build folder
and HOME, with ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=5``. ``signoff run
--release`` then ran in each clone on its layout and record, and passed
with the record compared in full (release-1.5-base: 29 passed,
release-1.5-fast: 30, release-1.5-zcmp32: 29, each 21 of 21 figures).

=====================================  ==========  ==========  ==========
Figure                                 1.0 GHz     1.1 GHz     ``zcmp32``
=====================================  ==========  ==========  ==========
Run                                    signoff-16  signoff-    zcmp32-
                                                   fast-5      signoff-6
Sign-off                               PASS, 28    PASS, 29    PASS, 28
DEF md5                                3a2f96a0    60699197    271f6876
Setup at SS (ps)                       +27.8       +40.1       +29.0
Worst hold (ps)                        +7.9 FF     +7.6 FF     +2.9 TT
Port register skew, func, SS (ps)      24.1        32.3        40.4
Power at TT (mW)                       41.17       44.26       54.27
Drop, VDD and VSS (%)                  1.47, 1.61  1.58, 1.72  1.67, 1.85
Placed cells                           41,408      42,527      59,868
Mutants, all and control               28, 19      28, 19      26, 18
=====================================  ==========  ==========  ==========

Against the layouts of releases 1.3 and 1.4 (signoff-15, signoff-fast-4 and
zcmp32-signoff-5), setup and hold rose in both 16-lane grades (1.0 GHz:
+25.3 to +27.8 ps and +4.4 to +7.9 ps; 1.1 GHz: +28.6 to +40.1 ps and +4.1
to +7.6 ps), and the 1.0 GHz grade's port register skew fell from 45.7 to
24.1 ps. In ``zcmp32`` the worst hold fell from +8.0 to +2.9 ps, at TT on
the input ``m_axis_data_tready``, and its port register skew rose from 34.1
to 40.4 ps. The flow repairs hold at FF alone, where the worst end of
``zcmp32`` reads +5.4 ps (``scan_in[0]``), so the TT figure was not aimed at.
Power moved by under 0.2 mW in each layout.

Lines from the sign-off of ``zcmp32``::

    PASS  bench        15 of 15 items passed, 792 s
    SIGNOFF PASS zcmp32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    port_skew/func/SS/clk 0.040423 ns (at most 0.05)
    hold/func/TT 0.0029 ns (at least 0), m_axis_data_tready to u_back.u_data_skid.transfer$_SDFF_PP0_/D

Every own check passed in each clone: the floorplan, Vt, gating, scan and
power checks, the read of the views, the register gate checks (16 lanes),
and for ``zcmp32`` the 8-lane check, the drop check, the 16-lane
equivalence against commit 7e85868, the packer gate check with its mutants
and the mutant probes.

The six survivors of the 32-lane draw are those of release 1.4. The draw
numbers the step gate mutant 110 now, against 109 before, since the packer
has more lines. The project's lockstep and probe checks keep the label 109.

Landing test
------------

The landing test now checks ``zcmp32`` as the 16-lane block is checked:
its function sign-off (lock, design and bench), the flow through detailed
placement with the equivalence proof, ``--early`` on the placed DEF and the
floorplan check, in a background job on 4 cores. This found that the flow's
equivalence reference was built at 16 lanes for every grade, so the proof
of a 32-lane netlist could not finish (INCONCLUSIVE on a macro with no
partner). The reference now takes the build's lane count. A clean clone of
e45a2dd passed 18 of 18 steps in 14 minutes while the three drop sweeps ran
(run ci-zcmp32). With the 32-lane mutants and coverage added, the landing
took 20 minutes, so they stay in ``make signoff-zcmp32``.

Open and unchecked
------------------

- The hold margin of ``zcmp32`` at TT (+2.9 ps) was found by sign-off only.
  No repair at TT was tried.
- The drop at all 16 bump positions was measured again on all three
  layouts (runs ir-positions-4, ir-positions-fast-2 and
  ir-positions-zcmp32-2, ZCMP run record IR drop at every bump position).
  Every case passed, and the worst stayed within 0.01 point of the earlier
  sweeps. In ``zcmp32`` the committed VSS feed points read 1.85% against
  1.86% at the worst position.
- The rate figures that the ZCMP specification gives for split tiles whose
  Q3 is a leaf and for one-leaf tiles sent raw were not measured again on
  the mended RTL. The mend holds back a fetch only while the data output
  stalls the form stage, so they are expected to stand.
