================================
Snoop-filter agent hand-off note
================================

The agent now closes on ``fakeram_256x64`` macros, one filter way each, in place
of the withdrawn 256x128 shape that held two ways per word. Each slice holds
eight way macros, all read in every lookup, and the lookup latency is unchanged.
Views, pins, clocks and power are in the Snoop-filter agent integration notes.
Tables and figures come from the signed-off release 1.0 (r10, commit cf6f922).
The pictures named so show the release 1.1 candidate (r12, commit 696a7c3), whose
clock trees differ and whose macro placement, pins and latency are the same.

Release 1.3
===========

Release 1.3 changes the top's behaviour at resets alone, by a functional ECO on
the routed 1.2 top. The macro placement, the pins, the registers, the
floorplan, the clock tree and the latency below are those of releases 1.1 and
1.2, and the slice's views are the same files. ``make handoff-reset-eco`` writes
the 1.3 views into ``build/handoff_1.3/``: the 1.3 top's GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and SDC for each mode and corner, and the slice's
from release 1.1. The release run measured 10 cycles from ingress to snoop on
both edge parities and 1.995 requests per cycle in the workload on the patched
design (r18b, commit d2c4814), and the hand-off views timed every worst slack
and endpoint within 1.7 ps of the sign-off (r18c).

.. figure:: images/sf_agent_reset_eco_changes.png
   :width: 600

   The 1.3 ECO's new cells (red) and the nets that it routed again (cyan) in the
   spine: the register block and the power-on logic at the west end, beside the
   payload macros, and the snoop ports at the east end (r18, drawn by
   ``flow/sf_agent_reset_eco/picture.tcl`` from the 1.3 top's final DEF).

Release 1.2
===========

Release 1.2 changes the register block of the top alone, by a functional ECO on
the routed 1.1 top. The macro placement, the pins, the floorplan, the clock tree
and the latency below are those of release 1.1, and the slice's views are the
same files. ``make handoff-eco`` writes the 1.2 views into
``build/handoff_1.2/``: the ECO top's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC for each mode and corner, and the slice's from release 1.1.
The register changes are CONTROL bit 1 (counters hold), CONTROL bit 2 (counters
clear) and ID[11:8] (revision 1), as the integration notes list them. The
release run measured 10 cycles from ingress to snoop on both edge parities and
1.995 requests per cycle in the workload on the patched design (r16b, commit
e60a3e4).

.. figure:: images/sf_agent_eco_changes.png
   :width: 600

   The ECO's new cells (red) and the nets that it routed again (cyan) around the
   register block, with the payload macros and the keep-out (r16, drawn by
   ``flow/sf_agent_eco/picture.tcl`` from the ECO's final DEF).

Slice
=====

.. figure:: images/sf_slice_routed.png
   :width: 200

   Routed slice (r10a, commit cf6f922), drawn by ``flow/sf_slice/picture.tcl``
   from the final DEF.

.. figure:: images/sf_slice_clock_tree.png

   Core clock tree of the routed slice of the release 1.1 candidate (run r12a,
   commit 696a7c3), drawn from the final DEF by
   ``flow/sf_slice/picture_clock.tcl`` (``make sf_slice-picture-clock``). Yellow nets run from the port on the
   north edge through the root buffer and the branch buffers to the leaf buffers
   (7 nets), and green nets from those to the registers and the way macros (62
   nets).

.. table:: Way macros, 16.72 x 42 um each (r10a, commit cf6f922, final DEF)

   ======  =====================  ================================  ===========  ==========================
   Ways    Column                 Origins (x, y) um                 Orientation  Pins (M4)
   ======  =====================  ================================  ===========  ==========================
   0 to 3  west, north to south   x = 1.080, y = 127.488, 85.392,   MY           east edge, x = 17.800 um
                                  43.248, 1.152
   4 to 7  east, north to south   x = 62.100, same y                R0           west edge, x = 62.100 um
   ======  =====================  ================================  ===========  ==========================

The macros take 5,618 of the 7,127 um² of cells and macros (r10a, commit
cf6f922), so a column of four, 168 um high, sets the height of the 79.92 x
170.64 um slice. The west column is mirrored so that every macro's pins face the
central band, 44.3 um wide, where each way's check, correct and compare logic
sits beside its own macro. The 512 bits of way data thus cross only a few
microns. The 220 signal pins are on M5 on the north edge, which faces the spine.

Top
===

.. figure:: images/sf_agent_routed.png

   Routed top of the release 1.1 candidate (run r12b, commit 696a7c3), drawn
   from the final DEF by ``flow/sf_agent/picture_routed.tcl``
   (``make sf_agent-picture-routed``). Signal wires on M2 to M7 are coloured by layer,
   without the supply and clock nets. The keep-out shows its routing blockages.

.. figure:: images/sf_agent_spine_east.png

   East half of the spine from the same drawing, at twice the scale. The payload
   macros and the completion logic sit west of the keep-out, and the dense
   vertical M7 wiring east of it lies over the pending table. The per-peer snoop
   and response logic sits at the east edge beside its pins.

.. figure:: images/sf_agent_clock_tree.png

   Core clock tree of the routed top of the release 1.1 candidate (run r12b,
   commit 696a7c3), drawn from the final DEF by
   ``flow/sf_agent/picture_clock.tcl`` (``make sf_agent-picture-clock``). The tree is walked from the ``core_clk``
   port through its buffers and clock gates, and only its nets are drawn: in
   yellow the port net and the slice root's nets to the four slice clock pins (6
   nets), in red the trunk along the spine with its branches and taps and the
   nets of the gates and cluster buffers to their leaf buffers (94 nets), and in
   green the leaf nets to the registers and payload macros (317 nets). The picture
   shows the spine and the upper part of the slice row.

.. table:: Macros and keep-out of the top (r10b, commit cf6f922, final DEF)

   ============================================  ==================  ===========  ===============
   Instance                                      Origin (x, y) um    Orientation  Size um
   ============================================  ==================  ===========  ===============
   ``u_slice0`` to ``u_slice3``                  x = 5.040, 94.944,  R0           79.92 x 170.64
                                                 184.848, 274.800,
                                                 y = 2.304
   ``gen_completion[0].u_payload_ram.u_macro``   199.680, 213.888    R0           6.08 x 16.80
   ``gen_completion[1].u_payload_ram.u_macro``   199.680, 195.072    R0           6.08 x 16.80
   keep-out                                      215.816, 200.010                 25 x 25
   ============================================  ==================  ===========  ===============

On the 359.694 x 233.010 um die the slices stand in a row along the south edge,
10 um apart (9.984 to 10.032 um) and about 5 um from each end, with their pins
facing the spine. The spine takes the 60.1 um above them, not the 45 um first
planned, because the keep-out covers 25 um of its height where about 1,500
east-west nets cross (Snoop-filter agent design review, R12). The two
``fakeregfile_32x46`` payload macros stand at the north edge, 10.056 um west of
the keep-out, with their pins facing west towards the middle of the spine, where
the result stage writes them and the completion queues read them. The keep-out
sits above slice 2 and holds no cells and no wires below M8.

Latency and throughput
======================

Latency counts from the edge that accepts a request to the edge at which the
peer samples the snoop, on uncontended requests. The workload interleaves the
slices on both channels, with peers that answer after 4 cycles and a warm
filter.

.. table:: Testbench figures (RTL, Verilator)

   ===============================================  ===============  ==========  ==============
   Figure                                           Limit            Measured    Run, commit
   ===============================================  ===============  ==========  ==============
   Ingress to snoop, 8 requests on even edges       at most 11       10 cycles   r10b, cf6f922
   Ingress to snoop, 8 requests on odd edges        at most 11       10 cycles   r10b, cf6f922
   Ingress to back-invalidation, 4 misses           not stated       10 cycles   r10b, cf6f922
   Workload, requests per cycle                     at least 1.99    1.995       r10b, cf6f922
   Workload, peers answering after 12 cycles        none, reported   1.917       r10b, cf6f922
   ===============================================  ===============  ==========  ==============

The workload took 11,968 requests in its 6,000 measured cycles, and 50.5% of them
snooped (r10b). The slice's sign-off run with the later bench measured the same
figures (r10a, commit cf6f922). Both runs also passed these tests on the
synthesized and final netlists. The logs are ``run.test=latency.log``,
``run.test=workload.log`` and ``run.test=credits.log`` in
``build/signoff/sf_agent/bench/``.
