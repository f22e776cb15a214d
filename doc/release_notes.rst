..
   ===========================================================================
   release_notes.rst
   Release notes of the Balikesir-IQE engine
   ===========================================================================

=============================
Balikesir-IQE Release Notes
=============================

1 Version 1.1
=============

Release 1.1 is commit 42eba6a. It recovers most of the hold buffers of
release 1.0.1 without relaxing any target: the RTL, the constraints, the
outline and the floorplan are those of release 1.0.1, and the locked
benches and cases are unchanged. Run 016, one ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of 42eba6a with an empty build
folder, gave SIGNOFF PASS at both levels with the release bars, and every
own script passed in the same run.

The following changed against release 1.0.1.

* The scan chains are stitched again after clock-tree synthesis, by a walk
  of the built tree that keeps consecutive flops on one leaf and visits
  sibling leaves latest first, with the flops nearest the mean arrival at
  both ends of each chain (engine specification, section 8.12).
* The registers and clock gates of the ingress input stage hang on an
  earlier branch of the top's tree, through buffers of their own, no later
  than the mean arrival that the ``s_axis`` input delays count from. The
  stage is listed as clocked apart in the top's sign-off configuration.
* Hold is repaired to a 2 ps margin at both levels (was 14 ps in the lane,
  8 ps at the top), only at endpoints below it, and no longer on
  global-route estimates. Flat timing now times one corner a session, which
  showed that the 4 to 6 ps it read worse inside the lanes came from its
  own loading of the lane parasitics (specification, section 8.10).
* Hold buffers fell from 4,277 to 284 in each lane and from 6,779 to 1,278
  at the top, standard cells from 333,626 to 296,537 in the engine, and
  standard-cell area from 5,575.6 to 5,352.1 um2 in each lane and from
  6,296.7 to 5,970.1 um2 at the top. The specification, section 8.4, gives
  the whole before-and-after table.

Commits after 42eba6a change documents and run records only
(``git diff --stat 42eba6a HEAD``).

2 Version 1.0.1
===============

Release 1.0.1 is commit fd303e4. It changes benches, cases, scripts and
documents only: the RTL, the constraints and the flow are those of release
1.0, and run 014, one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone of fd303e4 with an empty build folder, rebuilt the same layouts. Both
levels gave SIGNOFF PASS with the release bars, and every own script passed
in the same run. Every hand-off file equals that of run 013 byte for byte,
but for the date records of the two GDS files, so the SHA-256 of section 5
still hold for all other files.

The following changed against release 1.0.

* Both benches check the fed relation of aligned multi-term queries at the
  ports (engine specification, section 9.5; new cases ``aligned`` at both
  levels). Lane mutant 1 and top mutant 32, which survived release 1.0,
  are caught by run ``test=aligned`` of their level. In run 014 the lane
  caught 29 of 30 mutants (28 in run 013). The top caught 28 of 30 as in
  run 013, with other survivors: the check's analysis of top 28, an
  equivalent mutant, did not finish, so it stood as a survivor, and the
  draw, which reaches top 32 only when that mutant is set aside, ended at
  mutant 31. In the CI run of fd303e4 the analysis finished, top 32 was
  drawn and caught, and the top caught 29 of 30 (``tb/README.rst``,
  section 4.1).
  ``make check-aligned-faults`` shows every aligned run failing on RTL
  copies with term 2's bypass disabled and with term 3's ``holding``
  inverted.
* ``make iqe_lane-picture-units`` draws the released lane with its cells
  coloured by unit (integration notes, section 1.2).
* ``make check-reset-flat`` times the chip's reset constraints on the
  engine built flat with its eight lane copies, at SS and FF. The
  integration notes now give the chip's hold exception with ``-through``,
  which a flat analysis keeps, and the engine's own part of each reset
  wire (about 40 ps). The table of release 1.0 counted the clock latency
  of the hand-off SDC's reference register into that part.

Commits after fd303e4 change documents and run records only
(``git diff --stat fd303e4 HEAD``).

