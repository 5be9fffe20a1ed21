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
     - ``same_line_sets``, pipeline model
   * - R2
     - A miss's entry turned into its victim's back-invalidation entry. With
       ``cpl0_ready`` low, a later ownership read of the same line invalidated the
       first requester before its completion arrived, and that GPU then cached
       the line untracked.
     - serious
     - Entries are allocated at the result only for transactions with snoops.
       Peers hold a snoop for a line whose completion they have not yet received.
     - ``backpressure``, message model
   * - R3
     - Four results without snoops on one channel met one payload read port. All
       four entries retired, one was reallocated during 20 cycles of completion
       back-pressure, and a request completed with another's transaction ID.
     - serious
     - Transactions without snoops carry their payload through the slice and take
       no entry. An entry retires only after its completion has read the payload.
     - ``backpressure``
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
       read spacings of 2, 3 and 4, and edge *r*\ +5 is the write.
     - ``latency`` on both edge parities, pipeline model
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
