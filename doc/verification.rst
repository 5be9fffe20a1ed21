====================================
Snoop-filter agent verification plan
====================================

The agent is verified by a self-checking testbench of the whole top,
``sf_agent``, written from the Snoop-filter agent specification and interface by
an engineer other than the RTL's author. The testbench drives the two request
channels as the fabric, plays the eight GPUs on the peer ports, and reaches the
registers over the ring. A reference model predicts what the agent must do, and
a scoreboard compares every completion, snoop and ring response with it. The
slices are tested where they stand, inside the top.

The testbench runs in Verilator (``--binary --timing``) and in the project's
simulator. It uses no DPI, writes no files, does not reach inside the design and
does not override parameters. Each run ends with ``BENCH PASS`` or
``BENCH FAIL`` as its last line, and a watchdog fails a run that stops making
progress. The runs together must take less than 40 seconds.


Reference model
===============

The model holds the filter of each slice (sets, ways, tags and presence), the
pending table's entries as seen from the ports, and the state of each GPU's
copy of each line. It applies each request in the order the agent must handle
it, with the way choice, the victim rule and the transaction table of the
interface, and from that predicts the snoops and the completion.

In most cases the order of two requests on one slice follows from the ports,
from the order of a channel and the conflict priorities between the channels. When a
request has waited at its channel's head for a pending entry, the order between
it and the other channel's requests for that slice depends on when the entry
retired inside the agent. The model then accepts the outcome of either order and
checks the invariants below, which hold for every legal order.

The GPUs obey the requirements on the peers in the interface. Each holds a copy
of every line it was granted, sends RDS or RDO only for lines it does not hold,
evicts by EVICT, holds snoops by the hold rule, answers every snoop once and
returns a snoop's credit when it takes the snoop, whether it holds it or not. On
a FLUSH a GPU answers the snoops it holds, gives up its requests taken before
the reset, drops every line it holds and then answers the FLUSH.

After a core reset the model clears its filter and table, expects no completion
for the requests taken before the reset, and expects one FLUSH on every peer
port before any other snoop. Requests still waiting at a request port are kept,
and the model applies them once ingress opens, on an empty filter.

Checks in every run
-------------------

* Every request taken gets exactly one completion, on its own channel, with its
  transaction ID, requester, command, status, forwarded bit and peer.
* Every snoop goes to a GPU that the filter records as holding the line, with the
  right kind, address, line mask and requester, and an entry index not in use by
  another transaction.
* No GPU holds a line exclusive while another holds it. A GPU that holds a line
  is a sharer in the model's filter.
* No snoop is sent to a peer without a credit, so no peer has more than 4
  snoops whose credits have not returned.
* After power-on and after every core reset, every peer gets exactly one FLUSH
  as its first snoop, and both ``reqC_ready`` stay low until every peer has
  answered every snoop sent to it.
* A completion that depends on snoops leaves only after all its responses.
* Valid and ready rules hold on every channel, ``cplC_data`` is stable while
  held, and no control output is unknown after reset.
