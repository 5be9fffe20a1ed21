===============================
r04: top placement at full size
===============================

The top was synthesized from its released RTL (commit 953fb86) and placed with the slice views
written from the placed slice of r02b.

.. table::

   ==========================  =========================
   Figure                      Value
   ==========================  =========================
   die                         359.69 x 233.01 um
   cells placed                29,310 with taps
   WNS / TNS at SS             +53.4 ps / 0
   global-route congestion     0.1% of the die over 100%
   scan chains                 16 to 22 on core_clk, 23 on ring_clk
   ==========================  =========================

Worst paths after placement::

   +53.4  u_pending_table.gen_entry[11].stored_view[39] -> gen_completion[1].u_queue.room     24 cells
   +72.9  u_reset_control.u_core_reset_sync.second_stage -> gen_peer[0].u_port.snoop_data[30] 26 cells
   +74.7  u_pending_table.gen_entry[15].stored_view[28] -> gen_peer[0].u_port.snoop_data[39] 27 cells
   +77.2  gen_result[0].u_queue.head[97] -> gen_peer[3].u_port.room                          30 cells

The table's entry view to the snoop ports and the result stage's grant to the snoop output are
the deepest logic of the top. They meet the period with 30 ps of setup margin held back for the
clock tree. The clock tree, routing and hold were not run.
