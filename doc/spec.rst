..
   ===========================================================================
   spec.rst
   Balikesir-IQE engine specification
   ===========================================================================

=========================================
Balikesir-IQE Inverted-Index Query Engine
=========================================

1 Design
========

Balikesir-IQE is the inverted-index query engine of the search offload chip.
It is built on ASAP7 at 800 MHz from eight placements of one hardened lane
partition (``iqe_lane``) and the top logic (``iqe_top``), which lies in a
horizontal spine between two rows of four lanes.

The host shards the document space between the lanes. A query of up to four
terms is loaded into every lane that the query enables. Each lane decodes its
four variable-byte posting lists, intersects them by docID, scores every match
with BM25 and keeps its best ``TOPK_DEPTH`` documents. The top feeds the lanes
from one 256-bit AXI4-Stream ingress and merges the eight sorted lists into
one result packet on a 128-bit AXI4-Stream egress. A register port on its own
clock loads the query and starts it.

The posting-list format and the decoder and merge-tree structure follow the
reference document "FPGA-based inverted index search engine", sections on
the compressed posting format and the intersection tree. The host interface
model follows "OpenCAPI database accelerators", section on streaming query
offload.

The following table gives the main figures of the engine.

============================  ===================================
Item                          Value
============================  ===================================
Core clock ``clk``            800 MHz (1.250 ns)
Register clock ``reg_clk``    100 MHz, asynchronous to ``clk``
Lanes                         8, one query each at a time
Terms per query               1 to 4
Posting rate                  one posting a cycle per decoder
Engine rate                   6.4 G postings/s (8 x 800 M)
Top-k depth ``TOPK_DEPTH``    16 to 48 (parameter of ``iqe_lane``)
Feature block                 1,024 documents of 64 bits
Memories                      64 macros (8 per lane)
Standard cells                271,024 synthesized, 328,887 placed
============================  ===================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The engine has two clocks. ``clk`` runs the datapath, the lanes and the
query registers. ``reg_clk`` runs the register side of the register bridge
and nothing else. The two are asynchronous, and the bridge is the only path
between them.

Each lane is clocked through one root clock gate (``iqe_clock_gate``) placed
at its clock pin. The lane adapter opens the gate while its lane is in reset,
holds link words, expects credits, or shows ``sts_busy``, and keeps it open
15 cycles after the last of these. A word is sent to a lane only once the
gate has been open for two cycles. The adapter counts credits, error pulses
and result words only in cycles in which the gate clocked the lane. The test enable of
every clock gate is ``scan_en``.

2.2 Modes
---------

The engine has two modes, which the timing constraints name.

=======  =====================================================  ==============
Mode     Clocks                                                 ``scan_en``
=======  =====================================================  ==============
func     ``clk`` 1.250 ns, ``reg_clk`` 10.0 ns                   0
shift    ``clk`` and ``reg_clk`` 10.0 ns                         1
=======  =====================================================  ==============

Every flip-flop is a scan flip-flop with a synchronous reset or none. Each
scan chain lies in one clock domain, so no lockup latch is needed. A lane has
eight chains on ``clk``. The top has four chains on ``clk`` and one on
``reg_clk``, and each of the 64 lane chains reaches a top port of its own.

2.3 Resets
----------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each passes a two-stage synchronizer (``iqe_sync``) into each clock domain,
and the clocks run during reset. The lane's ``rst_n`` is synchronous to
``clk``. The top pipelines the synchronized core reset to each lane in two
stages.

A core reset (``rst_n``) alone clears the ingress, the stations, the lane
adapters, the lanes, the result merge, the egress, the query registers and
the core half of the register bridge. From the third ``clk`` edge after
``rst_n`` falls until the engine has left reset, ``s_axis_tready`` and
``m_axis_tvalid`` are low. A beat accepted at or before that edge is lost
with the rest of the core state, as is a write caught by the reset.
While the reset lasts the register side answers every request with
``reg_err`` set and zero data, writing nothing.

A register-port reset (``reg_rst_n``) alone clears the register half of the
bridge. From the third ``reg_clk`` edge after ``reg_rst_n`` falls until the
register half runs again, ``reg_ack`` is low. An answer already under way can
still rise at the first or second edge, and it falls at the third. A request
that the reset cuts off is dropped without an answer. One that was up when
the pin fell and is still up when the reset ends is ignored until the host
has lowered it, while one raised after the fall is taken once the reset
ends. For a request raised within one ``reg_clk`` cycle of the fall, either
can happen. Core state is kept, and a request that the core half was
executing completes without an answer.

The two halves of the bridge leave reset in step. Each reset, once its
synchronizer has seen it, is held inside the engine until the other half of
the bridge has acknowledged it over the bridge's own handshake, and the core
half is also held for at least 16 ``clk`` cycles after that, which covers the
lane reset pipeline and the link round trip. A reset pulse of any width that
one synchronizer samples therefore clears both halves. The core half leaves
reset only after it has seen the request level low, so a request that was
pending across a reset is never executed afterwards.

A reset pulse shorter than one period of a domain's clock may be missed by
that domain's synchronizer altogether. It is then missed by the engine as a
whole, and no state changes. The host must hold ``rst_n`` for at least two
``clk`` cycles and ``reg_rst_n`` for at least two ``reg_clk`` cycles to be
sure of a reset.

The first transfer after a reset may be presented in the first cycle after
the reset pin rises. It waits, with ``s_axis_tready`` low or ``reg_ack``
low, until the engine has left reset, and is then taken.

3 Ports
=======

3.1 Top ports
-------------

The following table lists the ports of ``iqe_top``. All ports but the
register port belong to ``clk``.

=========================  ====  ======  ==================================
Port                       Dir   Width   Function
=========================  ====  ======  ==================================
``clk``                    in    1       core clock
``rst_n``                  in    1       core reset, active low
``reg_clk``                in    1       register port clock
``reg_rst_n``              in    1       register port reset, active low
``scan_en``                in    1       scan shift enable
``scan_in``                in    69      scan chain inputs
``scan_out``               out   69      scan chain outputs
``s_axis_tvalid``          in    1       ingress valid
``s_axis_tready``          out   1       ingress ready
``s_axis_tdata``           in    256     four 64-bit link words
``s_axis_tdest``           in    3       lane
``s_axis_tuser``           in    5       stream kind and word count
``s_axis_tlast``           in    1       end of packet, high on every beat
``m_axis_tvalid``          out   1       egress valid
``m_axis_tready``          in    1       egress ready
``m_axis_tdata``           out   128     result beat
``m_axis_tkeep``           out   16      byte enables
``m_axis_tlast``           out   1       last beat of a result packet
``reg_req``                in    1       register request level
``reg_we``                 in    1       write
``reg_addr``               in    12      byte address
``reg_wdata``              in    32      write data
``reg_ack``                out   1       acknowledge level
``reg_err``                out   1       error, valid with ``reg_ack``
``reg_rdata``              out   32      read data, valid with ``reg_ack``
=========================  ====  ======  ==================================

Scan chain ``8 x L + C`` of the top ports is chain C of lane L. Chains 64
to 67 are the top's ``clk`` chains, and chain 68 is its ``reg_clk`` chain.

3.2 Lane ports
--------------

The following table lists the ports of ``iqe_lane``. All belong to ``clk``.
Every input is registered at the pin, and every output comes straight from
a flip-flop.

=================  ====  =====  ==========================================
Port               Dir   Width  Function
=================  ====  =====  ==========================================
``clk``            in    1      lane clock, gated at the top
``rst_n``          in    1      synchronous reset, active low
``scan_en``        in    1      scan shift enable
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs
``lnk_valid``      in    1      link word valid
``lnk_ready``      out   1      link advance permission
``lnk_kind``       in    3      stream kind of the word
``lnk_last``       in    1      last word of a descriptor, ignored on
                                other kinds
``lnk_data``       in    64     link word
``lnk_credit``     out   4      one credit a cycle for each term
``res_valid``      out   1      result word valid
``res_ready``      in    1      result advance permission
``res_last``       out   1      last word of a result list
``res_data``       out   48     result word
``sts_busy``       out   1      a query is loaded and not yet drained
``sts_error``      out   1      one-cycle pulse for each error event
``sts_fed``        out   1      the lane is fed (section 9.2)
``sts_postings``   out   3      postings that the decoders delivered
=================  ====  =====  ==========================================

``sts_fed`` and ``sts_postings`` describe the same clock cycle, one cycle
before they appear at the pins. A posting is delivered when the merge tree
pops or strips a decoder head that holds one.

3.3 Link timing
---------------

The lane link and the result link move one word in every cycle in which
``valid`` is high. There is no handshake per word. ``ready`` is an advance
permission that the sender reads some cycles late, and the receiver keeps a
skid FIFO as deep as that round trip, so a word is never refused.

The top registers each link once at the station in each direction, and the
lane registers its pins. The rules at the lane's pins are therefore exact:

* ``lnk_valid`` is high in cycle t only if ``lnk_ready`` was high in cycle
  t - 3. The lane accepts every word, including the three that can arrive
  after ``lnk_ready`` falls.
* ``res_valid`` is high in cycle t only if ``res_ready`` was high in cycle
  t - 2. Every result input of the merge holds room for the words that its
  round trip can carry.

``lnk_credit[i]`` pulses once for every word that the decoder of term i
takes from its stream buffer. The adapter starts with 128 credits for each
term, after every core reset, and sends a term word only while it holds a
credit for that term. Feature, descriptor and query-end words need no
credit.

4 Data formats
==============

4.1 Stream kinds
----------------

A stream kind travels in ``s_axis_tuser[2:0]`` and ``lnk_kind``. The
following table lists the kinds.

=====  ===============  ==========================================
Code   Kind             Words
=====  ===============  ==========================================
0-3    term 0 to 3      segment headers and posting payload
4      feature          feature block header and feature words
5      query end        one word, data ignored
6      descriptor       three words from the adapter, link only
7      reserved         never valid
=====  ===============  ==========================================

4.2 Ingress beat
----------------

An ingress beat carries one to four words of one kind for one lane.
``s_axis_tdest`` gives the lane and ``s_axis_tuser[4:3]`` the number of
valid words minus one. Word i lies in ``s_axis_tdata[64 i + 63 : 64 i]``
and words go to the lane in ascending order. ``s_axis_tlast`` must be high
on every beat, because each beat is a packet.

The ingress discards a beat and sets ERROR bit 2 if its kind is 6 or 7 or
``s_axis_tlast`` is low. It discards a beat and sets ERROR bit 1 if its lane
is not open (section 7.2). A discarded beat is still accepted on the bus.

The source interleaves lanes, because one link takes only one word a cycle
and a beat carries four.

4.3 Query descriptor
--------------------

START sends three descriptor words to each enabled lane. ``lnk_last`` is
high on the third. A descriptor ends at its word with ``lnk_last``, and one
that ends on any other word is dropped (section 6.5).

=====  ===========  =========================================================
Word   Bits         Field
=====  ===========  =========================================================
0      2:0          term count T, 1 to 4; terms 0 to T-1 are active
0      11:8         static-rank shift S
1      15:0 ...     weights W0 (15:0), W1 (31:16), W2 (47:32), W3 (63:48)
2      15:0         norm constant A
2      31:16        norm constant B
=====  ===========  =========================================================

Unused bits are zero and ignored. A descriptor with a term count of 0 or
more than 4 is dropped, and ``sts_error`` pulses. A descriptor that arrives
while the lane is busy is dropped in the same way.

4.4 Feature block
-----------------

A feature block is one header word followed by exactly 1,024 feature words,
all of kind 4. The header holds the block index in bits 21:0 and its other
bits are ignored. Feature word j
belongs to document offset j of the block and holds the fields below.

=======  ===============  ==============================================
Bits     Field            Use
=======  ===============  ==============================================
15:0     length           document length in tokens
31:16    static rank      unsigned, added after a right shift by S
47:32    flags            bit 0 excludes the document from scoring
63:48    reserved         ignored
=======  ===============  ==============================================

The docID of offset j in block b is ``b x 1024 + j``. Offset j is stored in
feature bank ``j[1:0]`` at address ``j[9:2]``.

4.5 Segments and ranges
-----------------------

The postings of a block come in ranges, in docID order. A range holds one
segment for every active term, empty where the term has no posting there,
and all the segments of a range have the same range base. The k-th segment
of each active term since the feature header belongs to range k of the
block, a malformed segment included. A segment is one header word and at
most 63 payload words.

=======  ===============  ==============================================
Bits     Field            Range
=======  ===============  ==============================================
5:0      words            payload words after the header, 0 to 63
15:8     postings         postings in the segment, 0 to 255
25:16    range base       offset in the block of the range's start
53:32    block index      block of the segment
others   reserved         ignored
=======  ===============  ==============================================

The payload is a byte stream, byte 0 in bits 7:0 of the first payload word.
Each posting is the docID delta followed by the term frequency tf, both
variable-byte coded: seven data bits a byte, least significant group first,
with bit 7 set on every byte but the last. The first delta counts from the
docID ``block x 1024 + range base`` and may be zero. Later deltas are at
least one; the source never sends a later delta of zero, and the lane does
not check for one. A delta has at most five bytes and at most 32 bits, and a tf at
most three bytes and at most 16 bits, so a posting has two to eight bytes.
A tf of zero is legal. Bytes after the last posting of a segment are
ignored.

