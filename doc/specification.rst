================================
Snoop-filter agent specification
================================

The snoop-filter agent keeps track of which of the eight GPUs of the switch hold
each 128-byte line homed at one memory port, and sends the snoops that keep those
copies coherent. The switch carries eight agents, one for each home memory port.
Each agent takes up to two requests per cycle from the switch fabric, looks them
up in a sector snoop filter split over four address-interleaved slices, and
answers each request with one completion on the channel it came from. Where other
GPUs hold the line, the agent forwards the request to one of them or invalidates
them through the eight peer snoop ports before it completes.

The agent is built as two levels. The slice (``sf_slice``) holds the filter
memory and its lookup pipeline and is placed four times as ``u_slice0`` to
``u_slice3``. The top (``sf_agent``) holds the request ingress, the pending
table, snoop issue, response counting, completions and the register ring node.
The target is ASAP7 at 800 MHz (``core_clk``, 1.25 ns) at the slow corner, with
34 macros. The requirements asked for about 105,000 placed cells, and the design
as built has about 58,000 before scan and repair (section Size).

The ports, words and registers are specified in the Snoop-filter agent interface.
This document covers what happens inside, and derives the sizes and margins.
Measured figures name the run that produced them. The runs are listed in the
run table in ``runs/``, with a record of each.


Operation
=========

A request carries a 43-bit byte address, a command, the requesting GPU and a
16-bit transaction ID. Address bits [10:9] select the slice, so consecutive
512-byte sectors go to consecutive slices.

.. table:: Address fields

   =========  ===========================================
   Bits       Use
   =========  ===========================================
   [6:0]      byte in the 128-byte line (ignored)
   [8:7]      line in the 512-byte sector
   [10:9]     slice
   [18:11]    set (256 sets)
   [42:19]    tag (24 bits)
   =========  ===========================================

Each set of a slice has ``WAYS`` sector entries. An entry tracks one sector with
its tag and, for each of its four lines, an 8-bit presence vector in which bit
*p* is set when GPU *p* holds the line. An entry with no presence bit set is free.

.. table:: Way entry (one 64-bit macro word)

   =========  ===========================================
   Bits       Field
   =========  ===========================================
   [23:0]     tag
   [31:24]    presence of line 0
   [39:32]    presence of line 1
   [47:40]    presence of line 2
   [55:48]    presence of line 3
   [63:56]    Hsiao SEC-DED (64,56) check bits over [55:0]
   =========  ===========================================

The all-zero word is a valid codeword, so the initialization sweep writes zeros.

A lookup reads the set in every way, corrects and checks each word, compares the
tags and then updates the entry that hit, or allocates one on a miss. A way hits
when its tag matches and it has at least one presence bit set. Three commands
are used: shared read (RDS), ownership read (RDO) and eviction (EVICT, a clean
drop of one line by its holder). Their effect on the filter, the snoops they
cause and their completion status are listed in the Snoop-filter agent
interface, section Transactions. In short, a read whose line has no other sharer
completes directly from its lookup result, while a read that finds other sharers
sends one FORWARD (shared read) or an INVALIDATE to each other sharer (ownership
read), and completes after the responses.

A transaction that sends snoops takes an entry of the 24-entry pending table at
the top, and keeps it until every response is in and, for a line entry, its
completion has read the stored payload. A transaction without snoops carries its
payload through the slice and completes from its result without an entry.


Size
====

The sizing parameter is ``WAYS`` in package ``sf_pkg``, planned at 8 and accepted
from 6 to 10. The slice is instantiated without parameter overrides, so the
package value is the only one.

At 8 ways the agent tracks 4 slices x 256 sets x 8 ways x 4 lines x 128 B =
4,194,304 B, which is 4 MB. Each way is one ``fakeram_256x64`` macro addressed
by set, so the agent has 4 x 8 = 32 way macros and the two ``fakeregfile_32x46``
payload macros of the top, 34 in all.

The rule for ``WAYS`` takes the value that gives the smallest sum of two relative
errors, the cell count against 105,000 and the macro count against 34. The
slice was synthesized at 6, 8 and 10 ways, and the top's count was held
(r01).

.. table:: WAYS choice from the synthesized counts (r01)

   ======  ===========  ==================  ======  ================  ===========
   WAYS    Slice cells  Agent cells         Macros  Cell error        Sum
   ======  ===========  ==================  ======  ================  ===========
   6       6,496        50,778              26      0.52              0.75
   8       8,255        57,814              34      0.45              0.45
   10      9,659        63,430              42      0.40              0.63
   ======  ===========  ==================  ======  ================  ===========

The agent count is four slices and the top's 24,794 cells. The macro error is
8/34 = 0.24 at 6 and at 10 ways and zero at 8, so ``WAYS`` stays at 8.

The first architecture's 22,000 cells per slice and 17,000 in the top were
estimates made before the RTL. The first synthesis of the slice counted 7,891
cells (r01), and the slice netlist that was placed has 8,255 cells, of which
2,063 are flops, 1,465 inverters and 4,714 other logic, besides its 8 macros
(r02). The top has 24,794 cells after synthesis, with 6,707 flops and 110 clock
gates, and 29,310 after placement with taps and repair buffers (r04). The
planned sizes are therefore corrected to about 8,300 cells per slice and 25,000
in the top, about 58,000 in all before scan, clock tree and repair. The design
is neither padded to the requirements' figure nor cut below what its function
needs.


Slice
=====

Pipeline
--------

Edges are counted from L, the edge at which the slice takes a lookup
(``lk_valid`` and ``lk_ready`` high), and from r, the edge at which the macros
read. An uncontended request is taken by the slice at edge 2 and reads at edge 3.

.. table:: Slice pipeline

   ======  ======  ===================================================================
   Edge    Top's   Registered at this edge
   ======  ======  ===================================================================
   L       2       lookup register, macro pins loaded for a read at L+1
   r       3       every way samples the set with its enable high
   r+1     4       raw 64-bit word of each way, straight from the macro output
   r+2     5       per way, corrected 56-bit entry and its error flags
   r+3     6       hit bits, victim (one-hot), error flags, every way's entry
   r+4     7       result registers and macro write registers, loaded together
   r+5     8       macro writes the new entry
   ======  ======  ===================================================================

In the cycle that ends at r+3, each way passes one 2:1 bypass multiplexer, a way
with an uncorrectable error is seen with no presence bits, and the tag compare
with "any presence bit" gives the hit. The sharer count of a way is the
population count of the OR of its four presence vectors, and the victim is
chosen from these counts. In the cycle that ends at r+4, the update stage selects
the hit way, or the victim on a miss, forms and encodes the new entry and applies
any injection mask.

``res_valid`` is high for one cycle after edge r+4, which is 5 edges after L, or
6 when the read waited.

Read slots
----------

A read is never 1, 3 or 5 edges after an earlier read. Edge r+5 is the write of
the read at r, so all reads within six edges share one parity. Edge r+5 is kept
free of reads even when the lookup writes nothing (an EVICT that misses, or the
reserved command). A lookup taken at L reads at L+1 unless a read took place at
L, L-2 or L-4, and then it reads at L+2. A lookup every two cycles thus waits at
most one edge, and an idle slice reads at L+1 whatever the parity of L.

