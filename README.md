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

Both levels give SIGNOFF PASS in their whole sign-off runs, on layouts rebuilt from the committed
files (`runs/excerpts/sf_slice_signoff.txt`, `runs/excerpts/sf_agent_signoff.txt`), and the
project's own checks pass on the same layouts. The design is not yet declared signed off, because
`make signoff` has not run from a clean checkout to its end in one invocation, and the bench gained
two phases after the top's whole run (the slice's whole run was repeated with them, and the top's
bench, coverage, mutants and gate-level simulation with `--only`). The RTL was frozen
at commit 4430d69 and changed once since, at commit 4150de9, for three faults that a reading of the
plan against the requirements found (design review R14 to R16: a FLUSH snoop after every core
reset, and reset assertion through the synchronizers; `runs/r08_review_cases.rst`).

## Targets and results

Figures come from the run named in the last column; `runs/runs.rst` lists every run and its
commit, and `runs/` holds a record of each.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock `core_clk` at SS, placed, with scan, clock gates, 5% OCV and 40 ps uncertainty | WNS no worse than -62 ps | slice +118.7 ps, top +53.4 ps | r02b, r04 |
| Clock `core_clk` after routing, SS and FF, both modes | slack not negative | slice setup +155.3 ps at SS, hold +8.6 ps at FF; top setup +65.4 ps (func SS) and +110.5 ps (shift SS), hold +9.5 ps at FF in both modes (sign-off's slack check) | r09 |
| Flat timing across the hierarchy, SS and FF, func and shift | slack not negative | setup +51.9 ps (func SS), +97.4 ps (shift SS); hold +10.7 ps at FF in both modes, after the hold ECO | r09, `make flat-timing` |
| `core_clk` insertion delay, slices against top | means within 5% of the period | slices 40.2 ps (SS) and 15.1 ps (FF) before the top | r09, `make flat-timing` |
| Ingress-to-snoop latency, uncontended, both edge parities | at most 11 cycles | 10 cycles | bench `+test=latency`, r09 |
| Throughput, interleaved workload | at least 1.99 requests per cycle | 1.995 | bench `+test=workload`, r09 |
| Ways per slice | 6 to 10, 8 planned | 8 | r01 |
| Macros | 34 | 34 | r01 |
| Cells | about 105,000 planned | 57,533 synthesized (corrected plan about 58,000) | r08 |
| Slice floorplan | about 1:2 at 54% | 79.92 x 170.64 um (core 77.76 x 168.48 um), 2.14:1, 54.1% | r09 |
| Top keep-out, pin sides, macro orientation, chains | as specified | met by the floorplan check | `make sf_agent-check-floorplan`, r09 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.44%, top 1.57% (VDD) and 1.50% (VSS) | r08, r09 |
| SLVT share | at most 32% | 0% at both levels (repair uses RVT and LVT) | `make check-vt-share`, r09 |
| Scan chains shift end to end | every chain | 4 slice chains, 24 top chains pass | `make scan-shift-slice scan-shift-top`, r09 |
| No unknown control output after reset | four-state simulation | passes on RTL and synthesized top | `make reset-xcheck`, r09 |
| Reset pins reach only their synchronizers (functional mode) | no other endpoint | passes; 1,837 endpoints on the frozen RTL | `make reset-paths`, r08, r09 |
| Withdrawn 256x128 shape | no instance | none in any netlist, view list or DEF | `make check-macros` |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20 | r09 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | r09 |

## Open items

`signoff/pending` lists every item that is not met yet, with its figure and cause, and is empty
now. Still open:

* `make signoff` end to end in one invocation. The pieces ran separately on the rebuilt layouts:
  the slice's whole run (about 13 min), the top's whole run (2 h 52 min, most of it in the timing
  audits behind `clocks`, `sdc`, `constrained` and `exceptions`), flat timing, the own checks and
  the hand-off views;
* the two `ecc` phases of commit 8b4e669 came after the top's whole run, whose bench, coverage,
  mutants and gate-level simulation were repeated with `--only` and passed;
* four surviving mutants that no port can show (an error-log way bit that changes only results
  without an error, the injection double flag loaded while the top holds it constant, a way
  address bit inverted at every macro access, and one pending entry's clock gate clocked on the
  falling edge before the entry is valid); the verification plan gives the reason for each;
* DRC runs on a sample of the die's windows (173 of 864 at the top, 36 of 144 at the slice), as
  the sign-off command draws them, and the way and payload macros have typical timing views only,
  so paths through them are estimates;
* the top's match of its final netlist with the RTL rests on 20,000 random cycles for 5 of its
  21,715 compare points (the pending table's occupancy counters), where the proof was incomplete.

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
| `make sf_slice-signoff sf_agent-signoff` | the whole sign-off of each level |
| `make signoff` | every level from the committed files to GDS, the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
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
`tools/README.rst`. The open tools OpenROAD (pictures), KLayout (GDS), Verilator and Yosys are
used where those tools are not. The Murphi models need the Debian package `rumur`.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, wrappers in `rtl/lib/`, simulation models of the macros in `rtl/models/` |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the message protocol and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels |
| `tools/` | the team's tool settings and scripts |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and verification plan |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the checks must reject |
