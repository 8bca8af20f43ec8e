# CDR seek and quality-monitor chip

This repository holds one chip in IHP SG13G2: the background-seek and quality-monitor companion of
a car radio's CDR (China Digital Radio) receiver. While the radio plays, the chip takes complex
baseband from a second tuner's ADC, finds symbol timing and frequency offset, transforms the
symbols, searches the beacon over 129 carrier offsets, decodes the system information channel with
a layered min-sum LDPC decoder, measures MER and spectrum occupancy, and writes one result word per
channel, which the host reads over SPI. It is a flat core of standard cells and nine SRAMs inside a
55-pad ring, clocked at 104.448 MHz.

![Routed chip, release 2.1](doc/images/routed.png)

The picture shows the routed chip of release 2.1 (run r28) on its 1,894.08 um core (die 2,624.08 um
square): the four capture banks along the south edge, the LDPC memories in the north-east, the pilot
and result RAMs on the west edge, and the pad ring with bond pads. The white squares mark the 67
spare cell clusters.

## Status

| Release | Commit | Sign-off | What it is |
|---|---|---|---|
| 2.2 | this commit | built, and passed sign-off's checks in parts (runs r32, r33); its release and recording runs are not yet recorded | release 2.1's routed layout with SIC_WORD's load order fixed in Metal1 to Metal4 and Via1 to Via3 alone (U1), with seven spare cells; documents and a test stand-in corrected for U2 |
| 2.1 | e526d16 (runs r28, r29) | **SIGNOFF PASS** on the release bars, run r28, with the locked files compared and every own check passing; recording run r29 also SIGNOFF PASS, with the extra DRC rules | release 2.0 with the sequencer's lock rule (Q1) and 67 spare cell clusters, on an outline set again at its RTL freeze |
| 2.0 | 52690b0 (runs r24, r25) | **SIGNOFF PASS** on the release bars, run r25, every own check passing; recording run r24 also SIGNOFF PASS | register clock gating and `scan_out` held low outside scan mode, on an outline set again at its RTL freeze |
| 1.1 | 56c2b7f | **SIGNOFF PASS** on the release bars, run r17; recording run r16 also SIGNOFF PASS | release 1.0's routed layout with a functional ECO that fixes P1 and P2 |
| 1.0 | ea9c6ea | **SIGNOFF PASS** on the release bars, run r12; recording run r13 | the first release; has the known faults P1 and P2 |

**Release 2.1 is commit e526d16.** Run r28 built it from a clean clone of that commit with an empty
build folder and the locked files beside the clone, by one `make signoff SIGNOFF_FLAGS=--release`,
and gave **SIGNOFF PASS** on the release bars with `lock` compared, nothing on the pending list, 37.94
mW in the peak workload's window against at most 45.0, and every own check passing, the spare cell
check among them (`runs/r28_release_signoff_2_1.rst`, which holds the before-and-after table against
release 2.0). The recording run r29, `make signoff SIGNOFF_FLAGS=--record` with the kit's extra DRC
rules from a clean clone of the same commit with the locked files beside it, also gave **SIGNOFF
PASS** with every own check passing, built the same final DEF and netlist, and wrote the committed
figures unchanged (`runs/r29_record_signoff_2_1.rst`). The lock rule's host unit runs fail on
release 2.0's RTL and pass on 2.1's (run r26), and the outline is 56% of 2.1's placed area with the spares (run r27). The commits after
e526d16 add the run records, hand-off views, pictures and documents, and a hand-off check that now
counts the spares' open outputs; they do not change the design or the flow.

Closed in release 2.1: the lock rule (Q1 of the design review), with host unit runs that sweep the
landing of CONTROL.adc_reset against a symbol's completion, the end of the FFT and a waiting decode,
a fault patch caught by `tests/review/run.sh` and by sign-off's fault list; 67 spare cell clusters
(1,608 cells, 21,882 um2) with their flip-flops on the core clock tree, checked on the final netlist
and DEF with three planted faults, marked on the layout pictures and listed in
`handoff/spare_cells.csv`; the outline set again at the freeze (1,894.08 um core, 2,624.08 um die,
55.9% placed, 56.76% routed) and 2.1's die held as a goal of the sign-off configuration; setup +0.749
ns and hold +0.083 ns in every mode and corner; IR drop and current density at 1.25 times the power;
DRC with the extra rules and density rules, LVS; the hand-off views with their consumer check, pad list and grid report (run r28); the
plan's review (S1 to S5 in `doc/design_review.rst`); and `make signoff` leaves the committed pad
list as it is.

