===============================
r17: reset-fault ECO of 1.3
===============================

The ECO of release 1.3 was developed on this session's rebuild of release 1.2 (the sources of commit
05d1b2c). The machine had been replaced, so ``build/`` started empty. The rebuilt 1.1 top's final DEF
equalled the recorded hash, and the 1.2 top's sign-off timing from this rebuild (``--only slack``) read
+38.8 ps setup and +11.6 ps hold, as r16b did. The 1.2 top's final DEF hash ``2ad8c20c5...f78f34`` is
therefore the one that ``make reset-eco-check-start`` holds later rebuilds to; r16's own DEF was not kept.

The two faults
==============

Both faults are in the top's RTL, and each showed at the ports with the 1.2 RTL in the new bench cases
(verification plan, section Reset faults)::

   ERROR ... repeated core resets: ingress opened at cycle 12191 with 32 of peer 7's 32 answers owed
   ERROR ... repeated core resets: GPU 0's ownership read completed at cycle 12358, before peer 7 answered
             its INVALIDATE at cycle 12385
   ERROR ... ring reset 0.62 ns after a core reset, after a write of 0 to CONTROL: CONTROL read answered
             1 error 0 data 0x00000000, expected 0x00000001

The first is the 5-bit outstanding count of a snoop port, which a FLUSH after each of eight core resets
took from 24 to 32, that is 0. The second is power-on decided in each domain from the other's
synchronized reset: the ring domain saw the core reset for up to two ring cycles after the core domain
had left it, took power-on alone, cleared its request toggle, and the core performed the held write again.

First patch and first ECO (r17a)
================================

The first patch kept a FLUSH-unanswered flag in each port, took the toggles out of power-on (the ring
reset clears the request toggle, and the core performs nothing while it sees the ring reset), and
removed the core reset's synchronizer into the ring domain. ``scripts/eco_reset_faults.py`` planned it
from the routed 1.2 netlist: 74 cells, 5 removed, 25 pins moved. The stage added no repair buffer, and
the ECO netlist was proved equal to the patched RTL (1,567 of 1,567 compare points). The whole sign-off
with ``--record`` gave::

   SIGNOFF FAIL sf_agent_reset_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record

``levels`` failed because the slice had no sign-off run of its own in that build, and for the same
reason the top's power read 19.2 mW, the slices counting zero. The figures were not kept.

Review and the power-on fault (F1)
==================================

The change was then reviewed (design review, section Release 1.3). The review found that the first
patch still took power-on from the ring reset as seen through the ring's synchronizer and a core one,
which lags the pin by up to 22.5 ns. A ring reset alone followed 1 ns later by a core reset alone was
taken as power-on, the outstanding count of a peer that owed an answer was cleared, and the late answer
wrapped it. The new bench case showed it on the first patch::

   ERROR ... cycle 13996: request ready while snoops sent before it, or a FLUSH, are still unanswered
   ERROR ... core reset 1.0 ns after a ring reset: ingress opened at cycle 13996, with peer 2's answers
             to its old snoop and its FLUSH sampled at cycles 13992 and 14023

The patch now brings the ring reset pin into the core domain through a second two-flop synchronizer,
with the same delay as the core pin, and takes power-on from the third edge in a row at which both are
seen low. The plan grew to 83 cells (the synchronizer, its inverter, two counting stages and four
gates) and 7 removed cells (the old power-on gate and its buffer). The stage again added no repair
buffer::

   ECO: 83 cells added, 7 removed, 193 nets changed
   worst slack max 28.5   (router's view at SS, +28.4 before the ECO)
   worst slack min 12.0

The netlist was proved equal to the patched RTL, 1,567 of 1,567 compare points, and the scan shift,
the four-state reset check, the SLVT share and the floorplan check passed on it.

r17b: whole sign-off of the slice and of ``sf_agent_reset_eco``
================================================================

The slice's sign-off on the rebuild gave SIGNOFF PASS with unchanged figures. The top's whole sign-off
with ``--record`` then gave::

   SIGNOFF PASS sf_agent_reset_eco: 31 passed; not applicable: antenna, rebuilt, record
   frozen: cells_added 83, cells_removed 7, cells_resized 0, cells_moved 0, nets_rerouted 205
   slack setup/func/SS: 0.039175 ns, u_registers.counters_hold$_SDFFE_PP0P_/QN to u_registers.counter[223]$_SDFF_PP0_/D
   mutants: 28 of 30 caught, control 20 of 20
   faults: access_in_ring_reset caught by test=ring_reset, flush_after_every_reset caught by test=core_reset

The mutant draw took three mutants from the new lines (the access start of the register block, the
power-on's overlap term and the set of a port's FLUSH-unanswered flag), and the bench caught each. The
worst path is still the one of release 1.2, from the hold register to the top counter bit.

.. table:: The 1.3 top against the 1.2 top, whole sign-off at SS unless stated

   ======================================  ===================  ===================
   Figure                                  1.2 (r16b)           1.3 (r17b)
   ======================================  ===================  ===================
   verdict                                 PASS                 PASS
   cells added, removed by the ECO         63, 0 (on 1.1)       83, 7 (on 1.2)
   nets rerouted                           145                  205
   setup, ``func``                         +38.8 ps             +39.2 ps
   hold, FF                                +11.6 ps             +11.6 ps
   TT power                                178.45 mW            178.47 mW
   IR drop, VDD and VSS                    1.57%, 1.51%         1.57%, 1.51%
   cell area                               5,790.0 um2          5,800.1 um2
   latency, throughput                     10, 1.995            10, 1.995
   ======================================  ===================  ===================
