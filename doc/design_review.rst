================================
Snoop-filter agent design review
================================

The first architecture of the agent was reviewed against the agent's
requirements before any design work started. The reviewers had no part in the
architecture and worked concrete cases through it: area and pin counts against
the floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Each finding below comes with its
failing case. Each was fixed in the architecture before the RTL. For R6 the
table size is set by the requirements, so the way entries are used was changed
instead of their number.

Testbench runs are named by their plusarg (``+test=NAME``), and the Murphi
models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two requests are admitted together into a full set. The first misses and
       evicts sector V, while the second, for a line of V, misses through the
       bypass, reallocates V and completes before V's back-invalidation is
       answered, so two GPUs own the line.
     - serious
     - The result stage also matches each result's line against the table, and a
       result that matches waits until that entry retires.
     - ``same_line_sets``, message model M1, pipeline model M2
   * - R2
     - A miss's entry turned into its victim's back-invalidation entry. With
       ``cpl0_ready`` low, a later ownership read of the same line invalidated the
       first requester before its completion arrived, and that GPU then cached
       the line untracked.
     - serious
     - Entries are allocated at the result only for transactions with snoops.
       Peers hold a snoop for a line whose completion they have not yet received.
     - ``backpressure``, message model M3
   * - R3
     - Four results without snoops on one channel met one payload read port. All
       four entries retired, one was reallocated during 20 cycles of completion
       back-pressure, and a request completed with another's transaction ID.
     - serious
     - Transactions without snoops carry their payload through the slice and take
       no entry. An entry retires only after its completion has read the payload.
     - ``backpressure``, message model M4
   * - R4
     - GPUs 0 and 1 on channel 0 and GPU 4 on channel 1 take turns at ownership
       of one line. With channel 0 first on every tie, channel 1 never moves.
     - serious
     - A tie between the channels on one line goes to the channel that lost the
       last tie.
     - ``hot_line``
   * - R5
     - With every read on odd edges, a lone request accepted on an odd edge waited
       a cycle for its read slot and reached the peer after 11 cycles, 12 with
       the reserved repeater stage. All four slices also read on the same edges.
     - serious
     - A slice reads on the first edge not taken by a write. The bypass covers
       read spacings of 2, 3 and 4, and edge *r*\ +5 is the write. The slot rule
       was changed again by R10.
     - ``latency`` on both edge parities, pipeline model M9
   * - R6
     - With every request holding an entry from admission, the workload needed 24
       to 26 entries on average and capped throughput near 1.83 to 1.96 requests
       per cycle.
     - serious
     - The table stays at 24 entries. Only snooping transactions and
       back-invalidations take entries, from the result, for about 8 cycles, so
       the workload needs about 10.
     - ``workload`` (at least 1.99 per cycle), 12-cycle peers in ``credits``
   * - R7
     - Peer 2 had four snoops outstanding. A core reset restored its four credits
       while it still held the old snoops, an old response retired a new entry,
       and the returned credits overflowed the counter.
     - serious
     - Credit and outstanding-snoop counters are cleared only when both resets are
       asserted together. Old responses are dropped, and ingress stays closed until
       every peer is idle.
     - ``core_reset``, ``credits``
   * - R8
     - After an odd number of accesses both toggles were 1. A core reset cleared
       the core's copy and repeated the last write, and a ring reset cleared the
       ring's copy and caused an access to address 0.
     - serious
     - A side in reset no longer clears its toggle. An access that meets a reset
       of either side ends with the error status or without a response, and is
       never performed after the reset.
     - ``core_reset``, ``ring_reset``, each with an access in the first cycle
       after the reset
   * - R9
     - With the 664 peer pins spread over the 225 um east edge, about 520 had to
       pass beside slice 3 through a 12 um channel of 578 tracks, 90% full
       before any power strap.
     - minor
     - All peer pins stand beside the spine, on every second M4 and M6 track,
       which gives 819 places.
     - floorplan check of pin sides, global-route congestion map of the top

The reviewers found sound the address split, the 4 MB capacity and the 34
macros, the (64,56) entry with its all-zero codeword, the bypass timing, the
macro clock-to-output (218 ps, 240 ps with the 10% derate of a typical-only
view), the slice and top areas, the passages beside the keep-out and the IR
split. Their hand estimates put check and correct near 0.7 ns, and compare with
victim choice and the top's first cycle near 1.0 ns at SS. These paths are
watched from the first placement.


