=====================================
Snoop-filter agent integration notes
=====================================

The switch carries eight snoop-filter agents, one at each home memory port. Each
agent is delivered as one hard block, ``sf_agent``, which contains its four
slices (``sf_slice``, placed as ``u_slice0`` to ``u_slice3``) and all its
memories. This note lists what chip integration receives and what it must
provide at the block's boundary. The ports and their behaviour are specified in
the Snoop-filter agent interface.


Hand-off views
==============

The views below are what chip integration receives once the block is routed.
Routing has not been run yet, so for now the views come from the placed
databases, and figures in them rest on wire estimates from placement.

.. table:: Views of ``sf_agent``

   ===============  =====================================================  ==============================
   View             Content                                                Now
   ===============  =====================================================  ==============================
   GDS              merged layout of the top with the four slices and      not built, needs routing
                    all 34 macros
   LEF              abstract of the top: size, pins, routing               slice abstract only, from the
                    obstructions on M1 to M7 and the keep-out, supply      placed slice
                    pins on M9
   Liberty          timing model at SS (0.63 V, 100 C), TT and FF, one     slice at SS, TT and FF, from
                    file per corner                                        the placed slice
   netlist          Verilog of the top and the slice, scan chains          placed netlists of both levels
                    included
   SPEF             parasitics of the top and of the slice, per corner     not built, needs routing
   SDC              one file per mode, ``func`` and ``shift``, per level   written for both levels
   ===============  =====================================================  ==============================

Each Liberty file is written in a session with one corner loaded, from an SDC
without driving cells on the clock ports, so that the fast view carries the fast
clock-to-output and the clock port's driver is not counted into every arc. The
timing figures of the ``fakeram_256x64`` and ``fakeregfile_32x46`` macros come
from a typical-only view with a 10% derate, so figures through them are
estimates.

The withdrawn 256x128 shape appears in no view.


Die and pins
============

The die is 359.69 x 233.01 um, derived by the floorplan from the slice abstract
(r03, in the run table in ``runs/``). The block routes signals on M1 to M7 and
carries its power mesh on M8 and M9.

.. table:: Pin placement

   ======  ===========================================  ==========================================
   Edge    Ports                                        Placement
   ======  ===========================================  ==========================================
   west    ``req0_*``, ``req1_*``, ``cpl0_*``,          beside the spine, the north 56 um of the
           ``cpl1_*``                                   edge, on M4
   east    ``snp0_*`` to ``snp7_*``, ``rsp0_*`` to      beside the spine, peer 0 northmost, every
           ``rsp7_*``                                   second M4 and M6 track
   north   ring, ``ring_id``, test, clocks, resets      west of the keep-out, on M5
   ======  ===========================================  ==========================================

The east edge should face the peer ports' wiring in peer order. Each peer's
response pins stand beside its snoop pins.

Keep-out
--------

A 25 x 25 um area holds the switch's process and thermal monitor. Its west edge
is at 60% of the die width and its north edge 8 um below the die's north edge,
so it spans x = 215.82 to 240.82 um and y = 200.01 to 225.01 um.
The block places no cells there and routes nothing on M1 to M7 over it. The
block's M8 and M9 mesh passes over it. Connections to the monitor are the chip's,
on M8 and above, and any opening they need in the mesh is agreed with the block.


Clocks and resets
=================

.. table:: Clocks at the boundary

   =============  ==========  ======================  ====================================
   Port           Period      Mode                    Relation
   =============  ==========  ======================  ====================================
   ``core_clk``   1.25 ns     func                    all channels except the ring
   ``ring_clk``   10 ns       func                    ring ports, asynchronous to core
   both           10 ns       shift                   scan shift, each from its own port
   =============  ==========  ======================  ====================================

Setup uncertainty is 40 ps and hold uncertainty 8 ps in every mode. Each clock
arrives at its own port, and the block builds its own trees. The Liberty view
gives the insertion delay to the port registers, and the chip's clock must be
balanced to it.

The outside of the block takes the following share of a ``core_clk`` or
``ring_clk`` cycle, counted from the mean clock arrival at the port registers,
on every signal of the channel in both directions.

.. table:: Port budgets

   ==========================  =============
   Ports                       Outside delay
   ==========================  =============
   ``req*``                    625 ps
   ``cpl*``                    500 ps
   ``snp*``, ``rsp*``          560 ps
   ``ring*``                   4 ns
   ==========================  =============

Every port is timed with a ``BUFx4`` driver and a 10 fF load.

``core_rst_n`` and ``ring_rst_n`` are active low and may come from any source,
without a relation to the clocks. The block passes both their assertion and
their release through its own synchronizers, so each pin must stay low for a
few cycles of its own clock with that clock running. Each may be asserted alone
while the other domain runs. The shortest pulse and the effects of each reset
are given in the Snoop-filter agent interface, section Resets. At power-on both
must be low together for at least 8 ring cycles with both clocks running,
because only that clears the peer credit counts. The block itself needs an
overlap of 3 cycles of each clock to recognize power-on.


Power
=====

The block has one supply, VDD and VSS, and its pins are the M9 straps of its
mesh. The mesh has M8 and M9 straps and M7 straps down to the slices' M6 power
pins. The block's IR analysis feeds it at modelled bump points on M9, every
40 um for each rail. The chip's bumps should be at that pitch or closer over the
block, or the block's analysis must be repeated with the chip's bump map.

The static drop allowed inside the block is 3% of the supply per rail, 2.0% in
the top from the bumps to the slice pins and 1.0% inside each slice. The drop
above the bumps is the chip's. The analysis counts 2.2 mW for each of the 32 way
macros and 0.9 mW for each of the two payload macros, 72.2 mW in all, with the
cells' power from the testbench's workload. So far only an estimate on the placed
top exists, 1.56% on VDD and 1.74% on VSS with 40 mW assumed per slice and
default activity (r04).


Test
====

The block has full scan with 24 chains.

.. table:: Scan chains

   ============  ==============================  ============  ===================
   Chains        Flops                           Clock         Length as placed
   ============  ==============================  ============  ===================
   0 to 15       slice k has chains 4k to 4k+3   ``core_clk``  515 to 516 (r02)
   16 to 22      top                             ``core_clk``  about 1,005 (r04)
   23            top, ring node                  ``ring_clk``  130 (r04)
   ============  ==============================  ============  ===================

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. No chain mixes clocks,
so chain 23 shifts on ``ring_clk`` and the others on ``core_clk``, both at
10 ns in shift mode. The ASAP7 scan flop has only an inverting output, so a
chain may invert its data. The scan insertion report gives each chain's length
and polarity.

``scan_en`` selects shift in every scan flop and drives the test enable of every
clock gate, so all clocks reach the flops during shift. ``test_mode`` makes the
reset pins reach the logic directly, without the synchronizers, so that the
tester controls reset. In functional use both must be tied or driven to 0. The
``func`` SDC holds them at 0 by case analysis, and the ``shift`` SDC holds
``scan_en`` and ``test_mode`` at 1.


Ring address
============

``ring_id[2:0]`` is the block's address on the register ring and is a strap.
Each of the eight agents on the ring needs its own value, tied at chip level. It
is read in the ``ring_clk`` domain and timed like the other ring inputs (4 ns
outside), and it must not change while ``ring_rst_n`` is high.
