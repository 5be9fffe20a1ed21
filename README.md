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

Release 1.2, at commit e60a3e4, is the current release of the block. It adds a hold and a clear of
the seven event counters (CONTROL bits 1 and 2) and a revision field in ID, which now reads
0x5F0A_0108, as a functional ECO on the routed top of release 1.1. Ports, pins, floorplan, macro
placement, clock tree and power grid are those of 1.1, and the slices are untouched. `make signoff`
rebuilt both levels of 1.1, found the 1.1 top's final DEF equal to the signed-off one, applied the
ECO and gave SIGNOFF PASS with the release bars for the slice and the ECO top, in one run from a
fresh clone with an empty `build/` (run r16, `runs/r16_release.rst`). `signoff/pending` is empty.

| Level | Verdict | Run |
| --- | --- | --- |
| `sf_slice` | SIGNOFF PASS with the release bars | r16a, `runs/excerpts/sf_slice_signoff.txt` |
| `sf_agent_eco` (the 1.2 top) | SIGNOFF PASS with the release bars | r16b, `runs/excerpts/sf_agent_eco_signoff.txt` |

![Release 1.2 ECO: its new cells (red) and the nets that it routed again (cyan) around the register block, with the payload macros and the keep-out](doc/images/sf_agent_eco_changes.png)

The RTL and testbench change is a patch in `eco/`, which `make` applies to a copy in `build/eco/`,
so `rtl/` and `tb/` stay those of 1.1. The ECO stage (`flow/sf_agent_eco/counter_eco.tcl`) adds 63
cells beside what they drive and moves, removes and resizes no 1.1 cell. The counters keep their
1.1 adders: the hold gates the registered event bits ahead of them, and the clear joins their
synchronous-reset pins. The Snoop-filter agent specification, section Release 1.2, describes the
edits, and `runs/r15_eco.rst` their development.

| Target of release 1.2 | Release 1.1 (r14) | Release 1.2 (r16) | Run |
| --- | --- | --- | --- |
| Cells added, removed, resized, moved by the ECO; nets rerouted | | 63, 0, 0, 0; 145 | r16b (`frozen`) |
| Setup at SS, func and shift (not negative) | +87.4, +234.7 ps | +38.8, +234.5 ps | r16b |
| Hold at FF, both modes (not negative) | +11.8 ps | +11.6 ps | r16b |
| Worst 1.1 path, `hit_event[0]` to `counter[127]`, router's view at SS | +75.0 ps | +74.6 ps | r16, ECO stage |
| Flat timing, setup SS (func, shift) and hold FF | +75.0, +222.6; +11.9 ps | +28.4, +222.4; +11.9 ps | r16c |
| Top mean `core_clk` insertion at SS (at most 300 ps) | 251.7 ps | 252.0 ps | r16c |
| Slices against the top's mean, flat, SS and FF (inside 62.5 ps) | +12.8, +16.6 ps | +12.5, +16.4 ps | r16c |
| Port registers from the mean, top and slice (no worse than 45.6 and 3.5 ps) | 30.2, 3.1 ps | 30.3, 3.1 ps | r16a, r16b |
| TT power (no higher than 178.6 mW) | 178.4 mW | 178.4 mW (178.45) | r16b |
| Static IR drop at the top (within 2.0%) | 1.57% | 1.57% | r16b |
| SLVT share (at most 32%) | 0% | 0% | r16c |
| Placed cells and cell area of the top | 40,450; 5,783.6 um2 | 40,513; 5,790.0 um2 | r16b |
| Latency (at most 11 cycles), throughput (at least 1.99 per cycle) | 10, 1.995 | 10, 1.995 | r16b |

Release 1.1, at commit aa64811, stays buildable from this checkout (`make sf_agent-final` and
`make sf_agent-signoff` still build and sign off its top) and from that commit (run r14,
`runs/r14_release.rst`). Release 1.0, at commit cf6f922, stays buildable from that commit (run
r10). Release 1.0 has one known fault of its testbench: it judges the ring output at the second ring
edge after power-up, so it fails from random states 31 and 34 of 80 on the RTL and 61 and 75 of 80
on its final netlist in the sign-off's simulator. An integrator of release 1.0 must hold both reset
pins low together for at least 8 ring cycles at power-on with both clocks running, and have the next
ring node ignore `ring_out_valid` until the cycle that ends at the fourth ring edge with the pin low.

