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

Release 1.3, at commit d2c4814, is the current release of the block. It mends two reset faults of
the top as a functional ECO on the routed top of release 1.2: a peer port no longer sends a further
FLUSH while its earlier one is unanswered, so its 5-bit count of outstanding snoops can no longer
wrap after repeated core resets, and power-on is decided in the core domain alone, from both reset
pins seen low at three edges in a row, so a ring reset near a core reset no longer replays the last
register access or clears the peer counts. Ports, pins, registers, floorplan, macro placement,
clock tree and power grid are those of 1.2, and the slices are untouched. `make signoff` rebuilt
both levels of 1.1, found the 1.1 and 1.2 tops' final DEFs equal to the signed-off ones, applied the
ECO and gave SIGNOFF PASS with the release bars for the slice and the 1.3 top, in one run from a
fresh clone with an empty `build/` (run r18, `runs/r18_release.rst`). `signoff/pending` is empty.

| Level | Verdict | Run |
| --- | --- | --- |
| `sf_slice` | SIGNOFF PASS with the release bars | r18a, `runs/excerpts/sf_slice_signoff.txt` |
| `sf_agent_reset_eco` (the 1.3 top) | SIGNOFF PASS with the release bars | r18b, `runs/excerpts/sf_agent_reset_eco_signoff.txt` |

![Release 1.3 ECO: its new cells (red) and the nets that it routed again (cyan) in the spine, with the payload macros and the keep-out](doc/images/sf_agent_reset_eco_changes.png)