A segment is malformed if its block index differs from the block of the
last feature header before it on the link, if its payload ends before its
posting count is reached, if a delta or tf is longer than allowed, or if a
docID leaves its block. The lane pulses ``sts_error``, drops the rest of
that segment's postings, a posting cut short by the payload's end included,
and goes on with the next segment. Its words still
return their credits.

4.6 Link order
--------------

The words of one lane arrive in the following order:

1. the descriptor, from START;
2. the header and 1,024 words of the first feature block;
3. the ranges of that block;
4. for each further block, its feature header after every segment of the
   previous block, its 1,024 feature words, then its ranges;
5. one query-end word.

The words of different terms may interleave, but no term is sent more than
64 words of the ranges that follow the first range of the block not yet sent
whole. A query may hold no block, and its list is then empty. Blocks may come
in any order, and a block may come again.

A feature header therefore ends the previous block. Segments of the old
block that follow it are malformed.

4.7 Result list
---------------

At query end each lane sends a count word and then its entries in
descending score. Ties keep the lower docID first.

=========  ===========  ============================================
Word       Bits         Field
=========  ===========  ============================================
count      5:0          number of entries, 0 to ``TOPK_DEPTH``
count      47:6         zero
entry      31:0         docID
entry      47:32        score
=========  ===========  ============================================

``res_last`` is high on the count word of an empty list and on the last
entry of any other.

4.8 Egress packet
-----------------

A result packet holds one header beat and then the entries of the merged
list, two to a beat, in descending score with ties by ascending docID.
``m_axis_tlast`` is high on the packet's last beat, which is the header
beat when the packet has no entry.

========  ============  ==================================================
Beat      Bits          Field
========  ============  ==================================================
header    15:0          query tag
header    31:16         entry count, min(``TOPK_DEPTH``, sum of counts)
header    39:32         lane mask of the query
header    47:40         lanes that pulsed ``sts_error`` during the query
entry     63:0          first entry: docID (31:0), score (47:32), zero
entry     127:64        second entry, same layout
========  ============  ==================================================

``m_axis_tkeep`` is 0x003F on the header beat, 0xFFFF on a beat with two
entries and 0x00FF on a last beat with one. Unused bytes are zero. Entries
past ``TOPK_DEPTH`` are discarded.

5 Scoring arithmetic
====================

5.1 Formats
-----------

Every match is scored with BM25 in the fixed-point formats below. Qm.n is
unsigned with m integer and n fraction bits.

==========================  =======  ======================================
Quantity                    Format   Source
==========================  =======  ======================================
tf                          Q16.0    posting
length                      Q16.0    feature word
weight W = IDF x (k1 + 1)   Q8.8     descriptor
A = k1 (1 - b)              Q4.12    descriptor
B = k1 b / avgdl            Q0.16    descriptor
K = A + B x length          Q10.8    length norm, saturated
s = tf + K                  Q17.8    each term scorer
recip table entry R         Q0.16    256 entries
r = tf / s                  Q0.16    saturated at 0xFFFF
term score W x r            Q8.8     truncated
static term                 Q8.8     static rank shifted right by S
score                       Q8.8     sum, saturated at 0xFFFF
==========================  =======  ======================================

5.2 Computation
---------------

The length norm forms ``P = B x length`` (32 bits, Q16.16), then
``K = min(((A << 4) + P) >> 8, 2^18 - 1)``. It is computed once a match and
shared by the four term scorers.

Each active term scorer forms ``s = (tf << 8) + K`` and finds the position
e of its leading one, which is at least 8 when tf is at least one. The
table index is the eight bits below the leading one,
``i = (s >> (e - 8)) & 0xFF``, with s taken as a 25-bit value. The
table holds ``R[i] = min(floor(2^24 / (256 + i) + 1/2), 0xFFFF)`` for i from
0 to 255, which is 1/(1 + i/256) in Q0.16 rounded to nearest. Then

* ``r = min((tf x R[i]) >> (e - 8), 0xFFFF)``,
* ``term = (W x r) >> 16``.

A term of zero tf scores zero. An inactive term scores zero.

The score is ``min(term0 + term1 + term2 + term3 + (rank >> S), 0xFFFF)``.
A document with flag bit 0 set is not offered to the top-k list.

5.3 Top-k list
--------------

The list holds ``TOPK_DEPTH`` entries sorted by score, highest first, and
by docID, lowest first, among equal scores. It takes one candidate a cycle.
A candidate that ranks below every entry of a full list is dropped, and an
entry pushed past the last place is lost. A descriptor clears the list.

6 Lane
======

6.1 Units
---------

The lane processes one posting a cycle per decoder through the units below.

=======================  ==================  ===========================================
Unit                     Module              Function
=======================  ==================  ===========================================
link receiver            iqe_link_rx         skid FIFO, decodes link words, writes
                                             buffers and feature store, latches the
                                             query, returns credits
stream buffers (4)       iqe_stream_buffer   128-word FIFO on fakeregfile_128x64, with a
                                             prefetch register to the decoder
decoders (4)             iqe_vbyte_decoder   one docID and tf a cycle, head and
                                             predecoded next docID
merge tree (3)           iqe_isect_node      two leaves and a root, one-cycle
                                             compare-and-advance, two-entry skid output
feature store            iqe_feature_store   four banks of fakeram_256x64,
                                             bank = docID[1:0], address = docID[9:2]
length norm              iqe_length_norm     K = A + B x length
term scorers (4)         iqe_bm25_term       r = tf x recip(tf + K), then W x r
score sum                iqe_score_sum       sum of terms and shifted static rank
top-k list               iqe_topk            sorted (score, docID) entries
result sender            iqe_result_tx       sends the list at query end
=======================  ==================  ===========================================

The memories are reached through wrappers: ``iqe_sram_2p_128x64`` for each
stream buffer and ``iqe_sram_1p_256x64`` for each feature bank. Their write
masks are tied high. Section 8.4 gives the cells of each unit.

6.2 Decoding and intersection
-----------------------------

Each decoder reads its stream buffer one word at a time, keeps a window of
at least two words, and delivers one posting a cycle while the window holds
a complete posting and its consumer is ready. It presents the head posting
and the predecoded next docID, so that a merge node can advance in one
cycle. It decodes the header of the next segment ahead of time, so ranges
follow each other without a bubble.

A word that reaches an empty stream buffer, with no read pending and a
prefetch register free, is written straight to the prefetch register and
is offered to the decoder in the next cycle. Every other word passes the
macro, which takes two cycles more. A header word that the decoder takes
while its segment registers are free is loaded into them at once. Otherwise
it waits in a header register until the current segment has finished. A
decoded posting passes three registers (the decoded item, the docID sum and
the output queue) before it is presented at the head. The first posting of
a word that reaches a drained term is presented L = 5 cycles after the word
is written (section 9.1).

The end of a segment is a flag beside the docID, never a docID value. It
rides on the segment's last posting, and stands alone only for an empty or
malformed segment. Each
merge node compares its two heads, emits a match when they are equal and
advances the smaller input or both. When one input has ended, the other
drains at one posting a cycle without a match, and when both have ended the
node passes one end flag on and both inputs move to the next range. An
inactive input passes the other input straight through. Each node output
has a two-entry skid buffer, so ready is registered between nodes.

The leaves take terms 0 and 1, and 2 and 3; the root takes the two leaves.
A match at the root carries the docID and the four tf values.

6.3 Feature store and refill
----------------------------

Feature latency is counted in clock edges from the cycle in which a matched
docID is registered at the root output. The bank address is registered
toward the macros at edge 1, the macros read at edge 2, the read data is
registered beside the banks at edge 3, and the bank multiplexer output is
registered at the scorer input at edge 4. The address register is kept
because the banks stand on the lane's flanks, far from the merge tree. The
latency is therefore 4 cycles, which meets the bound of 4, and an assertion
in the lane holds it.

The feature store is refilled while the previous block is still scored.
Feature word j of the next block is written once every match of the current
block that is still in the lane, in a stream buffer, the merge tree or the
feature read pipeline, has an offset above j. Once every segment received
before the new header has drained from the lane, all remaining words are
written at once, one a cycle. A read takes its bank ahead of a write in the
same cycle. The first block after a descriptor is written at once. An
assertion checks that no write overtakes a pending read.

Feature words that cannot be written yet wait in the link receiver's skid
FIFO, and ``lnk_ready`` falls. The words behind them wait too, and the
adapter holds the rest.

6.4 Query end and result
------------------------

The query-end word is taken after the last segment of the query. Once every
posting has left the decoders and the scoring pipeline is empty, the result
sender sends the list (section 4.7). At the lane's pins ``sts_busy`` is high
from the third cycle after the cycle in which the descriptor's last word
arrives, when no earlier word waits in the link receiver, and low from the
cycle after the last result word.

6.5 Errors
----------

``sts_error`` pulses for one cycle for each of these events: a descriptor
dropped as busy, with a bad term count or that ends on a word other than
its third, a malformed segment, a term word for an inactive term, a
feature or term word outside a query, and a word of kind 7. Events in the
same cycle give one pulse. A term word that is dropped still returns its
credit. A query-end word outside a query is ignored.

The source must send a segment for every active term in every range, and
every payload word that a header announces. A lane that misses one waits
for it, and only a reset recovers it.

The top sends a descriptor only while the lane shows ``sts_busy`` low, and
a lane bench must do the same.

7 Top
=====

7.1 Units
---------

The top holds the units below.

=========================  ======================  =============================================
Unit                       Module                  Function
=========================  ======================  =============================================
ingress                    iqe_ingress             input register at the west edge, beat checks
spine stations (4)         iqe_station             one register stage of the ingress bus for
                                                   each lane column, link registers
lane adapters (8)          iqe_lane_adapter        beat to link words, per-term credits,
                                                   descriptor injection, lane clock enable,
                                                   performance counters
result merge (7)           iqe_result_merge_node   four column nodes, two pair nodes, one root
egress                     iqe_egress              result header, two entries a beat
register bridge            iqe_reg_bridge          four-phase request across ``reg_clk``/``clk``
registers                  iqe_regs                query, control, status and error registers
root clock gates (8)       iqe_clock_gate          one ICG at each lane's clock pin
synchronizers              iqe_sync                two-stage synchronizer wrapper
lanes (8)                  iqe_lane                the hardened lane
=========================  ======================  =============================================

The ingress bus runs east along the spine with one station for each lane
column; station c serves lane c (north) and lane c + 4 (south). Each station
stage has a two-entry skid buffer, so ready is registered between stations.
A beat whose adapter is full stalls the bus behind it until the adapter
drains. The result merge runs west: a column node for lanes c and c + 4 at
each station, pair nodes for columns 0 and 1 and for columns 2 and 3, and
the root next to the egress. Section 8.4 gives the cells of
each unit.

7.2 Queries
-----------

The host writes the descriptor registers and QUERY, then writes START. START
is accepted if no query is in flight, the lane mask is not zero and the term
count is 1 to 4. Otherwise it is refused: ``reg_err`` is set in the answer
and ERROR bit 0 is set. A query is in flight from an accepted START until
the ``m_axis_tlast`` beat of its result packet has been accepted.

The packet can end while lanes still send entries that the egress drops,
because they lie past ``TOPK_DEPTH``. A START accepted then is held in each
adapter until its lane shows ``sts_busy`` low, and the adapter's beats wait
behind the descriptor.

An accepted START latches the lane mask and the query tag, opens every lane
in the mask and sends the descriptor to each. The source must wait for the
acknowledge of START before it sends beats for the query. A lane is open
from the accepted START until its query-end beat, which is forwarded and
closes it. Beats for a lane that is not open are discarded (section 4.2).

A query-end beat sends exactly one word, whatever its word count, and the
lane closes when its adapter takes the beat. Merge nodes add the counts of
their two lists and treat a lane outside the mask as an empty list. The
egress sends the packet of section 4.8, and ends it at the entry that
carries ``res_last`` of the merged list even if the counts promised more.
The header's error field covers lane errors from START until the header
beat.

7.3 Register port
-----------------

The register port uses a four-phase handshake of levels. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable; the
engine raises ``reg_ack`` with ``reg_err`` and ``reg_rdata`` valid; the host
lowers ``reg_req``; the engine lowers ``reg_ack``. Every access is one
32-bit word. The register map is in the interface document.

8 Floorplan and clocking
========================

8.1 Lane
--------

The lane's outline follows from its cells and macros at 52% starting
utilization (cells and macros over the core), as section 8.5 derives. Its
pins lie on the spine edge (south edge in R0). The four stream buffers stand
at the two spine-side corners, two at each, with their pin edges facing
inward. The decoders sit beside them and the merge tree at the centre. The
four feature banks stand on the far flanks, two at each, around the scorer,
and the top-k list lies between the scorer and the result pins. Every macro
keeps a channel at its pin edge for hold buffers.

The lane routes signals on M1 to M6 and carries its supply pins on M6.

