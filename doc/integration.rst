=====================================
Snoop-filter agent integration notes
=====================================

The switch carries eight snoop-filter agents, one at each home memory port. Each
agent is one hard block, ``sf_agent``, which contains its four slices
(``sf_slice``, placed as ``u_slice0`` to ``u_slice3``), all 34 memories, its own
clock trees and its own power mesh. The chip places the block, brings it two
clocks, two resets, the test pins and the supply, and wires its channels to the
fabric and to the eight peer ports. The ports and their behaviour are specified
in the Snoop-filter agent interface.

Both levels are routed to GDS. Figures here come from the release run r10, which
rebuilt both levels from commit cf6f922: the slice's layout and whole sign-off
run (r10a), the top's with its hold ECO (r10b), and the flat timing, own checks
and hand-off that followed (r10c). The run table in ``runs/``
gives the commit of each run, and every figure below names its run.


Hand-off views
==============

``make handoff`` copies or writes the views of both levels into
``build/handoff/``, one folder for each level. ``make handoff-eco`` and ``make
handoff-reset-eco`` write those of releases 1.2 and 1.3, with the 1.1 slice,
into ``build/handoff_1.2/`` and ``build/handoff_1.3/``. The manifest of each
(``MANIFEST.txt``) names the commit and lists every file with the
stage and database that wrote it and its SHA-256.

.. table:: Views in ``build/handoff/<level>/``

   ========  ==========================================  ================================================
   View      Files                                       Content
   ========  ==========================================  ================================================
   GDS       ``<level>.gds``                             merged layout, the top with the four slices and
                                                         all 34 macros
   LEF       ``<level>.lef``                             abstract with the size, the signal pins and the
                                                         supply pins (M9 at the top, M6 at the slice),
                                                         every layer in use blocked over the die but
                                                         the top's keep-out
   Liberty   ``<level>_SS.lib``, ``<level>_TT.lib``,     timing model at SS (0.63 V, 100 C), TT and FF,
             ``<level>_FF.lib``                          with the clock insertion as clock-tree-path
                                                         tables
   netlist   ``<level>.v``                               routed Verilog with the scan chains, the top
                                                         holding ``sf_slice`` as instances
   SPEF      ``<level>.spef``                            parasitics of the routed level, one file for
                                                         SS, TT and FF
   SDC       ``<level>.<mode>.<corner>.sdc``             constraints of mode ``func`` or ``shift`` at SS,
                                                         TT or FF, with the port budgets as plain numbers
   ========  ==========================================  ================================================

The block's own constraints (``constraints/``) count every port budget from the
mean clock arrival at the registers, through a helper of the sign-off command
that the chip's tools do not have. The hand-off SDC files therefore give each
port delay from the clock edge at the block's clock port. For an input the delay
is the budget plus the corner's mean arrival, and for an output it is the budget
less that arrival. An input's maximum and an output's minimum take the late
arrival and the other two the early one. The arrival is that of the register
whose midpoint between early and late lies nearest the mean over the level's own
rising-edge registers, without macros and slices, from the final database with
the hand-off parasitics, as the sign-off's timer counts the budgets. The first lines of each file give the arrivals it used,
which belong to that layout alone, so a new layout needs new SDC files.

ASAP7 has one set of extraction rules, so one extraction serves SS, TT and FF.
The SPEF is extracted from the final DEF with the kit's via resistance, as the
sign-off extracts it, and the sign-off found 56.0 pF of wire capacitance at every
corner of the top (r12b). ``make handoff-timing`` times each level and mode at
SS, TT and FF from the hand-off files and the kit alone and compares the slack
with the last whole sign-off run. On the layouts of the release 1.1 candidate
every worst setup and hold slack and every endpoint's slack came within 1.9 ps of
the sign-off's at SS, TT and FF, at both levels and in both modes (r12d). The
files of the release run itself, which took the means of the early and the late
arrivals, missed by up to 31 ps at the top (r12c), because the ``ring_clk``
registers arrive in two groups.

Each Liberty file is written in a session with one corner loaded and with no
driving cell on the input ports, so that the fast view carries the fast
clock-to-output and no driver is counted into every arc. The
``fakeram_256x64`` and ``fakeregfile_32x46`` macros have a typical view only,
which every corner reads with a 10% derate, so every figure through them is an
estimate.

The withdrawn 256x128 shape appears in no netlist, view or DEF
(``make check-macros``).


Die and pins
============

The die is 359.694 x 233.010 um (83,812 um²), with the core 2.16 um inside each
edge (r10b). Signals are routed on M2 to M7 and the supply mesh uses M8 and M9.
The four slices stand in a row along the south edge, and the spine above them
holds the top's logic, the pins and the monitor keep-out. The Snoop-filter agent
hand-off note shows the layout.

