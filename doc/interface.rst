..
   ===========================================================================
   interface.rst
   Ports, registers and ordering rules of the engine
   ===========================================================================

=====================================
Balikesir-IQE Interface Specification
=====================================

1 Overview
==========

The engine is seen through three ports of ``iqe_top``: the ingress stream,
the result egress stream and the register port. The port list, the stream
formats and the scoring arithmetic are in the engine specification, sections
3 to 5. This document gives the registers and the outcome of every case in
which two requests meet on one address or resource.

2 Register port
===============

2.1 Handshake
-------------

Every access is a four-phase handshake of levels on ``reg_clk``.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The engine raises ``reg_ack``. ``reg_err`` and ``reg_rdata`` are valid
   while ``reg_ack`` is high.
3. The host lowers ``reg_req``. It must keep the request fields stable until
   then.
4. The engine lowers ``reg_ack``. The host may raise ``reg_req`` again in the
   next cycle.

``reg_rdata`` is zero for a write and for every answer with ``reg_err``.
Addresses are byte addresses of 32-bit words; bits 1:0 are ignored. Outside
resets ``reg_ack`` rises at most six ``reg_clk`` cycles after the cycle in
which ``reg_req`` rises.

2.2 Register map
----------------

The following table lists the registers. Every register belongs to the core
domain and is cleared by a core reset. An address that is not listed reads
zero with ``reg_err``, and a write to it changes nothing and answers with
``reg_err``. A write to a read-only register answers with ``reg_err``,
except for the counters, where a write clears.

==========  ===============  ======  ========================================
Address     Name             Access  Contents
==========  ===============  ======  ========================================
0x000       ID               RO      0x4951_4501
0x004       CONTROL          W       bit 0 START, bits 31:1 ignored;
                                     reads zero
0x008       QUERY            RW      7:0 lane mask, 31:16 query tag
0x00C       STATUS           RO      7:0 lane busy, 15:8 lane open,
                                     16 query in flight
0x010       ERROR            RW1C    see 2.3
0x020       TERMS            RW      2:0 term count, 11:8 static-rank shift
0x024       WEIGHT01         RW      15:0 W0, 31:16 W1
0x028       WEIGHT23         RW      15:0 W2, 31:16 W3
0x02C       NORM             RW      15:0 A, 31:16 B
0x100+4n    POSTINGS n       RO/WC   postings delivered in lane n's fed
                                     cycles (n = 0-7)
0x140+4n    FED n            RO/WC   cycles in which lane n was fed (n = 0-7)
==========  ===============  ======  ========================================

Unused bits of RW registers read zero and ignore writes.

A register answer takes two ``clk`` cycles in the core half. Reading
CONTROL returns zero without ``reg_err``.

FED n counts the cycles in which lane n is fed: a query is loaded in the
lane and every active term held a posting in its stream buffer or its
decoder's window five cycles earlier, the posting latency of the engine
specification, section 9.1 (lane port ``sts_fed``). POSTINGS n adds, in each of
these cycles, the number of postings that the lane's decoders deliver to
the merge tree (lane port ``sts_postings``). Postings delivered outside a
fed cycle are not counted, and neither counter moves while the lane's clock
is gated. Both are 32-bit counters that wrap, and any write to one clears
it. ``POSTINGS n x 800 / FED n`` is the lane's rate in M postings/s as
defined in the engine specification, section 9. It never exceeds 800 for
a one-term query, provided both counters are cleared and read while no
query is in flight, since each clear and read is an access of its own.
Over a one-term query of well-formed segments POSTINGS n grows by exactly
the postings that its segment headers announce. Over a multi-term query,
or one with a malformed segment, it grows by at most that number, since
postings delivered after one list has ended fall outside fed cycles and a
malformed segment delivers fewer postings than its header announces.

2.3 ERROR register
------------------

ERROR bits are set by the events below and cleared by writing 1. A write of
1 in the same cycle as a new event leaves the bit set.

A malformed beat for a lane that is not open sets bit 2 only. Bit 2 is set
within three ``clk`` cycles of its beat's acceptance, and bit 1 when the beat
reaches its lane adapter, which a beat stalled ahead of it on the bus delays.

=====  ==============================================================
Bit    Event
=====  ==============================================================
0      START refused
1      ingress beat for a lane that is not open, discarded
2      malformed ingress beat (kind 6 or 7, ``s_axis_tlast`` low),
       discarded
15:8   lane n pulsed ``sts_error``
=====  ==============================================================

3 Ingress stream
================

``s_axis_tready`` is low during a core reset, from the ``clk`` edge that the
engine specification gives in section 2.3 until the engine has left reset.
A beat is accepted in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` falls when the beat at the
head of the bus is for an adapter that is full; beats for other lanes then
wait behind it. A source that interleaves lanes keeps every link busy.

4 Egress stream
===============

``m_axis_tvalid`` is low during a core reset, from the ``clk`` edge that the
engine specification gives in section 2.3 until the engine has left reset.
A beat is held with all its
fields stable while ``m_axis_tready`` is low. One packet is sent for every
accepted START.

5 Requests that meet
====================

The following table gives the outcome wherever two requests meet on one
address or resource. "Order free" means that either outcome is correct and
the testbench accepts both.

=====================================  =========================================
Case                                   Outcome
=====================================  =========================================
START while a query is in flight       refused: ``reg_err``, ERROR bit 0; the
                                       running query and its packet are unchanged
START with lane mask zero or a term    refused as above
count outside 1 to 4
START accepted, then beats arrive      taken in order; beats before the START
                                       acknowledge may find the lane closed and
                                       are discarded (ERROR bit 1)
beat for a lane that is not open,      discarded, ERROR bit 1
before START or after its query end
query-end beat                         forwarded, then the lane closes; a later
                                       beat for it is discarded
descriptor register written while a    takes effect at the next accepted START;
query is in flight                     the running query keeps its descriptor
QUERY written while in flight          as above
register access during a core reset    answered at once with ``reg_err`` and zero
                                       data; nothing is written
register access during a register      no answer while the reset lasts; a
reset                                  request raised after the pin fell and
                                       still up when it ends is then taken
access in the first cycle after a      waits until the engine has left reset,
reset ends                             then is answered normally
register request raised less than one  order free: answered at once with
``reg_clk`` cycle before ``rst_n``     ``reg_err`` and zero data, or after the
rises                                  reset as an access in the first cycle
                                       after it
a write to a counter in the cycle its  the clear wins; the count of that cycle
lane adds to it                        is lost
ERROR write of 1 in the cycle of a     the bit stays set
new event of that bit
feature write and match read on one    the read takes the bank; the write waits
bank in one cycle                      a cycle
feature word j while a match of the    the word waits in the link receiver until
current block can still read j         every such match has passed
segment of the old block after a new   malformed: ``sts_error``, postings
feature header                         dropped, credits returned
malformed segment (length, block,      ``sts_error``; the rest of the segment is
vbyte length, docID outside block)     dropped; decoding goes on at the next
                                       segment
egress back-pressure                   the packet waits; lanes and merge fill
                                       and hold; no entry is lost or repeated
ingress back-pressure from one full    the bus stops behind that beat; order is
adapter                                kept
two lanes' results at one merge node   merged by score, then by ascending docID;
                                       the order between lanes is otherwise free
core reset in mid-traffic              the query and its packet are lost; a
                                       packet partly sent is cut off and
                                       ``m_axis_tvalid`` falls
register reset in mid-access           the access is dropped with no answer;
                                       a write already taken by the core half
                                       stands
=====================================  =========================================
