# CDR seek and quality-monitor chip

This repository holds one chip in IHP SG13G2: the background-seek and quality-monitor companion of
a car radio's CDR (China Digital Radio) receiver. While the radio plays, the chip takes complex
baseband from a second tuner's ADC, finds symbol timing and frequency offset, transforms the
symbols, searches the beacon over 129 carrier offsets, decodes the system information channel with
a layered min-sum LDPC decoder, measures MER and spectrum occupancy, and writes one result word per
channel, which the host reads over SPI. It is a flat core of standard cells and nine SRAMs inside a
55-pad ring, clocked at 104.448 MHz.

![Routed chip, release 2.0](doc/images/routed.png)

The picture shows the routed chip of release 2.0 (run r22, whose layout runs r24 and r25 rebuilt
unchanged) on its 1,882.56 um core (die 2,612.56 um square): the four capture banks along the south
edge, the LDPC memories in the north-east, the pilot and result RAMs on the west edge, and the pad
ring with bond pads.

## Status

| Release | Commit | Sign-off | What it is |
|---|---|---|---|
| 2.0 | 52690b0 (runs r24, r25) | **SIGNOFF PASS** on the release bars, run r25, every own check passing; recording run r24 also SIGNOFF PASS | register clock gating and `scan_out` held low outside scan mode, on an outline set again at its RTL freeze |
| 1.1 | 56c2b7f | **SIGNOFF PASS** on the release bars, run r17; recording run r16 also SIGNOFF PASS | release 1.0's routed layout with a functional ECO that fixes P1 and P2 |
| 1.0 | ea9c6ea | **SIGNOFF PASS** on the release bars, run r12; recording run r13 | the first release; has the known faults P1 and P2 |

**Release 2.0 is commit 52690b0.** Run r25 built it from a clean clone of that commit with an empty
build folder by one `make signoff SIGNOFF_FLAGS=--release` and gave **SIGNOFF PASS** on the release
bars, with nothing on the pending list and every own check passing
(`runs/r25_release_signoff_2_0.rst`). The recording run r24, `make signoff SIGNOFF_FLAGS=--record` with
the kit's extra DRC rules from a clean clone of the same commit, also gave **SIGNOFF PASS** with every
own check passing (`runs/r24_record_signoff_2_0.rst`). Both built the same final DEF and netlist as
the earlier recording run r22 (commit f1a366f), and r24 wrote the same recorded figures, so the
figures below come from r22's record, which holds the before-and-after table against release 1.1.
The commits from 52690b0 to ee0c464 add the gate slack report, the run records and documents; they
do not change the design or the flow. The commits after ee0c464 carry release 2.1's lock rule in the
sequencer (Q1 of the design review, run r26), which is not yet laid out or signed off.

Closed in release 2.0: the power goal (36.86 mW in the peak workload's window against at most 45.0, from
48.98 mW in release 1.1), register clock gating by synthesis (633 gates for 4,568 of 6,604 flip-flops),
`scan_out` held at 0 outside scan mode, the outline set again at the RTL freeze (1,882.56 um core,
2,612.56 um die, 56.83% routed), sign-off with setup and hold met in every mode and corner, each
gate's enable within the 7.8 ns budget (gate slack report on r24's layout), IR drop and current
density at 1.25 times the new power, DRC with the extra rules and density rules, LVS, the multiplier
proof of the gated netlist, the hand-off views with their consumer check, pad list and grid report
(run r25), and the plan's review (G1 to G10 in `doc/design_review.rst`).

Open and known weaknesses: sign-off's SRAM power reads the macros' conditional power as if their pins
were independent, and counted by accesses the chip would draw about 44.9 mW, just inside the goal
(runs r18, r22); no budget per level of gating was set (G5); the outline rule does not budget the
tree's growth (G6); the multiplier proof reads inferred clock gates as enables, so their own
behaviour rests on the equivalence check of the whole netlist; six mutants survive in sign-off's
count, the same as in 1.x, because the top-level bench is locked, and each is killed by a unit bench
or proved equivalent by `tools/mutant_proofs` (7 of 7 on release 2.0's RTL, run r24's record); the
gate-level BIST runs without delays, and no ATPG patterns exist; `make signoff` rewrites the header
lines of the committed `doc/pad_list.rst` without a run name (run r25).

Releases 1.0 and 1.1 are rebuilt from their own commits: check out ea9c6ea and run
`make signoff SIGNOFF_FLAGS=--release` for 1.0, or check out 56c2b7f and
run the same command, which builds 1.0 and then the ECO of 1.1. Their run records (r12, r13, r16,
r17) stay in `runs/`. Release 2.0's RTL and bench are those of release 1.1, with the ECO patch of
1.1 rolled in, and HEAD adds the lock rule of release 2.1 to them.

