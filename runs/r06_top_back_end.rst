===================================================
r06: top clock tree, routing, flat timing, sign-off
===================================================

The top was taken from placement through the clock tree, routing, fill and GDS with the slice's
views from its routed database (r05), on the layout stages of commit f3d98b2.

.. table::

   ================  ==========  ======  ==========  ===============================================
   Stage             Setup WNS   TNS     Hold WNS    Note
   ================  ==========  ======  ==========  ===============================================
   placement         +112.5      0                   ideal clocks
   clock tree        +56.3       0       +10.0       262 port buffers, 2,091 hold buffers (mostly SI)
   global route      +27.9       0       +12.1       1,315 tracks over the adjusted capacity, all with
                                                     free tracks left
   detailed route    +40.1       0       +10.4       no router violation, keep-out clean
   ================  ==========  ======  ==========  ===============================================

The tree builder balanced the top's registers to the slices' clock pins plus the insertion in the
slice views without added delay: the slice pins arrive at about 240 ps at SS and 115 ps at FF,
and the slices add 160 to 180 ps inside. Detailed routing first stalled at about 24 violations at
the south-east corner of the keep-out, where rows ran up to its edge; rows now end 2 um short.

The first whole sign-off of the top was stopped after 39 minutes, once it had shown these items::

   FAIL structure: unread_input: 94 unread inputs not listed under [[allow]]
   FAIL crossings: unlisted/func: 2616 crossings with no [[crossing]] entry
   FAIL electrical: port_buffers: 2 ports meet logic with no buffer or pad between: req1_valid, ring_rst_n
   FAIL ir: drop/VDD: 2.9133 % (at most 2), drop/VSS: 2.9754 %
   FAIL slack: output_setup/shift/SS: -3.3279 ns (at least 0), core_rst_n to cpl0_valid

Bench, equivalence, RTL match, LVS, grid, routing, placement, power and the netlist simulations
passed in that run. The fixes:

* The unread inputs are the byte offset of a request address and the zero bits of a response,
  listed with their reason.
* The crossings are listed by scheme: the two reset synchronizers, each domain's reset into the
  other, the access toggles and the data they qualify.
* Repair had removed the buffers of two inputs, so every input buffer is now kept.
* M5 straps over the payload register files every 1.08 um instead of 2.7 um took the drop from
  2.91% to 2.23%.
* With test_mode high the resets bypass their synchronizers and reach the reset-gated outputs.
  The shift constraints now bound those paths by the shift period (commit 1c5bf49).

A run of the logic, layout, decks, timing and netlist groups on the final layout passed size,
structure, placement, crossings, equivalence, LVS, RTL match, grid, parasitics, electrical,
corners, power, macros, the netlist simulations and routing, and still failed::

   fail output_setup/shift/SS: -3.3619 ns (at least 0), core_rst_n to cpl0_valid; 12 of 725 endpoints miss
   fail drop/VDD: 2.2306 % (at most 2), 15.6 mV at gen_completion[0].u_payload_ram.u_macro (202.72, 222.432)

The first is the constraint fixed in commit 1c5bf49, checked since by flat timing only. The
second stays open in signoff/pending: the drop is local to the payload macro's thin M4 supply
stripes and the few vias above them, and an M6 and M7 strap pair over the payload column is the
next step. DRC, clocks and the timing audits of that run did not finish.

Flat timing of both levels (final netlists, each slice's parasitics under its instance path),
commit 1c5bf49, in ps:

.. table::

   ===============  ==========  ========  ========================  ========================
   Mode, corner     Setup WNS   Hold WNS  Into slices (setup/hold)  Out of slices (setup/hold)
   ===============  ==========  ========  ========================  ========================
   func, SS         +33.8       +23.1     +216.5 / +91.3            +120.4 / +51.5
   func, FF         +291.7      +4.9      +485.7 / +40.2            +456.1 / +27.2
   shift, SS        +113.7      +23.1     +276.7 / +91.3            +5428.2 / +51.5
   shift, FF        +647.6      +4.9      +730.9 / +40.2            +5706.1 / +27.2
   ===============  ==========  ========  ========================  ========================

The FF hold of +4.9 ps is on response inputs. Flat timing was seen to fail on a 1.0 ns core_clk
(setup -216.2 ps at SS) with ``make test-flat-timing``.

The congestion map of the first global route of this run (``make doc-pictures`` draws it from the
global router's report, and the picture below is now the one redrawn in r08) shows the only crowding
at the south-east corner of the keep-out, where the east-west nets of the spine squeeze past it:

.. image:: ../doc/images/sf_agent_congestion.png
   :width: 600

A further attempt put M6 straps at a 2.16 um pitch over the payload macros, with their own M5 to M6
and M6 to M7 connections, to bring the current of the dense M5 straps down through more vias. The
IR check on that layout read a worse drop on VDD at the same macro, while VSS passed::

   fail drop/VDD: 7.7211 % (at most 2), 54 mV at gen_completion[0].u_payload_ram.u_macro (202.72, 222.432)

The change was taken back, so the layout of commit f3d98b2 (2.23%) stands. The cause was not
analysed. A likely one is that the added VDD straps on M6 did not reach the M7 straps over the
macro, so the macro's VDD current had fewer paths than before. The next attempt should read the
via report of that macro grid before the IR check is run.