3 Version 1.0
=============

Release 1.0 is commit 8c46d60. Run 013 built it from a fresh clone with an
empty build folder in one ``make signoff SIGNOFF_FLAGS=--release`` and
judged it with the release bars, which admit no open item. Both levels gave
SIGNOFF PASS, and every own script passed in the same run. Nothing stands in
``signoff/pending``.

Commits after 8c46d60 change documents and run records only. The following
command lists the files that they change.

.. code-block:: sh

   git diff --stat 8c46d60 HEAD

Release 1.0 differs from the candidate of run 010 in three ways. The lane
counts a term as fed five cycles, the posting latency L, after it holds a
posting, so the throughput figures are rates with L stated beside them
(engine specification, section 9). The top's stations, lane adapters and
merge nodes are fenced under their lane columns, with the ingress, egress
and root at the west edge. The lane's memory clock buffers stand at supply
straps. A first release run of commit a5e5d1c (run 012) built the same
layouts. It failed at the top on figures recorded from run 010, and the
clock-tree script failed on a latency report that counted the lanes' clock
pins without their trees. Commit 861332b records the new figures and
commit 8c46d60 mends the script, and neither changes the design or its
layout.

4 Verdicts
==========

The following table gives the verdicts of run 016, which equal those of
runs 013 and 014.

==========  ==============  ===========================================
Level       Verdict         Checks
==========  ==============  ===========================================
iqe_lane    SIGNOFF PASS    30 passed; not applicable: frozen, antenna,
                            levels, faults
iqe_top     SIGNOFF PASS    31 passed; not applicable: frozen, antenna,
                            faults
scripts     all passed      ``make signoff-scripts``, 11 scripts
==========  ==============  ===========================================

5 Figures
=========

The following table gives the main figures of run 016 against run 014.

===========================================  ================  ================  ========
Figure                                       Run 014           Run 016           Limit
===========================================  ================  ================  ========
lane setup slack, func SS                    +88.8 ps          +93.1 ps          0
lane hold slack, FF                          +14.2 ps          +2.3 ps           0
top setup slack, func SS                     +127.8 ps         +129.8 ps         0
top hold slack, FF                           +11.6 ps          +1.3 ps           0
flat timing hold, FF, func and shift         +10.1 ps          +2.4 ps           0
static drop, lane, of 0.63 V                 0.57% (3.58 mV)   0.57% (3.58 mV)   0.70%
static drop, top (VDD), of 0.63 V            2.26% (14.24 mV)  2.26% (14.24 mV)  2.30%
static drop, both levels, of 0.63 V          2.83% (17.82 mV)  2.83% (17.82 mV)  3%
power with the lanes counted (TT)            443.2 mW          443.1 mW
idle standard-cell power                     10.1% of full     10.3% of full     15%
SLVT share                                   0%                0%                35%
lane die area                                17,947.7 um2      17,947.7 um2      17,950
top die area                                 176,129.4 um2     176,129.4 um2     176,130
lane throughput, lower of 1 and 4 terms      800 M/s           800 M/s           800
engine throughput, lower of 1 and 4 terms    6,400 M/s         6,400 M/s         6,400
posting latency L                            5 cycles          5 cycles
feature latency                              4 cycles          4 cycles          4
standard cells, engine, after layout         333,626           296,537
hold buffers, lane / top                     4,277 / 6,779     284 / 1,278
lane mutants caught                          29 of 30 (96.7%)  29 of 30 (96.7%)  85%
top mutants caught                           28 of 30 (93.3%)  28 of 30 (93.3%)  85%
===========================================  ================  ================  ========

6 Hand-off views
================

``make handoff`` builds the views into ``build/handoff/`` with
``MANIFEST.tsv``. The following table gives the SHA-256 of each file as run
016 built it at commit 42eba6a. The GDS files differ from one build to the
next in the date fields of their library and structure records alone, and
every other file is the same byte for byte from build to build (runs 011 to
014). The LEF, Liberty and SDC files are also committed in ``views/`` and
held to the built ones by sign-off. The files of releases 1.0 and 1.0.1 are
those of run 013, whose table stands in the release notes of commit
e737502.