Later findings
==============

Four later findings changed the architecture after the RTL and layout work had
begun. They came from simulation, the RTL, the Murphi models and placement. R10 was
seen in a simulation of the slice, R11 while the top's RTL was written, R12 in
the placement of the top and R13 in the message model. Each changed design was checked again against the
requirements in the same way, by working the failing case and the budgets through
it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - The read-slot rule of R5 (first edge not taken by a write, reads at least
       two edges apart) falls into every third edge under one lookup every two
       cycles. Lookups taken at 6, 9, 11 and 13 read at 7, 10, 13 and 16, and a
       simulation had 49 lookups waiting after 300 edges.
     - serious
     - A read is never 1, 3 or 5 edges after an earlier read, so reads within six
       edges share one parity and a lookup waits at most one edge. The bypass
       then covers spacings of 2 and 4.
     - ``workload`` (1.995 per cycle), pipeline model M8 and M10
   * - R11
     - Each of the four result-queue heads was matched against all 24 entries,
       although a line only ever matches entries made by its own slice, so three
       quarters of those comparators could never fire, in the top's busiest
       cycle. With a line entry's payload in either macro, both channels'
       completions could need one macro's single read port in the same cycle.
     - minor
     - Four lanes of six entries, each slice allocating and matching only in its
       own lane, and one payload macro per completion channel. The cost is at
       most six snooping transactions per slice, which the 12-cycle-peer run
       feels (1.917 per cycle, no bound).
     - ``workload``, 12-cycle peers in ``credits``, ``backpressure``
   * - R12
     - With the slices blocking M1 to M6 and the keep-out M1 to M7, about 1,500
       east-west nets of the spine cross the keep-out's column. With a 45 um
       spine, global routing failed with 1,460 nets across x = 224 um against
       1,211 tracks and a hot spot at 829% (r03). At 50 um it was still
       congested.
     - serious
     - The spine is 60 um high. 55 um routed, and 60 um keeps a margin for the
       routed design.
     - global route of the placed top (r03, r04)
   * - R13
     - A GPU that holds a line shared sends RDO. An older transaction's
       INVALIDATE to that GPU is held by the hold rule, while the RDO waits at
       ingress for that older entry to retire, so neither moves.
     - serious
     - The fabric rules of the interface. A GPU has one request per line at a
       time, reads only lines it does not hold and makes no upgrades. It holds a
       snoop only while its RDS or RDO of the line is outstanding, and only if
       the snoop names that line. A GPU evicting the line answers at once.
     - message model M5, M6 and M7, ``random``



Cases against the requirements
==============================

