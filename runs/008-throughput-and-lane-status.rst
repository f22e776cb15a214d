..
   ===========================================================================
   008-throughput-and-lane-status.rst
   Throughput over fed cycles, refill bypasses and the lane on the new RTL
   ===========================================================================

==================================================
Run 008: Throughput Measure and Lane on New RTL
==================================================

The lane figure of run 004 read 801 M postings/s and the engine figure of
run 007 read 6,467, above one posting a cycle. Both counted every posting
that a segment header announced over the cycles in which a term had a
credit outstanding. That window opens when a word is sent, before the
stream buffer holds it, and closes when the last credit returns, while up
to three window words and three output stages still hold postings.

A probe copy of the lane bench (not committed, since it reaches into the
lane) counted instead the postings that the decoders deliver in cycles in
which every active term holds undelivered postings in its stream buffer or
its decoder. On the lane ``workload`` run the one-term lane delivered
0.9928 postings a cycle. Every missing cycle lay at the start of a block,
after the 1,024-word feature load, when the stream buffer fills again from
empty: seven cycles each time.

===========  ===============================================  ======
Cycles       Cause                                            Fixed
===========  ===============================================  ======
2            stream buffer: write, then read of the macro     yes
1            segment header into the header register          no
1            header register into the segment registers       yes
3            decoder output: item, docID sum, output queue    no
===========  ===============================================  ======

The RTL change (commit 35c1761) lets a word that finds its stream buffer
empty bypass the macro, and loads a segment header straight into free
segment registers. The first payload word still takes the cycle that the
header register saved, so the block-start gap fell from seven cycles to
five. The three output stages carry the docID sum and the predecoded next
docID that the merge node's one-cycle compare needs, and stay. The lane
gained ``sts_fed`` and ``sts_postings``, and the adapters count them into
FED and POSTINGS, so that every posting counted lies in a counted cycle.

The following table gives the figures before and after, each the lower of
one-term and multi-term queries, from the benches' ``workload`` runs.

===============================  ==========  ==========  ==========  =======
Figure                           Run 004/7   Probe, old  New RTL     Goal
===============================  ==========  ==========  ==========  =======
lane, one-term                   801         794.3       795.9       800
lane, multi-term                 1,910       1,878.4     1,882.4
engine, one-term                 6,467       6,182.7     6,243.8     6,400
engine, multi-term               14,715      13,963.7    14,060.7
===============================  ==========  ==========  ==========  =======

The one-term lane now reads 6,809 postings over 6,844 fed cycles, five
cycles for each of its seven blocks. The engine also loses cycles where a
lane's stream buffer runs dry mid-segment and refills (lane 6 reads 722).
Both goals stand in ``signoff/pending`` with these figures. The review of
the change (design review, section 4) found the miss and six smaller faults,
which were mended in the documents and benches.

The lane was laid out again from synthesis on the new RTL with the outline
of RTL freeze.

===============================  ===============  ===============
Figure                           Run 004          Run 008
===============================  ===============  ===============
cells, synthesis                 30,343           30,546
cells, placed                    36,550           36,445
signal pins                      146              150
setup slack, func SS             +91.9 ps         +88.6 ps
hold slack, FF                   +14.3 ps         +14.2 ps
power (TT, workload)             54.4 mW          54.5 mW
router violations                0                0
===============================  ===============  ===============

The sign-off checks run on this layout were timing, equivalence with the
RTL, structure, crossings, size, placement, routing, power, bench, coverage
and mutants, each of them passing (``--only`` runs). The whole sign-off of
this layout is run 010.
