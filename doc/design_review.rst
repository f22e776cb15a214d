..
   ===========================================================================
   design_review.rst
   Review findings of the architecture plan
   ===========================================================================

=========================
Design Review of the Plan
=========================

1 Scope
=======

The architecture plan was reviewed before design work against the
requirements alone. The review worked concrete cases through the plan and
kept only faults that it could show. A second review of the plan followed,
also by reading alone. Each finding below gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Test names are those of the testbench run lists (``tb/README.rst``) and
of the run records in ``runs/``.

2 First review
==============

The following table holds the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The lane refuses a feature header mid-block. Its registered
       ``lnk_ready`` reaches the adapter late, and the words sent meanwhile
       overwrite the pin register. The result link drops or repeats an entry
       the same way.
     - high
     - Every link receiver and every result input of a merge node holds a
       skid FIFO as deep as the ready round trip, and ready is an advance
       permission (specification, section 3.3).
     - Lane runs ``feature`` (feature headers mid-block, words after
       ``lnk_ready`` falls) and ``random`` seeds 1 to 3 (random
       ``res_ready``), each with a scoreboard that takes every word
       exactly once.
   * - R2
     - At a range end both heads hold 0xFFFFFFFF, the node emits on
       equality, and the top-k list takes document 1023's features. A
       one-term query passes it straight through.
     - high
     - The segment end is a flag beside the docID. Two ended inputs pass one
       end flag without a match. No docID is reserved.
     - Lane run ``directed`` (one to four terms over 10 to 12 ranges, fewer
       matches than the list holds, postings at offsets 0 and 1023)
       and ``workload`` (lane figure 801, run 004).
   * - R3
     - A lane with no match has no entry to carry ``res_last``, so its
       column node waits forever. A lane left out of the next query drains
       the previous query's list.
     - high
     - START latches the lane mask. Each list starts with a count word that
       carries ``res_last`` when empty. Nodes add counts and treat a
       masked-out lane as empty. A descriptor clears the top-k list.
     - Top run ``directed``: a lane without a match, a short lane, masks 0x01
       and 0x81 after a full query, and a query without a match
       anywhere.
   * - R4
     - Lane 0's next feature block waits about 1,000 cycles for its current
       block to end, and the ingress stalls for every lane; the engine falls
       to about 57% of its rate.
     - high
     - The feature store is refilled behind the current block, with reads
       ahead of writes. The source interleaves lanes.
     - Top run ``workload`` with staggered block boundaries (engine figure
       6,467); the lane's assertion that no feature write overtakes a
       pending read, in every run.
   * - R5
     - A 127-word segment fills the 128-word buffer, so the next range
       arrives only after the current one drains, about 8 cycles a range.
     - medium
     - Segments are at most 63 payload words, and the decoder predecodes the
       next header.
     - Lane run ``workload`` over more than eight ranges a block (lane figure
       801); the decoder's full-rate assertion, in every run.
   * - R6
     - With toggles, a core reset after an odd number of accesses replays
       the last START, and a write answered with ``reg_err`` is performed
       after reset.
     - high
     - Four-phase handshake of levels. Both resets reach both domains and
       clear both halves. While the core is in reset the register side
       answers ``reg_err`` with zero data.
     - Top runs ``core_reset`` and ``reg_reset``: each reset alone in mid-
       traffic, requests from three cycles before to three after each
       edge after odd and even access counts, and an access in the
       first cycle after each reset.
   * - R7
     - With W = 8 and tf = 1,000 in Q8.8, W x tf saturates and the term
       scores 0.26 instead of 7.99.
     - high
     - r = tf x recip(tf + K) in Q0.16, then W x r, with the table indexed
       by the normalized tf + K (specification, section 5).
     - Lane run ``directed`` (tf 1, 128, 1,000 and 65,535 at the smallest and
       largest length); ``model/test_model.py``.
   * - R8
     - A two-term descriptor replaces a running four-term query. The words
       in the term 2 and 3 buffers are never decoded, no credit returns, and
       the held beat stalls all eight lanes.
     - high
     - START is refused while a query is in flight. A lane drops a
       descriptor that arrives while busy and pulses ``sts_error``.
     - Top run ``review`` (START mid-query refused, result unchanged, ingress
       still flowing); lane run ``errors`` (descriptor while busy).
   * - R9
     - Macros draw 160 mW on 0.15 mm2, and with one feed point per bump the
       top reads 2.7 to 3.1% of drop, all of the 3%.
     - high
     - Budget split 0.75% lane and 2.25% top. Each bump pad on a 50 um grid
       is modelled as feed points along the M9 straps under it.
     - Sign-off ``ir`` of the lane: 0.51% against 0.75% (run 004). The top's
       run is listed in the README.
   * - R10
     - A lane closed at exactly 8 ps of hold reads 4 to 6 ps worse in flat
       timing, and views written with ``set_driving_cell`` hide up to 23 ps.
     - medium
     - The lane repairs hold to 14 ps. Lane views are written one corner a
       session from an SDC without ``set_driving_cell``.
     - The lane's flow repairs hold to 14 ps (run 004: +14.3 ps at FF in
       sign-off); ``scripts/flat_timing.tcl`` across all eight copies
       at FF in both modes.
   * - R11
     - With ``scan_en`` held at 1 in the flow, an ICG passes no edge, so
       chain hops behind every gate go unrepaired.
     - medium
     - The flow times one SDC with ``scan_en`` free. Only sign-off's modes
       set it by case analysis.
     - The flow's constraints leave ``scan_en`` free; the lane's sign-off
       hold in ``shift`` at FF passes (run 004), and the placement
       report times a chain hop through an SI pin.