The rule first adopted after design review R5 (read at the first edge not taken
by a write, reads at least two edges apart) falls into reading every third edge
under a steady load of one lookup every two cycles. Lookups taken at 6, 9, 11
and 13 read at 7, 10, 13 and 16, and the backlog grows (design review R10).

Bypass
------

A younger lookup of the same set that reads at r+2 or r+4 reads the old word,
because the older lookup writes only at r+5. The older lookup's new entry then
replaces that way's word whole. A read at r+3 cannot occur, and a read at r+6 or
later finds the new word in the macro.

.. table:: Bypass cases

   ==========  ===================  ==================================================
   Younger     Select registered    Entry taken
   reads at    at
   ==========  ===================  ==================================================
   r+2         r+4                  from the held write register, through one
                                    multiplexer into the compare cycle ending at r+5
   r+4         r+5                  from the write in progress, in place of the
                                    corrected word at the end of the check stage (r+6)
   ==========  ===================  ==================================================

For a read at r+2 the select is formed while the older lookup is in the update
stage and the younger in the check stage. For a read at r+4 it is formed from the
write that happens in that cycle. A bypassed way reports no ECC error, because
its word is fresh.

ECC
---

The code is Hsiao (64,56). Data column *j* is the *j*-th 8-bit value of weight 3
in increasing order (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on), which uses all 56
such values. Check bit *k* has the unit column *k*. Each check bit is the parity
of the data bits marked in its row, and every row has 21 ones.

.. table:: Check-bit rows (hex, data bit 0 on the right)

   =====  ================
   Row    Data bits 55..0
   =====  ================
   0      04225844b12cb7
   1      0844a88952555b
   2      10893112649a6d
   3      2111c22388e38e
   4      421e043c0f03f0
   5      83e007c00ffc00
   6      fc0007fff00000
   7      fffff800000000
   =====  ================

A zero syndrome means no error. A syndrome equal to a data column flips that data
bit, and a syndrome of weight 1 is a check-bit error, and both are corrected. Any
other syndrome is uncorrectable, and that way is free for this lookup. It cannot
hit, its sharer count is 0, it may be allocated, and its sharers are not
reported. ``res_err_corrected`` and ``res_err_uncorrectable`` cover every way
read from a macro, and ``res_err_way`` is the lowest way with either error, or 0
when there is none. Both kinds are counted and logged at the top.

Victim and writes
-----------------

On a miss the victim is the way with the fewest sharers, and the lowest way on a
tie. A free way has a count of 0, so the lowest free way wins first. Because an
uncorrectable way counts as free, it can be chosen and its old sharers are lost.

RDS and RDO always write. On a hit the presence of the line is updated, and on a
miss the victim way is allocated with only the requester's bit, in the requested
line. EVICT writes only on a hit, and the reserved command never writes.
``res_victim_valid`` is high on an RDS or RDO miss whose victim has any presence
bit set, and the victim fields are zero otherwise. ``res_sharers`` is the line's
presence before the update and 0 on a miss. ``res_hit`` and ``res_sharers`` are
reported for EVICT and the reserved command as looked up. ``lk_valid`` is ignored
while ``lk_ready`` is low.

Error injection
---------------

An ``inj_valid`` pulse and its bits are registered at the slice input, so the
port sees one flop and no decode. From the next edge on, the first entry write
gets bit a, and bit b when ``inj_double`` is set, inverted in its 64-bit codeword
(bits 56 to 63 are the check bits). Equal bits a and b invert one bit. Only one
write is affected. A new pulse replaces the settings, and a reset disarms.

Registering the port was a fix. The first placement of the slice missed setup by
32.8 ps on paths from the injection inputs, and with the port registered the
slice placed at +119 ps (r02).

Initialization
--------------

While the reset is asserted, the macro pins write zero to set 0. The first edge
that samples ``core_rst_n`` high (E0) writes set 0, and edge E0+k writes set k.
``lk_ready`` rises after edge E0+255, so the first lookup can be taken at E0+256.
The sweep runs again after every reset.

Slice ports
-----------

Every slice port is in the ``core_clk`` domain. The pins are on the north edge,
facing the spine.

.. table:: Slice ports

   ==========================  =====  ====  ========================================================
   Port                        Width  Dir   Meaning
   ==========================  =====  ====  ========================================================
   ``core_clk``                1      in    core clock
   ``core_rst_n``              1      in    synchronous reset, active low, from the top's reset synchronizer
   ``scan_en``                 1      in    scan shift enable, also the clock gates' test enable
   ``scan_in``                 4      in    scan chain inputs
   ``scan_out``                4      out   scan chain outputs (tied low in RTL)
   ``lk_ready``                1      out   registered, high once the initialization sweep has finished
   ``lk_valid``                1      in    lookup taken at every edge where it and ``lk_ready`` are high
   ``lk_addr``                 34     in    {tag[23:0], set[7:0], line[1:0]}
   ``lk_cmd``                  2      in    command
   ``lk_requester``            3      in    requesting GPU
   ``lk_meta``                 17     in    {channel, transaction ID}, returned unchanged
   ``inj_valid``               1      in    one-cycle pulse, arms injection into the next entry write
   ``inj_double``              1      in    inject bit b as well
   ``inj_bit_a``               6      in    first bit of the codeword to invert
   ``inj_bit_b``               6      in    second bit, when double
   ``res_valid``               1      out   one-cycle pulse per result, no ready
   ``res_addr``                34     out   as ``lk_addr``
   ``res_cmd``                 2      out   as ``lk_cmd``
   ``res_requester``           3      out   as ``lk_requester``
   ``res_meta``                17     out   as ``lk_meta``
   ``res_hit``                 1      out   a way held the sector
   ``res_sharers``             8      out   presence of the line before the update, zero on a miss
   ``res_victim_valid``        1      out   an RDS or RDO miss replaced a way with live sharers
   ``res_victim_addr``         32     out   {tag, set} of the replaced sector
   ``res_victim_presence``     32     out   {line 3, line 2, line 1, line 0} of the replaced entry
   ``res_err_corrected``       1      out   some way of this lookup had a corrected error
   ``res_err_uncorrectable``   1      out   some way of this lookup had an uncorrectable error
   ``res_err_way``             4      out   lowest way with an error, 0 when none
   ==========================  =====  ====  ========================================================

The top drives ``lk_valid`` only while ``lk_ready`` is high and never in two
adjacent cycles. ``res_valid`` has no ready, so the top holds a place in the
slice's result queue for every lookup in flight.

The slice limits give no budgets for these ports, so we set them from the way the
two levels meet. The lookup and result ports are registered on both sides with a
whole cycle of transport, so the top's register and the route to or from the
spine take 60% of the period.

