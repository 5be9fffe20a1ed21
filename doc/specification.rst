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
about 105,000 placed cells and 34 macros.

The ports, words and registers are specified in the Snoop-filter agent interface.
This document covers what happens inside, and derives the sizes and margins.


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
tags and then updates the entry that hit, or allocates one on a miss. Three
commands are used: shared read (RDS), ownership read (RDO) and eviction (EVICT,
a clean drop of one line by its holder). Their effect on the filter, the snoops
they cause and their completion status are listed in the Snoop-filter agent
interface, section Transactions. In short, a read whose line has no other sharer
completes directly from its lookup result, while a read that finds other sharers
sends one FORWARD (shared read) or an INVALIDATE to each other sharer (ownership
read), and completes after the responses.

On a miss, the new entry replaces the lowest free way. If no way is free, the
victim is the way with the fewest sharers (the population count of the OR of its
four presence vectors), and the lowest way on a tie. A victim that still has
sharers causes a back-invalidation. Each GPU that holds any line of the victim
sector receives one BACK_INVALIDATE with the mask of the lines it holds. The miss
itself needs no snoop, because no GPU holds any line of a sector the filter does
not track.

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
4,194,304 B, which is 4 MB.

Each way is one ``fakeram_256x64`` macro addressed by set, so the agent has
4 x 8 = 32 way macros and the two ``fakeregfile_32x46`` payload macros of the
top, 34 in all.

.. table:: Capacity and macros against WAYS

   ======  ========  ==============
   WAYS    Tracked   Macros
   ======  ========  ==============
   6       3 MB      26
   7       3.5 MB    30
   8       4 MB      34
   9       4.5 MB    38
   10      5 MB      42
   ======  ========  ==============

Only 8 ways give 34 macros. After the first synthesis we compare the cell count
with 105,000, and ``WAYS`` stays at 8 unless the cell count is far enough off
that another value brings the sum of the two relative errors (cells and macros)
lower.


Slice
=====

Pipeline
--------

Edges are counted from the edge that accepts a request at the top (edge 0). The
top's dispatch register drives ``lk_valid`` from edge 1.

.. table:: Slice pipeline for a lookup that reads at edge 3

   ======  ===================================================================
   Edge    Registered at this edge
   ======  ===================================================================
   2       lookup (``lk_*``) in the slice's input register
   3       set address at every way macro, read
   4       raw way words, 8 x 64 bits, each beside its macro
   5       corrected words and the error flags of each way
   6       tag compare, hit way, sharer counts, victim way, with bypass
   7       result at the slice outputs, new entry for the write
   8       write of the new entry (read edge + 5)
   ======  ===================================================================

``res_valid`` is high in the cycle after edge 7, five edges after the lookup
register when the read is not delayed. The result carries the lookup's address,
command, requester and ``lk_meta`` unchanged, the hit flag, the line's sharers
before the update, the victim and the error flags.

Read and write slots
--------------------

Every lookup reads all ways and writes one, so a slice reads on the first edge
that is not taken by a write, and two reads are at least two edges apart. A
lookup that reads at edge *r* registers its new entry at *r*\ +4 and writes it at
*r*\ +5. A slice therefore takes at most one lookup every two cycles. An idle
slice reads at edge 3 whatever the parity of the accepting edge, and the four
slices need not read on the same edges.

Bypass
------

A younger lookup of the same set that reads at *r*\ +2, *r*\ +3 or *r*\ +4 reads
the old word, because the older lookup writes only at *r*\ +5. The older lookup's
new entry is therefore forwarded to it and replaces the read word of that way
whole. A read at *r*\ +2 takes it in the compare cycle that ends at *r*\ +5, which
is the one-cycle bypass path from the new-entry register into compare and hit.
Reads at *r*\ +3 and *r*\ +4 take it one and two stages earlier. Edge *r*\ +5 is
never a read, and a read at *r*\ +6 or later finds the new word in the macro. A
bypassed word is fresh, so it raises no ECC error.

ECC and error injection
-----------------------

Every way read by a lookup is checked. A single-bit error is corrected and the
lookup goes on with the corrected word. A double-bit error makes that way free
for this lookup, so it cannot hit and may be allocated, and the sharers it held
are lost. Both are counted and logged at the top. An error is reported only for
a word read from a macro, never for a bypassed word.

For test, register INJECT arms the slice to XOR one bit (or two) into the
codeword of its next entry write. The write is the only one affected, and the
arm bit then clears. A lookup writes its way unless it is an EVICT that misses or
a reserved command.

Initialization
--------------

