..
   ===========================================================================
   release_notes.rst
   Release notes of the Balikesir-IQE engine
   ===========================================================================

=============================
Balikesir-IQE Release Notes
=============================

1 Version 1.0.1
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

2 Version 1.0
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

3 Verdicts
==========

The following table gives the verdicts of run 014, which equal those of
run 013.

==========  ==============  ===========================================
Level       Verdict         Checks
==========  ==============  ===========================================
iqe_lane    SIGNOFF PASS    30 passed; not applicable: frozen, antenna,
                            levels, faults
iqe_top     SIGNOFF PASS    31 passed; not applicable: frozen, antenna,
                            faults
scripts     all passed      ``make signoff-scripts``, 11 scripts
==========  ==============  ===========================================

4 Figures
=========

The following table gives the main figures of run 014. Every figure of
the table came out as in run 013, but for the lane's mutants, which rose
with the aligned cases.

===========================================  ================  ========  =====
Figure                                       Value             Limit     Run
===========================================  ================  ========  =====
lane setup slack, func SS                    +88.8 ps          0         014
lane hold slack, FF                          +14.2 ps          0         014
top setup slack, func SS                     +127.8 ps         0         014
top hold slack, FF                           +11.6 ps          0         014
flat timing hold, FF, func and shift         +10.1 ps          0         014
static drop, lane, of 0.63 V                 0.57% (3.58 mV)   0.70%     014
static drop, top (VDD), of 0.63 V            2.26% (14.24 mV)  2.30%     014
static drop, both levels, of 0.63 V          2.83% (17.82 mV)  3%        014
power with the lanes counted (TT)            443.2 mW                    014
idle standard-cell power                     10.1% of full     15%       014
SLVT share                                   0%                35%       014
lane die area                                17,947.7 um2      17,950    014
top die area                                 176,129.4 um2     176,130   014
lane throughput, lower of 1 and 4 terms      800 M/s           800       014
engine throughput, lower of 1 and 4 terms    6,400 M/s         6,400     014
posting latency L                            5 cycles                    014
feature latency                              4 cycles          4         014
standard cells, engine, after layout         333,626                     014
hold buffers, lane / top                     4,277 / 6,779               014
lane mutants caught                          29 of 30 (96.7%)  85%       014
top mutants caught                           28 of 30 (93.3%)  85%       014
===========================================  ================  ========  =====

5 Hand-off views
================

``make handoff`` builds the views into ``build/handoff/`` with
``MANIFEST.tsv``. The following table gives the SHA-256 of each file as run
013 built it at commit 8c46d60. The GDS files differ from one build to the
next in the date fields of their library and structure records alone, and
every other file is the same byte for byte (compared with runs 011, 012 and
014). With those date fields set to zero, the GDS files of run 014 and of
a rebuild of commit 8c46d60 have the same SHA-256 (lane
ad2ca862fc298989180662d3f91d9166b0d38eb8d492a7ceac1776a00898f5ce, top
ea1f87566b9239a90a1ca1ae3da6177dcf4270a3bab7e4d0f3c72c779e1ae788;
``runs/014-release-1.0.1.rst``). The LEF, Liberty and SDC files are also
committed in ``views/`` and held to the built ones by sign-off.

