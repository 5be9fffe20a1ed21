===========================
Snoop-filter agent releases
===========================

Release 1.3
===========

Release 1.3 mends two reset faults of the top, as a functional ECO on the routed
top of release 1.2. A peer port no longer sends a further FLUSH while its
earlier one is unanswered, so any number of core resets in a row leaves its
count of outstanding snoops exact. Power-on is decided in the core domain alone,
from both reset pins seen low at three core edges in a row, and the ring node
clears its request toggle in every ring reset while the core domain performs
nothing as long as it sees that reset. A ring reset close to a core reset
therefore no longer replays the last register access, and pins that are never
low together no longer clear the peer counts. The interface's section Resets
gives the behaviour. Ports, pins and their order, registers, outline,
floorplan, macro placement, clock tree and power grid are those of release 1.2,
and the slices are not touched. It is taken from commit d2c4814, at which
``make signoff`` rebuilt both levels of release 1.1 from an empty ``build/``,
found the 1.1 and 1.2 tops' final DEFs equal to the signed-off ones, applied the
ECO and signed off the slice and the 1.3 top in one run with the release bars
(r18). Both gave SIGNOFF PASS, and ``signoff/pending`` is empty.

What changed
------------

* ``eco/reset_faults_rtl.patch`` changes ``sf_snoop_port`` (the FLUSH-unanswered
  flag and the reset value of the FLUSH pending flag), ``sf_reset_control``
  (power-on from both pins, the ring domain's copy of the core reset removed),
  ``sf_ring_node`` (the request toggle cleared by the ring reset),
  ``sf_registers`` (no access while the ring reset is seen, the acknowledge
  toggle following the request toggle) and their connections in ``sf_agent``.
  ``eco/reset_faults_tb.patch`` adds the cases to the testbench and the
  scoreboard. ``make`` applies both after the patches of release 1.2, to a copy
  in ``build/eco_reset/``.
* ``flow/sf_agent_reset_eco/reset_eco.tcl`` applies the change to the 1.2 top's
  final database, from edits that ``scripts/eco_reset_faults.py`` plans from its
  netlist: 83 cells added beside what they drive, 7 removed, 30 pins moved and
  205 nets routed again, incrementally. No 1.2 cell moves or changes size, and
  repair added no buffer.
* ``signoff/sf_agent_reset_eco.toml`` signs off the 1.3 top against the same
  limits, with a frozen table against the 1.2 top that keeps ports, pins, pin
  order, outline, placement and clock tree, the 12 new registers and 7 removed
  cells being its listed exceptions, and goals on the ECO's size. Its two design
  faults put each mend back to the behaviour of 1.2, and the bench catches both.
* ``make signoff`` holds the rebuilt 1.1 and 1.2 tops' final DEFs to their
  recorded hashes and runs the project's own checks on the 1.3 layout.

.. table:: Figures of release 1.3 against release 1.2

   ========================================  ================  ================  ===========
   Figure                                    Release 1.2       Release 1.3       Run
   ========================================  ================  ================  ===========
   sign-off verdict, release bars            PASS, PASS        PASS, PASS        r18a, r18b
   cells added, removed, resized, moved      63, 0, 0, 0       83, 7, 0, 0       r18b
   nets rerouted                             145               205               r18b
   setup slack, SS, ``func`` and ``shift``   +38.8, +234.5 ps  +39.2, +234.8 ps  r18b
   setup slack, FF, ``func`` and ``shift``   +352.3, +714.9    +351.1, +715.1    r18b
                                             ps                ps
   hold slack, SS and FF, both modes         +36.4, +11.6 ps   +36.4, +11.6 ps   r18b
   flat timing, setup SS ``func`` and        +28.4, +222.4;    +28.5, +222.6;    r18c
   ``shift``; hold FF                        +11.9 ps          +12.0 ps
   top registers, mean insertion, SS         252.0 ps          252.1 ps          r18c
   slices against the top, flat, SS and FF   +12.5, +16.4 ps   +12.5, +16.4 ps   r18c
   port registers from the mean, top and     30.3, 3.1 ps      30.4, 3.1 ps      r18a, r18b
   slice
   power in the workload, TT                 178.45 mW         178.47 mW         r18b
   static IR drop, VDD and VSS, top          1.57%, 1.51%      1.57%, 1.51%      r18b
   SLVT share, both levels                   0%                0%                r18c
   placed cells of the top                   40,513            40,589            r18c
   cell area of the top                      5,790.0 um2       5,800.1 um2       r18b
   latency, throughput                       10, 1.995         10, 1.995         r18b
   ========================================  ================  ================  ===========

Known limitations of release 1.3
--------------------------------

* DRC is judged on the windows that the sign-off draws. Of the 70 windows in
  which either ECO changed anything since the 1.1 top, the release run's draw
  and nine further seeds reached 67, and 592 of the die's 864, with no
  violation. Windows c32 r20, c20 r22 and c29 r23 are unchecked (r18).
* The metastability margins of the resets and of the register handshake rest
  on the specification's argument and a review, since the simulators resolve
  every synchronizer the same way.
* The FLUSH boundary at the end of a core reset is tested for one reset width
  and one peer.
* The bench's ``random`` run fails from seeds 12 and 22, with 2 and 4 orders of
  same-set lookups still open in its scoreboard when the agent is idle, on
  release 1.2 and 1.3 alike. The cause has not been traced. The sign-off runs
  seeds 1 and 2.
* The limitations of releases 1.2 and 1.1 below still apply, except the two
  reset faults, which release 1.2 and all earlier releases have.

Release 1.2
===========

Release 1.2 adds two controls of the seven event counters and a revision field
to the register block, as a functional ECO on the routed top of release 1.1.
CONTROL bit 1 holds every counter and bit 2 clears them, and ID[11:8] reads 1,
so ID reads 0x5F0A_0108 at 8 ways. The interface's section Counters gives the
rules at the counters' update edge, and the integration notes tell software how
to use them. Ports, pins and their order, outline, floorplan, macro placement,
clock tree and power grid are those of release 1.1, and the slices are not
touched. It is taken from commit e60a3e4, at which ``make signoff`` rebuilt both
levels of release 1.1 from an empty ``build/``, found the 1.1 top's final DEF
equal to the one that release 1.1 signed off, applied the ECO and signed off the
slice and the ECO top in one run with the release bars (r16). Both gave SIGNOFF
PASS, and ``signoff/pending`` is empty.

What changed
------------

* ``eco/counter_controls_rtl.patch`` changes ``sf_registers`` alone: the hold
  register, the hold's gating of the registered event bits ahead of the
  counters' adders, the clear in the counters' synchronous reset, the read-back
  of CONTROL bit 1 and the revision in ID. ``eco/counter_controls_tb.patch``
  adds the cases to the testbench and the reference model. ``make`` applies both
  to a copy in ``build/eco/``. ``rtl/`` and ``tb/`` are those of release 1.1.
* ``flow/sf_agent_eco/counter_eco.tcl`` applies the change to the 1.1 top's
  final database, from edits that ``scripts/eco_counter_controls.py`` plans from
  its netlist: 42 planned cells and 21 buffers of repair, 63 in all, placed
  beside what they drive. No 1.1 cell moves, and none is removed or resized. 145
  nets are routed again, incrementally.
* ``signoff/sf_agent_eco.toml`` signs off the ECO top against the same limits
  as the 1.1 top, with a frozen table that keeps the 1.1 ports, pins, pin order,
  outline, placement and clock tree, the new hold register being its one
  exception, and goals on the ECO's size.
* ``make signoff`` holds the rebuilt 1.1 top's final DEF to its recorded hash
  and runs the project's own checks on the ECO layout: the equivalence of the
  ECO netlist with the patched RTL, flat timing, the insertion walk, scan shift,
  the four-state reset check, power-up states of both netlists, SLVT share,
  floorplan and the hand-off views of release 1.2 with their timing.
* ``make counter-edges`` checks the counters at the exact edge of a write, in a
  unit bench of the register block, in CI.

.. table:: Figures of release 1.2 against release 1.1

   ========================================  ================  ================  ===========
   Figure                                    Release 1.1       Release 1.2       Run
   ========================================  ================  ================  ===========
   sign-off verdict, release bars            PASS, PASS        PASS, PASS        r16a, r16b
   cells added, removed, resized, moved                        63, 0, 0, 0       r16b
   nets rerouted                                               145               r16b
   setup slack, SS, ``func`` and ``shift``   +87.4, +234.7 ps  +38.8, +234.5 ps  r16b
   setup slack, FF, ``func`` and ``shift``   +352.4, +715.1    +352.3, +714.9    r16b
                                             ps                ps
   hold slack, SS and FF, both modes         +36.2, +11.8 ps   +36.4, +11.6 ps   r16b
   ``hit_event[0]`` to ``counter[127]``,     +75.0 ps          +74.6 ps          r16
   router's view at SS
   flat timing, setup SS ``func`` and        +75.0, +222.6;    +28.4, +222.4;    r16c
   ``shift``; hold FF                        +11.9 ps          +11.9 ps
   top registers, mean insertion, SS         251.7 ps          252.0 ps          r16c
   slices against the top, flat, SS and FF   +12.8, +16.6 ps   +12.5, +16.4 ps   r16c
   port registers from the mean, top and     30.2, 3.1 ps      30.3, 3.1 ps      r16a, r16b
   slice
   power in the workload, TT                 178.4 mW          178.4 mW          r16b
   static IR drop, VDD and VSS, top          1.57%, 1.51%      1.57%, 1.51%      r16b
   SLVT share, both levels                   0%                0%                r16c
   placed cells of the top                   40,450            40,513            r16b
   cell area of the top                      5,783.6 um2       5,790.0 um2       r16b
   latency, throughput                       10, 1.995         10, 1.995         r16b
   ========================================  ================  ================  ===========

The new worst setup paths run from the hold register to the counters' top bits,
because the register's leaf, the nearest ungated one on the east branch of the
tree, clocks it about 50 ps after the counters that it gates, and its output
reaches 26 gates through an inverter and two buffers. The worst, to bit 31 of
COUNT_BACK_INVALIDATIONS, keeps 38.8 ps at SS. The 1.1 worst path, which review
finding E2 protects, keeps its gates.

Known limitations of release 1.2
--------------------------------

* DRC is judged on the windows that the sign-off draws. The release run's draw
  and 14 further seeds checked 43 of the 44 windows in which the ECO changed
  anything (review finding E1), and 712 of the die's 864, with no violation.
  Window c29 r23 at the north edge, which holds only a stretch of a repair
  buffer's net of the counters' new reset, is still unchecked, and ``make
  eco-drc-draws`` fails until a seed draws it (r16).
* The sign-off's draw of mutants took none from the new lines of the register
  block. Eleven hand-made faults of the new logic were each caught by the
  ``registers`` run or the unit bench (verification plan, section Counter
  controls).
* The limitations of release 1.1 below still apply.

Release 1.1
===========

Release 1.1 replaces the ``core_clk`` trees of release 1.0 with trees designed
from the floorplan, and corrects the testbench's judgement of the ring output at
power-up. It changes no RTL, constraint or floorplan, so the function, the pins,
the macro placement and the hand-off views' form are those of release 1.0. It is
taken from commit aa64811, at which ``make signoff`` rebuilt both levels from an
empty ``build/`` in one run with the release bars (r14). Both levels gave
SIGNOFF PASS, and ``signoff/pending`` is empty.

What changed
------------

* The top's ``core_clk`` tree is built by ``flow/sf_agent/clock_trunk.tcl``
  ahead of the tree builder: a ``BUFx24`` root under the clock port, two
  ``BUFx16f`` branches, ten ``BUFx24`` taps along the spine, the 112 clock gates
  (sized ``ICGx2`` or ``ICGx5``) and 21 ``BUFx4`` cluster buffers of the ungated
  registers at one level, and ``BUFx12f`` leaf buffers by cluster. The four
  slice clock pins have a root and taps of their own. The tree builder builds
  only the ``ring_clk`` tree. The Snoop-filter agent specification, section Clock
  trees, gives the structure and its sizes.
* Both levels build their clock trees from LVT cells.
* The top's clock tree cells and nets are kept from the timing repairs that
  follow the tree.
* The testbench judges the ring output from the fourth ring edge with the reset
  pin low at power-up, the first edge that the interface defines. The first
  release run of this release (r12) failed the top's gate-level runs from random
  states 1 and 3, because the testbench judged the output of the second edge,
  which comes from the ring node's random start (review R17,
  ``runs/r13_powerup.rst``). The RTL did not change.