Six more cases were found by reading the architecture against the requirements
and working each case step by step through it. The design already handled
three of them. The other three changed the architecture and became findings R14
to R16. Each changed design was checked against the requirements by working
its failing case through it, and the last sentence of each of these fixes says
why the case no longer fails.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - GPUs 1 and 2 hold X shared and both send an RDO of X. The first RDO
       invalidates the other GPU, which holds the INVALIDATE because its own RDO
       of X has no completion yet, while that RDO waits at ingress behind the
       first one's entry. The same happens with an EVICT of X in flight from the
       holding GPU, and with a back-invalidation of X's sector while a GPU's read
       of another line of that sector waits.
     - serious
     - None needed, as R13 already covers it. There are no upgrades, a GPU holds
       a snoop only for the line of its own outstanding RDS or RDO, a GPU
       evicting a line answers at once, and each peer's back-invalidation mask
       holds only the lines that peer holds.
     - ``same_line_sets`` (second phase), message model M5, M6 and M7
   * - 2
     - GPU 1 holds X exclusive with no snoop outstanding when a core reset alone
       clears the filter. GPU 2's RDO of X then misses, allocates a way and
       completes exclusive without a snoop, while GPU 1 still holds X, possibly
       modified.
     - serious
     - R14. After every core reset each peer port sends one FLUSH (snoop kind 3,
       entry 31) as its first snoop. A GPU answers it only after it has answered
       its held snoops, given up its requests taken before the reset and dropped
       every line homed at the agent, writing modified lines back, and ingress
       opens only when every FLUSH has been answered. GPU 1 has thus dropped X
       and written it back before GPU 2's RDO is taken, which then completes
       with GPU 2 as the only holder.
     - ``core_reset`` (second phase)
   * - 3
     - Under the read-slot rule of R5, one gap of three edges between two reads
       of a busy slice puts a later write on the edge that the next read needs.
       From then on the slice reads every third edge under one lookup every two
       cycles, and its backlog grows.
     - serious
     - None needed, as R10 already replaced the rule. A read is never 1, 3 or 5
       edges after an earlier read, so a busy slice reads every second edge.
     - ``latency`` (second phase), pipeline model M8
   * - 4
     - GPU 1's RDS of X completes from its result, but the completion waits with
       ``cpl0_ready`` low. GPU 2's RDS of X forwards to GPU 1, which holds the
       FORWARD until its completion arrives. A core reset alone discards that
       completion, so GPU 1 never answers, peer 1's outstanding count never
       reaches zero and ingress never opens.
     - serious
     - R15. The FLUSH of R14, which a GPU never holds and on which it answers
       every snoop it holds. A peer returns a snoop's credit when it takes the
       snoop from its input buffer, even if it then holds it, so the FLUSH can
       always be sent. GPU 1 now answers the held FORWARD and then the FLUSH,
       peer 1's count reaches zero, and ingress opens after the sweep.
     - ``core_reset`` (third phase)
   * - 5
     - A ring reset falls while a register write crosses to the core. Under the
       rule first given for R8, the ring side in reset loads the core's
       synchronized acknowledge toggle, so its request toggle flips back and forth while the
       reset lasts, and the core takes each flip as a new request and performs
       false accesses.
     - serious
     - None needed. The ring node already keeps its request toggle, address and
       data unchanged through a ring reset and stays busy until the acknowledge
       arrives, so the write is performed at most once.
     - ``ring_reset`` (second phase)
   * - 6
     - The reset synchronizer cleared its output as soon as the pin fell, so the
       fall reached the gate of ``snpP_valid`` and the update logic of the
       retained credit and outstanding counters along untimed paths of
       different delay. A fall just before an edge could keep a snoop from the
       peer while its credit was spent and its response expected, or let the
       peer sample a snoop that the counters missed, and the counts then stay
       wrong through every later core reset.
     - serious
     - R16. Both reset pins pass the two-flop synchronizer on assertion too, and
       in functional mode reach nothing but its first stage. The second stage
       drives the output gates and every register of its domain, the counters'
       update logic included, as an ordinary single-cycle path. A domain is in
       reset from the third edge after the fall, and a pin must stay low for at
       least 3 cycles. Wherever the fall lands, the gates and the counters see
       the same reset value at every edge, so the counts follow what the peer
       samples.
     - ``core_reset`` (fourth phase), and a static timing check that in the ``func`` mode no
       path leads from a reset pin to any register but its synchronizer's first
       stage


Findings in sign-off
====================

One fault was found by the sign-off's gate-level runs from random power-up
states. It was worked through with a trace of the first edges before anything
was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - Power-up with the ring synchronizer and the node's waiting flag starting
       at 1. The node sets ``response_pending`` at ring edge 1 and
       ``ring_out_valid`` at edge 2, and its reset clears both at edge 3. The
       testbench judged the output of edge 2 as if the node had been in reset
       there, and failed the top's final netlist from random states 1 and 3
       (r12).
     - minor (testbench)
     - The testbench judges the ring output from the fourth edge with the pin
       low, the first one that the interface defines at power-up. The interface
       now states the first defined cycle of every output at power-up. The RTL
       is unchanged.
     - ``make powerup-states`` (every run from random power-up states),
       ``make reset-xcheck`` from the exact edges, r13

Release 1.2 review
==================