==============================  ============  ================================================================
File                                   Bytes  SHA-256
==============================  ============  ================================================================
iqe_lane/iqe_lane.func.FF.sdc         64,574  873c3df70a9d792d33a2c6b562ca5e1ea7ee1b36bb31c1fb6ac5ccfc18df6fd9
iqe_lane/iqe_lane.func.SS.sdc         64,574  3172fc656840392df8adb928454f98b040db89c6948a231f513354f2e29c25f5
iqe_lane/iqe_lane.func.TT.sdc         63,390  c2992fb9650504132d8058570868e546f25e120c2f469b90f78b2d32ab3de6ee
iqe_lane/iqe_lane.gds             58,974,574  64790af2cf8310bd7efbf12a34c3cd421b50aa4cf4d93028688075527bd51d2b
iqe_lane/iqe_lane.lef                 25,116  387faafb5f9b36d6612ec5cb9377daac946c4486e23428d300f5193d6f1a2214
iqe_lane/iqe_lane.shift.FF.sdc        65,037  818b01ccb27969b975198daf6a234f33c9cf3a82ab9e277b8a962e7c9f009ce9
iqe_lane/iqe_lane.shift.SS.sdc        65,037  19dccb1a38fdead797b22d11be535083e348d54e8bccfab9ab4c218fb3948612
iqe_lane/iqe_lane.shift.TT.sdc        63,845  3511e85c1d703a9e9bb02affdfe0ea4e61d84158d019c8d029765cdb8d0af609
iqe_lane/iqe_lane.v                4,139,535  07942a0d6db69c65414dfbdf8a1edf547ac2e3a64d1d2e36208057221172f17b
iqe_lane/iqe_lane_FF.lib             419,588  e9c98cc84ebceab5c0434e1ec3de6b6d142a909370640351ecf152353e745b4a
iqe_lane/iqe_lane_FF.spef         56,954,399  499dddc95f2c418016c332dcf5131e884896a8f7b55dadfa878293d49050bb50
iqe_lane/iqe_lane_SS.lib             405,856  9f45e61812a7506138b188b07c87229ba1d2949fe7d52178c643614c05fa1916
iqe_lane/iqe_lane_SS.spef         56,954,399  499dddc95f2c418016c332dcf5131e884896a8f7b55dadfa878293d49050bb50
iqe_lane/iqe_lane_TT.lib             417,824  ef7401a99f069c372c04ddf0309c7ec51ade3ed824028205128478079d25fe2f
iqe_lane/iqe_lane_TT.spef         56,954,399  499dddc95f2c418016c332dcf5131e884896a8f7b55dadfa878293d49050bb50
iqe_top/iqe_top.func.FF.sdc          291,018  5dd2d23affc2438c100dc933c642bc5844d41525502b92be9b6b603ddbb92abd
iqe_top/iqe_top.func.SS.sdc          299,826  7d8ef754a99d9b7e475c82987905f0ed85f9a76616f5fc3aecee369686a62bf7
iqe_top/iqe_top.func.TT.sdc          298,725  15560166da728bb6087e932852f5dba52116c770ad188f5d7cbb48c783d71ac5
iqe_top/iqe_top.gds              163,824,686  c6f907e2001fcea5a7938fb5c4f95d154d9f063299984248e7bc413ab045ce36
iqe_top/iqe_top.lef                  107,814  236a72b4467fa68c1b3c71403783f62d64d6fb7877c3cb62fc2bc45e8d7bc68a
iqe_top/iqe_top.shift.FF.sdc         291,158  22916f259fdd593b5b7e7e316998ffe8d4c727b069a607f8af02e23a6f258c97
iqe_top/iqe_top.shift.SS.sdc         299,966  6051a0745506d4165bf75892bbdb1fbfc5dfa8682c0338e92556e569d702aacf
iqe_top/iqe_top.shift.TT.sdc         298,865  8af628da1107a2d8541f624ab697f0e0f7cf31cc7573a5889ce4de97d165f6e2
iqe_top/iqe_top.v                  4,282,209  3f595f094d1c73ba5d61b78ec72fda2bb2bb07c53f9a0113e14be194a1442dbe
iqe_top/iqe_top_FF.lib             1,722,141  5a55fefb6b9b53a45e44d5470b69978ae6e66da47622e2b949ee0134c59816fd
iqe_top/iqe_top_FF.spef           75,075,108  7de98229168b9b3822ba9b0dffa347fc55ca2324d55cfb827ac2c3891ad3c87d
iqe_top/iqe_top_SS.lib             1,707,919  b4f51dee8c3a6e3cf0fe99f6c894a7e5279a19576be869d2943103da15f70c25
iqe_top/iqe_top_SS.spef           75,075,108  7de98229168b9b3822ba9b0dffa347fc55ca2324d55cfb827ac2c3891ad3c87d
iqe_top/iqe_top_TT.lib             1,764,992  856be3a9c76a4447ab3a2a62a17caaecba1f8ba5fa39d1a4ad8eae52a315fd7b
iqe_top/iqe_top_TT.spef           75,075,108  7de98229168b9b3822ba9b0dffa347fc55ca2324d55cfb827ac2c3891ad3c87d
mem/memories.list                      3,396  17bd29d8fd8aab0f7f888640385fccb56cfbbc17009ff283bdc1b71640758090
mem/release.list                       3,817  7c96fadf556e29e1d1820a4464c7590cc1a39d4306f5d920ac21700bdb8f1ee9
mem/release.tcl                        2,343  0ce9447c4a04fed8f308ebe9233deb74007878984d5b25be484b6ba1132d022e
mem/withdrawn.list                       236  9ca6b271f08b7e54f0d7376b3b109a9955efc3957f7b1ee39cf891f8477e2490
==============================  ============  ================================================================

