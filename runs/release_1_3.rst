ZCMP release 1.3
================

Release 1.3 adds a second speed grade of the block for a parent whose core
clock runs at 1.1 GHz. The 1.1 GHz grade is closed with ``clk`` at 0.909 ns
at SS and hold at FF, in the outline, pins and pin order of the 1.0 GHz
grade, so either grade drops into the same place. Both grades come from one
RTL (that of release 1.2) and one set of stage scripts. The 1.0 GHz grade
is release 1.2's layout, rebuilt unchanged.

Diagnosis of the 1.2 layout at 0.909 ns
---------------------------------------

Run diag-13 timed the routed layout of release 1.2 (clean clone of commit
7e5a500, DEF md5 702eacc6) at 0.909 ns with ``signoff run
signoff/zcmp_fast.toml --only slack,clocks,electrical,sdc,constrained`` and
an ``--out`` of its own. Setup at SS in functional mode fails, and so does
the port register skew, whose bar is 5% of the period. Everything else
passes, hold included, since hold does not depend on the period here.

=====================  ===================  ==============================
Item at 0.909 ns       1.2 layout           Worst end
=====================  ===================  ==============================
Setup, func, SS        -65.7 ps, 163 ends   ``gen_lane[7]`` ``offset_q[0]``
                       TNS -3.617 ns        to ``plane_ok``
Setup, func, TT / FF   +103.9 / +163.2 ps   ``m_axis_data_tready`` to the
                                            data skid buffer
Setup, shift           +5,156 ps            ``rst_n``
Hold, FF, both modes   +4.4 ps              ``scan_in[2]``
Port register skew     45.7 ps (bar 45.45)  ``u_issue.current_tag_q[0]``
=====================  ===================  ==============================

We classed every failing end by its worst path with
``scripts/grade_diagnosis.tcl`` (``make grade-diagnosis GRADE=fast``), which
times one corner a session with the views' SPEF of that corner. Its timing
reads the same layout about 12 ps worse than sign-off (224 ends, WNS
-77.9 ps), so the counts and slacks below are sign-off's, taken from its
endpoint list, and depth, Vt mix and wire share are the script's. Depth
counts the cell arcs of the data path, and the wire share is the net delay
over the data path delay.

=========================  ====  =======  =======  =========  =============  =====
Class                      Ends  WNS ps   TNS ps   Depth      R / L / SL %   Wire
=========================  ====  =======  =======  =========  =============  =====
Decision to issue (loop)   42    -41.4    -769     14-20-24   4 / 12 / 84    4.7%
Checks to decision (loop)  0     --       --       --         --             --
Plane coefficients         74    -60.2    -1,785   19-25-31   3 / 26 / 72    0.6%
Packer shifter             20    -47.4    -242     14-21-24   10 / 29 / 60   2.8%
SRAM writes (node stack)   4     -35.3    -67      18-18-19   1 / 32 / 67    0.5%
Ports (``tready`` in)      7     -10.8    -55      5-7-7      23 / 23 / 54   7.8%
AXI4-Lite, gate enables    0     --       --       --         --             --
Issue to sequencer         4     -60.3    -214     24-26-27   4 / 57 / 39    0.7%
Lane prediction to check   9     -65.7    -372     23-26-29   6 / 55 / 39    0.3%
Coefficient unit           3     -52.8    -114     15-17-20   59 / 30 / 10   0.9%
=========================  ====  =======  =======  =========  =============  =====

``make loop-report`` gives the loop's two halves at 0.909 ns as -51.5 ps
(``this_quadrant_q[0]`` to ``gen_group[1].origin_sum_q[26]``, decision to
issue) and +62.8 ps (``plane_ok`` to ``record_read_q``, checks to decision)
with the flow's extraction. Sign-off reads -41.4 ps on the first. The report
had timed the loop with ideal clocks, which read it about 90 ps better, and
``flow/loop_paths.tcl`` now propagates the routed tree.

What the classes say:

- Every failing class is logic-bound. Wires are under 8% of the delay on
  every class and under 1% on the deepest ones, so the floorplan is not the
  cause, and the outline, pins, grid and spare plan stay.