* When traffic stops, STATUS shows every peer idle and no entry in use, and the
  counters equal the scoreboard's counts.


Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Stimulus
     - Checks
   * - ``workload``
     - Both channels, slices interleaved, 50% shared reads, 25% ownership reads,
       25% evictions over 4,096 sectors, completions always ready, peers
       answering 4 cycles after a snoop. Measured after the filter has warmed up,
       when about half the requests snoop.
     - Sustained rate, printed as ``FIGURE requests_per_cycle``, at least 1.99,
       and the share of requests that snooped. The run also gives the activity
       for power.
   * - ``latency``
     - Lone requests in every slice on both channels, accepted on even and odd
       edges: forwards, invalidations and back-invalidations. Then, after a core
       reset, a stream of lookups for one slice, to different sets and without
       snoops, the first two accepted three edges apart and the rest back to
       back on both channels (design review, case 3).
     - Largest number of cycles from acceptance to the peer's sampling of
       ``snpP_valid``, printed as ``FIGURE snoop_latency``, at most 11. The one
       slice's lookup rate after the start of the stream is 0.5 per cycle within
       1%, printed as ``FIGURE single_slice_rate``.
   * - ``same_line_sets``
     - Both channels in one cycle on one line, one set, one sector and one slice.
       Same line back to back on one channel. Same-set requests sent 2 to 6
       cycles apart, so that their reads fall 2, 4 and 6 edges apart. The case
       of design review R1. A victim whose sector has a forward in flight.
       Then GPUs 1 and 2 share X, and each takes ownership the legal way, by
       EVICT and then RDO, while the other's INVALIDATE is in flight. An EVICT of
       X in flight when another GPU's RDO invalidates X. A back-invalidation of
       X's sector while a GPU's RDS of another line of that sector waits (design
       review, case 1).
     - Serial outcome in the stated order, both conflict priorities alternating,
       the bypass result, and no BACK_INVALIDATE before the forward's entry has
       retired. In the second phase every request completes within a bound and
       the scoreboard stays clean.
   * - ``backpressure``
     - ``cplC_ready`` low for 20 cycles and more with four results on one
       channel. A second request for a line whose completion is held (design
       review R2 and R3). Gaps in ``reqC_valid``.
     - No loss or duplicate, right transaction IDs, completions of one channel in
       queue order, both ready outputs fall and recover.
   * - ``hot_line``
     - GPUs 0 and 1 on channel 0 and GPU 4 on channel 1 take turns at ownership
       of one line, with other traffic behind them.
     - An assertion bounds the wait of each channel's head, and both channels
       make progress.
   * - ``credits``
     - Peers that return credits late or keep them at zero for a while. A second
       phase with peers that answer after 12 cycles.
     - Snoops to a peer without credit wait in order, others go on, nothing is
       lost. The second phase prints its rate as
       ``FIGURE requests_per_cycle_slow_peers``, without a bound.
   * - ``ecc``
     - Single and double errors armed through INJECT in every slice, followed by
       lookups of the written set, also through the bypass. Then a double error
       of every data bit with every check bit in every way, the slices taking
       the pairs in turn. Last, in every slice, a double error armed while a
       stream of allocations keeps the slice writing every second cycle, once on
       each parity of the stream, after INJECT settings whose bit a is the new
       bit b.
     - Corrected lookups behave as without the error. A double error makes the
       way free for that lookup, whichever pair of bits it inverts. ERROR_STATUS,
       ERROR_LOG, the clear rules and the error counters. No error from a
       bypassed word. Under the stream exactly one set holds an uncorrectable
       word, so a write in the first cycle after the arm takes both new bits.
   * - ``core_reset``
     - Four phases. First a core reset alone in mid-traffic, with peers slower
       than the reset and the 256-cycle sweep, and in the middle of a ring
       access, and a request and a ring access in the first cycle after the
       reset ends. Then GPU 1 takes X exclusive with no snoop outstanding, a core
       reset alone follows, and then GPU 2's RDO of X (design review, case 2).
       Then GPU 1's RDS of X misses with ``cpl0_ready`` low, GPU 2's RDS of X
       forwards to GPU 1, which holds the snoop, and a core reset alone follows
       (case 4). Last, core reset pulses of 3 to 20 cycles whose fall lands at
       many phases of ``core_clk``, 10 to 50 ps before an edge included, while
       snoops go out to every peer (case 6). Release 1.3 adds eight core resets
       against a peer that owes 24 answers, a core reset just after a ring reset
       with a peer that owes answers, and the FLUSH answer around the end of a
       reset (section Reset faults).
     - Ready low during the reset, the sweep and until every peer has answered
       its FLUSH and every older snoop. Credits kept, old responses dropped. The
       interrupted access ends with the error bit and is not performed again.
       The first request and access after the reset are handled normally. GPU
       2's RDO completes with no GPU but GPU 2 holding X. GPU 1 answers the held
       FORWARD on its FLUSH, and ready rises within a bound. After each pulse of
       the last phase the credit and outstanding counts, as seen at the ports
       and in STATUS, agree with what each peer sampled, and the ports keep the
       in-reset window of the interface.
   * - ``ring_reset``
     - Ring reset alone in the middle of a register write, during core traffic,
       and a ring access in the first cycle after the reset ends. Then twenty
       writes cut by a ring reset of 4 or 10 ring cycles that falls between
       15 ns before and 14 ns after the request (design review, case 5): ten to
       CONTROL, and ten to INJECT, each arming a slice while reads allocate a new
       set of that slice every 4 cycles, so that every extra performance of the
       write corrupts one more set. Release 1.3 adds a core reset and a ring
       reset close together after a write (section Reset faults).
     - Core traffic goes on unchanged. The interrupted write is performed at most
       once, no access is performed that was not sent, and the first access after
       the reset is performed. After the INJECT cuts, one eviction per set reads
       every set, and COUNT_CORRECTED, ERROR_LOG, ERROR_STATUS and INJECT show one
       performance or none, never a repeat or a write of cleared data.
   * - ``registers``
     - Every register read and written, unmapped addresses, read-only writes,
       two requests back to back, messages and responses for other nodes, CONTROL
       ingress enable under traffic.
     - Reset values, access types, error responses, busy error, pass-through one
       ring cycle later, ready held low by CONTROL, counters and STATUS.
   * - ``random``, seeds 1 and 2
     - Random requests of all four commands over few sets, random completion and
       credit back-pressure, random peer delays. Two runs with different seeds.
     - The reference model and every invariant above.

