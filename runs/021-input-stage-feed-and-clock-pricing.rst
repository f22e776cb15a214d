..
   ===========================================================================
   021-input-stage-feed-and-clock-pricing.rst
   Top builds for the skew, flat hold and hold buffers of run 020
   ===========================================================================

=====================================================
Run 021: Input Stage Feed and Clock Wire Pricing
=====================================================

Run 020 left two own scripts failing on the top: ``check-clock-tree`` at
126.3 ps of skew at SS against its bar of 125 ps, and ``check-flat-timing``
at -3.4 ps of hold at FF on the ``s_axis`` inputs. It also had 1,190 hold
buffers against the release 1.3 target of 627. Run 021 is four builds of
the top from run 020's lane and synthesized top (commit 4a7ca5f's RTL and
constraints), each from the clock-tree stage to the final database on 7
threads, with ``check-flat-timing`` and ``check-clock-tree`` after it. The
lane was not laid out again.

1 Cause
=======

Run 020's top registers were binned by 100 um columns of the die and
timed at SS without derates (``report_arrival``) on the databases of three
stages. Right after the tree was built every column lay within 579.9 to
594.6 ps by the placement estimate (14.6 ps apart). Once the input stage
had been hung on the tree, the column from 100 to 200 um moved from a mean
of 585.7 to 602.0 ps, and after routing it lay at a mean of 541.7 ps
against 503.2 to 506.4 ps for the three east columns.

.. code-block:: text

   final 0N:  1256 regs  460.4 .. 550.4  mean 530.4
   final 1N:   785 regs  508.7 .. 552.7  mean 541.7
   final 2N:   871 regs  503.8 .. 553.1  mean 514.4
   final 3N:   707 regs  498.9 .. 512.9  mean 504.7
   final 5S:   577 regs  499.8 .. 514.6  mean 506.4

The stage's four group buffers and their trim buffers hung on a net of
the tree one level above its leaf (``clknet_8_3_0_clk``), each with its
own wire to the west edge, and that net also feeds the west columns. With
one stage buffer beside the net's driver (build B), the clock-tree stage
left the columns east of 100 um within 578.6 to 593.7 ps again, but after
routing the column from 100 to 200 um still read a mean of 524 ps against
504 ps in the east. A walk of the latest register of each column showed
why. Below their common net (``clknet_3_1_0_clk``) the latest registers of
the two columns had the same estimated delay (395 to 396 ps), but once
routed the west branch took 369.2 ps and the east one 346.4 ps. The tree
prices clock wires on M5, while the router lays most of the trunk on M6
(52 to 73% of its length in five of the six columns), where a wire has
0.61 times M5's resistance, so the long east trunk wires came out faster
than priced. The short west branches near the
clock pin are balanced by chains of buffers placed side by side, whose
delay routing does not change.

2 Builds
========

The following table gives the four builds, times in ps. Skew is at SS with derates,
without the input stage, from ``check-clock-tree``. Flat hold is the worst
hold slack at FF of ``check-flat-timing``, the same in func and shift. Hold
buffers are the cells named by the hold repair in the final netlist. The
shortfall is how far under the hold margin the stage's input paths are let
in before the repair (``EARLY_CLOCK_SHORTFALL``).

==========  =============  =========  ======  =========  =====  =========  =====  ======
Build       Stage feed     Port cell  Clock   Shortfall  Skew   Flat hold  Hold   Cells
                                      wires                     at FF      bufs
==========  =============  =========  ======  =========  =====  =========  =====  ======
run 020     group buffers  HB3xp67    M5      10 ps      126.3  -3.4       1,190  32,373
A           stage buffer   HB3xp67    M5      10 ps      110.0  +2.7       1,341  33,051
B           stage buffer   HB4xp67    M5      10 ps      106.8  +2.8       1,136  32,681
C (chosen)  stage buffer   HB4xp67    M6      10 ps      103.1  +3.2       616    32,172
D           stage buffer   HB4xp67    M6      20 ps      103.2  +1.3       837    32,499
==========  =============  =========  ======  =========  =====  =========  =====  ======

Build C's registers lie within 509.2 to 612.3 ps with derates (B: 464.2 to
571.0 ps), so pricing on M6 made the tree about 45 ps longer; the cause of
that was not traced. In build C the stage hangs on ``clknet_6_0_0_clk``,
two levels above the lowest net that its registers share, with four groups and two trim buffers, and its input paths keep -0.6 ps
against the 8 ps margin at the placement estimate. In build D the stage
then
hung one level lower and its input paths took 220 hold buffers in place
of 90, so it was not taken.

The hold buffers of build C by the register that launches and the one
that captures: 272 from the stations' bus stage (``u_stage.out_data``) to
the lane adapters' ``hold_words``, 90 from ``s_axis`` ports into the input
stage, 76 from the input stage to the stations, 42 from the register port
into the bridge, and 136 others. On build C's final database the path from
station 1's ``out_data[5]`` to lane 1's ``hold_words[5]`` meets hold at FF
by 24.0 ps without a hold buffer, with the station's register clocked at
323.5 ps and the adapter's at 364.9 ps. A path of lane 6 through one
``HB2xp67`` (35.2 ps) meets it by 42.0 ps. Whether the 272 are all needed
once routed was not traced; the flow adds hold buffers and removes none.

The layout tool's own evening of a routed tree was run on build B's routed
database with a skew limit of 60 ps. It changed no cell, and by its own
measure the skew stayed at 97.6 ps.

3 Fix
=====

Commit c190de0 feeds the stage's groups from one buffer beside the driver
of the tree net that the stage hangs on, and moves that buffer with its net
as the stage climbs. Commit e6aaf1f prices the top's clock wires on M6
(``CLOCK_WIRE_LAYER``, M5 in the lane as before, whose layout is unchanged)
and makes the ``s_axis`` port buffers ``HB4xp67``. Both give build C.

4 Not run
=========

The sign-off command, the other own scripts and the crosstalk bound were
not run on these builds; run 022 is the sign-off of build C's settings from
a fresh clone.