Chip integration takes the views that `make handoff-eco` writes into `build/handoff_1.2/` for
release 1.2 (`make handoff` writes release 1.1's into `build/handoff/`). The
[hand-off note](doc/handoff.rst) gives the macro placement and the measured latency, the
[integration notes](doc/integration.rst) give pins, clocks, power, test, the peers' obligations and
the register changes of 1.2, and the [release note](doc/release.rst) lists what each release holds
and its known limitations.

## Targets and results

Figures come from the run named in the last column; `runs/runs.rst` lists every run and its
commit, and `runs/` holds a record of each.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Whole sign-off of each level, release bars | SIGNOFF PASS | PASS for `sf_slice` and `sf_agent_eco` | r16a, r16b |
| Clock `core_clk` at SS, placed, with scan, clock gates, 5% OCV and 40 ps uncertainty | WNS no worse than -62 ps | slice +118.7 ps, top +53.4 ps | r02b, r04 |
| Setup after routing, SS, func and shift | slack not negative | slice +185.7 ps; top +38.8 ps (func) and +234.5 ps (shift) | r16a, r16b |
| Hold after routing, FF, both modes | slack not negative | slice +7.4 ps, top +11.6 ps | r16a, r16b |
| Flat timing across the hierarchy, SS and FF, func and shift | slack not negative | setup +28.4 ps (func SS), +222.4 ps (shift SS); hold +11.9 ps at FF in both modes | r16c |
| `core_clk` insertion delay, slices against top | means within 5% of the period | slices 12.5 ps (SS) and 16.4 ps (FF) after the top | r16c |
| `core_clk` port registers from the mean arrival | 62.5 ps | top 30.3 ps, slice 3.1 ps | r16a, r16b |
| Ingress-to-snoop latency, uncontended, both edge parities | at most 11 cycles | 10 cycles | bench `+test=latency`, r16b |
| Throughput, interleaved workload | at least 1.99 requests per cycle | 1.995 | bench `+test=workload`, r16b |
| Ways per slice | 6 to 10, 8 planned | 8 | r01 |
| Macros | 34 | 34 | r01 |
| Cells | about 105,000 planned | 57,594 synthesized in 1.2 (4 x 8,242 + 24,626; 57,460 in 1.1; corrected plan about 58,000) | r16a, r16b |
| Slice floorplan | about 1:2 at 54% | 79.92 x 170.64 um (core 77.76 x 168.48 um), 2.14:1, 54.1%; die 13,638 um2 against the goal of 13,700 | r16a, r16c |
| Top die | goal at most 84,000 um2 | 359.69 x 233.01 um, 83,812 um2 | r16b |
| Top keep-out, pin sides, macro orientation, chains | as specified | met by the floorplan check on the ECO's final DEF | `make sf_agent_eco-check-floorplan`, r16c |
| Static IR drop | 1.0% slice, 2.0% top, per rail | slice 0.52% (VDD) and 0.42% (VSS), top 1.57% (VDD) and 1.51% (VSS) | r16a, r16b |
| SLVT share | at most 32% | 0% at both levels (repair uses RVT and LVT) | `make check-vt-share-eco`, r16c |
| Scan chains shift end to end | every chain | 4 slice chains, 24 top chains of the ECO top pass, the new register in chain 17 | `make scan-shift-eco`, r16c |
| No unknown control output after reset | four-state simulation | passes on the patched RTL and the ECO's final top, each output checked from the cycle that the interface defines at power-up | `make reset-xcheck-eco`, r16c |
| Bench from random power-up states | every run passes | RTL: every run from 48 states, `latency` from 160; synthesized and final netlists: every run from 8 states, `latency` from 160 | `make powerup-states-eco` (patched RTL, CI), r16c (netlists) |
| Reset pins reach only their synchronizers (functional mode) | no other endpoint | passes on the 1.1 layout; not run on the ECO layout, which adds no path from a reset pin | `make reset-paths`, r14c and CI |
| Withdrawn 256x128 shape | no instance | none in any netlist, view list or DEF; the planted fault is caught | `make check-macros`, r16a, r16c |
| Top netlist equal to the RTL | proven | ECO netlist against the patched RTL, 1,567 of 1,567 compare points | `make equiv-eco`, r16c |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20 | r16a, r16b |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | r16a, r16b |
| Hand-off SDC timed with the hand-off views | within a few ps of sign-off | every worst slack and every endpoint within 1.3 ps at SS, TT and FF, both modes, both levels | `make handoff-timing-eco`, r16c |

## Open items

`signoff/pending` is empty.

What is not judged, or only estimated:

* The way and payload macros have typical timing views only, read at every corner with a 10%
  derate, so paths through them are estimates.
* DRC runs on the windows that the sign-off command draws. On the ECO top the release run's draw
  and 14 further seeds covered 712 of the 864 windows with no violation, and 43 of the 44 windows
  that the ECO changed. The one left, c29 r23 at the north edge, holds only a stretch of a repair
  buffer's net of the counters' new reset, and `make eco-drc-draws` fails until a seed draws it
  (r16). On the 1.1 layouts the release run and two more draws on each level covered 306 of the
  top's 864 windows and 56 of the slice's 144 (r14b, r12e). The other windows are unchecked.
* In release 1.2 the top's worst setup path runs from the new hold register to bit 31 of
  COUNT_BACK_INVALIDATIONS, at +38.8 ps at SS (+28.4 ps flat), against +87.4 ps for the 1.1 worst
  path, which keeps its gates. The register's leaf clocks it about 50 ps after the counters' leaves.
* The sign-off's mutant draw took none from the new lines of the register block. Eleven hand-made
  faults of the new logic are each caught by the `registers` run or `make counter-edges`.
* `make reset-paths` was not run on the ECO layout. The ECO adds no path from a reset pin.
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
release 1.2, the sign-off command's function groups (lock, design, bench, mutants and coverage) of
both levels and the lock, design and bench groups of the ECO top, the unit bench of the counter
controls, and early runs of both levels, and ends with a count of passed and failed steps.

| Command | What it does |
| --- | --- |
| `make ci` | the CI steps above |
| `make synth-slice synth-top` | synthesis of each level |
| `make sf_slice-final sf_slice-views sf_agent-place` | slice to GDS with its views, then the top through placement |
| `make sf_agent-final sf_agent-views` | the top through routing, its hold ECO (`flow/eco.tcl`) and GDS, with its views |
| `make sf_slice-signoff sf_agent-signoff` | the whole sign-off of each level of release 1.1 (`SIGNOFF_FLAGS=--release` for a release) |
| `make sf_agent_eco-final sf_agent_eco-signoff` | the counter-control ECO of release 1.2 on the 1.1 top's final database, and its whole sign-off |
| `make signoff` | both levels of 1.1 from the committed files to GDS, the ECO of 1.2, the sign-off of the slice and the ECO top and the project's own checks on the ECO layout, with the wall time of each step |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels of 1.1 in `build/handoff/`, with a manifest |
| `make handoff-eco handoff-timing-eco` | the same views of release 1.2 in `build/handoff_1.2/`, and their timing against the sign-off |
| `make eco-drc-windows eco-drc-draws` | the DRC windows that the ECO changed, and the further DRC draws of `runs/eco_drc_seeds.txt` that reach them |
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
| `eco/` | the RTL and testbench patches of release 1.2 |
| `model/` | Murphi models of the message protocol and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels, the hold ECO, the counter-control ECO of 1.2 (`flow/sf_agent_eco/`) and the hand-off |
| `tools/` | the team's tool settings and scripts |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, hand-off note, release note, design review and verification plan |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the checks must reject, and the faults that sign-off plants |
