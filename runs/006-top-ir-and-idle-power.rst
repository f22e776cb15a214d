..
   ===========================================================================
   006-top-ir-and-idle-power.rst
   Second top sign-off, static drop and idle power of the top
   ===========================================================================

=====================================================
Run 006: Top Static Drop, Idle Power and Flat Timing
=====================================================

The top of run 005 was signed off again once the lane's assertions waited
for the first reset (commit 1f104d5, in a separate work tree so that the
RTL matched the layout). The lane's own whole run had passed just before
(SIGNOFF PASS, 28 checks), so ``levels`` and ``power`` now counted the
eight lanes. The run was stopped after the following results, since both
failures called for a new layout.

==========  ======  =========================================================
Check       Result  Figure
==========  ======  =========================================================
gatesim     pass    16 of 16, both netlists, random and all-ones starts
slack       pass    setup +126.2 ps at SS, hold +9.2 ps at FF
power       pass    lanes counted from the lane's run
ir          fail    VDD 6.50%, VSS 4.82% at ``g_lane[4].u_lane``, limit 2.25%
equiv       fail    the top's netlist had been synthesized again from RTL
                    that the layout did not have yet
lvs         pass
routing     pass
==========  ======  =========================================================

The ``equiv`` failure was no fault of the layout: the top's synthesis had
been run again for the idle-power change below, so ``files.synth`` no
longer matched the final netlist. ``rtl``, which compares the final netlist
with the RTL of the work tree, passed.

1 Static drop
=============

Every lane read between 5.4% and 6.5% of drop, the top's own cells 1.5% to
3%. Each lane draws about 78 mA (54.4 mW, of which 46.9 mW in its
memories) at its M6 pins. The sign-off takes 0.401 ohm a square on M7 to
M9 and 8.2 ohm a cut on V6 and V7. A lane's current runs from the bump
straps on M9 (1.6 um, 0.25 ohm/um) through M8 (alike) and the 0.544 um M7
straps (0.74 ohm/um, one every 10.8 um of each rail) to the lane's pins. A
hand estimate gives about 15 mV in each of the three layers, 45 mV in all,
which matches the 45.5 mV read. M7 takes no wider strap than 0.544 um and
M8 and M9 none wider than 2 um, so the top's grid now has M7 straps every
3.6 um of each rail and 2 um M8 and M9 straps every 10 um: about three
times the conductance in each layer.

2 Idle power
============

``make check-idle-power`` read the idle standard-cell power at 18.7% of
full load (10.14 mW against 54.16 mW), above the limit of 15%, from SAIF
activity of the final netlists. With the lane clocks stopped by their root
gates, the top's registers (5.97 mW) and its clock tree (3.93 mW) made up
the idle power. 2,963 of the top's 9,765 register bits took every clock
edge, and the skid stages' inferred gates stayed open in idle. The top's
RTL now loads those registers under enables, which leaves 840 bits ungated
(commit of the same name), and the check is to be run again on the new
layout.

3 Flat timing
=============

``make check-flat-timing`` timed both final netlists with all eight lane
copies and their parasitics, after the script was mended to read each
lane's parasitics once for every corner. 1,112 drivers carry no
parasitics, all of them outputs without a load.

=====  =======  ========  ========
Mode   Check    SS ps     FF ps
=====  =======  ========  ========
func   setup    +86.9     +430.5
func   hold     +30.7     +11.1
shift  setup    +656.9    +893.8
shift  hold     +34.4     +11.6
=====  =======  ========  ========

Not run on this layout: drc (run 005 passed it on the same routing), the
scan shift and four-state scripts on the final netlists.
