..
   ===========================================================================
   013-release-1.0.rst
   Release run of version 1.0, commit 8c46d60
   ===========================================================================

================================
Run 013: Release 1.0 (8c46d60)
================================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a fresh clone of
commit 8c46d60 with an empty build folder, on 8 threads, from 23:34 to
02:10 UTC (155 minutes). It rebuilt both levels to GDS and the hand-off
folder, ran the sign-off command at both levels with the release bars and
then every own script. The hand-off files equal those of runs 011 and 012
byte for byte, but for the date records of the two GDS files.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS iqe_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS iqe_top: 31 passed; not applicable: frozen, antenna, faults
   signoff-scripts: all passed

2 Figures against run 010
=========================

The following table gives every main figure that moved against run 010.
Throughput now follows the measure of specification section 9 with the
posting latency L = 5, the spine units are fenced at their columns and the
lane's memory clock buffers stand at supply straps (run 011).

=======================================  ===============  ===============
Figure                                   Run 010          Run 013
=======================================  ===============  ===============
lane verdict                             SIGNOFF OPEN     SIGNOFF PASS
top verdict                              SIGNOFF OPEN     SIGNOFF PASS
lane throughput, one-term                795 M/s          800 M/s
engine throughput, one-term              6,243 M/s        6,400 M/s
lane cells, synthesis / placed           30,546 / 36,445  30,603 / 36,532
top cells, synthesis / placed            26,656 / 37,327  26,672 / 41,370
top cell area                            5,989.3 um2      6,296.7 um2
lane setup slack, SS                     +88.6 ps         +88.8 ps
top setup slack, SS                      +156.0 ps        +127.8 ps
top hold slack, FF                       +10.9 ps         +11.6 ps
flat timing hold, FF, func               +10.8 ps         +10.1 ps
flat link slack, station 3 to lane 3     +577.4 ps        +804.8 ps
top wire length                          382,598 um       430,654 um
top clock skew, registers, clk           114.6 ps         109.4 ps
top hold buffers                         4,384            6,779
lane hold buffers                        4,345            4,277
power with the lanes                     442.6 mW         443.2 mW
idle standard-cell power                 10.6%            10.1%
lane starting utilization                52.19%           52.34%
top mutants caught                       29 of 30         28 of 30
=======================================  ===============  ===============

The top's setup slack fell by 28 ps: the worst path is still a 29-stage
merge-node path, now in the first pair node, and the fences added wire to
the register fan-out and the ingress bus, which run the whole spine. The
link paths gained instead: station 3 to lane 3 ``lnk_data`` went from
577.4 ps of flat slack to 804.8 ps. The added hold buffers stand mostly in
front of the ingress registers at the west edge (run 011).

3 Hold buffers
==============

The lane's hold buffers are kept here as the starting figure of a later
recovery. The following table counts the hold buffers of each level by
what their fan-out reaches (``make excerpts``).

=====  ========  ============  ==========  ==========  =====
Level  Scan hop  Memory input  Lane input  Functional  Total
=====  ========  ============  ==========  ==========  =====
lane   3,194     274           0           809         4,277
top    3,907     0             100         2,772       6,779
=====  ========  ============  ==========  ==========  =====

The lane's 4,277 are 11.7% of its 36,532 cells, and 3,194 of them delay
scan hops between neighbouring flops on different branches of the tree.

4 Own scripts
=============

Every own script passed. The following table gives their figures.

=========================  =================================================
Script                     Figure
=========================  =================================================
flat timing                func setup +82.6 ps at SS, hold +10.1 ps at FF;
                           shift hold +10.1 ps; all 71,352 register clock
                           pins clocked in both modes
clock trees                lane 162.3 to 214.3 ps (52.0 ps), top clk 483.3
                           to 592.8 ps (109.4 ps), reg_clk 33.3 ps
scan shift                 8 chains, 7,709 flops (lane); 69 chains, 71,288
                           flops (top)
four-state reset           no control output unknown after reset, both
                           levels
SLVT share                 0% at both levels
utilization, channels      52.34% (52% within 0.5); 9.666 to 10.098 um
idle power                 10.1% of full load (limit 15%)
feature latency            4 cycles
IR drop of both levels     17.82 mV, 2.83% of 0.63 V (lane 3.58, top 14.24)
withdrawn memories         none in any netlist
hand-off constraints       every worst slack equal to sign-off's (0.000 ps)
=========================  =================================================

5 Not run or left open
======================

The posting latency check of the lane bench is not part of sign-off; it
ran in the working tree (11 of 11 lane runs) and runs in ``make test``.
Top mutant 32 survives (``tb/README.rst``). DRC ran on the sample of
windows that sign-off draws, and LVS without a device-level deck. The
excerpts of the reports are in ``runs/013-excerpts.rst``.
