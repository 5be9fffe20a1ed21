# Snoop-filter agent

The snoop-filter agent tracks which of the eight GPUs of a scale-up switch hold each 128-byte line
homed at one memory port, and sends the snoops that keep those copies coherent. It takes two
requests per cycle from the switch fabric, looks them up in four address-interleaved slices of a
sector snoop filter (256 sets of 8 ways per slice, 4 MB tracked), forwards or invalidates through
eight peer snoop ports, and completes each request on its own channel. The block is built in ASAP7
for 800 MHz at the slow corner, as a top level `sf_agent` holding four hardened slices `sf_slice`.
Each slice holds eight `fakeram_256x64` way macros, and the top holds two `fakeregfile_32x46`
payload macros, 34 macros in all.

![Top level after placement: four slices in a row, the spine above them, the payload macros and the monitor keep-out](doc/images/sf_agent_placed.png)

## Status

Release 1.1, at commit aa64811, is the signed-off release of the block. `make signoff` gave SIGNOFF
PASS at both levels with the release bars in one run from a fresh clone with an empty `build/`
(run r14, `runs/r14_release.rst`), and `signoff/pending` is empty. Release 1.1 replaces the `core_clk`
trees of release 1.0 with trees designed from the floorplan, and changes no RTL, constraint or
floorplan. The top's tree is built by its own script (`flow/sf_agent/clock_trunk.tcl`): a root under
the clock port, two branches, ten taps along the spine, the clock gates and clusters of ungated
registers at one level, and leaf buffers by cluster, all in LVT cells. The slice keeps the tree
builder's three-level tree, now in LVT cells. The Snoop-filter agent specification, section Clock
trees, derives the structure, and `runs/r11_clock_tree.rst` records its design.

The first release run of 1.1 (r12) failed the top's gate-level simulation from random power-up
states 1 and 3. A trace of the first ring edges (`runs/r13_powerup.rst`) showed a testbench fault:
the ring checker judged the output of the second ring edge after power-up, which comes from the ring
node's random start and which the interface does not define. The node itself is in reset from the
third edge, as the interface states. The testbench now judges from the fourth edge, the interface
gives the first defined cycle of every output at power-up, and `make powerup-states` runs every bench
run from many random power-up states, on the RTL in CI and on the netlists in `make signoff`.

| Level | Verdict | Run |
| --- | --- | --- |
| `sf_slice` | SIGNOFF PASS with the release bars | r14a, `runs/excerpts/sf_slice_signoff.txt` |
| `sf_agent` | SIGNOFF PASS with the release bars | r14b, `runs/excerpts/sf_agent_signoff.txt` |

| Target of release 1.1 | Release 1.0 (r10) | Release 1.1 (r14) | Run |
| --- | --- | --- | --- |
| Mean `core_clk` insertion at the top's registers, SS, late derate (at most 300 ps) | 461.6 ps | 251.7 ps | r14c, `make clock-insertion` |
| Mean `core_clk` insertion at the slice's registers, own pin, SS (at most 170 ps) | 202.0 ps | 160.9 ps | r14c, `make clock-insertion` |
| Slices' registers against the top's mean arrival, SS and FF (inside 62.5 ps) | 40.2 and 15.1 ps before | slices 12.8 ps (SS) and 16.6 ps (FF) after the top | r14c, `make flat-timing` |
| Farthest port register from the mean arrival, top and slice (no worse than 45.6 and 3.5 ps) | 45.6 and 3.5 ps | top 30.2 ps, slice 3.1 ps | r14a, r14b |
| Whole sign-off of each level, release bars, `signoff/pending` empty | SIGNOFF PASS | SIGNOFF PASS at both levels | r14a, r14b |
| Flat timing, setup at SS and hold at FF, both modes (not negative) | +51.9 and +10.7 ps | setup +75.0 ps (func) and +222.6 ps (shift); hold +11.9 ps | r14c, `make flat-timing` |
| Total power at TT, workload activity (no higher than 178.6 mW) | 178.6 mW, clock network 4.9 mW (2.7%) | 178.4 mW, clock network 5.0 mW (2.8%) | r10b, r14b |
| SLVT share per level (at most 32%), LVT share | 0%; LVT 1.2% slice, 22.3% top | 0%; LVT 2.3% slice, 19.7% top | r10, r14d, `scripts/check_vt_share.py` on the final DEFs |
| Hold buffers of the top's ECO on the routed design | 119 | 76 | r14, `flow/eco.tcl` |

