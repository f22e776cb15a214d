..
   ===========================================================================
   integration.rst
   Notes for chip integration of the engine
   ===========================================================================

=================================
Balikesir-IQE Integration Notes
=================================

The engine is handed over as one hard block, ``iqe_top``, which holds eight
placements of the hardened lane ``iqe_lane`` in two rows and the top logic
in the horizontal spine between them. The chip places four copies of
``iqe_top`` beside its PCIe and DRAM controllers. Each copy takes posting
lists and feature blocks on a 256-bit AXI4-Stream ingress, returns results
on a 128-bit AXI4-Stream egress, and is loaded and started through a
register port on its own clock. Every signal pin lies on the west edge.

The figures in these notes come from run 018, the release run of version
1.2, unless a figure names another run. Release 1.2 kept the RTL,
constraints, pins, floorplan and grid of release 1.1 (run 016), and its
lane layout is byte-equal to that of release 1.1, so the lane figures of
run 016 hold for release 1.2. The top was rebuilt with a new clock tree,
delay cells as the ``s_axis`` port buffers and fewer repair and hold
buffers. Figures that were not measured again on the release 1.2 layouts
name their run. Among them are the drop, the idle power and the flat reset
timing of section 4, item 6. Figures that rest on the memories'
typical-only views are marked as estimates.

The following table gives the main figures of one copy.

==================  ============================================  ==========
Item                Value                                         Run
==================  ============================================  ==========
outline             593.568 x 296.730 um (176,129 um2)            018
lanes               8 of 140.238 x 127.980 um, north row R0,      018
                    south row MX
memories            64, of which 32 fakeregfile_128x64 and 32
                    fakeram_256x64
standard cells      292,645 placed (32,061 top, 32,573 a lane)    018
clocks              ``clk`` 800 MHz, ``reg_clk`` 100 MHz
signal pins         637 on the west edge, M4 and M6               018
signal layers       M1 to M7 (lanes M1 to M6)
supply              VDD and VSS on the M8 and M9 mesh
throughput          6,400 M postings/s (limit 6,400), posting     013
                    latency 5 cycles
power, full load    442.4 mW at TT, estimate                      018
==================  ============================================  ==========

1 Memory remap
==============

1.1 Feature store
-----------------

The memory release withdraws fakeram_256x128, on which each lane's feature
store was planned as two macros holding two documents a word. The feature
store is rebanked onto four fakeram_256x64 macros interleaved by docID. The
document at offset j of a block (j = ``docID[9:0]``) is held in bank
``docID[1:0]`` at address ``docID[9:2]``, and the four banks of 256 words
hold the 1,024 documents of a block exactly. Nothing else in the
architecture changes. A lane holds eight macros and a copy 64.

The following table lists the memories of one lane after the remap.

==================  =============  ======================  ============  ====  ====  ======
Macro               Use            Wrapper                 Size (um)     Pins  Lane  Engine
==================  =============  ======================  ============  ====  ====  ======
fakeregfile_128x64  stream buffer  ``iqe_sram_2p_128x64``  8.36 x 33.6   210   4     32
fakeram_256x64      feature bank   ``iqe_sram_1p_256x64``  16.72 x 42.0  139   4     32
==================  =============  ======================  ============  ====  ====  ======

Each memory has its signal pins on one edge on M4, turned toward the lane's
centre, and the banks stand around the scorer.

1.2 Lane layout by unit
-----------------------

The figure below shows the routed lane of run 016, the release 1.1 layout
that release 1.2 keeps, with each standard cell coloured by the unit whose
instance name it carries. The spine edge, which holds every signal pin, is
at the bottom, as in the north row of the engine. Fill cells and signal and
clock wires are hidden, and of the supply only the M6 straps are drawn, the
lane's top supply layer. The macros are named by role, and each signal pin
is marked below the edge. ``make iqe_lane-picture-units`` draws it with
``scripts/picture_lane.tcl`` and prints the cell counts below.

.. figure:: img/iqe_lane.png
   :width: 100%
   :alt: routed lane with its standard cells coloured by unit

   The routed lane of run 016 (release 1.1), cells coloured by unit, with
   the M6 supply straps and the signal pins.

Flat synthesis keeps unit names on registers and leaves most gates
nameless, so a colour marks where a unit's registers and named cells
stand. The nameless gates, the clock gates, the clock-tree buffers and the
repair buffers other than hold buffers are drawn grey. The stream buffers
and the feature store include the tie cells of their macros' pins. The
total is the final cell count of the lane, and the engine specification,
section 8.4, splits every cell by unit, nameless gates included. The
following table gives the colour key and the cells that each query
matches.

====================  ==========  ===========================================  ======
Unit                  Colour      Instances                                    Cells
====================  ==========  ===========================================  ======
link receiver         green       ``link_rx.*`` and the link pin registers     807
stream buffers        dark green  ``gen_term[t].buffer.*``                     868
decoder 0             cyan        ``gen_term[0].decoder.*``                    579
decoder 1             blue        ``gen_term[1].decoder.*``                    579
decoder 2             teal        ``gen_term[2].decoder.*``                    579
decoder 3             violet      ``gen_term[3].decoder.*``                    579
merge tree            magenta     ``gen_leaf[n].*``, ``root.*``                464
feature store         orange      ``feature_store.*``                          731
term scorers          red         ``gen_scorer[t].*``, with the reciprocal     1,119
                                  tables
