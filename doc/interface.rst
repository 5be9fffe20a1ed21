=============================
Snoop-filter agent interface
=============================

This document specifies what the switch sees of one snoop-filter agent at its
ports and registers. The fabric sends requests on two channels and receives one
completion for each, on the channel of its request. The agent sends snoops to the
eight GPUs on their peer ports and counts their responses. The register ring
reaches the agent's registers from the switch's management logic. How the agent
does this inside is described in the Snoop-filter agent specification.

Every signal of a ``core_clk`` channel is sampled and driven on the rising edge
of ``core_clk``, and every ring signal on the rising edge of ``ring_clk``. In
the tables, C is a request channel (0 or 1) and P a peer (0 to 7). GPU *p* sends
its requests through the fabric with requester *p*, and receives its snoops on
peer port *p*.


Ports
=====

.. table:: Top ports of ``sf_agent``

   ====================  =====  ===  ==========  =====  =====================================================
   Port                  Width  Dir  Clock       Edge   Meaning
   ====================  =====  ===  ==========  =====  =====================================================
   ``core_clk``          1      in               north  core clock, 800 MHz
   ``ring_clk``          1      in               north  register ring clock, 100 MHz, asynchronous to core
   ``core_rst_n``        1      in   async       north  core reset, active low
   ``ring_rst_n``        1      in   async       north  ring reset, active low
   ``reqC_valid``        1      in   core        west   request C present
   ``reqC_ready``        1      out  core        west   agent takes request C
   ``reqC_data``         64     in   core        west   request word
   ``cplC_valid``        1      out  core        west   completion C present
   ``cplC_ready``        1      in   core        west   fabric takes completion C
   ``cplC_data``         64     out  core        west   completion word
   ``snpP_valid``        1      out  core        east   one-cycle pulse, one snoop to peer P
   ``snpP_data``         64     out  core        east   snoop word
   ``snpP_credit``       1      in   core        east   one-cycle pulse, peer P returns one credit
   ``rspP_valid``        1      in   core        east   one-cycle pulse, one response from peer P
   ``rspP_data``         16     in   core        east   response word
   ``ring_in_valid``     1      in   ring        north  a ring message is present
   ``ring_in_data``      48     in   ring        north  ring message
   ``ring_out_valid``    1      out  ring        north  a ring message is present, registered
   ``ring_out_data``     48     out  ring        north  ring message, registered
   ``ring_id``           3      in   static      north  this node's ring address, a strap
   ``test_mode``         1      in   static      north  test mode, 0 in functional use
   ``scan_en``           1      in   both        north  scan shift enable, 0 in functional use
   ``scan_in``           24     in   both        north  scan chain inputs
   ``scan_out``          24     out  both        north  scan chain outputs
   ====================  =====  ===  ==========  =====  =====================================================

The peer ports stand on the east edge in peer order, peer 0 northmost, with each
peer's response port beside its snoop port.


Words
=====

Request
-------

.. table:: ``reqC_data``

   =========  ===============  =====================================================
   Bits       Field            Meaning
   =========  ===============  =====================================================
   [42:0]     address          byte address, bits [6:0] are ignored
   [44:43]    command          0 shared read (RDS), 1 ownership read (RDO),
                               2 eviction (EVICT), 3 reserved
   [47:45]    requester        GPU 0 to 7
   [63:48]    transaction ID   returned in the completion
   =========  ===============  =====================================================

Completion
----------

.. table:: ``cplC_data``

   =========  ===============  =====================================================
   Bits       Field            Meaning
   =========  ===============  =====================================================
   [15:0]     transaction ID   from the request
   [18:16]    requester        from the request
   [20:19]    command          from the request
   [22:21]    status           0 shared granted, 1 exclusive granted,
                               2 eviction done, 3 error (reserved command)
   [23]       forwarded        a peer answered a FORWARD with data
   [26:24]    peer             the peer that supplied the data, 0 when not forwarded
   [63:27]    zero
   =========  ===============  =====================================================

Snoop
-----

.. table:: ``snpP_data``

   =========  ===============  =====================================================
   Bits       Field            Meaning
   =========  ===============  =====================================================
   [42:0]     address          line address ([6:0] zero) for FORWARD and INVALIDATE,
                               sector address ([8:0] zero) for BACK_INVALIDATE,
                               zero for FLUSH
   [44:43]    kind             0 FORWARD, 1 INVALIDATE, 2 BACK_INVALIDATE, 3 FLUSH
   [48:45]    line mask        BACK_INVALIDATE: the lines of the sector that peer P
                               holds, bit *n* for line *n*, otherwise zero
   [53:49]    entry            pending-table entry 0 to 23, or 31 for FLUSH, which
                               is never a table entry, echoed in the response
   [56:54]    requester        FORWARD: the GPU to send the line to. INVALIDATE: the
                               requester of the transaction. BACK_INVALIDATE and
                               FLUSH: zero
   [63:57]    zero
   =========  ===============  =====================================================