- The deep evaluator paths (plane coefficients, the loop's decision half,
  issue to sequencer) are already 72% to 84% SLVT on 20 to 30 cells. On the
  1.2 netlist sizing and Vt alone have little left there. They were mapped
  for 1.0 ns, though, and synthesis at 0.909 ns maps them anew.
- The packer, the lane's own stage and the coefficient unit have half or more
  of their cells in RVT and LVT, so Vt and sizing can close them well
  within the 35% SLVT cap.
- No SRAM read fails. The SRAM clock lead of 1.2 (60 ps ahead of the
  register mean at FF, at most 160 ps at SS) stays the same in ps, so it
  takes a larger share of the shorter period from the paths into the
  SRAMs, and four node stack writes miss by up to 35 ps. They are 18 cells
  deep and two thirds SLVT, so the grade's own synthesis and sizing must
  close them. The lead was kept.
- The ``tready`` port paths are 5 to 7 cells from ``m_axis_data_tready``
  into the data skid buffer, with the highest wire share, and need sizing
  only.
- No class needs an RTL change at this point: the whole design holds 7.2%
  SLVT, and the 163 ends miss by at most 7% of the period.

The port skew bar falls from 50 to 45.45 ps with the period, and one port
register of 789 sat 45.7 ps after the mean. That is the tree's spread
around the mean, not a path.

The 1.2 tree against 1.1's
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 record counts 1,298 clock buffers in the ``clk`` tree against 875 in
1.1. Both are the tree builder's own count for ``clk`` (CTS-0018), and
later stages add no clock buffer. ``scripts/clock_census.tcl`` (``make
clock-census``) traced both trees:

=================================  ==============  ==============  ==============
``clk`` tree                       1.1 base        1.2             1.3, 1.1 GHz
=================================  ==============  ==============  ==============
Buffers (CTS-0018)                 875             1,298           1,036
Leaf buffers                       694             1,041           808
Sinks a leaf, mean                 15.2            10.1            13.1
Load a leaf, mean                  14.4 fF         9.5 fF          12.3 fF
Leaf slew at sinks, median         31.3 ps         31.5 ps         37.1 ps
Leaf masters                       BUFx12f, BUFx8  BUFx8, BUFx4    BUFx8, BUFx4
Insertion delay                    324-348 ps      401-419 ps      349-367 ps
=================================  ==============  ==============  ==============

The leaves are clustered to a slew target of 37.5 ps at the registers, and
neither the 24-sink cap nor the 40 um diameter binds. At that slew a BUFx12f
carries about 16 sinks and a BUFx8 about 12, so 1.2's buffer list without
BUFx12f gave 1.5 times the leaves and one more level for most registers.
Nearly all the growth is in the large gated branches; the scan reorder and
the SRAM clock move run after the tree and add nothing. The tree still draws
less power, since a BUFx8 leaf costs less per sink than a BUFx12f
(0.078 against 0.099 uW at TT) and the 69 BUFx16f at the gated roots are
gone. Putting 1.1's list back on 1.2's placement (a tree-stage trial) gave
893 buffers and 0.31 mW more clock power.

With the same settings, the 1.1 GHz grade's own placement gave 1,036
buffers, with BUFx8 leaves at 15.5 sinks and the median leaf slew at the
target. So the settings set the kind of tree, and the leaf fill varies with
the placement. We kept 1.2's tree settings for the grade. A trial with the
leaf slew target raised to 50 ps (``-max_slew``) on the grade's netlist gave
1,106 buffers, +18.6 ps of routed setup against +33.0 ps, and a hold miss
of 4.4 ps after detailed routing, so it was not taken. The tree stage also
leaves two leaf buffers without loads after the SRAM clock move in 1.2; that
is listed below and was not changed, to keep the 1.0 GHz grade's layout.

Closing the 1.1 GHz grade
-------------------------

The grade builds with ``make GRADE=fast`` into ``build/fast/``, from the same
RTL, floorplan, pin plan, grid and spare plan as the 1.0 GHz grade. The
constraints take the period from the grade, so synthesis and every repair
step work at 0.909 ns. Each step below was judged first at the tree stage
and global route, and then by sign-off's slack and clocks checks with their
own ``--out``.