3 Second review
===============

The following table holds the findings of the second review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - START is accepted while the previous query is still in the result
       merge, for other lanes or for the same lanes once their lists fit in
       the merge inputs under back-pressure. The new mask changes under a
       result that has not left, and that result is lost or wrong.
     - high
     - START is refused from an accepted START until the ``m_axis_tlast``
       beat of its packet is accepted. The query tag is latched with the
       mask.
     - Top runs ``review`` and ``random``: a second START for other lanes
       while the first packet is held by ``m_axis_tready`` is refused
       until its ``m_axis_tlast`` beat.
   * - C2
     - Nothing ends a block. A source that sends a range, the next feature
       block and then the block's last range deadlocks the ingress, and a
       lane that took an empty buffer as the end would overwrite live
       features.
     - high
     - A feature header follows every segment of the previous block and
       ends it. Once the earlier segments drain, the rest of the block is
       written. A later segment of the old block is malformed.
     - Lane run ``directed`` (each feature header right after the last
       segment of the previous block, refill behind the current block)
       and ``errors`` (a segment of the old block after a new header
       is malformed).
   * - C3
     - Beats for a lane without an open query fill its buffer and adapter,
       START is then refused, and the ingress stalls until reset.
     - high
     - A lane is open from an accepted START to its query-end beat. Beats
       for a closed lane are discarded and flagged. The source waits for the
       START acknowledge.
     - Top run ``review``: beats before START and after a lane's query end
       are discarded with ERROR bit 1, and the next START is accepted.
   * - C4
     - A core reset shorter than a ``reg_clk`` period is missed by the
       register half, whose request is then executed after the reset. A
       one-period register reset lets a completed write execute twice.
     - high
     - Each reset is held until the other half acknowledges it, the core
       half at least 16 more cycles, and the core half leaves reset only
       with the request level seen low.
     - Top run ``short_pulse``: ``rst_n`` low for four ``clk`` cycles between
       two ``reg_clk`` edges and ``reg_rst_n`` low for one period,
       during a QUERY write and during START; no write is done twice
       or late and no START is replayed.
   * - C5
     - The throughput figures add the four decoders, so a lane at half rate
       passes on four-term queries.
     - medium
     - The figures are measured on one-term and multi-term queries and the
       lower is reported. Each decoder asserts one posting a cycle while it
       has a complete posting and its consumer is ready.
     - Lane and top runs ``workload`` print the lower of the one-term and
       multi-term figures (lane 801 one-term against 1,910 multi-
       term); the decoder's full-rate assertion.

4 Throughput status
===================