A FORWARD asks the peer to send its copy of the line to the requester and keep a
shared copy. An INVALIDATE asks it to drop the line. A BACK_INVALIDATE asks it
to drop every line in the mask. A FLUSH asks the GPU to clear its state with
this agent, because a core reset has cleared the filter. After a core reset the
agent sends one FLUSH to every peer, except one that has sampled an earlier
FLUSH and not yet answered it (section Resets), and what the GPU does on it is
given in section Requirements on the fabric and the peers.

Response
--------

.. table:: ``rspP_data``

   =========  ===============  =====================================================
   Bits       Field            Meaning
   =========  ===============  =====================================================
   [4:0]      entry            the entry field of the snoop answered, 31 for a FLUSH
   [5]        data supplied    the peer sent the line to the requester (FORWARD only)
   [15:6]     zero
   =========  ===============  =====================================================


Handshakes
==========

Request and completion channels use valid and ready. A word is transferred at
every rising edge at which both are high. The sender raises valid when it has a
word and then keeps valid high and the word unchanged until the transfer. The
receiver may raise and lower ready at any time, and valid does not wait for
ready. The agent follows these rules on ``cplC_*`` and the fabric on
``reqC_*``. Each channel transfers at most one word per cycle, so the agent
accepts up to two requests per cycle.

Snoops have no ready. The agent holds a credit count for each peer, 4 after
power-on. It sends a snoop to P only while P's count is above zero, and each
snoop, a FLUSH included, takes one credit. ``snpP_valid`` is high for one cycle
per snoop, and snoops to one peer may follow each other in consecutive cycles.
Each one-cycle pulse on ``snpP_credit`` returns one credit.

Responses have no ready either. ``rspP_valid`` is high for one cycle per
response, and a peer may send a response and return a credit in the same cycle.
In normal operation every response finds its entry waiting for it, because a
line entry retires only after its completion has read the payload and a
back-invalidation entry only at its last response. A response can find no entry
only between a core reset, power-on included, and the opening of ingress, and
the response to a FLUSH never has one. Such a response is counted against the
peer's outstanding snoops and dropped (section A response and a reset).


Transactions
============

The filter tracks 512-byte sectors. A lookup hits when a way of the set holds
the sector's tag, whatever the presence of the requested line. The sharers of a
line are the GPUs whose presence bits are set for it, and the other sharers are
those without the requester.

.. table:: What each request does

   ========  ===========================  =================================  ========================================  ===========================================
   Command   Filter finds                 Filter update                      Snoops                                    Completion
   ========  ===========================  =================================  ========================================  ===========================================
   RDS       hit, other sharers           requester added                    one FORWARD to the lowest other sharer    after the response, status 0, forwarded
                                                                                                                       from response bit 5, peer = that sharer
                                                                                                                       if forwarded
   RDS       hit, no other sharer         requester added                    none                                      from the result, status 0
   RDS       miss                         way allocated, requester only      back-invalidation of a live victim        from the result, status 0
   RDO       hit, other sharers           requester only                     INVALIDATE to every other sharer          after all responses, status 1
   RDO       hit, no other sharer         requester only                     none                                      from the result, status 1
   RDO       miss                         way allocated, requester only      back-invalidation of a live victim        from the result, status 1
   EVICT     hit                          requester removed                  none                                      from the result, status 2
   EVICT     miss                         none, no way written               none                                      from the result, status 2
   3         any                          none, no way written               none                                      from the result, status 3
   ========  ===========================  =================================  ========================================  ===========================================

An entry left with no presence bit set after an eviction is free. A miss
allocates the way with the fewest sharers, counted as the GPUs that hold any
line of it, and the lowest way on a tie, so a free way is taken first. A way
with an uncorrectable error cannot hit and counts as free, with no sharers. A
victim with live sharers gets one BACK_INVALIDATE to every GPU that holds any
line of it, with that GPU's own line mask. The miss that caused it completes
when the victim's pending entry is allocated, which can be before the
back-invalidation's responses are in.

A transaction that sends snoops holds a pending entry, chosen by the agent among
the free entries, and its snoops carry the entry's index. The index is free
again once every response of its transaction is in and, for a line entry, its
completion has read the payload, even while that completion still waits in its
queue.