score pipeline        lime        ``length_norm.*``, ``tf_delay.*``,           881
                                  ``side_delay.*``, ``score_sum.*`` and
                                  ``score_valid``
top-k list            pink        ``topk.*``                                   790
status and control    brown       ``result_tx.*`` and the status, drain,       115
                                  throughput, reset and ready registers
hold buffers          yellow      ``hold*``                                    284
none                  grey        nameless gates (22,344), clock gates (379),  24,198
                                  clock-tree buffers (136), setup, slew and
                                  port buffers (1,260), remapped gates (79)
total                                                                          32,573
====================  ==========  ===========================================  ======

Postings enter at the link pins, which span x = 77 to 100 um of the spine
edge. The link receiver stands just above the pins, over the west half of
the link pins and the east end of the result pins. Term words cross about
55 um west or east from it to the stream buffers, two on each side edge
with their pin edges facing inward, and the buffers' own cells line those
edges. Each decoder sits beside its buffer, decoders 0 and 2 in the
spine-side corners and decoders 1 and 3 above them. The merge tree fills
the centre between the two decoder columns, 30 to 55 um from the spine
edge, and every decoder adjoins it.

The feature store's registers run as a column up the centre from the merge
tree to the banks, which stand in the far corners from 85 um above the
spine edge, and they also line the banks' pin edges. The pin edge of bank 0
lies about 100 um from the middle of the merge tree, which is why the bank
address is registered on the way (section 1.3). The term scorers spread
over the northern half between the merge tree and banks 0 and 1, with large
grey clusters of nameless gates among their registers. The link receiver's
query registers stand apart from it, up among the scorers, and the score
pipeline runs between the scorers and the top-k list. The top-k list fills
the east side between banks 2 and 3 and buffer 3, and the result sender's
registers lie just below it. The result pins lie between x = 48 and 72 um,
so a result word travels about 100 um from the result sender to its pins,
the longest way from a unit to its pins in the lane. The clock pin and the
scan outputs lie among the result pins.

Since release 1.1 the hold buffers stand almost only along the pin edge of
every macro, in the channels that the floorplan keeps there, where the
memories' 50 ps hold time calls for them. The scan chains follow the clock
tree and need 3 of them (specification, section 8.12). The strip between
banks 1 and 3 above about 110 um holds almost no cells.

1.3 Read latency and refill
---------------------------

Feature latency is counted in clock edges from the cycle in which a matched
docID is registered at the root output of the merge tree. The following
table gives the read pipeline.

====  =======================================================
Edge  Step
====  =======================================================
1     bank address registered toward the macros
2     macros read
3     read data registered beside the banks
4     bank multiplexer output registered at the scorer input
====  =======================================================

The latency is therefore 4 cycles, which meets the bound of 4 that the
original plan met. The address register is kept because the banks stand on
the lane's flanks, far from the merge tree. The term frequencies travel
beside the docID meanwhile. An assertion in the lane holds the bound, and
the feature latency testbench measured 4 cycles as the longest of 400
matches (run 016).

The store is refilled while the previous block is still scored. Word j of
the next block is written once every match of the current block that is
still in the lane (in a stream buffer, the merge tree or the read pipeline)
has an offset above j. Once every segment received before the new header
has drained, the remaining words are written one a cycle. A read takes its
bank ahead of a write in the same cycle, and an assertion checks that no
write overtakes a pending read. The first block after a descriptor is
written at once. Words that cannot be written yet wait in the link
receiver's skid FIFO, and ``lnk_ready`` falls.

1.4 Memory list and check
-------------------------

``mem/release.list`` names the 18 shapes of the release with their LEF,
Liberty and Verilog views, and ``mem/withdrawn.list`` names
fakeram_256x128. At build time ``mem/release.tcl`` (``make mem``) removes
every withdrawn shape from the list, checks that each view of the other 17
exists, and writes ``build/mem/memories.list`` with the removed shapes in
its header. Synthesis and layout read only that list, so a design that
still instantiates fakeram_256x128 finds no view of it and fails in
synthesis.

``mem/check_netlist.tcl`` fails on any netlist that instantiates a
withdrawn shape, and on a netlist that is missing or empty. Synthesis runs
it on every netlist that it writes, and ``make check-withdrawn`` runs it on
the synthesized and final netlists of both levels, none of which names a
withdrawn macro. ``make mem-test`` writes a small netlist with a
fakeram_256x128 instance and passes only if the check fails on it with the
following line.

.. code-block:: text

   FAIL build/mem/test/withdrawn_use.v:3: withdrawn macro fakeram_256x128

2 Boundary
==========

2.1 Pins and port budgets
-------------------------

All 637 signal pins of ``iqe_top`` lie on its west edge between
y = 129.168 and 167.568 um, within the spine's height, on M4 (0.096 um
pitch) and M6 (0.128 um pitch). The spans of the interfaces overlap. The
final DEF holds no supply pin, because the supply is reached on the M9
straps (section 2.6). The following table counts the pins of each
interface from the final DEF.