The design review's findings and the runs that cover them are listed in the
Snoop-filter agent design review, together with each counterexample of the
Murphi models and the run that covers it.


Figures
=======

.. table:: Figures printed by the testbench

   ==========================================  ===========  ====================  ==============
   Line                                        Run          Goal                  Frozen RTL
   ==========================================  ===========  ====================  ==============
   ``FIGURE requests_per_cycle``               workload     at least 1.99         1.995
   ``FIGURE snoop_latency``                    latency      at most 11            10
   ``FIGURE requests_per_cycle_slow_peers``    credits      none, reported        1.917
   ``FIGURE single_slice_rate``                latency      0.5, within 1%
   ==========================================  ===========  ====================  ==============

The measured figures are from the twelve runs of the frozen RTL (r07), before
the FLUSH and the synchronized reset assertion were added. In the workload run
50.5% of the requests snooped. The sign-off reads the first two figures as
``bench_requests_per_cycle`` and ``bench_max_snoop_latency``.


Mutants and coverage
====================

Mutants and coverage are run by the sign-off command, in the function checks
that CI runs with the testbench. It inserts mutants into the RTL and needs the runs to catch 26 of 30
drawn over all modules, and 14 of 20 drawn in control logic (state machines,
counters, enables, resets and one-bit outputs). Mutants are run from the first
landing whose testbench passes. Because the checks compare every output that
matters in every cycle in which it is valid, a mutant in a queue, a counter or a
priority bit shows as a wrong or missing completion, snoop or response. A
survivor is answered with a better test, not with an exclusion.

Some survivors change nothing that the top's ports can show in functional use,
so no test of the agent can catch them. The ones found so far are listed here
with the reason. Two of them do change a slice port, but only in a way that the
top never passes on, and the testbench sees the slices only through the top.

.. list-table:: Survivors that the top's ports cannot show
   :header-rows: 1
   :widths: 24 76

   * - Mutant
     - Why no port of the top shows it
   * - ``sf_entry_update``: bit 2 of the lowest error way stuck at 1 after the
       way 5 step (slice draw, number 2)
     - An error in way 5, 6 or 7 already sets bit 2, and an error in ways 0 to 4
       replaces the value in the later steps, so the field changes only when no
       way has an error. The slice port ``res_err_way`` then reads 4 where the
       specification gives 0. The error flags and the way field load into the
       result register at the same edge. The top reads the field only into
       ERROR_LOG, and it takes a slice's way there only from a result with one
       of the two flags set. No counter or status bit reads it.
   * - ``sf_slice_control``: ``inject_double`` loaded in every cycle (slice
       draw, number 92)
     - The slice's ``inj_double`` comes from the top's INJECT register. A write
       with arm 1 at edge E loads the double bit together with the pulse, the
       slice takes the pulse at E+1 and stores its next entry write, at edge C,
       with the error. The top clears arm at C+2, when that write's result has
       reached the registers, and refuses every INJECT write while arm reads 1.
       A core reset clears the register and disarms the slice at the same edge.
       The double bit is therefore constant from E to C+2, and the slice always
       uses the value it took with the pulse. Only a change of ``inj_double``
       at the slice port while the slice is armed would show it.
   * - ``sf_slice_control``: bit 2 of ``way_address`` inverted at the register
       output (top draw, number 3, slice 1)
     - Every reader sees the same inverted bit: the address pins of all eight
       macros, for reads and writes alike, and the sweep's increment and end
       test. From reset the sweep writes the words 4, 1, 6, 3, 0, 5, 2, 7, 12
       and so on (each the previous one plus 1 with bit 2 inverted), which
       covers all 256 words once and reaches 255 after exactly 255 steps, so
       ``lk_ready`` rises at the specified edge. From then on set s lives in
       word s xor 4 of every macro, and the macros are not ports. No port of
       either level shows it.
   * - ``sf_pending_table``: clock of entry 22's clock gate inverted (top draw,
       number 9)
     - The gate opens at the falling edge, so the entry's address, sector,
       ownership, requester and channel load half a cycle before the rising
       edge of their allocation. Their enable and data come only from
       registers (the result queue heads, the table's valid bits and the room
       registers), and no input of the top reaches them, so both edges load the
       same values. During that half cycle the entry is still free. Every
       reader masks the fields with the entry's valid bit (ingress match, result
       and victim match, completion pick, retirement), except the snoop reader,
       which reads an entry only for a snoop queued to it, and such an entry
       is valid until that peer has answered. The mutant would show with
       ``scan_en`` at 1 during traffic, which opens every gate in every cycle,
       or with a peer that answers a snoop it has not yet sampled. The interface
       excludes both in functional use.

