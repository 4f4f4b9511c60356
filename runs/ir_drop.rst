Static IR drop and the bump array
=================================

The first whole sign-off runs failed the static drop on both rails. Two
changes brought it under the 3% limit.

SRAM clocks
-----------

The SRAMs' views charge every clock edge whether or not a port is used, so
the seven SRAMs drew most of the block's power with their clocks free
(signoff-3, commit 087478e)::

   ir: VDD 4.53 % (31.7 mV at the node stack SRAM), VSS 6.93 % (48.5 mV at
   staging g_third[2]); SRAMs 44.0 of 59.2 mW

Commit ff4a31e gates each SRAM port's clock with its own enable. The power
of the workload fell to 42.0 mW, of which the SRAMs draw 27.2 mW (16.7 mW
from their views and 1.5 mW each added by the limits), and the drop to VDD
3.30% and VSS 5.10% (signoff-4). Both worst points lay at the west staging
column, 41 um from the nearest VSS feed point.

Feed points
-----------

Signoff-4 fed each rail at one point a bump, on a single M9 strap, with the
VSS bumps starting 50 um from the west edge. A 16 um pad covers one or two
M9 straps of its rail over 16 um of their length, so
``flow/bump_sources.py`` now feeds every strap under a pad at three points
along it, and writes ``signoff/zcmp.bumps.toml`` from the routed DEF. We ran
``signoff run --only power,ir`` on the signoff-4 layout (commit ff4a31e)
with three alignments of the two 50 um arrays:

=========  ====================  ====================  ===========
Variant    VDD pad centres       VSS pad centres       Worst drop
=========  ====================  ====================  ===========
signoff-4  x 25, 75, 125, 175    x 50, 100, 150        5.10%
           (one point a pad)     (one point a pad)
D          (12.5, 37.5) + 50 k   (37.5, 12.5) + 50 k   2.68%
B          (25, 25) + 50 k       (0, 0) + 50 k         1.82%
=========  ====================  ====================  ===========

Variant B puts VSS pads on the die's corner and along the west edge, where
the staging column draws its current, and is the array the integration
notes now ask of the parent. Its figure rests on the SRAMs' typical-only
views and on the limits' 1.5 mW for each SRAM, so it is an estimate. The
drop analysis of the final layout follows in the next whole run.
