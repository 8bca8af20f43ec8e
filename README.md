# CDR seek and quality-monitor chip

This repository holds one chip in IHP SG13G2: the background-seek and quality-monitor companion of
a car radio's CDR (China Digital Radio) receiver. While the radio plays, the chip takes complex
baseband from a second tuner's ADC, finds symbol timing and frequency offset, transforms the
symbols, searches the beacon over 129 carrier offsets, decodes the system information channel with
a layered min-sum LDPC decoder, measures MER and spectrum occupancy, and writes one result word per
channel, which the host reads over SPI. It is a flat core of standard cells and nine SRAMs inside a
55-pad ring, clocked at 104.448 MHz.

![Routed chip, release 1.1](doc/images/routed_1_1.png)

The picture shows the routed chip of release 1.1 (run r16) on its frozen 1,905 um core (die 2,635 um
square): the four capture banks along the south edge, the LDPC memories in the north-east, the pilot
and result RAMs on the west edge, and the pad ring with bond pads. `doc/images/eco_cells_1_1.png`
marks the 873 cells that the ECO of release 1.1 added.

## Status

| Release | Commit | Sign-off | What it is |
|---|---|---|---|
| 1.1 | 56c2b7f | **SIGNOFF PASS** on the release bars, run r17; recording run r16 also SIGNOFF PASS | release 1.0's routed layout with a functional ECO that fixes P1 and P2 |
| 1.0 | ea9c6ea | **SIGNOFF PASS** on the release bars, run r12; recording run r13 | the first release; has the known faults P1 and P2 |

**Release 1.1 is commit 56c2b7f.** Run r17 rebuilt it from a clean clone of that commit with an empty
build folder by `make signoff SIGNOFF_FLAGS=--release`: release 1.0 to its GDS, the check that its
final netlist and DEF equal those of release run r12 (SHA-256), the ECO on release 1.0's routed
database to the GDS, sign-off of `signoff/cdr_seek_eco.toml` on its release bars, and the project's
own checks on the ECO's netlist and layout. The record is `runs/r17_release_signoff_1_1.rst`. Run r16,
`make signoff SIGNOFF_FLAGS=--record` from a clean clone of d4bf9b9 (the same ECO netlist and DEF),
wrote the ECO's figures and ran the kit's extra DRC rules, which a release run leaves out
(`runs/r16_eco_record_signoff.rst`). The recording run and the release run were thus made from two
commits, whose differences lie in the own checks' make rules and documents, not in any stage that
builds the layout. The commits after 56c2b7f change documents, records, the hand-off manifest, the
pictures' make rule and the CI script's package list only. The figures in this README come from r16
and r17. `doc/release_notes.rst` lists what 1.1 contains
and `doc/eco.rst` how it is built.

Release 1.1 fixes two faults that a host sees in release 1.0, found after its release (design review,
"After release 1.0"):

- **P1**: a COMMAND write (code 1 or 6) that lands one cycle after a synchronized `test_mode` edge was
  accepted and then lost, so only bist_done was raised. In 1.1 the command wins and the BIST start is
  refused, as the interface guide states. Bench run `test=meet` sweeps offsets -3 to +3 for both codes.
- **P2**: a seek hung after an ADC reset once the capture had locked. In 1.1 a loss of lock in the
  beacon, SIC or pilot state ends the seek with the timeout result and channel_done. Bench run
  `test=lock_loss` and the host unit run `lock_loss` cover it.

Both runs fail on the 1.0 RTL (run r14) and pass on 1.1. Release 1.0's RTL, bench, tests and flow
scripts are unchanged; the 1.1 change is `eco/release_1_1.patch`, which make applies to a copy, and
`make signoff-1.0` still signs off release 1.0.

| Target (specification) | Release 1.1 | Run |
|---|---|---|
| Beacon search at most 70,000 cycles at four lanes, scaling inversely (lane-cycles at most 280,000) | 133,150 cycles at two lanes, 266,300 lane-cycles | r16 |
| Planned size, corrected to 45,000 logic cells; sign-off ceiling 62,000 | 47,359 cells from the patched RTL (size check passes) | r16 |
| ECO within the frozen outline, pins and clock tree | 886 cells added, 597 removed, 0 moved, 2,510 nets rerouted; pins, pin order, outline and clock tree unchanged; supply grid unchanged | r16 |
| Core outline from 56% utilization, at most one point more when routed | 1,905.12 um core, 2,635.12 um die; 56.82% routed | r16 |
| Setup in every mode at every corner | worst +0.557 ns (output `bist_fail`, func and bist, slow); +0.819 ns between registers | r16 |
| Hold in every mode at every corner | worst +0.048 ns (fast corner) | r16 |
| Slew, capacitance and fanout at a 10 pF board load | met in every mode and corner | r16 |
| Static IR drop at most 2% per rail at 1.25 times the peak workload's power | 0.362% at 1.25 times (48.98 mW at the workload) | r16 |
| Supply current density within 70% of the LEF limit at 1.25 times that power | worst 38.7% of that limit; worst via 2.4% read per cut, 67.3% if read per um2 of cut | r16 |
| DRC and LVS on the final GDS with seal ring and fill | DRC clean with the main deck, extra rules and density rules; LVS 26 of 26 | r16 |
| BIST passes every SRAM and reports each memory | all nine pass on the ECO netlist, started by test_mode and over SPI | r16 |
| Six scan chains balanced within one flip-flop, shifting at 25 MHz | 1,100 to 1,101 flip-flops a chain, unchanged; scan shift through all six passes on the ECO netlist | r16 |