.. table:: Pins by edge (r10b)

   ======  ==========================================  =====  ==========  ===============================
   Edge    Ports                                       Pins   Layers      Span along the edge
   ======  ==========================================  =====  ==========  ===============================
   west    ``req0_*``, ``req1_*``, ``cpl0_*``,         264    M4          y = 175.020 to 230.796 um
           ``cpl1_*``
   east    ``snpP_*``, ``rspP_*`` of peers 0 to 7      664    M4 (379),   y = 174.992 to 230.844 um
                                                              M6 (285)
   north   ring, ``ring_id``, test, clocks, resets     155    M5          x = 2.220 to 213.804 um
   top     ``VDD``, ``VSS``                            36,    M9          straps over the whole die
                                                       35
   ======  ==========================================  =====  ==========  ===============================

The west pins are ordered by the pin placer, so the channels interleave along
the edge and the LEF gives each pin's place. The east pins stand in peer order,
peer 0 northmost, each peer's snoop port above its response port, on every
second M4 and M6 track.

.. table:: Peer pins on the east edge (r10b)

   ====  =================================  =================================
   Peer  ``snpP_*`` (66 pins), y in um      ``rspP_*`` (17 pins), y in um
   ====  =================================  =================================
   0     225.424 to 230.844                 224.016 to 225.296
   1     218.384 to 223.888                 216.976 to 218.364
   2     211.452 to 216.848                 210.012 to 211.344
   3     204.432 to 209.916                 203.004 to 204.348
   4     197.436 to 202.896                 195.996 to 197.340
   5     190.428 to 195.900                 188.988 to 190.352
   6     183.440 to 188.892                 182.032 to 183.324
   7     176.412 to 181.904                 174.992 to 176.400
   ====  =================================  =================================

On the north edge ``core_clk`` stands at x = 206.604 um and ``ring_clk`` at
x = 180.780 um (r10b). Every north pin is west of the keep-out.

Keep-out
--------

A 25 x 25 um area holds the switch's process and thermal monitor. Its west edge
is at 60% of the die width and its north edge 8 um below the die's north edge,
so it spans x = 215.816 to 240.816 um and y = 200.010 to 225.010 um. The DEF
holds a placement blockage and routing blockages on M1 to M7 over it (r10b). The
rows stop 2 um short of it, the payload macros stand 10.056 um to its west, and
slice 2 lies 27.1 um below it.

Over the block
--------------

The block's mesh takes M8 and M9 over the whole die, the keep-out included.
Its straps are 1.6 um wide, VDD and VSS alternate every 5 um, and 3.4 um gaps
are left between them. M9 straps run north to south (VDD at x = 6.16 + 10k um,
VSS at x = 11.16 + 10k um) and M8 straps east to west (VDD at
y = 6.16 + 10k um, VSS at y = 11.16 + 10k um). The straps centred over the
keep-out are the M9 straps at x = 216.16, 221.16, 226.16, 231.16 and 236.16 um
and the M8 straps at y = 201.16, 206.16, 211.16, 216.16 and 221.16 um (r10b).

The LEF abstract blocks every layer up to M9 over the die, so the chip's router
puts no wire of its own over the block, and the chip reaches the supply only on
the M9 straps, from the pad layer above. Over the keep-out the abstract is open
on every layer below M8, where the chip places its monitor, and on M8 and M9 it
blocks only the straps that cross the keep-out (five on M8 and six on M9, the
easternmost M9 strap overlapping its edge by 0.456 um). A connection to the
monitor therefore comes down through the 3.4 um gaps between those straps. A
strap must not be removed to make room without the block's agreement, because
the IR analysis counted every strap.


Clocks
======

.. table:: Clocks at the boundary

   =============  ==========  ======  ======================================
   Port           Period      Mode    Use
   =============  ==========  ======  ======================================
   ``core_clk``   1.25 ns     func    every channel except the ring
   ``ring_clk``   10 ns       func    ring ports, asynchronous to core
   both           10 ns       shift   scan shift, each from its own port
   =============  ==========  ======  ======================================

