..
   ===========================================================================
   024-scan-ends-and-hold-trim.rst
   Top builds for the slew and load buffers of run 023
   ===========================================================================

==================================================
Run 024: Scan Chain Ends and Hold Buffer Trim
==================================================

Run 023 counted 790 slew and load buffers in the top's final netlist
against the release 1.3 target of 707, where run 020 had 470, and the top's
wire rose from 433,470 to 450,970 um with them. Neither rise had been
traced. Run 024 is four builds of the top from run 023's lane and placed
top (commit ce662e5's RTL and constraints), each from the clock-tree stage
to the final database on 8 threads, with ``make buffer-classes`` and, on
the chosen build, ``check-clock-tree``, ``check-flat-timing`` and
``check-idle-power`` after it. Counts are of the final netlist, by the
instance-name rules of ``make excerpts``.

1 Cause
=======

Run 020 and run 023 share the placed top byte for byte (863 slew and load
buffers at placement). ``make buffer-classes`` on both final layouts:

=====================  ==========  ==========
Class                  Run 020     Run 023
=====================  ==========  ==========
ingress bus            33          45
lane links             2           2
result lists           1           6
merge tree to egress   85          83
register bus           165         215
high fan-out control   60          293
scan chains            124         145
other                  0           1
total                  470         790
=====================  ==========  ==========

Most of the rise is on ``scan_en`` (high fan-out control). Its tree had
1,032 repeaters after placement in both runs, of which 287 slew and load
buffers. The clock-tree stage's setup repair rebuilt it in run 020 (497
repeaters, 57 slew and load buffers left) and left it as placed in run 023
(846 repeaters, 281 left): that repair took out 1,856 buffers in run 020
and 915 in run 023.

The two repairs differ from their start. In run 020 the design met setup
when the repair began (worst 97.0 ps), and its first buffering step took
out 1,749 buffers. In run 023 one end missed by 110.2 ps, ``scan_out[67]``,
and the repair spent its first steps on that end and took out 455. The
clock-tree stage was run again with a report before the repair, which
gave the path:

.. code-block:: text

   g_column[0].u_station.lnk_data[120]$_DFFE_PP_/CLK        647.5
   .../QN                                                  710.3
   load_slew6636 .. 6639, rebuffer2631, 2633, load_slew6094,
   rebuffer4428, 4430, load_slew6295, rebuffer2635, 4855    1609.2
   output5662 (port buffer)                                1687.2
   scan_out[67]                                            1688.3   slack -110.2

The scan restitch (``flow/scan_restitch.tcl``) orders each domain's flops
by the built tree and gives each chain new end flops, the ones nearest the
mean arrival. It kept every buffer from the port buffer back to the
placement stitch's end, so the new tail reached its port through the
buffers that placement had laid towards the old one: 13 buffers and about
980 ps. The chain ends of run 020 had that detour too (chain 67's tail
435 um from its port), but there the detours met the 250 ps budget.
Before the first repair the four top chains' tails read -519.9, -387.6,
+116.7 and +257.0 ps.

2 Builds
========

The following table gives the four builds. Skew is at SS with derates,
from ``check-clock-tree``; flat hold the worst of func and shift at FF
from ``check-flat-timing``; idle power from ``check-idle-power``.

=========================================  ========  ========  ========  ========  ========
Figure                                     Run 023   A         B         C         D
=========================================  ========  ========  ========  ========  ========
top slew and load buffers                  790       669       482       482       482
top hold buffers                           616       671       651       457       519
top setup rebuffers                        3,180     3,347     3,112     3,112     3,112
top cells                                  32,172    -         31,825    31,631    31,693
buffers taken out by the tree's repair     915       552       1,734     1,734     1,734
=========================================  ========  ========  ========  ========  ========

* A: ``SCAN_END_BUFFERS = port`` at both levels. The restitch keeps only
  the port buffers, and the buffers behind them, left without a load, are
  taken out, so the new ends are wired from the port buffers direct. The
  top's repair started with no setup miss (worst +62.2 ps) but the lane's
  layout changed too, and with it the lanes' views and the top's
  placement. Cells were not counted.
* B: the same at the top only; the lane keeps ``chain`` and stays
  byte-equal to run 023. Its chain ends lie within 150 um of their ports
  behind at most three buffers. The top's repair took out 1,734 buffers
  again, and ``scan_en`` kept 48 slew and load buffers. Hold buffers
  rose to 651, over the 627 allowed.
* C: B with hold buffers taken out of the routed top in the ECO stage
  (``HOLD_TRIM = on``). On build B's routed and extracted top the median
  hold buffer kept 25 to 30 ps of hold slack at FF against the 8 ps margin.
  In the two paths read from a station's bus stage to a lane adapter's
  ``hold_words`` register, three hold buffers each left 28.1 and 29.1 ps.
  C took out 202 of 605 buffers, judging each by its worst slack less the
  smaller of its rise and fall delays. That mixes the edges and was not
  kept.
* D (chosen): as C, but each buffer is judged on each edge by that edge's
  slack less that edge's delay, and goes only if both keep the 8 ps margin
  and a 2 ps guard. It took out 132 of 605; the ECO stage's hold repair
  then found 43 ends under the margin and added 46 buffers. Its worst end,
  ``u_egress.m_axis_tdata[55]`` at +1.9 ps, was the worst before the trim
  too (the stage's report before repair reads 1.9 ps at FF), and run 023's
  ECO repair also found 43 ends and added 47.

Build D against run 023 on the other figures that the work must keep:

=============================================  ========  ========
Figure                                         Run 023   D
=============================================  ========  ========
top skew at SS (``check-clock-tree``)          103.1 ps  102.7 ps
flat hold at FF, func and shift                +3.2 ps   +3.3 ps
flat setup at SS, func                         -         +74.8 ps
top setup slack at SS (flow, final)            157.6 ps  137.1 ps
top hold slack at FF (flow, final)             8.1 ps    7.9 ps
idle standard-cell power                       3.267 mW  3.261 mW
top cell area                                  5,568.7   5,526.1 um2
=============================================  ========  ========

Classes of build D (``make buffer-classes``): ingress bus 29, lane links
0, result lists 5, merge tree to egress 83, register bus 166, high fan-out
control 48, scan chains 150, other 1; total 482 on 283 nets, 90,765 um of
half-perimeter. ``scan_en``'s tree holds 437 repeaters, 45 of them slew
and load buffers.

3 Kept
======

Commit bf7e8a2 sets ``SCAN_END_BUFFERS`` (top ``port``, lane ``chain``)
and ``HOLD_TRIM`` with ``HOLD_TRIM_GUARD`` (top ``on`` and 2 ps, lane
``off``) in ``flow/settings.mk``. The lane's layout stays byte-equal to
run 023. The top's views were written again (d7c1947), and run 025 signs
the layout off from a fresh clone.

Not done: the crosstalk bound and the hold correlation were not run on
build D. The wire and the full-load power were left to run 025's sign-off.
