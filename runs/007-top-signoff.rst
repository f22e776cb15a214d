..
   ===========================================================================
   007-top-signoff.rst
   Top on the frozen RTL with the denser grid: whole sign-off
   ===========================================================================

=====================================
Run 007: Top Sign-off on Frozen RTL
=====================================

The top was rebuilt from synthesis on the frozen RTL (commit 6aabe19, the
idle-power enables) with its own grid script (M7 straps every 3.6 um of
each rail, M8 and M9 straps 2 um wide every 10 um), and signed off whole
on commit 61cf0ac. The lane's whole run on the same lane RTL and GDS had
passed before it. The verdict is SIGNOFF PASS: 29 checks passed, and
frozen, antenna, rebuilt, faults and record have nothing to judge.

The following table gives the figures against run 006.

===============================  ===============  ===============  ==========
Figure                           Run 006          Run 007          Limit
===============================  ===============  ===============  ==========
setup slack, func SS             +126.2 ps        +127.5 ps        0
hold slack, FF                   +9.2 ps          +11.6 ps         0
static IR drop (worst rail)      6.50%            2.03%            2.25%
IR drop, lane and top added      n/a              2.54%            3%
power, lanes counted             n/a              442.0 mW
clock slew at TT                 40.4 ps          40.2 ps          60 ps
port register skew               8.1 ps           15.2 ps          30 ps
placed cells (top)               42,071           42,557
utilisation                      86.2%            86.2%
mutants caught                   90% (27 of 30)   93.3% (28)       85%
router violations, DRC           0, 0             0, 0
===============================  ===============  ===============  ==========

The own scripts on the same layout passed: flat timing of both final
netlists with all eight lane copies (func: setup +86.9 ps at SS, hold
+11.5 ps at FF; shift: setup +576.7 ps, hold +12.3 ps), clock trees (top ``clk`` 492.8 to 606.4 ps of
insertion, 113.7 ps of skew; ``reg_clk`` 131.4 to 156.8 ps, 25.3 ps), scan
shift through all 69 chains of the top (71,064 flops) and the 8 of the
lane, the four-state reset check at both levels, SLVT share 0%, channels of
9.666 to 10.098 um, the feature latency of 4 cycles, no withdrawn macro in
any netlist, and the idle standard-cell power at 11.1% of full load (3.79 mW
against 34.19 mW; 18.7% before the enables).

Not run on this layout: nothing of the own scripts; ``make signoff`` as one
command from a clean checkout was not run.
