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
     - TBD
   * - R2
     - At a range end both heads hold 0xFFFFFFFF, the node emits on
       equality, and the top-k list takes document 1023's features. A
       one-term query passes it straight through.
     - high
     - The segment end is a flag beside the docID. Two ended inputs pass one
       end flag without a match. No docID is reserved.
     - TBD
   * - R3
     - A lane with no match has no entry to carry ``res_last``, so its
       column node waits forever. A lane left out of the next query drains
       the previous query's list.
     - high
     - START latches the lane mask. Each list starts with a count word that
       carries ``res_last`` when empty. Nodes add counts and treat a
       masked-out lane as empty. A descriptor clears the top-k list.
     - TBD
   * - R4
     - Lane 0's next feature block waits about 1,000 cycles for its current
       block to end, and the ingress stalls for every lane; the engine falls
       to about 57% of its rate.
     - high
     - The feature store is refilled behind the current block, with reads
       ahead of writes. The source interleaves lanes.
     - TBD
   * - R5
     - A 127-word segment fills the 128-word buffer, so the next range
       arrives only after the current one drains, about 8 cycles a range.
     - medium
     - Segments are at most 63 payload words, and the decoder predecodes the
       next header.
     - TBD
   * - R6
     - With toggles, a core reset after an odd number of accesses replays
       the last START, and a write answered with ``reg_err`` is performed
       after reset.
     - high
     - Four-phase handshake of levels. Both resets reach both domains and
       clear both halves. While the core is in reset the register side
       answers ``reg_err`` with zero data.
     - TBD
   * - R7
     - With W = 8 and tf = 1,000 in Q8.8, W x tf saturates and the term
       scores 0.26 instead of 7.99.
     - high
     - r = tf x recip(tf + K) in Q0.16, then W x r, with the table indexed
       by the normalized tf + K (specification, section 5).
     - TBD
   * - R8
     - A two-term descriptor replaces a running four-term query. The words
       in the term 2 and 3 buffers are never decoded, no credit returns, and
       the held beat stalls all eight lanes.
     - high
     - START is refused while a query is in flight. A lane drops a
       descriptor that arrives while busy and pulses ``sts_error``.
     - TBD
   * - R9
     - Macros draw 160 mW on 0.15 mm2, and with one feed point per bump the
       top reads 2.7 to 3.1% of drop, all of the 3%.
     - high
     - Budget split 0.75% lane and 2.25% top. Each bump pad on a 50 um grid
       is modelled as feed points along the M9 straps under it.
     - TBD
   * - R10
     - A lane closed at exactly 8 ps of hold reads 4 to 6 ps worse in flat
       timing, and views written with ``set_driving_cell`` hide up to 23 ps.
     - medium
     - The lane repairs hold to 14 ps. Lane views are written one corner a
       session from an SDC without ``set_driving_cell``.
     - TBD
   * - R11
     - With ``scan_en`` held at 1 in the flow, an ICG passes no edge, so
       chain hops behind every gate go unrepaired.
     - medium
     - The flow times one SDC with ``scan_en`` free. Only sign-off's modes
       set it by case analysis.
     - TBD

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
     - TBD
   * - C2
     - Nothing ends a block. A source that sends a range, the next feature
       block and then the block's last range deadlocks the ingress, and a
       lane that took an empty buffer as the end would overwrite live
       features.
     - high
     - A feature header follows every segment of the previous block and
       ends it. Once the earlier segments drain, the rest of the block is
       written. A later segment of the old block is malformed.
     - TBD
   * - C3
     - Beats for a lane without an open query fill its buffer and adapter,
       START is then refused, and the ingress stalls until reset.
     - high
     - A lane is open from an accepted START to its query-end beat. Beats
       for a closed lane are discarded and flagged. The source waits for the
       START acknowledge.
     - TBD
   * - C4
     - A core reset shorter than a ``reg_clk`` period is missed by the
       register half, whose request is then executed after the reset. A
       one-period register reset lets a completed write execute twice.
     - high
     - Each reset is held until the other half acknowledges it, the core
       half at least 16 more cycles, and the core half leaves reset only
       with the request level seen low.
     - TBD
   * - C5
     - The throughput figures add the four decoders, so a lane at half rate
       passes on four-term queries.
     - medium
     - The figures are measured on one-term and multi-term queries and the
       lower is reported. Each decoder asserts one posting a cycle while it
       has a complete posting and its consumer is ready.
     - TBD