7 Open and unchecked
====================

* Hold buffers: the top keeps 1,134 functional hold buffers beside the 120
  in front of the ingress input stage, most of them in front of the spine
  stations' bus stage, which captures the input stage. The stage's input
  paths and its loads cannot both meet hold under OCV with the stations
  clocked near the mean. The bar of 97 buffers in front of the input stage,
  10% of run 014's count by the same script, is missed after three
  placements of its clock (run 015); the bar of 147, 10% of an earlier
  estimate, is met.
* Idle standard-cell power rose from 3.492 to 3.566 mW (10.3% of full
  load) and the standard cells' power at full load from 34.690 to 34.750
  mW, against the target of no rise; the sign-off total fell from 443.2 to
  443.1 mW. The rise is in the clock network, whose tree at the top has
  nine more buffers, eight of them the input stage's (engine
  specification, section 8.4).
* Scan chains are 42% longer in the lane and 20% at the top, counted from
  flop to flop (engine specification, section 8.12).
* Mutants: top 28, top 30, top 101 (control draw) and lane 13 survived
  run 016, as in run 014, each with its reason in ``tb/README.rst``. Top
  28 is equivalent by reasoning; the mutant check sets it aside only when
  its analysis finishes, and top 32 is drawn only in its place. The CI
  run of 42eba6a set it aside and caught top 32 (29 of 30).
* The posting latency check runs only in the bench's own build
  (``make test``), since sign-off builds the bench without the lane's
  internal names and also runs it on netlists.
* Memories: the fakeram and fakeregfile views are typical only, derated
  10%, so timing, power and drop through them are estimates.
* DRC ran on a sample of windows, and LVS traced metal to the cells' pins
  without a device deck.
* The chip's reset constraints were timed on the flat engine of release
  1.0.1 at SS and FF in func mode only, and not again on the layouts of
  release 1.1 (integration notes, section 4).
* The top's largest clock slew at a register is 59.45 ps at TT against the
  limit of 60 ps.