8.2 Top
-------

The die is a 2:1 rectangle. Lanes 0 to 3 form the north row, west to east,
placed R0. Lanes 4 to 7 form the south row, placed MX, so that every lane's
pins face the spine. Channels between lanes are about 10 um, within the
12 um limit. The spine holds the top logic. Ingress, egress, register port,
clocks, resets and scan pins sit on the west edge within the spine's height,
on M4 and M6. The top routes signals on M1 to M7. M8 and M9 carry only the
supply mesh, which is fed from bump pads on a 50 um grid for each rail.

8.3 Cell counts
---------------

The counts in this section are standard-cell instances, with fill, tap,
end-cap and decap cells left out and macros counted apart. They are taken by
``scripts/cell_counts.py`` from the synthesized and final netlists of the
release run (run 013). The engine is eight lanes and one top.

The following table gives the size of each level against the specification's
estimate.

=======  ==========  ==========  =========  ==========  =========
Level    Estimate    Synthesis   Over       Final ECO   Over
=======  ==========  ==========  =========  ==========  =========
lane     26,000      30,603      +17.7%     36,532      +40.5%
top      16,000      26,672      +66.7%     41,370      +158.6%
engine   224,000     271,496     +21.2%     333,626     +48.9%
=======  ==========  ==========  =========  ==========  =========

In release 1.2 (run 018) the final counts are 32,573 in each lane, 32,061
at the top and 292,645 in the engine, and the synthesized top has 26,693
cells (section 8.4). The estimate of about 224,000 instances is superseded. The planned size of
the engine is now 271,496 synthesized cells, and 333,626 cells are placed
after the final ECO. Both synthesized counts lie under the cell ceilings of
the sign-off limits (52,000 for the lane and 32,000 for the top). The design
was neither padded nor cut to meet the estimate.

The following table gives the areas and the cells that layout adds. Areas
are the LEF outlines. The scan size counts every flip-flop as the scan
flip-flop that replaces it after the floorplan.

=================================  ==========  ==========  ===========
Figure                             Lane        Top         Engine
=================================  ==========  ==========  ===========
cell area at synthesis (um2)       4,598.3     4,364.7     41,150.7
cell area at scan size (um2)       5,160.2     5,065.7     46,347.3
cell area after final ECO (um2)    5,575.6     6,296.7     50,901.5
memories                           8           none        64
memory area (um2)                  3,932.5     none        31,460.4
fill cells                         262,308     779,736     2,878,200
tap and end-cap cells              2,372       7,611       26,587
decap cells                        0           0           0
=================================  ==========  ==========  ===========

8.4 Cells by unit
-----------------

Flat synthesis keeps unit names on registers only, so the script takes a
unit from the instance-name prefix of its registers
(``g_column[0].u_station.`` for example) and gives every nameless cell the
unit that most of its loads carry, working back from the registers. Logic
shared by two units goes to one of them, so the split between neighbouring
units is good to a few hundred cells. The clock-tree buffers (``clkbuf_*``)
and the repair buffers (``hold*``, ``rebuffer*``, ``load_slew*``,
``input*``, ``output*``) that layout adds are counted apart.

The following table gives the cells of each unit of the top against the
first unit estimates of the plan, which added up to about 14,000 within the
16,000 of the specification. The synthesis and final columns are from
``scripts/cell_counts.py`` on the netlists of run 018.

=====================  ==============  ==========  ==========
Unit                   First estimate  Synthesis   Final
=====================  ==============  ==========  ==========
ingress                900             1,119       1,120
spine stations (4)     1,600           8,926       8,191
lane adapters (8)      5,600           5,460       6,224
result merge (7)       2,450           6,211       6,209
egress                 500             913         946
register bridge        300             453         453
registers              2,500           3,603       3,593
root clock gates (8)   8               8           8
clock-tree buffers     none            0           238
repair buffers         none            0           5,079
total                  about 14,000    26,693      32,061
=====================  ==============  ==========  ==========

The top holds 9,616 register bits (synthesis log of run 009), far more than
the first estimates allowed for. The RTL keeps the 264-bit ingress beat (256
data bits, lane, kind and word count) in two-entry skid buffers and gives
every result input a FIFO. The units that grew most are the following.

* Spine stations. Each station's bus stage is a two-entry skid buffer of the
  264-bit beat with registered ready (530 bits and a 264-bit output select).
  It also registers the link, result and busy and error signals of its two
  lanes, about 127 bits for each. The four stations hold 3,140 register bits.
* Result merge. Every node holds a FIFO of 49-bit entries on each input,
  deep enough for the ready round trip, and a 48-bit score and docID
  compare. The seven nodes hold 1,854 register bits.
* Lane adapters. Each adapter holds a whole 256-bit beat while it sends it
  as four link words, with four 8-bit credit counters, and registers its
  lane's ``sts_fed`` and ``sts_postings`` once (339 bits each, against 363
  at run 007, when segment-header counters stood in place of these ports).
* Registers. Two 32-bit counters for each lane (postings and words fed) are
  kept as 16-bit halves with a carry register each, so that the increment
  closes at 800 MHz. They take 528 of the unit's 873 bits.