* The Snoop-filter agent interface, section Resets, gives the first defined cycle
  of each output at power-up.
* ``make powerup-states`` runs every bench run from random power-up states on
  the RTL in CI, and ``make signoff`` runs the synthesized and final netlists the
  same way. ``make reset-xcheck`` checks each output from the cycle in which the
  interface defines it.
* ``make clock-insertion`` walks the routed ``core_clk`` tree of each level at SS
  and FF with the sign-off's parasitics, and fails when the slices' registers
  are more than 62.5 ps from the top's mean arrival. It is part of ``make
  signoff``.
* ``make handoff-timing`` times the TT hand-off SDC files as well, and the
  hand-off SDC counts the port budgets from the register nearest the mean
  arrival, with its own early and late arrival, as the sign-off does.
* ``runs/signoff.csv`` holds the recorded figures of the new layouts.

.. table:: Figures of release 1.1 against release 1.0

   ========================================  ===============  ================  ===========
   Figure                                    Release 1.0      Release 1.1       Run
   ========================================  ===============  ================  ===========
   sign-off verdict, release bars            PASS, PASS       PASS, PASS        r14a, r14b
   top registers, mean insertion, SS, late   461.6 ps         251.7 ps          r14c
   slice registers, mean insertion, SS,      202.0 ps         160.9 ps          r14c
   late, from the slice pin
   slices against the top, SS and FF         -40.2, -15.1 ps  +12.8, +16.6 ps   r14c
   port registers from the mean, slice and   3.5, 45.6 ps     3.1, 30.2 ps      r14a, r14b
   top
   setup slack, ``func``, SS, slice and top  +155.3, +65.4    +185.7, +87.4     r14a, r14b
                                             ps               ps
   hold slack, FF, slice and top             +8.6, +9.5 ps    +7.4, +11.8 ps    r14a, r14b
   flat timing, setup SS and hold FF         +51.9, +10.7 ps  +75.0, +11.9 ps   r14c
   power in the workload, TT                 178.6 mW         178.4 mW          r10b, r14b
   clock network's power (top tree and four  4.9 mW           5.0 mW            r10b, r14b
   slice trees)
   static IR drop, VDD, slice and top        0.44%, 1.57%     0.52%, 1.57%      r14a, r14b
   SLVT share, both levels                   0%               0%                r14c
   hold buffers of the top's ECO             119              76                r10, r14
   whole top sign-off run                    2 h 49 min       1 h 19 min        r10b, r14b
   ========================================  ===============  ================  ===========

