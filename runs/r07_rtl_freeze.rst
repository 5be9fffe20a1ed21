==========
RTL freeze
==========

The RTL is frozen at commit 4430d69, the last commit that changed ``rtl/``. From here a change of
the RTL needs a reason from a sign-off report, a review finding or a failing test, and is recorded
here with that reason.

The freeze rests on these results, all on the frozen RTL:

.. table::

   ========================================  ==============================================
   Check                                     Result
   ========================================  ==============================================
   testbench, twelve runs                    all pass (1.995 requests per cycle, latency 10)
   coverage, all runs together               top 100% lines, 99.1% branches; slice 100%, 100%
   mutation draw, top                        27 of 30, control 20 of 20
   mutation draw, slice                      28 of 30, control 18 of 20
   netlist simulations (slice sign-off r05)  pass from random and all-ones starts
   equivalence and RTL match (r05, r06)      pass at both levels
   ========================================  ==============================================

The two uncovered branches of the top are the test-mode arm of the reset synchronizer, which the
functional bench holds at 0, and one arm of a snoop port's queue-room update. The surviving
mutants of the top's draw are a macro address bit inverted at read and write alike, which only
permutes the sets and changes no output, a clock-gate clock inverted on one pending-table entry,
and a synchronizer stage of the core reset as the ring domain sees it.


Changes after the freeze
========================

.. table::

   ========  =========================================================  ==========================
   Commit    Change                                                     Reason
   ========  =========================================================  ==========================
   4150de9   FLUSH to every peer after a core reset; reset assertion    design review R14 to R16,
             through the synchronizers, with the test bypass as an      cases 2, 4 and 6 of the
             explicit AO22 cell                                         review against the
                                                                        requirements (r08)
   ========  =========================================================  ==========================

The slice's RTL did not change. The results on the changed RTL are in r08.
