..
   ===========================================================================
   integration.rst
   Notes for chip integration of the engine
   ===========================================================================

=================================
Balikesir-IQE Integration Notes
=================================

1 Deliverables
==============

The engine is handed over as one hard top, ``iqe_top``, which holds eight
placements of the hard lane ``iqe_lane``. ``make`` builds every view from
the repository. The following table lists the hand-off views and the targets
that build them.

========================  ==============================================  ===========================
View                      File                                            Target
========================  ==============================================  ===========================
lane GDS                  ``build/iqe_lane/handoff/iqe_lane.gds``         ``make iqe_lane-handoff``
lane abstract             ``build/iqe_lane/abstract/iqe_lane.lef``        ``make iqe_lane-abstract``
lane timing views         ``iqe_lane_slow.lib``, ``_fast``, ``_typical``  ``make iqe_lane-abstract``
lane netlist, SPEF        ``build/iqe_lane/handoff/``                     ``make iqe_lane-handoff``
top GDS, netlist, SPEF    ``build/iqe_top/handoff/``                      ``make iqe_top-handoff``
constraints               ``constraints/iqe_top.func.sdc``,               committed
                          ``constraints/iqe_top.shift.sdc``
memory list               ``build/mem/memories.list``                     ``make mem``
========================  ==============================================  ===========================

The lane's timing views are written one corner a session, from constraints
without driving cells, because a view written with several corners loaded
takes the slow clock-to-output at every corner and hides hold misses at the
top.

2 Memory remap
==============

The memory release withdraws fakeram_256x128. The feature store of each
lane, planned as two 256x128 macros holding two documents a word, is
rebanked onto four fakeram_256x64 macros interleaved by docID: bank
``docID[1:0]``, address ``docID[9:2]``. A lane therefore holds four
fakeram_256x64 and four fakeregfile_128x64, and the engine 64 macros. The
feature read keeps the latency of the original plan, three cycles against a
bound of four.

``mem/release.list`` names every shape of the release with its views.
``mem/release.tcl`` removes the withdrawn shapes listed in
``mem/withdrawn.list`` and writes the list that synthesis and layout read.
``mem/check_netlist.tcl`` fails when a netlist names a withdrawn shape, and
``make mem-test`` shows it failing on a netlist that does.

3 Clocks and resets at the boundary
===================================

``clk`` and ``reg_clk`` enter on the west edge and are asynchronous. Each
lane is clocked through a root clock gate at its clock pin, whose test
enable is ``scan_en``. ``rst_n`` and ``reg_rst_n`` are asynchronous at the
pins and synchronized inside; each must be held low for at least two cycles
of its clock.

The engine has two modes for timing: ``func`` (``scan_en`` = 0) and
``shift`` (``scan_en`` = 1, both clocks at 10 ns). The layout flow times
one set of constraints with ``scan_en`` free.

4 Ports and budgets
===================

Ingress, egress and the register port lie on the west edge within the
spine's height, on M4 and M6. The port budgets are those of the
specification: ingress 600 ps in and out, egress 500 ps in and out, and the
register port 4 ns each way, counted from the mean clock arrival at the
port registers. Each port expects a BUFx2 driver and a 4 fF load.

5 Supplies
==========

The top routes signals on M1 to M7. M8 and M9 carry only the supply mesh,
which the chip feeds from bump pads on a 50 um grid for each rail, the two
rails' grids offset by half a pitch. Each pad is modelled as feed points
2 um apart along the M9 straps of its rail under its 16 um. M7 straps stand
every 3.6 um of each rail and M8 and M9 straps are 2 um wide every 10 um,
because each lane draws about 78 mA at its M6 pins. The static IR-drop
budget is 2.25% at the top and 0.75% in each lane, 3% in all.