After every core reset each slice writes zeros to all 256 sets of all ways, one
set per cycle, which takes 256 cycles. ``lk_ready`` stays low until the sweep has
finished.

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
   ``lk_valid``                1      in    lookup taken at every edge where it is high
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
   ``res_victim_valid``        1      out   a miss replaced a way with live sharers
   ``res_victim_addr``         32     out   {tag, set} of the replaced sector
   ``res_victim_presence``     32     out   {line 3, line 2, line 1, line 0} of the replaced entry
   ``res_err_corrected``       1      out   some way of this lookup had a corrected error
   ``res_err_uncorrectable``   1      out   some way of this lookup had a double-bit error
   ``res_err_way``             4      out   lowest way with an error, 0 when none
   ==========================  =====  ====  ========================================================

The top drives ``lk_valid`` only while ``lk_ready`` is high and never in two
adjacent cycles. ``res_valid`` has no ready, so the top keeps room for every
lookup it sends by holding one place in the slice's result queue for each lookup
in flight.


Top
===

.. table:: Units of the top

   ==============  ==================================================================================
   Unit            Work
   ==============  ==================================================================================
   ingress         one skid register per channel, slice select, matching, order between the channels
   pending table   24 entries, free list, ten address matches per cycle, payload in two macros
   dispatch        one lookup per slice at most every two cycles, holds a slice whose result queue is full
   result          one queue per slice, result and victim matching, entry allocation, snoop targets
   snoop issue     eight peer queues with credit counters, an empty queue with a credit is bypassed
   response        eight response inputs, responses due per entry, retire
   completion      two queues, payload read for table entries, ``cplC_*`` drivers
   ring node       ``ring_clk`` domain, pass-through and register access over a toggle handshake
   registers       control, status, error log, injection and counters in the core domain
   ==============  ==================================================================================

Ingress and dispatch
--------------------

Each channel keeps its requests in order. The request at the head of a channel
is compared with every pending-table entry, a line entry on its line and a
back-invalidation entry on its sector. A head that matches waits until that
entry retires and holds its channel. The two heads are also compared with each
other. When both can go to the same slice in the same cycle, the channel that
lost the previous conflict of the same kind goes first. The two kinds are a
conflict on one line and a conflict between different lines of one slice, each
with its own priority, and channel 0 goes first in both after a core reset. This
keeps one channel from starving the other on a hot line or a hot slice.

Dispatch sends a lookup to a slice only if the slice is ready, its last lookup
was at least two cycles earlier, its result queue has a free place, and CONTROL
bit 0 (ingress enable) is set.

Pending table
-------------

Each entry holds, in flops, a line or sector address, a line mask, a state and
the set of peers whose responses are still due. The payload of a line entry
(requester, command, transaction ID and the snoop targets) is held in a
``fakeregfile_32x46`` macro, word address equal to the entry index. There is one
macro for each channel, and a line entry's payload goes into the macro of its
request's channel. Each macro thus takes at most one write and one read per
cycle, and a completion reads the macro of its own channel.

Because the slice is selected by address bits [10:9], two requests, two entries
or a request and an entry of different slices never share a line or a sector.
The 24 entries are therefore split into four groups of six, and entries 6s to
6s+5 belong to slice s. Each result matches and allocates only within its own
slice's six. The table makes ten address matches every cycle: the two channel
heads at ingress against all entries, and the line and victim sector of each
slice's result queue head against that slice's entries.

Result stage
------------

The results of one slice are handled in order, and the stage takes at most one
result for each channel per cycle, serving the slices of one channel in round
robin. A result waits at the head of its queue while its line, or the sector of
its live victim, matches an entry, while its slice has no free entry, or while
its completion queue or one of its target peer queues has no room. A result that
goes ahead allocates its entry, writes the payload of a line entry, hands its
snoops to the peer queues and writes its completion, all at the same edge.

The line match covers a lookup admitted before an older transaction on its line
reached the table, and in particular a lookup that misses because an older
lookup has just evicted its sector. An entry made by one result is matched by the
next result of the same slice in the following cycle. The victim match holds a
back-invalidation, and the miss that caused it, until every transaction on a
line of that sector has retired. A miss with a live victim completes only
together with the allocation of the victim's entry.

A result waits only for a free entry, for room in a completion queue or for room
in a peer queue. Entries are freed by responses, completion queues drain as the
fabric takes completions, and peer queues drain as credits return. None of these
waits on a result, so the agent cannot deadlock as long as the peers answer and
return credits and the fabric takes completions.

Snoop issue and responses
-------------------------