Two properties of the netlist add to every unit. The kit's flip-flops give
only an inverted output, so synthesis places an inverter behind most
register outputs (6,435 of the top's 7,694 inverters take their input from
a register's QN at run 009). Synthesis also inserts 693 clock gates for the
registers that load under an enable, which the idle-power limit calls for
since commit 6aabe19.

Layout adds 5,368 cells to the top (run 018, 9,260 in run 016). Of the
5,079 repair buffers, 639 are hold buffers, 643 are slew and load buffers,
3,222 setup rebuffers and 573 port buffers, 266 of these the delay cells in
front of the ingress input stage (section 8.12). The clock tree has 238
buffers: 8 beside the lanes' root gates, 4 for the input stage and 226 of
the tree builder. Most of the hold buffers stand in front of station 0's
bus stage, which captures the ingress input stage over wire alone.

In run 016 the router's design repair inserted 4,101 buffers at global
route in nets that run into or over the lanes, against switching
neighbours, which no limit asks for. From release 1.2 the repair keeps to
the slew, capacitance and fanout limits (``tools/README.rst``). The
following table counts the slew and load buffers by the class of the net
they stand on, from ``make buffer-classes`` (``scripts/buffer_classes.tcl``).
A net is the original net from its driver to its loads through the repair
buffers, its length the half-perimeter of the driver and loads, and the
derived count the repeaters that the capacitance limits call for at SS.
The original drivers are mostly ``SDFHx1`` registers, whose 46.08 fF limit
reaches about 250 um of wire at 0.173 fF a um (the signal layers'
average), and a ``BUFx2`` repeater's 92.16 fF about 520 um. A net of more
than 64 loads takes its pin and wire load over 90% of a ``BUFx2``'s limit.

======================  ========  ========  ========  ========  =========  ========
Class                   Run 016   Nets      Run 018   Nets      Median     Derived
                        buffers   run 016   buffers   run 018   length um  run 018
======================  ========  ========  ========  ========  =========  ========
ingress bus             1,435     1,001     99        76        151.9      1
lane links              57        42        10        7         159.4      2
result lists            9         9         0         0         none       0
merge tree to egress    537       271       104       54        370.8      51
register bus            1,173     375       129       93        401.0      69
high fan-out control    739       111       184       1         575.3      77
scan chains             570       118       117       80        342.4      56
other                   18        15        0         0         none       0
total                   4,538     1,942     643       311                  256
======================  ========  ========  ========  ========  =========  ========

The 4,101 buffers of the cure stood in every class, most on the ingress bus
(1,346), the register bus (1,041), the control nets (693) and the merge
tree (482), by a one-off comparison of the buffer names in the stages' DEF
files of run 016. What remains is above the derived count because the repair
also cuts wires it finds long and keeps a margin for what routing adds
(``RSZ-0037`` and ``RSZ-9914`` in the placement log). The ingress bus keeps
99 such buffers for one derived, on nets of 150 to 345 um from the input
stage's registers to the stations. The register bus and the merge tree
cross the spine from the west edge to the far columns (up to 540 um), and
``scan_en`` takes 184 buffers over its 10,325 loads. The long buses stay on
the signal layers M2 to M7 that the router chooses, since the slew and load
buffers are no longer the cause of the top's cell count.

Sign-off times coupling capacitance as load to ground, counted once, and
neither the repair nor sign-off treats switching neighbours since release
1.2. The following table gives the share of coupling in the wire
capacitance of the top's nets by the classes of the buffer table, from
``make crosstalk-bound`` (``scripts/crosstalk_spef.py``) on the flow's final
SPEF of run 018. Here every net is classed, not only those that carry
repair buffers, and the classes come from the same rules
(``scripts/net_classes.tcl``). Clock nets form a class of their own. A
net's share is its coupling over its total wire capacitance, pins left
out. The class share is the class's coupling over its wire capacitance.

=====================  ======  ========  ========  ===========  ===========  ========
Class                  Nets    Mean      Largest   Coupling     Wire         Class
                               share     share     (fF)         total (fF)   share
=====================  ======  ========  ========  ===========  ===========  ========
ingress bus            8,742   20.5%     80.4%     11,883.9     27,257.5     43.6%
lane links             5,159   12.1%     70.6%     1,183.1      5,483.7      21.6%
result lists           1,248   15.1%     69.4%     280.8        1,370.3      20.5%
merge tree to egress   7,244   10.0%     78.4%     3,596.3      10,213.6     35.2%
register bus           5,267   16.9%     81.9%     7,674.6      17,637.9     43.5%
high fan-out control   1,222   19.5%     69.7%     1,611.4      6,252.2      25.8%
scan chains            692     42.3%     77.6%     3,325.7      7,071.4      47.0%
other                  2,647   3.3%      74.2%     189.7        1,146.5      16.5%
clock tree             941     3.5%      40.3%     197.2        2,843.0      6.9%
top, all nets          33,164  14.7%     81.9%     29,942.6     79,276.1     37.8%
lane, signal nets      33,984  5.9%      82.5%     5,293.0      27,622.8     19.2%
lane, clock tree       516     3.3%      41.4%     74.1         1,718.9      4.3%
=====================  ======  ========  ========  ===========  ===========  ========

The top's total counts two nets without loads. Coupling is largest on the
long buses that cross the spine side by side, the ingress bus and the
register bus, where it makes up more than 40% of the wire capacitance, and
on the scan chains. The clock nets carry the double-spacing rule of the tree
and keep their coupling to 6.9%. Sign-off's own extraction of the same
layouts gives more coupling than the flow's: 39,036.8 fF of 73,217.3 fF
(53.3%) at the top and 11,515.9 fF of 26,571.3 fF (43.3%) in the lane.

The following table gives the cells of each unit of the lane at
``TOPK_DEPTH`` = 16 against the first estimates at 32, which added up to
about 24,000 within the 26,000 of the specification.

=====================  ==============  ==========  ==========
Unit                   First estimate  Synthesis   Final
=====================  ==============  ==========  ==========
link receiver          1,200           1,177       1,507
stream buffers (4)     1,000           2,162       2,349
decoders (4)           7,200           9,286       9,144
merge tree (3)         1,350           1,350       1,350
feature store          600             1,332       1,456
length norm            700             718         714
term scorers (4)       6,800           8,601       8,574
score sum              300             280         279
top-k list             4,700           3,311       3,299
result sender          300             632         630
delay lines            none            1,462       1,462
pin registers          none            292         129
clock-tree buffers     none            0           136
repair buffers         none            0           1,544
total                  about 24,000    30,603      32,573
=====================  ==============  ==========  ==========

The decoders and term scorers are above their estimates by their pipeline
registers (a three-word window and a three-entry output queue in each
decoder, eight stages with two-stage multiplies in each scorer), and delay
lines carry the docID and tf values beside the scorers. The feature store
carries the docID and the four tf values beside its read pipeline
(288 bits). The top-k list is the only unit that follows a parameter, and
depth 16 was chosen in run 001 to bring the lane nearest its estimate. At
depth 32 the lane synthesized to 33,126 cells, the top-k list to 6,974 of
them. Layout adds 1,970 cells in run 016. Of them 284 are hold buffers,
1,101 are setup rebuffers, 159 are port, slew and scan-out buffers and 136
are clock-tree buffers. The rest are tie cells and remapped gates, net of
the gates that repair removed. The final column is from
``scripts/cell_counts.py`` on the final netlist of run 016.

The hold buffers are named ``hold`` and a number. Each is counted once, by
the first of the following that its fan-out reaches through further buffers
and inverters: the SI pin of a scan flip-flop or the ``scan_in`` pin of a
lane (scan hop), a memory pin (memory input), another lane pin (lane input),
and any other pin or port (functional). At the top the functional ones are
split into those between the ``s_axis`` ports and the registers and clock
gates that capture them (ingress input stage) and the rest.

Release 1.1 removed most of them. The scan chains are stitched again along
the built clock tree, and the ingress input stage is clocked from an earlier
branch (section 8.12). The hold repair pads only endpoints below its margin,
and it no longer runs on global-route estimates, which put the top's tree 40
to 95 ps late and called for hold buffers that extracted timing did not
need. The margin is 2 ps at both levels (section 8.10). The following table
compares the release runs of release 1.0.1 (run 014) and release 1.1 (run
016) at both levels. Hold and repair buffers are from
``scripts/report_excerpts.py``, cells and area from ``scripts/cell_counts.py``,
insertion from ``scripts/clock_tree.tcl`` at SS, leakage and shift power from
``scripts/power_figures.tcl`` (every net toggling with probability 0.5 in a
10 ns shift cycle), full-load power from sign-off's ``power`` check at TT
and idle power from ``scripts/idle_power.tcl``. Leakage and shift power are
of the standard cells of the whole engine, since the memories' typical-only
views give their leakage at every corner.

==================================  ==========  ==========  ==========  ==========
Figure                              Lane 014    Lane 016    Top 014     Top 016
==================================  ==========  ==========  ==========  ==========
hold buffers, scan hop              3,194       3           3,907       21
hold buffers, memory input          274         180         0           0
hold buffers, lane input            0           0           100         3
hold buffers, ingress input stage   none        none        978         120
hold buffers, other functional      809         101         1,794       1,134
hold buffers, total                 4,277       284         6,779       1,278
setup rebuffers                     1,030       1,101       2,506       2,594
slew and load buffers               4           9           4,576       4,538
port buffers                        149         149         573         573
scan-out buffers                    8           1           3           3
standard cells                      36,532      32,573      41,370      35,953
standard-cell area (um2)            5,575.6     5,352.1     6,296.7     5,970.1
clock-tree buffers                  136         136         199         208
clock insertion at SS (ps)          162 to 214  163 to 216  483 to 593  422 to 521
==================================  ==========  ==========  ==========  ==========

The top's insertion of run 016 leaves out the 533 registers of the input
stage, which are clocked 291 to 395 ps at SS. The following table gives the
power of the engine, with its eight lanes.

=======================================  =======  =======
Figure                                   Run 014  Run 016
=======================================  =======  =======
standard-cell leakage at TT (mW)         0.348    0.342
standard-cell leakage at SS (mW)         3.237    3.176
total power at full load, sign-off (mW)  443.2    443.1
standard-cell power at full load (mW)    34.690   34.750
standard-cell power when idle (mW)       3.492    3.566
idle power, share of full load           10.1%    10.3%
standard-cell shift power at TT (mW)     35.64    35.30
=======================================  =======  =======

Idle power rose by 0.074 mW (2.1%) and the standard cells' power at full
load by 0.060 mW, while the total at full load fell by 0.1 mW. The groups
of ``scripts/idle_power.tcl`` put the whole rise in the clock network: idle
clock power rose from 2.349 to 2.452 mW, while the registers' and the
gates' power fell. The top's tree has nine more buffers, eight of them the
input stage's, which run ungated on trunk nets.

Release 1.2 takes the top's clock tree and spine buffers further
(sections 8.10 and 8.12). The lane's layout is that of release 1.1, so its
figures are unchanged. The following table compares the top of release 1.1
(run 016) with that of release 1.2 (run 018). Clock slew, insertion and skew
are from ``scripts/clock_tree.tcl`` (SS for insertion and skew), buffers by
kind from ``scripts/report_excerpts.py`` and ``make buffer-classes``, cells
and area from ``scripts/cell_counts.py``, idle power and its clock parts from
``scripts/idle_power.tcl``, leakage from ``scripts/power_figures.tcl``,
full-load and total power and wire length from sign-off. Power is of the
whole engine, with its eight lanes.

========================================  ===============  ===============
Figure (top, or engine where noted)       Run 016          Run 018
========================================  ===============  ===============
largest clock slew, SS (ps)               98.1 (gate)      61.1 (register)
largest clock slew, TT (ps)               74.8 (gate)      41.8 (register)
largest clock slew, FF (ps)               65.2 (gate)      35.0 (gate)
clock insertion at SS, clk (ps)           422.2 to 521.0   430.9 to 552.0
clock skew at SS, clk (ps)                98.8             121.1
lanes' clock pins, nominal at SS (ps)     291.1 to 315.1   335.0 to 350.9
tree builder buffers, clk                 194              206
tree builder buffers, reg_clk             11               20
clock buffers of the input stage          3                4
clock buffers beside the root gates       none             8
idle clock power, trunk (mW)              1.746            1.325
idle clock power, input stage (mW)        0.081            0.053
idle clock power, clock gates (mW)        0.302            0.245
idle clock power, ungated leaves (mW)     0.298            0.326
idle clock power, reg_clk (mW)            0.009            0.011
idle clock power, total (mW)              2.452            1.978
idle standard-cell power, engine (mW)     3.566            3.084
idle share of full load                   10.3%            9.0%
standard-cell power at full load (mW)     34.750           34.110
total power at full load, sign-off (mW)   443.1            442.4
hold buffers, scan hop                    21               10
hold buffers, lane input                  3                0
hold buffers, ingress input stage         120              182
hold buffers, other functional            1,134            447
hold buffers, total                       1,278            639
port delay cells before the input stage   none             266
slew and load buffers                     4,538            643
setup rebuffers                           2,594            3,222
standard cells                            35,953           32,061
standard-cell area (um2)                  5,970.1          5,547.9
standard-cell leakage, engine, TT (mW)    0.342            0.338
standard-cell leakage, engine, SS (mW)    3.176            3.137
wire length, sign-off (um)                430,292          448,019
========================================  ===============  ===============

The idle clock power fell by 0.474 mW. The trunk lost most of it, since the
clock gates no longer use the DC kinds, whose clock pins load the trunk
with 6.17 fF against 2.27 fF (207 of the 701 gates in run 016). The eight
buffers beside the root gates and the input stage's four groups run
ungated, and the ungated leaves rose by 0.028 mW. The top's wire grew by
4%, beside 628 more setup rebuffers; its cause was not traced.

8.5 Lane outline
----------------

The lane's core was sized once, from the synthesized netlist of run 004 with
every flip-flop at its scan size, because the scan swap follows the
floorplan. The floorplan log gives the two terms (cells 5,085.1 um2, macros
3,932.5 um2). The core is 1.1 times as wide as high (height over width
0.91), and its height is a whole number of row pairs so that a mirrored copy
keeps its rails in step.

The following table derives the outline.

=====================  ============  ========================================
Figure                 Value         Derivation
=====================  ============  ========================================
cells at scan size     5,085.1 um2   synthesized netlist, run 004
macros                 3,932.5 um2   4 x 8.36 x 33.6 plus 4 x 16.72 x 42.0 um
core area at 52%       17,341.6 um2  (5,085.1 + 3,932.5) / 0.52
core width             138.078 um    sqrt(17,341.6 / 0.91) = 138.05 um,
                                     rounded up to 2,557 sites of 0.054 um
core height            125.820 um    17,341.6 / 138.078 = 125.59 um, rounded
                                     up to 233 row pairs of 0.54 um
core area              17,373.0 um2  138.078 x 125.820 um
starting utilization   51.9%         9,017.6 / 17,373.0
die width              140.238 um    core and a margin of 1.08 um each side
die height             127.980 um    core and a margin of 1.08 um each side
die area               17,947.7 um2  140.238 x 127.980 um
=====================  ============  ========================================

The outline is fixed at RTL freeze. The settings hold the die (0 0 140.238
127.980) and the core (1.08 1.08 139.158 126.900), the floorplan takes both
from there, and the floorplan check reports the starting utilization that
they give against the 52% of the specification. An ECO or an RTL fix
therefore leaves the lane, and the top's floorplan around it, where they
are. On the netlist of run 008 the check reports 52.19% (cells at scan size
5,134.4 um2 and macros 3,932.5 um2 over 17,373.0 um2). After the final ECO,
cells, taps and macros fill 55.0% of the core (run 008).

The aspect sets the spine. Four lanes side by side and two above each other
in a 2:1 die leave a spine of 38.61 um at this aspect (section 8.8). A
square lane of the same area would leave about 14 um, too little for the
top's 637 west-edge pins (section 8.8).

8.6 Macro channels and keep-outs
--------------------------------

Every memory has all its signal pins on one edge, on M4. A fakeram_256x64
has 139 pins along 41.6 um of its west edge, and a fakeregfile_128x64 has
210 pins along 31.8 um. The floorplan turns that edge toward the lane's
centre (MY on the west flank, R0 on the east).

The following table gives the memory positions of the floorplan (run 008).

===================================  ======  ==================  =================
Instance                             Orient  x (um)              y (um)
===================================  ======  ==================  =================
``gen_term[0].buffer.memory.macro``  MY      1.080 to 9.440      1.104 to 34.704
``gen_term[1].buffer.memory.macro``  MY      1.080 to 9.440      35.808 to 69.408
``gen_term[2].buffer.memory.macro``  R0      130.798 to 139.158  1.104 to 34.704
``gen_term[3].buffer.memory.macro``  R0      130.798 to 139.158  35.808 to 69.408
``feature_store.gen_bank[0]``        MY      1.080 to 17.800     84.864 to 126.864
``feature_store.gen_bank[1]``        MY      24.280 to 41.000    84.864 to 126.864
``feature_store.gen_bank[3]``        R0      99.238 to 115.958   84.864 to 126.864
``feature_store.gen_bank[2]``        R0      122.438 to 139.158  84.864 to 126.864
===================================  ======  ==================  =================

The following table gives the channels and keep-outs around the memories.

=====================  ========  ============================================
Setting                Value     Use
=====================  ========  ============================================
MACRO_ROWS_HALO_X, _Y  0.54 um   rows are cut back from every memory edge
MACRO_PIN_CHANNEL      3.0 um    soft placement blockage along each pin edge,
                                 beyond the halo
MACRO_CHANNEL          6.48 um   between the two feature banks of a flank
MACRO_STACK_GAP        1.08 um   between the two stream buffers of a corner
memory y grid          0.048 um  the M4 track pitch
=====================  ========  ============================================

Hold repair puts 3,287 of the lane's 4,345 hold buffers on scan hops and 230
on memory inputs, whose hold time is 50 ps (section 8.4, run 008). A buffer
for a memory input has to sit near the pin. The soft blockage keeps global
placement off each pin edge and leaves 3.0 um that repair and legalization can
still fill. The outer bank of each flank faces the inner bank's back, so its
139 signals cross the 6.48 um channel to the scorer. The channel holds the
outer bank's halo and pin channel (3.54 um), the inner bank's halo (0.54 um)
and 2.40 um of open rows. The stacked stream buffers meet back to back, so
their gap holds only the two halos, 1.104 um once each y is rounded to the M4
track pitch. The memories' M4 pins lie 0.012 um above multiples of that pitch,
and a memory placed off the grid leaves pins without an access point
(run 004).

8.7 Lane pins
-------------

All 150 signal pins of the lane lie on the spine edge, on M5, the vertical
layer of the pin placer (``IO_PLACER_V``). The placer keeps two M5 tracks
(0.096 um) between pins and stays clear of the stream buffers in both
corners by a buffer's width, its halo and its pin channel, 11.90 um from
each core edge.

The following table counts the lane's pins.

=========================================  ======  =========
Group                                      Pins    Direction
=========================================  ======  =========
link words (valid, kind, last, data)       69      in
link ready and credits                     5       out
result words (valid, last, data)           50      out
result ready                               1       in
status (busy, error, fed, postings)        6       out
clock, reset, scan enable                  3       in
scan chains                                16      in, out
total                                      150
=========================================  ======  =========

The following table gives the edge that the pins need against the edge that
is free for them.

====================  ==========  =====================================
Figure                Value       Derivation
====================  ==========  =====================================
edge needed           14.4 um     150 x 0.096 um
edge free for pins    114.278 um  140.238 - 2 x (1.08 + 11.90) um
slots                 1,190       114.278 / 0.096 um, floorplan log
slots used            12.6%       150 / 1,190
first pin             13.068 um   final DEF, run 008
last pin              127.212 um  final DEF, run 008
====================  ==========  =====================================

8.8 Spine, channels and top pins
--------------------------------

The top's floorplan follows from the lane's outline and ``LANE_CHANNEL``
(10 um). Each lane starts on a multiple of 0.432 um, where the M5 tracks of
lane and top coincide, so the channels differ slightly from 10 um. The
settings now hold the die (0 0 593.568 296.730) and the core (1.08 1.08
592.488 295.650), and the floorplan checks that four lanes and three
channels fit.

The following table derives the outline of runs 005, 007 and 009.

==================  ==========  ============================================
Figure              Value       Derivation
==================  ==========  ============================================
lane width          140.238 um  section 8.5
lane height         127.980 um  section 8.5
core width          591.408 um  4 x 140.238 + 3 x 10 + 0.432 = 591.384 um,
                                rounded up to 10,952 sites
die width           593.568 um  core and 1.08 um each side
core height         294.570 um  593.568 / 2 - 2 x 1.08 = 294.624 um,
                                rounded down to 1,091 rows of 0.27 um
die height          296.730 um  core and 1.08 um each side, 2.0004 to 1
spine               38.610 um   294.570 - 2 x 127.980 um
lane x, column 0    1.296 um    1.08 + c x 150.238 um for column c,
lane x, column 1    151.632 um  rounded up to a multiple of 0.432 um
lane x, column 2    301.968 um
lane x, column 3    451.872 um
channel 0 to 1      10.098 um   151.632 - 1.296 - 140.238 um
channel 1 to 2      10.098 um   301.968 - 151.632 - 140.238 um
channel 2 to 3      9.666 um    451.872 - 301.968 - 140.238 um
==================  ==========  ============================================

The spine is 591.408 x 38.61 um (22,834 um2), and the top's cells take
5,989.3 um2 of the 30,629.8 um2 of core that the lanes leave, 19.6%
(run 009).

The west edge between the lane rows also bounds the spine. The top has 637
signal pins there, 366 on M4 at 0.096 um and 271 on M6 at 0.128 um (run 009),
and the 38.41 um of edge offers 701 slots (floorplan log). The pins fill 91%
of them. At 18.2 pins a micron on the two layers they need 34.9 um, so a spine
below about 35 um would not hold them.

The floorplan logs quoted in sections 8.6 to 8.8 are those of runs 008 and
009, which give the same memory positions, pin slots and lane positions as
the floorplans of runs 004 and 007. The sizing terms of section 8.5 come
from the floorplan log of run 004 as rebuilt on commit f35ae29.

8.9 Supply grid and static IR drop
----------------------------------

The static drops of the two levels add, so the limit of 3% of each rail is
shared out. The drop analysis of sign-off runs at the typical corner's
supply of 0.70 V and gives each drop in mV and as a share of 0.70 V, and its
limits (0.75% for the lane and 2.25% for the top) are shares of that
supply. The targets stand at 0.63 V, the supply of the setup corner, where
the same drop in mV is a share 1.11 times larger. The split is therefore
set on the 0.63 V basis: the lane keeps 0.70% (4.41 mV) and the top 2.30%
(14.49 mV), 3% (18.9 mV) in all. On the 0.70 V basis these are 0.63% and
2.07%, inside the sign-off limits of both levels. The lane's drop is
measured from its M6 supply pins and the top's from the bump pads to its
own cells and the lane pins. ``scripts/ir_drop_sum.py`` holds each level's
drop in mV to its share and the sum to 18.9 mV.

The following table gives the drops at sign-off on both bases.

=========  ===========  ============  ============  ============  ============  =====
Level      Share        VDD           VDD at        VSS           VSS at        Run
           at 0.63 V    at 0.70 V     0.63 V        at 0.70 V     0.63 V
=========  ===========  ============  ============  ============  ============  =====
lane       0.70%        0.51%         0.57%         0.51%         0.56%         013
                        (3.58 mV)                   (3.54 mV)
top        2.30%        2.03%         2.26%         1.29%         1.43%         013
                        (14.24 mV)                  (9.04 mV)
sum        3%           2.55%         2.83%         1.80%         2.00%         013
=========  ===========  ============  ============  ============  ============  =====

The lane's worst point lies at stream buffer ``gen_term[1]``, and the top's
at lanes 1 (VDD) and 2 (VSS). Run 010 read the same figures within
0.01 mV. Two memory clock buffers in neighbouring rows on one rail at the
row end beside an east stream buffer read 4.54 mV on the lane's VSS in a
trial layout, so the flow places each memory clock buffer at the M5 strap
nearest its pin (run 011).

The following table gives the supply grid of both levels.

=====  ========  ================  =====  ======================================
Layer  Width     Pitch, each rail  Level  Use
=====  ========  ================  =====  ======================================
M1     0.018 um  0.54 um           both   rails along the rows
M2     0.018 um  0.54 um           both   rails along the rows
M5     0.12 um   5.4 um            both   straps
M6     0.288 um  5.4 um            both   straps, the lane's 24 pins of each rail
M7     0.544 um  3.6 um            top    straps over the lanes' M6 pins
M8     2.0 um    10 um             top    mesh
M9     2.0 um    10 um             top    mesh under the bump pads
=====  ========  ================  =====  ======================================

Each lane draws about 78 mA (54.6 mW, of which 46.9 mW in its memories,
run 013) at its M6 pins. The bump pads stand on a 50 um grid for each rail
(60 for VDD and 72 for VSS), each fed along the M9 straps of its rail under
it (540 and 1,296 feed points). With M7 straps every 10.8 um and 1.6 um M8
and M9 straps every 25 um the top read 6.50% at the lanes (run 006), about a
third in each of M7, M8 and M9. M7 takes no wider strap than 0.544 um and M8
and M9 none wider than 2 um, so the straps were made denser and wider
instead, which brought the drop to 2.03% (run 007).

8.10 Clock tree and hold margins
--------------------------------

Each lane's clock passes its root gate, which is placed in the row beside
the lane's clock pin, 1.07 to 1.34 um from it (run 009), and from release
1.2 a buffer of its own beside the gate. The top's tree balances the gates
against the lanes' insertion delay from their views, so that the top's
registers are clocked with the lanes' registers, which the links between
them need.

The least insertion that the floorplan allows the top's registers is set by
the farthest lane. The clock pin lies at the middle of the west edge, and
the root gates of lanes 3 and 7 lie 542 um from it (Manhattan). The trunk
runs on the clock layers M4 to M7. On M5 (19.3 ohm and 0.172 fF a um),
with ``BUFx12`` stages at SS (about 31 ps intrinsic and
0.48 ps a fF at an input slew of 40 ps, and 1.16 fF of input) the delay of
a stage of length L is about 31.4 + 0.098 L + 0.00126 L\ :sup:`2` ps, which
is least per um at L = 158 um, 0.49 ps a um. The tree of run 016 reached
the far root gates at about 225 ps nominal, 0.42 ps a um, so its trunk
lies at that floor. On M6 and M7 (11.9 and 12.5 ohm a um) the same sum
gives 0.41 ps a um, about 45 ps less over 542 um. The following table adds
the parts of the far lanes' registers' clock at SS, nominal.

=====================================  ==============  =======================
Part                                   Floor           Run 016 (tree levels)
=====================================  ==============  =======================
trunk to the far root gate, 542 um     225 ps on M5    29 + 53 + 60 + 62 ps
root gate (``ICGx1``)                  36 ps           38 ps
buffer at the lane's clock pin         25 ps           25 ps
lane's own insertion (its views)       185 to 205 ps   185 to 205 ps
lanes' registers                       471 to 491 ps   476 to 521 ps
=====================================  ==============  =======================

The top's registers of run 016 lay at 458 to 496 ps nominal, within the
floor's range, and the trunk on M6 and M7 would take about 45 ps off it.
Three attempts to build the trunk there (run 017) gave no lower insertion
once extracted: a tree priced on M5 to M7 took a quarter more buffers, and
a rule of double width and spacing lowered the estimate, so the tree was
built with long stages that were slower once extracted. The tree is
therefore built from the clock layers as before. Release 1.2 adds the root
buffer, and its top registers lie at 467.0 to 525.7 ps nominal (run 018).

The clock slew target is 50 ps at TT on every register, clock gate and
macro clock pin, 10 ps below sign-off's limit, which leaves room for the
load that an ECO adds and for an integrator's extraction. The tree is built
at SS. At 8,824 clock pins of run 016 with more than 5 ps between FF and
SS, the slew at TT lay between FF + 0.25 and FF + 0.35 times the step from
FF to SS. Leaf pins, whose slew the cell sets, fall to 0.67 to 0.77 of
their SS slew at TT, and trunk pins, whose slew the wire sets, to as little
as 0.88. The tree aims at 60 ps at SS on register pins (``CTS_MAX_SLEW``),
which lands at 46 ps or less at TT on the leaves. The long trunk nets into
clock gates and macro clock pins are not bound by that aim, so the clock
tree stage gives each lane's root gate a buffer beside it and sizes up the
driver of any other gate or macro clock pin whose slew by FF + 0.35 times
the step exceeds 48 ps (``CLOCK_PIN_SLEW``). The ingress input stage's
groups are split until their sinks meet 60 ps at SS. The following table
gives the largest clock slew of each kind of pin from
``scripts/clock_tree.tcl``, one corner a session, on the final layouts.

=====  ========  =====================  =====================  ===================
Level  Corner    Register               Clock gate             Macro
=====  ========  =====================  =====================  ===================
lane   SS        58.4 ps                51.1 ps                29.5 ps
lane   TT        41.4 ps                38.0 ps                21.5 ps
lane   FF        36.5 ps                32.8 ps                17.4 ps
top    SS        79.9 ps (run 016)      98.1 ps (run 016)      15.5 ps (run 016)
top    TT        59.4 ps (run 016)      74.8 ps (run 016)      10.7 ps (run 016)
top    FF        50.3 ps (run 016)      65.2 ps (run 016)      8.6 ps (run 016)
top    SS        61.1 ps                54.7 ps                15.5 ps
top    TT        41.8 ps                40.6 ps                10.7 ps
top    FF        32.2 ps                35.0 ps                8.5 ps
=====  ========  =====================  =====================  ===================

The lane's rows hold for runs 016 and 018, whose lane layouts are equal. The
top's rows without a run are from run 018. The pins are, at TT, the lane's
``payload_words[1][0]`` register, ``clockgate$_165`` and feature bank 0's
memory; the top's ``u_ingress.u_input.out_valid`` register and
``clockgate$_500`` of the input stage in run 016, and station 1's bus stage
register ``u_stage.out_data[48]``, ``clockgate$_193`` and lane 4's clock
pin in run 018. The script fails a level whose TT slew exceeds 50 ps.

The following table gives the insertion delays to the register clock pins
at SS, with the derates, from ``scripts/clock_tree.tcl`` on the final
layouts. The top's rows leave out the ingress input stage, which is clocked
apart (section 8.12) at 291.1 to 395.0 ps in run 016, 361.9 to 470.9 ps
in run 018, 473.1 to 580.9 ps in run 023 and 470.8 to 578.5 ps in run
025.

==========  ========  ===================  =========  =====
Level       Clock     Insertion            Skew       Run
==========  ========  ===================  =========  =====
lane        clk       163.3 to 215.7 ps    52.4 ps    016
top         clk       422.2 to 521.0 ps    98.8 ps    016
top         reg_clk   106.0 to 137.6 ps    31.5 ps    016
top         clk       430.9 to 552.0 ps    121.1 ps   018
top         reg_clk   116.0 to 142.1 ps    26.0 ps    018
top         clk       509.2 to 612.3 ps    103.1 ps   023
top         reg_clk   121.8 to 145.7 ps    24.0 ps    023
top         clk       507.3 to 610.0 ps    102.7 ps   025
top         reg_clk   122.0 to 146.0 ps    24.0 ps    025
==========  ========  ===================  =========  =====

The top's skew of run 018 is 121.1 ps against the script's bar of 125 ps
(10% of the period). Run 016 was rebuilt from its commit, byte-equal, and
both trees were walked stage by stage at SS without derates:

* Run 016: the top's registers lie at 458.1 to 496.2 ps (38.1 ps apart)
  and the lanes' clock pins at 291.1 to 315.1 ps. The tree builder reported
  18.7 ps of its own skew and 31.4 ps more expected from routing. Large
  gated groups hung directly on large gates (81 ``ICGx8DC`` and 66
  ``ICGx4DC`` among the 701 gates).
* Run 018: the registers lie at 467.0 to 525.7 ps (58.7 ps apart) and the
  lanes' pins at 335.0 to 350.9 ps; the builder reported 27.6 ps and
  35.3 ps. With the DC gates barred for idle power (section 8.4) the largest
  gate is ``ICGx5``, and the builder put a ``BUFx12`` behind the gate of the
  large groups: station 0's bus stage is clocked through an ``ICGx2`` and a
  buffer, 22 ps more. The late branch, station 0, merge pair 0 and the
  adapters of lanes 0 and 4 (506 to 526 ps), ran through trunk nets of
  levels 4 and 5 driven by a ``BUFx4`` and a ``BUFx8`` at 68.4 and 84.7 ps
  of slew. The lanes' root buffers, put in after the tree, added 37 to
  41 ps to the lanes' pins, with 62.7 ps of slew at TT at the root
  buffers' inputs, which no check looked at.

Since this release the root buffers go in before the tree is built
(``flow/cts.tcl``), so that the builder balances through them and through
each lane's insertion from its view (``max_clock_tree_path``, 181 to
183 ps at the lanes' pin slew at SS). A gate, block or root buffer input pin
over ``CLOCK_PIN_SLEW`` by the estimate above has the tree built again at an
aim 5 ps lower, up to three builds, before any driver is sized up off the
balance. The top's tree takes ``BUFx8`` and ``BUFx12`` alone.
``scripts/clock_tree.tcl`` reports the slew at the root buffers' inputs with
the clock pins and judges it against the same 50 ps at TT. The builder is
sensitive to small changes of its input, so each setting was judged on the
routed top. The following table gives the builds tried, with the skew at
SS with derates from ``scripts/clock_tree.tcl``, the top's registers and the
lanes' clock pins without derates, and the link-in hold at FF from
``scripts/flat_timing.tcl`` where it was run. The first group was built on
the lane of run 018 with a 2 ps hold margin, the second on the lane rebuilt
with the margin below, whose views move the top's synthesis and with it the
tree.

=========================================  =======  ===============  ===============  =======
Build (development, run 019)               Skew     Registers        Lanes' pins      Link-in
=========================================  =======  ===============  ===============  =======
root buffers before, BUFx4/8/12, 60 ps     129.8    525.7 to 588.7   373.2 to 377.1   31.3
same, routed tree evened out by the tool   129.8    unchanged        unchanged
same at 50 ps                              130.4    501.7 to 564.8   330.7 to 377.3
no root buffers, 50 ps                     117.4    505.5 to 552.9   343.7 to 360.4
root buffers, BUFx8/12, 60 ps              102.2    497.7 to 534.1   337.9 to 343.4   25.9
root buffers, BUFx8/12/16f, 60 ps          113.7    473.3 to 516.8   331.8 to 336.9
root buffers, BUFx12, 60 ps                109.0    564.8 to 603.1   389.4 to 393.3
root buffers, BUFx8/12, skew limit 20 ps   124.7    619.1 to 666.0   457.6 to 471.2
root buffers, BUFx8/12, 55 ps              101.4    533.4 to 566.7   378.7 to 386.3   27.2
root gates ICGx5, BUFx8/12, 60 ps          123.6    476.6 to 533.7   322.3 to 338.7
new lane: BUFx8/12, 60 ps                  119.0    513.0 to 562.2   347.7 to 363.5
new lane: BUFx8/12, 55 ps                  114.8    514.8 to 560.2   350.8 to 365.0
new lane: BUFx4/8/12, 55 ps                111.8    532.6 to 575.6   375.5 to 401.1
new lane: BUFx8/12, 50 ps (chosen)         105.1    499.0 to 539.3   336.2 to 351.6   31.5
=========================================  =======  ===============  ===============  =======

Skew and link-in hold are in ps, the rest in ps nominal at SS. With the
chosen build the lanes' registers lie at 517 to 535 ps by their views,
inside the 499.0 to 539.3 ps of the top's registers, and their root
buffers' inputs see 33.5 ps at TT. The skew misses the target of 100 ps
by 5.1 ps. Its derated form is about 0.13 times the earliest insertion plus
1.05 times the nominal spread, so at an insertion near 500 ps it needs the
registers within about 34 ps, and the builds above left 33 to 63 ps after
routing against the 18 to 31 ps that the builder reported before it.

From run 021 the top's clock wires are priced on M6 while the tree is built
and timed before routing (``CLOCK_WIRE_LAYER``), and the lane's on M5 as
before. The router lays most of the top's trunk on M6, 52 to 73% of its
length in five of the six 100 um columns of the die, where a wire has 0.61
times the resistance of M5. Priced on M5, the long trunk wires to the east
columns came out faster once routed than the tree had priced them, while
the short west branches near the clock pin are balanced by chains of
buffers placed side by side, whose delay routing does not change. Below
their common net the latest registers of the second and fourth columns had
395 to 396 ps by the estimate and 369.2 and 346.4 ps once routed (run 021,
build B). The following table gives the top's builds of run 021, with the
skew at SS with derates and the hold buffers of the final netlist. Run 023
is build C's layout.

============================================  =========  =============
Build (run 021)                               Skew       Hold buffers
============================================  =========  =============
run 020's settings                            126.3 ps   1,190
stage buffer (section 8.12)                   110.0 ps   1,341
stage buffer, ``HB4xp67`` port cells          106.8 ps   1,136
same, clock wires priced on M6 (chosen)       103.1 ps   616
============================================  =========  =============

With the M6 price the tree is about 45 ps longer (509.2 to 612.3 ps with
derates against 464.2 to 571.0 ps), which was not traced. The skew still
misses the target of 100 ps, by 2.7 ps in run 025.

Hold is repaired at FF against the 8 ps hold uncertainty of the
constraints, with a margin on top of it (``HOLD_SLACK_MARGIN``). The margin
covers the hold slack that the flow reads and sign-off does not, which is
measured endpoint by endpoint, and the crosstalk allowance X. Each level's
margin is S + X, where S is the level's largest shortfall below, rounded up
to half a picosecond. A shortfall is the flow's hold slack at an endpoint less
sign-off's at the same endpoint, so a positive shortfall is slack that only
the flow sees.

``scripts/hold_correlation.tcl`` (``make hold-correlation``) times the final
database in the layout tool as the final stage does. Both corners are
loaded in one session, the final SPEF is read at each corner, and the
constraints are read before and after it, here those of the mode. It
compares the hold slack at FF of every endpoint with sign-off's of the same
mode, and the figures are taken over the 500 endpoints of least slack in
sign-off (13.7 ps or less at the lane, 13.4 ps or less at the top). The
99th percentile is taken by nearest rank. The following table gives the
shortfalls by level, class and mode on the release layouts (run 018).

=====  ===================  =========  ========  =========  ========  =========
Level  Class                Endpoints  func      func       shift     shift
                                       largest   99th pct.  largest   99th pct.
=====  ===================  =========  ========  =========  ========  =========
lane   scan hop             135        1.23 ps   1.16 ps    1.23 ps   1.16 ps
lane   memory input         51         3.93 ps   3.93 ps    3.93 ps   3.93 ps
lane   link input           48         1.38 ps   1.38 ps    1.38 ps   1.38 ps
lane   other                266        1.84 ps   1.60 ps    1.84 ps   1.60 ps
lane   all                  500        3.93 ps   2.93 ps    3.93 ps   2.93 ps
top    scan hop             224        3.09 ps   1.78 ps    3.09 ps   1.78 ps
top    lane input           2          0.48 ps   0.48 ps    0.48 ps   0.48 ps
top    lane output          0
top    ingress input stage  19         5.63 ps   5.63 ps    5.63 ps   5.63 ps
top    station bus stage    111        5.12 ps   4.55 ps    5.12 ps   4.55 ps
top    other functional     144        3.67 ps   2.55 ps    3.67 ps   2.55 ps
top    all                  500        5.63 ps   5.06 ps    5.63 ps   5.06 ps
=====  ===================  =========  ========  =========  ========  =========

The two modes give the same figures, because the kit's scan flops keep
their hold checks on D and SI in both, so the same paths set hold at FF. The top holds no memory, and its paths from the lanes' outputs
keep 35.1 ps or more in sign-off, so none of them is among the 500. With
the present margin of 2 ps, 19 of the lane's 500 endpoints and 58 of the
top's fall short by more than the margin. The top's worst endpoint in
sign-off, station 0's bus stage ``skid_data[6]`` from the ingress input
stage, reads +3.2 ps in the flow and +0.012 ps in sign-off.

Most of the shortfall comes from extraction. The flow's SPEF is the layout
tool's own extraction, and sign-off extracts the DEF afresh. Over the nets
of both files the flow's SPEF holds 10.4% more capacitance at the lane
(29.3 pF against 26.6 pF) and 8.3% more at the top (79.3 pF against
73.2 pF), and the median net 13% to 15% more, so the flow's data paths are
slower at FF. The rest lies in the session. With both corners loaded, the
port budgets count from the one register whose clock is nearest the mean
at both corners (section 8.11). At the top that register is clocked 1.8 ps
later at FF than the register that sign-off takes at FF alone, so the paths
from ``s_axis_*`` into the ingress input stage and from ``scan_in`` into the
lanes read about 1.45 ps more hold. At the lane the two registers lie within
0.05 ps. The following table gives the largest shortfall in func with the
script's session changed by hand (run 018).

=====================================  =======  =======
Timing                                 Lane     Top
=====================================  =======  =======
flow's SPEF, both corners (the flow)   3.93 ps  5.63 ps
flow's SPEF, FF alone                  3.93 ps  5.12 ps
sign-off's SPEF, both corners          0.59 ps  1.47 ps
sign-off's SPEF, FF alone              0.59 ps  0.15 ps
=====================================  =======  =======

The flow reads its SPEF for each corner (``read_spef -corner``). With the
SPEF read for the slow corner alone, the lane's hold at FF read up to
9.9 ps more than sign-off. With sign-off's SPEF the layout tool's timer
still reads less than sign-off at some endpoints, by up to 8.5 ps at the
lane's memory address inputs and 8.0 ps at station 0's bus stage
(``out_data``). At ``out_data[20]`` it takes a faster arc through an
``AO32x1`` whose A2 and A3 share a net (18.6 ps against 26.7 ps). These
endpoints need no margin.

The margin is the largest shortfall and not the 99th percentile. Hold
repair brings every endpoint that it mends to the margin, and an endpoint
left there whose shortfall exceeds the margin fails sign-off. The largest
shortfalls are also not single endpoints. All 19 of the ingress input
stage's endpoints fall short by 3.9 to 5.6 ps, and 24 of the station bus
stage's by more than 2 ps. The following table gives the margin of each
level.

=====  ===============  ================  ================
Level  Largest, S       Crosstalk, X      Margin
=====  ===============  ================  ================
lane   3.93 ps          3.76 ps           8 ps
top    5.63 ps          2.25 ps           8 ps
=====  ===============  ================  ================

X is the fall of the worst hold slack at FF of the level's net classes
under the crosstalk bound below (run 018): the lane's memory inputs, and at
the top the merge tree to the egress, the ingress bus being ruled apart.
Each sum is rounded up to a picosecond.

Until release 1.0.1 the lane kept 14 ps and the top 8 ps, because flat
timing read a lane's hold 4 to 6 ps worse than the lane alone. The
flat-timing script had loaded both corners in one session, so the lane
copies' parasitics reached the slow corner alone and the fast corner timed
the lanes' nets bare. With one corner a session, every lane endpoint reads
within 0.04 ps of the lane alone at FF in each of the eight copies (run 015,
16,285 register endpoints a copy). Flat timing reads the flow's final
SPEFs, so it carries the extraction shortfall above.

The following table gives the hold slack at FF, from sign-off (alone) and
``scripts/flat_timing.tcl`` (flat).

=====================  ======  ===========  ==========  =====
Timing                 Margin  Uncertainty  Hold slack  Run
=====================  ======  ===========  ==========  =====
lane alone             2 ps    8 ps         +2.3 ps     016
top alone              2 ps    8 ps         +1.3 ps     016
flat, func                     8 ps         +2.4 ps     016
flat, shift                    8 ps         +2.4 ps     016
lane alone             2 ps    8 ps         +2.3 ps     018
top alone              2 ps    8 ps         +0.0 ps     018
flat, func                     8 ps         +2.2 ps     018
flat, shift                    8 ps         +2.2 ps     018
flat, func                     8 ps         +8.0 ps     019
lane alone             8 ps    8 ps         +7.2 ps     023
top alone              8 ps    8 ps         +5.7 ps     023
flat, func                     8 ps         +3.2 ps     023
flat, shift                    8 ps         +3.2 ps     023
lane alone             8 ps    8 ps         +7.2 ps     025
top alone              8 ps    8 ps         +3.1 ps     025
flat, func                     8 ps         +3.3 ps     025
flat, shift                    8 ps         +3.3 ps     025
=====================  ======  ===========  ==========  =====

At the top, hold buffers that the routed and extracted layout does not
need are taken out in the ECO stage before its hold repair
(``HOLD_TRIM``, ``flow/eco.tcl``). The tree stage repairs hold on
placement estimates and in whole delay cells, and on the routed top of
run 024 the median hold buffer kept 25 to 30 ps of hold slack against the
8 ps margin. Each buffer, the one with the most slack past its own delay
first, goes if on both edges the worst hold slack through it less its
delay on that edge keeps the margin and a 2 ps guard, with timing brought
up to date after each one. In run 024 this took out 132 of 605 hold
buffers; the ECO's hold repair that follows found 43 ends under the margin,
as many as in run 023 without the trim. The lane keeps its hold buffers.

Run 019 is the development build of release 1.3, timed by the flow's
scripts only. In flat timing the ``s_axis`` input delays count from the
register nearest the mean arrival of all registers, lanes included (a
lane register in run 020). The top alone counts them from one of its own
registers, and the flow repairs the input paths against that one.

The hold margin and sign-off count each coupling capacitance once, as load
to ground. A bound on what switching neighbours can do is timed by
``make crosstalk-bound`` (``scripts/crosstalk_bound.tcl``) on copies of the
flow's final SPEF. For setup at SS every coupling capacitance is counted
twice to ground on both of its nets, as if every neighbour switched against
the net (a Miller factor of 2). For hold at FF it is left out, as if every
neighbour switched with the net. Each level, mode and corner is timed in a
session of its own with the mode's constraints, the kit's views of the
corner and at the top the lane's view of that corner, and each is set
beside the same run on the SPEF as it is. The bound leaves the clock nets
bounded as well, so at FF the capture clock also arrives earlier, which
gives back part of the data path's loss.

The following table gives the worst slack of a path through the nets of
each class without and with the bound (run 018). Hold is the same in both
modes at every class, to 0.1 ps.

=====================  =================  ====================  ================
Class                  Setup, func, SS    Setup, shift, SS      Hold, FF
                       (ps)               (ps)                  (ps)
=====================  =================  ====================  ================
ingress bus            237.6 to 225.4     8,987.6 to 8,975.4    2.2 to -12.2
lane links             402.7 to 225.6     5,433.2 to 5,319.9    2.9 to 2.9
result lists           699.3 to 690.3     9,449.3 to 9,440.3    5.4 to 4.4
merge tree to egress   180.4 to 179.7     8,930.4 to 8,929.7    5.9 to 3.6
register bus           281.8 to 168.3     1,069.5 to 1,054.4    2.9 to 2.3
high fan-out control   180.4 to 179.7     675.7 to 624.8        14.6 to 14.6
scan chains            283.6 to 169.7     5,283.6 to 5,169.7    2.7 to 0.8
other                  428.0 to 305.5     9,178.0 to 9,055.5    10.5 to 10.6
lane, signal nets      87.8 to 86.1       5,660.3 to 5,606.9    3.2 to -0.5
=====================  =================  ====================  ================

Setup holds under the bound in every class, with 168.3 ps left at the top
and 86.1 ps in the lane in func. The lane links lose the most (177.1 ps)
on the descriptor paths from the query registers across the spine to the
stations' link registers. Without the bound the flow's SPEF gives the top
180.4 ps of setup slack in func at SS and 2.2 ps of hold slack at FF, where
sign-off's extraction gives 187.8 ps and 0.0 ps.

Hold fails the bound in one class at the top, the ingress bus, at 77
endpoints: the D pins of station 0's bus stage (``skid_data``), which
captures the ingress input stage over wire alone (section 8.12). The worst
is -12.2 ps at ``skid_data[1]``. The victim on each of these paths is the
net from the inverter behind the input-stage register (``INVx1``) to the
bus stage's register and its select gate, three loads. Of the stage's 264
bits, 98 are driven so, and every failing bit is among them. The other 166
have a hold buffer or a buffer in front of the pin. The 77 nets are 33
to 64 um long (median 52.7 um) and run on M4 (52% of their wire), M6 (28%)
and M2 (18%). Coupling is 49% of their wire capacitance (4.5 of 9.2 fF on
average), and it sets their slew, because the drivers are the smallest
inverter. The following table takes the path into ``skid_data[1]`` apart.

==============================  ==========  ==========  ==========
Part of the hold path           Nominal     Bound       Change
==============================  ==========  ==========  ==========
launch clock at the register    250.0 ps    220.4 ps    -29.6 ps
register and wire to the pin    68.9 ps     50.5 ps     -18.4 ps
capture clock                   323.2 ps    289.7 ps    -33.6 ps
CRPR                            -22.0 ps    -19.6 ps    +2.4 ps
library hold time               4.0 ps      5.1 ps      +1.1 ps
hold slack                      +5.6 ps     -12.2 ps    -17.8 ps
==============================  ==========  ==========  ==========

The victim net carries 11.6 fF with the coupling and 4.6 fF without it,
and its slew at the D pin falls from 60.0 ps to 26.6 ps. The aggressors
of the 77 nets are the ingress bus itself (39.5% of their coupling), the
register bus (33.2%) and the merge tree to the egress (22.6%). The timing
windows do not rule the bound out. The neighbouring bits of the same beat
are launched by the same input-stage registers on the same edge and reach
the bus stage within a few picoseconds of the victim, and a beat of all
ones after one of all zeros switches them all in one direction. With only
the couplings between ingress-bus nets left out, and every other coupling
counted once, hold still fails at 69 nets, by up to -7.9 ps.

The cure acts on the coupling of these nets. Each net from a register of
the input stage's outputs (``u_ingress.u_input.out_*``) through buffers and
inverters to the next register takes a double-spacing non-default rule in
the rules stage before routing (``flow/clock_rules.tcl``), about 850 nets
in all. The router's own cure against switching neighbours can only be set
for the whole design, where it placed 4,101 buffers in run 016, so it is
not used. In run 019 the ingress bus keeps +0.64 ps under the bound (8.04 ps
without it). A build with the same settings but without the rule kept
-7.17 ps (8.54 ps without it), and the build with the rule before it
-1.66 ps, so the rule takes about a third of the loss and the 8 ps margin
the rest, with little to spare. In run 019 one other class fails the bound:
the scan chains, at -5.15 ps (7.86 ps without it) on the port net of
``scan_in[67]`` into ``u_regs``, which is listed open. The lane of run 019
was not timed under the bound. The lane fails the bound by -0.5 ps in run
018 at four memory data
inputs (``wd_in`` of feature bank 2 and ``wdata_in`` of stream buffer 0),
which rest on the memories' abstract timing views and are estimates.

The lane's abstract blocks M1 to M6 (and the LVTN and LVTP layers) over
its whole outline of 140.238 by 127.98 um and leaves M7 to M9 open. Its
signal pins lie on M5 and its supply pins on M6. The top routes signals
on M2 to M7, but no signal or clock wire of the top crosses a lane in run
018: none of the top's 2,282 um of M7 signal wire and 531 um of M7 clock
wire lies inside a lane's outline, and over the lanes M7 carries only the
supply straps of the top's grid (78 straps of 0.544 um across each lane,
30% of its width). The
only top wire inside a lane's outline is 27 um of M5 at the lanes' pins.
The lanes' own M6 wires (18,446 um of signal wire on 1,159 nets and 854 um
of clock wire on 53 nets) therefore lie under quiet supply straps. Neither
extraction sees the capacitance between them, because the top's SPEF sees
the lane as its abstract and the lane's SPEF has no wire above M6. It is
capacitance to ground, not to a switching net, so it slows the lanes' M6
nets slightly in both levels' timing and adds no crosstalk.

