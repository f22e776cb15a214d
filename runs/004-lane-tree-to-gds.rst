..
   ===========================================================================
   004-lane-tree-to-gds.rst
   Lane from placement to GDS and its first sign-off
   ===========================================================================

=============================================
Run 004: Lane Clock Tree to GDS and Sign-off
=============================================

The lane at ``TOPK_DEPTH`` = 16 (30,351 cells from synthesis, LVT only) was
taken from placement through the clock tree, global and detailed routing, a
hold repair on the routed and extracted database, fill and the GDS merge,
and then through the whole sign-off. Repair runs at both corners in one
session: setup is judged at SS and hold at FF with a 14 ps margin.

Three faults were found and mended on the way.

The first detailed route stopped with ``DRT-0073``: 852 memory pins had no
access point. The memories' M4 pins lie 0.012 um above multiples of the M4
track pitch (0.048 um) from the macro origin, and the floorplan had placed
the macros at y = 1.080, 35.760 and 84.900 um, off that grid. The floorplan
now rounds each memory's y to a multiple of 0.048 um (1.104, 35.808 and
84.864 um), and the route is clean after six iterations.

On the first tree the memory clock pins were hung directly on the nearest
register leaf net. A feature bank then sat 47 um from its leaf buffer with
two 25 fF pins on it, its clock pin saw 162 ps of slew and was clocked
120 ps after the registers, and the fast-corner hold into the memories
started at -69 ps. Hold repair placed 4,156 buffers. Each memory clock pin
now has a BUFx12 of its own beside it, fed from the net above the nearest
ungated leaf buffer, and the HB delay cells are allowed in hold repair.
Hold repair then placed 2,951 buffers, of which about 2,400 sit on scan hops
(QN straight to SI) and most others on memory inputs, whose hold time is
50 ps.

After detailed routing the extracted hold slack at FF was 9.7 ps, short of
the 14 ps margin. The ECO stage repairs hold on the routed database with
the extracted parasitics, legalizes only new and resized cells, and routes
the changed nets again: 1,059 buffers, no router violation, 14.8 ps.

The following table gives the figures of each stage (setup at SS, hold at
FF; flow estimates up to global route, extracted after).

=============  ======  ========  ========  =======  ========  =========
Stage          Cells   Area um2  WNS ps    TNS ps   Hold ps   Overflow
=============  ======  ========  ========  =======  ========  =========
placement      32,119  5,224.0   87.6 *    0        n/a       n/a
clock tree     35,013  5,420.6   69.3      0        14.0      n/a
global route   35,491  5,446.8   80.8      0        14.0      0
detail route   35,491  5,446.8   86.7      0        9.7       0
ECO, final     36,550  5,508.4   86.6      0        14.8      0
=============  ======  ========  ========  =======  ========  =========

\* ideal clocks.

The whole sign-off read the same layout as follows.

============================  =================  ==========================
Figure                        Sign-off           Limit
============================  =================  ==========================
setup slack, func SS          91.9 ps            0
hold slack, func FF           14.3 ps            0
clock slew at TT              40.2 ps            60 ps
clock skew                    16.9 ps
port register skew            7.9 ps             5% of period or 30 ps
router violations, DRC        0, 0
utilisation                   54.7%
static IR drop                0.51%              0.75%
SLVT share                    0%                 35%
power                         54.4 mW            (46.9 mW in the memories)
============================  =================  ==========================

The first whole run failed on three checks. ``sdc`` found no
``[[timing.port]]`` entry for the lane's ports (``no [[timing.port]] gives
input_ns (the SDC has [0, 0.5] ns against the mean clock arrival at SS)``,
and alike for outputs, drivers and loads). The configuration now states the
budgets that the constraints apply: 40% of the period on each side, against
the mean clock arrival, driver BUFx2 and 4 fF. ``--only sdc`` then passed 20
of 20. ``record`` wanted this block's row in the sign-off table. ``gatesim``
failed on every test of both netlists at cycle 1, from a start state of
ones or a random one (``BENCH FAIL outputs not quiet in reset: ready 0
valid 0 busy 0 error 1 credit 0000``); the synthesized netlist failed alike,
so this was left to the testbench and the RTL.

A second whole run, with ``--record``, read the same layout (the DEF, GDS
and netlist are bit for bit those of the first) after the testbench had
changed. It passed 27 checks, gatesim and sdc among them, wrote the row of
the sign-off table, and failed only ``mutants``: 83.3% caught against the
85% bar, 25 of 30, with a new survivor in the decoder (``gen_term[2].decoder.pop
inverted``). The first run had caught 86.7%. That is the testbench's to
answer.

Not checked here: the top against these views, and flat timing across the
hierarchy. The memories have typical timing only, so paths through them are
estimates.
