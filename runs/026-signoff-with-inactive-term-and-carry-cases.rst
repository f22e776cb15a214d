..
   ===========================================================================
   026-signoff-with-inactive-term-and-carry-cases.rst
   Sign-off of the head with the bench cases for words of inactive terms
   and for counter carries
   ===========================================================================

==================================================================
Run 026: Sign-off with the Inactive-Term and Counter-Carry Cases
==================================================================

Commit c81f061 adds bench cases that the earlier runs lacked: words of
terms that a query leaves inactive, at the lane (case ``inactive`` in run
``+test=errors``) and at the top (case ``inactive`` in run
``+test=review``), and cases ``carry_low`` and ``carry_high``, in which
POSTINGS n and FED n of every lane pass 65,535 (run ``+test=review``). The
reference model now drops a word of an inactive term with an error event.
Commit 85f4219 adds ``tb/port_faults.sh`` (``make check-port-faults``). The
RTL, constraints, layout scripts and locked benches and cases are those of
run 025. Run 026 is one ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone of 85f4219 with an empty build folder, on 8 threads, 11:15 to
12:42 UTC (87 min).

1 Result
========

.. code-block:: text

   SIGNOFF PASS iqe_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS iqe_top: 30 passed; not applicable: frozen, antenna, faults, record
   signoff-scripts: all passed

``runs/signoff.csv``, which ``--record`` wrote, is byte for byte the file
of run 025: no recorded figure moved. The final databases hash to
f3a4245d... (top) and ba8a878c... (lane) by SHA-256, not to run 025's
762b763d... and 52e8c28d.... Run 025's build folder is not on this
machine, so the two were not compared further; the hand-off views built in
this run are equal to the committed ones of run 025 (sign-off's
``rebuilt`` check), and every figure of the record is equal.

2 Function checks
=================

The figures below are from sign-off's ``report.json`` and
``mutants/mutants.csv`` of this run.

=========================================  ==================  ==================
Check                                      Lane                Top
=========================================  ==================  ==================
bench runs, all passed                     12                  12
RTL simulation of all runs                 5.8 s               20.4 s
gate simulation items, all passed          24                  24
mutants caught, whole draw                 27 of 30            29 of 30
mutants caught, control draw               20 of 20            19 of 20
survivors                                  13, 18, 23          30; 101 (control)
=========================================  ==================  ==================

At the top, mutant 28 was proved equivalent and replaced, mutants 20 and
23 were set aside by rule, and mutant 32 was drawn and caught. The
survivors are those of ``tb/README.rst``, section 4.

The top's run ``+test=review +cases=review,inactive,carry_low,carry_high``
took 7.6 s of the 21.7 s of all twelve runs in the bench's own build
(``tb/run_bench.sh top``); cases ``carry_low`` and ``carry_high`` end at
``clk`` cycles 177,797 and 305,845 of that run.

3 Fault copies
==============

``make check-port-faults`` on the tree of c81f061 with the script of
85f4219 (the RTL copies made under ``build/faults/``):

.. code-block:: text

   inactive_term, lane bench, +test=errors +cases=errors,inactive: failed as it must
       BENCH FAIL no progress for 20000 cycles: 1047 of 6327 link words sent, 0 of 50 result words, busy 1, credits out 0 0 0 0 (test errors, case inactive, cycle 30825)
   inactive_term, top bench, +test=review +cases=review,inactive,carry_low,carry_high: failed as it must
       BENCH FAIL no progress for 40000 cycles: 272 beats queued, 1 packets outstanding, packet open 0 (test review, case inactive, clk cycle 63262, reg_clk cycle 7908)
   fed_carry, top bench, +test=review +cases=review,inactive,carry_low,carry_high: failed as it must
       BENCH FAIL read of 140: expected 66560 to 4294967295 err 0, seen 1024 err 0 (test review, case carry_low, clk cycle 175917, reg_clk cycle 21989)

The other eleven runs of each bench, made with the same builds of the two
copies, all passed: lane runs on ``inactive_term``, top runs on both. Each
fault is caught by the one run that holds the new cases, and by no other.

4 Own scripts
=============

Every own script of the sign-off target passed, with the figures of run
025: top skew at SS 102.7 ps (``check-clock-tree``), flat hold at FF +3.3
ps in both modes and link-in hold 48.7 ps (``check-flat-timing``), idle
standard-cell power 3.261 mW against 34.320 mW at full load with the clock
trunk at 1.468 mW (``check-idle-power``), and the hand-off constraints
within 0.000 ps of sign-off at every corner and mode.

5 Not run
=========

The crosstalk bound and the hold correlation were not run.

CI (``.ci/run`` from a fresh clone of d3d5be6, the records of this run,
with an empty HOME) passed in 1,088 s.
