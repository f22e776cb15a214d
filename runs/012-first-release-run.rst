..
   ===========================================================================
   012-first-release-run.rst
   First release run, commit a5e5d1c: the top's record and clock-tree misses
   ===========================================================================

===================================
Run 012: First Release Run (a5e5d1c)
===================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
a5e5d1c with an empty build folder, on 8 threads, from 21:51 UTC. It was
stopped at 23:29, during the idle-power check, after the findings below. The hand-off files equalled those of the working build of run 011 byte
for byte, but for the date records of the two GDS files.

The lane gave SIGNOFF PASS with the release bars (30 checks passed, none
open). The top passed 30 checks and failed ``record``, so its verdict was
SIGNOFF FAIL. The report gave these lines.

.. code-block:: text

   FAIL  record       12 of 16 items passed, 0 s
           fail bench_engine_mpostings_per_s: 6400, recorded as 6243 (within 125)
           fail cell_area_um2: 6296.7, recorded as 5989.4 (within 120)
           fail setup_slack_ns: 0.12785, recorded as 0.15603 (within 0.025)
           fail wire_length_um: 4.3065e+05, recorded as 3.826e+05 (within 7.65e+03)

The record check holds the main figures within 2% of ``runs/signoff.csv``,
whose top rows were still those of run 010. The new throughput measure,
the fenced spine and its added buffers moved four of them, and the file
had not been written again with ``--record`` before the release commit.
Commit 861332b records the figures of both levels from ``--record`` runs
on layouts equal to this run's and changes nothing else.

The own scripts then ran in order. Flat timing passed in both modes (func
setup +82.6 ps at SS, hold +10.1 ps at FF in both modes, all 71,352
register clock pins clocked). The clock-tree check failed at the top.

.. code-block:: text

   clk: insertion 330.4 to 592.8 ps, skew 262.4 ps
   FAIL clk: skew 262.4 ps above 10% of the period

The timer's latency report, from which the check took its figures, now
counted the eight lanes' clock pins at their own arrival (355.8 to
369.8 ps), without the lane's tree behind them. With the lane views of
run 010 on the same top it left them out and read 109.5 ps over the
registers. Commit 8c46d60 makes the check take the skew over register
clock pins, 109.4 ps. The scan shift through all 8 and 69 chains (7,709 and
71,288 flops), both four-state runs, the SLVT share (0%), the lane's
starting utilization (52.34%) and the channels (9.666 to 10.098 um) passed.

The run was stopped during the idle-power check, and the remaining scripts
were run on its build afterwards: the drop of both levels (17.82 mV, 2.83%
of 0.63 V), the withdrawn-memory check and the feature latency passed. A
release run of commit 861332b was started and stopped after 15 minutes,
when the clock-tree failure was found. Run 013 is the release run of commit
8c46d60.

The top's mutant run found a new survivor (top 32, a lane's ``holding``
inverted in term 3), listed in the testbench notes as a miss of the top
bench.