Each of the four was also applied by hand to a copy of the RTL of commit 4150de9
(the slice ones in all four slices), one at a time, and the bench of commit
8b4e669 was run on it in Verilator with a fold added of every output of the
top in every cycle in which it is valid. For each mutant the fold equalled the
RTL's in all twelve runs. The same copy showed the
boundaries given above. With the way-bit mutant, ``res_err_way`` of slice 0 was
nonzero in 296 results without an error in the ``ecc`` run. The slice control
alone, with the injection mutant, stored the codeword with one bit inverted
instead of two when ``inj_double`` fell after the pulse. With ``scan_en`` held
at 1 for six cycles in mid-traffic, the entry 22 mutant changed the outputs in
11 of 138 placements of that window in the ``credits``, ``core_reset`` and
``backpressure`` runs.

From RTL freeze on, all runs together must reach 90% of the RTL's lines and
branches, as measured by the same command. Each exclusion names the module and line and gives its reason.

The full sign-off repeats the same runs on the synthesized and on the final
netlists, from random and all-ones starting states, so the testbench judges no
output before reset has acted.

Random starting states found one testbench fault (r12, settled in r13). The
top's final netlist failed every run from random states 1 and 3 with
``ring: output ... while the ring node is in reset`` at the third ring edge
after power-up, and the RTL failed the same way from other states. A trace of
the first ring edges (``make ring-powerup-trace``, r13) showed the cause. The
ring checker starts with a history in which the reset pin was already low at two
earlier edges and the node in reset at the edge before the first one it judges,
and it judged from the third edge with the pin low. It therefore judged the
output of the second edge, which the Resets section does not define at
power-up. In the failing states the synchronizer starts released and the node
starts waiting for an acknowledge, so ``response_pending`` is set at edge 1 and
``ring_out_valid`` at edge 2, and the reset clears both at edge 3, as the
interface states. The checker now judges from the fourth edge with the pin low,
where its starting history holds, and every later edge is judged as before. The
RTL did not change. A copy of the RTL in which ``ring_out_valid`` was ANDed with
the synchronized reset also passed, but it would drop a message sampled at the
second edge after a fall in operation, which the Resets section passes on.

Power-up
--------

At power-up every register starts at an arbitrary value, and the outputs are
defined only once the resets have acted. The table gives, for each output that
the Resets section defines in reset, the first cycle that the interface defines
and the first that the testbench judges. Edges are counted from the first edge
of each clock at which its pin is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Output
     - How the reset reaches it
     - Defined from the cycle that ends at
     - First judged at
   * - ``reqC_ready``, ``cplC_valid``, ``snpP_valid``
     - ANDed with the second synchronizer stage, which holds the pin's value of
       edge 1 from edge 2 on
     - core edge 3
     - core edge 5
   * - ``ring_out_valid``
     - a register that the second stage clears at edge 3
     - ring edge 4
     - ring edge 4

The trace of r13 shows each of them: the core outputs can be high after edge 1
and are low after edge 2, and ``ring_out_valid`` can be high after edge 2 and is
low after edge 3. The data outputs are not judged while their valid is low.

