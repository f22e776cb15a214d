..
   ===========================================================================
   010-clean-checkout-signoff.rst
   make signoff from a clean checkout of commit 8889843
   ===========================================================================

==========================================
Run 010: make signoff from a Clean Checkout
==========================================

Commit 8889843 was cloned into a new folder whose ``build/`` was an empty
folder, and ``make signoff`` ran there once, from synthesis of both levels
through layout, the hand-off folder and the views, the sign-off command at
both levels and the own scripts. It started at 16:01 on 8 threads.
Synthesis, layout and the hand-off folder of both levels took 22 minutes,
the lane's sign-off 17, the top's 57 and the own scripts 71.

Both levels ended SIGNOFF OPEN: every check passed but the throughput goal
of each level, which stands in ``signoff/pending``, and at the top the
``levels`` check, which carries the lane's open verdict up. The release
run (``signoff run --release``) was not made, since it admits no open item
and could only fail on the same two goals.

The following table gives the verdicts.

==========  ===========  ======  ========================================  ======
Level       Verdict      Passed  Open                                      Time
==========  ===========  ======  ========================================  ======
iqe_lane    OPEN         29      goals (lane 795 of 800)                   17 min
iqe_top     OPEN         29      goals (engine 6,243 of 6,400), levels     57 min
==========  ===========  ======  ========================================  ======

Every own script passed (``signoff-scripts: all passed``), and ``make
signoff`` ended with exit status 0 after 163 minutes of wall time: flat
timing of both modes, the clock trees of both levels, the scan shift
through every chain (8 chains and 7,661 flops in the lane, 69 chains and
70,904 flops at the top), the four-state reset runs, the SLVT share (0%),
the floorplan figures (starting utilization 52.19%, channels 9.666 to
10.098 um), the idle power (10.6% of full load), the feature latency (4
cycles), the drop of both levels added (2.545%), no withdrawn macro in any
netlist, and the hand-off constraints, whose 48 worst slacks equal
sign-off's to 0.000 ps.

The following table compares the figures with those of runs 004 and 007,
the last whole runs, and with the working-tree runs 008 and 009 on the same
RTL.

==================================  ==========  ==========  ==========
Figure                              Run 004/7   Run 008/9   Run 010
==================================  ==========  ==========  ==========
lane setup slack, func SS           +91.9 ps    +88.6 ps    +88.6 ps
lane hold slack, FF                 +14.3 ps    +14.2 ps    +14.2 ps
top setup slack, func SS            +127.5 ps   +156.0 ps   +156.0 ps
top hold slack, FF                  +11.6 ps    +10.9 ps    +10.9 ps
lane cells, synthesis               30,343      30,546      30,546
top cells, synthesis                28,020      26,656      26,656
lane static drop                    0.51%       n/a         0.51%
top static drop (VDD)               2.03%       n/a         2.03%
power, lanes counted (TT)           442.0 mW    n/a         442.6 mW
lane power (TT)                     54.4 mW     54.5 mW     54.5 mW
lane mutants caught                 96.7%       93.3%       93.3%
top mutants caught                  93.3%       96.7%       96.7%
lane lines, branches covered        98.7%       n/a         98.8%, 98.9%
lane figure                         801         795         795
engine figure                       6,467       6,243       6,243
router violations, DRC              0, 0        0, n/a      0, 0
==================================  ==========  ==========  ==========

Every hand-off file of the clean build equals the working build of runs
008 and 009 byte for byte, but the two GDS files, which differ only in the
date fields of their library and structure records (110 records in the
lane's GDS, compared record by record). The committed views passed the
``rebuilt`` check at both levels and the record check held every main
figure within 2% of ``runs/signoff.csv``.

The differences from runs 004 and 007 are those of the RTL change of run
008: the lane gained four status pins and lost no function, and the top
lost the adapters' header counters (1,364 fewer cells from synthesis) and
4,000 hold buffers.

Not covered by this run: the flat timing script at this commit still read
the kit's stock clock-gate views, so its shift verdict covered only the
registers ahead of a clock gate; the script was mended after this run and
passes on the same layouts with every register clocked (run 009). The
block-start check of the lane bench and the survivor table landed after
this commit as well. ``make test`` was run in parts on the working tree
(function checks of both levels, the lane flow with its checks, the
placed lane's equivalence, the early runs and the checks on bad inputs),
not as one ``.ci/run``.

The excerpts of the sign-off reports of this run are in
``runs/010-excerpts.rst``.