=============  ===============================  ====  ====  ====  ====  ====  ====================
Interface      Ports                            Pins  In    Out   M4    M6    y (um)
=============  ===============================  ====  ====  ====  ====  ====  ====================
ingress        ``s_axis_*``                     267   266   1     156   111   132.684 to 164.076
egress         ``m_axis_*``                     147   1     146   83    64    133.776 to 146.124
register port  ``reg_req``, ``reg_we``,         80    46    34    41    39    135.756 to 161.552
               ``reg_addr``, ``reg_wdata``,
               ``reg_ack``, ``reg_err``,
               ``reg_rdata``
clocks         ``clk``, ``reg_clk``             2     2     0     2     0     147.084, 152.172
resets         ``rst_n``, ``reg_rst_n``         2     2     0     2     0     154.668, 154.956
scan           ``scan_en``, ``scan_in[68:0]``,  139   70    69    78    61    129.168 to 167.568
               ``scan_out[68:0]``
total                                           637   387   250   362   275
=============  ===============================  ====  ====  ====  ====  ====  ====================

The port budgets are the time left outside the engine, counted from the
engine's mean clock arrival at its registers in the port's domain
(section 2.2). Every port is timed with a BUFx2_ASAP7_75t_L driver and a
4 fF load, and the minimum delay of every port is 0 ps. The following table
gives the budgets of each mode. The budget of ``s_axis_*`` holds for
``s_axis_tready`` too, and that of ``m_axis_*`` for ``m_axis_tready``.

================================  =======  ========  ========  =========================
Ports                             Clock    func      shift     Basis
================================  =======  ========  ========  =========================
``s_axis_*``                      clk      600 ps    600 ps    specification
``m_axis_*``                      clk      500 ps    500 ps    specification
``reg_*``                         reg_clk  4,000 ps  4,000 ps  specification
scan chains 0 to 67               clk      250 ps    4,000 ps  20% and 40% of the period
scan chain 68                     reg_clk  4,000 ps  4,000 ps  40% of the period
``scan_en``                                constant  constant  case analysis
``rst_n``, ``reg_rst_n``                   none      none      asynchronous, section 2.3
================================  =======  ========  ========  =========================

The register port belongs to ``reg_clk``, so its master in the chip must
run on that clock. The scan ports of chains 0 to 67 keep a fifth of the
core period in func, because they reach the lanes' scan inputs across the
die.

Inside a copy each lane's 150 signal pins lie on its spine edge on M5,
between x = 13.068 and 127.212 um of the lane, and its supply on 24 M6
shapes of each rail (run 016). The lane's port budgets give the top 40% of
the period on each side.

2.2 Clocks
----------

The engine has two clocks, asynchronous to each other. The register bridge
is the only path between them. In shift, ``scan_en`` is 1 and both clocks
run at 10 ns, so scan shifts at 100 MHz. Setup uncertainty is 25 ps and
hold uncertainty 8 ps, with 5% OCV. The port budgets count from one
reference register in each clock, the register whose arrival lies nearest
the mean over every register of the clock, the input stage included. A
register's arrival in that mean is the average of its early and late
arrivals, so the 5% derates move the mean by less than 0.5 ps. The maximum
port delays count from the reference register's late arrival and the
minimum delays from its early arrival. The following table gives the clocks
of the engine's layout at each corner in func mode (run 025): the
insertion delay to the registers with the derates, the mean arrival and
the reference register, all after the clock pin. The insertion leaves out
the ingress input stage, which captures ``s_axis`` and is clocked 470.8
to 578.5 ps at SS, ahead of the other registers. Its input paths meet hold with the
delay of their port buffers, which are ``HB4xp67`` delay cells on most
``s_axis`` inputs (engine specification, section 8.12).

===========  ========  ======  =================  ============  ====================================
Clock        func      Corner  Insertion          Mean arrival  Reference register
===========  ========  ======  =================  ============  ====================================
``clk``      1.250 ns  SS      507.3 to 610.0 ps  573.6 ps      station 3 ``u_stage.skid_data[83]``
                       TT      381.8 to 457.7 ps  434.1 ps      ``u_regs.postings_low[83]``
                       FF      309.7 to 370.0 ps  353.6 ps      lane 2 adapter ``credit[21]``
``reg_clk``  10.0 ns   SS      122.0 to 146.0 ps  134.0 ps      ``u_bridge.reg_rdata[23]``
                       TT      89.3 to 106.9 ps   97.6 ps       ``u_bridge.reg_rdata[13]``
                       FF      70.4 to 84.7 ps    76.7 ps       ``u_bridge.reg_rdata[17]``
===========  ========  ======  =================  ============  ====================================