``make powerup-states`` runs every bench run of the sign-off configuration from
48 random power-up states, and the ``latency`` run from 160, on the RTL in CI.
``make powerup-states-synth`` and ``powerup-states-final`` run the netlists from
8 and 160 states in the whole rebuild. The r12 fault showed from about 2 states
in 80, so 160 states miss it with a probability of about 2%. The simulator
numbers its random states differently from the sign-off's simulator, so the r12
bench failed there from states 77 and 120 of 160 (r13), where the sign-off's
simulator had shown states 31 and 34. ``make test-powerup-states`` runs the
target on the r12 bench and must see it fail.

Counter controls
----------------

Release 1.2 adds the counter hold and clear of CONTROL and the revision field of
ID (interface, section Counters). The testbench change is a patch in ``eco/``,
like the RTL's, and the sign-off runs it on the patched copy as
``sf_agent_eco``. No run was added, since the sign-off allows twelve: the new
cases run at the end of the ``registers`` run.

The reference model keeps CONTROL bits 0 and 1, reads 0 in bit 2, zeroes every
counter on a clear and keeps them while the hold is set. Lookups retire into
the model long after their events, so its counts are exact only for a hold,
release or clear written with nothing in flight. A write in traffic leaves the
counts unknown until the next quiet clear or core reset, and those cases check
bounds instead. The bench records the port events at every core edge and, for
each register access, the window of core edges in which it was performed:
after the ring edge that samples the request and before the ring edge that
places the response.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Check
   * - CONTROL read back and ID
     - ID reads 0x5F0A_0108. CONTROL reads back bits 0 and 1 as written and 0 in
       bit 2. Bit 0 still holds ready low with the hold set, and a request taken
       during a hold is not counted.
   * - Core reset during a hold
     - The hold bit and the counters are cleared, and the FLUSH of every peer is
       counted after the reset.
   * - Write that meets a core reset
     - A write of hold and clear sent during the reset is answered with the error
       bit and not performed afterwards: CONTROL reads 1 and COUNT_SNOOPS reads
       the eight FLUSHes.
   * - Ring reset alone during a hold
     - The hold bit and the counters are unchanged, and the hold still stops
       counting.
   * - Clear with traffic stopped
     - Exact counts of a known burst: 17 requests, 4 hits, 13 misses, 5 snoops and
       1 back-invalidation.
   * - Exact edges from the ports
     - One request per cycle flows on channel 0, and each write also drops
       CONTROL bit 0, so the last transfer marks the performing edge up to a
       fixed offset. Hold, release and clear must all give the same offset.
   * - Hold in traffic
     - Three reads of all seven counters agree, the held values lie within the
       bounds that the port events of the write's window give, and counting
       resumes after the release.
   * - Clear in traffic
     - Requests, snoops, and hits plus misses lie within the bounds of the write's
       and the read's windows.
   * - Hold and clear in traffic
     - Every counter reads 0 twice under traffic, and counting resumes after the
       release.

The sum rule of the counters is checked only where the interface says that it
holds. The bounded checks in traffic catch gross faults only. A fault that moves
a rule by one edge is caught by the exact-edge case, and one that moves hold
and clear together against bit 0 only by the unit bench below.

``make counter-edges`` runs a unit bench of the register block
(``tests/cases/counter_edges/``) on the patched RTL. It finds the performing edge
*p* from the block's acknowledge toggle, puts 1, 2 and 4 snoops in the cycles
ending at *p*-1, *p* and *p*\ +1, and checks all seven counters exactly for a
clear at *p*, a hold set at *p*, a release at *q* and hold and clear together
(review finding E4). ``make test-counter-edges`` runs it on RTL whose clear also
drops the event of its own edge and must see it fail. Both run in CI.

Faults tried on copies of the patched RTL, each caught by the ``registers`` run
or the unit bench: clear ignored, hold ignored, hold one cycle late, bit 2 read
back as written, revision 0, a clear that also drops the event of its edge, a
clear one edge late, a hold not cleared by a core reset, COUNT_SNOOPS not
cleared, back-invalidations not held, and a write performed after a core reset.

Scan and reset simulations
==========================

Two short simulations of the final netlists stand beside the testbench.

The scan-shift simulation sets ``test_mode`` and ``scan_en`` to 1, runs both
clocks at 10 ns, and shifts a pattern through each of the 24 chains. It checks
that every chain has the length given by scan insertion and delivers the pattern
at ``scan_out``, inverted where the chain inverts.