Step 1, the 1.2 flow at 0.909 ns (run fast-1)
   Synthesis at 0.909 ns mapped the deep evaluator paths anew (37,146
   cells, worst ideal slack -64 ps, against 36,453 and -39 ps at 1.0 ns),
   and the repair steps closed the rest. Global route read +22.7 ps of
   setup and +5.7 ps of hold, and the routed layout +33.0 ps and +8.5 ps.
   The whole sign-off passed every check but two: setup at SS was +39.0 ps
   and FF hold +3.5 ps, but 195 of 788 port registers sat more than 45.45 ps
   from the mean at SS. 193 of them were the ingest's data register
   (``beat_data``, ``beat_last``), whose own gate and subtree put it
   51.5 ps after the mean, and two were the first flops of scan chains 1
   and 2, behind the coefficient unit's nested gates, at +50.1 and +51.6 ps.
   The record check failed because ``runs/signoff.csv`` had no row for the
   grade yet.

Step 2, the data register's gate up the tree (run fast-2)
   A new part of the tree stage (PORT REGISTER CLOCKS in
   ``flow/clock_tree.tcl``) finds each gated branch of port registers more
   than ``port_clock_late`` after the mean at SS and hangs its gate on the
   tree level that brings the branch nearest the mean. With 20 ps it also
   picked the output register's gate, but no level brought that branch
   nearer, so only the ingest's data gate moved, to -10.6 to -7.1 ps. The
   grade now sets 35 ps, which gives the same layout. Sign-off then had
   +23.7 ps of setup, +2.8 ps of hold, and only the two chain heads over
   the bar (+50.1 and +51.6 ps).

Step 3, chain ends on leaves near the mean (run fast-3)
   The scan inputs are ports in functional mode, with a budget of 0.5 ns,
   so a chain's first flop counts as a port register at sign-off. A new
   part (SCAN ENDS) runs after the gates have moved. Where a chain's first
   or last leaf sits more than ``scan_end_late`` (25 ps) from the mean at
   SS, the leaf nearest the mean is moved to that end. Six ends moved, the
   chains stay one leaf group after another, and the scan trace and shift
   through all eight chains pass. Choosing the ends during the reorder
   right after the tree did not work. The heads looked under 25 ps there
   and were 55 ps late after the SRAM gates had moved.

Both new parts are off for the 1.0 GHz grade (``port_clock_late`` and
``scan_end_late`` empty), and that grade still builds the DEF of release
1.2 byte for byte.

Clean sign-off
--------------

Run signoff-12 was ``make signoff`` in a fresh clone of commit ac89461 with
an empty build folder, an empty HOME and the lock beside it. It rebuilt the
1.0 GHz grade with the DEF of release 1.2 (md5 702eacc6) and gave SIGNOFF
PASS, 29 checks passed with the record compared against release 1.2's
figures, and every own check passed.

In the same clone, the first ``make signoff-fast SIGNOFF_ARGS=--record``
lost its sign-off run to the kernel's out-of-memory killer seven minutes in,
while both grades' sign-offs and six drop cases ran side by side (47 GB).
That run has no verdict and is not counted. Its own checks had run on the
grade's layout and passed. Run signoff-fast-1 was therefore ``make
signoff-fast SIGNOFF_ARGS=--record`` in a second fresh clone, of commit
b23f29c (the commits since ac89461 change only documents, comments and the
README picture target), beside the release run, CI and the drop sweep. It
built the 1.0 GHz grade's routed layout for ``[frozen]`` and then the grade
(DEF md5 30e99746), and gave SIGNOFF PASS with 29 checks passed. Its rows in
``runs/signoff.csv`` equal those of run fast-record below. Every own check passed, and ``make read-views`` read both
grades' views.

Run fast-record was ``signoff run signoff/zcmp_fast.toml --record`` on the
grade's layout in the working tree (DEF md5 30e99746, the same as the clean
clone's), which wrote the grade's rows to ``runs/signoff.csv``.
Run release-1.3 was then ``signoff run signoff/zcmp_fast.toml --release``
on the same layout, with the rows committed. It gave SIGNOFF PASS, 30 checks
passed with the record compared.

Before and after
----------------