Each lane is clocked through its own root clock gate (an ICG behind
``iqe_clock_gate``), placed in the row beside the lane's clock pin, 1.07 to
1.34 um from it. A ``BUFx12_ASAP7_75t_L`` of its own drives each gate from
the next row on the spine side, which keeps the slew at the gate low. The
lane adapter opens the gate while its lane is in reset, holds link words,
expects credits or shows ``sts_busy``, and keeps it open 15 cycles after the
last of these. A word is sent to a lane only once its gate has been open for
two cycles. The test enable of every clock gate is ``scan_en``, so every
gate is open in shift. Without derates at SS, the top's tree reaches the
lanes' clock pins 385.1 to 393.9 ps after the ``clk`` pin and the top's
registers other than the input stage 546.6 to 581.0 ps after it (run 025).
The lane's own insertion of 185.2 to 207.4 ps (163.6 to 217.7 ps with the
derates) then clocks the lanes' registers about 570 to 601 ps after the
``clk`` pin.

2.3 Resets
----------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
The following table gives what each clears (engine specification, section
2.3).

=============  =======  =============================  ===============================  ============
Reset          Domain   Clears                         While it lasts                   Hold low for
=============  =======  =============================  ===============================  ============
``rst_n``      clk      ingress, stations, lane        ``s_axis_tready`` and            2 ``clk``
                        adapters, lanes, result        ``m_axis_tvalid`` low, register  cycles
                        merge, egress, query           requests answered at once with
                        registers, core half of the    ``reg_err`` and zero data
                        register bridge
``reg_rst_n``  reg_clk  register half of the bridge    ``reg_ack`` low, a request cut   2 ``reg_clk``
                                                       off gets no answer               cycles
=============  =======  =============================  ===============================  ============

The engine specification, section 2.3, gives the clock edges at which the
ports close and the beats and answers that a reset loses. Each reset
passes a two-stage synchronizer (``iqe_sync``) into each clock domain, and
both clocks must run during reset. Once a synchronizer has seen
a reset, it is held inside the engine until the other half of the bridge
has acknowledged it, and the core half is held at least 16 ``clk`` cycles
more, which covers the lane reset pipeline and the link round trip. A
pulse that one synchronizer samples therefore clears both halves, and no
order between the two resets is required. A pulse shorter than one period
of a domain's clock may be missed by the engine as a whole, and then no
state changes.

The first transfer after a reset may be presented in the first cycle after
the reset pin rises. It waits, with ``s_axis_tready`` or ``reg_ack`` low,
until the engine has left reset, and is then taken. Inside the engine the
wire from each reset pin to the first synchronizer stages is bounded to
1,250 ps, and the pins have no timing relation to either clock.

2.4 Duties of the source and sink
---------------------------------

The engine relies on the chip's stream source and sink for the following
(engine specification, sections 4.2, 4.6 and 7.2, and interface
specification, sections 3 to 5).

* The source waits for the acknowledge of the START write, given without
  ``reg_err``, before it sends any beat of that query. A beat for a lane
  that is not open yet is discarded and sets ERROR bit 1.
* The source interleaves lanes. A lane's link takes one 64-bit word a cycle
  and a beat carries four, so one lane alone takes a beat only every fourth
  cycle. A beat for a full lane adapter stops the bus, and beats for other
  lanes wait behind it. The engine rate of 6.4 G postings/s needs every
  lane fed.
* Every beat has ``s_axis_tlast`` high and a stream kind from 0 to 5.
  Other beats are discarded and set ERROR bit 2.
* Each lane's words follow the link order of the engine specification,
  section 4.6. Every range holds a segment for every active term, and every
  payload word that a header announces is sent. A lane that misses one
  waits for it, and only a reset recovers it.
* One query-end beat for each enabled lane closes the query. The egress
  then sends one result packet for each accepted START, and the sink may
  hold ``m_axis_tready`` low for any time without losing an entry.

2.5 Scan
--------

Every flip-flop is a scan flip-flop, and each chain lies in one clock
domain, so no lockup latch is needed inside the engine. ``scan_en`` is held
constant in each mode by case analysis. The chip must change it only
between idle clock cycles, because the layout left the whole core period to
its tree across the spine and none outside. Port ``scan_in[8L + C]`` and
``scan_out[8L + C]`` carry chain C of lane L. The following table gives
the chains and their lengths in the final netlists. The scan shift
simulation of run 016 found the same lengths.

==============  ========  ======  ============================  ===========
Chains          Clock     Count   Flip-flops a chain            Flip-flops
==============  ========  ======  ============================  ===========
0 to 63, lanes  clk       64      964 (963 for C = 0, 2 and 5)  61,672
64 to 67, top   clk       4       2,380 and 2,381               9,522
68, top         reg_clk   1       94                            94
total                     69                                    71,288
==============  ========  ======  ============================  ===========

One load of the longest chain takes 2,381 shift cycles, 23.8 us at
100 MHz. The memories lie outside the chains, and the engine holds no
memory test logic.

2.6 Supply
----------

The top routes signals on M1 to M7 and keeps M8 and M9 for its supply
mesh. Each lane's M6 supply pins join the top's M7 straps that cross them.
The following table gives the top's grid above the lanes
(``flow/pdn_top.tcl``).

=====  ========  ==================  ==========================================
Layer  Width     Pitch of each rail  Use
=====  ========  ==================  ==========================================
M7     0.544 um  3.6 um              straps over the lanes' M6 pins
M8     2.0 um    10 um               horizontal mesh
M9     2.0 um    10 um               vertical straps, VDD at x = 9.08 + 10 k um,
                                     VSS at x = 6.08 + 10 k um