The following table holds the finding that added the lane's throughput
status ports after RTL freeze. The change was reviewed as the plan was, and
the second table holds that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - POSTINGS counts the postings announced in the segment headers sent
       and FED the cycles with a term word outstanding, so a one-term lane
       reports more than one posting a cycle (lane ``workload`` 801, run
       004). The refill at the start of each block, two cycles of it in the
       stream buffer macro, and the late header after an empty segment are
       hidden from the figure.
     - medium
     - The lane reports ``sts_fed`` and ``sts_postings`` from its stream
       buffers and decoders, and the adapter counts delivered postings in
       fed cycles only (specification, section 9). A word that finds its
       stream buffer empty bypasses the macro, and a header that finds the
       segment registers free is loaded into them at once.
     - Lane and top runs ``workload`` (one-term figure at or below 800),
       the lane and top runs of the bench lists with the new ports, and
       the four-state check of the lane.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - With fed cycles as section 9 defines them, each block start costs
       five fed cycles before its first posting leaves the decoder, so a
       one-term lane reads at most 800 P / (P + 5 B) for P postings in B
       blocks: 795.9 on ``workload_1term`` (6,809 postings over 6,844 fed
       cycles), under the goal of 800, and the engine under 6,400.
     - high
     - The definition is kept, since those cycles hold data and deliver
       nothing. The miss stands in ``signoff/pending`` with its figure and
       cause; the five cycles are the decoder's pipeline from the stream
       buffer to its output.
     - Lane and top runs ``workload``
   * - U2
     - Four new lane pins make the lane's views and the figures of runs
       004 and 007 stale, and the top gains paths from the lane pins to
       the adapters.
     - medium
     - Lane and top laid out again on the new RTL, views rewritten, flat
       timing run through the ``sts_*`` pins.
     - Runs 008 and 009, flat timing, report excerpts
   * - U3
     - A one-term query with a malformed segment (a header announcing five
       postings over no words) delivers fewer postings than announced, so
       POSTINGS is not exact there.
     - medium
     - The specification and interface state exactness for well-formed
       segments only, and a bound otherwise.
     - Lane and top benches, POSTINGS checks
   * - U4
     - Section 8.7 and the integration notes still count 146 lane pins.
     - low
     - Updated to 150 pins, 14.4 um of edge, 12.6% of the slots.
     - Floorplan check on the new layout
   * - U5
     - POSTINGS cleared K cycles before FED reads K more postings than fed
       cycles, so the ratio can exceed 800 on a one-term query.
     - low
     - The interface states that both counters are cleared and read while
       no query is in flight.
     - Top bench, counter reads between queries
   * - U6
     - No bench reads ``sts_fed`` or ``sts_postings``, and the four-state
       benches leave them out.
     - low
     - The lane bench forms its figure from both ports and checks them,
       and the four-state benches watch them.
     - Lane bench runs, four-state runs
   * - U7
     - Sections 7.1 and 8.4 say that the stations register every lane
       status signal, and count adapter segment counters that are gone.
     - low
     - Text corrected.
     - none

5 Posting latency and the rate measure
======================================

