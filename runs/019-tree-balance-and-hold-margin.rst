..
   ===========================================================================
   019-tree-balance-and-hold-margin.rst
   Development build of release 1.3: tree balance, hold margin, crosstalk
   ===========================================================================

====================================================================
Run 019: Tree Balance, Hold Margin and Crosstalk Bound (Development)
====================================================================

Release 1.2 (run 018) left two own scripts failing on cell names, the top's
skew at SS at 121.1 ps, link-in hold at FF at 13.6 ps in flat timing, the
top's sign-off hold at FF at +0.012 ps, and crosstalk untimed. Run 019 is
the development build of the change, made in the working tree on 8
threads, with its scratch builds of the top on 4 threads each. The chosen
build is that of commit 925ff63 and later; ``signoff run --record`` ran on
its layouts at both levels.

1 Measurements on run 018
=========================

* Hold shortfall (``scripts/hold_correlation.tcl``): over the 500 worst
  sign-off endpoints of each level and mode at FF, the flow read up to
  3.93 ps more than sign-off at the lane (memory inputs) and 5.63 ps at the
  top (ingress input stage), the same in func and shift. Most of it is
  extraction: the flow's SPEF carries 8.3% (top) and 10.4% (lane) more
  capacitance. About 1.45 ps at the top comes from the flow's two-corner
  session, whose port reference register is clocked 1.8 ps later at FF.
* Crosstalk bound (``scripts/crosstalk_bound.tcl``, ``make crosstalk-bound``,
  27 minutes): setup holds in every class at both levels; hold at FF fails
  in the ingress bus at the top (2.2 to -12.2 ps, 158 nets, station 0's bus
  stage) and at four lane memory data inputs (3.2 to -0.5 ps).
* Skew trace (``scripts/clock_tree.tcl`` and a stage-by-stage walk in sta):
  run 016 rebuilt from commit 42eba6a, byte-equal; the causes are in
  specification section 8.10 (weaker gates with a buffer behind them, a
  late branch on ``BUFx4`` and ``BUFx8`` trunk drivers, root buffers after
  the tree). The new root-buffer slew check reads 62.7 ps at TT on run 018
  and fails it.
* Port budget reference: the constraints count from the register nearest
  the mean of early and late arrivals over every register of the clock,
  the input stage included (specification 8.11, integration notes 2.2).
* Scripts by Liberty function on run 018: ``SCAN PASS iqe_top: 69 chains,
  71288 flops``; the five reset sessions pass with every engine output
  checked; clock tree, layout checks, picture and excerpts unchanged.

2 Builds of the top
===================

Fourteen builds were routed and timed; specification section 8.10 lists
them with skew, register and lane pin arrivals and link-in hold. The flow
changes of the function walk alone gave a top byte-equal to the build
before them, and the lane byte-equal to run 018's at a 2 ps margin. Two
builds stopped in the clock-tree stage: at a 6 ps margin with the input
stage's shortfall of 4 ps (the stage climbed to the root and its input
paths still missed), and with the shortfall at 8 ps on a tree whose
global-route setup then missed by 95.8 ps. The shortfall was set to keep
the stage's acceptance at -2 ps. Raising the lane's margin changes its
views, the top's synthesis and with it the tree, so the top was judged
again on the rebuilt lane. The double-spacing rule on the ingress bus
took the bound at FF from -7.17 ps (same settings without it) to -1.66 ps
and, in the chosen build, +0.64 ps.

3 Chosen build
==============

.. code-block:: text

   lane  cells 32,649 (32,573)  area 5,356.7 um2 (5,352.1)  hold buffers 360 (284)
         sign-off setup 93.3 ps, hold 5.2 ps (run 018: 93.1, 2.3)
         SIGNOFF PASS iqe_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
   top   cells 32,005 (32,061)  area 5,550.6 um2 (5,547.9)  hold buffers 380 (639)
         setup rebuffers 3,224 (3,222)  slew and load buffers 776 (643)
         flow setup 154.3 ps, hold 8.1 ps; global route hold +1.3 ps (lane -12.0)
   tree  clk insertion 461.1 to 566.3 ps, skew 105.1 ps (121.1); registers 499.0 to
         539.3 ps and lanes' pins 336.2 to 351.6 ps nominal at SS
         slew TT register 35.8, gate 35.4, macro 10.8, root buffer input 33.5 ps
   flat  func FF hold 8.0 ps; link in hold 31.5 ps (13.6)
   bound top func FF: ingress bus +0.64, lane links +7.0, register bus +4.0,
         scan chains -5.15 ps (scan_in[67] into u_regs)

Figures in brackets are run 018's. The sign-off lines of the top and the
own scripts follow in section 4.

4 Sign-off and own scripts
==========================

``signoff run --record`` ran on run 019's layouts, lane then top, from the
working tree at commit bdacbfa and later documentation commits (the
layouts are those of commit 925ff63's scripts). A first start of the top
was killed by the memory limit at 342 s (exit 137), while flat timing, the
reset check and a CI run ran beside it; it was run again alone.

.. code-block:: text

   SIGNOFF PASS iqe_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS iqe_top: 30 passed; not applicable: frozen, antenna, faults, record
   lane  setup 93.3 ps  hold 5.2 ps  area 5,356.7 um2  power 54.59 mW  wire 182,167 um
   top   setup 161.1 ps hold 4.8 ps  area 5,550.6 um2  power 442.66 mW wire 462,061 um

The figures went to ``runs/signoff.csv`` (13 of the lane, 14 of the top).
The own scripts ran one by one on the same build:

.. code-block:: text

   check-clock-tree   PASS (top skew 105.1 ps; TT slew 35.8 / 35.4 / 10.8, root 33.5 ps)
   check-scan         SCAN PASS iqe_lane: 8 chains, 7709 flops
                      SCAN PASS iqe_top: 69 chains, 71288 flops
   check-slvt, check-withdrawn, check-floorplan, check-xstate,
   check-feature-latency   PASS
   check-flat-timing  func SS setup 88.6 ps, FF hold 8.0 ps; shift FF hold 8.0 ps; PASS
   check-reset-flat   five sessions PASS; 250 engine outputs, each with a load and
                      a setup and hold output check
   check-idle-power   idle 3.297 mW standard cells (9.6% of full load), clock
                      network 2.190 mW (trunk 1.524); PASS of its own bars

``check-ir-drop`` and ``check-handoff-sdc`` need the top's sign-off report
and ran after it (section 5). CI (``.ci/run``, fresh clone of c9893d1,
empty HOME) passed in 1,612 s.

5 After sign-off
================

.. code-block:: text

   check-ir-drop      PASS IR drop of both levels: 17.82 mV, 2.828% of 0.63 V (limit 3.0%, 18.9 mV)
   check-handoff-sdc  PASS, every worst slack within 1 ps of sign-off's
                      (top shift FF hold 4.821 ps, as sign-off)

Every own script of the sign-off target passed on run 019. Not run on
run 019: ``make hold-correlation`` (the shortfall of the new layouts), the
crosstalk bound on sign-off's extraction, the bound in shift mode and at
SS, and ``make crosstalk-bound`` as a whole (the top and lane func FF
sessions were run by hand: top ingress bus +0.64 ps, scan chains
-5.15 ps; lane -0.90 ps at 12 memory write-data nets).