Open and known weaknesses: the locked limits still state the 1.x outline as the die bound, because
only their owner can change a locked file, so 2.1's die is held by the project's own sign-off
configuration instead (S5); the spares take 2.7% of the placed area, not the planned 2%, because the
kit's fanout limit needs six tie cells in a cluster, and they draw 1.08 mW, not the planned 0.5 mW,
because the tree's leaf buffers that drive their flip-flops count too; no metal-only fix flow that
uses the spares exists yet; sign-off's SRAM power reads the macros' conditional power as if their
pins were independent, and with the SRAM clock pins counted by accesses, `make power-analysis` on
run r28 puts release 2.1 at 46.02 mW, 1.02 mW over the goal (release 2.0: 44.93 mW, just inside),
the step being the spares' 1.08 mW, so the goal is met only by sign-off's own figure; no budget
per level of gating was set (G5); the outline rule does not budget the tree's growth (G6); the multiplier proof reads inferred clock gates as enables; six mutants survive in
sign-off's count because the top-level bench is locked, and each is killed by a unit bench or proved
equivalent by `tools/mutant_proofs` (7 of 7 on release 2.1's RTL and unit benches at commit
bafd92b, which e526d16 leaves unchanged there); the gate-level BIST runs without delays, and no
ATPG patterns exist; a seek that ends by itself while the decode of its last SIC load waits still runs that decode, so LDPC_RESULT
and SIC_WORD hold it and the result word comes up to one decode at the configured iterations later, 78,953 cycles at 20 and 248,330
at 63 in run r31 (interface guide, "Loss of lock").

Release 2.2 is release 2.1's layout with the patch `eco/release_2_2.patch`, built and signed off by
`make signoff` with `signoff/cdr_seek_2_2.toml` (`doc/eco.rst`). Release 2.1 is still built by the
files at its own paths and signed off by `make signoff-2.1`. The lock moved on with release 2.2 (the
die bound is now 2.1's), so releases before 2.2 are rebuilt from their own commits without the
current lock beside the clone, and their `lock` check then has no lock to compare.

Release 2.0 is rebuilt from its own commit: check out 52690b0 and run
`make signoff SIGNOFF_FLAGS=--release`. Releases 1.0 and 1.1 are rebuilt the same way from ea9c6ea
and 56c2b7f (the latter builds 1.0 and then the ECO of 1.1). Their run records stay in `runs/`.
Release 2.1's bench is release 2.0's, which is release 1.1's with the ECO patch of 1.1 rolled in.

| Target (specification) | Release 2.1 | Run |
|---|---|---|
| Power of the peak workload at the slow corner at most 45.0 mW | 37.94 mW (2.0: 36.86 mW) | r28 |
| Beacon search lane-cycles at most 280,000 | 133,150 cycles at two lanes, 266,300 lane-cycles | r28 |
| Sign-off size ceiling 62,000 cells | 39,913 synthesized cells, 38,254 logic cells | r28 |
| Core outline from 56% utilization at RTL freeze, within 57% when routed, die within the earlier outline | 1,894.08 um core, 2,624.08 um die (6.89 mm2); 55.9% placed, 56.76% routed | r27, r28 |
| Setup in every mode at every corner | worst +0.749 ns (func and bist, slow) | r28 |
| Clock gate enables within 7.8 ns of the launching edge at the slow corner | latest 6.833 ns of 651 gates on the core clock; gating setup +1.773 ns, hold +0.285 ns in every mode and corner | r28 (gate slack report) |
| Hold in every mode at every corner | worst +0.083 ns (fast corner) | r28 |
| Static IR drop at most 2% per rail at 1.25 times the workload's power | 0.305% at 1.25 times 37.94 mW | r28 |
| Supply current density within 70% of the LEF limit at 1.25 times that power | worst 28.4% of that share; worst via 51.0% read per um2 of cut | r28 |
| DRC and LVS on the final GDS with seal ring and fill | clean with the main deck, extra rules and density rules; LVS 26 of 26 | r28, r29 |
| Six scan chains balanced within one flip-flop, every flip-flop shifting | 1,100 to 1,101 flip-flops a chain, the 134 spare flip-flops outside them; every gate's test enable on `scan_en`; scan shift through all six passes on the final netlist | r28 |
| Spare cells for metal-only fixes, within about 200 um of every cell | 67 clusters, 1,608 cells, 21,882 um2; farthest placed cell 227.0 um, limit 240 um | r28 |
| Bench on RTL, synthesized and final netlists; coverage; mutants; planted faults | all pass; 97.03% lines, 96.19% branches; 26 of 30 and 18 of 20 mutants; 22 of 22 faults caught, Q1's among them | r28 |

## Using the repository

You need the tools of this machine's image: the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (see `tools/README.rst` for versions and which tool runs
each step), OpenROAD, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout, `patch`, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is where every result goes; make it a link
to a scratch folder if you like.

