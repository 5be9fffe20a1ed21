=========================
r18: release run of 1.3
=========================

``make signoff`` ran once, in one invocation, on a fresh clone of commit d2c4814 with an empty
``build/``, an empty ``HOME`` and a clean environment::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10

It rebuilt both levels of release 1.1 from the committed files to GDS, held the rebuilt 1.1 top's
final DEF to its recorded hash, applied the counter-control ECO of 1.2 and held its final DEF to its
recorded hash, applied the reset-fault ECO, ran the sign-off command's whole run of the slice and of
the 1.3 top with the release bars, and then the project's own checks on the 1.3 layout and its
hand-off. The flow ran on 4 threads, the sign-off on 10 cores and the power-up runs as 10 jobs.
Further DRC draws ran beside it and afterwards on 3 or 4 cores each, in the development build.

The run ended with ``signoff: 28 passed, 0 failed`` after 74 min 15 s of wall time. Both levels gave
SIGNOFF PASS with the release bars: the slice with 30 checks (r18a), the 1.3 top with 32 (r18b),
and ``signoff/pending`` was empty. Both recorded hashes held (``PASS: the 1.1 top's final DEF is the
signed-off one``, ``PASS: the 1.2 top's final DEF is the signed-off one``), and the 1.3 top's final
DEF is byte-identical to that of r17b.

Steps
=====

.. table::

   ========================================  ============  ==============================================================
   Step                                      Wall time     Result
   ========================================  ============  ==============================================================
   ``sf_slice-final``                        33 s          synthesis to GDS
   ``sf_slice-views``                        9 s           LEF and Liberty at SS, TT and FF, a session each
   ``sf_slice-signoff``                      8 min 55 s    SIGNOFF PASS, 30 checks, release bars (r18a)
   ``sf_agent-final``                        2 min 10 s    the 1.1 top, synthesis to GDS with its hold ECO
   ``eco-check-start``                       1 s           the 1.1 top's final DEF equals the recorded one
   ``sf_agent_eco-final``                    1 min         the 1.2 ECO, final DEF, netlist and GDS
   ``reset-eco-check-start``                 1 s           the 1.2 top's final DEF equals the recorded one
   ``sf_agent_reset_eco-final``              1 min 5 s     the 1.3 ECO: 83 cells added, 7 removed, 193 nets routed again
   ``sf_agent_reset_eco-views``              27 s          LEF and Liberty of the 1.3 top
   ``sf_agent_reset_eco-signoff``            36 min 6 s    SIGNOFF PASS, 32 checks, release bars (r18b)
   ``equiv-reset-eco``                       1 min 32 s    1,567 of 1,567 compare points equal to the patched RTL
   ``test-equiv-reset-eco``                  52 s          the proof rejects a changed gate at port 7's new register
   ``flat-timing-reset-eco``                 12 s          pass, figures below
   ``clock-insertion-reset-eco``             2 min 22 s    pass, figures below
   ``scan-shift-reset-eco``                  4 s           24 chains, the 12 new registers listed, the 2 removed not
   ``reset-xcheck-reset-eco``                3 s           patched RTL and 1.3 final top with the slice RTL
   ``test-reset-eco-checks``                 3 s           both checks fail on their bad inputs
   ``powerup-states-reset-eco-synth``        4 min 5 s     248 runs from random power-up states pass
   ``powerup-states-reset-eco-final``        9 min 42 s    248 runs from random power-up states pass
   ``check-vt-share-reset-eco``              4 s           SLVT 0 of 40,589 cells (LVT 7,982)
   ``sf_agent_reset_eco-check-floorplan``    9 s           keep-out, pin sides, layers and chains as planned
   ``handoff-reset-eco``                     48 s          the 1.3 views in ``build/handoff_1.3/``
   ``handoff-timing-reset-eco``              3 min 6 s     every worst slack and endpoint within 1.7 ps of sign-off
   ``scan-shift-slice``                      1 s           4 chains
   ``sf_slice-check-floorplan``              1 s           pass
   ``check-macros``                          30 s          no withdrawn shape, the planted fault caught
   ``test-clock-insertion``                  0 s           the comparison rejects its two bad cases
   ``test-handoff-timing``                   13 s          the comparison rejects budgets counted from the clock edge
   ========================================  ============  ==============================================================

Sign-off of the 1.3 top (r18b)
==============================

The whole run is in ``runs/excerpts/sf_agent_reset_eco_signoff.txt``. The frozen check found no
change to ports, pins, pin order, outline, placement or clock tree beyond the 19 listed exceptions
(12 new registers and 7 removed cells), and the ECO's goals held: 83 cells added, 7 removed, none
resized or moved, 205 nets rerouted. The record check matched all 20 figures of r17b.

The twelve bench runs passed on the patched RTL and on both netlists from three random starts and
from all ones. The mutant draw caught 28 of 30 and 20 of 20 in control logic, three of them from the
new lines, and coverage reached 100% of 642 lines and 236 branches. The design's faults
``flush_after_every_reset`` and ``access_in_ring_reset`` were caught by the ``core_reset`` and
``ring_reset`` runs. The worst setup path is still the one of release 1.2, from the counters' hold
register to ``counter[223]``, at +39.2 ps.

Flat timing and insertion
=========================

::

   flat func slow: setup WNS 28.5 ps, hold WNS 36.0 ps
   flat func fast: setup WNS 359.7 ps, hold WNS 12.0 ps
   flat shift slow: setup WNS 222.6 ps, hold WNS 36.0 ps
   core_clk slices against top at slow: mean +12.5 ps (window 62.5 ps)
   core_clk slices against top at fast: mean +16.4 ps (window 62.5 ps)
   PASS: core_clk insertion of the slices within the window of the top's at every corner

The insertion walk reads a top mean of 252.1 ps at SS, with the slices' registers +40.0 ps (SS) and
+28.7 ps (FF) after it.

DRC windows
===========

``make reset-eco-drc-windows`` lists the windows in which either ECO changed anything since the 1.1
top: 70 of the die's 864 (146 cells added and 7 removed since 1.1, 350 nets rerouted or reconnected,
no supply wire changed). ``make reset-eco-drc-draws`` ran in the development build, whose 1.3 final
DEF is byte-identical to this run's and whose GDS differs only in the dates in its header (KLayout's
comparison of the two layouts finds them equal). That build's sign-off draw (r17b) and the seeds of
``runs/reset_eco_drc_seeds.txt``, each a ``signoff run --only drc --seed N`` with its own ``--out``
on 3 or 4 cores, about 20 minutes each, reached 67 of the 70 changed windows and 592 of the die's
864, with seeds 1 to 7, 12 and 13. Seeds 6, 7, 12 and 13 added no changed window, so the draws were
stopped there. Every draw found no violation. Windows c32 r20 (nets of port 4's FLUSH answer
decode), c20 r22 (nets of the register block's new gates) and c29 r23 (a stretch of the net of a
1.2 repair buffer on the counters' reset) are unchecked. The release run's own draw of 173 windows
passed as well, and is not counted, since the draws check reads only runs of the GDS that it is
given.

.. table:: The 1.3 top against the 1.2 top

   ======================================  ===================  ===================
   Figure                                  1.2 (r16)            1.3 (r18)
   ======================================  ===================  ===================
   verdicts, release bars                  PASS, PASS           PASS, PASS
   setup, SS, ``func`` and ``shift``       +38.8, +234.5 ps     +39.2, +234.8 ps
   hold, FF                                +11.6 ps             +11.6 ps
   flat setup SS ``func``, hold FF         +28.4, +11.9 ps      +28.5, +12.0 ps
   top mean insertion, SS                  252.0 ps             252.1 ps
   TT power                                178.45 mW            178.47 mW
   IR drop, VDD and VSS                    1.57%, 1.51%         1.57%, 1.51%
   placed cells, cell area                 40,513; 5,790.0 um2  40,589; 5,800.1 um2
   hand-off timing against sign-off        within 1.3 ps        within 1.7 ps
   ======================================  ===================  ===================

Not run
=======

``make reset-paths`` ran on neither ECO layout; it runs on the 1.1 placement in CI. The 1.3 ECO adds a
path from the ring reset pin to the first stage of the core domain's power-on synchronizer, which the
sign-off's crossing check judged (``crossings`` PASS in r18b).