The following table holds the finding that changed the measure of
section 9 of the specification after run 010. The change was reviewed as
that of section 4, and the second table holds that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - A term counts as fed from the cycle a word reaches its stream
       buffer, so every refill pays the decoder pipeline as lost
       throughput. A block start always follows a feature load, which
       leaves the buffers empty, so no pipelined lane can read 800 on a
       one-term query (795.9, run 008), and the engine lost 307 cycles
       (6,243.8, lane 6 at 726.7 after the ingress paused it).
     - high
     - The posting latency L of 5 cycles is specified apart from the rate
       (specification, section 9.1), and a term counts as fed in cycle t
       when it held a posting in cycle t - L. The lane counts payload
       words apart from segment headers and delays its held state by three
       registers for each term.
     - Lane runs with the posting latency check at every block start and
       refill; postings outside fed cycles; first posting in the first fed
       cycle; lane and top runs ``workload`` (800.0 and 6,400.0).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - A refill behind a word that holds no posting (the header of an empty
       segment, or a payload word after the last posting of a segment,
       which the format allows) is later than L, and such cycles count as
       fed without a posting. The figure can only be lower.
     - low
     - Stated in sections 9.1 and 9.2. The workloads hold no such word;
       random runs show 8 to 23 of these cycles a run.
     - Lane runs ``random``; the latency check sets such words aside and
       counts them
   * - W2
     - If a segment header were counted as a payload word, a term would be
       fed with no posting in it, and the count could not return to zero.
     - medium
     - The link receiver flags header words to the count, and an assertion
       in the lane fails when the decoder takes a payload word that was
       never counted.
     - Every lane run (the assertion); seen to fail with the header flag
       forced high
   * - W3
     - The first posting check of the lane bench allowed five fed cycles
       without a posting at each block start, which the new measure makes
       loose: a lane that counted a term fed one cycle early would pass.
     - medium
     - The check now wants a posting in the first fed cycle, and a new
       check fails on any posting delivered outside a fed cycle on a
       one-term query, so L stated one cycle off fails either way.
     - Lane bench with ``+posting_latency`` one cycle off (fails as it
       must), lane runs ``workload`` and ``random``
   * - W4
     - The status logic changes the lane's netlist after RTL freeze, so
       every layout, view and figure of run 010 is stale.
     - medium
     - Both levels are laid out again, the views rewritten and the whole
       sign-off run from a clean checkout.
     - Release runs (runs 012 and 013)
   * - W5
     - A word that reaches an empty stream buffer while a read is pending
       takes the macro path, two cycles longer, and was the suspected cause
       of lane 6's lost cycles.
     - low
     - None needed. A word that meets a drained term always finds the
       macro empty and no read pending, so no refill takes the macro path.
       A bypass behind a pending read was tried, moved no figure and was
       left out.
     - Lane runs ``workload`` and ``random`` with the latency check
   * - W6
     - A stuck bit of one term's payload word count keeps that term fed
       after it drains, or before its first header, and survived the lane
       bench (mutant 0 of the new draw).
     - medium
     - Two port checks added to the lane bench: ``sts_fed`` low from the
       second cycle in which every credit is home and every announced
       posting delivered, and low while an active term has had no header
       that announces a posting.
     - Lane mutants (28 of 30 caught, control mutants all caught)

6 Fed checks on multi-term queries
==================================

The following table holds the findings on the fed checks of queries with
more than one term, which the benches met only through the counter bounds
before. Each fault is caught by the case named in its row, and the
relations are derived in the specification, section 9.5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - X1
     - Term 2's stream buffer never takes the bypass (lane mutant 1,
       ``!read_pending`` stuck at 0 in ``bypass``), so every refill of
       term 2 takes 7 cycles where L is 5, and the lane counts term 2 as
       fed two cycles before its posting reaches the head. Only the
       posting latency check caught it, in the bench build with the lane
       probes, which sign-off does not make, and term 2 is active only in
       queries of three and four terms, where the port checks gave no
       bound.
     - medium
     - Aligned cases, whose terms carry the same postings sent in turns
       in term order, and the relation of section 9.5 checked in every fed
       cycle at the lane's ports: k postings from the third cycle of a fed
       run, k or k - 2 in its first two cycles, and no more fed cycles
       than postings of a term.
     - Lane runs ``aligned`` (fail on the RTL copy without term 2's bypass,
       built without the probes); top run ``aligned`` (fails on the same
       copy by FED n above the postings of a term); sign-off mutant check
   * - X2
     - Term 3 of lane 1 reads its window condition inverted in
       ``holding`` (top mutant 32), so the lane is fed while term 3's
       window is empty and not fed while it holds postings. Only FED 1
       changes, and the top bench bounded FED n on multi-term queries only
       by the counter bounds.
     - medium
     - Top case ``aligned`` with the counter relations of section 9.5 on
       every aligned lane after each query, beside lanes that run
       arbitrary lists.
     - Top run ``aligned`` (fails on the RTL copy with lane 1's term 3
       inverted); lane runs ``aligned`` on the same change; sign-off
       mutant check where its draw holds top 32 (CI run of fd303e4;
       ``tb/README.rst``, section 4.1)
   * - X3
     - A multi-term lane whose term words arrive further apart than a
       window lasts is never fed: each term's window runs dry into its
       output queue while it waits for its partners, and every posting is
       delivered in unfed cycles. FED n and POSTINGS n then read 0 and any
       relation between them holds. The first top case, with one word a
       beat, read 0 on every lane.
     - low
     - Stated in section 9.5. The top case sends four words of a term a
       beat, and both benches fail an aligned query that was never fed.
     - Top run ``aligned``; lane runs ``aligned``
   * - X4
     - The one-term rule that no posting is delivered outside a fed cycle
       does not hold on multi-term queries, aligned ones included: a term
       held back by the merge tree empties its window into its queue, and
       the leaf that restarts first delivers up to two postings of each
       term before the last term is fed.
     - low
     - Stated in section 9.5. The relations count fed cycles alone, and
       the lane bench prints the postings delivered in unfed cycles.
     - Lane runs ``aligned``

