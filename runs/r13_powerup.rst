=====================================================
r13: the ring output at power-up, traced and settled
=====================================================

Release run r12 failed the top's gate-level runs of the final netlist from random states 1 and 3, each
with ``ERROR at 28000: ring: output ... while the ring node is in reset``. This record traces that
failure to its cause before anything was changed, and then gives the fix and the checks that now
cover it. The layouts of r12 are unchanged, because the fix is in the testbench.

Trace
=====

``make ring-powerup-trace POWERUP_TRACE_STATE=N`` runs the bench's ``latency`` run inside a small
wrapper that prints, 0.5 ns after each of the first ring edges, the reset pin, both stages of the ring
reset synchronizer, the node's ``waiting``, ``outstanding`` and ``response_pending``, ``ring_out_valid``
and the bench's own ring state. The wrapper changes the model, so the simulator gives its random
states other numbers. With the bench of r12 (commit 862e3a4), states 2, 89, 129, 142 and 394 of 400
fail, each at the third ring edge. State 2, shortened::

   RING start    0.300 ns  pin 0  first 1  second 1  reset_n 1  waiting 1  outstanding 0  pending 0  ring_out_valid 0  | bench: edges low 0  judging 0  pin history 11  in reset 1  previous in reset 1
   RING edge 1   8.870 ns  pin 0  first 0  second 1  reset_n 1  waiting 0  outstanding 1  pending 1  ring_out_valid 0  | bench: edges low 1  judging 0
   RING edge 2  18.870 ns  pin 0  first 0  second 0  reset_n 0  waiting 0  outstanding 0  pending 0  ring_out_valid 1  | bench: edges low 2  judging 0
   ERROR at 28000: ring: output 0xe0afee42793d while the ring node is in reset
   RING edge 3  28.870 ns  pin 0  first 0  second 0  reset_n 0  waiting 0  outstanding 0  pending 0  ring_out_valid 0  | bench: edges low 3  judging 1

The pin is low from time 0, and the first ring edge comes 8.37 ns later, so there is no race between
the pin's first value and the first edge. The design and the bench count the same first edge: the
synchronizer's first stage samples the low pin at edge 1, and the bench counts edge 1 as its first
edge with the pin low.

Every failing state starts with both synchronizer stages at 1 (released), ``waiting`` at 1 and no
access outstanding (the request toggle equal to the synchronized acknowledge toggle). The node then
sees its access acknowledged at edge 1 and sets ``response_pending``, and since the second stage still
holds its starting 1 at edge 2, the node is not yet in reset there and puts the response out. The second
stage takes the pin's low value at edge 2, so the node is in reset from edge 3, which clears
``ring_out_valid``.

The Snoop-filter agent interface, section Resets, puts the node in reset from the third ring edge after
the pin falls, with ``ring_out_valid`` low from that edge on. At power-up the first edge with the pin low
is edge 1, so the node behaves as specified. The bench, however, starts its ring checker with a pin
history of two earlier low edges and with the node in reset at the previous edge, and it judged from
the third edge with the pin low. At edge 3 it therefore judged the output of edge 2 as if the node had
been in reset at edge 2, an edge that the interface does not define at power-up. This is a testbench
fault, not a design fault.

The core outputs were traced the same way in state 2: ``req_ready``, ``cpl_valid`` and ``snp_valid``
hold random values after edge 1 (``10``, ``10``, ``11000110``) and are 0 from edge 2 on, since they are
ANDed with the second stage. The bench judges them from edge 5.

Fix
===

The ring checker now starts judging at the fourth edge with the pin low, where its starting history is
true (pin low at edges 2 and 3, node in reset at edge 3). The change is one condition in
``tb/sf_agent_tb.sv``, with a comment::

   -    if (!ring_judging && !ring_rst_n && ring_reset_edges >= 3) begin
   +    if (!ring_judging && !ring_rst_n && ring_reset_edges >= 4) begin

The checker sets ``ring_judging`` once, at power-up, so every edge after it is judged as before, and
the checks of a ring reset in operation are unchanged. The RTL is unchanged.

The copy of the RTL tried after r12, with ``ring_out_valid`` ANDed with the synchronized reset, was not
used. It would mask the output in the cycle after the second edge of a fall in operation, and so drop a
message sampled at that edge, which the Resets section passes on.

The interface's section Resets now gives the first defined cycle of each output at power-up, and the
integration notes repeat it. The verification plan has a section on power-up, and the review has row
R17.

Bench runs from random power-up states
======================================

``make powerup-states`` runs every run of the sign-off bench from random states 1 to 48 and the
``latency`` run from states 1 to 160, on the RTL, in CI. The whole rebuild runs the synthesized and
final netlists from states 1 to 8 and 1 to 160. On the design as it stood at r12 (a worktree of 862e3a4
with only the new make target and its script added), it failed::

   test=latency: 158 of 160 states pass, fail from states 77 120
   FAIL: test=latency from state 77: ERROR at 28000: ring: output 0x54bbfd25fd3d while the ring node is in reset
   FAIL: test=latency from state 120: ERROR at 28000: ring: output 0x0c918c89013d while the ring node is in reset
   POWER-UP STATES FAIL: 2 of 688 runs

The sign-off's simulator showed this fault on the RTL from states 31 and 34 of 80. The project's
simulator numbers its states differently, so the same numbers give other states, and the fault shows
from 77 and 120. With the fixed bench, all 688 runs pass (commit 6aa224a). ``make test-powerup-states``
applies the reverse of the fix to a copy of the bench and must see the target fail with this message.

Four-state reset check
======================

``make reset-xcheck`` passed at r12. It started its checks 8 ring cycles after the pins fell, when
every output had long been defined, and the output that the bench judged came before the edge from
which the interface defines it. A four-state run shows that output unknown, correctly. The check now
holds both pins low from time 0 and checks each output from the exact cycle that the interface gives,
low until the pins rise and known after that. It passes on the RTL and on the synthesized top. Its new
bad input, a third synchronizer stage, fails it with ``FAIL: req0_ready unknown at 2.500 ns (core edge
2, ring edge 0)``.

Not run here
============

The netlist runs from random power-up states are part of the release run, which records them.
