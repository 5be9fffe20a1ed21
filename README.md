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

The design is **not signed off**. Both levels are routed to GDS with their hand-off views. The RTL
was frozen at commit 4430d69 and changed once since, at commit 4150de9, for three faults that a
reading of the plan against the requirements found (design review R14 to R16: a FLUSH snoop after
every core reset, and reset assertion through the synchronizers; `runs/r08_review_cases.rst`).
The slice is signed off on that RTL: its whole sign-off run gave SIGNOFF PASS
(`runs/excerpts/sf_slice_signoff.txt`). The top's whole sign-off is recorded in
`runs/excerpts/sf_agent_signoff.txt`, and what it leaves open is listed below.

## Targets and results

Figures come from the run named in the last column; `runs/runs.rst` lists every run and its
commit, and `runs/` holds a record of each.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock `core_clk` at SS, placed, with scan, clock gates, 5% OCV and 40 ps uncertainty | WNS no worse than -62 ps | slice +118.7 ps, top +53.4 ps | r02b, r04 |
| Clock `core_clk` after routing, SS and FF, both modes | slack not negative | slice setup +155.3 ps at SS, hold +8.6 ps at FF; top setup +65.4 ps (func SS), +110.6 ps (shift SS), hold +7.6 ps at FF (sign-off's slack check) | r08 |
| Flat timing across the hierarchy, SS and FF, func and shift | slack not negative | setup +51.9 ps (func SS); hold -0.7 ps at FF on one scan input path, **open** | r08, `make flat-timing` |
| Ingress-to-snoop latency, uncontended, both edge parities | at most 11 cycles | 10 cycles | bench `+test=latency`, r08 |
| Throughput, interleaved workload | at least 1.99 requests per cycle | 1.995 | bench `+test=workload`, r08 |
| Ways per slice | 6 to 10, 8 planned | 8 | r01 |
| Macros | 34 | 34 | r01 |
| Cells | about 105,000 planned | 57,533 synthesized (corrected plan about 58,000) | r08 |
| Slice floorplan | about 1:2 at 54% | 79.92 x 170.64 um, 2.14:1, 53.7% | r08 |
| Top keep-out, pin sides, macro orientation, chains | as specified | met by the floorplan check | `make sf_agent-check-floorplan`, r08 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.44%, top 1.57% (VDD) and 1.50% (VSS) | r08 |
| SLVT share | at most 32% | 0% at both levels (repair uses RVT and LVT) | `make check-vt-share`, r08 |
| Scan chains shift end to end | every chain | 4 slice chains, 24 top chains pass | `make scan-shift-slice scan-shift-top`, r08 |
| No unknown control output after reset | four-state simulation | passes on RTL and synthesized top | `make reset-xcheck`, r08 |
| Reset pins reach only their synchronizers (functional mode) | no other endpoint | passes; 1,837 endpoints on the frozen RTL | `make reset-paths`, r08 |
| Withdrawn 256x128 shape | no instance | none in any netlist, view list or DEF | `make check-macros` |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 of 30 and 18 of 20, top 28 of 30 and 20 of 20 | r08 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | r08 |

## Open items

`signoff/pending` lists every item that is not met yet, with its figure and cause. Open now:

* flat timing's FF hold of -0.7 ps, in both modes, on one path from `scan_in[19]` to the scan
  input of a clock-gated pending-table register (sign-off's own hold at the top passes; flat timing
  counts the slices' registers into the mean arrival that the port budgets start from); an ECO hold
  buffer on the routed top is the planned fix;
* the top's whole sign-off on its final layout has not run to the end: the timing audits behind
  `clocks`, `sdc`, `constrained` and `exceptions` had not finished after 2 h 40 min on the r06
  layout, and
  `levels` and `record` come after them (the top's figures are not yet in `runs/signoff.csv`, so
  the next whole run must use `--record`). Every other check of that run passed
  (`runs/excerpts/sf_agent_signoff.txt`), IR at 1.57% on VDD and 1.50% on VSS;
* mutants that survive within the specification's rates: four of the slice's draw (an error-log
  way bit, one syndrome bit of way 2 and two on the injection strobe) and two of the top's (a way
  address bit inverted at read and write alike, and one clock gate's clock inverted); better tests
  for them are not written yet.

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
| `make sf_slice-signoff sf_agent-signoff` | the whole sign-off of each level |
| `make signoff` | every level from the committed files to GDS, the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make flat-timing` | flat timing of both levels at SS and FF in both modes |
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