.. table:: Slice port budgets (outside delay, from the mean clock arrival)

   =======================================  ==========  ==========
   Ports                                    func        shift
   =======================================  ==========  ==========
   ``lk_*``, ``inj_*`` (in)                 750 ps      4,000 ps
   ``res_*``, ``lk_ready`` (out)            750 ps      4,000 ps
   ``core_rst_n`` (in)                      625 ps      4,000 ps
   ``scan_in``, ``scan_out``, ``scan_en``   500 ps      4,000 ps
   =======================================  ==========  ==========

``core_rst_n`` is synchronous and needs a buffer tree on both sides, so each side
gets half the period.


Top
===

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - ingress
     - per channel a head register and a skid register, the registered ready
   * - dispatch
     - slice select, table match, channel conflicts, one lookup register per
       slice, six result-queue credits per slice
   * - pending table
     - 24 entries in four lanes of six, address matches, free pick, response
       masks, retirement
   * - payload memory
     - one ``fakeregfile_32x46`` per completion channel, word address equal to
       the entry index
   * - result queues
     - one per slice, a head register and five gated slots (depth 6)
   * - result stage
     - two grants per channel, entry allocation, payload write, snoop hand-over,
       completion write
   * - snoop issue
     - per peer a 4-slot queue, a credit counter, an outstanding-response
       counter and the FLUSH after a core reset, one shared table reader
   * - completion
     - per channel 10 gated slots and an output register
   * - ring node
     - ``ring_clk`` domain, pass-through and register access over a toggle
       handshake
   * - registers
     - control, status, error status and log, injection, seven counters
   * - reset control
     - reset synchronizers of both domains, power-on detection
   * - clock gates
     - 112 gates behind ``sf_clock_gate`` (``ICGx1`` in the netlist, sized in the
       layout), with ``scan_en`` on the test enable

Top pipeline
------------

.. table:: Edges of a request through the top

   ======  ===================================================================
   Edge    Registered at this edge
   ======  ===================================================================
   0       request in the ingress head register
   1       slice's lookup register in the top (drives ``lk_*``), credit taken
   2 to 7  inside the slice, result registered at edge 7
   8       result-queue head register (entered directly when the queue is empty)
   9       ``snpP_valid`` and ``snpP_data``, entry registers, payload macro
   10      the peer samples the snoop
   ======  ===================================================================

In the cycle that ends at edge 1, the head is given its slice, matched against
the 24 entries and compared with the other channel's head. In the cycle that ends
at edge 8, the result is classified (complete only, line entry or victim entry)
and its snoop targets are worked out. In the cycle that ends at edge 9, the
result stage matches, grants, allocates, writes the payload, bypasses an empty
peer queue and writes the completion.

A completion straight from a result enters its completion queue at edge 9 and
appears on ``cplC_*`` at edge 10. For a table entry whose last response is
registered at edge a, the entry's pending bit clears at a+1, the payload is read
and the entry retires at a+2, the completion enters the queue at a+3 and appears
on ``cplC_*`` at a+4.

Ingress and dispatch
--------------------

Each channel has a head register and a skid register. ``reqC_ready`` is a
register that loads "skid empty" ANDed with the ingress-open flag and CONTROL
bit 0, and its output is ANDed with the synchronized core reset (section Clocks,
resets and test). A write of CONTROL bit 0 performed at edge *p* therefore
reaches ``reqC_ready`` at edge *p*\ +1. Ingress opens
after a reset once all four ``lk_ready`` are high, no peer port has a FLUSH still
to send and every peer's outstanding count is zero.

A head that matches a pending entry (a line entry on its line, a sector entry on
its sector) waits and holds its channel. When both heads can go to one slice in
the same cycle, the winner is the channel that lost the previous conflict of the
same kind. Conflicts on one line and conflicts between other lines of one slice
keep separate priority bits, and channel 0 wins both after a reset.

A slice gets a lookup only if its ``lk_ready`` is high, it got none in the
previous cycle and it holds a credit. Each slice has 6 credits, equal to its
result-queue depth. A credit is taken at dispatch and returned when the result
leaves its queue. A slice needs at least four places, counting results held and
lookups not yet at the result stage, to take a lookup every two cycles, and with
three it cannot (pipeline model, section Model checking). CONTROL bit 0 acts
only on ``reqC_ready``, so requests already taken are still dispatched.

Pending table
-------------

The table has 24 entries in four lanes of six. Entries 6s to 6s+5 belong to slice
s. The slice is an address field, so a line only ever matches entries made by
its own slice. Each result-queue head is therefore matched against its lane's six
entries only, while the two ingress heads are matched against all 24. Ten
matches run every cycle, the two ingress heads against 24 entries and the line
and victim sector of each of the four queue heads against six.

Each entry holds its line address (bits [42:7], 36 bits), a sector flag, an
ownership flag, the requester and the channel whose payload macro holds its
payload, all in gated flops loaded at allocation. The valid bit, the 8-bit mask
of responses still due and the forwarded flag are plain flops. The entries hold
no line mask, because each peer's back-invalidation mask travels in that peer's
snoop queue.

A free entry is the lowest free one of the slice's six. A response clears its
peer's bit only if that bit is pending, and any other response is dropped. A
sector entry retires when its mask reaches zero. A line entry whose mask is zero
waits for its completion. One such entry per channel is picked each cycle in
round robin, and it retires at the edge at which its payload is read. The
occupancy for STATUS is registered.

The payload of a line entry is the forward peer, the command, the requester and
the transaction ID. It is written into the macro of its request's channel, so
each macro takes at most one write and one read per cycle, and a completion
reads the macro of its own channel.

The lanes cost capacity. A slice can have at most six snooping transactions in
flight, which section Pending-table occupancy works through.

Result stage
------------

A head waits in its result queue while its line, or the sector of its live
victim, matches an entry, while its lane has no free entry, or while its
completion queue or one of its target peer queues has no room. A victim-sector
match holds the whole result, including the miss's own completion, which is
stricter than the first architecture, which held only the back-invalidations.
The message model releases held back-invalidations once no line entry of their
sector still waits for a response. Holding the whole result until that entry
retires, as the design does, adds only the wait for its payload read, which
depends on nothing but room in the completion queue.

Each channel has two grants per cycle. Grant 1 goes round robin over the
channel's ready heads, preferring heads that take an entry. At one edge it
allocates the entry, writes the payload, hands the snoops to the peer queues and
writes the completion. Grant 2 takes one more head that only completes. Up to two
results per channel thus leave in one cycle, from different slices. Without grant
2, results bunched by a delayed read cost throughput, and the workload run
measured 1.969 requests per cycle. A miss with a live victim allocates its
back-invalidation entry and completes at the same edge. The completion status is
equal to the command.

The line match covers a lookup admitted before an older transaction on its line
reached the table, and in particular a lookup that misses because an older
lookup has just evicted its sector. The matches use the table as registered at
the previous edge. An entry made by one result is matched by the next result of
the same slice in the following cycle, and an entry that retires at one edge
stops matching from the next.