Known limitations of release 1.1
--------------------------------

* The ``ring_clk`` registers arrive in two groups about 40 ps apart, inside the
  500 ps of the ring ports.
* The leaf buffers of the top's tree are clustered by the tree script, not by
  the tree builder, which built two or three levels below a gate.
* The slice's static IR drop on VDD rose to 0.52% at a leaf buffer of its LVT
  tree, against its 1.0% share.
* The netlists run from 8 random power-up states for every bench run and 160 for
  the ``latency`` run, against 48 and 160 on the RTL, because a gate-level
  ``ecc`` run takes minutes.
* The other limitations of release 1.0 below still apply, except the one on the
  clock insertion delay.

Release 1.0
===========

Release 1.0 is the first release of the snoop-filter agent, built for ASAP7 at
800 MHz at the slow corner. It is the top ``sf_agent`` with four hardened
``sf_slice`` partitions, 8 ways of ``fakeram_256x64`` per slice and two
``fakeregfile_32x46`` payload macros, 34 macros in all. It is taken from
commit cf6f922, at which ``make signoff`` rebuilt both levels from an
empty ``build/`` and signed them off with the release bars in one run (r10), and
``make handoff`` at that commit builds its views.

Contents
--------

The release holds the SystemVerilog of both levels with the macro, clock-gate
and synchronizer wrappers, the self-checking testbench and its reference model,
the Murphi models of the protocol and the slice pipeline, the constraints of both
modes, the flow scripts from synthesis to GDS with the top's hold ECO, the
sign-off configurations and the documents. Routed databases, GDS, SPEF and logs
are build results and are not part of the repository.