Collisions
==========

Requests that meet on one line, set, slice or resource have the outcome stated
here. Address bits [10:9] select the slice, so requests for one line or one
sector always go to the same slice, and the ordering below is always between
requests of one slice.

Each channel keeps its requests in order. A request waits at the head of its
channel while its line matches a pending entry (a line entry on its line or a
back-invalidation entry on its sector), and the channel's later requests wait
behind it.

Two channels in one cycle on one line
-------------------------------------

When the heads of both channels go to the same slice in one cycle, one is
dispatched first and the other at least two cycles later. For two requests on
one line, the first is the channel that lost the previous conflict on one line,
and after a core reset it is channel 0. The outcome is that of the two requests
handled one after the other in that order. The second one's lookup sees the first one's filter update, and if
the first takes a pending entry, the second completes only after that entry has
retired.

For example, GPU 1 on channel 0 and GPU 2 on channel 1 send a shared read for an
untracked line in the same cycle, and channel 0 goes first. GPU 1's read misses,
allocates a way and completes with status 0. GPU 2's read then hits with GPU 1 as
the other sharer, so GPU 1 receives a FORWARD with requester 2, which it holds
until its own completion has arrived. GPU 2's completion follows GPU 1's
response. The next time the two channels meet on one line, channel 1 goes first.

Two channels in one cycle on one set or one slice
-------------------------------------------------

Two requests for different lines of one slice are ordered the same way, with a
priority of their own. The first is the channel that lost the previous conflict
between different lines of one slice, and channel 0 after a core reset. A conflict
of one kind leaves the other kind's priority unchanged. For one set, the second
lookup sees the first one's update, so the first
one's allocation decides which ways are free or have the fewest sharers for the
second. For two lines of one sector, the second hits on the entry that the first
allocated. For different sets the order changes only the timing.

Requests for different slices are independent. They are dispatched in the same
cycle when both slices are free, and no order between them is kept.

Same line back to back on one channel
-------------------------------------

The two requests are handled in the order of the channel. The second one's
lookup sees the first one's update through the slice's bypass. If the first one
takes a pending entry, the second completes only after that entry has retired.
If neither takes an entry, both complete from their results in order, and both
completions leave on the channel in that order.

A victim and a forward on one sector
------------------------------------

A miss may replace a sector while a FORWARD or INVALIDATE for one of its lines
still has a response outstanding or its completion has not yet read its payload.
No BACK_INVALIDATE for the sector is sent until that line entry has retired, and
the miss does not complete before its victim's entry is allocated. The agent
holds both until the line entry has retired. The forward's requester thus has its
completion queued before the back-invalidation is sent, and holds the
back-invalidation until the completion arrives by the peers' hold rule.

A request and a back-invalidation in flight
-------------------------------------------

A request for any line of a sector with a back-invalidation entry waits at the
head of its channel until every response to the back-invalidation is in. A
request that was dispatched before the entry existed looks up the filter, but its
result waits until the entry retires before it takes an entry, sends snoops or
completes. In particular, a lookup that misses because an older lookup has just
evicted its sector completes only after that eviction's back-invalidation has
retired.

A response and a reset
----------------------

A response is counted against its peer's outstanding-snoop count in every cycle,
during a core reset too. After a core reset, ingress stays closed until every
peer has answered every snoop sent before the reset and its FLUSH (section
Resets), so every response that arrives during that time belongs to an old snoop
or to a FLUSH and is counted and dropped. A response never reaches an entry
allocated after the reset. A ring reset has no effect on responses.

Two results in one cycle
------------------------

Results of different slices never share a line or a sector, so their order does
not matter for coherence. Each slice allocates from its own six entries (6s to
6s+5 for slice s), so results of different slices never compete for an entry.
In one cycle each channel takes at most one result that allocates an entry, and
may take one more result that only completes. The results of one channel's
slices take turns in round robin, results that take an entry first. Two results
of one slice are never taken in the same cycle, so the results of one slice stay
in order. A result whose slice has no free entry waits in its result queue until
one of that slice's entries retires. A slice therefore has at most six
transactions with snoops in flight. The entry index within the slice's six is
any free one, and a testbench must not predict it.

Credits at zero
---------------

While P's credit count is zero, snoops to P wait in P's queue in the order they
were made, and snoops to other peers go on. When P's queue has fewer than two
free places, a result that has a snoop for P waits at the head of its slice's
result queue, that slice then stops taking lookups, and the channels stop once
their heads need that slice. Nothing is lost. Each returned credit lets one waiting snoop go, in order.