The following table gives the hold slack at FF that coupling takes at the
endpoints within 20 ps of the worst hold slack without the bound, from
the same runs. The loss is the slack without the bound less the slack
with all coupling left out.

=====  ===============================  =========  ============  ===========
Level  Endpoints                        Count      Largest loss  Tenth loses
                                                                 at least
=====  ===============================  =========  ============  ===========
top    station 0 bus stage, D pins      217        28.0 ps       16.4 ps
top    other functional                 1,012      17.3 ps       3.0 ps
top    lane inputs                      69         7.1 ps        4.8 ps
top    scan hops                        8,125      11.7 ps       1.2 ps
lane   memory inputs                    154        19.5 ps       12.7 ps
lane   other functional                 2,165      9.6 ps        0.7 ps
lane   scan hops                        6,292      12.6 ps       0.8 ps
=====  ===============================  =========  ============  ===========

Taken endpoint by endpoint, coupling can take up to 28.0 ps at the top and
19.5 ps in the lane, far more than the 2.25 and 3.76 ps that X takes from
the classes' worst slacks. A margin of that size would pad thousands of
endpoints that the bound does not reach, so the margin keeps X and the
bound is timed on each build instead; the endpoints that fail it are
listed open. Both figures rest on the flow's extraction, which counts
less coupling than sign-off's, and the lane's on the memories' abstract
views.