=====  ========  ==================  ==========================================

The drop analysis feeds the mesh as the chip will, from bump pads on a
50 um grid for each rail, the VSS grid offset from the VDD grid by half a
pitch in x and y. Each pad is modelled as feed points 2 um apart over its
16 um, along every M9 strap of its rail under it and no other.
``flow/bump_sources.py`` writes the points from the final DEF into
``[power.sources]`` of ``signoff/iqe_top.toml`` (``make iqe_top-bumps``).
The following table gives the grid that the analysis assumed. It is the
same in runs 013 and 018.

====  ====  ==============  ==================  ===============  ===========
Rail  Pads  Rows x columns  First pad centre    Straps under     Feed points
                            (x, y in um)        a pad
====  ====  ==============  ==================  ===============  ===========
VDD   60    5 x 12          9.08, 48.365        1                540
VSS   72    6 x 12          34.08, 23.365       2                1,296
====  ====  ==============  ==================  ===============  ===========

The static drops of the two levels add. The specification's 3% of each
rail at 0.63 V (18.9 mV) is shared out as 0.70% (4.41 mV) to the lane and
2.30% (14.49 mV) to the top (engine specification, section 8.9). The lane's
drop is measured from its M6 pins and the top's from ideal sources at the
feed points to its own cells and the lane pins. The following table gives
the engine's part of the drop, as shares of 0.63 V.

=====  ======  ================  ================  ==========================  ====
Level  Share   VDD               VSS               Worst point                 Run
=====  ======  ================  ================  ==========================  ====
lane   0.70%   0.57% (3.58 mV)   0.56% (3.54 mV)   stream buffer               013
                                                   ``gen_term[1]``
top    2.30%   2.26% (14.24 mV)  1.43% (9.04 mV)   lane 1 (VDD), lane 2 (VSS)  013
sum    3%      2.83% (17.82 mV)  2.00% (12.58 mV)                              013
=====  ======  ================  ================  ==========================  ====

