=====================================================
r09: rebuild on a new machine, hold ECO on the top
=====================================================

Both levels were rebuilt from the committed files (commit f2ca2ca) on a new machine with an empty
``build/``. The slice and the routed top came out with the same figures as r08: slice setup
+155.3 ps and hold +8.6 ps in its whole sign-off run, which gave SIGNOFF PASS again, and the routed
top at +51.9 ps of setup and +10.9 ps of hold on its own extracted timing.

Flat timing
===========

Flat timing of both levels (``make flat-timing``) again read -0.7 ps of hold at FF in both modes,
on one path::

   Startpoint: scan_in[19] (input port clocked by core_clk)
   Endpoint: u_pending_table.gen_entry[2].stored_view[6]$_DFF_P_
    204.7  204.7   clock network delay (propagated)
     -0.7   slack (VIOLATED)

The input's outside counts from the mean clock arrival at the registers. At the top alone the
reference register is clocked at 213.4 ps at FF, and in the flat design, where the slices' 8,284
registers join the mean, at 204.7 ps. Every core input's hold is therefore 8.7 ps tighter in flat
timing than in the top's own timing, and the scan input above had only 8.0 ps at the top. More
hold margin at routing had been tried in r08 and cost 37 ps of setup without mending the path,
because the margin acts on global-route estimates across the whole design.

Fix
===

A new stage, ``flow/eco.tcl``, runs between detailed routing and the final stage. It reads the
routed database, extracts its wires, sets the core inputs' minimum input delay 15 ps earlier than
the budget (the 8.7 ps move of the reference and about 6 ps to spare), and repairs hold with every
existing cell locked in place. Only the nets of the new cells lose their wires, and the router wires
them again. The top's constraints are unchanged.

.. table::

   ===============================  =================  =================
   Figure                           before (r08g)      after (r09b)
   ===============================  =================  =================
   core inputs' hold, 15 ps early   -7.0 ps, 4 ends    +18.0 ps
   cells added by the ECO                              119 buffers
   nets routed again                                   216, 0 violations
   top setup, SS (own timing)       +51.9 ps           +51.9 ps
   top hold, FF (own timing)        +10.9 ps           +10.9 ps
   flat func, SS setup / hold       +51.9 / +19.0 ps   +51.9 / +35.2 ps
   flat func, FF hold               -0.7 ps            +10.7 ps
   flat shift, SS setup             +97.5 ps (r08g)    +97.4 ps
   flat shift, FF hold              -0.7 ps            +10.7 ps
   ===============================  =================  =================

The ECO stage took about four minutes with four threads. The keep-out check passes on its
database.

Own checks
==========

``make flat-timing`` now also reports the insertion delay of ``core_clk`` at each level's registers
and fails when the means of the two levels are more than 5% of the period apart, because each
level's port budgets count from its own mean. On the layout of r09b:

.. table::

   ======  ================================  ================================  ==========
   Corner  Top registers (6,700)             Slice registers (8,284)           Slices
           min / mean / max                  min / mean / max                  against top
   ======  ================================  ================================  ==========
   SS      412.0 / 460.2 / 496.0 ps          400.3 / 420.0 / 448.0 ps          -40.2 ps
   FF      191.3 / 214.7 / 229.5 ps          185.9 / 199.6 / 217.3 ps          -15.1 ps
   ======  ================================  ================================  ==========

The window is 62.5 ps in ``func`` and 500 ps in ``shift``. ``make test-flat-timing`` sees the check
fail on a copy of the constraints that doubles the late delay of every cell in the slices
(+113.9 ps). The scan-shift simulation of every chain, the four-state reset simulation, the
reset-path check, the SLVT share (0% at both levels), both floorplan checks, the withdrawn-macro
check and ``make handoff`` passed on the rebuilt layouts.

Bench
=====

Two phases were added to the ``ecc`` run (commit 8b4e669): a double error of every data bit with
every check bit in every way, and a double error armed while a stream keeps one slice writing
every second cycle. Each was seen to fail on the mutant that it was written for and pass on the
RTL, and the slice's mutation draw now catches 29 of 30 (was 28) and 19 of 20 (was 18). The
bench, coverage, mutants and gate-level simulation passed at both levels with the new bench, and
CI passed on a clean clone of 8b4e669 in 20 min 52 s.

Sign-off of the top
===================

The whole sign-off of the top (``signoff run signoff/sf_agent.toml -j 10 --record``) on the layout
of r09b, at commit bc995d5, gave SIGNOFF PASS with 29 checks passed and wrote the top's figures to
``runs/signoff.csv`` (``runs/excerpts/sf_agent_signoff.txt``). It took 2 h 52 min. All checks but
four reported within 38 minutes, and the timing audits behind ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` took the rest, one search from each of the top's 1,100 ports
before and after the constraints.

.. table::

   =====  ======  =================  ==============
   Mode   Corner  Setup slack (ps)   Hold slack (ps)
   =====  ======  =================  ==============
   func   SS      +65.4              +36.4
   func   TT      +240.9             +21.0
   func   FF      +319.4             +9.5
   shift  SS      +110.5             +36.4
   shift  TT      +465.1             +21.0
   shift  FF      +657.5             +9.5
   =====  ======  =================  ==============

Port skew of ``core_clk`` was at most 45.6 ps (limit 62.5 ps), clock slew 34.9 ps (limit 60 ps),
static IR drop 1.57% on VDD and 1.50% on VSS (limit 2.0%), power 178.6 mW in the workload at TT
(170.1 mW of it in the slices and the macros), and routing, LVS, equivalence, the RTL match,
crossings, electrical checks and the sampled DRC windows were clean. The slice's whole run before
it (r09a) gave SIGNOFF PASS with the figures of r08. The slice's whole run was repeated at
commit cdde000 with the new bench (r09d), and gave SIGNOFF PASS with the same figures and the
mutation draw at 29 of 30 and 19 of 20 (``runs/excerpts/sf_slice_signoff.txt``).
