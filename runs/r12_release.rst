=========================================================
r12: release run of the 1.1 candidate
=========================================================

``make signoff`` ran once, in one invocation, on a fresh clone of commit 696a7c3 with an empty
``build/``, an empty ``HOME`` and a clean environment::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10

It rebuilt both levels from the committed files to GDS with the designed ``core_clk`` trees of r11,
ran the sign-off command's whole run of each level with the release bars, and then the top's
equivalence proof, flat timing, the insertion walk, the project's own checks, the floorplan checks,
the withdrawn-macro check and the hand-off views with their timing check. The flow ran on 4 threads
and the sign-off on 10 cores. Both layouts are byte-identical in their DEF to the rebuild of r11b.

The run ended with ``signoff: 15 passed, 3 failed`` after 2 h 1 min 44 s of wall time, against
3 h 23 min for release 1.0. The slice gave SIGNOFF PASS with the release bars and 30 checks (r12a).
The top gave SIGNOFF FAIL: 30 checks passed and ``gatesim`` failed (r12b). The two other failed
steps were the project's own: ``test-equiv-top``, whose gate changer could not change the gate at the
occupancy counter, and ``handoff-timing``, where the hand-off SDC missed the sign-off by up to 31 ps at
the top. Both scripts were mended afterwards and passed on this run's build (r12d). The release 1.1
candidate is not signed off.

Steps
=====

.. table::

   ============================  ==========  ======================================================================
   Step                          Wall time   Result
   ============================  ==========  ======================================================================
   ``sf_slice-final``            55 s        synthesis to GDS
   ``sf_slice-views``            15 s        abstract and Liberty at SS, TT and FF
   ``sf_slice-signoff``          13 min 8 s  SIGNOFF PASS, 30 checks, release bars (r12a)
   ``sf_agent-final``            3 min 20 s  synthesis to GDS with the designed tree and the hold ECO
   ``sf_agent-views``            49 s        abstract and Liberty at SS, TT and FF
   ``sf_agent-signoff``          1 h 27 min  SIGNOFF FAIL, 30 checks passed, ``gatesim`` failed (r12b)
   ``equiv-top``                 19 s        1,567 of 1,567 compare points proven
   ``test-equiv-top``            4 s         failed: no twin for the ``AOI211x1`` at the counter
   ``flat-timing``               21 s        pass, figures below
   ``clock-insertion``           6 min       pass, figures below
   ``test-clock-insertion``      0 s         the check rejects both bad cases
   ``own-checks``                13 s        scan shift of 4 and 24 chains, reset simulation, reset paths, SLVT 0%
   ``sf_slice-check-floorplan``  1 s         pass
   ``sf_agent-check-floorplan``  7 s         pass
   ``check-macros``              30 s        no file names the withdrawn macro
   ``handoff``                   1 min 42 s  views of both levels with their manifest
   ``handoff-timing``            6 min 42 s  failed: the top's files up to 31 ps from sign-off
   ``test-handoff-timing``       28 s        the comparison rejects budgets counted from the clock edge
   ============================  ==========  ======================================================================

Gate-level simulation from random states
========================================

*Added after r13:* the diagnosis below was wrong. A trace of the first ring edges showed that the
node is in reset from the third edge, as the interface states, and that the testbench judged the
output of the second edge, which the interface does not define at power-up. The fault was in the
testbench, and the ANDed copy below would have dropped a message that the interface passes on
(``runs/r13_powerup.rst``).

The top's ``gatesim`` check failed 12 of its 24 items: every test on the final netlist from random
starting states 1 and 3, each with the same first error::

   ERROR at 28000: ring: output 0xd4587487833d while the ring node is in reset

The reset pin is low from time 0. The testbench takes the node to be in reset at a ring edge once the
pin was low two edges earlier, and from the third edge on it fails a high ``ring_out_valid`` that
follows an edge in reset. In the RTL, ``ring_out_valid`` is a plain register that the synchronized
reset (the second stage of ``sf_reset_sync``) clears at a clock edge. When the first stage starts
released, the second stage asserts only after the second edge, the register is cleared at the third,
and the value that the testbench reads at the third edge is the one loaded at the second, from the
random ``response_pending``. The core's ``reqC_ready``, ``cplC_valid`` and ``snpP_valid`` are ANDed
with the synchronized reset for this reason, and ``ring_out_valid`` is not.

The same test (``latency``) was run from random states 1 to 80 on each build, with the sign-off's own
simulation binaries:

.. table::

   ======================================  =========================  ==========
   Build                                   Random states that fail    Of
   ======================================  =========================  ==========
   RTL (r12 bench)                         31, 34                     80
   synthesized top (r12)                   11, 46, 65                 80
   final netlist of release 1.0 (r10)      61, 75                     80
   final netlist of release 1.1 (r12)      1, 3                       12
   RTL with ``ring_out_valid`` ANDed       none                       80
   with the synchronized reset (a copy,
   not in the design)
   ======================================  =========================  ==========

The fault is therefore in the RTL. A netlist only changes which random states show it, since the
starting value that one random state gives each register depends on the netlist, and the sign-off
draws states 1, 2 and 3. Release 1.0's final netlist passed those three by chance. The fix is the one-line
change in the copy above, a change to the RTL that release 1.1 was not to make, so it was not made.
``signoff/pending`` lists the failing items, and the release 1.1 candidate is not signed off.

Figures
=======

