..
   ===========================================================================
   018-release-1.2.rst
   Release run of version 1.2, commit 87929cb
   ===========================================================================

================================
Run 018: Release 1.2 (87929cb)
================================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a fresh clone of
commit 87929cb with an empty build folder, on 8 threads, from 03:55 to
06:08 UTC on 2026-12-23 (133 minutes). It rebuilt both levels to GDS and the hand-off
folder, ran the sign-off command at both levels with the release bars and
then every own script. ``signoff lock`` passed inside it: the locked benches
and cases are those of release 1.1. The CI run of the same commit (section
5) ran on the same machine, beside a first start of this run.

That first start, at 03:31 from another fresh clone of the same commit,
gave ``SIGNOFF_FLAGS="--release --record"``. The sign-off command refused
both levels at once ("CI and releases compare figures with the record;
write it in a run of your own"), and the start was stopped in the own
scripts. Its final DEF, netlist and SPEF of both levels were byte-equal to
those of this run. Nothing else of it is used.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS iqe_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS iqe_top: 31 passed; not applicable: frozen, antenna, faults
   signoff-scripts: failed: check-reset-flat check-scan
   check-handoff-sdc: PASS, every worst slack within 1 ps of sign-off's

Both levels are signed off. Two own scripts failed, both on how they read
the new top netlist, not on a figure of the design:

* ``check-scan``: ``scripts/scan_shift.py`` traces the chains from the
  netlist and follows only cells named BUF, HB and INV. The setup repair
  put a ``CKINVDCx16`` inverter on the path from ``scan_in[30]`` to lane 3's
  scan input, so the trace stopped there ("chain forks or stops after 0
  flops at scan_in[30]"), and the 69 chains of the top were not shifted.
  The lane's 8 chains passed. A copy of the script outside the repository
  that also follows ``CKINV`` cells traced and shifted every chain of this
  run's top: ``SCAN PASS iqe_top: 69 chains, 71288 flops``, 0 wrong and 0
  unknown bits. ``scripts/scan_length.tcl`` stops at the same cell.
* ``check-reset-flat``: the chip wrapper of ``scripts/reset_flat.tcl``
  connects only the clocks, resets and ``scan_en`` of the engine, so a path
  from the reset fan-out to an engine output ends at the output buffer with
  no check. The scan restitch put ``u_bridge.core_reset_state[0]``, whose
  output the reset fan-out reaches, at the end of the chain of
  ``scan_out[64]``, and ``output5509/Y`` is listed without a check in all
  five sessions, which fail the script. Every timed reset path passes, and
  every other endpoint has its checks (section 3). A copy of the script
  outside the repository that lists endpoints at the engine's outputs apart
  passed at SS and FF in func mode, with 5,488 endpoints, 0 without a setup check
  and 8 without a hold check, all at first synchronizer stages.

The committed scripts were not changed, since commits after the release
commit change documents and run records only. Both fixes are listed open in
the README.

2 Layouts
=========

The final DEF, netlist and SPEF of both levels are byte-equal to those of
run 017 built in the working tree, and the hand-off views equal the
committed views. The lane's are byte-equal to those of run 016. The
following lines are from the sign-off reports and the own scripts' logs,
and ``runs/018-excerpts.rst`` holds the excerpts of
``scripts/report_excerpts.py`` on this run.

.. code-block:: text

   lane  setup_slack_ns 0.09308  hold_slack_ns 0.002319  power_mw 54.59
   top   setup_slack_ns 0.187752 hold_slack_ns 1.2e-05   power_mw 442.44
   top   slew/func/TT 39.775 ps (at most 60), g_lane[5].u_adapter.hold_words[241]$_DFFE_PP_/CLK; 0 of 9616 pins over
   top   port_skew/func/SS/clk 0.020804 ns (at most 0.0625), mean 0.5047; 0 of 155 port registers over
   top   drop/VDD 2.0333 % (at most 2.25), 14.2 mV at g_lane[1].u_lane
   top   mutants 29 of 30 caught (3 set aside), control 19 of 20
   flat  func hold fast WNS 2.2 ps, shift hold fast WNS 2.2 ps, func setup slow WNS 87.8 ps
   flat  link in hold FF 13.6 ps (27.2 ps in run 016)
   tree  clk: insertion 430.9 to 552.0 ps, skew 121.1 ps over 8989 register clock pins
   tree  slew TT top: register 41.8 ps, gate 40.6 ps, macro 10.7 ps; lane 41.4, 38.0, 21.5 ps
   idle  full load 34.110 mW standard cells, idle 3.084 mW, PASS idle power 9.0% of full load (limit 15%)
   idle  PASS clock power parts 1.9783 mW against 1.9783 mW of the clock network
   drop  PASS IR drop of both levels: 17.81 mV, 2.827% of 0.63 V (limit 3.0%, 18.9 mV)

3 Reset constraints
===================

The reset paths of the flat engine were timed in func mode at SS, TT and FF
and in shift mode at SS and FF. The following table gives the worst slack
of the timed paths, from ``build/checks/reset_flat_*.log``.

=====  ======  ======================  ==========  ==================  =======
Mode   Corner  Worst setup group       Slack       Worst hold group    Slack
=====  ======  ======================  ==========  ==================  =======
func   SS      unit reset registers    395.3 ps    first to second     50.5 ps
func   TT      unit reset registers    651.8 ps    first to second     33.9 ps
func   FF      unit reset registers    791.6 ps    unit reset regs     20.6 ps
shift  SS      ``rst_n`` to a stage    1,129.2 ps  first to second     50.5 ps
shift  FF      ``rst_n`` to a stage    1,186.5 ps  unit reset regs     20.6 ps
=====  ======  ======================  ==========  ==================  =======

4 Figures that moved against run 016
====================================

The specification, section 8.4, gives the whole before-and-after table of
the top with the script of each figure. The following table holds the
targets of release 1.2.

==============================================  ============  ============  ======
Target                                          Run 016       Run 018       Status
==============================================  ============  ============  ======
clock slew at TT, any clock pin, lane (<= 50)   41.4 ps       41.4 ps       met
clock slew at TT, any clock pin, top (<= 50)    74.8 ps       41.8 ps       met
idle standard-cell power (<= 3.492 mW)          3.566 mW      3.084 mW      met
top functional hold buffers (<= 627)            1,254         629           missed
top slew and load buffers (<= 2,269)            4,538         643           met
top standard cells                              35,953        32,061        met
top standard-cell area (um2)                    5,970.1       5,547.9       met
total power at full load, sign-off (mW)         443.1         442.4         met
==============================================  ============  ============  ======

The top's functional hold buffers are 182 before the ingress input stage
and 447 others. Three kinds of attempt are in run 017. The top's hold slack
at FF is +0.012 ps at sign-off (``u_ingress.u_input.out_data[6]`` to station
0's bus stage), where the flow read 2.2 ps.

5 CI
====

``.ci/run`` ran from a fresh clone of 87929cb with an empty ``HOME``, 4
threads and 6 sign-off jobs, from 03:31 to 04:02 UTC, and passed in 1,845 s
(30 min 45 s). Its mutant check caught 29 of 30 in the lane and 28 of 30
at the top (2 set aside).
