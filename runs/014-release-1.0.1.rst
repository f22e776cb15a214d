..
   ===========================================================================
   014-release-1.0.1.rst
   Release run of version 1.0.1, commit fd303e4
   ===========================================================================

==================================
Run 014: Release 1.0.1 (fd303e4)
==================================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a fresh clone of
commit fd303e4 with an empty build folder, on 8 threads, from 13:58 to
16:14 UTC on 2026-12-22 (136 minutes). It rebuilt both levels to GDS and
the hand-off folder, ran the sign-off command at both levels with the
release bars and then every own script. The CI run of the same commit
(section 6) and, from 14:30, a rebuild of commit 8c46d60 to the hand-off
folder on 4 threads (section 2) ran on the same machine at the same time,
which lengthened the sign-off checks against run 013 (top DRC 2,326 s).

An earlier release run of the same commit was lost with a machine restart
before it was recorded, together with its logs and build folder; none of
its figures is used here or elsewhere.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS iqe_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS iqe_top: 31 passed; not applicable: frozen, antenna, faults
   signoff-scripts: all passed

2 Layouts and hand-off files against run 013
============================================

Release 1.0.1 changes no RTL, constraint or flow file, and the layouts came
out as those of release 1.0:

* Each of the 32 hand-off files other than the two GDS files has the
  SHA-256 that the release notes give for run 013 (section 5 of the
  release notes).
* The two GDS files have the sizes of run 013's (59,605,764 and
  165,812,128 bytes) and differ from a build to the next in the date
  fields of their library and structure records. Commit 8c46d60 was built
  again to the hand-off folder in another fresh clone (``make handoff``, 4
  threads). With the date fields of every BGNLIB and BGNSTR record set to
  zero (102 records in the lane's file, 122 in the top's), the files of
  run 014 and of that rebuild have the same SHA-256:

  .. code-block:: text

     iqe_lane.gds  ad2ca862fc298989180662d3f91d9166b0d38eb8d492a7ceac1776a00898f5ce
     iqe_top.gds   ea1f87566b9239a90a1ca1ae3da6177dcf4270a3bab7e4d0f3c72c779e1ae788

  Unmasked, run 014's files read
  db258fa10363e14f2a2929acf1f988f534e8c75275731dcedc6e1c83faec77dc (lane)
  and 796f0e3a34de4a855ce476ba2edaa701f8ebfe5b48cb926586c72bb265b4db23
  (top). The masking was a one-off comparison, not a project check; with
  one coordinate byte of the lane's file changed it gave another digest.
* ``final.def``, ``final.v`` and ``final.spef`` of both levels are equal
  byte for byte to those of the rebuild of 8c46d60.

3 Figures that moved against run 013
====================================

Only the mutant draws and the run time moved. The following table gives
them.

=================================  =====================  =====================
Figure                             Run 013                Run 014
=================================  =====================  =====================
lane mutants caught                28 of 30 (93.3%)       29 of 30 (96.7%)
lane survivors                     1, 13                  13
top mutants caught                 28 of 30 (93.3%)       28 of 30 (93.3%)
top survivors                      30, 32                 28, 30
release run wall time              155 minutes            136 minutes
=================================  =====================  =====================