Completions held
----------------

While ``cplC_ready`` is low, ``cplC_valid`` and ``cplC_data`` are held and
channel C's completion queue fills. Then results that complete on channel C wait
at the heads of their result queues, which also stops the other channel's
results behind them, and line entries whose completion cannot be queued keep
their entries. Requests then wait and both ``reqC_ready`` fall. Nothing is lost,
and traffic resumes when ``cplC_ready`` rises. Completions of one channel leave
in the order they were queued. A later request for a line completes after an
earlier one for the same line on the same channel. Two completions that enter
one channel's queue in the same cycle come from different slices, so from
different sectors, and their order is free. Completions on different channels
have no order between them.


Requirements on the fabric and the peers
========================================

The agent relies on the following. The testbench's fabric and peers obey every
rule that concerns the ports. The testbench carries no line data, so the rules
on data are checked by the message model alone. That model has no resets, so
the write-back of modified lines on a FLUSH is checked by neither.

* A GPU has at most one request outstanding for a line, from the transfer of the
  request to the arrival of its completion, or until it gives the request up on
  a FLUSH.
* A GPU sends RDS or RDO only for a line it does not hold, and EVICT only for a
  line it holds. There are no upgrades. A GPU that holds a line shared and needs
  it exclusive sends an EVICT and then, after the EVICT's completion, an RDO.
* An EVICT is a clean drop. The GPU writes back a modified copy and drops the
  line before it sends the EVICT.
* A GPU holds a snoop only while it waits for the completion of an RDS or RDO,
  and only if the snoop names that request's line: a FORWARD or INVALIDATE of
  the line, or a BACK_INVALIDATE whose mask covers it. It holds such a snoop
  until the completions of all its requests whose lines the snoop names have
  arrived, or a FLUSH comes. It answers every other snoop without waiting for
  its own requests. A GPU never holds a FLUSH.
* A GPU whose EVICT of a line is outstanding answers snoops for that line at
  once. It answers a FORWARD without data (response bit 5 at 0).
* A GPU that answers a FORWARD from an exclusive copy writes the line back and
  keeps a shared copy. A GPU that drops an exclusive copy on an INVALIDATE or
  BACK_INVALIDATE writes it back.
* Data that a peer forwards reaches the requester, and data that it writes back
  reaches memory, no later than its response reaches the agent.
* For a completion with status 0 or 1 and forwarded 0, the fabric reads the line
  from memory after it has taken the completion. The agent sends it only after
  the transaction's last response and, for a miss, after any back-invalidation
  of the line's sector has retired, so memory then holds every write-back.
* A peer answers every snoop with exactly one response, carrying the snoop's
  entry, in any order and after any delay.
* A peer returns a snoop's credit, with one pulse of ``snpP_credit``, once it
  has taken the snoop from its input buffer, whether it answers the snoop then
  or holds it. A held snoop therefore keeps no credit, so the agent can always
  send a FLUSH, and the agent never has more than 4 snoops to one peer without
  their credits.
* On a FLUSH, a GPU first answers every snoop from that agent that it holds,
  without data. It then gives up every request that the agent took before its
  reset, because no completion will come for it. A completion that still
  reaches the GPU for such a request is discarded, and its line is not
  installed. The GPU then drops every line homed at the agent's memory port,
  writing modified lines back, and finally answers the FLUSH with response
  bit 5 at 0.
* A request that the fabric still holds at a request port, with valid high and
  not yet transferred, is not given up. It is taken once ingress opens and
  completes as usual.
* The fabric does not make ``cplC_ready`` depend on any snoop's response, and
  keeps ``reqC_valid`` and ``reqC_data`` stable until the transfer.
* During power-on, while both resets are low, no peer sends a credit or a
  response.

The hold rule is needed because a completion and a later snoop for the same line
travel on different paths. Without it, a GPU could answer an INVALIDATE for a
line it has not yet received, and then cache the line without the filter's
knowledge. The rule is kept this narrow because a request waits at ingress while
its line or sector has a pending entry. A GPU that held a snoop for a line it
holds, for a line it is evicting, or for another line of a back-invalidated
sector would keep back the response that an older entry needs, while its own
request waits for that entry. Upgrades are excluded even with the narrow rule.
A GPU that held a line shared could otherwise answer another GPU's INVALIDATE
while the completion of its own RDO is in flight, and then install the line
exclusive without the filter's knowledge.

