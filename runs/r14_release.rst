=========================
r14: release run of 1.1
=========================

``make signoff`` ran once, in one invocation, on a fresh clone of commit aa64811 with an empty
``build/``, an empty ``HOME`` and a clean environment::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10

It rebuilt both levels from the committed files to GDS, ran the sign-off command's whole run of each
level with the release bars, and then the top's equivalence proof, flat timing, the insertion walk,
the project's own checks, the bench runs of both netlists from random power-up states, the floorplan
checks, the withdrawn-macro check and the hand-off views with their timing check. The flow ran on 4
threads, the sign-off on 10 cores and the power-up runs as 10 jobs.

The run ended with ``signoff: 20 passed, 0 failed`` after 2 h 38 min 1 s of wall time. Both levels gave
SIGNOFF PASS with the release bars: the slice with 30 checks (r14a), the top with 31 (r14b), and
``signoff/pending`` was empty. Both final DEFs are byte-identical to those of r12, since the design,
the constraints and the flow did not change, so every layout figure below equals r12's.

What changed since r12
======================

Only the testbench's power-up judgement and the checks around it (``runs/r13_powerup.rst``). The
ring checker of ``tb/sf_agent_tb.sv`` starts judging at the fourth ring edge with the reset pin low
instead of the third::

   -    if (!ring_judging && !ring_rst_n && ring_reset_edges >= 3) begin
   +    // Power-on: the ring checker starts as if the pin had been low at two earlier edges
   +    // and the node in reset at the previous one. That holds from the fourth edge with the
   +    // pin low, since the node is in reset from the third, and its output after the
   +    // second edge still comes from its random start.
   +    if (!ring_judging && !ring_rst_n && ring_reset_edges >= 4) begin

The reason: the checker starts with a history of two earlier low edges and the node in reset at the
edge before the first one it judges. That history holds only from the fourth edge with the pin low.
At the third it judged the output of the second edge, which the interface does not define at
power-up, and which is high when the node starts with both synchronizer stages released and an
access acknowledged. No other line of the testbench changed, and every edge after the first judged
one is judged as before.

Steps
=====

.. table::

   ============================  ============  ======================================================================
   Step                          Wall time     Result
   ============================  ============  ======================================================================
   ``sf_slice-final``            56 s          synthesis to GDS
   ``sf_slice-views``            16 s          abstract and Liberty at SS, TT and FF
   ``sf_slice-signoff``          14 min 47 s   SIGNOFF PASS, 30 checks, release bars (r14a)
   ``sf_agent-final``            4 min 2 s     synthesis to GDS with the designed tree and the hold ECO (76 hold buffers)
   ``sf_agent-views``            1 min 17 s    abstract and Liberty at SS, TT and FF
   ``sf_agent-signoff``          1 h 19 min    SIGNOFF PASS, 31 checks, release bars (r14b)
   ``equiv-top``                 20 s          1,567 of 1,567 compare points proven
   ``test-equiv-top``            1 min 57 s    the proof rejects the changed gate
   ``flat-timing``               25 s          pass, figures below
   ``clock-insertion``           5 min 3 s     pass, figures below
   ``test-clock-insertion``      0 s           the check rejects both bad cases
   ``own-checks``                12 s          scan shift of 4 and 24 chains, reset simulation from the exact edges,
                                               reset paths, SLVT 0%
   ``powerup-states-synth``      11 min 7 s    every bench run from 8 random power-up states, ``latency`` from 160
   ``powerup-states-final``      29 min 23 s   the same on the final netlists
   ``sf_slice-check-floorplan``  1 s           pass
   ``sf_agent-check-floorplan``  7 s           pass
   ``check-macros``              23 s          no file names the withdrawn macro
   ``handoff``                   1 min 50 s    views of both levels with their manifest
   ``handoff-timing``            6 min 12 s    every worst slack and every endpoint within 1.9 ps of sign-off
   ``test-handoff-timing``       29 s          the comparison rejects budgets counted from the clock edge
   ============================  ============  ======================================================================

Sign-off
========

