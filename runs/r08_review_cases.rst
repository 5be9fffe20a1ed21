=====================================================================
r08: cases from reading the plan, reset changes, payload macro grid
=====================================================================

Six cases were found by reading the architecture against the requirements (Snoop-filter agent
design review, section Cases against the requirements). Three were already handled by the design
(R10, R13 and the ring node's handshake rule). Three changed the RTL after the freeze, at commit
4150de9:

* R14 and R15. After every core reset each peer port sends one FLUSH (snoop kind 3, entry 31) as
  its first snoop, and ingress opens only once every FLUSH is answered. Before, a core reset alone
  forgot lines that the GPUs still held, and could discard a completion that a held snoop was
  waiting for, after which ingress never opened again.
* R16. Both reset pins now reach the logic only through their two-flop synchronizers, so the gates
  of the valid outputs and the retained credit and outstanding counters see a reset at the same
  edge. The test bypass is an explicit ``AO22x1`` cell, because synthesis wrote the plain
  multiplexer as an ``OA222`` with a consensus term that kept the raw pin on a timed path in
  functional mode.

Testbench
=========

The new cases run as further phases of four of the twelve runs (the sign-off command allows
twelve runs and no reference into the design). Built with Verilator on four threads, commit
6d5e0ed against the RTL of 4150de9:

.. table::

   ==============  ==========================================  ======  ===========================
   Run             Phases                                      Result  Figures
   ==============  ==========================================  ======  ===========================
   workload        workload                                    pass    1.995 requests per cycle
   latency         latency, one slice after an odd gap         pass    10 cycles, 0.500 per cycle
   same_line_sets  same-set cases, two sharers                 pass
   core_reset      reset in traffic, held lines, held snoop,   pass
                   reset at every clock phase
   ring_reset      reset in an access, 20 cut writes           pass
   other seven                                                 pass    1.917 with slow peers
   ==============  ==========================================  ======  ===========================

All twelve runs took 7.9 s. On the RTL before the change every run fails at the first FLUSH that
the bench expects after power-on. With a scratch copy of the bench that owes no FLUSH after
power-on, the phases for cases 1, 3 and 5 pass there, and the three core-reset phases fail::

   ready rose before any FLUSH ... granted while GPU 1 holds the line in state 2
   request ready did not rise within 303 cycles
   the FORWARD due at cycle 478, edge 1 after the pin fell 0.01 ns before edge 478, was not sent

Each new phase was seen to fail on a planted fault: the union of the sector's sharers as the
back-invalidation mask (two sharers), the read-slot rule of R5 (0.333 lookups per cycle), a ring
node that reloads or clears its request toggle in reset (the INJECT cuts, "injected error 2,
expected 1"), and the old asynchronous synchronizer (the phase-sweep phase).

Reset paths
===========

``make reset-paths`` traces every path from ``core_rst_n`` and ``ring_rst_n`` in the functional
mode. On the synthesized top of the frozen RTL::

   FAIL: core_rst_n reaches gen_peer[7].u_port.snoop_data[19]$_DFFE_PP_/D
   reset paths: core_rst_n reaches 1832 endpoints, 1 first synchronizer stages and 1 inputs whose arcs the mode turns off
   RESET PATHS FAIL: 1837 endpoints reached by a raw reset pin

On the changed RTL each pin reaches its first stage and the bypass input that case analysis turns
off, and nothing else. Sign-off's crossing check now verifies the reset scheme too, since the
entry that excused the consensus term is gone.

Layout
======

The placement stage first stopped on two unconstrained endpoints, the first synchronizer stages,
which only the maximum delay from the reset pins times. The stage's check now accepts an endpoint
that shows a timed path.

The first routed top failed sign-off's equivalence on the clock pins of the payload register
files::

   fail macros: 4 of 524 macro inputs differ from the synthesised netlist: gen_completion[1].u_payload_ram.u_macro/rclk, ...

The tree stage hangs each SRAM clock pin from a copy of the nearest leaf buffer, and the nearest
one now sat behind a completion-queue clock gate. Leaves count only when buffers alone lead back to
the clock port (commit f8f5d4d), and equivalence, the RTL match and crossings then passed.

Flat timing then read a hold of -1.1 ps at FF from ``scan_in[19]`` to the scan input of
``u_pending_table.gen_entry[2].stored_view[6]``, a clock-gated register that the tree clocks about
48 ps after the mean arrival, while the top alone read +9.2 ps. Flat timing counts the slices'
33,000 registers into the mean arrival that the port budgets start from, and that mean lies about
10 ps earlier than the mean of the top's own registers, which sign-off uses. With 15 ps of hold kept
at routing instead of 8, flat timing read +1.1 ps (r08c).

The first whole sign-off of that layout (r08e) failed two items before it was stopped::

   fail slew/func/SS: 43 pins over; worst gen_result[0].u_queue.gen_slot[2].stored[94]$_DFF_P_/SE 0.361 ns (at most 0.32), rebuffer408/A 0.361 ns (at most 0.32)
   fail pending/drop/*: nothing fails under the pending row sf_agent:ir:drop/*: remove the row

Both modes hold ``scan_en`` constant, so the timer gives the scan enable tree no slew and repair
passes it by. The routing stage now repairs once more with ``scan_en`` free (commit 51d67e3). The IR
row was taken off the pending list, since the drop now passes (below).

With the repaired scan enable tree the same scan input path read -0.7 ps in flat timing (r08g). A
trial with 25 ps of hold kept at routing made it worse, -7.4 ps, because the added buffers moved
cells and the gated register's clock arrived 22 ps later, and it cost 37 ps of setup (r08f), so it
was not kept. The path stays open in ``signoff/pending``; a hold buffer placed by an ECO on the
routed top is the next step.

The layout pictures and the congestion map in doc/images were redrawn from this layout with ``make
doc-pictures``. The congestion map shows the crowding of r06 south of the keep-out, and nothing
near the payload macros' new straps.

.. table:: Top after routing and flat timing, layout of commit 51d67e3 (ps)

   =========================  =========  ========
   Run                        Setup WNS  Hold WNS
   =========================  =========  ========
   top routed, SS / FF        +51.9      +10.9
   flat, func, SS             +51.9      +19.0
   flat, func, FF             +319.8     -0.7
   flat, shift, SS            +97.5      +19.0
   flat, shift, FF            +652.5     -0.7
   =========================  =========  ========

Payload macro grid
==================

The IR analysis of r06 read 15.6 mV (2.23%) at the payload register file ``gen_completion[0]``,
while the cells beside it saw about 7 mV. Its current file shows where the rest went: the analysis
draws the macro's current at the middle of its M4 stripes, the nearest M5 straps were 0.38 um away
with a single cut each (11.8 ohm), and the M6 straps then ran about 5 um to the nearest VDD M7
strap, which lies beside the macro rather than over it. The macro draws about 5.3 mW in the
workload (4.4 mW of its own and the specification's 0.9 mW), much more than the 0.9 mW that the
flow's estimate had used.

This also explains the failed attempt of r06. Its M6 straps belonged to the macro grid, so they
replaced the cell grid's M6 straps over the macro and ended at its edges, short of the M7 straps
beside it, and VDD lost its path.

The grid was rebuilt on the placed top of r06 with the kit's sheet and cut resistances and the
macro at 5.35 mW, at the slow corner's 0.63 V (an estimate, not sign-off):

.. table:: Drop at the payload macro ``gen_completion[0]`` (mV)

   ====================================================  =====  =====
   Grid over the payload macros                          VDD    VSS
   ====================================================  =====  =====
   M5 0.12 um every 1.08 um (r06)                        18.1   23.0
   same, and one M7 pair                                 14.3   21.3
   M5 0.216 um every 0.72 um by the middle, one M7 pair  11.2   15.7
   same, two M7 pairs                                    10.1   13.8
   same, two M7 pairs and M6 straps of the macro grid    8.9    14.2
   ====================================================  =====  =====

The fourth row is the new grid (commit 9aefa71). The last one gains little on VSS, whose nearest
bump is 20 um south, and would cover the macros with M6, the layer that the spine's east-west nets
use to pass the keep-out, so it was not taken.

Sign-off's IR check on the routed top of r08e, with the workload's power, read::

   ir/VDD.log:  Worstcase IR drop: 1.10e-02 V
   ir/VDD.log:  Percentage drop  : 1.57 %
   ir/VSS.log:  Worstcase IR drop: 1.05e-02 V
   ir/VSS.log:  Percentage drop  : 1.50 %

against 2.0%, where r06 read 2.23% on both rails.

Sign-off
========

The slice's whole sign-off on the rebuilt slice gave SIGNOFF PASS, 27 checks
(``runs/excerpts/sf_slice_signoff.txt``): setup +155.3 ps at SS, hold +8.6 ps at FF, IR 0.44%,
DRC clean on the windows drawn, mutants 28 of 30 and 18 of 20, coverage 100% of lines and branches.
Its first run failed only ``record``, since the figures had moved from runs/signoff.csv, and the
second run recorded them.

The top's whole sign-off on the layout of commit 51d67e3 was started with ``make
sf_agent-signoff``. After 53 minutes 23 checks had passed and none had failed
(``runs/excerpts/sf_agent_signoff.txt``): among them slack (setup +65.4 ps at SS in func and
+110.6 ps in shift, hold +7.6 ps at FF in both), electrical, crossings, equivalence, the RTL match,
LVS, DRC on the windows drawn, IR (1.57% on VDD at ``u_slice2``, 1.50% on VSS at the payload macro),
coverage (100% of lines and branches) and mutants (28 of 30, 20 of 20). The timing audits behind
clocks, sdc, constrained and exceptions were still running, as in every earlier top run: the audit
of the r06 layout, run with the timing checks alone at the start of this work, had reached only
the second half of its port census after 2 h 40 min, when it was stopped. The
checks levels, goals, faults and record come after them, and this run was not carried to its end.
The top's figures are not yet in runs/signoff.csv, so its next whole run must use ``--record``.

What was not run: a whole top sign-off to its end, ``make signoff`` in one go, and an ECO for the
flat-timing hold path.