Release 1.0, at commit cf6f922, stays buildable from that commit (run r10, `runs/r10_release.rst`).
It has the same RTL, and one known fault of its testbench: it judges the ring output at the second
ring edge after power-up, so it fails from random states 31 and 34 of 80 on the RTL and 61 and 75 of
80 on its final netlist in the sign-off's simulator, though its release run passed from states 1 to
3. An integrator of release 1.0 must hold both reset pins low together for at least 8 ring cycles at
power-on with both clocks running, and have the next ring node ignore `ring_out_valid` until the
cycle that ends at the fourth ring edge with the pin low.

Chip integration takes the views that `make handoff` writes into `build/handoff/`, at commit aa64811
for release 1.1. The
[hand-off note](doc/handoff.rst) gives the macro placement and the measured latency, the
[integration notes](doc/integration.rst) give pins, clocks, power, test and the peers'
obligations, and the [release note](doc/release.rst) lists what the release holds and its known
limitations.

## Targets and results

Figures come from the run named in the last column; `runs/runs.rst` lists every run and its
commit, and `runs/` holds a record of each.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Whole sign-off of each level, release bars | SIGNOFF PASS | PASS at both levels | r14a, r14b |
| Clock `core_clk` at SS, placed, with scan, clock gates, 5% OCV and 40 ps uncertainty | WNS no worse than -62 ps | slice +118.7 ps, top +53.4 ps | r02b, r04 |
| Setup after routing, SS, func and shift | slack not negative | slice +185.7 ps; top +87.4 ps (func) and +234.7 ps (shift) | r14a, r14b |
| Hold after routing, FF, both modes | slack not negative | slice +7.4 ps, top +11.8 ps | r14a, r14b |
| Flat timing across the hierarchy, SS and FF, func and shift | slack not negative | setup +75.0 ps (func SS), +222.6 ps (shift SS); hold +11.9 ps at FF in both modes | r14c |
| `core_clk` insertion delay, slices against top | means within 5% of the period | slices 12.8 ps (SS) and 16.6 ps (FF) after the top | r14c |
| `core_clk` port registers from the mean arrival | 62.5 ps | top 30.2 ps, slice 3.1 ps | r14a, r14b |
| Ingress-to-snoop latency, uncontended, both edge parities | at most 11 cycles | 10 cycles | bench `+test=latency`, r14b |
| Throughput, interleaved workload | at least 1.99 requests per cycle | 1.995 | bench `+test=workload`, r14b |
| Ways per slice | 6 to 10, 8 planned | 8 | r01 |
| Macros | 34 | 34 | r01 |
| Cells | about 105,000 planned | 57,460 synthesized (4 x 8,242 + 24,492; corrected plan about 58,000) | r14a, r14b |
| Slice floorplan | about 1:2 at 54% | 79.92 x 170.64 um (core 77.76 x 168.48 um), 2.14:1, 54.1%; die 13,638 um2 against the goal of 13,700 | r14a, r14c |
| Top die | goal at most 84,000 um2 | 359.69 x 233.01 um, 83,812 um2 | r14b |
| Top keep-out, pin sides, macro orientation, chains | as specified | met by the floorplan check | `make sf_agent-check-floorplan`, r14c |
| Static IR drop | 1.0% slice, 2.0% top, per rail | slice 0.52% (VDD) and 0.42% (VSS), top 1.57% (VDD) and 1.51% (VSS) | r14a, r14b |
| SLVT share | at most 32% | 0% at both levels (repair uses RVT and LVT) | `make check-vt-share`, r14c |
| Scan chains shift end to end | every chain | 4 slice chains, 24 top chains pass | `make own-checks`, r14c |
| No unknown control output after reset | four-state simulation | passes on RTL and synthesized top, each output checked from the cycle that the interface defines at power-up | `make reset-xcheck`, r14c |
| Bench from random power-up states | every run passes | RTL: every run from 48 states, `latency` from 160; synthesized and final netlists: every run from 8 states, `latency` from 160 | `make powerup-states` (RTL, r13b and CI), r14c (netlists) |
| Reset pins reach only their synchronizers (functional mode) | no other endpoint | passes | `make reset-paths`, r14c |
| Withdrawn 256x128 shape | no instance | none in any netlist, view list or DEF; the planted fault is caught | `make check-macros`, r14a, r14c |
| Top netlist equal to the RTL | proven | 1,567 of 1,567 compare points | `make equiv-top`, r14c |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20 | r14a, r14b |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | r14a, r14b |
| Hand-off SDC timed with the hand-off views | within a few ps of sign-off | every worst slack and every endpoint within 1.9 ps at SS, TT and FF, both modes, both levels | `make handoff-timing`, r14c |

## Open items