Lane mutant 1 (term 2's ``!read_pending`` stuck at 0 in ``bypass``) is
caught by run ``test=aligned``. At the top the check set mutants 20 and 23
aside by rule and drew 30 from 0 to 31, so top mutant 32 was not drawn in
this run; its analysis of mutant 28 (the lost reset of ``segment_error`` in
lane 4, term 2, equivalent by the reasoning in ``tb/README.rst``) did not
finish, and that mutant stood as a survivor. The control draws: lane 20 of
20, top 19 of 20 (101 survives; 98 and 103 proved equivalent).

Coverage in run 014: lane 98.815% of lines and 98.936% of branches, top
98.788% and 97.822%.

Every other figure equals run 013's: lane setup +88.8 ps at SS and hold
+14.2 ps at FF; top +127.8 ps and +11.6 ps; drop 3.58 mV (lane) and 14.24
mV (top), 17.82 mV together, 2.83% of 0.63 V; power 443.2 mW with the
lanes counted (lane 54.61 mW); idle standard-cell power 10.1% of full
load; SLVT 0%; lane starting utilization 52.34%; channels 9.666 to 10.098
um; throughput 800.0 (lane) and 6,400.0 (engine) M postings/s; feature
latency 4 cycles. ``make excerpts`` on this run gave the file of run 013
unchanged; it is kept as ``runs/014-excerpts.rst``.

4 Top mutant check alone
========================

The top's mutant check ran three times more, alone on the machine, on the
build of run 014 (``signoff run signoff/iqe_top.toml --only mutants`` with
its own output folder), to see whether top 32 is caught where it is drawn.

===================  =============  ==============  ======================
Jobs (``-j``)        Time           Set aside       Result
===================  =============  ==============  ======================
8                    1,074 s        20, 23          28 of 30; 28 and 30
                                                    survive; 32 not drawn
6                    1,039 s        20, 23, 28      29 of 30; 30 survives;
                                                    32 caught by
                                                    ``test=aligned``
12                   1,002 s        20, 23          28 of 30; 28 and 30
                                                    survive; 32 not drawn
===================  =============  ==============  ======================

In each, the control draw caught 19 of 20 (101 survives; 98 and 103 proved
equivalent). The difference lies in the analysis of top 28 alone: with 6
jobs its solver proved the property that sets the mutant aside in 33 s,
and with 8 jobs the same solver run, slower from its first steps, was
stopped at the check's limit of 108 s before it had done so, so the mutant
stayed a survivor; with 12 jobs it did not finish either. The release run
uses the sign-off command's own job count, and ``.ci/run`` passes 12
unless SIGNOFF_JOBS is given (6 in section 6). Top mutant 32 is caught by run ``test=aligned`` wherever the
draw holds it, as the check with 6 jobs shows: ``iqe_vbyte_decoder.sv``
line 277, lane 1, term 3, the window condition inverted in ``holding``.

5 Aligned cases in the sign-off bench check
===========================================

The lane bench runs its aligned case twice in run ``test=aligned``, on the
same words with the link's bursts and pauses drawn afresh. The following table gives
both passes, query by query.

====  =====  ========  ==========  =====  =========  =====  ======
Pass  Terms  Postings  Fed cycles  Runs   Held leaf  Unfed  Misses
====  =====  ========  ==========  =====  =========  =====  ======
1     2      1,818     909         65     0          138    0
1     3      3,210     1,140       148    105        1,125  0
1     4      2,968     808         147    132        1,932  0
1     4      394       111         33     25         874    0
1     3      2,162     754         87     50         619    0
1     2      350       175         19     0          46     0
2     2      1,794     897         66     0          162    0
2     3      3,205     1,141       150    109        1,130  0
2     4      2,916     783         144    108        1,984  0
2     4      410       114         31     23         858    0
2     3      2,134     750         85     58         647    0
2     2      364       182         16     0          32     0
====  =====  ========  ==========  =====  =========  =====  ======

"Held leaf" counts fed cycles in which leaf 0 was still held, "Unfed" the
postings delivered outside fed cycles (specification, section 9.5).

In the top bench's aligned case, every lane ran a two-term, a three-term
and a four-term query. Each two-term lane read POSTINGS n = 2 x FED n. The
three-term lanes lay 64 to 116 postings below 3 x FED n, against
allowances of 232 to 428, and the four-term lanes 48 to 116 below 4 x FED
n, against 168 to 432. FED n stayed below the postings of a term in every
lane.

6 CI
====

``.ci/run`` ran from a fresh clone of fd303e4 with an empty HOME
(``env -i`` with PATH and HOME only, ``THREADS=4 SIGNOFF_JOBS=6``), from
13:58:42 to 14:29:08 UTC, beside the release run: it passed in 1,826 s
(30.4 minutes). Its mutant check caught lane 29 of 30 (survivor 13); at the
top it set mutants 20, 23 and 28 aside by rule and drew 30 from 0 to 32,
with top 30 the only survivor (29 of 30) and 101 the only survivor of the
control draw, so top mutant 32 was drawn and caught there. The CI build
folder was removed before its mutant list was read, so the run that caught
mutant 32 in CI is not on record; the check with 6 jobs of section 4
gives it.

7 Own scripts
=============

Every own script passed, with the figures of run 013.

=========================  =================================================
Script                     Figure
=========================  =================================================
flat timing                func setup +82.6 ps at SS, hold +10.1 ps at FF;
                           shift hold +10.1 ps; all 71,352 register clock
                           pins clocked in both modes
clock trees                lane 162.3 to 214.3 ps (52.0 ps), top clk 483.3
                           to 592.8 ps (109.4 ps), reg_clk 33.3 ps
scan shift                 8 chains, 7,709 flops (lane); 69 chains, 71,288
                           flops (top)
four-state reset           no control output unknown after reset, both
                           levels
SLVT share                 0% at both levels
utilization, channels      52.34% (52% within 0.5); 9.666 to 10.098 um
idle power                 10.1% of full load (limit 15%)
feature latency            4 cycles
IR drop of both levels     17.82 mV, 2.83% of 0.63 V (lane 3.58, top 14.24)
withdrawn memories         none in any netlist
hand-off constraints       every worst slack equal to sign-off's (0.000 ps)
=========================  =================================================

8 Not run or left open
======================

The posting latency check of the lane bench is not part of sign-off; it
runs in ``make test``, which CI ran (section 6). The reset constraints of
the flat engine (``make check-reset-flat``) are not part of ``make
signoff`` and were not run again here. DRC ran on the sample of windows
that sign-off draws, and LVS without a device-level deck.