The FLUSH rules are needed because a core reset clears the filter while the
GPUs still hold lines, and clears the completion queues while GPUs may hold
snoops that wait for those completions. Without the FLUSH, a later request could
miss on a line that another GPU still holds and complete without a snoop, and a
GPU holding a snoop whose completion was lost would never answer it, so ingress
would never open again (design review R14 and R15).


Register ring
=============

The ring carries 48-bit messages, one per ``ring_clk`` cycle.

.. table:: Ring message

   =========  ===============  =====================================================
   Bits       Field            Meaning
   =========  ===============  =====================================================
   [2:0]      node             ring address of the destination node
   [3]        response         0 request, 1 response
   [4]        write            1 write, 0 read
   [5]        error            responses only
   [7:6]      zero
   [15:8]     address          register word address
   [47:16]    data             write data, or read data in a response
   =========  ===============  =====================================================

``ring_out`` is registered. A response, or a request for another node, appears
on ``ring_out`` unchanged one ring cycle after it was sampled on ``ring_in``.
A request whose node field equals ``ring_id`` is taken off the ring, which frees
its output slot.

If the node is idle, it starts the access in the core domain and later places
the response in the first ring cycle whose output slot is free, that is, in
which no message is passing through. The response has the request's node,
address and write fields, response 1, the error bit, and the read data or, for
a write, the written data. With free slots the response appears at most
8 ring cycles after the request.

The node is busy from the edge at which it takes a request until the edge at
which it places the response, including while the response waits for a free
slot. A request that arrives while the node is busy is answered at once in the
slot that it freed, with the error bit set and the request's data, and is not
performed.

The error bit is also set, with the access not performed, for an unmapped
address, a write to a read-only register, a write to INJECT while its arm bit is
1, and an access that reaches the core domain while it is in reset. Every error
response, the busy answer included, carries the request's data field
unchanged.

Register accesses cross to ``core_clk`` over a request toggle and an acknowledge
toggle, each through a two-flop synchronizer, with the address and data held
stable from the request toggle until the acknowledge. The behaviour of an access
across a reset is given in section Resets.


Registers
=========

Registers are 32 bits wide, in the core domain, and addressed by word. Bits not
listed read as 0 and ignore writes. Every register not in the map is unmapped.

.. table:: Register map

   =======  ==========================  ======  ================
   Address  Name                        Access  Reset value
   =======  ==========================  ======  ================
   0x00     ID                          RO      0x5F0A_0108
   0x01     CONTROL                     RW      0x0000_0001
   0x02     STATUS                      RO      live
   0x03     ERROR_STATUS                RW1C    0x0000_0000
   0x04     ERROR_LOG                   RO      0x0000_0000
   0x05     INJECT                      RW      0x0000_0000
   0x08     COUNT_REQUESTS              RO      0x0000_0000
   0x09     COUNT_SNOOPS                RO      0x0000_0000
   0x0A     COUNT_HITS                  RO      0x0000_0000
   0x0B     COUNT_MISSES                RO      0x0000_0000
   0x0C     COUNT_CORRECTED             RO      0x0000_0000
   0x0D     COUNT_UNCORRECTABLE         RO      0x0000_0000
   0x0E     COUNT_BACK_INVALIDATIONS    RO      0x0000_0000
   =======  ==========================  ======  ================

ID is 0x5F0A_0000 with ``WAYS`` in bits [7:0] and the revision in bits [11:8].
The revision is 1 from release 1.2 and was 0 in releases 1.0 and 1.1, so ID
reads 0x5F0A_0108 at 8 ways (0x5F0A_0008 before release 1.2). Software tells
the releases apart by the revision alone.

.. table:: CONTROL

   ======  ================  =====  ==================================================
   Bits    Field             Reset  Meaning
   ======  ================  =====  ==================================================
   [0]     ingress enable    1      0 holds ``req0_ready`` and ``req1_ready`` low,
                                    and requests already taken go on
   [1]     counters hold     0      while 1, no counter changes
   [2]     counters clear    0      a write with this bit 1 sets every counter to 0;
                                    the bit always reads 0
   ======  ================  =====  ==================================================

A write of 0 to bit 0, performed at core edge *p* (section Counters), holds
``req0_ready`` and ``req1_ready`` low from edge *p*\ +1, so the last request that
it lets through is transferred in the cycle ending at *p*\ +1. A write of 1 lets
them rise from edge *p*\ +1.

Bits 1 and 2 exist from release 1.2. In releases 1.0 and 1.1 they read 0 and
ignore writes. Every write to CONTROL writes bits 0 and 1, so software that sets
the hold or the clear writes bit 0 with its current value. Section Counters
gives the exact effect of bits 1 and 2.