A result waits only for a free entry or for room in a completion queue or a peer
queue. Entries are freed by responses, completion queues drain as the fabric
takes completions, and peer queues drain as credits return. None of these waits
on a result, so the agent cannot deadlock as long as the peers answer and return
credits and the fabric takes completions.

Snoop issue and responses
-------------------------

Each peer has a 4-slot queue of (entry index, line mask), a 3-bit credit counter
that starts at 4 and a 5-bit count of outstanding responses. A snoop that finds
the queue empty and a credit goes straight into the output register, so an
uncontended snoop spends one cycle in snoop issue. A queued snoop rebuilds its
word from the table through one round-robin reader shared by all peers, so one
queued snoop leaves per cycle. Queue room (at least two free slots) is
registered. ``snpP_credit`` and the responses are registered before they are
counted, in every state. The credit and outstanding counts follow the snoops that
the peer actually samples, and they are cleared only at power-on.

After a core reset, power-on included, each port sends one FLUSH before any
other snoop, as soon as it holds a credit. The port keeps two flags. The pending
flag is set by the reset and cleared when the peer samples the FLUSH. The
unanswered flag is set when the peer samples the FLUSH and cleared by the
response with entry 31 or by power-on. A reset sets the pending flag only at
power-on or with the unanswered flag clear. While a FLUSH is unanswered, ingress
has stayed closed since it was sent, so it still covers everything, and the
outstanding count never exceeds 24 table snoops and one FLUSH, whatever the
number of core resets. No other snoop can be made while any pending flag is set,
because ingress opens only after every port has sent its FLUSH. The FLUSH takes
a credit and counts as an outstanding snoop, and its response, like every
response while ingress is closed, is counted and dropped. A port is idle, for
STATUS and for the opening of ingress, when its pending flag is clear and its
outstanding count is zero. Why the FLUSH is needed is explained in the
Snoop-filter agent interface, section Requirements on the fabric and the peers.

Completion
----------

Each channel has 10 gated slots and an output register. Up to three writes enter
per cycle, in this order: a payload read of a retiring entry, grant 1 and grant
2. Room means at most 7 slots reserved, counting a payload read in flight.
Completions of one channel leave in the order they entered.

Ring node and registers
-----------------------

The ring node passes a message through in one ring cycle and takes requests for
this node off the ring. When idle, it flips its request toggle with the access
fields held stable, and the response goes out in the first cycle with no
incoming message, about 4 ring cycles later. When busy, it answers at once with
the error flag and the request's data. A ring reset clears the output register,
the response, the waiting state and the request toggle. The node stays busy
until the acknowledge matches the cleared toggle, and drops the response of an
access in flight.

The core side's acknowledge toggle loads the synchronized request toggle at
every edge, so each request edge gives one cycle in which the two differ, and
the access is performed in that cycle unless the core domain is in reset or sees
the ring reset. It sees the ring reset through an ``sf_sync`` of the ring's
synchronized reset, at least one ring cycle before the cleared toggle arrives,
so the clearing performs nothing. In a core reset the response registers take
the error flag and the request's data. Every error response carries the request's data
field unchanged. INJECT sends a one-cycle ``inj_valid`` to the chosen slice, and a
write to INJECT while armed is answered with an error. Counters update two edges
after their event. The register map and the counters' events are in the
Snoop-filter agent interface, section Registers.

From release 1.2, CONTROL bit 1 holds the counters and bit 2 clears them, and
ID carries the revision in bits [11:8]. The hold is one register in the core
domain, loaded by a performed write to CONTROL and cleared by a core reset. It
gates the seven counters' registered event bits (requests, snoops,
back-invalidations and the result bit) where they enter the adders, so an event
registered while it is set adds nothing. ``result_event`` itself is not gated,
because the error status and the error log also read it. A write with bit 2 set
asserts the counters' synchronous reset at the edge that performs the write.
The section Release 1.2 below describes how the change was made on the routed
1.1 top.


Model checking
==============

The message protocol and the slice pipeline are checked in Murphi by ``make
model``, outside CI. Each model is compiled with ``-O2 -mcx16``, run on four
threads and stopped after five minutes. Together they check the ordering rules
of the top and the peers' rules in the Snoop-filter agent interface, section
Requirements on the fabric and the peers.

The message model has three GPUs that send RDS, RDO and EVICT on both request
channels, a filter of one set with one way, sectors of two lines and a pending
table of two entries. With one way, every allocation of a second sector
back-invalidates the first. A lookup updates the filter when it is admitted, in
admission order, which the bypass makes exact. Its result then waits in the
result queue for the result stage, so the window between lookup and result is
kept. Snoops to one peer arrive and are answered in order, so a held snoop holds
back the snoops behind it. Responses of different peers reach the table in any
order, and completions travel on their own path, unordered against snoops. A GPU
stores to a line as soon as it is granted it exclusive. A message that a state
does not expect is an error, for example a snoop to a GPU that neither holds nor
evicts the line, a completion without a request, or a response for an entry that
is not waiting for it.

The pipeline model follows one slice edge by edge, with one set of two ways,
three sectors of one line each and two GPUs. At any edge that does not follow
the previous capture, the checker may start a lookup. Lookups read and bypass by
the rules of section Slice and write at r+5, their results enter a result queue
of four at r+4, the result stage takes one per edge, and each of the two table
entries retires at an edge that the checker chooses.

.. list-table:: Checks
   :header-rows: 1
   :widths: 14 20 66

   * - Model
     - Check
     - Holds when
   * - message
     - single writer
     - no GPU holds a line while another holds it exclusive
   * - message
     - data
     - every copy is current, and memory is current while no GPU holds the line
       exclusive
   * - message
     - presence
     - the filter, the results still queued and the entries waiting for a GPU's
       response cover every GPU that holds a line or has an admitted read of it
   * - message
     - order
     - one line entry per line, one back-invalidation per sector, and no
       back-invalidation in flight beside line snoops of its sector
   * - message
     - progress
     - while a request is pending, some step of the agent or a peer is enabled
   * - pipeline
     - bypass
     - at its compare, every lookup sees each way as the macro holds it after
       all older writes
   * - pipeline
     - slots
     - no read and write on one edge, no lookup waits more than one edge, and no
       lookup arrives while the lookup register still waits
   * - pipeline
     - idle read
     - an idle slice reads on the edge after the capture, on either parity
       (design review R5)
   * - pipeline
     - grant
     - no line is granted while a back-invalidation or line snoop on its sector
       is in the table (design review R1)

Without new requests every step of the message model consumes a message, a
queue place or a held flag, so its progress check shows freedom from deadlock,
not from starvation.

.. table:: Model runs (``make model``, four threads)

   ==========  ==========  ===========  ==========  ==========
   Model       States      Rules fired  Time        Result
   ==========  ==========  ===========  ==========  ==========
   message     5,158,943   20,603,170   186 s       no error
   pipeline    7,351,042   33,492,208   92 s        no error
   ==========  ==========  ===========  ==========  ==========

The whole ``make model`` took 5 min 08 s with compiling.