Each peer has a snoop queue and a credit counter that starts at 4 after
power-on. A snoop leaves only while its peer's counter is above zero, and a queue
that is empty with a credit available is bypassed, so an uncontended snoop spends
one cycle in snoop issue. Each response clears its peer in the entry named by
its entry index. When no response is due any more, a back-invalidation entry
retires at once and a line entry passes to completion.

Completion
----------

Each channel has a completion queue. A completion from a result carries its
payload with it. A completion of a line entry reads the payload macro, and the
entry retires once that read is done. Completions of one channel leave in the
order they enter its queue.


Ordering and the protocol models
================================

The ordering rules above, together with the peers' hold rule, keep every GPU's
view coherent:

* A request that meets a pending entry on its line or sector waits at ingress,
  or at the result stage if it was admitted before the entry existed.
* A back-invalidation is held while any transaction on a line of its sector has
  snoops in flight.
* A GPU that has a read outstanding for a line holds every snoop for that line
  until the read's completion arrives. The agent relies on this, because a
  completion and a later snoop travel on different paths. The interface states
  it, with the rules that keep it free of deadlock, as a requirement on the
  peers.

Both the message protocol and the slice pipeline are model-checked in Murphi
before their RTL is written (``make model``). The message model has GPUs that
obey the hold rule, both request channels, the filter and the pending table, and
a message that a state does not expect is an error. The pipeline model follows
one slice cycle by cycle with its read and write slots, the bypass, the pending
table and every queue. Both run at the smallest sizes at which requests collide,
and both check ownership, data, order and deadlock. Each counterexample becomes a
testbench case.


Latency
=======

Latency is counted from the edge at which ``reqC_valid`` and ``reqC_ready`` are
both high to the edge at which the peer samples ``snpP_valid`` high. The limit
is 11 cycles for an uncontended request accepted on either edge parity.

.. table:: Latency budget of an uncontended hit that snoops

   ======  =================  ===========================================================
   Edge    Where              Work in the cycle that ends at this edge
   ======  =================  ===========================================================
   0       top, west          request accepted into the ingress register
   1       top                slice select, table match, channel compare, dispatch register
   2       slice edge         lookup register
   3       slice              set address to all ways, read
   4       slice              raw way words
   5       slice              check and correct
   6       slice              compare, hit, sharers, victim, bypass
   7       slice edge         result and new entry
   8       top, spine centre  matching, entry allocation, snoop targets
   9       top, east          queue bypass, credit, snoop output register
   10      peer               peer samples ``snpP_valid``
   ======  =================  ===========================================================

The planned latency is 10 cycles against the limit of 11. The spare cycle is kept
for a repeater stage on the route from the spine centre around the keep-out to
the east edge, or for splitting the result stage, if placement needs either.
Because an idle slice reads at the first free edge, a request accepted on an odd
edge is not delayed by a read phase.


Throughput
==========

Each slice takes one lookup every two cycles, so the four slices together take
4 x 1/2 = 2 lookups per cycle, one per channel, or 1.6 G requests per second at
800 MHz. This needs the two channels' addresses to spread over all four slices.
The rest of the path has at least this capacity. Each channel accepts and
completes one request per cycle, the result stage handles one result per channel
per cycle, each channel's payload macro takes one write and one read per cycle,
and each peer port takes one snoop per cycle.

The testbench's workload measures the rate after the filter has warmed up. The
goal is at least 1.99 requests per cycle.


Pending-table occupancy
=======================

By Little's law the mean number of busy entries is the rate at which snooping
transactions arrive times the time each holds its entry. An entry is allocated at
edge 8, the snoop reaches the peer at edge 10, a peer that answers after 4 cycles
has its response counted about edge 15, and the completion's payload read
retires the entry about edge 16. The entry is held for about 8 cycles.

.. table:: Mean pending-table occupancy

   ===============================  ==================  ===========  ===========
   Mix at 2 requests per cycle      Snooping per cycle  Hold         Entries
   ===============================  ==================  ===========  ===========
   workload, about 60% snoop        1.2                 8 cycles     about 10
   every request snoops             2.0                 8 cycles     16
   workload, peers answer after 12  1.2                 16 cycles    about 19
   ===============================  ==================  ===========  ===========

The workload mixes 50% shared reads, 25% ownership reads and 25% evictions over
4,096 sectors, and about 60% of its requests snoop once the filter is warm. At
10 of 24 entries on average, the table does not limit it.