The plan for release 1.2, the counter controls by a functional ECO on the
signed-off 1.1 top, was reviewed in the same way before the patch and the ECO
script were written. The reviewer had the requirements, the plan's section on
release 1.2 and the 1.1 design. The plan was fixed as below, and the interface's
section Counters gives the resulting rules.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan asked for DRC of every window of both layouts. The sign-off's
       draw weights each window by its signal wiring, so the four windows inside
       the monitor keep-out, which hold none, come up in about 1 to 3% of draws,
       and the extra draws of 1.1 found fewer new windows each time (top 173, 73,
       61). Full cover would take on the order of a hundred top draws.
     - minor
     - Every window in which the ECO added, removed or rerouted anything is
       drawn at least once, by further seeds outside ``make signoff``. The other
       windows stay listed as unchecked.
     - ``make eco-drc-windows`` and ``make eco-drc-draws``, the ECO's run record
   * - E2
     - The top's worst setup path in 1.1 runs from ``u_registers.hit_event[0]``
       to ``u_registers.counter[127]`` (bit 31 of COUNT_MISSES) at +87.4 ps.
       Copying the counters' logic from a fresh synthesis into free sites would
       put a hold multiplexer, a clear gate and a detour on that path, about 50
       to 70 ps at SS.
     - serious
     - The 1.1 adders stay. The clear joins the counters' synchronous-reset
       pins, computed off the path, and the hold gates the registered event bits
       ahead of the adders.
     - the ECO stage's report of that path before and after, sign-off of
       ``sf_agent_eco``
   * - E3
     - With a frozen keep list of ports, pins, pin order, outline and placement,
       nothing reports the added register, and an exception that matches no
       change fails the frozen check.
     - minor
     - The frozen table also keeps the clock tree, so the register shows as an
       added sink that its exception names. It hangs on the nearest ungated leaf
       buffer, not on the clock port's net.
     - ``frozen`` of ``sf_agent_eco``
   * - E4
     - The first rules ignored the counters' event registers. A clear performed
       at edge *p* with a request transferred in the cycle ending at *p* reads 1
       afterwards, against a rule that said that request is not counted, and the
       same write with the hold set reads 0.
     - serious
     - The rules are stated at the counters' update edge. ``result_event`` is
       left alone, since it also feeds the error status and log, and the rule
       that hits and misses add up to the requests is qualified.
     - ``make counter-edges`` (events one cycle before and after the performing
       edge), the ``registers`` run

The reviewer also found sound the ID value, the one-cycle clear per access, the
reset and power-up behaviour of the hold bit, a ring reset in mid-access, the
crossing structure, the room for new cells in the spine, the power margin and
the scan stitching of one ``core_clk`` register.

Release 1.3
===========

Two reset faults of the top were found in release 1.2 after its release (R18 and
R19). The change that mends them, release 1.3, was reviewed once its RTL patch
and a first ECO had been written. The reviewer had the requirements, the plan,
the two failing cases and the patch, and found F1 to F3. The patch, the ECO and
the documents were then changed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Peer 7 takes 24 FORWARDs and answers none. Eight core resets follow, each
       adding a FLUSH to peer 7's 5-bit outstanding count, which reaches 32 and
       reads 0. Ingress opens after the eighth sweep, and an old response with
       entry 0 retires the new entry of an RDO of line X, so GPU 0 completes with
       X exclusive while GPU 7 still holds it.
     - serious
     - A port makes no new FLUSH while its earlier one is unanswered, since no
       request has been taken since. A peer then owes a port at most 25
       responses, whatever the number of resets.
     - ``core_reset`` (eight resets against 24 unanswered snoops), fault
       ``flush_after_every_reset``
   * - R19
     - A ring write of 0 to CONTROL, a core reset of 6 cycles, and a ring reset
       that falls 0.62 ns after the core pin rises, or overlaps it by 5 to 25 ns.
       The ring domain took power-on alone and cleared its request toggle while
       the core domain ran, so the core performed the held write again: CONTROL
       read 0 and ingress stayed closed.
     - serious
     - The toggles are out of power-on. The ring reset clears the request
       toggle, and the core domain performs nothing while it sees the ring reset
       and takes the cleared toggle as its acknowledge. This replaces the kept toggle
       of case 5 above, and the write of that case is still performed at most
       once.
     - ``ring_reset`` (resets close together after a write of CONTROL or
       INJECT), fault ``access_in_ring_reset``
   * - F1
     - A ring reset alone, then a core reset whose pin falls 1 ns after the ring
       pin rises. The first patch still took power-on from the ring reset as the
       ring's synchronizer and then a core synchronizer pass it, which the core
       domain sees up to 22.5 ns after the pin rises. It cleared peer 2's
       outstanding count while peer 2 owed an answer, the late answer wrapped the
       count, and ingress opened with the FLUSH unanswered.
     - serious
     - Power-on is taken from the two pins, each through two core flops, at every
       edge from the third in a row at which both are seen low, so pins that are
       never low together never give it.
     - ``core_reset`` (core reset 1 to 20 ns after a ring reset), which fails on
       the first patch and on release 1.2
   * - F2
     - The interface's snoop and STATUS sections, the integration notes and the
       specification still described the FLUSH after every core reset and
       power-on in each domain.
     - minor
     - Each rule is stated once, for release 1.3.
     - reading
   * - F3
     - The testbench accepted a new FLUSH or none for an answer sampled at any
       edge before the reset ended, so a change of the interface's 3-edge
       boundary by one edge passed.
     - minor
     - The bench predicts the exact outcome, and a case puts the answer 4, 3, 2
       and 1 edges before the reset ends.
     - ``core_reset`` (FLUSH answer near the end of a reset)

