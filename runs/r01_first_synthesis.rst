==============================================
r01: first synthesis of both levels and WAYS
==============================================

Both levels were synthesized at the slow corner with RVT and LVT cells, every register kept, and
the func constraints. The slice was synthesized first on its own, the top with the four slices as
hardened blocks read through a view written from the slice netlist.

.. table::

   ========================  ========  ========  ===========  =======  ======
   Netlist                   Cells     Flops     Clock gates  Macros   Commit
   ========================  ========  ========  ===========  =======  ======
   slice, first synthesis    7,891     1,992     0            8        before b5e2bdb
   slice, released RTL       8,255     2,063     0            8        b5e2bdb
   top                       24,767    6,713     110          6        953fb86
   ========================  ========  ========  ===========  =======  ======

The whole agent comes to 4 x 8,255 + 24,767 = 57,787 cells before scan, clock tree and repair,
against the 105,000 first planned (22,000 per slice and 17,000 for the top). The slice is far
smaller than planned because the way check, compare and victim logic is narrow per way, and the
top is larger because of its queues (six result slots per slice, ten completion slots per
channel, four snoop slots per peer) and the 24 x 36-bit table addresses.

WAYS was chosen by the rule of the specification (section Sizing): the sum of the relative
errors of the cell count against 105,000 and of the macro count against 34. The slice was also
synthesized at 6 and 10 ways.

.. table::

   =====  ============  ======  ===================  ======
   WAYS   Slice cells   Total   Macros               Sum
   =====  ============  ======  ===================  ======
   6      6,496         50,751  26                   0.75
   8      8,255         57,787  34                   0.45
   10     9,659         63,403  42                   0.63
   =====  ============  ======  ===================  ======

WAYS stays at 8. The planned size in the specification is corrected to about 8,300 cells per
slice and 25,000 for the top. The design was neither padded nor cut to reach the old estimate.

Not run here: placement, scan and any timing beyond the synthesis estimate, which met 1.25 ns at
both levels.