=========================  ==============  ================  ================  ===============
Figure                     1.2 at 1.0 ns   1.2 at 0.909 ns   1.3 fast grade    1.3 base grade
Run                        signoff-11      diag-13           signoff-fast-1    signoff-12
=========================  ==============  ================  ================  ===============
Setup, SS, func            +25.3 ps        -65.7 ps          +28.6 ps          +25.3 ps
Setup, SS, shift           +5,156 ps       +5,156 ps         +5,236 ps         +5,156 ps
Hold, FF, func and shift   +4.4 ps         +4.4 ps           +4.1 ps           +4.4 ps
Failing setup ends         0               163               0                 0
Port register skew (bar)   45.7 (50) ps    45.7 (45.45) ps   33.8 (45.45) ps   45.7 (50) ps
Placed cells               42,119          42,119            42,603            42,119
Utilization (placed)       51.6%           51.6%             51.8%             51.6%
SLVT share                 7.17%           7.17%             7.21%             7.17%
Hold cells                 722             722               1,053             722
Clock group                3.11 mW         not run           3.33 mW           3.11 mW
Register group             6.52 mW         not run           7.15 mW           6.52 mW
Combinational group        4.48 mW         not run           4.98 mW           4.48 mW
SRAMs (estimate)           27.2 mW         not run           28.8 mW           27.2 mW
Idle / quarter share       4.2 / 38.6%     not run           3.6 / 38.2%       4.2 / 38.6%
Drop, committed points     1.47 / 1.62%    not run           1.58 / 1.73%      1.47 / 1.62%
Drop, worst of 16          not run         not run           1.58 / 1.73%      1.47 / 1.62%
Worst tile cycles          11.97           11.97             11.97             11.97
ns per worst tile          11.97           misses timing     10.88             11.97
=========================  ==============  ================  ================  ===============

Drops are VDD / VSS. Power by group is sign-off's at TT with the workload's activity at the
grade's own period. The idle and quarter shares are the own check's, whose
power runs simulate the routed netlist at that period
(``+period_ns=0.909`` for the 1.1 GHz grade), so the activity is brought to
the grade by the bench's own clock, not by scaling.

Drop at every bump position
---------------------------

``make ir-positions`` ran again on both grades (runs ir-positions-3 and
ir-positions-fast-1), with the script now taking each grade's sign-off
configuration. On the 1.0 GHz grade every one of the 16 positions
passed, the worst being 1.47% on VDD and 1.62% on VSS, the same positions
and figures as the committed feed points. On the 1.1 GHz grade every position passed too, the
worst being 1.58% on VDD and 1.73% on VSS, again at the committed feed
points. The table is in ``runs/ir_positions.rst``.

Hand-off views
--------------

``make views-fast`` writes the 1.1 GHz grade's set into
``build/fast/views/``: GDS, LEF, Liberty of both modes at SS, TT and FF,
the three netlists, SPEF at each corner, SDC of both modes at 0.909 ns and
the three power reports at TT at 1.1 GHz. The LEF has the 1.0 GHz grade's
size and the same 618 pin shapes, compared pin by pin. ``make read-views``
now reads both grades' views into the small parent, each with its own
periods, and passed in the clean run.

What failed or went unchecked
-----------------------------

- The 1.2 layout at 0.909 ns was timed only (slack, clocks, electrical,
  sdc, constrained). Its power, drop and ratios at 1.1 GHz were not run.
- ``make grade-diagnosis`` reads about 12 ps worse than sign-off, so its
  class counts are larger than sign-off's. Depth, Vt mix and wire share in
  the class table are its figures.
- Why the grade's own placement filled the tree's leaves to the slew
  target while 1.2's did not is not known. The leaf slew trial was one run
  at four threads.
- The first chain-end change, during the reorder, moved nothing and was
  replaced by the later SCAN ENDS step.
- The ingest's input registers keep about 400 hold cells in both grades.
- Neither new tree step was applied to the 1.0 GHz grade, which keeps
  release 1.2's layout and its missed +5 ps hold aim.
- No RTL, pipeline or decision loop change was made, so the cycle counts
  and latencies in ZCMP interface stand for both grades and no design
  review of the architecture was needed.