8.11 Port budgets
-----------------

Each lane port leaves 40% of the period to the top on each side, counted
from the lane's mean clock arrival (187.7 ps from its clock pin at SS,
run 008). The top's ports carry the budgets of the specification, counted
from a reference register in the port's domain. It is the register whose
arrival, the average of its early and late arrivals, lies nearest the mean
over every register of that clock. The maximum delays count from its late
arrival and the minimum delays from its early arrival. The mean is 573.6 ps
for ``clk`` and 134.0 ps for ``reg_clk`` at SS (run 025). The ingress input
stage is included, because it holds the port registers of ``s_axis``. Its
lead (section 8.12) moves the ``clk`` mean 2.9 ps earlier than that of the
other registers (507.6 ps at SS, run 018).

The following table gives the port budgets in func. The inside column is the
period less the outside budget and the 25 ps setup uncertainty.

=========================  =======  ========  ========  ======================
Ports                      Clock    Outside   Inside    Basis
=========================  =======  ========  ========  ======================
lane, every port           clk      500 ps    725 ps    40% of 1,250 ps
``s_axis_*``               clk      600 ps    625 ps    specification
``m_axis_*``               clk      500 ps    725 ps    specification
``reg_*``                  reg_clk  4,000 ps  5,975 ps  specification
scan chains 0 to 67        clk      250 ps    975 ps    20% of 1,250 ps
scan chain 68              reg_clk  4,000 ps  5,975 ps  40% of 10 ns
=========================  =======  ========  ========  ======================

