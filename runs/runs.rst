====
Runs
====

One row for each run that reached a stage worth recording. Slack is at the slow corner (SS, 0.63 V,
100 C) with the func constraints, 5% derates and 40 ps setup uncertainty. Until the clock tree is
built, clocks are ideal and wires are estimated from placement. Area is the die area of the level.

.. table::

   =====  ========  =========================  ==========  =========  ==========  ==========  ========  ===========  ========
   Run    Commit    Level and stage            WNS (ps)    TNS (ps)   Hold (ps)   Overflow    DRC       Die (um2)    Record
   =====  ========  =========================  ==========  =========  ==========  ==========  ========  ===========  ========
   r01    953fb86   both, synthesis            met         met        not run     not run     not run   not run      r01
   r02a   (before   sf_slice, placement        -32.8       -1340      not run     0           not run   13,638       r02
          b5e2bdb)
   r02b   b5e2bdb   sf_slice, placement        +118.7      0          not run     0           not run   13,638       r02
   r03    2af1650   sf_agent, placement        -29 to      not kept   not run     829% at     not run   83,813       r03
                    (development netlist)      -117                               45 um
   r04    953fb86   sf_agent, placement        +53.4       0          not run     0.1% of     not run   83,813       r04
                                                                                  die >100%
   r05    0b6b3c8   sf_slice, sign-off         +112.3      0          +11.1 FF    0           0         13,638       r05
   r06a   f3d98b2   sf_agent, routed           +40.1       0          +10.4       see r06     0 router  83,813       r06
   r06b   1c5bf49   flat, both levels          +33.8 SS    0          +4.9 FF                                        r06
   r05b   1c5bf49   sf_slice, SIGNOFF PASS     +112.3      0          +11.1 FF    0           0         13,638       r05
   r08a   9aefa71   sf_agent, routed           +44.1       0          +7.7        0           0 router  83,813       r08
                    (payload macros on a
                    gated clock)
   r08b   f8f5d4d   sf_agent, routed, and      +55.7       0          +9.2,       0           0 router  83,813       r08
                    flat                                              -1.1 FF
   r08c   b8304a1   sf_agent, routed, and      +50.2       0          +10.0,      0           0 router  83,813       r08
                    flat                                              +1.1 FF
   r08d   4d3e915   sf_slice, SIGNOFF PASS     +155.3      0          +8.6 FF     0           0         13,638       r08
   r08e   4d3e915   sf_agent, sign-off on      +50.2       0          +10.0       0           0 router  83,813       r08
                    r08c (stopped: slew,
                    pending IR row)
   r08f   (trial)   sf_agent, routed with      +14.8       0          +15.1,      0           0 router  83,813       r08
                    25 ps hold margin                                 -7.4 FF
   r08g   51d67e3   sf_agent, routed, and      +51.9       0          +10.9,      0           0 router  83,813       r08
                    flat                                              -0.7 FF
   r09a   f2ca2ca   sf_slice, rebuilt on a     +155.3      0          +8.6 FF     0           0         13,638       r09
                    new machine, SIGNOFF PASS
   r09b   377d253   sf_agent, routed, hold     +51.9       0          +10.9,      0           0 router  83,813       r09
                    ECO, and flat                                     +10.7 FF
   r09c   bc995d5   sf_agent, SIGNOFF PASS     +65.4       0          +9.5 FF     0           0         83,813       r09
                    (whole run, --record)
   r09d   cdde000   sf_slice, SIGNOFF PASS     +155.3      0          +8.6 FF     0           0         13,638       r09
                    with the new bench
   r10a   cf6f922   sf_slice, release run,     +155.3      0          +8.6 FF     0           0         13,638       r10
                    SIGNOFF PASS (--release)
   r10b   cf6f922   sf_agent, release run,     +65.4       0          +9.5 FF     0           0         83,812       r10
                    SIGNOFF PASS (--release)
   r10c   cf6f922   flat, own checks and       +51.9       0          +10.7 FF                                       r10
                    hand-off in the release
                    run (16 of 16 steps)
   r10d   (layouts  DRC, seeds 1 and 2, both   not run     not run    not run     not run     0 in all  13,638,      r10
          of r10)   levels                                                                              83,812
   r10e   cf6f922   sf_agent, equivalence of   not run     not run    not run     not run     not run   83,812       r10
                    the routed top with RTL
   r10f   (session  sf_agent, timed copy of    not run     not run    not run     not run     not run   83,812       r10
          of r09c)  the func timing audit
   r11a   (trials)  sf_agent, clock tree       see r11     0          +10.0       not run     not run   83,812       r11
                    trials at the tree stage
                    and global route
   r11b   57a5afa   both levels rebuilt with   +75.0       0          +11.9 FF    0           0 router  13,638,      r11
                    the designed trees, and                                                             83,812
                    flat
   r11c   57a5afa   sign-off slack and         +185.7,     0          +7.4 FF,    not run     not run   13,638,      r11
                    electrical on both levels  +87.4                  +11.8 FF                          83,812
                    (--only)
   r11d   57a5afa   both levels, figures       +185.7,     0          +7.4 FF,    0           0         13,638,      r11
                    recorded (--only,          +87.4                  +11.8 FF                          83,812
                    --record)
   r12a   696a7c3   sf_slice, release run,     +185.7      0          +7.4 FF     0           0         13,638       r12
                    SIGNOFF PASS (--release)
   r12b   696a7c3   sf_agent, release run,     +87.4       0          +11.8 FF    0           0         83,812       r12
                    SIGNOFF FAIL (gatesim
                    from random states)
   r12c   696a7c3   flat, insertion, own       +75.0       0          +11.9 FF                                       r12
                    checks and hand-off in
                    the release run (15 of
                    18 steps)
   r12d   (on the   mended equivalence test    not run     not run    not run     not run     not run   83,812       r12
          build     and hand-off SDC, passed
          of r12)
   r12e   (layouts  DRC, more draws, both      not run     not run    not run     not run     0 in all  13,638,      r12
          of r12)   levels                                                                              83,812
   r13a   862e3a4   RTL bench from random      not run     not run    not run     not run     not run   not run      r13
                    power-up states, r12
                    bench: failed (2 of 688)
   r13b   6aa224a   RTL bench from random      not run     not run    not run     not run     not run   not run      r13
                    power-up states, fixed
                    bench: passed (688)
   r14a   aa64811   sf_slice, release run,     +185.7      0          +7.4 FF     0           0         13,638       r14
                    SIGNOFF PASS (--release)
   r14b   aa64811   sf_agent, release run,     +87.4       0          +11.8 FF    0           0         83,812       r14
                    SIGNOFF PASS (--release)
   r14c   aa64811   flat, insertion, own       +75.0       0          +11.9 FF                                       r14
                    checks, power-up runs of
                    both netlists and
                    hand-off in the release
                    run (20 of 20 steps)
   r14d   (build    Vt share of the final      not run     not run    not run     not run     not run   13,638,      r14
          of r14)   DEFs                                                                                83,812
   r15a   c4636da   sf_agent_eco, ECO of       +38.7       0          +11.8 FF    0           0         83,812       r15
                    1.2 on the 1.1 top,
                    SIGNOFF PASS (scan
                    break found after)
   r15b   1f07d76   sf_agent_eco, scan fixed,  +38.8       0          +11.6 FF    0           not run   83,812       r15
                    sign-off's layout checks
                    and scan shift
   r16a   e60a3e4   sf_slice, release run of   +185.7      0          +7.4 FF     0           0         13,638       r16
                    1.2, SIGNOFF PASS
                    (--release)
   r16b   e60a3e4   sf_agent_eco, release      +38.8       0          +11.6 FF    0           0         83,812       r16
                    run, SIGNOFF PASS
                    (--release)
   r16c   e60a3e4   flat, insertion, own       +28.4       0          +11.9 FF                                       r16
                    checks, power-up runs of
                    both netlists and the 1.2
                    hand-off (26 of 26 steps)
   r16d   (rebuild  sf_agent, the 1.1 top,     +87.4       0          +11.8 FF    0           0         83,812       r16
          of 1.1)   from this checkout,
                    SIGNOFF PASS (without
                    --release)
   r17a   (before   sf_agent_reset_eco, first  +39.0       0          +11.6 FF    0           0         83,812       r17
          65d74ad)  patch (FAIL: levels, no
                    slice run in the build)
   r17b   65d74ad   sf_agent_reset_eco,        +39.2       0          +11.6 FF    0           0         83,812       r17
                    power-on from both pins,
                    SIGNOFF PASS
   r18a   d2c4814   sf_slice, release run of   +185.7      0          +7.4 FF     0           0         13,638       r18
                    1.3, SIGNOFF PASS
                    (--release)
   r18b   d2c4814   sf_agent_reset_eco,        +39.2       0          +11.6 FF    0           0         83,812       r18
                    release run, SIGNOFF
                    PASS (--release)
   r18c   d2c4814   flat, insertion, own       +28.5       0          +12.0 FF                                       r18
                    checks, power-up runs of
                    both netlists and the 1.3
                    hand-off
   =====  ========  =========================  ==========  =========  ==========  ==========  ========  ===========  ========
