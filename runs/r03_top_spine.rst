============================
r03: height of the top spine
============================

The top was first placed on a development netlist of the top RTL (30,132 cells) with the spine
45 um high, as first planned. Global routing failed across the column of the keep-out.

::

   1,460 nets across x = 224 um against 1,211 tracks
   hot spot at 829% of capacity

The slices block M1 to M6 below the spine, and the keep-out blocks M1 to M7 inside it, so about
1,500 nets between the west and east halves of the spine must pass north and south of the
keep-out within the spine's height. The largest group is the table's entry view to the eight
snoop ports (24 entries of 41 bits).

.. table::

   ============  =============================
   Spine (um)    Global route
   ============  =============================
   45            failed, 829% hot spot
   50            congested
   55            routed
   60            routed, margin kept
   ============  =============================

The spine was set to 60 um, which makes the die 233 um high instead of 225. Placed slack on the
development netlist swung between -29 and -117 ps from run to run until setup repair was added
after placement (r04). This change of the floorplan is listed in the design review as R12.
