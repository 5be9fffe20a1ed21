=========================================================
r10: release 1.0, one full rebuild and sign-off
=========================================================

``make signoff`` ran once, in one invocation, on a fresh clone of commit cf6f922 with an empty
``build/`` and the locked limits as they stand since RTL freeze::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10

It rebuilt both levels from the committed files to GDS (the top's hold ECO included), ran the
sign-off command's whole run of each level with the release bars, so that nothing may be open, and
then the top's equivalence proof, flat timing, the project's own checks, the floorplan checks, the
withdrawn-macro check and the hand-off views with their timing check. The flow ran on 4 threads and
the sign-off on 10 cores.

The run ended with ``signoff: 16 passed, 0 failed`` after 3 h 22 min 54 s of wall time. Both levels
gave SIGNOFF PASS with the release bars: the slice with 30 checks (r10a) and the top with 31 (r10b),
``levels`` and ``faults`` included. Every own script passed (r10c). The design is signed off at
commit cf6f922.

Steps
=====

.. table::

   ============================  ==========  =====================================================================
   Step                          Wall time   Result                                                               
   ============================  ==========  =====================================================================
   ``sf_slice-final``            68 s        synthesis to GDS, 8,250 cells after synthesis
   ``sf_slice-views``            21 s        abstract and Liberty at SS, TT and FF
   ``sf_slice-signoff``          15 min 1 s  SIGNOFF PASS, 30 checks, release bars (r10a)
   ``sf_agent-final``            5 min 4 s   synthesis to GDS with the hold ECO
   ``sf_agent-views``            41 s        abstract and Liberty at SS, TT and FF
   ``sf_agent-signoff``          2 h 49 min  SIGNOFF PASS, 31 checks, release bars (r10b)
   ``equiv-top``                 14 s        1,567 of 1,567 compare points proven
   ``test-equiv-top``            92 s        the proof rejects a changed gate
   ``flat-timing``               20 s        pass, figures below
   ``own-checks``                9 s         scan shift of 4 and 24 chains, reset simulation, reset paths, SLVT 0%
   ``sf_slice-check-floorplan``  1 s         pass
   ``sf_agent-check-floorplan``  5 s         pass
   ``check-macros``              40 s        no file names the withdrawn shape
   ``handoff``                   92 s        26 files and the manifest, tree clean
   ``handoff-timing``            6 min 44 s  every figure within 5 ps of the sign-off
   ``test-handoff-timing``       25 s        the comparison rejects budgets counted from the edge
   ============================  ==========  =====================================================================

Flat timing of both levels (r10c) gave setup +51.9 ps (``func``) and +97.4 ps (``shift``) at SS,
and hold +10.7 ps at FF in both modes. The slices' ``core_clk`` registers are clocked 40.2 ps (SS)
and 15.1 ps (FF) before the top's, inside the 62.5 ps window. These equal r09b.

Both layouts are the ones of r09. The final DEF of each level is byte-identical to the one of r09,
and the GDS files differ only in their date stamps (every record compared, the date fields of
``BGNLIB`` and ``BGNSTR`` left out).

Sign-off figures
================

Slack in ps, setup / hold, from the whole runs of this rebuild, with 5% OCV and the specification's
uncertainty. Slice r10a, top r10b.

.. table::

   ========  =====  ==================  ==================  ==================
   Level     Mode   SS                  TT                  FF
   ========  =====  ==================  ==================  ==================
   sf_slice  func   +155.3 / +31.1      +255.5 / +18.1      +308.4 / +8.6
   sf_slice  shift  +5641.2 / +31.1     +5742.3 / +18.1     +5794.6 / +8.6
   sf_agent  func   +65.4 / +36.4       +240.9 / +21.0      +319.4 / +9.5
   sf_agent  shift  +110.5 / +36.4      +465.0 / +21.0      +657.5 / +9.5
   ========  =====  ==================  ==================  ==================

.. table::

   ===============================  ==================  ==================  ========================
   Figure                           sf_slice (r10a)     sf_agent (r10b)     Limit
   ===============================  ==================  ==================  ========================
   IR drop, VDD                     0.44%, 3.1 mV       1.57%, 11.0 mV      1.0% slice, 2.0% top
   IR drop, VSS                     0.42%, 2.9 mV       1.50%, 10.5 mV      1.0% slice, 2.0% top
   ``core_clk`` port skew           3.5 ps              45.6 ps             62.5 ps
   clock slew                       34.7 ps             34.9 ps             60 ps
   power, workload at TT            39.8 mW             178.6 mW
   router and DRC violations        0, 0                0, 0                0
   DRC windows, seed 0              36 of 144           173 of 864
   mutants, all and control         29 of 30, 19 of 20  28 of 30, 20 of 20  85% and 70%
   coverage, lines and branches     100%, 100%          100%, 100%          90%
   die area                         13,638 um2          83,812 um2          13,700 and 84,000 um2
   synthesized cells                8,242               24,527              17,000 slice ceiling
   record check                     19 of 19            20 of 20            within 2%
   ===============================  ==================  ==================  ========================

Every figure equals the one of r09a, r09c and r09d. The ``record`` check of each level compared the
run's figures with ``runs/signoff.csv`` and found none more than 2% away, so the file was not
recorded again.

DRC windows
===========

The sign-off command runs the kit's deck on a draw of the die's windows, which favours the windows
that hold more signal wires. Two further draws (``--seed 1`` and ``--seed 2``, each with its own
``--out``) ran on each final layout (r10d). Window centres were taken from the shapes of each
window's cut, and a window counts as new when no earlier draw had one within 3 um.

.. table::

   ========  =======  =================  ==================  ===========  ===========
   Level     Draw     Windows checked    New against the     Violations   Result
                                         draws before
   ========  =======  =================  ==================  ===========  ===========
   sf_slice  seed 0   36 of 144          36                  0            pass (r10a)
   sf_slice  seed 1   36 of 144          13                  0            pass
   sf_slice  seed 2   36 of 144          7                   0            pass
   sf_agent  seed 0   173 of 864         173                 0            pass (r10b)
   sf_agent  seed 1   173 of 864         73                  0            pass
   sf_agent  seed 2   173 of 864         61                  0            pass
   ========  =======  =================  ==================  ===========  ===========

Together the three draws checked 56 distinct windows of the slice and 307 of 864 of the top. No marker
outside the rules that stock blocks break too was found, so there was nothing to fix. The other
windows are still unchecked.

Findings on the landed design
=============================

Time of the top's timing audits
-------------------------------

The checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` share one timer session for each
mode at SS, which the sign-off command writes as ``timing/MODE/SS/audit.tcl`` with its log. In r09c
the two sessions ran side by side on one thread each for 2 h 35 min. A copy of the ``func`` session
was run again with a time stamp at each of its phases and at each port search (r10f), and stopped
early in its second pass. It ran on a machine busy with other runs, so its first pass took 85 min
against about 72 min for each of the two passes of r09c. The shares are what matters:

.. table::

   ==============================================  ==================  =====================
   Phase                                           Searches            Time
   ==============================================  ==================  =====================
   libraries, layout, parasitics, constraints,     1                   16 min (10 in r09c)
   first full timing (6 min of it)
   paths between each pair of clocks               4                   1.5 min
   ``core_clk`` registers to ``core_clk``, setup   2                   17 min
   and hold, from the clock pins of all its
   registers (13,721 endpoints)
   one search from each input port                 356                 58 min, 9.7 s each
   one search to each output port                  725                 2 s in all
   the same again after the exceptions             as above            as above
   ==============================================  ==================  =====================

So the time goes into the searches that start from an input port: the timer searches again from
each of the top's 356 inputs, for about 10 s each on this design, twice, while the
725 searches that end at an output take milliseconds. ``test_mode`` (116 s) and ``core_rst_n``
(109 s) are the longest, because they reach every register. The search from all the registers of
``core_clk`` takes 17 min in each pass. The exceptions play no part: the first pass runs with every
exception held back, and of our six only the two reset bounds start at input ports. To test whether the
budgets' reference pin slows the search, the same port searches were timed in a session of their own
with the SDC as written and again with every input delay given as a plain number against
``core_clk`` (the budget plus the mean arrival, 431.2 ps at SS). Both took 10 to 15 s per port. The
time therefore follows the number of input ports and the size of the design, not our constraints
or netlist, and nothing was changed. The slice, with 77 inputs and 2,063 registers against the
top's 6,830, spends under 6 min in the same sessions (r10a).

Top equivalence with the RTL
----------------------------

The sign-off's ``rtl`` check proves 21,710 of the top's 21,715 compare points and compares the
other five, the pending table's occupancy counters, over 20,000 random cycles (r10b gives the same
note as r09c). The equivalence tool of ``tools/`` now proves the routed top netlist equal to the
RTL (``make equiv-top``, r10e), with the slices and payload macros as boxes compared at their pins:
1,567 of 1,567 compare points (701 outputs, 524 box pins, 342 clock-gate pins) proven, none
undecided, in 29 s. That proof compares outputs rather than registers, so the occupancy counters
are not compare points of their own. They are proven through their only exit from the design, the
STATUS register read on ``ring_out_data``. A proof that pairs every register could not run,
because synthesis removed 28 unread register bits of the ingress buffers, and it ended with no
answer. ``make test-equiv-top`` changes the gate at the D pin of ``u_pending_table.occupancy[1]``
in a copy of the netlist, and the proof finds the difference at ``ring_out_data[25]``.

Clock insertion delay
---------------------

Walking the ``core_clk`` tree of both levels on the r09 layouts (identical to these) at SS with
the sign-off's parasitics gives a mean insertion of 202.0 ps in the slice and 461.6 ps at the top,
with the 5% late derate. The slice's tree has three levels from its pin (a ``BUFx12`` root, four
branch buffers and 66 leaf buffers), which is the least that 2,063 flops at about 30 a leaf allow.
The top's flops are six to eight cells from its pin. The root has a fanout of two, the trunk below
it stays narrow (fanouts of 2 to 7 down to depth 5), and each of the 112 ``ICGx1`` gates drives one
``BUFx12`` ahead of its leaves, with the ungated branches padded to the same depth. Cells make up
84% of the top's insertion and wires 16%, and the trunk already runs on M6 and M7.

The insertion can come down without losing skew or hold. With every tree buffer and gate swapped
for its LVT twin in place (same footprint, same wires), the timer gives a mean of 362.7 ps at the
top (-99 ps) and 160.7 ps in the slice (-41 ps), port skew 35.6 ps instead of 45.6 ps, top setup
+73.4 ps instead of +65.4 ps and hold at FF +11.5 ps and +10.1 ps instead of +9.5 ps and +8.6 ps. A
second step, gates that drive their leaves directly and a stronger, wider trunk, is estimated from
the library tables to bring the top to about 260 to 300 ps. Neither was made for this release.
Both levels would have to change in one rebuild, since a change to the slices alone leaves them
about 81 ps ahead of the top, outside the 62.5 ps window, and a rebuilt tree needs its hold repaired
again. The tree stays as it is, and the integration notes give the insertion that the chip must
balance against.

Surviving mutants
-----------------

The four survivors of the two draws were each applied to a copy of the RTL, the slice ones in all
four slices, with a probe that folds every valid top output in every cycle. Each bench run gave
the same fold as the clean RTL. No new test was written, because none can show them at the top's
ports. The verification plan now states the exact reason for each. Two of them do change a slice
port (``res_err_way`` in results without an error, and the injection double flag if
``inj_double`` changed while the slice is armed), but the top never passes that change on.

Hand-off
========

``make handoff`` wrote the views of both levels with their manifest, and ``make handoff-timing``
read each hand-off SDC with the hand-off netlist and SPEF in OpenROAD at SS and FF and compared
the slack with this run's sign-off:

.. table::

   ========  =====  ======  =================  =================  ==========================
   Level     Mode   Corner  Setup, sign-off /  Hold, sign-off /   Largest endpoint
                            hand-off (ps)      hand-off (ps)      difference (ps)
   ========  =====  ======  =================  =================  ==========================
   sf_slice  func   SS      155.3 / 155.4      31.1 / 31.1        0.1
   sf_slice  func   FF      308.4 / 308.5      8.6 / 8.6          0.1
   sf_slice  shift  SS      5641.2 / 5641.3    31.1 / 31.1        0.1
   sf_slice  shift  FF      5794.6 / 5794.7    8.6 / 8.6          0.1
   sf_agent  func   SS      65.4 / 65.4        36.4 / 36.4        2.7
   sf_agent  func   FF      319.4 / 318.8      9.5 / 9.5          0.6
   sf_agent  shift  SS      110.5 / 110.5      36.4 / 36.4        2.7
   sf_agent  shift  FF      657.5 / 657.5      9.5 / 9.5          0.6
   ========  =====  ======  =================  =================  ==========================

Each hand-off SDC gives the port delays from the clock edge at the block's clock pin, the budget
plus (inputs) or minus (outputs) that corner's mean clock arrival at the registers, late for the
maximum and early for the minimum. The 2.7 ps at the top comes from the sign-off counting from one
register near the mean, whose OCV spread is wider than the average. ``make test-handoff-timing``
sees the comparison fail on an SDC whose budgets count from the clock edge (setup 137.4 ps and hold
172.1 ps away from the sign-off). The TT files are written but were not timed.

Faults
======

Each level's whole run planted the design's own faults in a copy of the project:

* ``withdrawn_shape`` (slice): the way wrapper instantiates the withdrawn shape, and the
  withdrawn-macro check fails with ``rtl/lib/sf_way_ram.sv names the withdrawn macro``.
* ``no_one_cycle_bypass`` (slice): the r+2 forward is removed, and the bench fails (``workload``:
  an unexpected FORWARD to peer 0, because a younger same-set lookup compared against the old
  word).
* ``no_flush_after_core_reset`` (top): the peer ports send no FLUSH after a core reset, and the
  bench fails (``workload``: no FLUSH to peers 11111111 one cycle after the reset ends).

Still open
==========

Nothing in ``signoff/pending``. Not judged, or estimated:

* timing through the way and payload macros, whose views are typical only;
* the DRC windows outside the three draws (557 of the top's 864 and 88 of the slice's 144);
* transistor-level LVS, for which the kit has no deck, and dynamic IR drop;
* the four surviving mutants, which no port of the top can show;
* the five occupancy counters as compare points of their own in the RTL match;
* the via resistance in the router's own extraction, which flat timing and the timing views read;
* the lower clock insertion that LVT tree cells would give, left for a later release.