| Target (specification) | Release 2.0 | Run |
|---|---|---|
| Power of the peak workload at the slow corner at most 45.0 mW | 36.86 mW (1.1: 48.98 mW); 44.93 mW if the SRAMs are counted by accesses | r22, r24 |
| Beacon search lane-cycles at most 280,000 | 133,150 cycles at two lanes, 266,300 lane-cycles | r22, r24 |
| Sign-off size ceiling 62,000 cells | 40,056 synthesized cells, 38,318 logic cells | r22, r24 |
| Core outline from 56% utilization at RTL freeze, within 57% when routed, die at most the 1.x outline | 1,882.56 um core, 2,612.56 um die; 56.0% placed, 56.83% routed | r22, r24 |
| Setup in every mode at every corner | worst +0.349 ns (output `bist_fail`, func and bist, slow) | r22, r24 |
| Clock gate enables within 7.8 ns of the launching edge at the slow corner | latest 6.674 ns of 651 gates on the core clock; gating setup +1.757 ns, hold +0.277 ns in every mode and corner | r24 (gate slack report) |
| Hold in every mode at every corner | worst +0.067 ns (fast corner) | r22, r24 |
| Static IR drop at most 2% per rail at 1.25 times the workload's power | 0.362% at 1.25 times 36.86 mW | r22, r24 |
| Supply current density within 70% of the LEF limit at 1.25 times that power | worst 33.9% of that share; worst via 55.9% read per um2 of cut | r22, r24 |
| DRC and LVS on the final GDS with seal ring and fill | clean with the main deck, extra rules and density rules; LVS 26 of 26 | r22, r24 |
| Six scan chains balanced within one flip-flop, every flip-flop shifting | 1,100 to 1,101 flip-flops a chain; every gate's test enable on `scan_en`; scan shift through all six passes on the final netlist | r22, r24 |
| Bench on RTL, synthesized and final netlists; coverage; mutants; planted faults | all pass; 97.03% lines, 96.24% branches; 26 of 30 and 18 of 20 mutants; 21 of 21 faults caught | r22, r24 |

## Using the repository

You need the tools of this machine's image: the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (see `tools/README.rst` for versions and which tool runs
each step), OpenROAD, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout, `patch`, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is where every result goes; make it a link
to a scratch folder if you like.

| Command | What it does |
|---|---|
| `make ci` | the test command: vector check, the own checks' cases, the BIST on the RTL, unit benches, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL in two steps, the early sign-off on the placed design, and the floorplan check |
| `make unit-<name>` | one unit's bench (capture, fft, loader, correlator, ldpc, host, infra) |
| `make unit-host-lock-rule` | the host unit runs of the lock rule alone, ending in a verdict line for sign-off's fault list |
| `make synth` | the core's synthesis with register clock gating, then the chip's |
| `make flow` | synthesis, floorplan, scan, power grid, placement and repair, with the placed picture and the floorplan check |
| `make final` | the flow on to clock trees, routing, the ECO stage and the GDS with seal ring and fill |
| `make signoff` | every stage from a clean checkout to the GDS, the whole sign-off of `signoff/cdr_seek.toml`, and the project's own checks on the final netlist and DEF (equivalence of the final netlist, scan shift, four-state reset, IR drop and current density at 1.25 times the workload's power, utilization, clock trees with each gated group, multiplier proof, gate-level BIST of each memory, pad list and its cases, the pad list against release 1.1); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that file |
| `make power-analysis` | power by unit and kind, register banks, SRAM accesses and levers from a sign-off run (`POWER_SIGNOFF=build/signoff/full` by default) |
| `make gate-slack` | each clock gate's enable slack and arrival in every mode and corner, against the 7.8 ns budget, from a sign-off run's parasitics |
| `python3 tools/mutant_proofs/check_survivors.py --out DIR --threads 4` | the unit-bench kills and proofs of the six mutants that survive sign-off's count |
| `make grid-report GRID_REPORT_RUN=rNN` | `doc/grid_report.rst` and its drop maps from a sign-off run |
| `make handoff-repeat handoff-check handoff-check-cases` | the hand-off views built twice and compared, their consumer check and its planted faults |
| `make pad-list` | `handoff/pad_list.csv` and `doc/pad_list.rst` from the final DEF |
| `tests/review/run.sh` | the bench with each design review fix removed in a copy |

Sign-off is the installed command `signoff`, configured in `signoff/cdr_seek.toml`, which includes
the specification's locked limits in `signoff/cdr_seek.limits.toml`. Only SIGNOFF PASS counts as
signed off.

## Documents

- `doc/specification.rst` with the unit sections in `doc/spec/`: the specification, floorplan, clocking and power
- `doc/interface.rst`: pins, SPI, registers, result word and resets, for the integrator
- `doc/release_notes.rst`: what releases 2.0, 1.1 and 1.0 contain
- `doc/eco.rst`: how release 1.1 was built on release 1.0's layout (from its own commit)
- `doc/handoff.rst`, `doc/pad_list.rst`, `doc/grid_report.rst`: hand-off notes, pad list and grid report
- `doc/design_review.rst`: the review findings, the tests that cover them and what removing each fix shows
- `runs/README.rst`: the run table and the record of each run that decided something