.. table:: STATUS

   ======  ================  ==================================================
   Bits    Field             Meaning
   ======  ================  ==================================================
   [0]     init done         every slice has finished its initialization sweep
   [1]     peers idle        no peer port has a FLUSH still to send, and no
                             peer has a snoop without its response
   [12:8]  occupancy         pending-table entries in use, 0 to 24
   ======  ================  ==================================================

.. table:: ERROR_STATUS

   ======  ====================  ==================================================
   Bits    Field                 Meaning
   ======  ====================  ==================================================
   [0]     corrected seen        a lookup corrected a single-bit error
   [1]     uncorrectable seen    a lookup found a double-bit error
   ======  ====================  ==================================================

Writing 1 to a bit clears it. A write that leaves both bits clear also clears
ERROR_LOG.

.. table:: ERROR_LOG

   =======  ==============  ==================================================
   Bits     Field           Meaning
   =======  ==============  ==================================================
   [7:0]    set             set of the lookup
   [11:8]   way             lowest way with an error in that lookup
   [13:12]  slice           slice of the lookup
   [14]     uncorrectable   the lookup had a double-bit error in some way
   [15]     valid           the fields above hold an error
   =======  ==============  ==================================================

The log holds the first lookup with an error since it was last clear, and later
errors leave it unchanged. Like the error status and the counters, it takes each
result in the cycle in which its slice produces it, before the result queues.
When two slices produce results with errors in the same cycle, the lower slice
is logged. A core reset clears the log.

.. table:: INJECT

   =======  ==============  ==================================================
   Bits     Field           Meaning
   =======  ==============  ==================================================
   [0]      arm             1 arms the slice, cleared by the agent once the
                            error has been written
   [1]      double          invert bit b as well
   [7:2]    bit a           codeword bit to invert, 0 to 63
   [13:8]   bit b           second codeword bit
   [15:14]  slice           slice to arm
   =======  ==============  ==================================================

A write with arm 1 sends a one-cycle pulse to the selected slice at the core
edge at which the write is performed. The injection applies from the edge after
the pulse. The first entry write of that slice from then on stores its codeword
with bit a (and bit b when double) inverted, and arm then reads 0. The
initialization sweep's writes do not take the injection. A lookup
writes its entry unless it is an EVICT that misses or a reserved command. Equal
bits a and b invert one bit. A write with arm 0 stores the other fields and arms
nothing. A write to INJECT while arm reads 1 is answered with the error bit and
changes nothing. Lookups already in the slice when the pulse arrives may or may
not take the error, so a test arms a slice that is idle and then sends its
lookups.

.. table:: Counters

   ============================  ==================================================
   Counter                       Counts
   ============================  ==================================================
   COUNT_REQUESTS                transfers at either request port, two in a cycle
                                 when both channels transfer
   COUNT_SNOOPS                  ``snpP_valid`` pulses of all peers, the FLUSH
                                 after each core reset included
   COUNT_HITS                    lookup results that hit, EVICT and reserved
                                 commands included
   COUNT_MISSES                  lookup results that miss, EVICT and reserved
                                 commands included
   COUNT_CORRECTED               lookups with at least one corrected way
   COUNT_UNCORRECTABLE           lookups with at least one uncorrectable way
   COUNT_BACK_INVALIDATIONS      back-invalidation entries allocated, one for each
                                 victim with live sharers
   ============================  ==================================================

The counters are 32 bits wide, wrap, and are cleared by a core reset. A counter
includes an event two core edges after the start of the cycle in which the event
is signalled. For example, a request transferred at edge *e* (valid and ready
high in the cycle that ends at *e*) is counted from edge *e*\ +1, and so is a
snoop that the peer samples at edge *e*. We say that the event of the cycle
ending at *e* is registered at *e* and counted at *e*\ +1.

From release 1.2, software can hold the counters, to read a consistent set of
values, and clear them without a core reset. A write to CONTROL is performed at
one core edge *p*. That edge lies after the ring edge that samples the request
on ``ring_in`` and before the ring edge that places the response on
``ring_out``. The rules are stated at that edge:

* A write with bit 2 set, performed at *p*, makes every counter read 0 after
  edge *p*. The events of the cycles ending at *p* and later are counted, and
  those of the cycles ending at *p*\ -1 and earlier are lost.
* A write that sets bit 1 at *p*, and a later write that clears it at *q*, keep
  every counter at its value after edge *p* until edge *q*. The events of the
  cycles ending at *p* to *q*\ -1 are not counted, and the event of the cycle
  ending at *q* is counted at *q*\ +1.