The message model allows at most two requests outstanding at once, and one per
GPU. With more it passed 60 million states in 35 minutes, so it was cut down to
two. A response reaches the table in the step in which the peer answers. The
model has no snoop credits, because two entries give at most two snoops per
peer, below the four credits. It leaves out the payload macro ports, channel
fairness and starvation (design review R4), resets and the FLUSH (R7, R8 and R14
to R16), ECC errors and the reserved command.

The pipeline model leaves out ownership reads, which differ from shared reads
only in the word written, more ways and GPUs, ECC, injection, the sweep, the
other slices and the four-head match of the result stage. Its lookups enter
without the ingress match, so the result-stage match alone must keep order. A
bypassed way is replaced at the older lookup's write edge, in whatever stage the
younger lookup is, so the model does not follow the stage registers of section
Bypass.

The models forced these decisions, each stated in its place:

* the narrow hold rule, no upgrades, answers during an EVICT, the clean EVICT,
  write-back and forwarded data no later than the response, and the memory read
  after the completion (interface, section Requirements on the fabric and the
  peers)
* a response without its entry only after a core reset (interface, section
  Handshakes)
* the read slots with edge r+5 never a read, and the bypass at spacings 2 and 4
  (sections Read slots and Bypass)
* at least four result places per slice (section Ingress and dispatch)
* the result stage's match on the registered table, and the release of held
  back-invalidations (section Result stage)

With one of these rules removed, the models give the counterexamples listed in
the Snoop-filter agent design review, section Model counterexamples, each with
the testbench run that covers it.


Latency
=======

Latency is counted from the edge at which ``reqC_valid`` and ``reqC_ready`` are
both high to the edge at which the peer samples ``snpP_valid`` high. The limit
is 11 cycles for an uncontended request accepted on either edge parity.

.. table:: Latency of an uncontended hit that snoops

   ======  =================  ===========================================================
   Edge    Where              Work in the cycle that ends at this edge
   ======  =================  ===========================================================
   0       top, west          request accepted into the ingress head register
   1       top                slice select, table match, channel compare, lookup register
   2       slice edge         lookup register
   3       slice              set address to all ways, read
   4       slice              raw way words
   5       slice              check and correct
   6       slice              bypass, compare, hit, sharers, victim
   7       slice edge         update, encode, result and write registers
   8       top                classification, targets, result-queue head
   9       top                matches, grants, allocation, queue bypass, snoop register
   10      peer               peer samples ``snpP_valid``
   ======  =================  ===========================================================

The latency is 10 cycles against the limit of 11, and the testbench's latency run
measured 10 on both edge parities. The spare cycle was not needed by placement,
which closed the top without it (r04).


Throughput
==========

Each slice takes one lookup every two cycles, so the four slices together take
4 x 1/2 = 2 lookups per cycle, or 1.6 G requests per second at 800 MHz. This
needs the two channels' addresses to spread over all four slices. The rest of the
path has at least this capacity. Each channel accepts one request per cycle, the
result stage passes up to two results per channel per cycle, each channel's
payload macro takes one write and one read per cycle, and each peer port takes
one snoop per cycle.

The testbench's workload run measured 1.995 requests per cycle after the filter
had warmed up, against the goal of at least 1.99.


Pending-table occupancy
=======================

By Little's law the mean number of busy entries is the rate at which snooping
transactions arrive times the time each holds its entry. An entry is allocated at
edge 9, the snoop reaches the peer at edge 10, a peer that answers after 4 cycles
has its response registered at edge 15, and the payload read retires the entry at
edge 17. The entry is held for about 8 cycles, and for about 16 with peers that
answer after 12 cycles.

A slice produces at most one result every two cycles. With 4-cycle peers it holds
at most 0.5 x 8 = 4 of its six entries even when every request snoops. In the
workload, where 50.5% of the requests snooped, a slice needs about 2.5 on
average. With 12-cycle peers and every request snooping, a slice would need
0.5 x 16 = 8, more than its six, and bursts fill the lane in the workload too.
That run measured 1.917 requests per cycle, reported without a bound.


Timing budget
=============

Every stage is a single cycle of ``core_clk`` at the slow corner (SS, 0.63 V,
100 C, maximum RC). From the 1,250 ps period we take 40 ps of setup uncertainty
and about 40 ps of setup for a scan flop (``SDFHx1``), which leaves 1,170 ps for
the launching flop's clock-to-output and the path. With the 5% late derate on
cells and nets this is 1,114 ps before derate, and after about 100 ps of
clock-to-output at a moderate load there are about 1,010 ps of logic and wire per
stage. The macros have only a typical view, which gets a 10% derate, so the way
macros' 218 ps clock-to-output counts as 240 ps and their 50 ps setup as 55 ps.
Figures through the macros are therefore estimates.

.. table:: Budget per stage at SS

   ====================  ==================================================  ==========
   Stage                 Path                                                Budget
   ====================  ==================================================  ==========
   input to 0            ``req*`` pin to ingress register, 625 ps outside    520 ps
   0 to 1                slice select, 2 x 24 matches, conflict choice       1,010 ps
   1 to 2                lookup register to the slice's, 750 ps outside      1,010 ps
   2 to 3                lookup register to 8 macros' pin registers          1,010 ps
   3 to 4                macro read straight into the raw register           885 ps
   4 to 5                SEC-DED check and correct, per way                  1,010 ps
   5 to 6                bypass, compare, hit, sharer counts, victim         1,010 ps
   6 to 7                update, encode, injection mask, result register     1,010 ps
   7 to 8                result register to the queue head, 750 ps outside   1,010 ps
   8 to 9                matches, grants, allocation, snoop register         1,010 ps
   9 to output           snoop register to ``snp*`` pin, 560 ps outside      520 ps
   ====================  ==================================================  ==========

The slice placed at +119 ps of setup slack and the top at +53 ps, both with zero
TNS, at SS with ideal clocks, 5% derate and 40 ps uncertainty (r02, r04). The
placed design must be within 5% of 1.25 ns before routing, and both levels meet
the period itself.

Port budgets count from the mean clock arrival at the port registers. The
outside of the block takes 625 ps of a request input, 500 ps of a completion
output, 560 ps of a snoop output or response input and 4 ns of a ring signal, in
both directions on every signal of the channel. An output stage thus has
1,250 - 560 - 40 = 650 ps (snoop) or 710 ps (completion) for clock-to-output and
the route to the pin.

Hold uses 8 ps of uncertainty and must be met at SS and FF. The way macros need
50 ps of hold at their inputs at every corner, so the paths from the pin
registers to the macro pins get delay cells there.

Flat timing of the top with its four slices counts the slices' registers into
the mean arrival, which moves the reference of the port budgets 8.7 ps earlier
at FF than at the top alone (204.7 against 213.4 ps, r09). A hold ECO on the
routed top therefore repairs the core inputs' hold against an outside 15 ps
earlier than the budget, which covers that shift with about 6 ps to spare. In
r09 it added 119 buffers and left flat hold at +10.7 ps in both modes.


Voltage thresholds
==================

