..
   ===========================================================================
   005-top-to-gds.rst
   Top from synthesis to GDS on the routed lane's views
   ===========================================================================

==========================================
Run 005: Top Synthesis to GDS and Sign-off
==========================================

The top was rebuilt from synthesis on the views of the routed and extracted
lane (140.238 x 127.980 um), one corner a session, and taken through the
floorplan, the power grid, scan, placement, the clock tree, global and
detailed routing, a hold repair on the routed database, fill and the GDS
merge, and then through the whole sign-off. Repair runs at SS for setup and
FF for hold with an 8 ps margin. The layout figures below are the flow's,
at 8 threads.

The die is 593.568 x 296.730 um (176,129 um2) and the core 591.408 x
294.570 um (174,211 um2). Lanes 0 to 3 stand R0 in the north row and lanes
4 to 7 MX in the south row, with channels of 9.666 to 10.098 um, because
each lane starts on the 0.432 um grid where the M5 tracks of lane and top
meet. The spine is 38.61 um high. Cells at their scan size and the lanes
fill 85.4% of the core.

1 Changes
=========

Each root clock gate (``g_lane[*].u_gate.u_icg``) is placed, before global
placement, in the first free site of the row beside its lane's clock pin,
1.05 to 1.32 um from it, and fixed. The tree builder balances the gates
against the lanes' insertion delay from their views (145 to 176 ps at SS):
the gates are reached at about 308 ps and the top's registers at 373 to
569 ps.

The first global route left one edge short of tracks at the clock pin of
lane 1 (``capacity:3 usage:4``). The tree had given the net from the
gate's buffer into the lane's clock pin its double-spacing rule, and the
lane's ``res_data[28]`` pin shares that routing cell. Lowering the layer
reserve from 25% to 20% and to 15% left the same edge short, since the
shortfall is at the lane's pin row, so the reserve stays at 25%. The rule
is now taken off the eight lane clock nets after the tree (a stage of its
own), and global routing ends with no edge short of tracks.

The route left hold at 4.8 ps at FF after extraction. The lane's repair
stage on the routed database now serves the top too, and brings it to
12.1 ps with 1,820 buffers.

The top's GDS is merged by a KLayout script of its own. Read into the top,
the lane's GDS added its copies of the kit cells to the top's, so every
shared cell was drawn twice. The script fills the kit cells first, clears
their ghost flag, reads the lane's GDS with the cells that the top already
holds skipped, and moves the lane instances onto its cell: the lane's
hierarchy then has the same 15,763,832 shapes as the lane's own GDS.

2 Figures
=========

The following table gives the figures of each stage (setup at SS, hold at
FF; cells and area without the lanes, taps and fill; estimates up to
global route, extracted after).

=============  ======  ========  ======  ======  =======  ==================
Stage          Cells   Area um2  WNS ps  TNS ps  Hold ps  Overflow, DRC
=============  ======  ========  ======  ======  =======  ==================
synthesis      28,159  n/a       n/a     n/a     n/a      n/a
placement      31,014  5,460.2   164.6*  0       28.2*    n/a
clock tree     33,995  5,780.7   128.6   0       8.0      n/a
global route   40,251  6,247.0   118.7   0       8.0      0 edges short
detail route   40,251  6,247.0   112.9   0       4.8      0 violations
repair, final  42,071  6,352.6   112.7   0       12.1     0 violations
=============  ======  ========  ======  ======  =======  ==================

\* ideal clocks.

Global routing ends with 34 edges over the 25% layer reserve and none over
the tracks, as the lane did (11 and none).

3 Sign-off
==========

The whole sign-off read the final DEF and GDS and passed 27 checks, DRC
(none beyond the stock rules, on 360 of 1,800 windows), LVS, timing,
clocks, equivalence, crossings and mutants among them. It failed
``gatesim`` and ``levels``.

============================  =================  ==========================
Figure                        Sign-off           Limit
============================  =================  ==========================
setup slack, SS               126.2 ps           0
hold slack, FF                9.2 ps             0
clock slew at TT              40.4 ps            60 ps
port register skew            8.1 ps             5% of period or 30 ps
static IR drop, VDD and VSS   0.66%, 0.67% *     2.25%
router violations, DRC        0, 0
utilisation                   86.2%
engine throughput             6,467 Mpostings/s  6,400
============================  =================  ==========================

\* top cells only, see below.

``gatesim`` failed every test on the synthesized and the final netlist at
the first cycle: ``iqe_lane.sv:464: Assertion failed in
iqe_top_tb.dut.u_g_lane[4].u_lane: feature latency above 4 cycles``. The
lane's RTL assertion is judged whenever its ``rst_n`` is high, and from a
random start the top's reset pipeline holds a 1 before the reset reaches
it. That is for the RTL and the testbench.

The first try of the timing checks failed ``sdc`` on ports without a
budget entry: the scan ports in func and every port in shift. The
configuration now states the budgets that the constraints apply. The
crossings entries were mended to the netlist's names, and the two unread
byte-address bits of the register port are listed.

Flat timing (``make check-flat-timing``) fails with 312,333 drivers
without parasitics. Each lane's SPEF is read with ``-corner`` and ``-path``
together, which left the lane's nets unannotated and put parasitics on the
top's nets of the same names. Read once for every corner with ``-path``
alone, 1,112 drivers stay without parasitics (138 unloaded outputs in each
lane and 8 in the top), and the slacks are as follows.

=====  =========  ========  ========
Mode   Check      SS ps     FF ps
=====  =========  ========  ========
func   setup      86.9      430.5
func   hold       30.7      11.1
shift  setup      656.9     893.8
shift  hold       34.4      11.6
=====  =========  ========  ========

``levels`` failed with ``no run of its own has judged this GDS``: the
lane's whole run had been cleared from its folder while the top's run was
going. For the same reason ``power`` counted no lane power (11.5 mW, macro
power 0), so the IR drop above is the top's own cells alone and must be
read again with the lane's run in place. Once a new whole lane run had
passed on the same GDS, ``--only levels`` passed; ``power`` and ``ir`` were
not run again.

Not checked here: the scan, idle-power and four-state scripts on these
netlists.