7 Scan stitch order and input stage clock
=========================================

The restitch of the scan chains after the clock tree, the earlier clock of
the ingress input stage and the hold margins of release 1.1 were reviewed
from the specification and the change alone (commits 675cacb and 47d2598),
by reading and without tools. The following table holds the findings, each
with the fix that followed and the run that covers it. Run 015 is the
development run of the change and run 016 the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Y1
     - The 2 ps hold margins rest on flat timing reading lane hold within
       0.04 ps of the lane alone, while section 8.10 still gave 4 to 6 ps
       worse, and the settings cited the wrong section. A scan hop
       between subtrees with 3.6 ps alone would read below 0 in flat
       timing, as would memory inputs.
     - high
     - The 4 to 6 ps came from the flat script, which loaded both corners
       in one session, so the lane copies' parasitics reached the slow
       corner alone. Flat timing now runs one corner a session (commit
       5bfde60). Section 8.10 gives the endpoint comparison and the
       margins, and the settings cite it.
     - Run 015: every lane endpoint at FF within 0.04 ps of the lane
       alone, classes in section 8.10; flat timing of runs 015 and 016,
       both modes, both corners
   * - Y2
     - The walk back from ``scan_out`` passed every buffer, so a
       placement repair buffer that also fed logic could be moved to the
       new last flop, which changes the function.
     - high
     - The walk stops at a net with other loads (commit 0626cd7).
     - Equivalence of the final netlists in run 016; scan shift through
       every chain
   * - Y3
     - The walk puts each chain's latest flop first and its earliest
       last. Chain ends are port registers, which sign-off holds within
       62.5 ps of the mean at the top, and the top's registers spread over
       about 100 ps.
     - high
     - The flops of a chain nearest the domain's mean arrival take both
       ends, the end never on a synchronizer's first stage (commit
       0626cd7).
     - Sign-off ``clocks`` port skew in run 016
   * - Y4
     - The target of the input stage is computed before the stage moves,
       and the stage moves the mean that the input delays count from. The
       chip's constraints could then carry a stale latency.
     - medium
     - The constraints are read again after the stage moves, the hand-off
       constraints are written from the final layout per corner, and
       ``make check-handoff-sdc`` holds their worst slacks to sign-off's
       within 1 ps. The stage is held no later than the mean at both
       corners rather than 15 ps before it (commit 0626cd7).
     - ``check-handoff-sdc`` in run 016
   * - Y5
     - A clock gate moves with the stage registers behind it and takes
       every other register behind it along. A register behind a gate and
       a buffer stops the stage with an error.
     - medium
     - None needed on this netlist: all 533 registers behind the stage's
       buffers are ``u_ingress.u_input`` registers (run 015), and the
       enables' gating checks are timed by sign-off. A netlist with a
       buffered gated register would stop the run, not pass it.
     - Run 015 list of moved registers; sign-off ``slack`` (gating) in
       run 016
   * - Y6
     - Paths captured by the early stage lose setup, its loads lose hold,
       and the scan hop that leaves the stage's branch may need several
       delay cells.
     - medium
     - Timed in both modes at every corner by sign-off and flat timing.
       The station side of the stage carries most of the top's remaining
       functional hold buffers (section 8.12).
     - Sign-off ``slack`` and flat timing in run 016
   * - Y7
     - The stage script went on when the tree's root was reached short of
       the target, and the loop of buffers in front did not check the
       lead again.
     - medium
     - Both fixed: the run stops at the root, and a buffer in front is
       kept only while the stage stays no later than the mean (commit
       0626cd7).
     - Run 015 log of the clock-tree stage
   * - Y8
     - The change adds buffers to the tree and a load on a trunk net, with
       no check of skew and slew afterwards.
     - medium
     - Sign-off checks clock slew at every register, and
       ``scripts/clock_tree.tcl`` gives insertion and skew with the
       stage reported apart. Unloaded buffers are removed.
     - ``check-clock-tree`` and sign-off ``clocks`` in run 016
   * - Y9
     - The new chain order changes each flop's place and so the polarity
       of its data through the inverting QN outputs. Patterns made from an
       old order would be wrong.
     - medium
     - ``scripts/scan_shift.py`` traces every chain from the final
       netlist, with its polarity, so the order is read, not assumed.
     - ``check-scan`` in runs 015 and 016
   * - Y10
     - The synchronizer rule is enforced at the chain's end only.
     - low
     - The rule is for chain ends only (a first stage at a chain's head
       is allowed). The new end selection skips first stages.
     - Sign-off ``crossings`` in run 016
   * - Y11
     - The stage's branch is chosen on placement estimates, the kind of
       estimate that was found unreliable at global route.
     - low
     - The estimate of the tree after it is built (M5 clock wires) was
       not the faulty one. The final layout is timed by sign-off, and the
       hold repair on extracted parasitics mends any shortfall.
     - Sign-off ``slack`` in run 016
   * - Y12
     - Section 8.12 pointed to a section 9.6 for the shift setup slack,
       which does not exist.
     - low
     - Section 8.12 gives the shift setup slack itself.
     - Run 016 figures

