=========================
r16: release run of 1.2
=========================

``make signoff`` ran once, in one invocation, on a fresh clone of commit e60a3e4 with an empty
``build/``, an empty ``HOME`` and a clean environment::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10

It rebuilt both levels of release 1.1 from the committed files to GDS, held the rebuilt 1.1 top's
final DEF to its recorded hash, applied the counter-control ECO, ran the sign-off command's whole
run of the slice and of the ECO top with the release bars, and then the project's own checks on the
ECO layout and the hand-off of release 1.2. The flow ran on 4 threads, the sign-off on 10 cores and
the power-up runs as 10 jobs. Further DRC draws of the ECO top ran beside it on 4 cores.

The run ended with ``signoff: 26 passed, 0 failed`` after 1 h 5 min 34 s of wall time. Both levels
gave SIGNOFF PASS with the release bars: the slice with 30 checks (r16a), the ECO top with 32
(r16b), and ``signoff/pending`` was empty. The 1.1 top's final DEF equalled the recorded one
(``PASS: the 1.1 top's final DEF is the signed-off one``), and the ECO's final DEF is byte-identical
to that of r15b.

Steps
=====

.. table::

   ================================  ============  ==================================================================
   Step                              Wall time     Result
   ================================  ============  ==================================================================
   ``sf_slice-final``                28 s          synthesis to GDS
   ``sf_slice-views``                8 s           abstract and Liberty at SS, TT and FF
   ``sf_slice-signoff``              6 min 39 s    SIGNOFF PASS, 30 checks, release bars (r16a)
   ``sf_agent-final``                1 min 30 s    the 1.1 top, synthesis to GDS with its hold ECO (76 hold buffers)
   ``eco-check-start``               0 s           the 1.1 top's final DEF is the signed-off one
   ``sf_agent_eco-final``            45 s          patched RTL's synthesis, the ECO, fill and GDS
   ``sf_agent_eco-views``            19 s          abstract and Liberty at SS, TT and FF
   ``sf_agent_eco-signoff``          34 min 8 s    SIGNOFF PASS, 32 checks, release bars (r16b)
   ``equiv-eco``                     18 s          1,567 of 1,567 compare points proven against the patched RTL
   ``test-equiv-eco``                1 min 12 s    the proof rejects the changed gate at the hold register
   ``flat-timing-eco``               14 s          pass, figures below
   ``clock-insertion-eco``           2 min 33 s    pass, figures below
   ``scan-shift-eco``                3 s           24 chains, the new register at position 882 of chain 17
   ``reset-xcheck-eco``              2 s           patched RTL and ECO netlist with the slice RTL
   ``test-eco-checks``               2 s           scan shift and reset check fail on their bad inputs
   ``powerup-states-eco-synth``      4 min 44 s    248 runs from random power-up states pass
   ``powerup-states-eco-final``      8 min 26 s    248 runs from random power-up states pass
   ``check-vt-share-eco``            3 s           SLVT 0 of 40,513 cells (LVT 7,982, RVT 32,531)
   ``sf_agent_eco-check-floorplan``  6 s           pass
   ``handoff-eco``                   31 s          the 1.2 views with their manifest
   ``handoff-timing-eco``            2 min 53 s    every worst slack and endpoint within 1.3 ps of sign-off
   ``scan-shift-slice``              1 s           4 chains
   ``sf_slice-check-floorplan``      0 s           pass
   ``check-macros``                  20 s          no file names the withdrawn macro
   ``test-clock-insertion``          0 s           the check rejects both bad cases
   ``test-handoff-timing``           10 s          the comparison rejects budgets counted from the clock edge
   ================================  ============  ==================================================================

Sign-off
========

Both runs are in ``runs/excerpts/`` (``sf_slice_signoff.txt``, ``sf_agent_eco_signoff.txt``). The
frozen check of the ECO top::

   PASS  frozen       7 of 7 items passed, 170 s
           note: clock_tree: frozen.except allows 1 changes

with ports, pins, pin order, outline, placement and clock tree unchanged against the 1.1 top's final
DEF, the hold register the one listed exception, and the figures ``cells_added`` 63,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 145, within the
configuration's goals. The bench passed its twelve runs and gate-level simulation its 24 items. The
mutants were caught 28 of 30 and 20 of 20 in control logic, as in 1.1, and coverage reached 100% of
636 lines and 233 branches. The mutant draw took none from the new lines of the register block. DRC found no violation in the 173 windows of its draw, and the record check matched all 20
figures of ``runs/signoff.csv``.

.. table::

   ==============================================  ==================  ==================
   Figure                                          1.1 top (r14)       ECO top (r16b)
   ==============================================  ==================  ==================
   setup slack, ``func``, SS / TT / FF             +87.4 / +285.4 /    +38.8 / +285.3 /
                                                   +352.4 ps           +352.3 ps
   setup slack, ``shift``, SS / TT / FF            +234.7 / +545.6 /   +234.5 / +545.4 /
                                                   +715.1 ps           +714.9 ps
   hold slack, SS / TT / FF, both modes            +36.2 / +22.8 /     +36.4 / +22.8 /
                                                   +11.8 ps            +11.6 ps
   ``core_clk`` port registers from the mean, SS   30.2 ps             30.3 ps
   power at TT in the workload                     178.44 mW           178.45 mW
   static IR drop, VDD / VSS                       1.57% / 1.51%       1.57% / 1.51%
   placed cells, cell area                         40,450, 5,783.6     40,513, 5,790.0
                                                   um2                 um2
   synthesized cells of the top                    24,492              24,626
   ==============================================  ==================  ==================

The 1.1 column comes from r14's records and, for the TT and FF slacks, from a run of the sign-off's
``slack`` and ``ir`` checks on this session's rebuild of 1.1, whose final DEF is the one that
``eco-check-start`` holds. The ECO's worst setup path moved from ``hit_event[0]`` to
``counter[127]`` (the 1.1 worst, which keeps its gates: the stage reports the same cells on it, at
+75.0 ps before and +74.6 ps after, in ``runs/excerpts/sf_agent_eco_e2_path.txt``) to a path from
the hold register to bit 31 of
COUNT_BACK_INVALIDATIONS: the register's leaf clocks it about 50 ps after that counter's leaf, and its
output passes an inverter, two buffers and the event gate before the adder.

Flat timing and insertion
=========================

``make flat-timing-eco`` times the ECO top and the slices as one netlist:

.. code-block:: text

   flat func slow: setup WNS 28.4 ps, hold WNS 36.0 ps
   flat func fast: setup WNS 359.7 ps, hold WNS 11.9 ps
   flat shift slow: setup WNS 222.4 ps, hold WNS 36.0 ps
     core_clk insertion at slow top registers (6701): min 209.5 ps, mean 253.2 ps, max 290.7 ps
     core_clk slices against top at slow: mean +12.5 ps (window 62.5 ps)
     core_clk slices against top at fast: mean +16.4 ps (window 62.5 ps)

``make clock-insertion-eco`` walks the tree with the sign-off's parasitics: the top's registers at a
mean of 252.0 ps at SS (251.7 ps in 1.1, 6,699 registers against 6,698), the slices' at 160.9 ps
from their pin, and the slices +40.1 ps (SS) and +28.7 ps (FF) after the top, as r12 measured them
for 1.1 with the same walk.

DRC of the windows that the ECO changed
=======================================

``make eco-drc-windows`` compares the ECO's final DEF with the 1.1 top's: 63 cells added, none
removed, moved or resized, 868 filler cells changed and 145 nets rerouted or reconnected, in 44 of
the die's 864 windows (36 x 24 windows of 9.992 x 9.709 um, as the sign-off cuts the die).

The release run's own draw of 173 windows reached 31 of them. ``make eco-drc-draws`` then ran the
DRC alone with the seeds of ``runs/eco_drc_seeds.txt`` (1 to 11, 15, 16 and 23), each with its own
output folder, outside ``make signoff``, on the same ECO layout (the DEF byte-identical to r16's),
beside the release run and afterwards on 3 or 4 cores each, 17 to 25 minutes a seed. Every draw found
0 violations. Together they reached 43 of the 44 changed windows, and 712 of the die's 864:

.. code-block:: text

   build/signoff/sf_agent_eco: 173 of 864 windows drawn, 31 changed windows for the first time
   build/signoff/eco_drc_seed_1: 173 of 864 windows drawn, 3 changed windows for the first time
   build/signoff/eco_drc_seed_2: 173 of 864 windows drawn, 3 changed windows for the first time
   build/signoff/eco_drc_seed_3: 173 of 864 windows drawn, 4 changed windows for the first time
   build/signoff/eco_drc_seed_4: 173 of 864 windows drawn, 1 changed windows for the first time
   build/signoff/eco_drc_seed_8: 173 of 864 windows drawn, 1 changed windows for the first time
   (seeds 5, 6, 7, 9, 10, 11, 15, 16 and 23 drew no changed window for the first time)
   undrawn: c29 r23 289.754 223.301 299.745 233.010
   changed windows drawn: 43 of 44; all windows drawn: 712 of 864
   FAIL: 1 of the 44 windows that the ECO changed have not been drawn by any DRC run; add seeds to the list

The one changed window left unchecked, c29 r23 at the north edge, holds only a stretch of M5 and M6
of ``net18595``, a buffer's net that repair added on the counters' new reset net. The draw weights
a window by its wiring, and this one has little, so the 14 further seeds did not reach it. The
target keeps failing until a seed draws it. The 152 windows that no draw reached, the ECO's one
among them, are unchecked.

The 1.1 top from this checkout (r16d)
=====================================

``make sf_agent-signoff`` still signs off the 1.1 top. On this session's rebuild of release 1.1, whose
final DEF is the recorded one, its whole run gave ``SIGNOFF PASS sf_agent: 31 passed`` with r14's
figures (setup +87.4 ps, hold +11.8 ps, 178.44 mW), at commit 2cb222c without ``--release``, on 4
cores beside the DRC draws.

Not run in r16
==============

* The sign-off of the 1.1 top (``make sf_agent-signoff``), since the 1.1 top's final DEF is the one
  that r14 signed off, by its hash. It ran separately as r16d.
* ``make reset-paths`` on the ECO layout. The ECO adds no path from a reset pin, and CI runs the check
  on the 1.1 placement.