The scan ports of chains 0 to 67 keep a fifth of the core period in func,
because they reach the lanes' scan inputs across the die. In shift every
clock runs at 10 ns. The lane ports and the top's scan and register ports
then keep 40% of it (4,000 ps), and ``s_axis_*`` and ``m_axis_*`` keep
600 ps and 500 ps.

A word on a lane link crosses the boundary once, so the two shares add to
one period: 500 ps for the top (station register, wires and buffers to the
lane pin), 725 ps for the lane (pin to its input register) and 25 ps of
uncertainty. An output of the lane splits the period the other way, with the
lane's share from its register to the pin.

The spine units of each column are placed under that column's lane pins
(section 7.1, run 011), so every column's paths take about the same share.
The following table gives the top's share of the worst path of each group
and column on the release layout, from ``scripts/lane_shares.tcl``, which
times the routed top with the lane's SS view. Both shares are counted from
the lane's mean clock arrival, taken as the arrival at the lane's clock pin
plus 187.7 ps, and the worse lane of each column is given. The top's budget
is 500 ps in every group.

==========================  ========  ========  ========  ========
Group                       Column 0  Column 1  Column 2  Column 3
==========================  ========  ========  ========  ========
link in                     237.0 ps  199.6 ps  176.3 ps  265.2 ps
credit and ready out        188.3 ps  145.2 ps  195.8 ps  122.9 ps
result out                  152.7 ps  169.4 ps  156.1 ps  160.2 ps
result ready in             153.9 ps  152.9 ps  143.6 ps  145.9 ps
status out                  181.0 ps  152.0 ps  171.5 ps  149.3 ps
==========================  ========  ========  ========  ========

The worst link path runs from station 3 to lane 3 ``lnk_data[61]``, where
the lane takes 188.3 ps of its 725 ps. Flat timing of the same layout gives
the link group a worst slack of 804.8 ps at SS, against 577.4 ps in run 010,
when station 3 stood 490.6 ps of wire and buffers from lane 3's pins. Every
share lies within its budget.

8.12 Scan chains and the input stage clock
------------------------------------------

The chains are stitched twice. After the first global placement each
domain's flip-flops are cut into strips by location and chained through
them, which serves timing-driven placement. Once the clock tree is built the
chains are stitched again, in the order of a walk of the tree from its root
(``flow/scan_restitch.tcl``). At every node of the tree the walk visits the
children from the latest mean clock arrival to the earliest, and the
flip-flops on one leaf net follow each other by nearest neighbour. A leaf
net is the net on the clock pins, behind a leaf buffer or a clock gate. The
walk is cut into the chains of the settings, equal in length to one
flip-flop, each between its own ``scan_in`` and ``scan_out`` ports. Both
ends of a chain are port registers, which sign-off holds within 5% of the
period of the port registers' mean arrival, so the two flops of each chain
nearest the domain's mean arrival are moved to its ends, and the end is
never a synchronizer's first stage. Each port keeps its port buffer, beside
the port. Placement also buffered the wires from the port buffers to the
first stitch's chain ends. The lane keeps those buffers
(``SCAN_END_BUFFERS = chain``): its new ends lie within 150 um of their
ports behind at most three buffers. The top keeps only the port buffers
(``port``), and wires the new ends from them, since its buffers led to
where the first stitch's ends had been: one new chain end reached its port
through 13 of them, about 1 ns at SS, and missed its 250 ps budget by
110 ps before repair (run 024).

A scan hop needs no delay when its hold slack at FF is positive with the
repair margin. The hop launches on the early clock of one flip-flop and
captures on the late clock of the next, and the common part of the two clock
paths is credited back (clock reconvergence pessimism removal). The
following table gives the terms for ``SDFHx1``, the smallest scan flip-flop,
at FF from the lane's final layout of run 014.

==============================  ============  =================================
Term                            Value         Basis
==============================  ============  =================================
clock to QN, early              33.6 ps       2.4 fF load, 0.95 derate
SI hold time                    7.0 ps        library
hold uncertainty                8.0 ps        constraints
repair margin                   2.0 ps        section 8.10
leaf stage, early and late      about 2.5 ps  5% of 20 to 26 ps on each side
==============================  ============  =================================

Two flip-flops on one leaf net share their clock path up to that net, so
only the wire of the leaf net differs (under 1 ps), and the hop keeps about
15 ps of slack. Two sibling leaves share the path up to their parent. The
derates on the two leaf stages take about 2.5 ps, and because the walk
visits the later sibling first, the capture clock arrives no later than the
launch clock, so the hop keeps about 12 ps. A hop between subtrees that
meet higher in the tree runs from the earliest leaf of one subtree to the
latest of the next. It can capture later than it launches, and the derates
cover two or more stages, so such a hop needs delay once the two effects
exceed about 12 ps. These are the only scan hops that keep hold buffers.

