# CDR seek and quality-monitor chip

This repository holds one chip in IHP SG13G2: the background-seek and quality-monitor companion of
a car radio's CDR (China Digital Radio) receiver. While the radio plays, the chip takes complex
baseband from a second tuner's ADC, finds symbol timing and frequency offset, transforms the
symbols, searches the beacon over 129 carrier offsets, decodes the system information channel with
a layered min-sum LDPC decoder, measures MER and spectrum occupancy, and writes one result word per
channel, which the host reads over SPI. It is a flat core of standard cells and nine SRAMs inside a
55-pad ring, clocked at 104.448 MHz.

![Routed chip](doc/images/routed.png)

The picture shows the routed chip of run r12 (the same layout as r11) on its frozen 1,905 um core
(die 2,635 um square): the four capture banks along the south edge, the LDPC memories in the
north-east, the pilot and result RAMs on the west edge, and the pad ring with bond pads.

## Status: release 1.0

**Release 1.0 is commit ea9c6ea, signed off by run r12.** The run rebuilt the chip from a clean
clone of that commit with an empty build folder by `make signoff SIGNOFF_FLAGS=--release`: flow,
GDS with seal ring and fill, the whole sign-off with its release bars, and the project's own checks.
Sign-off gave **SIGNOFF PASS** (31 checks passed; frozen, rebuilt and levels had nothing to judge),
with an empty pending list, and every own check passed. The hand-off views were then built twice
from that run, repeated bit for bit and passed their consumer checks. The record is
`runs/r12_release_signoff.rst`; `doc/release_notes.rst` lists what 1.0 contains. The figures below
come from r12. The commits after ea9c6ea change only documents, records and the generated reports
of r12 (grid report, pad list, hand-off manifest). Because sign-off refuses `--release` and
`--record` in one run, r12 compared its figures with the row of `runs/signoff.csv` that r11 wrote;
run r13, `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 88d1209 (documents only after
ea9c6ea, the same final netlist and DEF), also gave **SIGNOFF PASS**, wrote the same figures, and ran
the kit's extra DRC rules, which a release run leaves out (`runs/r13_record_signoff.rst`).

The RTL is frozen at commit 2bc8a08, apart from the MISO pad, which moved to the push-pull output
after the first full sign-off (commit e9091b9). Since the closing run r11 the GDS stage fills the
routed core itself, which closed the metal density of the core, and the bench checks the seek's
acquisition start exactly, as the specification now states it.

| Target (specification) | Result | Run |
|---|---|---|
| Beacon search at most 70,000 cycles at four lanes, scaling inversely (lane-cycles at most 280,000) | 133,150 cycles at two lanes, 266,300 lane-cycles | r12 |
| Updated posteriors readable by the next layer within 7 cycles | RTL assertion holds in every decoding run | r12 (bench) |
| Planned size, corrected to 45,000 logic cells; sign-off ceiling 62,000 | 47,378 synthesized cells (size check passes) | r12 |
| Core outline from 56% utilization at RTL freeze, at most one point more when routed | 1,905.12 um core, 2,635.12 um die (6,943,857 um2); 56.75% routed | r12 |
| Setup in every mode at every corner | worst +0.827 ns (func and bist, slow corner) | r12 |
| Hold in every mode at every corner | worst +0.049 ns (fast corner) | r12 |
| Slew, capacitance and fanout at a 10 pF board load | met in every mode and corner, MISO on the push-pull pad | r12 |
| Static IR drop at most 2% per rail at 1.25 times the peak workload's power | 0.361% at 1.25 times (0.289% at 48.90 mW) | r12 |
| Supply current density within 70% of the LEF limit at 1.25 times that power | worst 38.7% of that limit (a VSS Metal1 cell pin), every segment of both nets matched | r12 |
| DRC and LVS on the final GDS with seal ring and fill | LVS 26 of 26; DRC: the kit's main deck, extra rules and density rules pass (worst window 35.2% on Metal2, 25% minimum) | r12, r13 (extra rules) |
| BIST passes every SRAM and reports each memory | all nine pass on the final netlist, started by test_mode and over SPI | r12 |
| Six scan chains balanced within one flip-flop, shifting at 25 MHz | 1,100 to 1,101 flip-flops a chain; scan shift through all six passes on the final netlist | r12 |

Closed: every check of sign-off and every own check, on the release bars (r12) and in the
recording run (r13). Open: nothing on the pending list. The kit's extra DRC rules ran in r13, not in
the release run itself, which leaves them out at over 10,000 cells. The kit's antenna deck, run
alone on the r12 GDS after the run, found no violation. Known weaknesses: six mutants survive in sign-off's
count, which runs only the top-level bench (unit benches kill four and proofs cover two, run r05);
the hand-off timing models are up to 2.01 ns optimistic on three crossing bounds and give IOVDD the
core voltage (runs r10, r12); the gate-level BIST runs without delays, which static timing in the
bist mode covers; the bench's RTL simulation takes 36.4 of its 40 s (r12); the bounds of the seek's
acquisition start were measured at one phase of `adc_clk` to `clk`, and the bench plans some timed
writes one ADC period early (documented in the verification section); no ATPG patterns exist.

## Using the repository

You need the tools of this machine's image: the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (see `tools/README.rst` for versions and which tool runs
each step), OpenROAD, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is where every result goes; make it a link to a
scratch folder if you like.

| Command | What it does |
|---|---|
| `make ci` | the test command: vector check, the own checks' cases, the BIST on the RTL, unit benches, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan check |
| `make unit-<name>` | one unit's bench (capture, fft, loader, correlator, ldpc, host, infra) |
| `make flow` | synthesis, floorplan, scan, power grid, placement and repair, with the placed picture and the floorplan check |
| `make final` | the flow on to clock trees, routing, the ECO stage and the GDS with seal ring and fill |
| `make signoff` | everything from a clean checkout to the GDS, then the whole sign-off run and the project's own checks (scan shift, four-state reset, IR drop and current density at 1.25 times the workload's power, utilization, clock trees, multiplier proof, gate-level BIST of each memory, pad list); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that file (sign-off refuses both flags in one run) |
| `make grid-report GRID_REPORT_RUN=rNN` | `doc/grid_report.rst` and its drop maps from a sign-off run |
| `make handoff` | the hand-off views with their manifest in `build/handoff` |
| `tests/review/run.sh` | the bench with each design review fix removed in a copy |

Sign-off is the installed command `signoff`, configured in `signoff/cdr_seek.toml`, which includes
the specification's locked limits in `signoff/cdr_seek.limits.toml`. Only SIGNOFF PASS counts as
signed off.

## Documents

- `doc/specification.rst` with the unit sections in `doc/spec/`: the specification, floorplan and clocking
- `doc/interface.rst`: pins, SPI, registers, result word and resets, for the integrator
- `doc/release_notes.rst`: what release 1.0 contains
- `doc/handoff.rst`, `doc/pad_list.rst`, `doc/grid_report.rst`: hand-off notes, pad list and grid report
- `doc/design_review.rst`: the review findings, the tests that cover them and what removing each fix shows
- `runs/README.rst`: the run table and the record of each run that decided something