At most 32% of the cells at each level may be SLVT. At the corrected sizes this
is about 2,650 of 8,300 cells in the slice and 8,000 of 25,000 in the top.
Synthesis maps to RVT and LVT cells only (r01).


Clocks, resets and test
=======================

.. table:: Clocks

   =============  =========  ======================  ============================================
   Clock          Period     Modes                   Reaches
   =============  =========  ======================  ============================================
   ``core_clk``   1.25 ns    func                    top registers, the four slices, payload macros
   ``ring_clk``   10 ns      func                    ring node, asynchronous to ``core_clk``
   both           10 ns      shift                   scan shift, each from its own port
   =============  =========  ======================  ============================================

``core_clk`` has one tree at the top that feeds the top's registers and the four
slice clock pins, and each slice has its own tree. The slice clock pins are
tapped early enough that the slices' registers, counting the slice insertion
given by the slices' timing views, are clocked close to the top's mean arrival.
``ring_clk`` has a small tree at the north edge for the ring node. Every
crossing between the two clocks is a two-flop synchronizer (``sf_sync``) on a
toggle, with its data held stable until it is acknowledged.

Clock trees
-----------

Every top path pays the 5% late derate on its clock's insertion delay, and the
chip's tree has to be built out to the same delay, so the ``core_clk`` trees are
kept shallow. Both levels build their trees from LVT cells. Swapping the cells
of the release 1.0 trees for their LVT versions in place took 99 ps off the
top's insertion and 41 ps off the slice's (r10), and the tree cells are about 1%
of either level's cells.

The slice has 2,063 flops in a 78 x 168 um core. The tree builder gives it three
levels from the pin: a ``BUFx12`` root at mid height, four branch buffers and
about 66 leaf buffers of about 30 flops each, which is the fewest levels that
fit the 50 ps slew aim.

The top's 6,698 flops sit in the spine, 60 um high and 333 um wide, with the
clock port on its north edge at x = 206.6 um. Of them 5,340 are behind 112 clock
gates, whose registers can spread over 140 um of the spine, and 1,358 are
ungated. The tree is built by a script of its own (``flow/sf_agent/clock_trunk.tcl``)
ahead of the tree builder, which then builds only the small ``ring_clk`` tree.
It finds the port, the slice pins, the gates and the registers by query.

.. table:: Top ``core_clk`` tree

   =====  ===========================  ==========  ===========================================
   Level  Cells                        Cell        Placement and load
   =====  ===========================  ==========  ===========================================
   1      root                         BUFx24      under the port, on the trunk line at the
                                                   spine registers' mean height; two branches
   2      branches                     BUFx16f     middle of each half of the trunk line;
                                                   five or six taps each
   3      taps, one per used column    BUFx24      middle of each of 12 equal columns on the
                                                   trunk line; the gates and clusters whose
                                                   centre lies in the column
   4      clock gates                  ICGx2,      moved to the centre of their registers;
                                       ICGx5       ``ICGx2`` for 12 registers or fewer, else
                                                   ``ICGx5``
   4      cluster buffers              BUFx4       ungated registers in clusters of about 56,
                                                   each buffer at its cluster's centre
   5      leaf buffers                 BUFx12f     one per cluster of at most 28 registers of a
                                                   gate or cluster buffer with more than 28
   1      slice root                   BUFx16f     beside the root, on the port net
   2      slice taps                   BUFx12f     3 um above each slice clock pin
   =====  ===========================  ==========  ===========================================

A gate and a cluster buffer stand at the same level, and each drives two to five
leaf buffers, so gated and ungated registers are equally deep. No branch is
padded with buffers of fanout one to match a gated branch. Only the gates with
28 registers or fewer (52 of them, 828 flops) drive their registers directly,
one cell higher than the rest. Leaf clusters come from a few rounds of k-means
on the register positions, and a cluster of ungated registers too small for two
leaves joins its nearest neighbour.

The sizes follow from the loads. A leaf drives at most 28 scan flops at 0.45 fF
each and about 40 um of wire at 0.17 fF/um, about 20 fF, which a ``BUFx12f``
drives with an edge of about 30 ps at SS. A gate or cluster buffer drives two to
five leaves at 2.3 fF each over up to 140 um of wire. The ``ICGx5`` takes about
40 ps from clock to gated clock, and a ``BUFx4`` with two or three leaves takes
about as long, so ungated registers arrive with gated ones. A tap drives up to
32 gates and cluster buffers (about 2 fF each) over its 28 um column and the
stubs to them, about 80 fF, for which the ``BUFx24`` is the strongest buffer in
the library. The root sits under the port because the port net is driven by the
``BUFx4`` that the constraints assume, and a root at the middle of the register
span cost 23 ps on that net alone (r11a). Each slice tap hangs from a root of
its own, since the four long wires to the slice pins on the spine's root net
slowed the far branch by about 50 ps (r11a).

The expected insertion at SS with the late derate adds up stage by stage: the
port net about 15 ps, the root about 40 ps, a branch with its wire about 45 ps,
a tap about 55 ps, a gate or cluster buffer about 40 ps and a leaf about 35 ps,
about 230 ps in all. The tree's cells and nets are kept from timing repair after
the tree is built, because repair at global route split long gate-to-leaf wires
into chains of small buffers (r11a). The slices' registers then want their pins clocked about 260 - 150 = 110 ps
after the edge at the port, since the slice's own insertion is about 150 ps. The
slice taps reach their pins at 110 to 140 ps (r11b).

The release run of the 1.1 candidate measured a mean of 251.7 ps at the top's
registers and 160.9 ps at the slice's, at SS with the late derate, and put the
slices' registers 12.8 ps (SS) and 16.6 ps (FF) after the top's (r12c). The
cluster buffers and the most loaded taps take 10 to 20 ps more than the estimate
above. The integration notes, section Clocks, give the arrivals at every
corner.

The 112 clock gates (``ICGx1`` behind ``sf_clock_gate`` in the netlist, sized in
the layout as above, with ``scan_en`` on the test enable) gate each entry's fields, each result-queue slot and head, each
completion-queue slot, each peer-queue slot, each peer's snoop data register,
each slice's lookup register, and the ring node's access and response registers.

``core_rst_n`` and ``ring_rst_n`` are active low. Each passes a two-stage
synchronizer in its own domain (``sf_reset_sync``) on assertion as well as on
release. The synchronizer is two plain flops without an asynchronous clear, the
first sampling the pin and the second sampling the first, so in functional mode
the pin reaches nothing but the first stage's D input. Functional flops use
synchronous resets, because the ASAP7 scan flops have no asynchronous reset. The
resulting reset window at the ports, the shortest pulse and the effect of each
reset alone are given in the Snoop-filter agent interface, section Resets.

``reqC_ready``, ``cplC_valid`` and ``snpP_valid`` are their registers ANDed with
the synchronized core reset, which is the output of the second stage. They fall
with that output, so they are already low in the cycle before the edge at which
the registers behind them are cleared.