| Command | What it does |
|---|---|
| `make ci` | the test command: vector check, the own checks' cases, the BIST on the RTL, unit benches, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL in two steps, the early sign-off on the placed design, the floorplan check, and the spare cell check with its planted faults |
| `make unit-<name>` | one unit's bench (capture, fft, loader, correlator, ldpc, host, infra) |
| `make unit-host-lock-rule` | the host unit runs of the lock rule alone, ending in a verdict line for sign-off's fault list |
| `make synth` | the core's synthesis with register clock gating, then the chip's |
| `make flow` | synthesis, floorplan, scan, power grid, placement with the spare cells, and repair, with the placed picture, the floorplan check and the spare cell check with its planted faults |
| `make final` | the flow on to clock trees, routing, the ECO stage and the GDS with seal ring and fill |
| `make signoff` | every stage from a clean checkout to the GDS, the whole sign-off of `signoff/cdr_seek.toml`, and the project's own checks on the final netlist and DEF (equivalence of the final netlist, scan shift, four-state reset, the spare cells and their planted faults, IR drop and current density at 1.25 times the workload's power, utilization, clock trees with each gated group, multiplier proof, gate-level BIST of each memory, pad list and its cases, the pad list against release 1.1); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that file |
| `make power-analysis` | power by unit and kind, register banks, SRAM accesses and levers from a sign-off run (`POWER_SIGNOFF=build/signoff/full` by default) |
| `make gate-slack` | each clock gate's enable slack and arrival in every mode and corner, against the 7.8 ns budget, from a sign-off run's parasitics |
| `python3 tools/mutant_proofs/check_survivors.py --out DIR --threads 4` | the unit-bench kills and proofs of the six mutants that survive sign-off's count |
| `make grid-report GRID_REPORT_RUN=rNN` | `doc/grid_report.rst` and its drop maps from a sign-off run |
| `make handoff-repeat handoff-check handoff-check-cases` | the hand-off views built twice and compared, their consumer check and its planted faults |
| `make pad-list` | the pad list of the final DEF in `build/pad_list/list`; `make pad-list-doc PAD_LIST_RUN=rNN` copies it to `handoff/pad_list.csv` and `doc/pad_list.rst` |
| `make check-spares check-spares-cases` | the spare cell check on a netlist and DEF (the placed ones by default, `CHECKS_NETLIST` and `CHECKS_DEF` for others) and its three planted faults |
| `make spare-list-doc SPARE_LIST_RUN=rNN` | `handoff/spare_cells.csv` from the final DEF |
| `tests/review/run.sh` | the bench with each design review fix removed in a copy |

Sign-off is the installed command `signoff`, configured in `signoff/cdr_seek.toml`, which includes
the specification's locked limits in `signoff/cdr_seek.limits.toml`. Only SIGNOFF PASS counts as
signed off.

## Documents

- `doc/specification.rst` with the unit sections in `doc/spec/`: the specification, floorplan, clocking and power
- `doc/interface.rst`: pins, SPI, registers, result word and resets, for the integrator
- `doc/release_notes.rst`: what releases 2.1, 2.0, 1.1 and 1.0 contain
- `doc/eco.rst`: how release 1.1 was built on release 1.0's layout (from its own commit)
- `doc/handoff.rst`, `doc/pad_list.rst`, `doc/grid_report.rst`, `handoff/spare_cells.csv`: hand-off notes, pad list, grid report and spare cell list
- `doc/design_review.rst`: the review findings, the tests that cover them and what removing each fix shows
- `runs/README.rst`: the run table and the record of each run that decided something