The RTL and testbench changes are patches in `eco/`, which `make` applies in order to a copy in
`build/eco_reset/`, so `rtl/` and `tb/` stay those of 1.1. The ECO stage
(`flow/sf_agent_reset_eco/reset_eco.tcl`) adds 83 cells beside what they drive, removes 7 (the ring
domain's copy of the core reset and the old power-on gates), and moves and resizes no 1.2 cell. The
Snoop-filter agent specification, section Release 1.3, describes the edits, the interface's section
Resets the behaviour, and `runs/r17_reset_eco.rst` their development, with the review finding that
changed the power-on decision.

| Target of release 1.3 | Release 1.2 (r16) | Release 1.3 (r18) | Run |
| --- | --- | --- | --- |
| Cells added, removed, resized, moved by the ECO; nets rerouted | 63, 0, 0, 0; 145 | 83, 7, 0, 0; 205 | r18b (`frozen`) |
| Setup at SS, func and shift (not negative) | +38.8, +234.5 ps | +39.2, +234.8 ps | r18b |
| Hold at FF, both modes (not negative) | +11.6 ps | +11.6 ps | r18b |
| Flat timing, setup SS (func, shift) and hold FF | +28.4, +222.4; +11.9 ps | +28.5, +222.6; +12.0 ps | r18c |
| Top mean `core_clk` insertion at SS (at most 300 ps) | 252.0 ps | 252.1 ps | r18c |
| Slices against the top's mean, flat, SS and FF (inside 62.5 ps) | +12.5, +16.4 ps | +12.5, +16.4 ps | r18c |
| Port registers from the mean, top and slice (no worse than 45.6 and 3.5 ps) | 30.3, 3.1 ps | 30.4, 3.1 ps | r18a, r18b |
| TT power (no higher than 178.6 mW) | 178.45 mW | 178.47 mW | r18b |
| Static IR drop at the top (within 2.0%) | 1.57% | 1.57% | r18b |
| SLVT share (at most 32%) | 0% | 0% | r18c |
| Placed cells and cell area of the top | 40,513; 5,790.0 um2 | 40,589; 5,800.1 um2 | r18b, r18c |
| Latency (at most 11 cycles), throughput (at least 1.99 per cycle) | 10, 1.995 | 10, 1.995 | r18b |

Releases 1.2 (commit e60a3e4, run r16) and 1.1 (commit aa64811, run r14) stay buildable from this
checkout (`make sf_agent_eco-final sf_agent_eco-signoff` and `make sf_agent-final
sf_agent-signoff`) and from their commits. Release 1.2 has both reset faults that 1.3 mends, and
releases 1.1 and 1.0 have them too. Release 1.0, at commit cf6f922, stays buildable from that commit
(run r10). Release 1.0 has one known fault of its testbench: it judges the ring output at the second
ring edge after power-up, so it fails from random states 31 and 34 of 80 on the RTL and 61 and 75 of
80 on its final netlist in the sign-off's simulator. An integrator of release 1.0 must hold both
reset pins low together for at least 8 ring cycles at power-on with both clocks running, and have
the next ring node ignore `ring_out_valid` until the cycle that ends at the fourth ring edge with the
pin low.

Chip integration takes the views that `make handoff-reset-eco` writes into `build/handoff_1.3/`
for release 1.3 (`make handoff-eco` and `make handoff` write those of 1.2 and 1.1). The
[hand-off note](doc/handoff.rst) gives the macro placement and the measured latency, the
[integration notes](doc/integration.rst) give pins, clocks, resets, power, test, the peers'
obligations and the register changes of 1.2, and the [release note](doc/release.rst) lists what
each release holds and its known limitations.

## Targets and results

Figures come from the run named in the last column; `runs/runs.rst` lists every run and its
commit, and `runs/` holds a record of each.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Whole sign-off of each level, release bars | SIGNOFF PASS | PASS for `sf_slice` and `sf_agent_reset_eco` | r18a, r18b |
| Clock `core_clk` at SS, placed, with scan, clock gates, 5% OCV and 40 ps uncertainty | WNS no worse than -62 ps | slice +118.7 ps, top +53.4 ps | r02b, r04 |
| Setup after routing, SS, func and shift | slack not negative | slice +185.7 ps; top +39.2 ps (func) and +234.8 ps (shift) | r18a, r18b |
| Hold after routing, FF, both modes | slack not negative | slice +7.4 ps, top +11.6 ps | r18a, r18b |
| Flat timing across the hierarchy, SS and FF, func and shift | slack not negative | setup +28.5 ps (func SS), +222.6 ps (shift SS); hold +12.0 ps at FF in both modes | r18c |
| `core_clk` insertion delay, slices against top | means within 5% of the period | slices 12.5 ps (SS) and 16.4 ps (FF) after the top | r18c |
| `core_clk` port registers from the mean arrival | 62.5 ps | top 30.4 ps, slice 3.1 ps | r18a, r18b |
| Ingress-to-snoop latency, uncontended, both edge parities | at most 11 cycles | 10 cycles | bench `+test=latency`, r18b |
| Throughput, interleaved workload | at least 1.99 requests per cycle | 1.995 | bench `+test=workload`, r18b |
| Ways per slice | 6 to 10, 8 planned | 8 | r01 |
| Macros | 34 | 34 | r01 |
| Cells | about 105,000 planned | 57,466 synthesized in 1.3 (4 x 8,242 + 24,498; 57,594 in 1.2, 57,460 in 1.1; corrected plan about 58,000) | r18a, r18b |
| Slice floorplan | about 1:2 at 54% | 79.92 x 170.64 um (core 77.76 x 168.48 um), 2.14:1, 54.1%; die 13,638 um2 against the goal of 13,700 | r18a, r18c |
| Top die | goal at most 84,000 um2 | 359.69 x 233.01 um, 83,812 um2 | r18b |
| Top keep-out, pin sides, macro orientation, chains | as specified | met by the floorplan check on the 1.3 top's final DEF | `make sf_agent_reset_eco-check-floorplan`, r18c |
| Static IR drop | 1.0% slice, 2.0% top, per rail | slice 0.52% (VDD) and 0.42% (VSS), top 1.57% (VDD) and 1.51% (VSS) | r18a, r18b |
| SLVT share | at most 32% | 0% at both levels (repair uses RVT and LVT) | `make check-vt-share-reset-eco`, r18c |
| Scan chains shift end to end | every chain | 4 slice chains and the 24 top chains of the 1.3 top pass, with the 12 new registers in chains 17 and 22 | `make scan-shift-reset-eco`, r18c |
| No unknown control output after reset | four-state simulation | passes on the patched RTL and the 1.3 final top, each output checked from the cycle that the interface defines at power-up | `make reset-xcheck-reset-eco`, r18c |
| Bench from random power-up states | every run passes | RTL: every run from 48 states, `latency` from 160; synthesized and final netlists: every run from 8 states, `latency` from 160 | `make powerup-states-reset-eco` (patched RTL, CI), r18c (netlists) |
| Reset pins reach only their synchronizers (functional mode) | no other endpoint | passes on the 1.1 layout; not run on the ECO layout, which adds no path from a reset pin | `make reset-paths`, r14c and CI |
| Withdrawn 256x128 shape | no instance | none in any netlist, view list or DEF; the planted fault is caught | `make check-macros`, r18a, r18c |
| Top netlist equal to the RTL | proven | 1.3 netlist against the patched RTL, 1,567 of 1,567 compare points | `make equiv-reset-eco`, r18c |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20 | r18a, r18b |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | r18a, r18b |
| Hand-off SDC timed with the hand-off views | within a few ps of sign-off | every worst slack and every endpoint within 1.7 ps at SS, TT and FF, both modes, both levels | `make handoff-timing-reset-eco`, r18c |

## Open items

`signoff/pending` is empty.

What is not judged, or only estimated:

* The way and payload macros have typical timing views only, read at every corner with a 10%
  derate, so paths through them are estimates.
* DRC runs on the windows that the sign-off command draws. On the 1.3 top, `make
  reset-eco-drc-windows` lists the windows in which either ECO changed anything since the 1.1 top,
  70 of 864. The sign-off's draw and nine further seeds of `runs/reset_eco_drc_seeds.txt` reached 67
  of them, and 592 of the die's 864 windows, with no violation (r17b, r18). Windows c32 r20 and c20
  r22, which hold nets of port 4's FLUSH answer decode and of the register block's new gates, and
  c29 r23, which holds a stretch of a 1.2 repair buffer's net, are unchecked, and `make
  reset-eco-drc-draws` fails until seeds reach them. The 1.2 top's own record is in
  `runs/r16_release.rst`. On the 1.1 layouts the release run and two more draws on each level
  covered 306 of the top's 864 windows and 56 of the slice's 144 (r14b, r12e). The other windows
  are unchecked.
* The top's worst setup path, since release 1.2, runs from the counters' hold register to bit 31 of
  COUNT_BACK_INVALIDATIONS, at +39.2 ps at SS (+28.5 ps flat), against +87.4 ps for the 1.1 worst
  path, which keeps its gates. The register's leaf clocks it about 50 ps after the counters' leaves.
* The mutant draw of release 1.2 took none from the counter controls' lines, and eleven hand-made
  faults stand for them. The draw of release 1.3 took three from its new lines (the register block's
  access start, the power-on overlap and a port's FLUSH-unanswered flag), and the bench caught each.
* `make reset-paths` runs on the 1.1 layout only. In 1.3 the ring reset pin also reaches the first
  stage of the core domain's second synchronizer, for power-on, which the sign-off's crossing check
  judges and which that script does not know.
* The metastability margins of the resets and the register handshake (one ring cycle between the
  ring reset reaching the core domain and the cleared request toggle) are argued in the
  specification and were checked by a review, not by simulation, since the simulators resolve a
  synchronizer the same way every time.
* The FLUSH boundary at the end of a core reset (an answer 3 edges before the end counts) is tested
  for one reset width and one peer.
* The bench's `random` run fails from seeds 12 and 22 on the 1.2 and the 1.3 RTL alike. With no
  request outstanding, the scoreboard still holds 2 (seed 12) or 4 (seed 22) possible orders of
  same-set lookups in one set and reports the agent as not settled. The cause, in the scoreboard or
  in the design, has not been traced. The sign-off runs seeds 1 and 2, which pass.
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
of the placed slice, the bench runs from random power-up states on the RTL and on the patched RTL of
releases 1.2 and 1.3, the sign-off command's function groups (lock, design, bench, mutants and
coverage) of both levels and the lock, design and bench groups of the 1.2 and 1.3 tops, the unit
bench of the counter controls, and early runs of both levels, and ends with a count of passed and
failed steps.

| Command | What it does |
| --- | --- |
| `make ci` | the CI steps above |
| `make synth-slice synth-top` | synthesis of each level |
| `make sf_slice-final sf_slice-views sf_agent-place` | slice to GDS with its views, then the top through placement |
| `make sf_agent-final sf_agent-views` | the top through routing, its hold ECO (`flow/eco.tcl`) and GDS, with its views |
| `make sf_slice-signoff sf_agent-signoff` | the whole sign-off of each level of release 1.1 (`SIGNOFF_FLAGS=--release` for a release) |
| `make sf_agent_eco-final sf_agent_eco-signoff` | the counter-control ECO of release 1.2 on the 1.1 top's final database, and its whole sign-off |
| `make sf_agent_reset_eco-final sf_agent_reset_eco-signoff` | the reset-fault ECO of release 1.3 on the 1.2 top's final database, and its whole sign-off |
| `make signoff` | both levels of 1.1 from the committed files to GDS, the ECOs of 1.2 and 1.3, the sign-off of the slice and the 1.3 top and the project's own checks on the 1.3 layout, with the wall time of each step |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels of 1.1 in `build/handoff/`, with a manifest |
| `make handoff-eco handoff-timing-eco` | the same views of release 1.2 in `build/handoff_1.2/`, and their timing against the sign-off |
| `make handoff-reset-eco handoff-timing-reset-eco` | the views of release 1.3 in `build/handoff_1.3/`, and their timing against the sign-off |
| `make eco-drc-windows eco-drc-draws` | the DRC windows that the 1.2 ECO changed, and the further DRC draws of `runs/eco_drc_seeds.txt` that reach them |
| `make reset-eco-drc-windows reset-eco-drc-draws` | the same for the 1.3 top, with the windows that either ECO changed and the seeds of `runs/reset_eco_drc_seeds.txt` |
| `make counter-edges` | the unit bench of the register block's counter hold and clear at the exact edge of a write |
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
| `eco/` | the RTL and testbench patches of releases 1.2 and 1.3 |
| `model/` | Murphi models of the message protocol and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels, the hold ECO, the counter-control ECO of 1.2 (`flow/sf_agent_eco/`), the reset-fault ECO of 1.3 (`flow/sf_agent_reset_eco/`) and the hand-off |
| `tools/` | the team's tool settings and scripts |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, hand-off note, release note, design review and verification plan |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the checks must reject, and the faults that sign-off plants |
