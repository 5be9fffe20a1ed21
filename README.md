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

## Release 1.0

This is release 1.0 of the block, at commit cf6f922. `make signoff` rebuilt both
levels from that commit on a fresh clone with an empty `build/`, and ran the sign-off command's
whole run of each level with the release bars (`--release`), the top's equivalence proof, flat
timing, the project's own checks and the hand-off views, in one invocation of 3 h 23 min (run r10,
`runs/r10_release.rst`).

| Level | Verdict | Run |
| --- | --- | --- |
| `sf_slice` | SIGNOFF PASS, 30 checks, with the release bars | r10a, `runs/excerpts/sf_slice_signoff.txt` |
| `sf_agent` | SIGNOFF PASS, 31 checks, with the release bars | r10b, `runs/excerpts/sf_agent_signoff.txt` |

The run ended with `signoff: 16 passed, 0 failed`: both sign-offs, the top's equivalence proof,
flat timing, every own script (scan shift through every chain, four-state reset simulation, reset
paths, SLVT share, floorplan checks, withdrawn macro) and the hand-off with its timing check. The
design is therefore signed off at commit cf6f922. The planted faults of the design (the withdrawn
shape in the way wrapper, the one-cycle bypass removed, the FLUSH after a core reset removed) were
each caught in that run.

Chip integration takes the views that `make handoff` writes into `build/handoff/`. The
[hand-off note](doc/handoff.rst) gives the macro placement and the measured latency, the
[integration notes](doc/integration.rst) give pins, clocks, power, test and the peers'
obligations, and the [release note](doc/release.rst) lists what the release holds and its known
limitations.

## Targets and results

Figures come from the run named in the last column; `runs/runs.rst` lists every run and its
commit, and `runs/` holds a record of each.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Whole sign-off of each level, release bars | SIGNOFF PASS | slice PASS (30 checks), top PASS (31 checks) | r10a, r10b |
| Clock `core_clk` at SS, placed, with scan, clock gates, 5% OCV and 40 ps uncertainty | WNS no worse than -62 ps | slice +118.7 ps, top +53.4 ps | r02b, r04 |
| Setup after routing, SS, func and shift | slack not negative | slice +155.3 ps; top +65.4 ps (func) and +110.5 ps (shift) | r10a, r10b |
| Hold after routing, FF, both modes | slack not negative | slice +8.6 ps, top +9.5 ps | r10a, r10b |
| Flat timing across the hierarchy, SS and FF, func and shift | slack not negative | setup +51.9 ps (func SS), +97.4 ps (shift SS); hold +10.7 ps at FF in both modes | r10c |
| `core_clk` insertion delay, slices against top | means within 5% of the period | slices 40.2 ps (SS) and 15.1 ps (FF) before the top | r10c |
| `core_clk` port registers from the mean arrival | 62.5 ps | slice 3.5 ps, top 45.6 ps | r10a, r10b |
| Ingress-to-snoop latency, uncontended, both edge parities | at most 11 cycles | 10 cycles | bench `+test=latency`, r10b |
| Throughput, interleaved workload | at least 1.99 requests per cycle | 1.995 | bench `+test=workload`, r10b |
| Ways per slice | 6 to 10, 8 planned | 8 | r01 |
| Macros | 34 | 34 | r01 |
| Cells | about 105,000 planned | 57,495 synthesized (4 x 8,242 + 24,527; corrected plan about 58,000) | r10a, r10b |
| Slice floorplan | about 1:2 at 54% | 79.92 x 170.64 um (core 77.76 x 168.48 um), 2.14:1, 54.1%; die 13,638 um2 against the goal of 13,700 | r10a, r10c |
| Top die | goal at most 84,000 um2 | 359.69 x 233.01 um, 83,812 um2 | r10b |
| Top keep-out, pin sides, macro orientation, chains | as specified | met by the floorplan check | `make sf_agent-check-floorplan`, r10c |
| Static IR drop | 1.0% slice, 2.0% top, per rail | slice 0.44% (VDD) and 0.42% (VSS), top 1.57% (VDD) and 1.50% (VSS) | r10a, r10b |
| SLVT share | at most 32% | 0% at both levels (repair uses RVT and LVT) | `make check-vt-share`, r10c |
| Scan chains shift end to end | every chain | 4 slice chains, 24 top chains pass | `make own-checks`, r10c |
| No unknown control output after reset | four-state simulation | passes on RTL and synthesized top | `make reset-xcheck`, r10c |
| Reset pins reach only their synchronizers (functional mode) | no other endpoint | passes | `make reset-paths`, r10c |
| Withdrawn 256x128 shape | no instance | none in any netlist, view list or DEF; the planted fault is caught | `make check-macros`, r10a, r10c |
| Top netlist equal to the RTL | proven | 1,567 of 1,567 compare points | `make equiv-top`, r10c |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20 | r10a, r10b |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | r10a, r10b |
| Hand-off SDC timed with the hand-off views | within a few ps of sign-off | every worst slack and every endpoint within 2.7 ps at SS and FF, both modes, both levels | `make handoff-timing`, r10c |