The reviewer also found sound the handshake with one access for each request
edge, the margin of one ring cycle between the ring reset reaching the core
domain and the cleared toggle, an access in flight across a ring reset, the
response registers, the FLUSH rule with the peers reset at power-on, and the
four-state reset of the patched RTL.

Model counterexamples
=====================

Each rule that the Murphi models forced was removed in turn, and the model then
gave the failing case below. The models and their sizes are described in the
Snoop-filter agent specification, section Model checking. M5 to M7 break rules
of the peers, which the testbench's GPUs obey, so no run can send those cases.
The random runs check the agent with GPUs that follow the rules as written.

.. list-table::
   :header-rows: 1
   :widths: 5 10 55 12 18

   * - ID
     - Model
     - Rule removed and failing case
     - Check failed
     - Covered by
   * - M1
     - message
     - The result stage ignores back-invalidation entries (R1). GPU 1 holds X
       shared. GPU 0's RDS of a line in the other sector evicts X's sector, and
       GPU 2's RDO of X is admitted before that result makes its entry, misses
       and reallocates the sector. GPU 2 completes exclusive while GPU 1 still
       holds X.
     - single writer
     - ``same_line_sets``
   * - M2
     - pipeline
     - The same rule (R1). Lookups captured at edges 1, 3, 5 and 7 are for
       sector 1, sector 2, sector 0 (evicting sector 1) and sector 1 again. The
       fourth takes the third's word through the two-edge bypass and misses. It
       is granted at edge 13 while the back-invalidation made at edge 11 is
       outstanding.
     - grant
     - ``same_line_sets``
   * - M3
     - message
     - The peer answers at once (R2). GPU 1's RDS of X completes from its result
       with the completion held back. GPU 2's RDO of X invalidates GPU 1, which
       answers at once and later installs X untracked.
     - presence
     - ``backpressure``
   * - M4
     - message
     - A line entry is freed at its last response (R3). GPU 2 holds X. GPU 0's
       RDO of X takes entry 1 and invalidates GPU 2, and entry 1 is freed at
       GPU 2's answer. GPU 1's RDS of X takes entry 1 for its forward, the
       completion read sends GPU 1's payload, and GPU 0 never completes.
     - progress
     - ``backpressure``
   * - M5
     - message
     - Upgrades (R13). GPU 2 holds X shared and GPU 1's RDS of X forwards from
       it. GPU 2 sends an RDO of X and holds the forward, and the RDO waits at
       ingress behind that entry. With the hold limited to lines not held
       instead, GPU 1 holds X shared and its RDO completes exclusive with the
       completion in flight. GPU 2's RDO invalidates GPU 1, which answers and
       later installs X exclusive.
     - progress, then presence
     - ``random``
   * - M6
     - message
     - A GPU evicting a line holds its snoops. GPU 2 holds X and a forward to it
       is queued. GPU 2 sends EVICT of X and holds the forward, and the EVICT
       waits at ingress behind the forward's entry.
     - progress
     - ``random``
   * - M7
     - message
     - A back-invalidation is held for any line of its sector. GPU 2 holds line 1
       of sector V, and a miss back-invalidates V. GPU 2 sends an RDS of line 0
       of V, holds the back-invalidation and waits at ingress on its entry.
     - progress
     - ``random``
   * - M8
     - pipeline
     - The slot rule of R5 (R10). Lookups captured at edges 1, 4, 6, 8 and 10
       read at 2, 5, 8 and 11. The fifth arrives while the fourth still waits,
       and the slice then reads every third edge, 1.33 requests per cycle for
       four slices.
     - slots
     - ``workload``
   * - M9
     - pipeline
     - Fixed read parity (R5). An idle slice that captured a lookup on the other
       parity reads an edge late.
     - idle read
     - ``latency``
   * - M10
     - pipeline
     - A bypass into the compare only. Lookups of one sector captured at edges 1,
       3 and 7 read at 2, 4 and 8. The third reads four edges after the second
       and misses its write at edge 9.
     - bypass
     - ``same_line_sets``
