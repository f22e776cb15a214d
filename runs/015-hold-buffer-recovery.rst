..
   ===========================================================================
   015-hold-buffer-recovery.rst
   Scan restitch, input stage clock and hold margins
   ===========================================================================

========================================
Run 015: Hold Buffer Recovery
========================================

Release 1.0.1 carried 4,277 hold buffers in each lane and 6,779 at the top
(run 014). This run found their causes on the layouts of run 014 and
rebuilt both levels in the working tree, 8 threads, from commit e737502 to
commit 42eba6a. Every layout stage was rebuilt from the clock tree on, and
the top from synthesis, since the lane's views changed. Layout takes about
one minute for the lane and two for the top on this machine, so each idea
below was judged on final, extracted layouts.

1 Scan hops
===========

The placement stitch chained flops by strips of location. At FF an
``SDFHx1`` gives 33.6 ps of clock to QN against 7.0 ps of SI hold and the
8 ps hold uncertainty, so with the lane's 14 ps margin a hop had about
4.6 ps for skew and derate. Hops between leaves on different branches had
up to 45 ps of skew, and 2,827 endpoints failed hold at the clock-tree
stage. The chains are now stitched again after the tree is built, by a
walk of the tree (specification, section 8.12). At the lane's clock-tree
stage the hold violations fell from 2,827 to 687 and the inserted buffers
from 2,718 to 657.

The routed database then gained another 828 to 1,008 buffers in the ECO,
for 17 to 66 endpoints below the margin. The router's hold repair keeps
slack in hand at endpoints that already meet the margin unless told not to
(``tools/pnr_hooks.tcl``). With the option, the ECO added 65. The lane's
scan-hop buffers went from 3,194 to 671 with the walk, 155 with the option
and 3 with the 2 ps margin of section 3.

2 Hold repair at global route
=============================

The top's hold buffers of group "other functional" (1,794 in run 014) sat
mostly on endpoints that kept 8 ps or more without them. 1,045 of them
were inserted at global route, where the estimate put the top's tree at 360
to 414 ps against 315 to 319 ps extracted, with a spread that the extracted
tree did not have. Hold is no longer repaired there, only at the clock-tree
stage and on the extracted database.

3 Hold margins
==============

The lane's 14 ps margin was set for flat timing reading lane hold 4 to 6 ps
worse than the lane alone. An endpoint-by-endpoint comparison of all eight
copies in both modes found that difference identical to 0.01 ps in every
copy, so the top's tree was not the cause. The flat script read both
corners in one session, and the lane copies' parasitics reached the slow
corner alone: ``clknet_leaf_11_clk`` carried 3.505 fF alone and at slow,
0.000 fF at fast. Timed one corner a session, every lane endpoint read
within 0.04 ps of the lane alone.

=====================  ===========================  ==========================
Class (alone < 30 ps)  Two corners, worst           One corner a session
=====================  ===========================  ==========================
scan hops (SI)         -5.09 ps                     within 0.04 ps
memory inputs          -6.17 ps                     within 0.04 ps
from lane inputs       +19.53 ps                    +22 ps or better
internal               -5.66 ps                     within 0.04 ps
=====================  ===========================  ==========================

The flat script now runs one corner a session (commit 5bfde60), and both
levels repair to 2 ps.

4 Ingress input stage
=====================

In run 014 the stage was clocked about 45 ps after the mean arrival that
the ``s_axis`` input delays count from, and 978 hold buffers stood in front
of it (the 1,474 given for it before counted other buffers too). Three ways
of clocking it earlier were tried, each on a full layout.

==============================================  ========  ==========  ======
Attempt                                         In front  Other       Total
==============================================  ========  ==========  ======
1 sinks moved to taps chosen by mean arrival    420       841         1,292
2 one common tap, climbed until input hold met  0         1,623       1,652
3 common tap, buffers in front, 4 ps short      137       1,057       1,205
release layout (attempt 3, chain ends moved)    120       1,134       1,278
==============================================  ========  ==========  ======

"Other" counts the top's other functional hold buffers, of which 1,361 in
attempt 2 and 739 in attempt 3 stood in front of the spine stations. The
first attempt used the top's margin of 8 ps, the others 2 ps.

The first attempt put the stage's mean arrival ahead of the target and
still left its input paths 26 ps short. The hold check launches on the
early arrival of the reference register and captures on the late arrival
of the stage, and the two paths share only the first three buffers of the
tree, so OCV takes about 30 ps. A climb of each group's tap alone, judged
by the stage's hold, broke the stage's own paths (worst -131 ps, 3,082
buffers) and was dropped before the second attempt. The second met the
input paths but moved the stage 120 ps ahead at SS, and the 531 station
registers that it feeds then needed the buffers. The third sets the stage
between the two. The station side keeps most of the top's remaining
functional hold buffers, since both sides cannot meet hold at once under
OCV with the stations near the mean.

The stage then failed sign-off's port-register check, 122 ps from the port
registers' mean against 62.5 ps, and the project's clock-tree script, 215.4
ps of skew against 125 ps. It is listed under ``timing.offset`` in the
top's sign-off configuration with its reason, and the clock-tree script
reports it apart. With that, ``clocks`` passed (16 of 16, the other 155 port
registers within 9.8 ps) and the tree check passed (98.8 ps).

5 Review
========

The change was reviewed from the specification and the change alone
(design review, section 7). Three findings changed the flow: the walk back
from ``scan_out`` now stops at a net that also feeds logic (Y2), both ends
of each chain are the flops nearest the mean (Y3), and the stage script
stops when the root is reached short and holds the stage to the mean at
both corners (Y4, Y7), all in commit 0626cd7.

6 Figures
=========

The following table gives the final layouts of commit 42eba6a, whose
release run is run 016.

==============================  ==========  ==========  ==========  ==========
Figure                          Lane 014    Lane 015    Top 014     Top 015
==============================  ==========  ==========  ==========  ==========
hold buffers                    4,277       284         6,779       1,278
standard cells                  36,532      32,573      41,370      35,953
cell area (um2)                 5,575.6     5,352.1     6,296.7     5,970.1
setup WNS at SS, flow (ps)      88.8        87.7        127.8       120.2
hold WNS at FF, flow (ps)       14.2        2.3         11.6        2.4
scan chain length (um)          12,015      17,013      19,717      23,656
==============================  ==========  ==========  ==========  ==========

Sign-off's timing, clock, placement, routing, size and power checks and the
own flat-timing, clock-tree, scan and floorplan scripts passed on these
layouts or on those one commit earlier, which differ only in the chain ends
and the input stage's lead.

7 Not run or failed
===================

* A sign-off ``routing`` run of the top stopped on the memory limit of the
  machine (a router session killed with signal 9) while six other jobs ran;
  it was not repeated before the release run.
* The top's sign-off power from a run of selected checks counts its own
  cells alone (6.46 mW). The recorded figure adds the lane's 54.59 mW eight
  times, as a whole run does.
