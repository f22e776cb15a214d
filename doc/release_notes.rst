..
   ===========================================================================
   release_notes.rst
   Release notes of the Balikesir-IQE engine
   ===========================================================================

=============================
Balikesir-IQE Release Notes
=============================

1 Status of version 1.0
=======================

Version 1.0 has not been released. The release candidate is commit
8889843, which run 010 built from a clean checkout with an empty build
folder (``make signoff``) and judged at both levels. Every check of the
sign-off command passed at both levels except the throughput goal of each,
which stands open in ``signoff/pending``, so the verdicts are SIGNOFF OPEN.
A release run (``signoff run --release``) admits no open item, so it was
not made, and 1.0 waits for the throughput goals. The views below are those
that a release at this commit would hand over.

2 Verdicts
==========

The following table gives the verdicts of run 010.

==========  ==============  ===========================================
Level       Verdict         Checks
==========  ==============  ===========================================
iqe_lane    SIGNOFF OPEN    29 passed; open: goals (795 of 800)
iqe_top     SIGNOFF OPEN    29 passed; open: goals (6,243 of 6,400),
                            levels (the lane's open verdict)
scripts     all passed      ``make signoff-scripts``, 11 scripts
==========  ==============  ===========================================

3 Figures
=========

The following table gives the main figures, each from run 010 unless it
names another run.

===========================================  ==============  =======  =====
Figure                                       Value           Limit    Run
===========================================  ==============  =======  =====
lane setup slack, func SS                    +88.6 ps        0        010
lane hold slack, FF                          +14.2 ps        0        010
top setup slack, func SS                     +156.0 ps       0        010
top hold slack, FF                           +10.9 ps        0        010
flat timing hold, FF, func and shift         +10.8 ps        0        009
static drop, lane                            0.51%           0.75%    010
static drop, top (VDD)                       2.03%           2.25%    010
static drop, both levels added               2.54%           3%       010
power with the lanes counted (TT)            442.6 mW                 010
idle standard-cell power                     10.6% of full   15%      010
SLVT share                                   0%              35%      009
lane die area                                17,947.7 um2    17,950   010
top die area                                 176,129.4 um2   176,130  010
lane throughput, lower of 1 and 4 terms      795 M/s         800      010
engine throughput, lower of 1 and 4 terms    6,243 M/s       6,400    010
feature latency                              4 cycles        4        010
standard cells, engine, after layout         328,887                  010
===========================================  ==============  =======  =====

4 Hand-off views
================

``make handoff`` builds the views into ``build/handoff/`` with
``MANIFEST.tsv``. The following table gives the SHA-256 of each file as run
010 built it at commit 8889843. The GDS files differ from one build to the
next in the date fields of their library and structure records alone, and
every other file is the same byte for byte (compared with the working
build of runs 008 and 009). The LEF, Liberty and SDC files are also
committed in ``views/`` and held to the built ones by sign-off.

==============================  ============  ================================================================
File                                   Bytes  SHA-256
==============================  ============  ================================================================
iqe_lane/iqe_lane.func.FF.sdc         63,390  6503e9d06701fc350c09282bed7da8335871181f25c5655b263651a290a04b23
iqe_lane/iqe_lane.func.SS.sdc         68,718  87a826cd393038917cc181863c7ed5873d227b7810b6525669a3e59b763d551a
iqe_lane/iqe_lane.func.TT.sdc         65,462  37c3238d6743c10c0921e7fc740ccad86df955d36ff357e4d7483979af0c37b8
iqe_lane/iqe_lane.gds             59,421,512  94236c7655f57747f2a83fad5ccb2fc83715a665c7544651f8ce1c666a0ba356
iqe_lane/iqe_lane.lef                 25,126  7f33d1abd6511ee4c8535d5ce5378a7e98c2424811083b80aea90fa04abe244b
iqe_lane/iqe_lane.shift.FF.sdc        63,845  3b911eaf53d94f8d930154fa07983105005aac70ad18db03b91e918d6e302c7e
iqe_lane/iqe_lane.shift.SS.sdc        69,209  aa30c8afb8bffc3c30c2c45b76302c247c0bdddd51ce1e696cc36ec1df72d30b
iqe_lane/iqe_lane.shift.TT.sdc        65,931  59732813555604c6b7fc9e9b5dbf6edd04c346fecd8b38923bd92640e3e12ed6
iqe_lane/iqe_lane.v                4,427,963  578f37f26d9240295ca99d0c7a3b6a44303d208e63a9dd730e5f98df949c7c56
iqe_lane/iqe_lane_FF.lib             418,976  1079ceacfaab15352aca6a24882c8989ef83d9ab8443f584c027da389f2c11ff
iqe_lane/iqe_lane_FF.spef         57,462,517  d20756ff33f388750ba2c754a621e74e5f62cb3cce7e1ba136297c100cdf05e6
iqe_lane/iqe_lane_SS.lib             398,164  67ed7bfbadf5df6ae5a70eedec9d4ac4efe59757b5aea6c4fdb44c39f4f24b85
iqe_lane/iqe_lane_SS.spef         57,462,517  d20756ff33f388750ba2c754a621e74e5f62cb3cce7e1ba136297c100cdf05e6
iqe_lane/iqe_lane_TT.lib             413,794  e1df363f3c3f411c211f7fd86bdb5cc367876a07fecaa4d859bb24678e1bff70
iqe_lane/iqe_lane_TT.spef         57,462,517  d20756ff33f388750ba2c754a621e74e5f62cb3cce7e1ba136297c100cdf05e6
iqe_top/iqe_top.func.FF.sdc          272,136  d1871b7e6f6f0b12bb49039f23e1f82ad715d6ae680c364435cca955ab14fab8
iqe_top/iqe_top.func.SS.sdc          290,028  1b915ee83b85a692c17786e58373a64a97198fb2afe4be19147ae3ff0b413bb2
iqe_top/iqe_top.func.TT.sdc          288,927  c2d0728c2db18275177df88ee3d4dfd18dc859854a17fdffcb98515611fdecd5
iqe_top/iqe_top.gds              163,991,618  7d4d20857962ee50f1d9387c4e6f5b0c044bada71c6f20649dc367f24a793932
iqe_top/iqe_top.lef                  107,811  a669db4a4df2f420f61d05c2dfc3e3f029e01af305fb73388f77c6ede5249df4
iqe_top/iqe_top.shift.FF.sdc         272,276  6bf73733043d7e41a5ac82bf82b715c5eeea0769ecf40670235ce36557f4a61f
iqe_top/iqe_top.shift.SS.sdc         290,168  7fb3858e8141bc6f13f63f6daf518390f9c8dfe9b4a5a9037cd60d25109e2562
iqe_top/iqe_top.shift.TT.sdc         289,067  97b524e64e2434c56e636139503dfc43165843ea70ebd15351db1d7e295094b8
iqe_top/iqe_top.v                  4,379,968  aa2ba49036757dfe69a01aed0d3b01e24c4656ef23b7ad3b049308ce3829b79e
iqe_top/iqe_top_FF.lib             1,761,624  a89dda51f6d443ae6a4377dfac4940bc5b17f474c57a7c4832f34374ac9db5aa
iqe_top/iqe_top_FF.spef           74,435,927  0f72a67ebe5be171a771c3e964c2d71dd5fe323db2e2b65a309466e144d72a81
iqe_top/iqe_top_SS.lib             1,752,381  979ce6205985bb214f273ce9ecb7717930f279a6e4b9ad4d1c3b1a51c211d9e7
iqe_top/iqe_top_SS.spef           74,435,927  0f72a67ebe5be171a771c3e964c2d71dd5fe323db2e2b65a309466e144d72a81
iqe_top/iqe_top_TT.lib             1,762,433  f2d8b1dd1249ff864afbfecae9980406dfa6a9193e1b8771ef429e5257c9788c
iqe_top/iqe_top_TT.spef           74,435,927  0f72a67ebe5be171a771c3e964c2d71dd5fe323db2e2b65a309466e144d72a81
mem/memories.list                      3,396  17bd29d8fd8aab0f7f888640385fccb56cfbbc17009ff283bdc1b71640758090
mem/release.list                       3,817  7c96fadf556e29e1d1820a4464c7590cc1a39d4306f5d920ac21700bdb8f1ee9
mem/release.tcl                        2,343  0ce9447c4a04fed8f308ebe9233deb74007878984d5b25be484b6ba1132d022e
mem/withdrawn.list                       236  9ca6b271f08b7e54f0d7376b3b109a9955efc3957f7b1ee39cf891f8477e2490
==============================  ============  ================================================================

5 Open and unchecked
====================

* Throughput: the lane reads 795 of 800 M postings/s and the engine 6,243
  of 6,400, each listed in ``signoff/pending`` (runs 008 and 010). Each
  block start costs five fed cycles of decoder pipeline.
* Release: no ``signoff run --release`` was made, since it admits no open
  item.
* Flat timing: at commit 8889843 the script timed shift mode on the kit's
  stock clock-gate views, which clock only the registers ahead of a gate.
  The mended script passed on the same layouts (run 009).
* Memories: the fakeram and fakeregfile views are typical only, derated
  10%, so timing and power through them are estimates.
* Mutant survivors that no port shows, and one that only a three- or
  four-term query reaches, are listed in ``tb/README.rst``.
* ``make test`` was run in parts on the working tree, not as one
  ``.ci/run`` from a clean checkout.