8 Clock tree, slew and input stage
==================================

The clock tree, clock slew and input stage changes of release 1.2 were
reviewed from the specification of release 1.1 and the change alone
(commits 414696e and d2e2a37), by reading and without tools. The scripts
for clock slew by corner, idle clock power by tree part, buffer classes and
the reset constraints were not part of that reading. The following table
holds the findings, each with what followed and the run that covers it. Run
017 holds the development builds and run 018 is the release run. No
finding changed the release's layout scripts after the review, so the fixes
below are checks or listed open items.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Z1
     - The repair no longer buffers nets into and over the lanes against
       switching neighbours, and sign-off has no crosstalk analysis, so
       coupling on those nets and on the clock trunk is neither cured nor
       timed. Hold is repaired to 2 ps at FF, and the top's wires over the
       lanes couple to the lanes' M6 wires, which neither level's
       extraction sees.
     - high
     - Not changed. No limit of the specification asks for crosstalk
       analysis or its cure, and sign-off times with extracted coupling
       capacitance as grounded load. Listed open in the README with the
       nets that lost the cure (section 8.4).
     - None; open
   * - Z2
     - Gate and macro clock pins are held to 48 ps at TT by an estimate on
       placement parasitics, and the settings named a repair on the routed
       database that does not exist. Sign-off checks register pins only.
     - high
     - The settings' comment names the clock-tree stage (commit 908f1a8).
       ``scripts/clock_tree.tcl`` measures every register, gate and macro
       clock pin at TT on the extracted final layouts, one corner a
       session, and fails a level over 50 ps. It is one of the sign-off
       scripts of the release run.
     - ``check-clock-tree`` in runs 017 and 018: top 41.8, 40.6 and
       10.7 ps at TT, lane 41.4, 38.0 and 21.5 ps
   * - Z3
     - The input stage's groups are trimmed one at a time, so paths
       between groups (skid control, the enables of the 36 gates, scan
       hops) see skew that clock reconvergence does not credit, and every
       group is trimmed to the goal.
     - high
     - Not changed. These paths are timed and repaired like any other, at
       both corners, and the trims are kept only while the stage's input
       paths and its lead hold.
     - Sign-off ``slack`` at SS and FF and flat timing in both modes in
       run 018; ``check-scan``
   * - Z4
     - The trims are judged on unlegalized positions, and after the final
       legalization the input hold and the lead are printed, not tested.
     - medium
     - Not changed. The printed input hold of run 018 is 2.3 ps after the
       final legalization, and the stage's mean stays before the target at
       both corners (section 8.12).
     - Clock-tree stage log and sign-off ``slack`` in run 018
   * - Z5
     - The root buffers go in after the tree balanced the gates against
       the lanes, so the lanes move against the stations, which costs
       hold on the link words into the lanes and setup on their outputs.
     - medium
     - Not changed. The lanes' clock pins are reached 335.0 to 350.9 ps
       nominal at SS against 291.1 to 315.1 ps in run 016
       (section 8.10), and the top's hold repair times the lane pins with
       the lanes' views.
     - Flat timing of both modes, link groups at FF, in run 018
   * - Z6
     - The slow edge of the far trunk wire now lands on the root buffer's
       input, which no slew check covers.
     - medium
     - Listed open. The slew check covers register, gate and macro clock
       pins.
     - None; open
   * - Z7
     - The size-up skips drivers outside four buffer sizes and never
       fails, and a larger driver moves the registers below it after the
       tree was balanced.
     - medium
     - In run 018 no driver was over the estimate after the root buffers
       (log of the clock-tree stage), so nothing was sized. The slew bar at
       TT on the final layouts fails a pin that the estimate let through.
     - ``check-clock-tree`` in run 018
   * - Z8
     - The group split has no bound, and its extra loads on the tap net are
       not checked.
     - medium
     - Not changed. Run 018 split two groups, into four groups for the 39
       sinks.
     - Clock-tree stage log and ``check-clock-tree`` in run 018
   * - Z9
     - The port delay cells also stand on ``s_axis_tvalid``,
       ``s_axis_tdest``, ``s_axis_tuser`` and ``s_axis_tlast``, which feed
       more loads, they count as port buffers rather than hold buffers, and
       a later repair could resize them.
     - medium
     - The 266 delay cells stand in the final netlist of run 018, and
       section 8.4 lists them beside the hold buffers. The inputs' setup
       is within the top's worst setup slack.
     - Sign-off ``slack`` and ``electrical`` in run 018
   * - Z10
     - Global route no longer stops on hold, so a gross clock fault would
       reach the ECO.
     - medium
     - Not changed. The estimate puts the tree 40 to 95 ps late, and the
       floor had stopped a build of run 017 on a scan input into lane 0
       at -27.7 ps, which met hold once extracted. Sign-off times hold on
       every release.
     - Sign-off ``slack`` at FF in run 018
   * - Z11
     - Idle clock power grows with the root buffers and the input stage's
       extra buffers and is not reported.
     - medium
     - ``scripts/idle_power.tcl`` gives idle clock power by tree part, and
       section 8.4 compares it with run 016.
     - ``check-idle-power`` in run 018
   * - Z12
     - The walk of the clock network stops at cells other than buffers,
       inverters and clock gates, fails on a null net and counts a pin
       twice where two clocks share a port.
     - low
     - Not changed. The netlists have no clock mux and one clock a port.
     - Clock-tree stage logs of both levels in run 018
   * - Z13
     - The root-gate walk starts from every block input, and its count is
       only printed.
     - low
     - Not changed. The logs of run 018 give 8 root gates at the top and 0
       in the lane.
     - Clock-tree stage logs of both levels in run 018
   * - Z14
     - The ban on DC clock gates is not checked on the final netlist.
     - low
     - The final netlist of run 018 holds no DC clock gate (291
       ``ICGx2``, 285 ``ICGx3``, 110 ``ICGx4``, 9 ``ICGx1`` and 6
       ``ICGx5``).
     - Final netlist of run 018