The top's ``gatesim`` check passed all 24 items, every run on the synthesized and final netlists from
random states 1, 2 and 3 and from all ones, which r12 had failed from states 1 and 3 with the same
netlists. The excerpts of both whole runs are in ``runs/excerpts/``. The record check passed 19 of 19
items at the slice and 20 of 20 at the top, against ``runs/signoff.csv``, which has not changed since r12.

Bench runs from random power-up states
======================================

Both netlists passed every run, 248 each: every bench run from random states 1 to 8 and the
``latency`` run from 1 to 160 (``runs.rst`` row r14c). The final netlists took 29 min on 10 jobs,
most of it in the eight gate-level ``ecc`` runs::

   test=latency: 160 of 160 states pass
   test=ecc: 8 of 8 states pass
   POWER-UP STATES PASS: 248 runs
   PASS: every bench run from random power-up states, final netlists

These runs add 41 minutes to ``make signoff``, which took 2 h 38 min against r12's 2 h 2 min.

Hand-off timing
===============

The hand-off SDC, netlist and SPEF, timed at SS, TT and FF in both modes, came within 1.9 ps of the
sign-off at every worst slack and every endpoint, at both levels. In r12 the top's files had missed
by up to 31 ps, before the SDC was counted from the register nearest the mean arrival.

Figures against r12
===================

.. table::

   ============================================  ==================  ==================  ==========
   Figure                                        r12 (candidate)     r14 (release 1.1)   Run
   ============================================  ==================  ==================  ==========
   sign-off verdict, release bars, slice / top   PASS / FAIL         PASS / PASS         r14a, r14b
   failed checks of the top                      ``gatesim`` (12 of  none                r14b
                                                 24 items)
   ``signoff/pending`` rows                      1                   0
   slice setup / hold, func, SS / FF             +185.7 / +7.4 ps    +185.7 / +7.4 ps    r14a
   top setup / hold, func, SS / FF               +87.4 / +11.8 ps    +87.4 / +11.8 ps    r14b
   flat setup, func SS and shift SS              +75.0, +222.6 ps    +75.0, +222.6 ps    r14c
   flat hold, FF, both modes                     +11.9 ps            +11.9 ps            r14c
   top registers, mean insertion, SS, late       251.7 ps            251.7 ps            r14c
   slice registers, mean insertion, SS, own pin  160.9 ps            160.9 ps            r14c
   slices against the top, flat, SS / FF         +12.8 / +16.6 ps    +12.8 / +16.6 ps    r14c
   port registers from the mean, top / slice     30.2 / 3.1 ps       30.2 / 3.1 ps       r14a, r14b
   power, TT, workload                           178.4 mW            178.4 mW            r14b
   static IR drop, VDD, slice / top              0.52 / 1.57%        0.52 / 1.57%        r14a, r14b
   SLVT share, both levels                       0%                  0%                  r14c
   hold buffers of the top's ECO                 76                  76                  r14
   top cells synthesized                         24,492              24,492              r14b
   whole top sign-off run                        1 h 27 min          1 h 19 min          r14b
   whole ``make signoff``                        2 h 2 min           2 h 38 min          r14
   ============================================  ==================  ==================  ==========

Vt share of the final layouts (r14d)
====================================

``scripts/check_vt_share.py`` ran on the final DEFs of this run's build after the run::

   PASS: sf_slice SLVT 0 of 9036 cells (0.0%, limit 32%; L 209, R 8827)
   PASS: sf_agent SLVT 0 of 40450 cells (0.0%, limit 32%; L 7955, R 32495)

The top's LVT share is therefore 19.7%, and the slice's 2.3%. The 14.4% that the README gave for the
top of the 1.1 candidate, taken from r11, does not match the layout of r12 or r14, which are
byte-identical, and is corrected. Release 1.0's top had 22.3%.

Not run
=======

* DRC ran on the windows that the release run draws, the same 173 of the top's 864 and 36 of the
  slice's 144 as in r12. The further draws of r12e were not repeated, since the layouts are
  byte-identical, so the draws together still cover 306 and 56 windows.
* The RTL was not changed. The fix copy tried after r12 was not used (``runs/r13_powerup.rst``).
