..
   ===========================================================================
   020-reset-edges-and-decoder-fetch.rst
   New layout and sign-off after the reset and decoder repair
   ===========================================================================

=============================================================
Run 020: Reset Edges, Held Requests and Decoder Fetch
=============================================================

The RTL of release 1.2 let ``s_axis_tready`` take beats at ``clk`` edges 4
and 5 after ``rst_n`` fell, let ``reg_ack`` rise at ``reg_clk`` edge 3 and
stay to edge 4 after ``reg_rst_n`` fell, executed and answered a register
request held across a register reset, and lost a fed cycle at a segment
end when the last postings used a whole word a cycle. Commit 600e4a0
mends all four (engine specification, section 2.3; the decoder judges its
room after the window's shift). The testbench checks of commits 84cf881,
0a1ea7a and 9a03c99 fail on the 1.2 RTL and pass on the new one. Both
levels were laid out again on 8 threads, and run 020 is one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 0a1ea7a with an empty
build folder.

1 Layout
========

The lane's layout follows the decoder change alone. Its worst setup path
stays in the scorers, and the longest path through the new fetch (decoder
window to the payload word counter) has +78.5 ps at SS after the flow's
ECO.

The first top build from the repaired RTL came out at 35,355 cells with
3,397 hold buffers from the clock-tree stage and a setup slack of 52.2 ps
after the ECO. The input delays of ``s_axis`` count from the register
nearest the mean arrival, and in that build it was one of the input
stage's own registers, so it climbed with the stage:

.. code-block:: text

   input_clock: on clknet_9_3__f_clk, input hold slack -41.2 ps
   ...
   input_clock: on clknet_1_0_0_clk, input hold slack -10.7 ps
   input_clock: on clknet_0_clk, input hold slack 0.3 ps
   Startpoint: s_axis_tdata[54] ... skid_data[70]$_DFFE_PP_/CLK 527.6 (reference)
   hold at g_column[0].u_station.u_stage.skid_data[199]: -273.1 ps

Commit 7132670 reads the constraints again before each judgement of the
stage's input hold. The stage then stops one level above its leaf (input
hold +15.5 ps, -1.3 ps after six trim buffers), and the top comes out at
32,373 cells with +170.6 ps of setup after the ECO. The fresh clone
rebuilt both layouts byte for byte equal to those of the working tree.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS iqe_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS iqe_top: 30 passed; not applicable: frozen, antenna, faults, record
   lane  setup 81.1 ps  hold 7.2 ps  area 5,365.3 um2  power 54.58 mW   wire 178,570 um
   top   setup 178.9 ps hold 5.3 ps  area 5,572.5 um2  power 442.46 mW  wire 433,470 um

The figures went to ``runs/signoff.csv``. A first start of this sign-off
failed the bench's run count (13 runs against the limit of 12 at each
level) and was stopped; commit 0a1ea7a folds the new runs into existing
ones. Mutants: lane 27 of 30 (survivors 13, 18 and 23, the last two
equivalent, ``tb/README.rst``), top 28 of 30 (30 and 101 as before). Case
``crossing`` (commit 9a03c99) came after the clone; a lane run of
``design,bench,coverage,mutants,gatesim`` on that commit follows in
section 4.

3 Own scripts
=============

``make signoff`` ran the own scripts after both sign-off runs. The whole
run took 5,165 s on 8 threads and ended with ``signoff-scripts: failed:
check-flat-timing check-clock-tree``.

.. code-block:: text

   check-flat-timing  FAIL func  hold  fast WNS     -3.4 ps  TNS      -97.6 ps
                      FAIL shift hold  fast WNS     -3.4 ps  TNS      -97.6 ps
                      func SS setup 74.8 ps, hold 5.9 ps; link in hold FF 38.7 ps
   check-clock-tree   FAIL clk: skew 126.3 ps above 10% of the period
                      top TT slew register 35.5, gate 48.3, macro 10.8, root 16.2 ps
                      lane skew 54.1 ps, TT slew register 41.6 ps
   check-reset-flat   five sessions PASS, 5,528 reset endpoints
   check-scan         SCAN PASS iqe_lane: 8 chains, 7709 flops
                      SCAN PASS iqe_top: 69 chains, 71292 flops
   check-idle-power   idle 3.226 mW standard cells, 9.4% of full load; clock
                      network 2.124 mW (trunk 1.416)
   check-ir-drop      PASS 17.80 mV, 2.826% of 0.63 V
   check-handoff-sdc  PASS, every worst slack within 1 ps (0.000 ps) of sign-off's
   check-xstate, check-slvt, check-floorplan, check-feature-latency,
   check-withdrawn    PASS