Each slice has six entries of its own. A slice produces at most one result every
two cycles, so with 4-cycle peers it holds at most 0.5 x 8 = 4 entries even when
every request snoops, and 0.3 x 8 = 2.4 on average in the workload. With peers
that answer after 12 cycles the workload needs 0.3 x 16 = 4.8 of a slice's six
on average, and bursts fill them, so that run reports its rate without a
bound.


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

.. table:: Budget per stage at SS

   ====================  ==================================================  ==========  ===========
   Stage                 Path                                                Budget      Estimate
   ====================  ==================================================  ==========  ===========
   input to 0            ``req*`` pin to ingress register, 625 ps outside    520 ps      wire only
   0 to 1                slice select, 2 x 24 matches, tie, dispatch         1,010 ps    1,000 ps
   1 to 2                spine to the slice's lookup register                1,010 ps    route
   2 to 3                lookup register to 8 macros' address pins           1,000 ps    fan-out
   3 to 4                macro read and route to the raw register            885 ps      wire only
   4 to 5                SEC-DED check and correct, per way                  1,010 ps    700 ps
   5 to 6                compare, hit, sharer counts, victim, bypass         1,010 ps    1,000 ps
   6 to 7                update, encode, result register                     1,010 ps
   7 to 8                slice pins to the result queue                      1,010 ps    route
   8 to 9                8 matches, allocation, targets, queue bypass        1,010 ps
   9 to output           snoop register to ``snp*`` pin, 560 ps outside      520 ps      wire only
   ====================  ==================================================  ==========  ===========

The estimates are the design review's hand figures. Check and correct has
margin. Compare with victim choice and the top's cycle 1 have almost none, so we
watch them from the first placement. The placed design must be within 5% of
1.25 ns at SS with scan, clock gates, derates and uncertainty before routing.

Port budgets count from the mean clock arrival at the port registers. The
outside of the block takes 625 ps of a request input, 500 ps of a completion
output, 560 ps of a snoop output or response input and 4 ns of a ring signal, in
both directions on every signal of the channel. An output stage thus has
1,250 - 560 - 40 = 650 ps (snoop) or 710 ps (completion) for clock-to-output and
the route to the pin.

Hold uses 8 ps of uncertainty and must be met at SS and FF. The way macros need
50 ps of hold at their inputs at every corner, so the paths from the lookup and
new-entry registers to the macro pins get delay cells there.


Voltage thresholds
==================

At most 32% of the cells at each level may be SLVT. At the planned counts this is
7,040 of 22,000 cells in the slice and 5,440 of 17,000 in the top. The slow
stages named above are the expected users of that share.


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
slice clock pins, and each slice has its own tree. The top balances its tree to
the slice insertion delay given by the slices' timing views. ``ring_clk`` has a
small tree at the north edge for the ring node. Every crossing between the two
clocks is a two-flop synchronizer on a toggle, with its data held stable until
it is acknowledged. Clock gates (``ICGx1`` with test enable) stand behind the
``sf_clock_gate`` wrapper.

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own domain
(``sf_reset_sync``). Functional flops use synchronous resets, because the ASAP7
scan flops have no asynchronous reset. A domain's logic leaves reset at the third
rising edge of its clock after the reset pin rises. The effect of each reset
alone is given in the Snoop-filter agent interface, section Resets.

The design has full scan with 24 chains. No chain mixes clocks or ends on the
first stage of a synchronizer.

.. table:: Scan chains

   ======================  ================================
   Chains                  Flops
   ======================  ================================
   4k to 4k+3 (k = 0..3)   the four chains of slice k
   16 to 22                top, ``core_clk``
   23                      top, ``ring_clk``
   ======================  ================================

``scan_en`` drives the scan enables and the clock gates' test enables.
``test_mode`` bypasses the reset synchronizers. The functional mode holds both
low.


Floorplan
=========

Slice
-----

The slice is a tall rectangle of about 1:2, routed on M1 to M6, at 54% starting
utilization. Utilization here counts the standard cells with their scan flops
and the macros, over the core area, after scan insertion and before the tree.

The eight macros take 8 x 16.72 x 42 = 5,618 um². With 22,000 cells of 0.125 um²
on average (8.6 placement sites of 0.054 x 0.27 um, scan flops included), the
core is (5,618 + 2,750) / 0.54 = 15,500 um², which is 88 x 176 um at 1:2. The
floorplan script recomputes this from the synthesized netlist.