Setup uncertainty is 40 ps and hold uncertainty 8 ps in every mode. Each clock
arrives at its own pin, and the block builds its own trees. Each clock pin
drives the root buffer of its tree directly, so the chip's driver sees the net
from the pin to that buffer. For ``core_clk`` at the top this net runs 28 um down
from the pin to the spine's root buffer and the slice root beside it, and takes
17.8 ps at SS behind the ``BUFx4`` that the constraints assume as the driver
(r11b, router's extraction). The trees themselves are described in the
Snoop-filter agent specification, section Clock trees.

The chip's clock must reach the block's port registers when it reaches its own
registers at the other end of each channel, so its tree is balanced to the
insertion delay below. The port budgets count from the mean arrival at the
registers, taken midway between the early and the late arrival, and the port
registers must stay within 62.5 ps of it for ``core_clk`` and 500 ps for
``ring_clk``. The arrivals count from the clock edge at the pin, with the pin
driven by the assumed ``BUFx4``.

.. table:: Clock insertion to the registers (sign-off, ``func`` mode)

   =========  =============  ======  ================  ===================  ===============  =====
   Level      Clock          Corner  Mean arrival      Farthest port        Port registers   Run
                                                       register from mean
   =========  =============  ======  ================  ===================  ===============  =====
   sf_agent   ``core_clk``   SS      231.1 ps          30.2 ps              981              r12b
   sf_agent   ``core_clk``   TT      172.4 ps          21.0 ps              981              r12b
   sf_agent   ``core_clk``   FF      140.5 ps          17.0 ps              981              r12b
   sf_agent   ``ring_clk``   SS      82.7 ps           38.0 ps              94               r12b
   sf_agent   ``ring_clk``   TT      58.6 ps           27.0 ps              94               r12b
   sf_agent   ``ring_clk``   FF      45.2 ps           20.8 ps              94               r12b
   sf_slice   ``core_clk``   SS      149.3 ps          3.1 ps               304              r12a
   sf_slice   ``core_clk``   TT      108.6 ps          2.8 ps               304              r12a
   sf_slice   ``core_clk``   FF      86.1 ps           3.0 ps               304              r12a
   =========  =============  ======  ================  ===================  ===============  =====

The Liberty views give the same insertion as tables over the slew at the clock
pin. For ``core_clk`` at the top the maximum clock-tree path runs from 251.3 to
295.6 ps at SS, from 198.5 to 223.0 ps at TT and from 168.6 to 184.4 ps at FF
over the views' input slews (r12b views). Release 1.0 had 431.2 ps of mean
arrival at SS and its views 434.0 to 503.4 ps (r10b).

The slices' registers are clocked on average 12.8 ps (SS) and 16.6 ps (FF)
after the top's, inside the 62.5 ps that flat timing allows between the levels
(r12c, ``make flat-timing``). The slice's rows describe its own views, which the
top's views already include. The ``ring_clk`` registers arrive in two groups
about 40 ps apart (``ring_out_data`` at 44.8 ps against a mean of 82.7 ps at SS),
which the 500 ps limit of the ring ports allows.

The outside of the block takes the following share of a clock cycle in the
``func`` mode, on every signal of the channel in both directions.

.. table:: Port budgets

   ==============================  ==========================================
   Ports                           Outside delay
   ==============================  ==========================================
   ``req*``                        625 ps
   ``cpl*``                        500 ps
   ``snp*``, ``rsp*``              560 ps
   ``ring*``, ``ring_id``          4 ns
   ``scan_in``, ``scan_out``       500 ps (chains 0 to 22), 4 ns (chain 23)
   ==============================  ==========================================

In the ``shift`` mode every port keeps 4 ns of the 10 ns period outside. Every
port is timed with a ``BUFx4`` driver and a 10 fF load.


Power
=====

The block has one supply, VDD and VSS. Its pins are the M9 straps of the mesh
described above, and below them the top has M7 straps every 10.8 um that land on
the slices' M6 straps, with M5 and M6 straps over its own cells. Each slice
feeds its cells and macros from its M6 straps (30 for VDD and 29 for VSS), which
are its power pins, through M5 straps and the M1 and M2 rails.

The static drop is at most 3% of the supply per rail. The drops of the two
levels add, so the top takes 2.0% from the bumps to the slice pins and each slice
1.0% from its pins to its cells. The analysis runs at TT (0.7 V), where 3% is
21 mV, and adds 2.2 mW to each ``fakeram_256x64`` and 0.9 mW to each
``fakeregfile_32x46`` on top of their power in the workload.

.. table:: Static IR drop per rail

   ============================  =========  ===============  ===============  ===========
   Level                         Budget     VDD              VSS              Run
   ============================  =========  ===============  ===============  ===========
   sf_agent, bumps to the        2.0%       1.57%, 11.0 mV   1.50%, 10.5 mV   r10b
   slice pins
   sf_slice, pins to cells       1.0%       0.44%, 3.1 mV    0.42%, 2.9 mV    r10a
   both levels                   3.0%       2.01%            1.92%            r10b, r10a
   ============================  =========  ===============  ===============  ===========

The top's worst VDD drop is at slice 2's pins and its worst VSS drop at the
payload macro of channel 0 (r10b). The top was analysed with ideal supplies at
modelled bumps, each bump feeding the two M9 straps of its net under a 16 um pad
at the pad's centre and 8 um either side (``signoff/sf_agent.toml``, section
``power``). VDD has 54 bumps at x = 20 to 340 um and y = 20 to 220 um (324
points), and VSS 40 bumps at x = 40 to 320 um and y = 40 to 200 um (240 points),
each on a 40 um grid. The slice was analysed with ideal supplies on its M6 pins.
The chip's bumps should be at that pitch or closer over the block, or the
analysis must be repeated with the chip's bump map.