The synchronized reset is timed as an ordinary single-cycle path to every
register of its domain, including the update logic of the credit and
outstanding counters that a core reset leaves running, and the constraints make
no exception for it. It changes only at a clock edge, so at every edge the
output gates and the counters see the same reset value, and the counts follow
exactly the snoops that the peers sample. In the first design the synchronizer
cleared both stages asynchronously. The pin's fall then reached the output gates
and the counters' update logic along untimed paths of different delay, and a fall
just before an edge could suppress a snoop at the port while its credit was
spent and its response expected, or the reverse (design review R16). The price
is a net from one flop that must reach every register of the domain within one
cycle, and the gated outputs within the port budgets.

The test bypass selects the pin when ``test_mode`` is 1 and the second stage
otherwise, and it must stay a plain multiplexer. A form that ORs the pin with the
synchronized reset, such as an AND-OR gate with a redundant consensus term, keeps
the pin on a live path to the logic with ``test_mode`` at 0. If synthesis builds
such a form, the bypass is an explicit multiplexer cell of the kit inside the
wrapper, with a model in ``rtl/models``.

Power-on is decided in the core domain alone, so the two domains never act on
different decisions. The ring reset pin passes an ``sf_sync`` of core flops, as
the core pin passes its own synchronizer, and power-on holds at every edge from
the third in a row at which both are seen low. Two synchronizers that resolve
differently by one edge can make pins that were never low together look so for
one cycle, and the three edges rule that out. Power-on sets the credit counts to
4 and clears the outstanding counts and the unanswered flags. The ring domain has
no power-on of its own: every ring reset clears the ring node, its request toggle
included. Pins low together for at least 4 core cycles always give power-on, and
the interface asks for 8 ring cycles.

The design has full scan with 24 chains, stitched by location after global
placement. No chain mixes clocks or ends on the first stage of a synchronizer.

.. table:: Scan chains as placed (r02, r04)

   ======================  ================================  =====================
   Chains                  Flops                             Length
   ======================  ================================  =====================
   4k to 4k+3 (k = 0..3)   the four chains of slice k        515 to 516 flops
   16 to 22                top, ``core_clk``                 about 1,005 flops
   23                      top, ``ring_clk``                 130 flops
   ======================  ================================  =====================

Each slice chain runs down its strip of the slice and back up, so both its ends
are near the north pins. ``scan_en`` drives the scan enables and the clock gates'
test enables. ``test_mode`` bypasses the reset synchronizers. The functional mode
holds both low.


Floorplan
=========

Slice
-----

The slice is a tall rectangle routed on M1 to M6, at 54% starting utilization.
Utilization here counts the standard cells with their scan flops and the macros,
over the core area, after scan insertion and before the tree.

The eight macros take 8 x 16.72 x 42 = 5,618 um², and the cells with their scan
flops take 1,419 um² (r02). At 54% the core needs (5,618 + 1,419) / 0.54 =
13,031 um², which at 1:2 would be 80.7 x 161.4 um. That is lower than a column of
four macros, 4 x 42 = 168 um, because the cells are only about a fifth of the
area. The core therefore takes the column's height, and 13,031 / 168 = 77.6 um
wide. Widths are rounded to 0.432 um (8 sites, 9 M5 tracks) and heights to
2.16 um (8 rows), which gives a core of 77.76 x 168.48 um, 1.08 um of margin on
each side and a die of 79.92 x 170.64 um (r02). The height is 2.17 times the
width, and the utilization is 53.7%. The floorplan script recomputes this from
the synthesized netlist.

The macros stand in two columns of four along the west and east core edges, ways
0 to 3 in the west column and 4 to 7 in the east, from north to south. The west
column is mirrored (MY) and the east column is not (R0), so every macro's pins
(left edge, M4) face the central band of 44.3 um. Each way's check, correct and
compare logic sits beside its macro, so each macro's 64 data bits travel only a
few microns, and the decision and update logic sits at mid height.

The 220 pins are on M5 on the north edge, which faces the spine. M4 and M6 are
horizontal on ASAP7 and cannot make north-edge pins. The pins take every second
M5 track of the central band, clear of the M5 straps, in this order from west to
east: ``scan_in``, ``scan_en``, ``core_rst_n``, ``inj_*``, ``lk_*``,
``core_clk``, ``res_*``, ``scan_out``. Lookups enter west of the clock and results
leave east of it.

The slice grid has M1 and M2 rails and M5 and M6 straps at 5.76 um pitch. The M6
straps are the slice's power pins, and denser M5 straps (2.88 um) run over the
macros' M4 supply stripes.

Top
---

The top is a rectangle routed on M1 to M7, with its power mesh on M8 and M9. The
four slices stand in one row along the south edge, slice 0 at the west, with
10 um between slices, within the 12 um allowed, and a 5 um channel at each end.
The spine runs along the north side above them.

The die follows from the placed slice (r03). Its width is 2 x 5 um of end
channels, 4 x 79.92 um of slices and 3 x 10 um of gaps, which is 359.68 um and
359.69 um rounded up to the site width. Its height is 2.16 um of margin,
170.64 um of slice and 60 um of spine, which is 232.80 um and 233.01 um rounded
up to the row height.

The spine is 60 um high, not the 45 um first planned (design review R12). The
slices block M1 to M6, and the keep-out blocks M1 to M7 over 25 um of the spine's
height, so the roughly 1,500 east-west nets of the spine cross the keep-out's
column in what is left. At 45 um, global routing failed with 1,460 nets across
x = 224 um against 1,211 tracks and a hot spot at 829%. At 50 um it was still
congested, and 55 and 60 um routed (r03). We chose 60 um to keep a margin for the
routed design.

The keep-out for the switch's process and thermal monitor is 25 x 25 um. Its
west edge is at 60% of the die width and its north edge 8 um below the die edge,
so it spans x = 215.82 to 240.82 um and y = 200.01 to 225.01 um, above slice 2
and inside the spine. It holds a placement blockage and routing blockages on M1
to M7. The passage between it and the slices is 27 um high.

The two payload macros stand in one column at the north edge, 10 um west of the
keep-out, with their pins facing west towards the middle of the spine. No
placement regions are used. Placement puts ingress and completion west, the
snoop ports east and the ring node north by itself. It puts the pending table
east of the keep-out, beside the snoop ports, because every peer port reads all
24 entries. A region that forced the table into the middle of the spine gave
-908 ps.

The top placed at +53 ps with zero TNS at SS on the synthesized top netlist with
the slice's own views (r04).

Pins
----

.. table:: Top pins by edge

   ======  ==================================================  =====  ==========
   Edge    Ports                                               Pins   Layers
   ======  ==================================================  =====  ==========
   west    ``req0_*``, ``req1_*``, ``cpl0_*``, ``cpl1_*``      264    M4
   east    ``snpP_*`` and ``rspP_*`` for the eight peers       664    M4, M6
   north   ring, ``ring_id``, test, clocks and resets          155    M5
   ======  ==================================================  =====  ==========

