..
   ===========================================================================
   009-top-on-new-lane.rst
   Top laid out again on the lane views of run 008
   ===========================================================================

====================================
Run 009: Top on the Lane of Run 008
====================================

The lane's four status pins changed its views, so the top was synthesized
and laid out again on them (commit 35c1761), with the outline of RTL freeze
taken from the settings. The adapters lost their segment-header counters,
which the lane's ``sts_fed`` and ``sts_postings`` replace.

The following table gives the figures against run 007.

===============================  ===============  ===============
Figure                           Run 007          Run 009
===============================  ===============  ===============
cells, synthesis                 28,020           26,656
cells, placed                    42,557           37,327
repair buffers                   14,272           10,327
setup slack, func SS             +127.5 ps        +156.0 ps
hold slack, FF                   +11.6 ps         +10.9 ps
global route overflow            0                0
router violations                0                0
===============================  ===============  ===============

Flat timing with all eight lane copies passed in func mode (setup +82.6 ps
at SS, hold +10.8 ps at FF). The hand-off constraints of both levels gave
every worst slack of sign-off within 0.000 ps, at each corner and mode.

Flat timing in shift mode had passed on run 007 with a clock on only 648
of the flat design's 70,968 register clock pins. The kit's clock gate
carries its clock arcs under a condition on its enable, which the shift
constraints hold, so every register behind a gate went untimed. The script
now reads the run-time copies of the sequential views that the hand-off
constraint check already used, and fails unless every register clock pin
is reached.

The sign-off checks run on this layout were timing, equivalence, structure,
crossings, size, placement, routing, power, bench and coverage, each
passing (``--only`` runs). The whole sign-off of this layout is run 010.
