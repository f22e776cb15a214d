..
   ===========================================================================
   016-release-1.1.rst
   Release run of version 1.1, commit 42eba6a
   ===========================================================================

================================
Run 016: Release 1.1 (42eba6a)
================================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a fresh clone of
commit 42eba6a with an empty build folder, on 8 threads, from 21:20 to
23:31 UTC on 2026-12-22 (131 minutes). It rebuilt both levels to
GDS and the hand-off folder, ran the sign-off command at both levels with
the release bars and then every own script. ``signoff lock`` passed inside
it: the locked benches and cases are those of release 1.0.1. The CI run of
the same commit (section 5) ran on the same machine at the same time.

A first start of the same run and of its CI run on commit 7e2521f was
stopped after a few minutes, in the layout stages, when two scripts that
feed the before-and-after table were changed (commit 42eba6a); nothing of
either is used.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS iqe_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS iqe_top: 31 passed; not applicable: frozen, antenna, faults
   signoff-scripts: all passed

2 Layouts
=========

The final DEF, netlist and SPEF of both levels are byte-equal to those of
run 015 built in the working tree from the same flow files, so the figures
of run 015's record hold for this run. The following lines are from the
sign-off reports and the own scripts' logs, and ``runs/016-excerpts.rst``
holds the excerpts of ``scripts/report_excerpts.py`` on this run.

.. code-block:: text

   lane  setup_slack_ns 0.09308  hold_slack_ns 0.002319  power_mw 54.59
   top   setup_slack_ns 0.129803 hold_slack_ns 0.00133   power_mw 443.08
   top   port_skew/func/SS/clk 0.0097934 ns (at most 0.0625), mean 0.4792; 0 of 155 port registers over
   top   drop/VDD 2.0337 % (at most 2.25), 14.2 mV at g_lane[1].u_lane
   flat  func hold fast WNS 2.4 ps, shift hold fast WNS 2.4 ps, func setup slow WNS 87.8 ps
   tree  clk: insertion 422.2 to 521.0 ps, skew 98.8 ps over 8989 register clock pins
   tree  clk: insertion 291.1 to 395.0 ps at 533 register clock pins clocked apart
   idle  full load 34.750 mW standard cells, idle 3.566 mW, PASS idle power 10.3% of full load (limit 15%)
   drop  PASS IR drop of both levels: 17.82 mV, 2.828% of 0.63 V (limit 3.0%, 18.9 mV)
   sdc   check-handoff-sdc: PASS, every worst slack within 1 ps of sign-off's (24 of 24 at 0.000 ps)

3 Figures that moved against run 014
====================================

===============================================  ===============  ===============
Figure                                           Run 014          Run 016
===============================================  ===============  ===============
hold buffers, lane                               4,277            284
hold buffers, top                                6,779            1,278
standard cells, lane                             36,532           32,573
standard cells, top                              41,370           35,953
standard-cell area, lane (um2)                   5,575.6          5,352.1
standard-cell area, top (um2)                    6,296.7          5,970.1
lane setup slack, func SS                        +88.8 ps         +93.1 ps
lane hold slack, FF                              +14.2 ps         +2.3 ps
top setup slack, func SS                         +127.8 ps        +129.8 ps
top hold slack, FF                               +11.6 ps         +1.3 ps
top setup slack, shift SS                        +584.3 ps        +679.2 ps
flat hold, FF                                    +10.1 ps         +2.4 ps
top clock insertion at SS                        483.3 to 592.8   422.2 to 521.0
top mean port-register arrival at SS             557.1 ps         479.2 ps
top largest clock slew at a register, TT         39.8 ps          59.5 ps
lane leakage at TT, with its memories (mW)       1.0774           1.0762
top leakage at TT, own cells (mW)                0.0584           0.0562
power with the lanes counted, TT (mW)            443.2            443.1
idle standard-cell power                         3.492 mW, 10.1%  3.566 mW, 10.3%
scan chain length, lane / top (um)               12,015 / 19,717  17,013 / 23,656
===============================================  ===============  ===============

The IR drop, the outline, utilization and channels, the SLVT share, the
throughput and latency figures and the mutant scores came out as in run 014
(lane 29 of 30, top 28 of 30, top control 19 of 20). The mutant survivors
are those of run 014 (``tb/README.rst``, section 4).

4 Hand-off files
================

Every hand-off file changed with the layouts. ``doc/release_notes.rst``,
section 6, gives the SHA-256 of the files of this run from its
``MANIFEST.tsv``. The committed views equal the built ones (sign-off
``rebuilt``, 10 of 10 at both levels).

5 CI
====

``.ci/run`` ran from a fresh clone of 42eba6a with an empty HOME (``env
-i`` with PATH and HOME only, ``THREADS=4 SIGNOFF_JOBS=6``), beside the
release run, and passed in 2,082 s (``test: every step passed``). Its top
mutant check set top 20, 23 and 28 aside and caught top 32 by run
``test=aligned`` (29 of 30); the lane caught 29 of 30.

6 Not run
=========

* The chip's reset constraints were not timed again on these layouts
  (``make check-reset-flat`` is not part of the release run).
* The integration notes keep run 013's figures where they do not name run
  016.