## Open items

`signoff/pending` is empty. What is not judged, or only estimated:

* The way and payload macros have typical timing views only, read at every corner with a 10%
  derate, so paths through them are estimates.
* DRC runs on the windows that the sign-off command draws. Three draws on each final layout covered
  307 of the top's 864 windows and 56 of the slice's 144, with no violation (r10a, r10b, r10d).
* The kit has no LVS deck, so LVS traced metal to the cells' pins, and no transistor-level LVS was
  run. Static IR drop was analysed with ideal supplies at modelled bumps.
* Four mutants survive that no port of the top can show; the verification plan gives the exact
  reason for each.
* The sign-off's RTL match of the top still rests on random cycles for the pending table's five
  occupancy counters. `make equiv-top` proves every output and box pin of the same netlist, through
  which they are read.
* The router's own extraction leaves the via resistance out, which flat timing and the timing views
  read (about 2 ps on the slice's setup). The sign-off and the hand-off SPEF include it.
* `core_clk` reaches the top's registers about 460 ps after the port at SS. LVT tree cells would
  take about 100 ps off without losing skew or hold, but need both levels rebuilt
  (`runs/r10_release.rst`).
* The top's whole sign-off run takes 2 h 49 min, most of it in the timer's search from each of the
  356 input ports, twice. The constraints are not the cause (`runs/r10_release.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the
project's own checks, both levels' synthesis and layout through placement, the equivalence proof
of the placed slice, the sign-off command's function groups (lock, design, bench, mutants and
coverage) and early runs of both levels, and ends with a count of passed and failed steps.

| Command | What it does |
| --- | --- |
| `make ci` | the CI steps above |
| `make synth-slice synth-top` | synthesis of each level |
| `make sf_slice-final sf_slice-views sf_agent-place` | slice to GDS with its views, then the top through placement |
| `make sf_agent-final sf_agent-views` | the top through routing, its hold ECO (`flow/eco.tcl`) and GDS, with its views |
| `make sf_slice-signoff sf_agent-signoff` | the whole sign-off of each level (`SIGNOFF_FLAGS=--release` for a release) |
| `make signoff` | every level from the committed files to GDS, the sign-off command and the project's own checks, with the wall time of each step |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/`, with a manifest |
| `make handoff-timing` | the hand-off SDC, netlist and SPEF timed at SS and FF and compared with the sign-off |
| `make equiv-top` | equivalence of the routed top netlist with the RTL |
| `make flat-timing` | flat timing of both levels at SS and FF in both modes, with the clock insertion delay of each level |
| `make own-checks` | scan shift, four-state reset simulation, reset paths, SLVT share |
| `make equiv-slice` | equivalence of the placed slice netlist with the RTL |
| `make model` | the Murphi protocol models (outside CI) |
| `make doc-pictures` | the picture above, from the placed top |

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