.. table:: Hand-off views, for each level

   ==========  ======================================================
   View        Content
   ==========  ======================================================
   manifest    the commit, and every file with the stage that wrote it
               and its SHA-256
   GDS         merged layout, the top with the slices and all macros
   LEF         abstract with pins, supply pins and obstructions
   Liberty     timing model at SS, TT and FF
   netlist     routed Verilog with the scan chains
   SPEF        parasitics, one file for SS, TT and FF
   SDC         ``func`` and ``shift`` at each corner, with the port
               budgets as plain numbers
   ==========  ======================================================

The Snoop-filter agent integration notes describe each view, and the
Snoop-filter agent hand-off note gives the macro placement.

Figures
-------

Timing is at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV and
40 ps of setup uncertainty. Each figure names its run, and the run table in
``runs/`` gives each run's commit.

.. table:: Main figures of release 1.0

   ===================================  ================  ==============  ==============  ===========
   Figure                               Limit             sf_slice        sf_agent        Run
   ===================================  ================  ==============  ==============  ===========
   sign-off verdict, release bars       SIGNOFF PASS      PASS            PASS            r10a, r10b
   setup slack, ``func``, SS            at least 0        +155.3 ps       +65.4 ps        r10a, r10b
   hold slack, FF, both modes           at least 0        +8.6 ps         +9.5 ps         r10a, r10b
   flat timing, setup SS and hold FF    at least 0                        +51.9 ps,       r10c
                                                                          +10.7 ps
   ``core_clk`` port registers from     at most 62.5 ps   2.4 ps          45.6 ps         r10a, r10b
   the mean arrival, SS
   static IR drop, VDD and VSS          1.0% and 2.0%     0.44%, 0.42%    1.57%, 1.50%    r10a, r10b
   power in the workload, TT                              39.8 mW         178.6 mW        r10a, r10b
   ingress-to-snoop latency             at most 11                        10 cycles       r10b
   requests per cycle, workload         at least 1.99                     1.995           r10b
   SLVT share                           at most 32%       0%              0%              r10c
   synthesized cells                                      8,242           24,527          r10a, r10b
   die                                                    79.92 x         359.694 x       r10a, r10b
                                                          170.64 um       233.010 um
   mutants caught, all and control      26 of 30,         29 of 30,       28 of 30,       r10a, r10b
                                        14 of 20          19 of 20        20 of 20
   line and branch coverage             90%               100%, 100%      100%, 100%      r10a, r10b
   ===================================  ================  ==============  ==============  ===========