==============================  ============  ================================================================
File                                   Bytes  SHA-256
==============================  ============  ================================================================
iqe_lane/iqe_lane.func.FF.sdc         67,534  6d380a8845f7d9fb737af05776fdd14ae3e89f9abb3a64c01e439c98f6c58d82
iqe_lane/iqe_lane.func.SS.sdc         63,390  86d497da26f4ce121b5e3c2cad58a69f42c7764ecb39d7e692b0f2b7ba28e481
iqe_lane/iqe_lane.func.TT.sdc         68,718  c4fafad76ba8bd3bed5d508d7c160db77c5f44beef4aa65ee554f396d80706be
iqe_lane/iqe_lane.gds             59,605,764  9b32271eafa0b40e1695fad5e49bfe1ff5e63caf28c0f474392124ae9a78d784
iqe_lane/iqe_lane.lef                 25,116  387faafb5f9b36d6612ec5cb9377daac946c4486e23428d300f5193d6f1a2214
iqe_lane/iqe_lane.shift.FF.sdc        68,017  89f89815c802c28c93979731975d9dffe9f248c4226563589fa62714f27df749
iqe_lane/iqe_lane.shift.SS.sdc        63,845  ca53d1282f682a48f16e595ce9942948969a7ec6502c49e33fc6f3b49a83bdd4
iqe_lane/iqe_lane.shift.TT.sdc        69,209  4844ea11fedf54e113f70edd3c4e2a18fdc9fac71d697c1a3e1b6245d4478e69
iqe_lane/iqe_lane.v                4,444,202  ff55fdb9618a4687bdeac2de16c61e8922a2a2552327ab7b270df874b8794727
iqe_lane/iqe_lane_FF.lib             414,836  2db5cafa7ebf5065277964cfd689712fe30b69e7701e21070ab4dbdf08e926ae
iqe_lane/iqe_lane_FF.spef         57,779,185  f89e0df92474c8970fed30e1da485d286e2ac7c9422eea0c2e1b62bcac81f6c2
iqe_lane/iqe_lane_SS.lib             395,186  d867186060a4af8ae8bd06fc19cb9c0ea884b3527c5a8550884eb054dde42e2f
iqe_lane/iqe_lane_SS.spef         57,779,185  f89e0df92474c8970fed30e1da485d286e2ac7c9422eea0c2e1b62bcac81f6c2
iqe_lane/iqe_lane_TT.lib             410,865  0fe212338ade79b5466c7b312977fc960991305db42c2de2337416eef0aa9467
iqe_lane/iqe_lane_TT.spef         57,779,185  f89e0df92474c8970fed30e1da485d286e2ac7c9422eea0c2e1b62bcac81f6c2
iqe_top/iqe_top.func.FF.sdc          290,853  563f32641d6de96432821fb856d2c387b96145b567d315a8a7bf11d5d3cc4349
iqe_top/iqe_top.func.SS.sdc          293,880  6bfad3a53cbb7fc228568b6afff3d758f6097ea35c0129a56c2b598a1f207ec8
iqe_top/iqe_top.func.TT.sdc          286,173  9f5d0a3e9afea83d38b2d1a899bb8dd2fcc4b561bc5429f4a4c977bc970f0646
iqe_top/iqe_top.gds              165,812,128  b1f286bb24d56867d735af8c1b8f2e2c934fa75d26a452db8fb57cf7da8b2fb0
iqe_top/iqe_top.lef                  107,811  1834ad19315019cf56be88216384c5a7b21db113310eb0332866c5d42f5450fb
iqe_top/iqe_top.shift.FF.sdc         290,993  55b8c14dfb36531d5f0813dab6c84d5f7029213610615c826eb883ec526443bf
iqe_top/iqe_top.shift.SS.sdc         294,020  d728956ccba105bd9ca04f1cc184e307c4d2cfa971306f35f4ddf9075dedb00a
iqe_top/iqe_top.shift.TT.sdc         286,313  71042efaea11c3289bde4cd06630559a99f859df08e949913788eed367706beb
iqe_top/iqe_top.v                  4,723,727  0474736784e873f04391b2d5e08694b3f4910832625b89131b705a4e0413facc
iqe_top/iqe_top_FF.lib             1,729,370  b98a243ad510021dabccc7da7785618bbb00fa648d0b0233e84a99fd35d18a04
iqe_top/iqe_top_FF.spef           77,351,169  f6b6d57c209fc3c8b2f9a5b0eef1e52d09eeaf75a2a23d00c88fe7a046b5c82c
iqe_top/iqe_top_SS.lib             1,724,764  929dac4eb1eaf6a992ead455ae6054a83962c17f99462d9394c01c28b214d3ed
iqe_top/iqe_top_SS.spef           77,351,169  f6b6d57c209fc3c8b2f9a5b0eef1e52d09eeaf75a2a23d00c88fe7a046b5c82c
iqe_top/iqe_top_TT.lib             1,715,508  a6acf19050093dfcf65564454d4d04f18bd8ccae845559552b5752c8da52528c
iqe_top/iqe_top_TT.spef           77,351,169  f6b6d57c209fc3c8b2f9a5b0eef1e52d09eeaf75a2a23d00c88fe7a046b5c82c
mem/memories.list                      3,396  17bd29d8fd8aab0f7f888640385fccb56cfbbc17009ff283bdc1b71640758090
mem/release.list                       3,817  7c96fadf556e29e1d1820a4464c7590cc1a39d4306f5d920ac21700bdb8f1ee9
mem/release.tcl                        2,343  0ce9447c4a04fed8f308ebe9233deb74007878984d5b25be484b6ba1132d022e
mem/withdrawn.list                       236  9ca6b271f08b7e54f0d7376b3b109a9955efc3957f7b1ee39cf891f8477e2490
==============================  ============  ================================================================

6 Open and unchecked
====================

* Hold buffers: the top carries 6,779, against 4,384 in run 010. Most
  stand in front of the ingress registers, which the fences put at the west
  edge, where only buffers cover their later clock against the ``s_axis``
  inputs (run 011). Clocking the input stage from an earlier tap of the
  tree was not tried. The lane carries 4,277, 3,194 of them on scan hops.
* Mutants: top 28, top 30, top 101 (control draw) and lane 13 survived
  run 014, each with its reason in ``tb/README.rst``. Top 28 is
  equivalent by reasoning; the mutant check sets it aside only when its
  analysis finishes, and top 32 is drawn only in its place.
* The posting latency check runs only in the bench's own build
  (``make test``), since sign-off builds the bench without the lane's
  internal names and also runs it on netlists.
* Memories: the fakeram and fakeregfile views are typical only, derated
  10%, so timing, power and drop through them are estimates.
* DRC ran on a sample of windows (39 of the lane's 195 and 360 of the top's
  1,800), and LVS traced metal to the cells' pins without a device deck.
* The chip's reset constraints were timed on the flat engine at SS and FF
  in func mode only; shift mode and TT were not run (integration notes,
  section 4).