In the workload the top draws 178.6 mW at TT, 170.1 mW of it in the slices and
the macros, and each slice 39.8 mW (r10b, r10a).


Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and may come from any source,
without a relation to the clocks. The block passes both their assertion and
their release through a two-stage synchronizer in the pin's own domain, so each
pin must stay low for at least 3 cycles of its own clock with that clock
running. Each may be asserted alone while the other domain runs, and core resets
may follow each other in any number. At power-on both must be low together for
at least 8 ring cycles with both clocks running, because only power-on clears
the peer credit counts. The peers are reset with the agent, and a peer drops
every snoop that it took before power-on and sends no credit or response for it.
Pins that are never low together are never taken as power-on, and pins low
together for 4 core cycles or more always are, so two resets must either not
overlap, or overlap for at least 4 core cycles with the peers reset with them. A
shorter overlap is allowed only while every peer has answered every snoop and
returned every credit. The effects of each reset and the window in which the
ports stop are given in the Snoop-filter agent interface, section Resets.

At power-up the outputs hold arbitrary values until the resets act. Counting the
first edge of each clock at which its pin is sampled low as edge 1,
``reqC_ready``, ``cplC_valid`` and ``snpP_valid`` are low from the cycle that
ends at core edge 3, and ``ring_out_valid`` from the cycle that ends at ring
edge 4. The next ring node and the fabric must ignore these outputs before then.
Release 1.0 behaves the same way.

In the ``func`` mode each pin reaches only the first stage of its synchronizer
(``make reset-paths`` on the 1.1 layout, r10c), and in release 1.3 the ring pin
also the first stage of a second synchronizer in the core domain, for the
power-on decision (the sign-off's crossing check, r18b). The constraints bound
those wires to 1.25 ns inside the block. In the ``shift`` mode the pins reach the logic directly, and
the tester holds them steady while the chains shift.


Test
====

The block has full scan with 24 chains. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]`` on the north edge. No chain mixes clocks, so chain 23 shifts on
``ring_clk`` and the others on ``core_clk``, both at 10 ns in the ``shift``
mode. The ASAP7 scan flop has only an inverting output, so a chain may invert
its data.

.. table:: Scan chains as stitched

   ==========================  ========================  ===================  ============  ========  =====
   Chains                      Flops                     Length               Shift clock   Inverts   Run
   ==========================  ========================  ===================  ============  ========  =====
   4s to 4s+3 (s = 0 to 3)     slice s, its own chains   515, 516, 516, 516   ``core_clk``  4s only   r10a
   16                          top                       956                  ``core_clk``  no        r10b
   17 to 22                    top                       957 each             ``core_clk``  yes       r10b
   23                          top, ring node            132                  ``ring_clk``  no        r10b
   ==========================  ========================  ===================  ============  ========  =====

The scan-shift simulation shifted a pattern through all 24 chains of the routed
netlists and found each length and polarity as listed (r10c, ``make
own-checks``).

``scan_en`` selects shift in every scan flop and drives the test enable of every
clock gate, so every clock reaches its flops during shift. ``test_mode`` makes
the reset pins reach the logic directly, without the synchronizers, so that the
tester controls reset. In functional use both are tied or driven to 0. The
``func`` SDC holds them at 0 by case analysis, and the ``shift`` SDC holds both
at 1.


Fabric and peers
================

The agent relies on rules that the fabric and the GPUs on the peer ports must
keep. The Snoop-filter agent interface, section Requirements on the fabric and
the peers, gives them in full. The ones that the chip's wiring and the peers'
logic must provide are these:

* Credits. Each peer port starts with 4 credits after power-on, and every snoop,
  a FLUSH included, takes one. A peer returns a credit with one pulse of
  ``snpP_credit`` as soon as it has taken the snoop from its input buffer,
  whether it answers the snoop then or holds it.
