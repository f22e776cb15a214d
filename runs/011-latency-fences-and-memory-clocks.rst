..
   ===========================================================================
   011-latency-fences-and-memory-clocks.rst
   Posting latency, spine fences and the lane's memory clock buffers
   ===========================================================================

=====================================================
Run 011: Posting Latency, Spine Fences, Memory Clocks
=====================================================

Three changes were made on the layouts of run 010 before the release run:
the throughput measure gained the posting latency (commits e28c687 and
25d34f2), the top's spine units were fenced at their lane columns, and the
lane's memory clock buffers were moved onto supply straps (commit 559e589).
The layouts of both levels were then built in the working tree at commit
b12d403 with 8 threads, and the views and picture committed from them.

1 Throughput
============

The lane now counts a term as fed in cycle t when it held a posting in
cycle t - 5, where 5 is the posting latency L from a payload word's write
to its first posting at the merge tree (specification, section 9). Probe
copies of the lane (not committed) found L = 5 at every block start and
every refill of both workloads, and found that no refill passed the stream
buffer's macro, so the 35 cycles of the one-term lane and the 307 of the
engine that run 008's measure lost were pipeline fill. A bypass of the
macro behind a pending read was tried for lane 6, moved no figure and was
left out.

The following table gives the benches' ``workload`` figures.

======================  =================  =================  ======
Figure                  Run 008 measure    Posting latency    Goal
======================  =================  =================  ======
lane, one-term          795.9              800.0              800
lane, multi-term        1,882.4            1,891.5
engine, one-term        6,243.8            6,400.0            6,400
engine, multi-term      14,060.7           14,271.5
lane 6, one-term        726.7 (852/938)    800.0
======================  =================  =================  ======

The one-term lane delivers 6,809 postings in 6,809 fed cycles and the
engine 16,971 in 16,971. The lane bench judged the latency 27 to 842 times
a run, and its new checks failed as they must with L stated one cycle off
and on RTL copies with the bypass lost. The lane's mutant score stayed at
28 of 30, after two port checks were added for a new survivor. The top's
mutants were not run on the new lane RTL before the release run.

2 Spine fences
==============

The routed top of run 010 had the stations and all eight lane adapters
between about x = 165 and 355 um, and the ingress input stage 130 to
165 um from the west edge, while specification section 7.1 places station
c at lane column c and the ingress at the west edge. Station 3 to lane 3
``lnk_data`` spent 492 ps of the top's 500 ps share on wire and buffers.

The top's placement now fences the units before the first global
placement (``flow/place.tcl``): one exclusive region for each column, over
that column's ``lnk_*`` and ``res_*`` lane pins and 10 um beyond, holding
its station, column merge node and two adapters, one between each pair of
columns for its pair node (the register block joins the first), and one at
the west end for the root, ingress, egress and register bridge. Channels of
4 um stay free between fences. Synthesis names only registers, so every
other cell joins the fence that more than half of its loads are in, working
back from the registers, and 50 cells stay free. The placer honoured the
regions in both global placements and in detailed placement. An inclusive
region was tried first on the same database and was kept clear of other
cells just as an exclusive one, which is why the nameless cells are
assigned. The fences are removed after the timing-driven placement, so
port, repair, clock-tree and hold buffers are placed freely.