`signoff/pending` is empty.

What is not judged, or only estimated:

* The way and payload macros have typical timing views only, read at every corner with a 10%
  derate, so paths through them are estimates.
* DRC runs on the windows that the sign-off command draws. On the 1.1 layouts the release run and
  two more draws on each level covered 306 of the top's 864 windows and 56 of the slice's 144, with
  no violation (r14b, and r12e on the byte-identical layouts of r12). The other windows are
  unchecked.
* The kit has no LVS deck, so LVS traced metal to the cells' pins, and no transistor-level LVS was
  run. Static IR drop was analysed with ideal supplies at modelled bumps.
* Four mutants survive that no port of the top can show; the verification plan gives the exact
  reason for each.
* The sign-off's RTL match of the top still rests on random cycles for the pending table's five
  occupancy counters. `make equiv-top` proves every output and box pin of the same netlist, through
  which they are read.
* The router's own extraction leaves the via resistance out, which flat timing and the timing views
  read (about 2 ps on the slice's setup). The sign-off and the hand-off SPEF include it.
* The `ring_clk` registers arrive in two groups about 40 ps apart, since the tree builder, now given
  the ring nets alone, does not balance the ring node's gated branches against the rest. The ring
  ports allow 500 ps.
* The slice's static IR drop on VDD rose from 0.44% to 0.52%, at a leaf buffer of its LVT clock tree
  (r14a), against its 1.0% share.
* In the 1.1 top the leaf buffers below the gates and clusters are placed by the tree script's own
  clustering, not by the tree builder, which built two or three levels there (r11a).
* The netlists run from 8 random power-up states for every bench run and from 160 for the `latency`
  run, against 48 and 160 on the RTL, because one gate-level `ecc` run takes minutes. The
  simulator numbers its random states differently from the sign-off's simulator.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the
project's own checks, both levels' synthesis and layout through placement, the equivalence proof
of the placed slice, the bench runs from random power-up states on the RTL, the sign-off command's
function groups (lock, design, bench, mutants and coverage) and early runs of both levels, and ends
with a count of passed and failed steps.

| Command | What it does |
| --- | --- |
| `make ci` | the CI steps above |
| `make synth-slice synth-top` | synthesis of each level |
| `make sf_slice-final sf_slice-views sf_agent-place` | slice to GDS with its views, then the top through placement |
| `make sf_agent-final sf_agent-views` | the top through routing, its hold ECO (`flow/eco.tcl`) and GDS, with its views |
| `make sf_slice-signoff sf_agent-signoff` | the whole sign-off of each level (`SIGNOFF_FLAGS=--release` for a release) |
| `make signoff` | every level from the committed files to GDS, the sign-off command and the project's own checks, with the wall time of each step |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/`, with a manifest |
| `make handoff-timing` | the hand-off SDC, netlist and SPEF timed at SS, TT and FF and compared with the sign-off |
| `make clock-insertion` | the routed `core_clk` tree of each level walked at SS and FF with the sign-off's parasitics, slices against the top |
| `make equiv-top` | equivalence of the routed top netlist with the RTL |
| `make flat-timing` | flat timing of both levels at SS and FF in both modes, with the clock insertion delay of each level |
| `make own-checks` | scan shift, four-state reset simulation, reset paths, SLVT share |
| `make powerup-states` | every bench run from random power-up states on the RTL (`powerup-states-synth`, `powerup-states-final` for the netlists) |
| `make ring-powerup-trace` | the first edges after power-up of the reset synchronizers, the ring node and the outputs, for one random state |
| `make equiv-slice` | equivalence of the placed slice netlist with the RTL |
| `make model` | the Murphi protocol models (outside CI) |
| `make doc-pictures` | the picture above, from the placed top, and the routed and clock tree pictures of the hand-off note |

`build/` holds every result and is rebuilt by `make` from the committed files.

## Tools

The project needs the installed sign-off command `signoff`, which checks the design against the
specification's limits in `signoff/*.limits.toml`. Synthesis, placement and routing, simulation and
equivalence run on the team's tools, whose versions, commands and steps are listed in
[`tools/README.rst`](tools/README.rst). The open tools OpenROAD (pictures, hand-off parasitics and
timing), KLayout (GDS), Verilator and Yosys are used where those tools are not. The Murphi models
need the Debian package `rumur`.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, wrappers in `rtl/lib/`, simulation models of the macros in `rtl/models/` |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the message protocol and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels, the ECO and the hand-off |
| `tools/` | the team's tool settings and scripts |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, hand-off note, release note, design review and verification plan |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the checks must reject, and the faults that sign-off plants |