The four-state reset simulation starts the top with every flop unknown and both
reset pins low from time 0. It then releases them, runs some traffic, and
applies each reset alone. It checks ``reqC_ready``, ``cplC_valid``,
``snpP_valid`` and ``ring_out_valid`` from the cycle in which the table above
defines each, and requires them to be low until the pins rise and known after
that.

Up to r12 this check started 8 ring cycles after the pins fell. It passed at
r12 because the design was right: the output that the testbench judged came
before the edge from which the interface defines it, and a four-state run shows
it unknown there. The check now starts at the exact edges, so a design whose
outputs become defined later than the interface says fails it. A copy of the
RTL with a third synchronizer stage is its bad input in
``make test-own-checks``.


Reset paths
===========

The different delays of design review R16 cannot show in a zero-delay
simulation, so they are covered by a static timing check of the top's netlist in
the ``func`` mode, with ``test_mode`` held at 0. It traces every path that starts
at ``core_rst_n`` or ``ring_rst_n`` and fails if any of them ends anywhere but
at the first stage of that pin's own synchronizer or at a gate input whose arcs
the mode turns off (the test bypass). A bypass built as an AND-OR gate with a
consensus term keeps the pin on a live path, so the check fails on it. It runs
as ``make reset-paths`` on the synthesized top, in CI, and ``make
test-reset-paths`` shows it failing on a small netlist in which the pin reaches
a data register through a gate. On the synthesized top of the frozen RTL it
failed with 1,837 endpoints (r08). The fourth phase of the ``core_reset`` run
checks what the new reset timing does at the ports.


Protocol models
===============

``make model`` runs the two Murphi models outside CI, each on four threads with
a limit of five minutes. The message model checks single writer, data,
presence, order and progress with three GPUs, both channels, one set of one way,
sectors of two lines and two table entries. The pipeline model checks the exact
bypass, the read slots, the read of an idle slice on either parity and the
result-stage match, edge by edge, for one slice with two ways and two table
entries. The Snoop-filter agent specification, section Model checking, gives
their sizes and checks in full.

Both report no error. The message model explored 5,158,943 states in 186 s and
the pipeline model 7,351,042 states in 92 s, and the whole ``make model`` took
5 min 08 s with compiling.

The message model was cut to two requests outstanding, one per GPU, after the
full configuration passed 60 million states in 35 minutes. Neither model covers
snoop credits, resets, the FLUSH, ECC errors, the reserved command or channel
fairness, and the pipeline model leaves out ownership reads, the other slices and
the ingress match. The testbench runs cover these. In particular the reset cases
of design review R7, R8 and R14 to R16 rest on the testbench runs alone.


Reset faults
------------

Release 1.3 mends two reset faults of the top (design review, R18 and R19) and
the power-on decision (F1). The testbench change is a second patch in ``eco/``,
applied after the counter controls' one, and the sign-off runs it on the patched
copy as ``sf_agent_reset_eco``. The new cases run at the end of the
``core_reset`` and ``ring_reset`` runs. The scoreboard predicts the FLUSH of each
port from the interface's rule: after a core reset that ends at edge *E*, a FLUSH
is owed unless the port's earlier FLUSH was unanswered when the reset acted and
its answer was sampled after edge *E*\ -3.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Check
   * - Eight core resets against 24 unanswered snoops
     - GPU 7 reads 24 lines, six in each slice, and GPUs 0 to 6 read them again,
       so 24 FORWARDs go to peer 7, which returns the credits and answers none.
       ``core_rst_n`` is pulsed low eight times, for 3 to 7 cycles at different
       phases. At most one FLUSH is unanswered at peer 7 at any time, ingress
       stays closed while peer 7 owes anything and opens at most 6 edges after
       its last answer. GPU 0's RDO of a new line X then invalidates GPU 7 and
       completes only after that answer.
   * - Core and ring reset close together after a write
     - A ring write of 0 to CONTROL, of the counter hold, or of an INJECT arm is
       answered normally. Then a core reset of 6 cycles with a ring reset that
       falls 0.62 ns after the core pin rises, or one that overlaps it by 5, 10,
       15, 20 or 25 ns, each with either value of the request toggle (20 cases).
       About 10 ring cycles after both resets, CONTROL reads 1 without error,
       INJECT reads 0, and ingress opens after the sweep and the FLUSH answers.
   * - Core reset just after a ring reset
     - Peer 2 holds a FORWARD or INVALIDATE and, in every second repetition, its
       credit. A ring reset of 5 ring cycles is followed by a core reset whose
       pin falls 1, 5, 10, 15 or 20 ns after the ring pin rises (15 cases). The
       pins are never low together, so the peer counts are kept: ingress opens
       only after peer 2's old answer and its FLUSH answer, and a later RDO of
       the line waits for peer 2's answer to its INVALIDATE.
   * - FLUSH answer around the end of a reset
     - Peer 7 holds its FLUSH through a further core reset and answers it 4, 3,
       2 or 1 edges before the reset ends. The port sends a new FLUSH in the
       first two cases and none in the last two.