Closed in release 1.1: every sign-off check and every own check on the ECO's configuration, the
recording run and the release run; P1 and P2; the hand-off timing models now match flat timing on
the three inputs bounded by `set_max_delay -ignore_clock_latency` and give IOVDD the pad supply, and
the consumer check fails on an optimistic model (runs r15, r16). Open: nothing on the pending list.
Known weaknesses: the top-level bench covers a loss of lock only in the beacon search on a silent
channel, and the other states and a relocking channel only in the host unit bench with stand-ins for
the datapath; the cone stage leaves 72 multiplier endpoints undecided by its solver and keeps them as
released, which the equivalence checks of the final netlist then prove; six mutants survive in
sign-off's count (the same as in 1.0; unit kills and proofs in r05); no mutant of the draw fell on the
changed register-file lines, which the P1 fault patch covers; the gate-level BIST runs without
delays; the seek-start bounds were measured at one clock phase; no ATPG patterns exist. The
floorplan check reads release 1.0's placed DEF, since it cannot trace chains through a routed one.

## Using the repository

You need the tools of this machine's image: the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (see `tools/README.rst` for versions and which tool runs
each step), OpenROAD, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout, the Z3 solver (4.13 here, for the
ECO's cone stage), `patch`, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is where every result goes; make it a link to a
scratch folder if you like.

| Command | What it does |
|---|---|
| `make ci` | the test command: vector check, the own checks' cases, the BIST on the RTL, unit benches, sign-off's lock, design, bench, coverage and mutant checks, the patched bench and host unit bench of release 1.1, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan check |
| `make unit-<name>` | one unit's bench (capture, fft, loader, correlator, ldpc, host, infra) |
| `make flow` | synthesis, floorplan, scan, power grid, placement and repair, with the placed picture and the floorplan check |
| `make final` | the flow on to clock trees, routing, the ECO stage and the GDS with seal ring and fill |
| `make signoff` | release 1.0 and then the release 1.1 ECO from a clean checkout to the GDS, the SHA-256 check of release 1.0's final netlist and DEF against release run r12, the whole sign-off of release 1.1 (`signoff/cdr_seek_eco.toml`) and the project's own checks on the ECO (scan shift, four-state reset, IR drop and current density at 1.25 times the workload's power, utilization, clock trees, multiplier proof, gate-level BIST of each memory, pad list); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that file (sign-off refuses both flags in one run) |
| `make grid-report GRID_REPORT_RUN=rNN` | `doc/grid_report.rst` and its drop maps from a sign-off run |
| `make signoff-1.0` | the sign-off of release 1.0 (`signoff/cdr_seek.toml`) and its own checks |
| `make eco-final`, `make eco-gds` | the release 1.1 ECO to its final DEF or GDS in `build/eco` |
| `make handoff-1.1`, `make grid-report-1.1 GRID_REPORT_RUN=rNN` | the hand-off views and grid report of release 1.1, after its sign-off |
| `make handoff` | the hand-off views of release 1.0 with their manifest in `build/handoff` |
| `tests/review/run.sh` | the bench with each design review fix removed in a copy |

Sign-off is the installed command `signoff`, configured in `signoff/cdr_seek_eco.toml` for release 1.1
and `signoff/cdr_seek.toml` for release 1.0, both of which include the specification's locked limits
in `signoff/cdr_seek.limits.toml`. Only SIGNOFF PASS counts as
signed off.

## Documents

- `doc/specification.rst` with the unit sections in `doc/spec/`: the specification, floorplan and clocking
- `doc/interface.rst`: pins, SPI, registers, result word and resets, for the integrator
- `doc/release_notes.rst`: what releases 1.1 and 1.0 contain
- `doc/eco.rst`: how release 1.1 is built on release 1.0's layout
- `doc/handoff.rst`, `doc/pad_list.rst`, `doc/grid_report.rst`: hand-off notes, pad list and grid report
- `doc/design_review.rst`: the review findings, the tests that cover them and what removing each fix shows
- `runs/README.rst`: the run table and the record of each run that decided something
