===========================================
r05: slice clock tree, routing and sign-off
===========================================

The slice was taken from the placed database of r02b through the clock tree, global and detailed
routing, fill and GDS, and the whole sign-off was run on it (commit 0b6b3c8).

.. table::

   ==========================  ==========  ======  ==========  ====================================
   Stage                       Setup WNS   TNS     Hold WNS    Note
   ==========================  ==========  ======  ==========  ====================================
   placement, ideal clocks     +119.1      0       not run
   clock tree, before repair   +97.9       0       -28.5       skew 3.1 ps, 205 ps at the registers
   clock tree, after repair    +97.9       0       +10.4       183 hold buffers
   global route, repaired      +88.2       0       +10.8       no overflow, busiest spot 92%
   detailed route, extracted   +101.9      0       +12.1       no router violation after 8 passes
   sign-off                    +112.3 SS   0       +11.1 FF
   ==========================  ==========  ======  ==========  ====================================

The first whole sign-off failed on the port buffers.

::

   FAIL electrical: port_buffers: 29 ports meet logic with no buffer or pad between: inj_bit_a[0], ...

The lookup and injection inputs fed logic straight from the pin. The clock-tree stage now puts a
buffer beside every data input whose net reaches anything but a buffer or an inverter (76 ports),
which costs 15 to 20 ps on the input paths that have 500 ps of their own. The second whole run
gave this verdict::

   SIGNOFF OPEN sf_slice: 26 passed; open: mutants

.. table::

   =====================  ==============  =================
   Figure                 Value           Limit
   =====================  ==============  =================
   setup slack, SS        +112.3 ps       0
   hold slack, FF         +11.1 ps        0
   clock skew             8.7 ps
   port skew              3.6 ps          62.5 ps
   clock slew at TT       32.9 ps         60 ps
   power, workload        39.9 mW
   static IR drop         0.53%           1.0%
   DRC                    0 judged        0
   LVS, routing           clean
   =====================  ==============  =================

The open item was the mutation draw (24 of 30 caught, 85% needed). Its survivors sat in the
per-way syndrome match and double-error detect of single ways and in the error way index, which
the bench did not reach. Once the bench injected errors into every way (commit
da42881), the draw caught 28 of 30, and the whole sign-off at commit 1c5bf49 gave this verdict
(``runs/excerpts/sf_slice_signoff.txt`` holds every check's line)::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The SRAM clock pins arrive 20 to 40 ps after the registers, which the read path absorbs (890 ps of
slack) but which costs hold margin at the SRAM inputs. Hold inside the slice, 11 ps at FF, is the
margin that flat timing at the top has to keep.

The slice as placed, with the ways in two columns and their pins facing the centre:

.. image:: ../doc/images/sf_slice_placed.png
   :width: 240
