..
   ===========================================================================
   release_notes.rst
   Release notes of the Balikesir-IQE engine
   ===========================================================================

=============================
Balikesir-IQE Release Notes
=============================

1 Version 1.2
=============

Release 1.2 is commit 87929cb. It rebuilds the top's clock tree and spine
buffers: the RTL, the constraints, the outline, the floorplan, the lane's
layout and the locked benches and cases are those of release 1.1. Run 018,
one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 87929cb
with an empty build folder, gave SIGNOFF PASS at both levels with the
release bars. Every own script passed but two, which failed on how they
read the new top netlist: the scan shift check stops at a ``CKINVDCx16``
cell on a scan input path, and the reset check at an engine output left
open in its chip wrapper (``runs/018-release-1.2.rst``, section 1).

The following changed against release 1.1.

* The router's design repair keeps to the slew, capacitance and fanout
  limits. It had also buffered nets into and over the lanes against
  switching neighbours, which no limit asks for: 4,101 buffers at the top
  (``tools/README.rst``). The top's slew and load buffers fell from 4,538
  to 643, its standard cells from 35,953 to 32,061 and its area from
  5,970.1 to 5,547.9 um2.
* Every register, clock gate and macro clock pin is held to 50 ps of slew
  at TT (engine specification, section 8.10). Each lane's root gate has a
  buffer of its own beside it, and the ingress input stage's clock groups
  are split to the tree's slew target. The largest clock slew at TT is now
  41.8 ps at the top (74.8 ps on a clock gate and 59.45 ps on a register in
  release 1.1) and 41.4 ps in the lane.
* The ``s_axis`` port buffers are delay cells, which give the ingress input
  stage its input hold, and the stage is clocked later and trimmed finer.
  The top's hold buffers fell from 1,278 to 639.
* The DC clock gates are not used at the top. Idle standard-cell power fell
  from 3.566 to 3.084 mW (9.0% of full load), idle clock power from 2.452 to
  1.978 mW.
* The chip's reset constraints are timed on the flat engine in both modes
  at SS and FF and in func mode at TT, as one of the own sign-off scripts.
* ``make buffer-classes`` counts the top's slew and load buffers by net
  class, and the clock-tree script gives clock slew by corner and kind of
  pin and the idle power script the clock power by tree part.

Commits after 87929cb change documents and run records only
(``git diff --stat 87929cb HEAD``).

2 Version 1.1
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

3 Version 1.0.1
===============

Release 1.0.1 is commit fd303e4. It changes benches, cases, scripts and
documents only: the RTL, the constraints and the flow are those of release
1.0, and run 014, one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone of fd303e4 with an empty build folder, rebuilt the same layouts. Both
levels gave SIGNOFF PASS with the release bars, and every own script passed
in the same run. Every hand-off file equals that of run 013 byte for byte,
but for the date records of the two GDS files, so the SHA-256 of its hand-off table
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

4 Version 1.0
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

5 Verdicts
==========

The following table gives the verdicts of run 018. The sign-off verdicts
equal those of runs 013 to 016.

==========  ==============  ===========================================
Level       Verdict         Checks
==========  ==============  ===========================================
iqe_lane    SIGNOFF PASS    30 passed; not applicable: frozen, antenna,
                            levels, faults
iqe_top     SIGNOFF PASS    31 passed; not applicable: frozen, antenna,
                            faults
scripts     two failed      ``make signoff-scripts``, 12 scripts;
                            ``check-scan`` and ``check-reset-flat``
                            failed (section 8)
==========  ==============  ===========================================

6 Figures
=========

The following table gives the main figures of run 018 against run 016.