Each peer has 1 + 64 + 1 snoop pins and 1 + 16 response pins, 83 in all, so the
east edge carries 8 x 83 = 664. They stand beside the spine in peer order with
peer 0 northmost, each peer's snoop port above its response port, spread evenly
over every second M4 track (0.096 um) and every second M6 track (0.128 um). The
spine gives 1,020 such places, which the 664 pins fill to 65% (r03). The west
pins stand beside the spine too, and the north pins west of the keep-out.

Power grid
----------

The top's grid has M5 straps every 2.16 um, M6 straps every 5.4 um, M7 straps
every 10.8 um down to the slices' M6 pins, and an M8 and M9 mesh at 10 um pitch.
It is fed at modelled bump points on M9, every 40 um for each rail.

Each payload register file has a grid of its own over its outline. M5 straps
0.216 um wide, a pair every 0.72 um, cross its M4 supply stripes with a row of
cuts on each side of the macro's middle, and two M7 pairs over the macro tie the
cell grid's M6 straps to the M8 mesh. The IR analysis draws a macro's current at
the middle of its M4 stripes, and with single cuts to thin M5 straps and M6
runs of 5 um to the nearest M7 strap, most of the drop at the macro was local to
it (r06, r08). The macro grid adds no M6 straps of its own, because those would
replace the cell grid's M6 straps over the macro and end at its edges.


Power
=====

The static IR drop is at most 3% per rail. The drops of the two levels add, so
the budget is shared, with 1.0% inside each slice and 2.0% in the top from the
bumps to the slice power pins. The sign-off analysis runs at the typical corner
(0.7 V), where this is 7 mV and 14 mV. It adds 2.2 mW to each
``fakeram_256x64`` and 0.9 mW to each ``fakeregfile_32x46`` on top of the
macro's own power in the workload. A payload register file then draws about
5.3 mW, so each is a local hot spot in the spine (r06).


Release 1.2
===========

Release 1.1 is signed off, and its RTL, testbench, constraints and layout
scripts stay as they are, so ``make`` still rebuilds its databases. Release 1.2
adds the counter controls as a functional ECO on the routed 1.1 top. The RTL and
testbench change is a patch in ``eco/``, applied to a copy under
``build/eco/``, and the ECO is a stage on the 1.1 top's final database.

The edits are planned from the routed 1.1 netlist, by structure
(``scripts/eco_counter_controls.py``), and written as Tcl for the stage
(``flow/sf_agent_eco/counter_eco.tcl``):

* The hold register ``u_registers.counters_hold``, with three gates that load it
  from a performed write to CONTROL and clear it in a core reset. It hangs on
  the ungated ``core_clk`` leaf net nearest to where it lands, and is stitched
  into the nearest core scan chain after the ingress enable register.
* The hold gates. Every net that carries registered events into logic that
  feeds only the counters gets a gate: an AND with the inverted hold where the
  net is 0 with no event, an OR with the hold where it is 1. Nets that only
  qualify a result (hit, corrected and uncorrectable bits) need none, since the
  result bit that they meet is gated.
* The clear. The counters' synchronous-reset pins on the core reset's tree (231
  pins, 176 active low and 55 active high) move to two new nets, which carry the
  reset and the decoded clear together. The 1.1 adders stay, so the worst 1.1
  path, from ``hit_event[0]`` to bit 31 of COUNT_MISSES, keeps its gates.
* The read data. CONTROL bit 1 and ID bit 8 are ORed into the next state of the
  response registers ``done_data[1]`` and ``done_data[8]``.

The stage removes the filler cells, adds the cells at the mean place of what
they drive, and legalizes them into free sites with every 1.1 cell locked.
Repair then runs with every 1.1 cell and every unchanged net held, so that it
can buffer and size only what the edits touched. The changed nets lose their
wires and are routed again, incrementally, before the fillers go back. The
slices are not touched. The ECO netlist is proved equal to the patched RTL's own
synthesis.

The ECO's sign-off configuration ``signoff/sf_agent_eco.toml`` holds the same
limits as the top and a frozen table against the 1.1 top's final DEF: ports,
pins and their order, outline, placement and clock tree are kept, with the hold
register as the one listed exception. Its goals bound the ECO's size.


Release 1.3
===========

Release 1.3 mends two reset faults of the 1.2 top (design review, R18 and R19)
as a functional ECO on the routed 1.2 top. The RTL and testbench change is a
second pair of patches in ``eco/``, applied after those of release 1.2 to a copy
under ``build/eco_reset/``. ``rtl/`` still holds release 1.1, and with both
pairs of patches it is the design that this specification describes in its
sections on snoop issue, the ring node and registers, and resets.

The edits are planned from the routed 1.2 netlist, by structure
(``scripts/eco_reset_faults.py``), and written as Tcl for the stage
(``flow/sf_agent_reset_eco/reset_eco.tcl``):

* In each snoop port, the FLUSH-unanswered register and eight gates: the decode
  of a response with entry 31, the register's next state, and the reset value of
  the FLUSH pending register, which the reset now loads with power-on or the
  inverted unanswered flag.
* In the ring node, the request toggle's power-on term is replaced by the ring
  reset. The core reset's synchronizer into the ring domain, its input buffer and
  the inverter between its stages are removed, and their scan links are passed
  around them.
* In the register block, the toggles' mismatch passes an AND with
  NAND(ring reset seen, core running), so no access is performed while only the
  ring reset is seen. The acknowledge toggle takes the synchronized request
  toggle, and its old gate is removed. The old power-on terms of the response
  registers are tied to their value without power-on.
* Power-on comes from a new synchronizer of the ring pin into the core domain,
  two counting registers and four gates, in place of the old power-on gate and
  its buffer, which are removed.

Each new register hangs on the ungated leaf of the register beside it and joins
the core chain after its nearest flop. The stage works as that of release 1.2:
new cells beside what they drive, every 1.2 cell locked, repair of the changed
nets alone, and their incremental route. The netlist is proved equal to the
patched RTL's own synthesis, and ``signoff/sf_agent_reset_eco.toml`` signs it
off with a frozen table against the 1.2 top's final DEF.

Budgets
=======

.. table:: Targets and figures so far

   ===================  ======================================  =========================================
   Item                 Slice                                   Top
   ===================  ======================================  =========================================
   cells                about 8,300 (8,250 synthesized,         about 25,000 (24,533 synthesized,
                        r08), 44,000 at most                    r08), 34,000 at most
   macros               8 ``fakeram_256x64``                    2 ``fakeregfile_32x46``
   routing              M1 to M6                                M1 to M7, power on M8 and M9
   static IR drop       1.0%, 0.44% at sign-off (r08)           2.0%, 1.57% at sign-off (r08)
   SLVT                 at most 32% of cells                    at most 32% of cells
   placed setup slack   +119 ps (r02)                           +53 ps (r04)
   latency                                                      at most 11 cycles, 10 measured
   throughput                                                   at least 1.99 requests per cycle,
                                                                1.995 measured
   ===================  ======================================  =========================================

The withdrawn 256x128 shape is not in the technology set-up, and the build
fails if any netlist, LEF list or DEF names it.