The placement order kept hops short but ignored the tree. Its hops between
leaves captured up to 45 ps later than they launched, and three quarters of
the lane's hold buffers stood on scan hops. The walk lengthens the chains,
since sibling leaves need not lie side by side. The following table gives
the chains of both levels from ``scripts/scan_length.tcl``, which sums the
Manhattan distance from each flip-flop to the next and counts the buffers
and delay cells on each hop.

=====  =====  ==================  ==================  ===============
Level  Hops   Length, run 014     Length, run 016     Hop cells
=====  =====  ==================  ==================  ===============
lane   7,701  12,015 um           17,013 um           3,235 to 14
top    9,611  19,717 um           23,656 um           4,206 to 143
=====  =====  ==================  ==================  ===============

The chains are 42% longer in the lane and 20% at the top, about 0.65 um
more for each hop. Shift runs at 10 ns, so the longer hops cost no setup
that matters: the worst setup slack in shift at SS is 5,661.7 ps in
the lane and 679.2 ps (584.3 ps in run 014) at the top (sign-off, run 016).

The ingress input stage captures ``s_axis`` against input delays counted
from the mean register arrival of ``clk``, with a minimum of 0. Its hold
check launches on the early arrival of the reference register and captures
on the late arrival of the stage, and the input delay gets no credit for
the part of the tree that the two share, so the stage must lead the
reference by the derates on both paths, about 27 ps at FF. In run 014 the
stage was clocked about 45 ps after the mean, and 978 hold buffers stood in
front of it. The clock-tree stage takes every register and clock gate that
captures ``s_axis`` off its leaf (``flow/input_clock.tcl``). A gated
register moves with its gate. The stage hangs on one net of the tree
through a stage buffer beside that net's driver, which feeds buffers of the
stage's own, one for every 24 sinks, and a group whose sinks see more than
60 ps of slew at SS is split in two. The stage buffer keeps the groups'
wires off the tree net, which would make every register below that net
late (run 021). The net climbs the tree from the lowest net that all sinks
share, until the stage is clocked no later than the mean at both corners
and its input paths come within 10 ps of the repair margin
(``EARLY_CLOCK_SHORTFALL``). A level of the tree is 15 to 50 ps, so each
group then takes a buffer in front (about 15 ps at FF) or a smaller group
buffer (a few ps) for as long as the stage stays no later than the mean and
the input paths within those 10 ps. It is listed as clocked apart in the top's
sign-off configuration, so that the port registers' window applies to the
rest.

The stage's outputs reach 531 registers of station 0's bus stage over
wire alone, and that bus stage sits at the late end of the tree's spread,
so every ps of the stage's lead costs hold there. The buffer of each
``s_axis`` input port is a delay cell (``EARLY_CLOCK_PORT_CELL``), from
run 021 the kit's slowest, ``HB4xp67``, in place of a ``BUFx2``. It gives
both registers of a bit in the stage's skid buffer their input hold at
once, so the climb stops at a later net and the stage leads the stations
by less. In run 025 the 266 port cells let the stage hang on
``clknet_6_0_0_clk``, two levels above the lowest net that its registers
share, with four groups, two buffers in front and seven steps to smaller
group buffers. It is clocked at a mean of 572.8 ps at SS and 347.6 ps at
FF, against 610.3 and 368.9 ps, the mean of all registers at the
clock-tree stage, and its input paths keep -0.6 ps against the margin at
the placement estimate. The top's hold buffers are 519: 85 in front of
the input stage, 422 other functional ones, 11 on scan hops and 1 at a
lane input (run 025). The ``s_axis`` inputs keep their 600 ps maximum input delay, and
their setup is no worse than the top's worst setup slack, +146.6 ps at SS
(sign-off, run 025).

9 Performance
=============

9.1 Posting latency
-------------------

The posting latency L is 5 cycles. It is counted from the cycle in which a
payload word is written to a stream buffer that holds no other posting,
while the decoder's window holds no complete posting, to the cycle in which
the first posting that ends in that word is presented at the decoder head
(``head_valid`` with ``head_posting``). The same L holds at every block start
and at every refill of a term, whether the segment header was loaded long
before the word or was written in the cycle before it. The words ahead of
such a word have left the stream buffer before their postings left the
window, so it finds the macro empty and no read pending and takes the
bypass of section 6.2. L holds while the merge tree takes the decoder's
output, which it always does on a one-term query. On a multi-term query a
head that the merge tree holds back delays the postings behind it.

Two kinds of word take decoder cycles without holding a posting: the header
of an empty segment and a payload word after the last posting of a segment.
A refill that follows such a word through the buffer is later than L by the
cycles that the decoder spends on it.

The following table gives the cycles of L, with the payload word written in
cycle w.

=========  =====================================================
Cycle      Posting
=========  =====================================================
w          word at the stream buffer input, written to the
           prefetch register
w + 1      taken by the decoder into its window
w + 2      complete in the window and taken by the decoder
w + 3      decoded item
w + 4      docID sum
w + 5      output queue, presented at the head
=========  =====================================================

The first posting of a block therefore reaches the merge tree L cycles after
its payload word is written, and six cycles after the segment header when
the header is written in the cycle before. A block start always follows a
feature load, which leaves the stream buffers empty because the link
carries the feature words first, so every block start pays this latency
once.

9.2 Fed cycles
--------------

A posting is held in cycle s when the word that holds its last byte was
written to the stream buffer in cycle s or earlier, and the decoder takes
the posting from its window in cycle s + 2 or later. A segment header and
an end flag are not postings. The two cycles are the fastest path from the
buffer input into the window. A posting that was counted from the cycle of
its write up to the cycle in which it is taken would be counted in these two
cycles at both ends of a run, so a run of n postings would give n + 2 fed
cycles.

A term is fed in cycle t when it held a posting in cycle t - L, and an
inactive term is always fed. A lane is fed in cycle t when a query is loaded
(``sts_busy``) and every active term is fed. ``sts_fed`` carries this state.

The lane reads from its registers in cycle s + 2 whether a term held a
posting in cycle s. It did when, in cycle s + 2, its decoder's window holds
a complete posting of the segment being decoded, or its stream buffer holds
a payload word that was written in cycle s or earlier. Each term delays
this result by L - 2 cycles. The rule departs from the definition in two cases.
A payload word after the last posting of its segment (section 4.5) is
counted although it holds no posting, and while the decoder passes on the
end flag of an empty or malformed segment, the postings behind it in the
window are not seen.

9.3 Throughput figure
---------------------

The lane figure (``lane_mpostings_per_s``) is the number of postings that
the decoders deliver in fed cycles, over the number of fed cycles, times
800 MHz. The engine figure (``engine_mpostings_per_s``) is the sum of the
lane figures, each formed from the POSTINGS and FED registers of its lane.
Both figures are measured on one-term and on multi-term queries, and the
lower is reported, so that a decoder at half rate cannot hide behind its
neighbours.

On a one-term query the merge tree takes every head, so a posting is
delivered exactly L - 2 cycles after the decoder takes it from the window.
Every posting is therefore delivered in a fed cycle, and a run of n
postings that the link supplies ahead of need gives exactly n fed cycles,
with its first posting delivered in the first of them. The lane bench
asserts that on a one-term query without an ``sts_error`` pulse
``sts_postings`` is never above zero while ``sts_fed`` is low. The
assertion fails if L is stated longer than the lane's latency, and
because a decoder delivers at most one posting a cycle, the one-term figure
cannot exceed 800.

A fed cycle without a delivered posting on a one-term query is a cycle in
which the decoder held a posting three cycles earlier but took none. It
comes from a refill that takes longer than L, from the end flag of an empty
segment, from a payload word after the last posting of a segment, which the
decoder drops at one word a cycle, or from a segment header that waits
behind another one in the header register. A multi-term query can deliver
postings after one of its lists has ended, in cycles that are not fed, and
its merge tree can hold a term back in fed cycles. Each decoder holds an
assertion that it takes a posting in every cycle in which its window holds
a complete posting and its consumer is ready.

The following table gives the figures of the benches' workload runs, in
run 011 and again in the sign-off bench check of run 013.

==========================  ============  ===========  ==========
Figure                      Goal          One-term     Multi-term
==========================  ============  ===========  ==========
lane, M postings/s          800           800.0        1,891.5
engine, M postings/s        6,400         6,400.0      14,271.5
==========================  ============  ===========  ==========

The one-term workload has no fed cycle without a posting, in the lane bench
or in any lane of the top bench.

9.4 Block-start fill
--------------------

The fill of the decoder pipeline at a block start is a latency of L cycles,
not a loss of rate, and is not counted in the figures. Its cost on the
sustained run is stated here as a property of the lane. The one-term
workload delivers 6,809 postings in seven blocks, so the fill adds 7 x L =
35 cycles to the 6,809 in which postings are delivered. Counted over those
6,844 cycles, as the measure of run 008 counted them, the one-term lane
reads 795.9 M postings/s. On the engine workload that measure lost 307
cycles over the eight lanes at block starts and at refills of drained
terms (86 of the 938 of lane 6), and the engine read 6,243.8. The count of
section 9.2 finds no fed cycle without a posting on that run, so all of
them were fill.

9.5 Aligned terms
-----------------

A multi-term query is aligned when its active terms carry the same
postings. In every range each active term has a segment with the same
docIDs, no segment is empty, and no segment has a payload word after its
last posting. The relations below also take the segments of a range to be
equal word for word (tf included) and the terms' words to be sent in turns
in term order, a few words of term 0, then of term 1, and so on, so that no
term has been sent more words than a term of lower number. On such a query
the merge tree never holds a term back for lack of a match, and the rules
of section 9.3 carry over to every active term as far as the merge nodes'
output buffers allow.

Each leaf compares two heads with the same docID sequence, so every
comparison is a match and both heads advance together. The root sees the
same docIDs from both leaves, takes from both whenever both output buffers
hold an entry, and its own output is taken every cycle. A head is
therefore held only by a full output buffer. A leaf's buffer of two entries
fills only when the leaf pushes while the root cannot take from it, that is
while the other leaf has nothing to offer because one of its terms has run
out of postings. Every term runs out at the same posting, the last one of
the words that the term of highest number has received, so that term always
stalls first and restarts last. Leaf 1, which holds it with three or four
terms, therefore never fills its buffer and is never held, while leaf 0 can
run up to two postings ahead during a stall.

In a fed cycle every active term held a posting L cycles earlier, and L is
the decoder's latency from the stream buffer input to the head (section
9.1), so every active head holds a posting. Once a fed run has started, the
root takes from both leaves in every cycle, and a full buffer of leaf 0 has
room again by the third cycle of the run. The following table gives the
postings delivered in a fed cycle, with k active terms.

=====  ==============================================================
Terms  Postings delivered in a fed cycle
=====  ==============================================================
2      exactly 2. Both terms sit in leaf 0, the root passes that leaf
       through, and its buffer never fills.
3, 4   exactly k from the third cycle of a fed run. In the first two
       cycles leaf 0 may still be held, and the cycle then delivers
       the k - 2 postings of leaf 1.
=====  ==============================================================

A fed run therefore delivers at most 4 postings fewer than k times its fed
cycles, and only a run that follows a stall can start with leaf 0 full. A
stall ends once the last term has its next payload word, so the heads stall
at most once for each payload word of a term. The term of highest number
delivers a posting in every fed cycle. With R payload words and N postings
a term, the counters of a lane that ran one aligned query since their clear
obey the following.

* Two terms: POSTINGS n = 2 x FED n, and FED n <= N.
* Three or four terms: (k - 2) x FED n <= POSTINGS n <= k x FED n,
  k x FED n - POSTINGS n <= 4 R, and FED n <= N.

The rule of section 9.3 that no posting is delivered outside a fed cycle
does not carry over. A term whose head waits for its partners keeps taking
postings from its window into the decoder's output queue, so its window
runs dry, and the lane stops being fed, while those postings are still to
be delivered. Leaf 0 also delivers up to two postings of each of its terms
before the last term is fed. When a term's words arrive further apart than
its window lasts, the lane may never be fed at all while it delivers every
posting, and both counters then read 0. None of this changes the relations
above, which count fed cycles alone.

The following legal words break the relations, each by holding a head back
or by counting a term as fed without a posting at its head:

* docIDs that differ between terms, which the merge nodes skip one term at
  a time;
* an empty segment, whose end flag takes a cycle at the head (section 9.3);
* a payload word after the last posting of a segment, which counts as held
  (section 9.2);
* a malformed segment, whose postings the decoder drops;
* a segment of one payload word, behind which the next header can wait in
  the header register (section 9.3).

With segments that differ in their words, or words sent out of term order,
the terms run out at different postings and either leaf can be held. The
table then holds with k - 1 or k - 2 in the first two cycles of a run, and
the bounds in R and N no longer follow.

The lane bench checks the table in every fed cycle of its aligned case,
and the top bench checks the counter relations on every aligned lane of its
aligned case, beside lanes that run arbitrary lists. In the sign-off bench
check of run 014, every two-term lane of the top bench read POSTINGS n = 2
x FED n exactly, and the three- and four-term lanes lay 48 to 116 postings
below k x FED n, against allowances 4 R of 168 to 432.