The top's IR limit covers the drop from the bumps to the slice pins, and the
slice's the drop from its pins to its cells, so that the two add up to at most
3% per rail. The latency was measured on requests accepted on both edge
parities.

Known fault
-----------

Release 1.0's testbench judges the ring output at the third ring edge after
power-up as if the ring node had been in reset at the second, an edge that the
interface does not define at power-up (review R17, found after the release).
From a start in which the ring reset synchronizer starts released and the node
starts waiting for an acknowledge, ``ring_out_valid`` is high in the cycle after
the second edge, and the testbench fails. With the sign-off's simulator this
happens from random states 31 and 34 of 80 on the RTL and 61 and 75 of 80 on
release 1.0's final netlist. The release run drew states 1 to 3, which pass. The
design itself meets the interface. An integrator of release 1.0 must hold both
reset pins low together for at least 8 ring cycles at power-on with both clocks
running, and the next node on the ring must ignore ``ring_out_valid`` until the
cycle that ends at the fourth ring edge at which the pin is sampled low. A
testbench of release 1.0 must not judge the ring output before that cycle.

Known limitations
-----------------

* The way and payload macros have typical timing views only, because the kit
  ships no other. Every corner reads that view with a 10% derate, so timing
  through the macros is an estimate.
* DRC ran on the windows that the sign-off command draws. Three draws on each
  final layout covered 307 of the top's 864 windows and 56 of the slice's 144,
  with no violation (r10a, r10b, r10d). The other windows are unchecked.
* The ASAP7 kit has no LVS deck, so the sign-off traced metal and vias to the
  cells' pins and extracted no device. Transistor-level LVS was not run.
* Static IR drop was analysed with ideal supplies, at modelled bumps every 40 um
  for each rail at the top and at the M6 pins of the slice, because the chip's
  bump map and package are not known to the block. A different bump map needs
  the analysis again.
* Four mutants survive that no port of the top can show. They change an
  error-log way bit only in results without an error, load the injection double
  flag while the top holds it constant, invert one way address bit at every
  macro access and at the sweep alike, and clock one pending entry's gate on the
  falling edge before the entry is valid. The Snoop-filter agent verification
  plan, section Mutants and coverage, gives the reason for each.
* The sign-off's match of the top's final netlist with its RTL rests on 20,000
  random cycles for 5 of its 21,715 compare points, the pending table's
  occupancy counters (r10b). The project's own equivalence proof of the same
  netlist proves every output and macro pin through which they are read, but
  not the counters as compare points of their own (r10c).
* The router's own extraction leaves the via resistance out. Flat timing and the
  levels' timing views rest on it, which moved the slice's setup by about 2 ps.
  The sign-off and the hand-off SPEF use the kit's via resistance.
* The core inputs' hold in flat timing rests on the hold ECO. Flat timing moves
  the reference of the port budgets 8.7 ps earlier at FF, because the slices'
  registers join the mean, so the ECO repairs those inputs against an outside
  15 ps early and flat hold is +10.7 ps (r10c). The slices' registers are
  clocked 40.2 ps before the top's at SS, inside the 62.5 ps window, so a change
  to the clock tree of one level needs both levels rebuilt and ``make
  flat-timing`` run again.
* ``core_clk`` reaches the top's registers about 460 ps after the port at SS. An
  in-place swap of the tree cells to LVT took about 100 ps off at the top and
  40 ps in the slice without losing skew or hold, but it needs both levels
  rebuilt and their hold repaired again, so it was left for a later release
  (``runs/r10_release.rst``).