* Responses. A peer answers every snoop with exactly one response that carries
  the snoop's entry field, in any order and after any delay. Responses have no
  ready and are never refused.
* Hold rule. A GPU holds a snoop only while it waits for the completion of its
  own shared or ownership read of a line that the snoop names. It holds the
  snoop until the completions of all its requests whose lines the snoop names
  have arrived, or a FLUSH comes. It answers every other snoop at once and never
  holds a FLUSH. Completions and snoops travel on different paths, and without
  this rule a GPU could answer an invalidation before it has the line.
* FLUSH after a core reset. After a core reset every peer port sends one
  FLUSH, unless the peer has sampled the FLUSH of an earlier reset and not yet
  answered it. The GPU answers the snoops that it holds without data, gives up
  every request that the agent took before the reset, drops every line homed at
  the agent's memory port (writing back modified lines), and then answers the
  FLUSH. Ingress opens only once every peer has answered.
* The fabric never makes ``cplC_ready`` depend on a snoop's response, and during
  power-on no peer sends a credit or a response.


Ring address
============

``ring_id[2:0]`` is the block's address on the register ring and is a strap.
Each of the eight agents on the ring needs its own value, tied at chip level. It
is read in the ``ring_clk`` domain and timed like the other ring inputs (4 ns
outside), and it must not change while ``ring_rst_n`` is high.


Registers of release 1.2
========================

Release 1.2 changes the register block alone. Its ports, pins, floorplan, clock
tree and power grid are those of release 1.1, so a chip that integrates 1.1
takes the 1.2 views in their place without other changes. Release 1.3 keeps the
register map and ID of release 1.2 and changes only the behaviour at resets
(section Resets), so its views replace those of 1.2 in the same way.

.. table:: Register changes of release 1.2

   ========  ========  ==============================================================
   Register  Bits      Change
   ========  ========  ==============================================================
   ID        [11:8]    revision, 1 from release 1.2 (0 before), so ID reads
                       0x5F0A_0108 at 8 ways
   CONTROL   [1]       counters hold, read and write, 0 after a core reset
   CONTROL   [2]       counters clear, write only, reads 0
   ========  ========  ==============================================================

Software finds the revision in ID[11:8] and uses bits 1 and 2 only when it is 1
or more. On release 1.0 and 1.1 the two bits read 0 and ignore writes, so a
driver that writes them there gets free-running counters and no clear.

A write to CONTROL always writes bit 0, the ingress enable, too. Software reads
CONTROL first and writes the value back with the bits it wants:

* To read a consistent set, write bit 1 to 1, read the seven counters, and write
  bit 1 to 0. Events in between are not counted, so the held window should be
  short.
* To restart the counters, write bit 2 to 1. The counters read 0 right after the
  write's response, and count every event from the write on.
* To restart them and keep them at 0 until later, write bits 1 and 2 together,
  then clear bit 1 to start counting.

The interface's section Counters gives the exact edges. A ring reset alone keeps
the hold bit and the counters, and a core reset clears both. The sum rule of the
counters (hits and misses add up to the requests once idle) holds after a clear
or a reset taken while the agent was idle, and only while no hold met traffic.


Estimates and what was not checked
==================================

Some figures above rest on models, and some checks ran on part of the layout.

* The way and payload macros have typical timing views only, read at every
  corner with a 10% derate, twice the cells' 5%. Setup and hold through them
  are estimates.
* Static IR drop was analysed with ideal supplies, at the modelled bumps for the
  top and at the M6 pins for the slice, and with the macros' power as their
  Liberty and the IR power above state. No dynamic drop was analysed. The
  activity comes from the workload simulated without cell delays, so glitch
  power is left out.
* DRC ran on samples of the die's windows drawn by the sign-off command. Three
  draws together covered 307 of the top's 864 windows and 56 of the slice's 144
  (r10a, r10b, r10d), with no violation. The other windows are unchecked. Markers in rules that stock blocks break as well are counted but
  not judged (176,699 at the top and 12,036 at the slice).
* LVS at the transistor level was not run, because the ASAP7 kit has no LVS
  deck. The sign-off traced the GDS's metal and vias to the cells' pins, with the
  macros taken as their LEF pins, and extracted no device.
* The kit has no antenna rules, so no antenna check was run.
* The sign-off's match of the top's final netlist with its RTL rests on 20,000
  random cycles for 5 of its 21,715 compare points (the pending table's
  occupancy counters), where its proof was incomplete (r10b). The equivalence
  proof of ``make equiv-top`` proves every output and box pin of the same
  netlist, through which those counters are read, but not the counters as
  compare points of their own (r10c).