===========================================  ================  ================  ========
Figure                                       Run 016           Run 018           Limit
===========================================  ================  ================  ========
lane setup slack, func SS                    +93.1 ps          +93.1 ps          0
lane hold slack, FF                          +2.3 ps           +2.3 ps           0
top setup slack, func SS                     +129.8 ps         +187.8 ps         0
top hold slack, FF                           +1.3 ps           +0.012 ps         0
flat timing hold, FF, func and shift         +2.4 ps           +2.2 ps           0
static drop, lane, of 0.63 V                 0.57% (3.58 mV)   0.57% (3.58 mV)   0.70%
static drop, top (VDD), of 0.63 V            2.26% (14.24 mV)  2.26% (14.23 mV)  2.30%
static drop, both levels, of 0.63 V          2.83% (17.82 mV)  2.83% (17.81 mV)  3%
power with the lanes counted (TT)            443.1 mW          442.4 mW
idle standard-cell power                     10.3% of full     9.0% of full      15%
largest clock slew at TT, any clock pin      74.8 ps           41.8 ps           50
SLVT share                                   0%                0%                35%
lane die area                                17,947.7 um2      17,947.7 um2      17,950
top die area                                 176,129.4 um2     176,129.4 um2     176,130
lane throughput, lower of 1 and 4 terms      800 M/s           800 M/s           800
engine throughput, lower of 1 and 4 terms    6,400 M/s         6,400 M/s         6,400
posting latency L                            5 cycles          5 cycles
feature latency                              4 cycles          4 cycles          4
standard cells, engine, after layout         296,537           292,645
hold buffers, lane / top                     284 / 1,278       284 / 639
lane mutants caught                          29 of 30 (96.7%)  29 of 30 (96.7%)  85%
top mutants caught                           28 of 30 (93.3%)  29 of 30 (96.7%)  85%
===========================================  ================  ================  ========

7 Hand-off views
================

``make handoff`` builds the views into ``build/handoff/`` with
``MANIFEST.tsv``. The following table gives the SHA-256 of each file as run
018 built it at commit 87929cb. The GDS files differ from one build to the
next in the date fields of their library and structure records alone, and
every other file is the same byte for byte from build to build. The lane's
files other than its GDS equal those of release 1.1. The LEF, Liberty and
SDC files are also committed in ``views/`` and held to the built ones by
sign-off. The table of release 1.1 (run 016) stands in the release notes of
commit 73ce55d, and that of releases 1.0 and 1.0.1 (run 013) in those of
commit e737502.

==============================  ============  ================================================================
File                                   Bytes  SHA-256
==============================  ============  ================================================================
iqe_lane/iqe_lane.func.FF.sdc         64,574  873c3df70a9d792d33a2c6b562ca5e1ea7ee1b36bb31c1fb6ac5ccfc18df6fd9
iqe_lane/iqe_lane.func.SS.sdc         64,574  3172fc656840392df8adb928454f98b040db89c6948a231f513354f2e29c25f5
iqe_lane/iqe_lane.func.TT.sdc         63,390  c2992fb9650504132d8058570868e546f25e120c2f469b90f78b2d32ab3de6ee
iqe_lane/iqe_lane.gds             58,974,574  e6aef2502dd0eb36a712c86889aa60d1374235b8f55b6b356f6803c58963af00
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
iqe_top/iqe_top.func.FF.sdc          288,927  7c499e1d8a2e23c9cbc39a1a15b9cb5c21a51b5cb41be544a9af02be4465057b
iqe_top/iqe_top.func.SS.sdc          277,917  1fc99931710b5f89a0748798dcc9dff83a941e8930849915d2e3572dcdeaf137
iqe_top/iqe_top.func.TT.sdc          298,836  7af3447e1a41ba62dc2aa00ac242099b8ed8547e1422b9e19889d51532dd20ca
iqe_top/iqe_top.gds              163,213,284  ad37f7d9ef2fcbfa8699cf289d37c66ac56c37ec5ebba884932a82a18d44e4a2
iqe_top/iqe_top.lef                  107,814  236a72b4467fa68c1b3c71403783f62d64d6fb7877c3cb62fc2bc45e8d7bc68a
iqe_top/iqe_top.shift.FF.sdc         289,067  1d22c9edf308c4419a9a21d226f5d590da430aa1ea6a8f726a27283092525dc9
iqe_top/iqe_top.shift.SS.sdc         278,057  0cd7cda5cf31d3c589e111bb724ae691e4c50e6beb219ca50139bf2457953b87
iqe_top/iqe_top.shift.TT.sdc         298,976  acc4a5635b02cb8a1bc4324fc243dbb2dd2c1f1f6c27bf340f5e2f1c329c4805
iqe_top/iqe_top.v                  3,961,000  af7032d05040422a2e9b8853edbb22c87cbaf3516c37ad40355a9f9212706274
iqe_top/iqe_top_FF.lib             1,738,070  90243557762c654bca9d322a1a0e0e3e6a1243e4f0353f53f0b41eccf2c59205
iqe_top/iqe_top_FF.spef           73,769,220  a59f761063152ec9f57af700ce7fcf7f1fdf5224d23724137f72e5935f835d1f
iqe_top/iqe_top_SS.lib             1,721,743  6776403f089b956444731f4c9ac7d0eb66bda12dc761666f9673c09bfd5efdb9
iqe_top/iqe_top_SS.spef           73,769,220  a59f761063152ec9f57af700ce7fcf7f1fdf5224d23724137f72e5935f835d1f
iqe_top/iqe_top_TT.lib             1,741,471  865fbce9a0103f3335c27d8358936a9f0da4c100d94b98cf19800f45b0a40d67
iqe_top/iqe_top_TT.spef           73,769,220  a59f761063152ec9f57af700ce7fcf7f1fdf5224d23724137f72e5935f835d1f
mem/memories.list                      3,396  17bd29d8fd8aab0f7f888640385fccb56cfbbc17009ff283bdc1b71640758090
mem/release.list                       3,817  7c96fadf556e29e1d1820a4464c7590cc1a39d4306f5d920ac21700bdb8f1ee9
mem/release.tcl                        2,343  0ce9447c4a04fed8f308ebe9233deb74007878984d5b25be484b6ba1132d022e
mem/withdrawn.list                       236  9ca6b271f08b7e54f0d7376b3b109a9955efc3957f7b1ee39cf891f8477e2490
==============================  ============  ================================================================