.. table::

   ============================================  ==================  ==================  ==========
   Figure                                        Release 1.0 (r10)   1.1 candidate       Run
   ============================================  ==================  ==================  ==========
   slice setup, func, SS / TT / FF               +155.3 / +255.5 /   +185.7 / +281.9 /   r12a
                                                 +308.4 ps           +322.1 ps
   slice hold, func, SS / TT / FF                +31.1 / +18.1 /     +25.1 / +14.0 /     r12a
                                                 +8.6 ps             +7.4 ps
   top setup, func, SS / TT / FF                 +65.4 / +240.9 /    +87.4 / +285.4 /    r12b
                                                 +319.4 ps           +352.4 ps
   top hold, func, SS / TT / FF                  +36.4 / +21.0 /     +36.2 / +22.8 /     r12b
                                                 +9.5 ps             +11.8 ps
   top setup, shift, SS                          +110.5 ps           +234.7 ps           r12b
   flat setup, func SS and shift SS              +51.9, +97.4 ps     +75.0, +222.6 ps    r12c
   flat hold, FF, both modes                     +10.7 ps            +11.9 ps            r12c
   top registers, mean insertion, SS, late       461.6 ps            251.7 ps            r12c
   top registers, min to max, SS, late           411.7 to            208.1 to            r12c
                                                 494.2 ps            289.5 ps
   top depth, cells from pin to register         6 to 8              4 to 5              r12c
   slice registers, mean insertion, SS,          202.0 ps            160.9 ps            r12c
   late, own pin
   slices against the top, flat, SS / FF         -40.2 / -15.1 ps    +12.8 / +16.6 ps    r12c
   port skew, sign-off, top SS / slice           45.6 / 3.5 ps       30.2 / 3.1 ps       r12a, r12b
   worst corner
   clock slew at registers, TT, top              34.9 ps             37.7 ps             r12b
   power, TT, workload                           178.6 mW            178.4 mW            r12b
   clock network power, top and four             1.48 + 4 x 0.85     1.67 + 4 x 0.84     r12a, r12b
   slices                                        = 4.9 mW            = 5.0 mW
   static IR drop, VDD / VSS, slice              0.44 / 0.42%        0.52 / 0.42%        r12a
   static IR drop, VDD / VSS, top                1.57 / 1.50%        1.57 / 1.51%        r12b
   top cells in the layout                       42,423              40,450              r12b
   top wire length                               343,662 um          332,550 um          r12b
   hold buffers of the ECO                       119                 76                  r12
   record check, slice / top                     19 of 19,           19 of 19,           r12a, r12b
                                                 20 of 20            20 of 20
   ============================================  ==================  ==================  ==========

The worst setup path of the top moved from ``gen_result[2].u_queue.head[87]`` to
``gen_result[3].u_queue.count[2]`` (+65.4 ps) to ``u_registers.hit_event[0]`` to
``u_registers.counter[127]`` (+87.4 ps), and its worst hold path at FF from
``gen_result[2].u_queue.gen_slot[1].stored[89]`` to ``gen_slot[2].stored[111]`` (+9.5 ps) to the
scan input of ``u_dispatch.gen_lookup[2].stored_meta[2]`` (+11.8 ps). The slice's worst setup path
moved from ``lk_valid`` to ``u_stages.pending[47]`` (+155.3 ps) to ``g_way[1].u_check.raw[21]`` to
``error_uncorrectable`` (+185.7 ps), and its worst hold from the write data of way 6 (+8.6 ps) to
``scan_in[0]`` at ``g_way[0].u_check.raw[39]`` (+7.4 ps). The top's timing audits took 84 min
against 172 min, with the same constraints and endpoints (29,432 timed, 3,922 excepted).

Insertion walk
==============

``make clock-insertion`` read each level's sign-off layout and SS and FF extraction (r12c):

.. code-block:: text

   level     corner  regs     min    mean     max       depth  buf  inv  icg    R/L/SL port regs farthest
   sf_slice  SS      2063   156.6   160.9   164.6    3/3.00/3   68    0    0    0/68/0       227      3.7
   sf_slice  FF      2063    88.5    92.4    96.6    3/3.00/3   68    0    0    0/68/0       227      3.1
   sf_agent  SS      6698   208.1   251.7   289.5    4/4.88/5  304    0  112   0/416/0       981     34.8
   sf_agent  FF      6698   125.2   152.3   178.7    4/4.88/5  304    0  112   0/416/0       981     19.3
   SS slices against top: mean +40.3 ps (window 62.5 ps)
   FF slices against top: mean +28.8 ps (window 62.5 ps)

The walk adds the slice's own insertion, measured from its pin with the ``BUFx4`` driver that its
constraints assume, to the top's arrival at each slice pin. The slice taps drive the pins faster than
that, so flat timing, which times both levels as one, puts the slices 12.8 ps (SS) and 16.6 ps (FF)
after the top. The specification's derivation expected about 230 ps at the top, and the run gives
251.7 ps. The cluster buffers and the taps with the most loads take 10 to 20 ps more than the
estimate.

After the run (r12d, r12e)
==========================

The two mended scripts ran again on this run's build. ``make test-equiv-top`` rejected the changed
gate (an ``AOI211x1`` made an ``OAI211xp5``). ``make handoff handoff-timing`` wrote the hand-off SDC
from the register nearest the mean, as the sign-off counts, and every worst setup and hold slack and
every endpoint came within 1.9 ps of the sign-off's at SS, TT and FF, both modes and both levels.
More DRC draws ran on the same layouts with ``--only drc --seed 1`` and ``--seed 2`` on each level,
with 0 violations. With the release run's draw they cover 56 of the slice's 144 windows and 306 of
the top's 864, counted by their centres.

Not run
=======

* The whole sign-off was not repeated after the two scripts were mended. Both ran only on this
  run's build.
* The ring node's RTL was not changed. The fixed copy ran only in the RTL testbench, from 80 random
  states of the latency test and state 31 of four more tests.

