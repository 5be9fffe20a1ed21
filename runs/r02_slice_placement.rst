============================================
r02: slice placement and the injection port
============================================

The first placement of the slice (54% utilization, eight ways in two columns, four scan chains)
missed the period at the slow corner.

::

   worst slack max -32.8
   tns max -1340
   Startpoint: inj_valid (input port clocked by core_clk)
   Endpoint: u_control.way_write_data[58]
   17 cells, 452 ps inside the slice against 420 ps available

All 64 failing endpoints started at the ``inj_valid`` port. The port budget leaves 500 ps inside
the slice, and the RTL used the port in the same cycle: it selected the injection bits, decoded
bit a and bit b into a 64-bit mask and XORed the mask into the write data register. The fix
registers ``inj_*`` first, so the arm applies from the next edge on and the decode starts from
flops. Injection is a test feature, so the extra cycle costs nothing.

.. table::

   ======  =======  =========  ========  ======================================================
   Run     WNS      TNS        Commit    Worst path
   ======  =======  =========  ========  ======================================================
   r02a    -32.8    -1340      before    ``inj_valid`` to ``way_write_data``
                                b5e2bdb
   r02b    +118.7   0          b5e2bdb   ``write_entry`` to ``victim_way``, 22 cells, five full
                                         adders of the sharer count, 1049 ps
   ======  =======  =========  ========  ======================================================

Both runs had ideal clocks and placement parasitics. Global routing found no overflow (9.6% of
the tracks used). Hold, routing and the clock tree were not run.
