..
   ===========================================================================
   017-top-tree-and-spine-buffers.rst
   Top clock tree, clock slew and spine buffers
   ===========================================================================

=====================================================
Run 017: Top Clock Tree, Clock Slew and Spine Buffers
=====================================================

Release 1.1 (run 016) left the top with 59.45 ps of clock slew at TT on a
register, 74.8 ps on a clock gate and 66.5 ps on the far lanes' root gates,
4,538 slew and load buffers and 1,278 hold buffers. This run found the
causes on the layouts of run 016 and rebuilt the top in scratch copies of
the working tree, 4 threads a build, two or three side by side, from
commit 73ce55d to commit 8f4e1e2. The top takes about two minutes from the
clock tree to its final netlist, so every idea below was judged on final,
extracted layouts. The lane was rebuilt with the changed scripts as well.
Its final netlist, SPEF and views are byte-equal to those of run 016.

1 Slew and load buffers
=======================

The top's design repair at global route inserted 4,101 buffers in 3,853
nets (``route.log`` of run 016):

.. code-block:: text

   [INFO RSZ-9914] 314 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0037] Found 186 long wires.
   [INFO RSZ-9972] Found 4310 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4101 buffers in 3853 nets.

The router's repair cures nets that run into or over hardened blocks
against switching neighbours, which no limit of the libraries or
constraints asks for (``tools/README.rst``). With that cure off, the same
stage inserted one buffer and the final top had 31,847 cells against
35,953, 5,625.8 um2 against 5,970.1 um2 and 146.7 ps of setup slack against
120.2 ps (the flow's own figures). The routed top reported no slew or
capacitance violation. ``make buffer-classes`` counts the buffers by the
class of net they stand on. Every class fell, and the ingress bus, the
register bus and the control nets most (specification, section 8.4).

2 Clock slew
============

At 8,824 register and gate clock pins of run 016 with more than 5 ps
between FF and SS, the slew at TT lay between FF + 0.25 and FF + 0.35 times
the step from FF to SS, and FF + 0.35 times the step was never below TT and
at most 1.9 ps above it. Sign-off judges register pins alone, and its
59.45 ps was an input stage register behind a buffer with 24 sinks. The
clock slew script now judges gate and macro clock pins too
(``scripts/clock_tree.tcl``). Over 50 ps at TT in run 016 were the 36 gates
and 3 registers of the input stage (up to 74.8 ps) and the root gates of
lanes 3 and 7 (66.5 ps), which the tree reached over 104 um of trunk from a
``BUFx8``.

Four ways of repair were tried. A repair of every clock pin at the tree
stage, on placement estimates, put 39 buffers behind gates in the lane,
whose pins were well inside the target once extracted. A repair on the
routed database sized up the leaf buffers of the lanes' root gates and the
input stage, which moved the input stage earlier and the lanes later, and
the top's hold buffers rose from 1,254 to 1,748. Buffers at the centroid of
the far pins of a net did not help where the pins lay 150 um apart (lanes
3, 6 and 7 on one net), and the repair then chained up to three
``BUFx16f`` at one place while the lane 0 gate still read 74.9 ps at SS.
The kept form gives each lane's root gate a buffer of its own beside it,
sizes up the driver of any other gate or macro clock pin over 48 ps at TT by
the estimate, and splits the input stage's groups until their sinks meet the
tree's 60 ps at SS. Largest slews at TT of the final top: register 41.8 ps,
gate 40.6 ps, macro 10.7 ps.

3 Trunk layers and rules
========================

The following builds tried the trunk on the upper clock layers. Hold
buffers are totals of the final netlist, insertion is nominal at SS from
``scripts/clock_tree.tcl`` over the 8,989 register clock pins.

==========================================  ======  ============  ==========  =========================
Build                                       Tree    Insertion     Hold bufs   Clock slew
==========================================  ======  ============  ==========  =========================
run 016                                     194     458 to 496    1,278       lane gates 66.5 ps TT
trunk priced on M5 to M7, 60 ps             271     467 to 507    1,201       lane gates 150 ps TT
trunk priced on M5 to M7, 55 ps             256     493 to 531    1,264
same, trunk rule double spacing             256     491 to 529    1,310
same, trunk rule double width and spacing   256     500 to 550    933         lane 0 gate 82.8 ps SS
trunk priced on M4 to M7, 55 ps             252     568 to 613    1,038
run 016 tree, trunk routed on M5 to M7      194     465 to 519    1,255       lane gates 66 to 77 ps TT
==========================================  ======  ============  ==========  =========================

Pricing the trunk by its routing layers before the tree was built gave a
tree with a quarter more buffers and no lower insertion once extracted.
The double-width rule lowered the trunk's resistance in the estimate, so
the tree was built with long stages, and the extracted trunk was slower
(60 to 77 ps a stage) with a slew of 82.8 ps at SS at a lane's root gate. A
tighter slew aim of 55 ps added 60 buffers. None was kept. The tree stays
as the tree builder makes it from the clock layers M4 to M7, and its floor
is derived in the specification, section 8.10.

4 Input stage
=============

Most of the top's hold buffers stood between the ingress input stage and
station 0's bus stage (661 of the 1,134 other functional ones in run 016,
another 240 through logic of the top). The stage must lead the reference
register of the ``s_axis`` input delays by the derates on both clock paths
(about 27 ps at FF), while station 0's bus stage sits at the late end of
the tree's spread, about 70 ps after the stage at FF. The following builds
moved the stage later on the tree and gave its inputs the delay in the
port buffers, which feed both registers of a bit in the stage's skid
buffer.