9 Clock tree balance, hold margin and crosstalk bound
=====================================================

The change of the top's clock tree (root buffers before the tree, rebuild
loop, ``BUFx8`` and ``BUFx12`` at a 50 ps aim), the hold margin of 8 ps at
both levels and the crosstalk bound with the ingress bus's spacing rule
were reviewed from the specification (sections 2, 8.4, 8.10 to 8.12) and
the change alone, by reading and arithmetic, without tools. Run 019 is the
development build of the change. The following table holds the failing
cases, each with what followed and the run that covers it. The two high
findings are not fixed in run 019 and stand open in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - AA1
     - X is the fall of each class's worst hold slack under the bound,
       often at two different endpoints, not the loss at an endpoint. Run
       018 loses up to 17.3 ps at one top endpoint (11.7 ps on scan hops)
       and 19.5 ps at lane memory inputs, so an endpoint mended to the
       8 ps margin can fail the bound.
     - high
     - Open. Run 019 shows it: the scan chains read -5.15 ps under the
       bound at ``scan_in[67]``. The fix to come repairs hold against the
       bound per endpoint (the zero-coupling copy with a margin of S).
     - ``crosstalk_bound.tcl`` on run 019, top, func, FF
   * - AA2
     - The bound is taken on the flow's extraction, which has 1.30 times
       less coupling than sign-off's at the top and 2.18 times less in the
       lane. Scaled, the lane needs about 12.1 ps and the top 8.6 ps.
     - high
     - Open. The bound on sign-off's extraction and the shortfall S of run
       019 were not measured in this change.
     - None yet
   * - AA3
     - The rule covers about 850 of the 8,742 ingress-bus nets, and the
       class is left out of X; the station bus stage keeps 2.9 ps of the
       margin against an estimated 7 to 14 ps of loss after the rule.
     - medium
     - Run 019 measured it: the ingress bus keeps +0.64 ps under the
       bound. The margin over it is thin (AA2).
     - ``crosstalk_bound.tcl`` on run 019
   * - AA4
     - The spacing rule is assigned once before routing, and buffers that
       later repairs insert make new nets without it. The comment says the
       stage feeds four stations over long wires; the failing nets feed
       station 0's bus stage and are 33 to 64 um long.
     - medium
     - Open: no check of the rule on the final DEF. The comment is to be
       put right with the next change of the rules stage.
     - None yet
   * - AA5
     - The rebuild loop lowers the register-pin aim, which does not hold
       the trunk where the root buffers' inputs sit; the fallback sizes a
       driver off the balance with no skew check after it and goes on when
       it can size nothing.
     - medium
     - Open. Run 019 needed one build (0 pins over 48 ps) and its final
       root buffer inputs see 33.5 ps at TT; the loop past its first build
       was run once, on a build with ``ICGx5`` root gates (three builds,
       one driver sized).
     - Clock-tree stage logs of run 019 and of the ``ICGx5`` build
   * - AA6
     - Both root buffer slew checks pass when they find no root buffer.
     - low
     - Open: the expected count (8 at the top, 0 in the lane) is not
       checked. Run 019's check finds 8 at the top.
     - ``check-clock-tree`` on run 019
   * - AA7
     - ``make crosstalk-bound`` fails only on unreadable input, not on a
       negative bound.
     - medium
     - Open: it is a report, and its failing classes stand in the README.
     - None yet
   * - AA8
     - The zero-coupling copy also takes coupling off the clock nets, which
       gives back 1.6 ps at ``skid_data[1]`` (-13.8 ps instead of
       -12.2 ps in run 018).
     - low
     - Open.
     - None yet
   * - AA9
     - The draft rounded S and then added X (8.25 ps at the top); the
       setting rounds the sum (8 ps).
     - low
     - The specification states the rule of the setting: the sum rounded
       up to a picosecond.
     - Specification section 8.10
   * - AA10
     - The global-route hold floor of -25 ps rests on one run; an earlier
       build met hold once extracted after -27.7 ps at global route (row
       Z10).
     - low
     - Open: the floor stands at -25 ps. Run 019 read -12.0 ps (lane)
       and +1.3 ps (top) at global route.
     - Route stage log of run 019
   * - AA11
     - The root buffers, now named ``rootbuf_``, drop out of the cell
       counts, the report excerpts and the net classes.
     - low
     - The three patterns and the top picture take ``rootbuf_``.
     - Commit of the count patterns