* A write with bits 1 and 2 both set clears every counter at *p* and holds it at
  0 until the hold is released.
* A core reset clears bit 1 and every counter, as before. A ring reset alone
  changes neither. A write that meets a core reset is answered with the error
  bit and is not performed, so it neither holds nor clears.
* Bit 1 stops the counters alone. Requests, snoops, the error status and the
  error log go on as before.

For example, with one request transferred in each of the cycles ending at
edges *p*\ -1, *p* and *p*\ +1, a clear performed at *p* leaves COUNT_REQUESTS
at 2 after edge *p*\ +2. A hold set at *p* with the same requests leaves the
count at its value after edge *p*, which includes the request of the cycle
ending at *p*\ -1.

COUNT_HITS and COUNT_MISSES together equal COUNT_REQUESTS once the agent is
idle, provided that the last core reset or clear was performed while the agent
was idle and that the counters were never held while a request was between its
transfer and its result since then.


Resets
======

Each domain has its own reset, and each can be asserted alone. Both the fall
and the rise of a reset pin pass a two-stage synchronizer in the pin's own
domain. A domain is therefore in reset from the third rising edge of its clock
after the pin falls until the third rising edge after the pin rises, and reset
ends at that edge, which is the first normal one. At the first and second edges
after the pin falls, the domain's ports transfer normally, and those transfers
count like any other. A reset pin must stay low for at least 3 cycles of its own
clock, with that clock running. When ``test_mode`` is 1, the pins reach the
logic directly.

Core reset alone
----------------

While the core domain is in reset:

* ``reqC_ready``, ``cplC_valid`` and ``snpP_valid`` are low in every cycle that
  ends at an edge at which the domain is in reset, that is from the cycle after
  the second edge after ``core_rst_n`` falls. No request is taken, no completion
  is offered and no snoop is sent at those edges.
* Requests taken before the reset, those taken at the first and second edges
  after the pin falls included, get no completion. Completions not yet taken and
  snoops not yet sent are dropped.
* Every ``snpP_credit`` pulse is added to P's credit count, and every response is
  counted against P's outstanding-snoop count and dropped. Both counts match the
  snoops that each peer sampled before the reset.
* The ring node passes messages through, and answers every access for this node
  with the error bit set.

The reset clears the filter, the pending table, every queue, the registers
(CONTROL to 1, the others to 0) and the channel priority (channel 0 first). It
does not clear the credit counts or the outstanding-snoop counts. These are
cleared only when both resets are low together.

After the reset ends, every peer port sends one FLUSH, unless the peer has
sampled the FLUSH of an earlier reset and not yet answered it (see below). It is
the first snoop that the port sends after the reset, and it goes out as soon as
the port holds a credit, normally in the first cycle after the reset ends, so
that the peer samples it at the next edge. A port without a credit sends it so
that the peer samples it at most 3 edges after the edge that samples the
returning credit pulse. The FLUSH takes a credit and counts as an outstanding
snoop like any other, and its response is counted and dropped. Meanwhile each
slice sweeps all 256 sets of all ways, which takes 256 cycles.

``reqC_ready`` rises once every slice has finished its sweep, every peer port has
sent its FLUSH, every peer has answered every snoop sent to it (those from before
the reset and the FLUSH), and CONTROL bit 0 is 1, at most 6 edges after the
last of these. By then no GPU holds a line
homed at this agent's port or waits for the completion of a request taken before
the reset. The first request then taken is handled as on an empty filter, which
now matches what the GPUs hold. Its snoops, if any, can go out at once, since
the credits were kept. Register accesses whose request is sampled at or after
the first ring cycle that starts after the core reset ends are performed
normally, including during the sweep.

Core resets may follow each other in any number while a peer has not answered. A
port whose peer has sampled its FLUSH and not yet answered it when a further
core reset ends sends no new FLUSH, because no request has been taken since and
that FLUSH still covers everything, and it counts as having sent its FLUSH. The
FLUSH counts as answered once the peer's response with entry 31 has been sampled
at least 3 edges before the reset ends. A peer therefore never owes a port more
than 25 responses, 24 snoops from the table and one FLUSH, and ``reqC_ready``
stays low until it has sent them all.