8 Open and unchecked
====================

The following stays open in release 1.2.

* The top's functional hold buffers are 629 (182 before the input stage
  and 447 others, most of them between the stage and station 0's bus
  stage), against
  the target of 627. Three kinds of attempt were made (run 017): trunks on
  the upper clock layers and with routing rules (933 to 1,310 hold buffers
  in all), later taps of the input stage (764 to 824), and delay cells as
  its port buffers with finer trims (460 to 979). The best count, 460 in
  all, came from a tree without the root gates' buffers, whose far lanes
  then had 66 to 77 ps of clock slew at TT. What limits it is the stage's
  lead: it must lead the reference register of its input delays by the
  derates on both clock paths, while station 0's bus stage, which captures
  it over wire alone, sits at the late end of the tree's spread, and a
  level of the tree that the stage can hang on is 15 to 50 ps.
* The top's hold slack at FF is +0.012 ps at sign-off, on a path from the
  input stage to station 0's bus stage, where the flow read 2.2 ps: the
  2 ps repair margin was used up by the difference between the flow's
  extraction and sign-off's on that path.
* The top's clock skew at SS is 121.1 ps (98.8 ps in release 1.1) against
  the clock-tree script's bar of 125 ps. The root gates' buffers went in
  after the tree had balanced the lanes, whose clock pins are now reached
  36 to 44 ps later; the cause of the wider skew was not traced further.
* Crosstalk is neither cured nor timed: the repair's cure is off and
  sign-off has no crosstalk analysis (design review Z1). The slow edge of
  the trunk into the far root buffers lands on the buffers' inputs, which
  no slew check covers (Z6).
* Two own scripts failed in run 018 on how they read the new top netlist.
  ``scripts/scan_shift.py`` (``check-scan``) and ``scripts/scan_length.tcl``
  follow only cells named BUF, HB and INV, and the setup repair put a
  ``CKINVDCx16`` on the path from ``scan_in[30]``, so the top's chains were
  not shifted in the release run; a copy that also follows ``CKINV`` cells
  shifted all 69 chains of run 018 without a wrong bit. The chip wrapper of
  ``scripts/reset_flat.tcl`` (``check-reset-flat``) leaves the engine's
  outputs open, and the scan restitch put a reset sequencer register at the
  end of the chain of ``scan_out[64]``, so that output's buffer is listed as
  a reset endpoint without a check; every timed reset path passes. Both
  scripts are unchanged in this release (``runs/018-release-1.2.rst``).
* Mutants: top 30, top 101 (control draw) and lane 13 survive, each with
  its reason in ``tb/README.rst``. Top 28 is equivalent by reasoning and is
  set aside only when its analysis finishes, which it did in run 018, so
  top 32 was drawn and caught there (top 29 of 30); the CI run of the same
  commit read 28 of 30. The top bench holds multi-term lanes to the counter
  relations of specification 9.5 on aligned cases only.
* The posting latency check of the lane bench cannot run inside sign-off,
  which builds the bench without the lane's internal names; ``make test``
  runs it.
* The memories have typical-only views, so timing, power and drop through
  them are estimates. DRC ran the kit's deck on a sample of windows, and
  LVS traced metal to the cells' pins without a device-level deck.
* The integration notes keep older figures where they say so, among them
  the bump drop table (run 013) and the idle-power rows (run 009).