=========================================  =====================  =========
Build                                      Stage tap              Hold bufs
=========================================  =====================  =========
shortfall 4 (run 016 settings)             clknet_leaf_4          1,255
shortfall 12                               clknet_6_2_0           824
shortfall 24                               clknet_6_2_0, 5 trims  764
port buffers HB1xp67                       clknet_6_2_0           778
port buffers HB2xp67                       clknet_6_2_0, 1 trim   940
port buffers HB2xp67, shortfall -10        clknet_5_2_0, 1 trim   979
port buffers HB2xp67, shortfall 12         clknet_6_2_0, 5 trims  575
port buffers HB3xp67                       clknet_6_2_0, 5 trims  460
=========================================  =====================  =========

The count moves by hundreds with the level that the climb stops at, since a
level is 15 to 50 ps. With the root-gate buffers of section 2 the tree
changed and the same settings gave 759. Group buffers that step down in
size trim the lead by a few ps each, and the kept build takes 10 such steps
and 639 hold buffers. The DC clock gates, whose clock pins load the trunk
with 6.17 fF against 2.27 fF, are no longer used at the top, which left 207
gates on the smaller kinds.

5 Result
========

The kept build is commit d2e2a37 with the views of 908f1a8. A sign-off run
of the top's placement, routing, slack, power, constrained and exceptions
checks with ``--record`` passed, and its figures are in ``runs/signoff.csv``
(commit 8f4e1e2):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 317 s
   PASS  slack        36 of 36 items passed, 508 s
   PASS  power        4 of 4 items passed, 628 s
   PASS  routing      6 of 6 items passed, 871 s
   hold/func/FF 1.2e-05 ns (at least 0), u_ingress.u_input.out_data[6]$_DFFE_PP_/QN to g_column[0].u_station.u_stage.skid_data[6]$_DFFE_PP_/D

The top's worst hold at FF is 0.012 ps, where the flow read 2.2 ps: sign-off's
extraction of that path is 2.2 ps away from the flow's, so the flow's 2 ps
margin is used up on it. The figures of the release run are in run 018.

==================================  ============  ============
Figure (top)                        Run 016       Run 017
==================================  ============  ============
standard cells                      35,953        32,061
standard-cell area (um2)            5,970.1       5,547.9
slew and load buffers               4,538         643
setup rebuffers                     2,594         3,222
hold buffers                        1,278         639
clock-tree buffers                  208           238
largest clock slew at TT (ps)       74.8 (gate)   41.8 (register)
setup slack, SS, sign-off (ps)      +129.8        +187.8
hold slack, FF, sign-off (ps)       +1.3          +0.012
==================================  ============  ============

Not checked in this run: idle power (a first try of its simulation stopped
at time 0 while sign-off simulated in the same folder, and a second one
reached the window's end; the power step was left to the release run),
flat timing and the scan shift simulation.
