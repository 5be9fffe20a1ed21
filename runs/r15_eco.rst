==================================
r15: counter-control ECO of 1.2
==================================

The ECO of release 1.2 was developed on this session's rebuild of release 1.1 (the sources of commit
aa64811, which commits up to 58eab31 leave unchanged). The rebuilt top's final DEF had 76 hold buffers
from the 1.1 hold ECO, as r14 had, and its sha256 is ``fad3baa0dc2c...7d964a``. r14's own DEF was
not kept, since the machine that ran it was replaced, so this hash is the one that ``make
eco-check-start`` holds every later rebuild to. The slice's sign-off on the rebuild gave SIGNOFF PASS with
r14's figures (setup +185.7 ps, hold +7.4 ps).

Plan
====

``scripts/eco_counter_controls.py`` reads the routed 1.1 netlist and finds the edits by structure::

   hold: 30 event nets enter the counters, 26 gated, 4 left (they carry only qualifiers of a gated result bit)
   clear: 176 counter reset pins active low, 55 active high, on 113 nets of the core reset's tree
   write strobe of CONTROL, inverted: _24392_
   scan: chain 17, after position 881 (u_registers.ingress_enable$_SDFFE_PP1P_), before u_registers.counter[162]$_SDFF_PP0_
   edits: 42 cells, 42 nets, 262 pins moved

Every reset pin of the core reset's tree that reaches a counter reaches only counters, so the clear
can join the reset there without touching other registers. No net that mixes events with other logic
enters the counters' own logic.

Placement and timing of the new cells
=====================================

The first stage put each new cell at the mean place of all its pins. The hold's inverter, which
drives 20 of the gates, pulled every gate towards the middle of the register block, one gate landed
13.5 um from its adder, and repair then put two buffers ahead of a gate on ``snoop_event[5]``. The
stage's timing read -19.9 ps at SS on that path to bit 31 of COUNT_SNOOPS.

Each cell now goes beside what it drives: the mean place of its output's loads. The worst path then
ran from the hold register, which sat on a leaf 70 ps later than the counters' leaves, through an
``INVx1`` and two buffers, to bit 31 of COUNT_REQUESTS, at -2.0 ps. The hold register is now an
``SDFHx4``, its inverter an ``INVx4``, and the register hangs on the ungated leaf nearest to where it
lands (``clkgroup10_leaf0``, 9.7 um away). The stage then read +27.7 ps, and the sign-off +38.7 ps.

.. table::

   ======================================  ===========  ===========  ===========
   Stage's timing at SS (router's view)    first        second       kept
   ======================================  ===========  ===========  ===========
   worst setup                             -19.9 ps     -2.0 ps      +27.7 ps
   ``hit_event[0]`` to ``counter[127]``    +74.0 ps     +74.1 ps     +74.5 ps
   cells added, with repair's buffers      86           69           65
   ======================================  ===========  ===========  ===========

The path that review finding E2 protects reads +75.0 ps before the ECO and +74.5 ps after it, in the
stage's reports ``eco_path_before.txt`` and ``eco_path_after.txt``. The new worst paths run from the
hold register to the top bits of the counters, at +38.7 ps in the sign-off.

r15a: first whole sign-off of ``sf_agent_eco``
==============================================

On the kept layout, the whole sign-off run with ``--record`` gave::

   SIGNOFF PASS sf_agent_eco: 31 passed; not applicable: antenna, rebuilt, record

with gate-level simulation 24 of 24, the mutants at 1.1's levels (28 of 30, and 20 of 20 in control
logic; the two survivors are an inverted bit of a slice's way address register and an inverted clock
of a completion queue's slot gate, outside the register block), coverage of 100% of the lines and branches,
0 DRC violations on the default draw of 173 windows, and the frozen check with the hold register as
its one exception: 65 cells added, none removed, resized or moved, 148 nets rerouted.

The scan break
==============

``make scan-shift-eco`` then failed on chain 16. Two of its links, from ``request_event[0]`` to
``completion_data[23]`` and from ``request_event[1]`` to the ingress ready register, ran through
``load_slew10085`` and ``load_slew10086``, buffers that also feed the request counter. The plan had
left scan inputs out when it asked what a net feeds, so it took those buffers for the counters' own
and gated their inputs. The chains then shifted through the hold gates, and shift mode saw the hold
bit. Neither the sign-off nor the functional runs look at the chains. The plan now counts a scan
input as a load of its own, so the gates sit after those buffers, on the counters' pins alone. All
24 chains then shift, the new register at position 882 of chain 17, and the floorplan check finds
every scan flop on its chain.

r15b: the fixed layout
======================

The sign-off's checks that the fix could move were run again with ``--record`` (size, equivalence,
frozen, placement, slack, power, routing, IR drop): all passed, and ``runs/signoff.csv`` holds the
figures of r15a with these renewed. The ECO netlist is proved equal to the patched RTL (1,567 of 1,567
compare points).

.. table::

   ===========================================  ==============  ==============
   Figure                                       r15a            r15b
   ===========================================  ==============  ==============
   Cells added, removed, resized, moved         65, 0, 0, 0     63, 0, 0, 0
   Nets rerouted                                148             145
   Setup, func SS                               +38.7 ps        +38.8 ps
   Hold, FF                                     +11.8 ps        +11.6 ps
   Power at TT                                  178.45 mW       178.45 mW
   Scan shift of the ECO top                    chain 16 fails  24 chains pass
   ===========================================  ==============  ==============

Not run here: the timing audits (clocks, constraints, exceptions, SDC), DRC, LVS and the function
group on the fixed layout. The release run (r16) runs them all.
