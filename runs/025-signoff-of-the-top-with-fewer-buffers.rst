..
   ===========================================================================
   025-signoff-of-the-top-with-fewer-buffers.rst
   Sign-off of the top with chains from the port buffers and trimmed hold
   buffers
   ===========================================================================

==========================================================
Run 025: Sign-off of the Top with Fewer Buffers
==========================================================

Commit bf7e8a2 changes how the top is laid out (run 024): its scan chains
are wired from the port buffers once restitched along the tree, and the
ECO stage takes out hold buffers that the routed top does not need.
Commit fb52d85 adds each clock's insertion at every corner to the
clock-tree check and a table of the top's clocks by corner to the
excerpts, and d7c1947 brings in the top's new views (``make views``).
Run 025 is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of d7c1947 with an empty build folder, on 8 threads, 14:40 to 16:10 UTC
(89 min).

1 Result
========

Both layouts are byte for byte equal to those of the build folder where
run 024's build D was made (``final.odb`` SHA-256 762b763d... for the top,
52e8c28d... for the lane, the lane's as in run 023).

.. code-block:: text

   SIGNOFF PASS iqe_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS iqe_top: 30 passed; not applicable: frozen, antenna, faults, record
   signoff-scripts: all passed

``runs/signoff.csv`` is the file that ``--record`` wrote, and
``runs/025-excerpts.rst`` the output of ``make excerpts`` in the run's
clone.

2 Figures against run 023
=========================

Counts are of the final netlists (``make excerpts``); skew from
``check-clock-tree``; flat figures from ``check-flat-timing``; idle power
from ``check-idle-power``; the rest from sign-off's ``report.json``.

===============================================  ==========  ==========  ===========
Figure                                           Run 023     Run 025     Release 1.3
===============================================  ==========  ==========  ===========
top slew and load buffers                        790         482         <= 707
top hold buffers                                 616         519         <= 627
top setup rebuffers                              3,180       3,112       <= 2,594
top cells                                        32,172      31,693      <= 32,381
top cell area (um2)                              5,568.7     5,526.1     <= 5,603.4
top clock skew at SS                             103.1 ps    102.7 ps    <= 100 ps
flat hold at FF, func and shift                  +3.2 ps     +3.3 ps     >= 1.0 ps
link-in hold at FF, flat                         48.2 ps     48.7 ps     >= 27.2 ps
top sign-off setup at SS                         +166.6 ps   +146.6 ps   >= 0
top sign-off hold at FF                          +5.7 ps     +3.1 ps     >= 1.0 ps
lane sign-off setup / hold                       81.1 / 7.2  81.1 / 7.2  >= 0 / 1.0
full-load power (sign-off, TT)                   442.49 mW   442.47 mW   <= 442.4 mW
idle standard-cell power                         3.267 mW    3.261 mW    <= 3.084 mW
top wire                                         450,970 um  433,955 um
IR drop, both levels, of 0.63 V                  2.826%      2.826%      <= 3%
clock slew at TT, any pin                        41.6 ps     41.6 ps     <= 50 ps
===============================================  ==========  ==========  ===========

The top's slew and load buffers by class (``make buffer-classes``, run
024's build D, the same layout): ingress bus 29, lane links 0, result
lists 5, merge tree to egress 83, register bus 166, high fan-out control
48, scan chains 150, other 1. The top's hold buffers by kind: 85 in front
of the ingress input stage, 422 other functional, 11 on scan hops, 1 at a
lane input.

The top's clocks at each corner in func mode (``runs/025-excerpts.rst``):

=======  ======  ==============  =====  =====================================================
Clock    Corner  Insertion       Mean   Reference register
=======  ======  ==============  =====  =====================================================
clk      SS      507.3 to 610.0  573.6  g_column[3].u_station.u_stage.skid_data[83]$_DFFE_PP_
clk      TT      381.8 to 457.7  434.1  u_regs.postings_low[83]$_DFFE_PP_
clk      FF      309.7 to 370.0  353.6  g_lane[2].u_adapter.credit[21]$_DFFE_PP_
reg_clk  SS      122.0 to 146.0  134.0  u_bridge.reg_rdata[23]$_DFFE_PP_
reg_clk  TT      89.3 to 106.9   97.6   u_bridge.reg_rdata[13]$_DFFE_PP_
reg_clk  FF      70.4 to 84.7    76.7   u_bridge.reg_rdata[17]$_DFFE_PP_
=======  ======  ==============  =====  =====================================================

3 Not run
=========

The crosstalk bound and the hold correlation were not run on run 025's
layouts.

CI (``.ci/run`` from a fresh clone of 6f7fe2b, the README and documents of
this run, with an empty HOME) passed in 1,189 s.