The flat hold miss is on the ``s_axis`` inputs of the input stage:

.. code-block:: text

   Startpoint: s_axis_tdata[239] (input port clocked by clk)
   Endpoint: u_ingress.u_input.skid_data[239]$_DFFE_PP_
     294.6 ^ g_lane[5].u_lane/gen_term[3].decoder.window_word[2][61]$_DFFE_PP_/CLK
     327.7   data arrival time
     318.0 ^ u_ingress.u_input.skid_data[239]$_DFFE_PP_/CLK
     331.1   data required time
      -3.4   slack (VIOLATED)

In flat timing the register nearest the mean arrival, which the input
delays count from, is a lane register, since the lanes hold 61,672 of the
71,356 registers. It is about 11 ps earlier at FF than the top's own
reference, against which the flow repairs these paths to its 8 ps margin.

The skew miss comes from a split at the tree's first level: the east
columns (2 and 3, the adapters of lanes 2, 3, 6 and 7, pair node 1) are
reached at 506.5 to 522.5 ps nominal at SS, the west at 530.8 to
563.5 ps. The tree builder estimated 20.8 ps of skew before routing. A
walk of two clock paths at SS with the same number of stages (station 1's
bus stage in the west, lane 6's adapter in the east) shows every west
stage slower: 148.3 ps against 134.4 ps over levels 3 to 5, 33.8 ps
against 25.1 ps at level 8, whose net also feeds the input stage's group
buffers, and 176.3 ps against 151.7 ps over the last four stages. Why the
west stages come out slower after routing was not traced further.

Both misses stand in ``signoff/pending``. ``runs/020-excerpts.rst`` holds
the excerpts of the sign-off reports that ``make excerpts`` wrote from
this run.

4 After the run
===============

Case ``crossing`` (commit 9a03c99) joined the lane bench after the
clone. ``signoff run --only design,bench,coverage,mutants,gatesim`` on
that commit, with its own output folder, passed every check: bench 15 of
15 items, coverage 3 of 3, gatesim 24 of 24, mutants 27 of 30 with
survivors 13, 18 and 23 (the last two equivalent).

A scratch build of the top (8 threads, not committed) let the
input stage accept its input hold only from +18 ps
(``EARLY_CLOCK_SHORTFALL`` of -10) and kept 10 ps more hold on the scan
inputs in layout. The stage went one level further up (input hold
+19.8 ps after four trim buffers, 32,662 cells, setup +182.1 ps in the
flow), and flat timing then read +7.1 ps of hold at FF in both modes. In
that build the clock-tree check failed too, at 126.1 ps of skew and
51.1 ps of slew at TT on one clock gate, so it was not taken; the head
keeps run 020's layouts.

CI (``.ci/run`` from a fresh clone of commit 4273da7 with an empty HOME)
passed in 1,156 s. No release run was made.

5 Before and after
==================

The following table gives run 019 (the development build of release 1.3,
``runs/019-tree-balance-and-hold-margin.rst``) against run 020.

===================================  ============  ============
Figure                               Run 019       Run 020
===================================  ============  ============
lane cells, final                    32,649        33,224
lane setup slack, sign-off           93.3 ps       81.1 ps
lane hold slack, sign-off            5.2 ps        7.2 ps
top cells, final                     32,005        32,373
top cell area                        5,550.6 um2   5,572.5 um2
top setup slack, sign-off            161.1 ps      178.9 ps
top hold slack, sign-off             4.8 ps        5.3 ps
top hold buffers                     380           1,190
top setup rebuffers                  3,224         3,146
top slew and load buffers            776           470
top wire length                      462,061 um    433,470 um
full-load power, sign-off            442.66 mW     442.46 mW
===================================  ============  ============

Hold buffers, rebuffers and slew and load buffers are counted by instance
name in the final netlists and by ``make buffer-classes``. The top's hold
buffers rose with the input stage one level above its leaf, 47 ps ahead
of the mean at SS (run 019 was not traced by level).
