..
   ===========================================================================
   023-signoff-of-the-rebalanced-top.rst
   Sign-off of the top with the new input stage feed and clock pricing
   ===========================================================================

======================================================
Run 023: Sign-off of the Rebalanced Top
======================================================

Commits c190de0 and e6aaf1f change how the top's clock tree is built
(run 021): the ingress input stage is fed from one buffer beside its tree
net's driver, the top's clock wires are priced on M6, and the ``s_axis``
port buffers are ``HB4xp67``. Runs 022 and 023 are each one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder, on
8 threads.

1 Run 022
=========

Run 022 cloned commit e6aaf1f and took 86 min 47 s. The lane came out byte
for byte equal to run 020's, and the top to run 021's build C. Every own
script passed, among them the two that failed in run 020, and the lane
passed sign-off, but the top did not:

.. code-block:: text

   FAIL  rebuilt      1 of 10 items passed, 1 s
   SIGNOFF FAIL iqe_top (not signed off): 29 passed; failed: rebuilt
   signoff: failed: iqe_top

The check compares the committed views with those that the run builds,
and the top's timing views and hand-off constraints in ``views/`` were
still those of run 020's layout. Commit 62d810c brings in the new ones
(``make views``); the top's LEF and every lane view were unchanged.

2 Run 023
=========

Run 023 cloned commit 62d810c. Both layouts are byte for byte equal to
run 022's.

.. code-block:: text

   SIGNOFF PASS iqe_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS iqe_top: 30 passed; not applicable: frozen, antenna, faults, record
   lane  setup 81.1 ps  hold 7.2 ps  area 5,365.3 um2  power 54.58 mW   wire 178,568 um
   top   setup 166.6 ps hold 5.7 ps  area 5,568.7 um2  power 442.49 mW  wire 450,970 um

The figures went to ``runs/signoff.csv``. Mutants: lane 27 of 30
(survivors 13, 18 and 23, as in run 020), top 29 of 30 (survivor 30; top
28 proved equivalent and 20 and 23 set aside, so top 32 was drawn and
caught; control mutant 101 survives, ``tb/README.rst``).

3 Own scripts
=============

``make signoff`` ran the own scripts after both sign-off runs and ended
with ``signoff-scripts: all passed``.

.. code-block:: text

   check-flat-timing  PASS func and shift: setup SS 74.8 / 591.8 ps,
                      hold FF 3.2 ps (run 020: -3.4 ps); link in hold FF 48.2 ps
   check-clock-tree   PASS top clk skew 103.1 ps (run 020: 126.3 ps), insertion
                      509.2 to 612.3 ps; reg_clk 24.0 ps; lane 54.1 ps
                      top TT slew register 33.7, gate 41.6, macro 10.9, root 21.5 ps
   check-reset-flat   five sessions PASS, 5,528 reset endpoints
   check-scan         SCAN PASS iqe_lane: 8 chains, 7709 flops
                      SCAN PASS iqe_top: 69 chains, 71292 flops
   check-idle-power   idle 3.267 mW standard cells, 9.5% of full load;
                      clock network 2.164 mW (trunk 1.471)
   check-ir-drop      PASS 17.80 mV, 2.826% of 0.63 V
   check-handoff-sdc  PASS, every worst slack within 1 ps (0.000 ps) of sign-off's
   check-xstate, check-slvt, check-floorplan, check-feature-latency,
   check-withdrawn    PASS

``signoff/pending`` is empty. ``runs/023-excerpts.rst`` holds the
excerpts of the sign-off reports that ``make excerpts`` wrote from this
run, and the README picture was drawn again from it (``make
iqe_top-picture-final``).

4 Before and after
==================

The following table gives run 020 against run 023. The lane is the same
layout in both.

===================================  ============  ============
Figure                               Run 020       Run 023
===================================  ============  ============
top clock skew at SS                 126.3 ps      103.1 ps
top insertion at SS, with derates    465.4 to      509.2 to
                                     591.7 ps      612.3 ps
flat hold at FF, func and shift      -3.4 ps       +3.2 ps
link-in hold at FF, flat             38.7 ps       48.2 ps
scan-in hold at FF, flat             -2.9 ps       +3.4 ps
top cells, final                     32,373        32,172
top cell area                        5,572.5 um2   5,568.7 um2
top setup slack, sign-off            178.9 ps      166.6 ps
top hold slack, sign-off             5.3 ps        5.7 ps
top hold buffers                     1,190         616
top setup rebuffers                  3,146         3,180
top slew and load buffers            470           790
top wire length                      433,470 um    450,970 um
full-load power, sign-off            442.46 mW     442.49 mW
idle standard-cell power             3.226 mW      3.267 mW
===================================  ============  ============

Hold buffers, rebuffers and slew and load buffers are counted by instance
name in the final netlists (``make excerpts``). The slew and load buffers
rose from 470 to 790 and the wire by 4%; neither was traced.

5 CI
====

``.ci/run`` from a fresh clone of commit 0568108 with an empty HOME passed
in 1,074 s. Commits after it change documents and run records only.

6 Not run
=========

The crosstalk bound (``make crosstalk-bound``) and the hold correlation
were not run on these layouts. No ECO or metal-change script was needed.