Each case fails on release 1.2, and the third also on the first patch of 1.3,
which still took power-on from the ring's synchronized reset (r17). The design's
own faults ``flush_after_every_reset`` and ``access_in_ring_reset`` put each
mend back to the 1.2 behaviour in the patch, and the sign-off requires the
bench to catch both.


Status
======

On the RTL of commit 4150de9, with the bench of commit 8b4e669, all twelve runs
pass at both levels, on the RTL and on the synthesized and final netlists from
three random starts and from all ones (r09). The sign-off command timed them at
11.5 s together at the slice and 12.6 s at the top, most of it in the ``ecc``
run. The slice's mutation draw catches 29 of 30 and 19 of 20 in control logic,
and the top's 28 of 30 and 20 of 20. The four survivors are the four listed
above as invisible at the top's ports. Coverage reaches 100% of the lines and branches
at both levels.

The scan-shift simulation passes on the stitched netlists of both levels: the
four slice chains of 515 and 516 flops, and all 24 chains of the top with the
slices' own netlists in place. The four-state reset simulation passes on the RTL
and on the synthesized top with the slice RTL. Both run in CI (``make
own-checks``).

Both levels are routed to GDS. In the release run (r10), ``make signoff``
rebuilt both levels from commit cf6f922 with the bench of commit 8b4e669, and
each level's whole sign-off run with the release bars gave SIGNOFF PASS: bench,
coverage, mutants and gate-level simulation included, and the design's own
faults (the withdrawn shape in the way wrapper, the one-cycle bypass removed,
the FLUSH after a core reset removed), each of which the run caught.

In the release run of release 1.1 (r14), at commit aa64811 with the bench
corrected at power-up, both levels again gave SIGNOFF PASS with the release
bars, the top's gate-level simulation passed all 24 items, and both netlists
passed every bench run from random power-up states (248 runs each). The RTL runs
from random power-up states pass in CI (688 runs, r13b).

In the release run of release 1.2 (r16), at commit e60a3e4 with the patched
RTL and testbench, the slice and the ECO top gave SIGNOFF PASS with the release
bars. On the ECO top the twelve runs passed on the RTL and, from three random
starts and from all ones, on both netlists, the mutants were caught 28 of 30
and 20 of 20 in control logic, and coverage reached 100% of the lines and
branches. The mutant draw took no mutant from the new lines of the register
block, so the faults listed in section Counter controls stand for them. Both
ECO netlists passed every bench run from random power-up states (248 runs
each), the patched RTL passes 688 in CI, and the scan shift, the four-state
reset check and the unit bench of the counter controls pass.

In the release run of release 1.3 (r18), at commit d2c4814 with both pairs of
patches, the slice and the 1.3 top gave SIGNOFF PASS with the release bars. On
the 1.3 top the twelve runs passed on the RTL and on both netlists from three
random starts and from all ones, the mutants were caught 28 of 30 and 20 of 20
in control logic, three of them drawn from the new lines, and coverage reached
100% of 642 lines and 236 branches. The design's faults
``flush_after_every_reset`` and ``access_in_ring_reset`` were each caught by the
bench. Both 1.3 netlists passed every bench run from random power-up states (248
runs each), the patched RTL passes 688 in CI, and the scan shift and the
four-state reset check pass on the 1.3 layout.

The ``random`` run fails from seeds 12 and 22, on release 1.2 and 1.3 alike: with
no request outstanding, the scoreboard still holds 2 or 4 possible orders of
same-set lookups in one set and reports the agent as not settled. The cause, in
the scoreboard's ordering or in the design, has not been traced. The sign-off
runs seeds 1 and 2.