The drop analysis itself runs at the 0.70 V of the typical corner, at the
currents of the TT power analysis, where the same drops read 0.51%, 2.03%
and 2.55% on VDD. The millivolts are given so that
the chip can set them against its own budget. Note that the drop above the
feed points (bumps, package and the chip's grid) is not in these figures.

2.7 Power
---------

Power was analysed at TT in two ways. Sign-off takes the activity of each
level's workload bench, and counts each lane at the power of its own run.
The idle-power check (``make check-idle-power``) simulates the whole engine
on its final netlists, once over 4,000 cycles of the workload in which every
lane is busy and once with every lane empty and the clocks running. Memory
power rests on the memories' typical-only views, so every figure that
includes it is an estimate. The following table gives the power of one
copy.

================================  ===================  ====================  =====
Figure                            Value                Analysis              Run
================================  ===================  ====================  =====
copy at full load                 442.4 mW, estimate   sign-off              018
top logic at full load            5.7 mW               sign-off              018
lane at full load                 54.6 mW, of which    sign-off              016
                                  46.9 mW memories,
                                  estimate
standard cells, full load         34.45 mW             idle-power check      009
standard cells, idle              3.65 mW              idle-power check      009
idle over full load, cells        10.6% (limit 15%)    idle-power check      009
memories, full load               149.92 mW, estimate  idle-power check      009
memories, idle                    8.25 mW, estimate    idle-power check      009
================================  ===================  ====================  =====

The two full-load figures differ in activity and in the memory model.
Sign-off adds the specification's 3 mW for each fakeram_256x64 and 2 mW for
each fakeregfile_128x64 to the power that the memories' Liberty views give,
and the idle-power check reads the Liberty views alone. The supply should
be planned on the sign-off figure.

3 Hand-off views
================

``make handoff`` builds the views of both levels into ``build/handoff/``
and writes a manifest there that gives the file, size, SHA-256 and commit
of each view. The small views (LEF abstracts, Liberty views and hand-off
SDC) are also committed in ``views/``, so that a chip flow can read them
without a build. The following table lists the views, which are given for
``iqe_top`` and for ``iqe_lane``.

===========  ==============  ==================================================  ============
View         Corner or mode  Use                                                 In views/
===========  ==============  ==================================================  ============
GDS                          layout for the chip merge                           no
LEF                          placement of the copies and routing to their pins   yes
Liberty      SS, TT, FF      timing of the copies, TT also for power             yes
netlist                      chip netlist, simulation and LVS                    no
SPEF         SS, TT, FF      parasitics for timing with the netlists             no
SDC          func, shift     clocks, mode and port budgets of each mode          yes
===========  ==============  ==================================================  ============

SS is the specification's setup corner (0.63 V, 100 C) and FF its hold
corner. The top's GDS holds the lane's GDS as a cell. The kit's memories
ship no layout, so they are empty cells in both GDS files.

The lane's Liberty views are written one corner a session, from constraints
without driving cells, so that the top sees the true fast clock-to-output
of each lane port. The memories have typical timing only, and the
constraints derate them by 10% at every corner, so timing through them is
an estimate in every Liberty view. ASAP7 has one set of extraction rules,
so the three SPEF corners hold the same parasitics. The hand-off SDC holds
the sign-off constraints of one mode written out as plain SDC, with the
port budgets of section 2.1, so that it reads without the sign-off
command's own procedures.

4 Left to chip integration
==========================

The engine was signed off as a block. The following is left to chip
integration.

1. Bumps, pads and package. The drop figures assume the bump grid of
   section 2.6 directly over the engine's M9 straps. The real bump map, the
   package and the drop above the feed points are the chip's.
2. The chip's grid above M9 and the real bump currents. The analysis put
   ideal sources at the feed points. One copy draws about 632 mA at full
   load (442.4 mW at 0.70 V, estimate), and four copies about 2.5 A. The
   engine takes 17.82 mV of VDD and 12.58 mV of VSS below the feed points
   (2.83% and 2.00% of 0.63 V, run 013), and the chip's drop above them
   adds to that.
3. Placement of the four copies. A copy's 637 pins lie on 38.4 um of its
   west edge, so each copy is best placed with that edge toward the fabric
   that feeds it. Orientation, spacing and routing to the pins are the
   chip's. The engine uses every layer up to M7 for signals and M8 and M9
   for its mesh, so any route over a copy must be planned against them.
4. The chip-level clock source and its latency. The chip supplies ``clk``
   at 800 MHz, ``reg_clk`` at 100 MHz and both at 100 MHz in shift. The
   port budgets count from the engine's mean clock arrival at each corner,
   which section 2.2 gives after the ``clk`` and ``reg_clk`` pins.
   The chip's tree must clock the registers at the far end of each port
   that much later than the engine's clock pin, at every corner, or the
   difference must be taken from the 600 ps, 500 ps and 4 ns budgets.
5. Reset generation. The chip holds each reset low for at least two cycles
   of its clock with the clocks running, as section 2.3 gives.
6. Reset constraints. The engine bounds the wire from each reset pin to the
   first synchronizer stages to 1,250 ps, clock latency aside, and gives it
   no hold relation. The timing model writer keeps neither exception, so the
   top's Liberty views give ``rst_n`` and ``reg_rst_n`` ordinary setup and
   hold arcs against ``clk`` and ``reg_clk``. The hold arc asks for about
   487 ps after the ``clk`` edge at SS (run 018), which no asynchronous
   reset can meet, so the chip's constraints must remove it, for a copy
   ``u_iqe`` as follows.

   .. code-block:: tcl

      set_false_path -hold -through [get_pins {u_iqe/rst_n u_iqe/reg_rst_n}]

   The exception is written with ``-through`` so that it also holds in a
   flat analysis, where ``u_iqe/rst_n`` is a hierarchical pin and no
   endpoint. There the timer drops a ``-to`` on it (sta warning 1551) and
   keeps the hold check at the ``clk`` first stages, which then fails by
   up to 429.9 ps at SS and 284.6 ps at FF in both modes from registers
   clocked at the engine's clock pins (run 016). With the top's SS Liberty
   view both forms removed the hold arcs. The setup arcs then time each
   reset as a path of one period of the capturing clock, with the engine's
   clock latency counted. A ``set_max_delay`` to the pins is no direct bound
   on the chip's wire, since the timer adds the arc's setup value (-400 ps
   at SS against ``clk``, run 018) to it.

   The constraints were tried on the engine built flat from the released
   layouts of release 1.1, run 016 (``make check-reset-flat``): the top
   netlist with its eight lane copies, each annotated from the lane's SPEF,
   under a chip wrapper. The wrapper drives ``rst_n`` from a
   ``DFFHQNx1_ASAP7_75t_L`` on ``clk`` and ``reg_rst_n`` from one on
   ``reg_clk``, as the last stages of a chip reset synchronizer would, both
   clocked at the engine's clock pins and joined to the reset pins without
   a wire. The clocks, mode, derates and exceptions are those of the engine's
   constraints of each mode, with its reset exceptions applied through the
   two pins. Func mode was timed at SS, TT and FF and shift mode at SS and
   FF, each mode and corner in a session of its own. Run 018 timed the
   layouts of release 1.2 the same way. The group and lane tables below are
   of run 016, and the table by mode and corner gives both runs. No register of either level has an asynchronous set
   or reset, so every reset is a data path with setup and hold checks, and
   there is no recovery or removal check. Names are those of the final
   netlists inside ``u_iqe``, and the synchronizers and sequencers lie in
   ``u_bridge``. The following table gives the worst setup path of each
   group in func mode at SS.

   ===================================  ====================================  ================================  ==================  ==========
   Path                                 Start                                 End                               Timed by            Slack
   ===================================  ====================================  ================================  ==================  ==========
   ``rst_n`` to ``clk`` stage           chip register on ``clk``              ``u_sync_core_pin_core``          max delay 1,250 ps  1,128.4 ps
                                                                              first stage
   ``rst_n`` to ``reg_clk`` stage       chip register on ``clk``              ``u_sync_core_pin_reg``           max delay 1,250 ps  1,128.1 ps
                                                                              first stage
   ``reg_rst_n`` to ``clk`` stage       chip register on ``reg_clk``          ``u_sync_reg_pin_core``           max delay 1,250 ps  1,133.8 ps
                                                                              first stage
   ``reg_rst_n`` to ``reg_clk`` stage   chip register on ``reg_clk``          ``u_sync_reg_pin_reg``            max delay 1,250 ps  1,133.6 ps
                                                                              first stage
   first to second stage                ``u_sync_core_pin_core`` first stage  its second stage                  ``clk`` period      1,118.0 ps
   second stage to the sequencers       ``u_sync_core_pin_core`` second       ``core_reset_level``              ``clk`` period      1,008.3 ps
                                        stage
   ``core_reset`` to the units          ``core_reset``                        ``g_column[3].u_merge.reset_q``   ``clk`` period      335.4 ps
   units' reset registers               ``u_regs.reset_q``                    ``u_regs.staged_rdata[31]``       ``clk`` period      332.6 ps
   lane reset pin, worst of eight       ``g_lane[5].u_adapter.lane_rst_n``    ``g_lane[5].u_lane/reset_n``      ``clk`` period      913.9 ps
   lane pipeline, every lane            the lane's ``reset_n``                ``link_rx.query_shift[0]``        ``clk`` period      560.1 ps
   ===================================  ====================================  ================================  ==================  ==========

   The worst setup path from the sequencers is the ``core_reset`` row. The
   four crossings of their handshake between the clocks are timed by the
   bridge's bound of 1,250 ps, with 1,132.0 ps of slack at worst
   (``core_reset_level`` to the ``u_sync_core_reset`` first stage).
   The following table gives the worst hold path of each group in func mode
   at FF.

   ===================================  ====================================  ================================  ==================  ==========
   Path                                 Start                                 End                               Timed by            Slack
   ===================================  ====================================  ================================  ==================  ==========
   reset pins to the first stages       chip registers                        the four first stages             false path          none
   first to second stage                ``u_sync_reg_pin_core`` first stage   its second stage                  ``clk`` hold        21.7 ps
   second stage to the sequencers       ``u_sync_reg_pin_reg`` second stage   ``reg_reset_state[1]``            ``reg_clk`` hold    19.6 ps
   sequencers                           ``reg_reset_state[1]``                ``reg_reset_state[0]``            ``reg_clk`` hold    25.4 ps
   ``core_reset`` to the units          ``core_reset``                        ``u_merge_root.reset_q``          ``clk`` hold        39.6 ps
   units' reset registers               ``g_lane[0].u_adapter.reset_q``       ``credit[27]`` of that adapter    ``clk`` hold        28.0 ps
   lane reset pin, worst of eight       ``g_lane[4].u_adapter.lane_rst_n``    ``g_lane[4].u_lane/reset_n``      ``clk`` hold        57.2 ps
   lane pipeline, every lane            the lane's ``reset_n``                ``held_history[3][0]``            ``clk`` hold        52.9 ps
   ===================================  ====================================  ================================  ==================  ==========

   The following table gives the worst slack of all groups in each mode and
   corner. Every timed path passed in both runs. In run 018 the script
   failed all five sessions on one endpoint without a check: the scan
   restitch put ``u_bridge.core_reset_state[0]`` at the end of the chain of
   ``scan_out[64]``, and the wrapper leaves the engine's outputs open, so
   the output buffer ``output5509`` ends a reset path with no check.

   =====  ======  ==========  ==========  =========  =========
   Mode   Corner  Setup, 016  Setup, 018  Hold, 016  Hold, 018
   =====  ======  ==========  ==========  =========  =========
   func   SS      332.6 ps    395.3 ps    48.3 ps    50.5 ps
   func   TT      598.8 ps    651.8 ps    29.2 ps    33.9 ps
   func   FF      745.6 ps    791.6 ps    19.6 ps    20.6 ps
   shift  SS      1,128.1 ps  1,129.2 ps  48.3 ps    50.5 ps
   shift  FF      1,186.0 ps  1,186.5 ps  19.6 ps    20.6 ps
   =====  ======  ==========  ==========  =========  =========

   In func mode the worst setup path is ``u_regs.reset_q`` to
   ``u_regs.staged_rdata[31]`` in both runs, and in shift the path from
   ``rst_n`` to a first stage under its bound of 1,250 ps.

   In shift every clock has a period of 10 ns, so the worst setup paths are
   those under the bounds of 1,250 ps. The kit's scan flip-flops keep a
   setup and a hold arc on D that no condition on SE removes, so the reset
   paths are timed in shift as in func, and hold is the same in both
   modes. Scan inputs are left out of every table, because their
   paths carry scan data in shift and no reset in func. The following table
   gives the path into each lane in func mode, from its adapter's
   ``lane_rst_n`` through the lane's ``rst_n`` pin to the lane's reset
   register, and the clock arrival at that register.

   ====  ==========  =========  =================  =================  =================
   Lane  Setup, SS   Hold, FF   Clock arrival, SS  Clock arrival, TT  Clock arrival, FF
   ====  ==========  =========  =================  =================  =================
   0     955.8 ps    67.1 ps    507.6 ps           384.8 ps           314.9 ps
   1     914.8 ps    82.8 ps    490.2 ps           370.2 ps           301.6 ps
   2     939.3 ps    77.2 ps    498.0 ps           375.0 ps           304.6 ps
   3     935.3 ps    66.3 ps    485.6 ps           368.0 ps           301.5 ps
   4     941.3 ps    57.2 ps    510.7 ps           388.3 ps           318.1 ps
   5     913.9 ps    82.5 ps    490.8 ps           370.9 ps           302.3 ps
   6     946.4 ps    72.9 ps    498.2 ps           375.3 ps           304.8 ps
   7     926.7 ps    69.2 ps    485.5 ps           368.0 ps           301.4 ps
   ====  ==========  =========  =================  =================  =================

   The chip's wire from its reset synchronizer to each pin may take the
   slack of the pin paths at SS, 1,128.1 ps for ``rst_n`` and 1,133.6 ps
   for ``reg_rst_n``, beyond the synchronizer's own clock-to-output into
   the pin (66.5 ps and 60.3 ps for the register above). The engine's part,
   from the pin through its input buffer to the first stages, is 31.9 ps
   for ``rst_n`` and 32.2 ps for ``reg_rst_n`` at SS. The hand-off SDC
   refers the pins' input delay to a register clock pin, so the arrival
   that ``make reset-budget`` gives on the release 1.2 views (571.0 ps for
   ``rst_n`` at SS, run 018) holds that register's clock latency (538.8 ps)
   and is no measure of the wire.

   The constraints leave the following uncovered.

   * Hold at the reset pins is a false path in both the engine's and the
     chip's constraints. A pin that changes near a clock edge can leave a
     first stage metastable or move the release by one cycle. The two-stage
     synchronizers cover the first, and the bridge handshake with its hold
     of 16 ``clk`` cycles covers the second.
   * The reset handshake inside the bridge crosses between the clocks at
     the first stages of ``u_sync_core_reset``, ``u_sync_core_saw_reg``,
     ``u_sync_reg_reset`` and ``u_sync_reg_saw_core``, bounded to 1,250 ps
     with no hold check. With the four pin synchronizers these are the
     only endpoints of the reset fan-out (5,488 in all) without a hold
     check, and none lacks a setup check. They are covered by the
     synchronizers and by the top testbench runs ``core_reset``,
     ``reg_reset`` and ``short_pulse``.
   * The chip's wire and its reset synchronizer are not in the netlist. The
     chip must time them within the slack above.
   * The release across the eight lanes is not skewed by a cycle. Every hop
     from ``core_reset`` to a lane's reset register is timed within one
     ``clk`` cycle, every lane's reset passes the same three registers
     (``core_reset``, the adapter's ``reset_q`` and ``lane_rst_n``), and
     the clock arrival at the eight reset registers spreads 25.2 ps at SS,
     20.3 ps at TT and 16.7 ps at FF. The equal register count rests on the
     RTL and is not checked by a timing tool. The lane's clock gate is open
     during reset and 15 cycles after it, and the top testbench runs
     ``core_reset`` and ``reg_reset`` each end with a whole case.
   * The order of ``rst_n`` and ``reg_rst_n`` has no timing relation. The
     bridge handshake makes every order work (section 2.3), and the top
     testbench runs named above cover it.
   * The pulse width at the pins is not checked. It is the chip's duty of
     item 5.
   * The reset fan-out to the engine's output ports is not timed under the
     wrapper. The port budgets of section 2.1 in the engine's sign-off
     cover it inside the engine, and item 10 outside it.
   * Shift mode was not timed at TT.

7. DFT at the chip level. Four copies bring 276 uncompressed chains of up
   to 2,381 flip-flops. Scan compression, chain stitching across the copies
   (with lockup latches where a chip chain crosses clock domains), the
   ``scan_en`` and test-clock trees, ATPG patterns and coverage, and test
   of the 256 memories are the chip's. The engine verified the shift
   through every chain by simulation only (run 016).
8. The memories' real views. The memories have typical-only Liberty views
   and no layout, and their power comes from those views and the
   specification's 3 mW and 2 mW a macro. Timing through them, power and
   drop are therefore estimates. Their real views must replace these, and
   the timing, power and drop analyses must be run again on them.
9. DRC and LVS of the merged chip. The engine's DRC ran the kit's deck on a
   sample of windows (39 of the lane's 195 and 360 of the top's 1,800 in
   run 010) and did not judge rules that stock blocks break too.
   Its LVS traced metal and vias to the cells' pins without a device-level
   deck, with the memories as black boxes. Full DRC, antenna checks and LVS
   of the merged chip, with the memories' layouts, are the chip's.
10. Timing of the chip. The engine's ports are timed only against the
    budgets of section 2.1. The paths to and from the PCIe and DRAM
    controllers and the chip's register bus, at every corner and with the
    hand-off views of all four copies, are the chip's.
11. Stopping the clocks of a whole idle copy. Inside a copy only the lanes
    are gated, and an idle copy still clocks its top logic (section 2.7).