For example, GPU 1's RDS of an untracked line X misses and completes from its
result, but ``cpl0_ready`` is low, so the completion waits in channel 0's queue.
GPU 2's RDS of X then hits with GPU 1 as the other sharer, and GPU 1 receives a
FORWARD. It returns the credit and holds the snoop until its own completion
arrives. A core reset now clears the completion queue, so that completion never
comes. After the reset GPU 1 receives its FLUSH. It answers the held FORWARD
without data, gives up its RDS of X, drops every line homed at this agent's port
and answers the FLUSH, and GPU 2 gives up its own RDS of X on its FLUSH. Both of
GPU 1's responses are counted and dropped. ``reqC_ready`` rises once the other
peers have answered their FLUSH too and the sweep has ended.

Ring reset alone
----------------

While the ring node is in reset, ``ring_in`` is ignored, and ``ring_out_valid``
is low from the third ``ring_clk`` edge after ``ring_rst_n`` falls, so messages
that reach the node from that edge on are lost. Messages sampled at the first
and second edges after the fall are passed on or taken as usual, and a request
taken then is an access in flight across the reset, as described below. The
reset clears the ring node's output register, its pending response and its
waiting state and its request toggle. Core traffic and the registers are
not affected.

An access that is in flight between the domains when the ring reset falls is
performed in the core domain at most once, and before the ring node leaves
reset, provided that ``ring_rst_n`` stays low for at least 4 ring cycles while
the core domain runs. No response is sent for it. From the time the ring reset
reaches the core domain, through its synchronizer, until that domain sees it end,
no access is performed, and the core side takes the cleared request toggle as
its acknowledge. The node keeps the access's address and data unchanged through
the reset, and is busy until the core domain's acknowledge matches its cleared
toggle. A node that left reset after a shorter pulse can therefore answer the
first request with the busy error. After a reset of at least 4 ring cycles, a
request sampled in the first ring cycle after the reset ends is performed.

An access that the core domain has not yet performed when it enters reset ends
with the error bit set and is never performed after the reset. One that the core
domain performed just before the reset is answered normally. The core side,
while in reset, takes the ring side's synchronized request toggle as its
acknowledge toggle, so that neither a request edge is lost nor one made up, and
its response register holds the error bit.

Both resets together
--------------------

Power-on holds both resets low together for at least 8 ring cycles, with both
clocks running. Power-on is decided in the core domain alone. That domain brings
in the ring reset pin through a two-flop synchronizer, with the same delay as its
own, and takes power-on at every edge from the third one in a row at which it
sees both pins low. Power-on then acts as a core reset that also sets every
peer's credit count to 4 and its outstanding-snoop count to 0 and forgets any
unanswered FLUSH. The ring domain does the same in every ring reset, whether or
not it is part of power-on. As after every core reset, each peer port then
sends its FLUSH, and ingress opens only once every peer has answered it. The
peers are reset with the agent, and a peer drops every snoop that it took before
power-on and sends no credit or response for it.

Pins that are never low together never give power-on, since the two
synchronizers can make them look so for one cycle at most. Pins low together for
at least 4 core cycles (5 ns) always give power-on, so the 8 ring cycles leave a
wide margin. A shorter overlap gives either power-on or a core reset and a ring
reset alone, so it must come only while every peer has answered every snoop and
returned every credit. In every case CONTROL reads 1 afterwards and no register
access is performed that was not requested, and the peer counts are cleared only
with power-on.

At power-up the registers start with arbitrary values, and each pin is low from
the start. The first rising edge of a clock at which its pin is sampled low
counts as the first edge after the fall, so each domain is in reset from its own
third edge. Each output is defined from the cycle below, and a receiver must
ignore it before that cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Defined (low) at power-up from
   * - ``reqC_ready``, ``cplC_valid``, ``snpP_valid``
     - the cycle that ends at the third ``core_clk`` edge
   * - ``ring_out_valid``
     - the cycle that ends at the fourth ``ring_clk`` edge

The ring output is defined one cycle later than the core outputs because it is
a register that the reset clears at the third edge, while the core outputs are
gated by the reset itself. For example, when the ring synchronizer starts
released and the node starts with a response pending, ``ring_out_valid`` is high
in the cycle after the second edge. Because power-on holds both pins low for at
least 8 ring cycles with both clocks running, every output is defined well before
the pins rise.


Test ports
==========

``test_mode`` and ``scan_en`` are held at 0 in functional use. In scan shift,
both clocks run at 10 ns from their own ports, ``scan_en`` is 1, and each of the
24 chains shifts from ``scan_in[n]`` to ``scan_out[n]``. The chains are listed in
the Snoop-filter agent specification, section Clocks, resets and test.
``ring_id`` is a strap and must not change while ``ring_rst_n`` is high.