The fences were judged on the lane of run 010, with 4 threads. The
following table gives the figures before (the unchanged flow, which
reproduced run 010's top exactly) and after. Shares are the top's part of
the worst path of each group, for columns 0, 1, 2 and 3, the worse of the
two lanes of a column, taken by ``scripts/lane_shares.tcl`` with the
lane's timing view and 187.7 ps of lane insertion delay.

==========================================  =========================  =========================
Figure                                      Before                     After
==========================================  =========================  =========================
placement, link in (ideal clocks)           222 / 104 / 213 / 344 ps   131 / 133 / 120 / 132 ps
placement, credit and ready out             83 / 53 / 88 / 259 ps      54 / 52 / 55 / 58 ps
placement, status out                       95 / 81 / 107 / 282 ps     83 / 83 / 83 / 82 ps
placement, setup / hold (ideal clocks)      +188.4 / +36.4 ps          +126.3 / +9.6 ps
routed, link in                             400 / 168 / 294 / 492 ps   206 / 165 / 159 / 167 ps
routed, credit and ready out                141 / 115 / 231 / 344 ps   131 / 111 / 188 / 190 ps
routed, status out                          196 / 184 / 253 / 415 ps   157 / 140 / 185 / 224 ps
routed, result out                          156 to 170 ps              157 to 173 ps
routed, result ready in                     137 to 144 ps              131 to 157 ps
setup, func SS (flow)                       +149.4 ps                  +125.7 ps
hold, FF (flow)                             +10.9 ps                   +9.6 ps
sign-off setup / hold (--only timing)       +156.0 / +10.9 ps (010)    +137.5 / +9.3 ps
flat timing func, setup / hold              +82.6 / +10.8 ps (010)     +82.6 / +10.0 ps
hold buffers, scan hops                     2,805                      3,565
hold buffers, functional                    1,578                      2,652
hold buffers, total                         4,384                      6,218
skew of the top's registers, clk / reg_clk  114.6 / 35.7 ps            106.1 / 23.0 ps
top cell area                               5,989.3 um2                6,255.3 um2
cells                                       37,327                     40,724
==========================================  =========================  =========================

Three figures got worse. Most of the added hold buffers stand in front of
the ingress registers (220 before, 1,474 after). The ``s_axis`` inputs have
a minimum input delay of 0 from the engine's mean clock arrival, and the
ingress registers are clocked about 45 ps later at FF, behind their clock
gate and with the 5% derate on a tree of about 340 ps. In run 010 the
130 um of wire to the ingress covered that gap; at the west edge, buffers
must. Elsewhere the functional hold buffers fell from about 1,358 to
1,178. Scan hops took 760 more, because more neighbouring flops of a chain
now sit on different branches of the tree (546 hops with more than 5 ps of
skew against 430). The area grew by those buffers and by about 1,300 slew,
repair and port buffers for the ingress bus and register fan-out that now
run the whole spine. The worst setup path is still a 29-stage merge-node
path, now in the first pair node, with 7.5 ps more data delay and 10 ps
more skew. No boundary path is among the worst. Clocking the ingress input
stage from an earlier tap of the tree, as the flow does for the memories,
would take most of the ingress hold buffers back; it was not tried.

On the new lane, built at commit b12d403, the top's shares of the routed
link paths read 237, 200, 176 and 265 ps for columns 0 to 3, credit and
ready 188, 145, 196 and 123 ps, and status 181, 152, 172 and 149 ps. The
top then had 41,370 cells and 6,296.7 um2, setup +121.3 ps at SS and hold
+11.7 ps at FF in the flow. The release run gives its sign-off figures.

3 Memory clock buffers of the lane
==================================

On the new lane netlist a power and drop run (``--only power,ir``) read
4.54 mV (0.65%) on VSS, against 3.54 mV in run 010. The worst point was
two BUFx12 memory clock buffers that detailed placement had put in
neighbouring rows on one VSS rail, at the row end beside the east stream
buffers (x = 129.7 um), up to 5 um of M1 and M2 rail from the last M5
strap. Run 010 had the same buffers one row apart. Against 0.63 V the
lane's drop and the top's 14.23 mV together would have read 2.98%.

Each memory clock buffer is now placed at the M5 strap nearest its pin on
the rows' side of its memory (``flow/cts.tcl``). The lane then read 3.58
and 3.54 mV, at the west stream buffer as in run 010, with setup +88.8 ps
at SS and hold +14.2 ps at FF at sign-off (``--only`` timing).

4 Checks run before the release run
===================================

On the layouts of commit b12d403, ``--only`` runs passed equivalence, RTL,
structure, crossings, placement, macros, grid, routing, power, drop,
corners, parasitics, slack, clocks, electrical, SDC, constraints,
exceptions and the committed views at the lane, and the same at the top
(setup +141.9 ps and hold +9.7 ps on the first build, before the memory
clock buffers moved; slack, clocks, electrical, routing, placement and the
views again on the second, with setup +127.9 ps and hold +11.6 ps). An ``--only``
run of the top does not find the lane's own run, so the top's drop was
judged once with a configuration copy (not committed) that gave each lane
54.611 mW through ``power.macro_mw``: 443.2 mW in all, 14.24 mV (2.034%)
on VDD at lane 1 and 9.04 mV (1.292%) on VSS at lane 2, as in run 010. DRC, LVS, gate-level
simulation and coverage were left to the release run.