The macros stand in two columns of four along the west and east edges. The
columns are 4 x 42 = 168 um high and 16.72 um wide, which leaves a central band
of 88 - 2 x 16.72 = 54.6 um. The west column is mirrored, so that every macro's
pins (left edge, M4) face the band. Each way's check, correct and compare logic
sits beside its macro, so each macro's 64 data bits travel only a few microns,
and the decision and update logic sits at mid height. The pins are on the north
edge, which faces the spine. The slice grid has M1 and M2 rails and M5 and M6
straps. The M6 straps are the slice's power pins, and the M5 straps run over the
macros' M4 supply stripes.

Top
---

The top is a rectangle routed on M1 to M7, with its power mesh on M8 and M9. The
four slices stand in one row along the south edge, slice 0 at the west, 10 um
apart, which is within the 12 um allowed. The spine, 45 um high, runs along the
north side above them. Ingress and completion sit at its west end, the pending
table in the middle, snoop issue and responses at its east end, and the ring
node near the north edge.

The width is 4 x 88 + 3 x 10 = 382 um of slice row, with a channel of about
5 um at each end and the core margin. The height is 176 um of slices and 45 um
of spine with the margins. The first estimate is 395 x 225 um, and the
floorplan script derives the die from the slice abstract.

The keep-out for the switch's process and thermal monitor is 25 x 25 um. Its
west edge is at 60% of the die width and its north edge 8 um below the die edge,
so on a 395 x 225 um die it spans x = 237 to 262 um and y = 192 to 217 um. It is
off centre in the north half, above slice 2, inside the spine. It holds no cells
and no routing on M1 to M7. Signals from the spine centre to the east end pass
it in the 8 um above it and the 12 um between it and the spine's south edge.
Those 20 um give 416 horizontal tracks on M4 and 312 on M6.

Pins
----

.. table:: Top pins by edge

   ======  ==================================================  =====
   Edge    Ports                                               Pins
   ======  ==================================================  =====
   west    ``req0_*``, ``req1_*``, ``cpl0_*``, ``cpl1_*``      264
   east    ``snpP_*`` and ``rspP_*`` for the eight peers       664
   north   ring, ``ring_id``, test, clocks and resets          155
   ======  ==================================================  =====

Each peer has 1 + 64 + 1 snoop pins and 1 + 16 response pins, 83 in all, so the
east edge carries 8 x 83 = 664. They stand beside the spine, in peer order with
peer 0 northmost, each peer's response pins next to its snoop pins. They use
every second track of M4 (pitch 48 nm) and of M6 (pitch 64 nm). Along the 45 um
of spine this gives 45 / 0.096 = 468 places on M4 and 45 / 0.128 = 351 on M6.
These 819 places hold the 664 pins at 81%. The pins alone need at least
664 / (1/0.096 + 1/0.128) = 36.4 um of edge, so the spine height of 45 um is
set by the east edge as much as by the spine's logic. The west pins stand beside
the spine too, and the north pins west of the keep-out.


Power
=====

The static IR drop is at most 3% per rail. The drops of the two levels add, so
the budget is shared, with 1.0% inside each slice and 2.0% in the top from the
bumps to the slice power pins. At the typical 0.7 V supply this is
7 mV and 14 mV. For the analysis each ``fakeram_256x64`` counts 2.2 mW and each
``fakeregfile_32x46`` 0.9 mW, which is 17.6 mW per slice and 72.2 mW of macro
power in the agent, before the cells' power from the workload.

The top's grid is an M8 and M9 mesh with M7 straps down to the slices' M6
pins. It is fed at modelled bump points on M9, every 40 um for each rail, which
gives about 10 x 6 = 60 points per rail on a 395 x 225 um die. The slice takes
the smaller share because its macros put 17.6 mW into 15,500 um², while the top
has the mesh from the bumps down to the slice pins.


Budgets
=======

.. table:: Targets

   ===================  ======================================  =========================================
   Item                 Slice                                   Top
   ===================  ======================================  =========================================
   cells                22,000 planned, 44,000 at most          17,000 planned, 34,000 at most
   macros               8 ``fakeram_256x64``                    2 ``fakeregfile_32x46``
   routing              M1 to M6                                M1 to M7, power on M8 and M9
   static IR drop       1.0%                                    2.0%
   SLVT                 at most 32% of cells                    at most 32% of cells
   clock                ``core_clk`` 1.25 ns                    ``core_clk`` 1.25 ns, ``ring_clk`` 10 ns
   latency                                                      at most 11 cycles, planned 10
   throughput                                                   at least 1.99 requests per cycle
   ===================  ======================================  =========================================

The withdrawn 256x128 shape is not in the technology set-up, and the build
fails if any netlist, LEF list or DEF names it.
