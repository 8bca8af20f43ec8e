# CDR seek and quality-monitor chip

This repository holds one chip in IHP SG13G2: the background-seek and quality-monitor companion of
a car radio's CDR (China Digital Radio) receiver. While the radio plays, the chip takes complex
baseband from a second tuner's ADC, finds symbol timing and frequency offset, transforms the
symbols, searches the beacon over 129 carrier offsets, decodes the system information channel with
a layered min-sum LDPC decoder, measures MER and spectrum occupancy, and writes one result word per
channel, which the host reads over SPI. It is a flat core of standard cells and nine SRAMs inside a
55-pad ring, clocked at 104.448 MHz.

![Routed chip, release 2.2](doc/images/routed.png)

The picture shows the routed chip of release 2.2 (run r39) on its 1,894.08 um core (die 2,624.08 um
square): the four capture banks along the south edge, the LDPC memories in the north-east, the pilot
and result RAMs on the west edge, and the pad ring with bond pads. The white squares mark the 67
spare cell clusters, the yellow lines the nets that release 2.2 changed, and the orange squares the
seven spare cells that it took. `doc/images/eco_region_2_2.png` shows that region closer.

## Status

| Release | Commit | Sign-off | What it is |
|---|---|---|---|
| 2.2 | ac72afa (run r39); before it a9db079 (run r38) and 500dab7 (runs r34, r35) | **SIGNOFF PASS** on the release bars, run r39, with the locked files compared and every own check passing, the TopMetal2 space check among them; r38 on a9db079 and r34, r35 on 500dab7 also gave SIGNOFF PASS, but their GDS breaks the kit's rule TM2.bR at the supply ring, which sign-off's DRC does not show | release 2.1's routed layout with SIC_WORD's load order fixed in Metal1 to Metal4 and Via1 to Via3 (U1), with seven spare cells; the guide and a test stand-in corrected for U2; since a9db079, `spi_mosi` timed from the falling SCK edge that launches it; since ac72afa, the supply ring's TopMetal2 sides 5 um apart |
| 2.1 | e526d16 (runs r28, r29) | **SIGNOFF PASS** on the release bars, run r28, with the locked files compared and every own check passing; recording run r29 also SIGNOFF PASS, with the extra DRC rules | release 2.0 with the sequencer's lock rule (Q1) and 67 spare cell clusters, on an outline set again at its RTL freeze |
| 2.0 | 52690b0 (runs r24, r25) | **SIGNOFF PASS** on the release bars, run r25, every own check passing; recording run r24 also SIGNOFF PASS | register clock gating and `scan_out` held low outside scan mode, on an outline set again at its RTL freeze |
| 1.1 | 56c2b7f | **SIGNOFF PASS** on the release bars, run r17; recording run r16 also SIGNOFF PASS | release 1.0's routed layout with a functional ECO that fixes P1 and P2 |
| 1.0 | ea9c6ea | **SIGNOFF PASS** on the release bars, run r12; recording run r13 | the first release; has the known faults P1 and P2 |

**Release 2.2 is commit ac72afa, signed off by run r39.** It is a9db079's layout with the supply
ring's VDD and VSS sides on TopMetal2 narrowed from 9 to 8 um on the side of the gap, so that they lie
5 um apart: TopMetal2 lines wider than 5 um must lie 5 um apart where they run side by side for more
than 50 um (the kit's rule TM2.bR), and the GDS of a9db079, like release 2.1's, has them 3 um apart
over 1,916 um, at (1311.84, 350.38) and (1311.84, 2269.16). Sign-off's DRC does not show this: the
kit's deck gave no TM2.bR marker on release 2.1's GDS, nor on two 9 um lines 3 um apart over 100 um
(run r39). The own check `check-tm2-space` measures the rule; it passes on ac72afa's GDS and fails
release 2.1's at those two places alone. Every via stays, so against a9db079 only the TopMetal2 mask
changes (7,152 um2), and sign-off's `frozen` check holds the five layers from Via4 to TopVia2
(`doc/eco.rst`, "The ring's TopMetal2 gap"). Run r39 built ac72afa from a clean clone with an
empty build folder and the locked files beside it, by one `make signoff SIGNOFF_FLAGS=--release`,
and gave **SIGNOFF PASS** on the release bars (32 checks, `frozen` 11 of 11 with 105 nets rerouted,
DRC and LVS clean) with every own check passing, the TopMetal2 space check among them; power, slack,
cells and signal wire are r38's (`runs/r39_release_signoff_2_2.rst`).

a9db079 is the layout of 500dab7 with corrected constraints: `spi_mosi`'s 40 ns and 0 ns input delays count from the falling edge of SCK that
launches the bit, as the interface guide states, where 500dab7 counted them from the rising edge.
Run r38 built a9db079 from a clean clone with an empty build folder and the locked files beside it,
by one `make signoff SIGNOFF_FLAGS=--release`, and gave **SIGNOFF PASS** on the release bars with
every own check passing. It rebuilt release 2.1 equal to run r28 and the ECO's final DEF and
netlist equal to r34's (9325b69c, 69f5e0d2), so no layout changed and no ECO was needed. At 10 MHz
the MOSI path's setup slack is +5.900 ns at the slow corner and its hold slack +50.840 ns at the
fast corner, where the old reference gave +55.900 and +0.840 ns (`make check-mosi-path`, runs r37
and r38). Release 2.1's layout is rebuilt from the constraints that built it, kept in
`constraints/release_2_1`, because with the corrected ones synthesis and layout would no longer
give 2.1's hashes; sign-off, the own checks and the hand-off views read the corrected constraints,
and the hand-off views were built again from r38 and then from r39. The figures below come from
r34 where r38 and r39 gave the same. The commits between a9db079 and ac72afa change documents, run
records, and the printed decode time and decode stand-in of two unit benches (run r36); none
changes the design, the constraints or the layout flow.

Run r34 built 500dab7 from a clean clone of that commit with an empty
build folder and the locked files beside the clone, by one `make signoff SIGNOFF_FLAGS=--release`:
release 2.1 rebuilt and found equal to run r28's final DEF and netlist, the ECO built on it, and
**SIGNOFF PASS** on the release bars of `signoff/cdr_seek_2_2.toml` with `lock` compared (15 of 15
locked files), `frozen` passing with `base_layers` kept (no cell added, removed, sized or moved,
103 nets rerouted), 37.96 mW in the peak workload's window against at most 45.0, 23 of 23 faults
caught, and every own check passing (`runs/r34_release_signoff_2_2.rst`, with the before-and-after
table against release 2.1). The recording run r35, `make signoff SIGNOFF_FLAGS=--record` with the
kit's extra DRC rules from a clean clone of the same commit with the locked files beside it, also
gave **SIGNOFF PASS** with every own check passing, built the same final DEF and netlist, and wrote the committed figures
unchanged (`runs/r35_record_signoff_2_2.rst`). U1's payload cases fail on 2.1's RTL and pass on 2.2's (run r30), and
pass on 2.2's final netlist and fail on 2.1's (`make check-sic-netlist`, on r34's netlist). The masks
that change are Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 and, since ac72afa, TopMetal2; every
other mask of release 2.1 is reused (`doc/release_notes.rst`).

Closed in release 2.2: SIC_WORD holds payload bits 0 to 31 in transmission order (U1), with 37 LDPC
unit cases of known payloads that fail on 2.1's RTL and pass on the patch (run r30), the vector files
regenerated in the patch and compared field by field with the locked ones, and a fault patch that
restores the old order, caught by the top-level bench in sign-off's fault list; the fix in metal and
via layers alone on 2.1's base, with the edit list taken from 2.1's netlist (134 pin moves, seven
spare cells, thirteen freed inverters, no cell added, moved or sized) and timed on 2.1's extraction
before layout (run r32); the touched nets routed in a scratch session with every other net held,
and sign-off's `frozen` check keeping the base layers, clock tree, ports, pins, pin order, outline
and the layers above Metal4 (since ac72afa the five from Via4 to TopVia2); the wiring of every other net, the mask-by-mask comparison of the
GDS and the strict antenna deck as own checks; the guide, the README and 2.1's notes saying what a
seek that ends by itself does (U2), with the host bench's stand-in corrected and a self-stop case at
20 and 63 iterations (run r31); the correlator's two lanes in the specification and MER's reading at
saturation in the guide. Since a9db079: `spi_mosi` timed from the falling SCK edge in every func and
bist SDC that sign-off, the own checks and the hand-off views read, with an own check of that path
that failed on the old constraints and passes now (runs r37, r38), and no ECO needed. After it, the
specification and the interface guide give what the RTL does, measured in run r36: the decode's
3,939 x iterations + 133 cycles from start to done (78,913 at twenty, as the LDPC unit bench now
prints), a seek's sample 0 from the SCK edge of the command, when a step's unit starts and `irq`
rises, a raw capture's first sample, the steps inside a seek, the capture results after a late ADC
reset, the first frame after `rst_n`, the rotator's arithmetic, and the `scan_shift` output delay
and the `spi_cs_n` crossing in the constraints section. Since ac72afa: the supply ring's TopMetal2
sides 5 um apart, which the kit's rule TM2.bR asks for (`cdr_seek-2.2:drc:rule/TM2.bR`, 2 places in
a9db079's GDS, none in ac72afa's), with the own check `check-tm2-space`, its seven drawn cases and a
missing file (`check-tm2-space-cases`), and release 2.1's GDS failing it at its two ring gaps alone
(`check-tm2-space-2-1`); every via kept, and only the TopMetal2 mask changed against a9db079.

Open and known weaknesses:

* Sign-off's DRC runs the kit's deck, whose TM2.bR gives no marker even on two 9 um TopMetal2 lines
  3 um apart over 100 um (run r39), so sign-off does not check that rule; the own check
  `check-tm2-space` stands in for it on release 2.2. Other rules of that deck were not probed.
* The GDS of release 2.1, and so that of a9db079 (run r38) and 500dab7 (runs r34, r35), which keep its
  ring, has the 3 um TopMetal2 gap that breaks TM2.bR at (1311.84, 350.38) and (1311.84, 2269.16)
  (`check-tm2-space-2-1`). Their commits still build them as they were. Releases 2.0, 1.1 and 1.0 were
  neither rebuilt nor measured.
* The ring's TopMetal1 sides stay 9 um wide and 3 um apart, which the kit has no rule against, and
  each TopVia2 array on a narrowed TopMetal2 side keeps its own 9 um of TopMetal2 over 7.78 um, where
  the sides lie 4 um apart over that length.
* Release 2.1's layout is still built from `constraints/release_2_1`, which times `spi_mosi` from
  the rising SCK edge, because the frozen base must keep its hashes. Six delay cells that its hold
  repair put behind the `spi_mosi` pad (3.8 ns at the slow corner) are no longer needed for hold and
  stay, since the layout is frozen; the path still meets 10 MHz with +5.900 ns (r38).
* The interface guide says that a written word lands 4 to 5 cycles after the SCK edge of its last
  bit; run r36 saw the register change 3 to 4 cycles after that edge and other logic see it 4 to 5
  cycles after. The sentence was left as it is. Run r36's seek-step gaps and ADC-reset boundary come
  from one station case at N = 512, and its figures are the RTL's, with no gate-level run.
* The equivalence checker's two-step proof, an own check of release 2.1, needs the synthesis that made
  the layout, which the ECO's netlist no longer matches; a two-step and a one-step job on 2.2 both
  ended undecided, so 2.2's equivalence rests on sign-off's `equiv` and `rtl` checks.
* With every equalized value saturated, MER reads 255 (63.75 dB) with valid set, which a blending
  host would take for an excellent signal (interface guide, MER).
* The `[frozen]` table's `layers` are the layers that sign-off holds unchanged, so the configuration
  names the five kept layers from Via4 to TopVia2 rather than the eight that the fixes change, and it lists no
  spare under `except`, since no kept item changes at a spare and sign-off fails an `except` name
  that matches nothing. The release notes name the masks that change.
* The host unit mutant `rule_without_lock` now survives: with the stand-in keeping its lock on
  `stop`, only an ADC reset drops the lock during a seek, so by reading it is equivalent in the chip.
  No proof was run.
* Cluster 40 has no inverter or buffer left, and the reach from an unused buffer or inverter grows to
  about 276 um on the east side.
* Sign-off's SRAM power reads the macros' conditional power as if their pins were independent; with
  the SRAM clock pins counted by accesses, `make power-analysis-2.2` puts release 2.2 at 46.04 mW on
  run r34 (2.1: 46.02 mW on r28), 1.04 mW over the goal, the step from 2.0 being the spares'
  1.08 mW, so the goal is met by sign-off's own figure only.
* Unchanged from 2.1: the spares take 2.7% of the placed area, not the planned 2%, and draw 1.08 mW,
  not 0.5 mW; no budget per level of gating (G5); the outline rule does not budget the tree's growth
  (G6); the multiplier proof reads inferred clock gates as enables; the five mutants that survive
  sign-off's count on 2.2's RTL are killed by a unit bench or proved equivalent by
  `tools/mutant_proofs` (7 of 7 on a copy with the patched RTL, as on 2.1's); the gate-level BIST runs without delays, and no ATPG patterns exist.
* A seek that ends by itself while the decode of its last SIC load waits still runs that decode, so
  LDPC_RESULT and SIC_WORD hold it and the result word comes up to one decode at the configured
  iterations later, 78,933 cycles at 20 and 248,310 at 63 in run r36 (interface guide, "Loss of
  lock"). This is release 2.0's behaviour, now documented.

Release 2.2 is release 2.1's layout with the patch `eco/release_2_2.patch` and the ring's TopMetal2
gap opened, built and signed off by
`make signoff` with `signoff/cdr_seek_2_2.toml` (`doc/eco.rst`). Release 2.1 is still built by the
files at its own paths and signed off by `make signoff-2.1`. The lock moved on with release 2.2 (the
die bound is now 2.1's), so releases before 2.2 are rebuilt from their own commits without the
current lock beside the clone, where sign-off's `lock` check has nothing to compare and is not
applicable.

Release 2.1 is rebuilt from its own commit: check out e526d16 and run
`make signoff SIGNOFF_FLAGS=--release`. Releases 2.0, 1.1 and 1.0 are rebuilt the same way from
52690b0, 56c2b7f and ea9c6ea (56c2b7f builds 1.0 and then the ECO of 1.1). Their run records stay in
`runs/`. Release 2.2's bench code is release 2.1's, which is release 2.0's, and its vector files are
those of the patched copy.

| Target (specification) | Release 2.2 | Run |
|---|---|---|
| Power of the peak workload at the slow corner at most 45.0 mW | 37.96 mW (2.1: 37.94 mW) | r34 |
| Beacon search lane-cycles at most 280,000 | 133,150 cycles at two lanes, 266,300 lane-cycles | r34 |
| Sign-off size ceiling 62,000 cells | 39,994 synthesized cells (fresh synthesis of the patched RTL with the corrected constraints), 38,253 logic cells | r38, r39 (logic cells read in r39) |
| Die within the locked bound of 6,885,796 um2 | 2,624.08 um square (6,885,796 um2), 1,894.08 um core, 56.76% routed, release 2.1's outline | r34 |
| Setup in every mode at every corner | worst +0.749 ns (func and bist, slow) | r34, r38 |
| SPI data input, 40 ns after the falling SCK edge, sampled on the next rising edge at 10 MHz | `spi_mosi` to `u_core.u_spi.request_data[0]`: setup +5.900 ns (slow), hold +50.840 ns (fast), in func and bist | r38 (`make check-mosi-path`) |
| Clock gate enables within 7.8 ns of the launching edge at the slow corner | latest 6.833 ns of 651 gates on the core clock; gating setup +1.773 ns, hold +0.285 ns in every mode and corner | r34 (gate slack report) |
| Hold in every mode at every corner | worst +0.083 ns (fast corner) | r34, r38 |
| Static IR drop at most 2% per rail at 1.25 times the workload's power | 0.305% (3.30 mV) at 1.25 times 37.96 mW | r39 (grid report) |
| Supply current density within 70% of the LEF limit at 1.25 times that power | worst 28.5% of that share; worst via 51.1% read per um2 of cut | r39 (grid report) |
| DRC and LVS on the final GDS with seal ring and fill | clean with the main deck and density rules, LVS 26 of 26; TM2.bR by the own check: no marker (a9db079's GDS: 2); the extra rules ran on 500dab7's GDS only (r35, clean) | r39 |
| Six scan chains balanced within one flip-flop, every flip-flop shifting | 1,100 to 1,101 flip-flops a chain; scan shift through all six passes on the final netlist | r34 |
| Spare cells for metal-only fixes, within about 200 um of every cell | 67 clusters, 1,601 cells left after the fix took 7; farthest placed cell 227.0 um, limit 240 um | r34 |
| Bench on RTL, synthesized and final netlists; coverage; mutants; planted faults | all pass; 97.04% lines, 96.20% branches; 27 of 30 and 18 of 20 mutants; 23 of 23 faults caught, U1's and Q1's among them | r34 |

## Using the repository

You need the tools of this machine's image: the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (see `tools/README.rst` for versions and which tool runs
each step), OpenROAD, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout, `patch`, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is where every result goes; make it a link
to a scratch folder if you like.

| Command | What it does |
|---|---|
| `make ci` | the test command: vector check, the own checks' cases, the BIST on the RTL, unit benches, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL in two steps, the early sign-off on the placed design, the floorplan check, the spare cell check with its planted faults, and for release 2.2 the patched copy, its LDPC unit cases on both RTLs, the vector field comparison with its cases, and sign-off's lock, design, bench and coverage checks on 2.2's configuration |
| `make unit-<name>` | one unit's bench (capture, fft, loader, correlator, ldpc, host, infra) |
| `make unit-host-lock-rule` | the host unit runs of the lock rule alone, ending in a verdict line for sign-off's fault list |
| `make synth` | the core's synthesis with register clock gating, then the chip's |
| `make flow` | synthesis, floorplan, scan, power grid, placement with the spare cells, and repair, with the placed picture, the floorplan check and the spare cell check with its planted faults |
| `make final` | the flow on to clock trees, routing, the ECO stage and the GDS with seal ring and fill |
| `make signoff` | release 2.2: release 2.1 built to its GDS and checked against run r28, the ECO built on it, the whole sign-off of `signoff/cdr_seek_2_2.toml`, and the own checks on the ECO's netlist and DEF (scan shift, four-state reset, the spare cells with the used ones listed and their planted faults, IR drop and current density at 1.25 times the workload's power, utilization, clock trees, multiplier proof, gate-level BIST of each memory, the pad list and its cases, against release 1.1's columns and against 2.1's whole list, every other net's wiring, the GDS mask by mask, the strict antenna deck, the MOSI path from its pin, each with its planted cases); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that file |
| `make check-mosi-path check-mosi-path-cases` | the path from `spi_mosi` to its first flip-flop in func and bist at the slow and fast corners, from the parasitics of `build/signoff/eco`, which fails unless it starts on the falling SCK edge with the limits' 40 ns and meets setup and hold, and its two planted references |
| `make signoff-2.1` | release 2.1's own sign-off with `signoff/cdr_seek.toml` and its own checks |
| `make eco-plan eco-estimate eco-final eco-gds` | release 2.2's edit list, its timing estimate on a release 2.1 sign-off run's extraction (`ESTIMATE_PARASITICS`), the routed ECO and its GDS |
| `make unit-ldpc-2-2 unit-ldpc-2-2-on-2-1 check-vectors-2-2` | the patched LDPC unit bench on the patched RTL and on 2.1's, and the field comparison of the regenerated vector files |
| `make handoff-2.2 grid-report-2.2 power-analysis-2.2 gate-slack-2.2 eco-picture-doc` | release 2.2's hand-off views, grid report, power analysis, gate slack report and pictures from its sign-off run |
| `make power-analysis` | power by unit and kind, register banks, SRAM accesses and levers from a sign-off run (`POWER_SIGNOFF=build/signoff/full` by default) |
| `make gate-slack` | each clock gate's enable slack and arrival in every mode and corner, against the 7.8 ns budget, from a sign-off run's parasitics |
| `python3 tools/mutant_proofs/check_survivors.py --out DIR --threads 4` | the unit-bench kills and proofs of the six mutants that survive sign-off's count |
| `make grid-report GRID_REPORT_RUN=rNN` | `doc/grid_report.rst` and its drop maps from a sign-off run |
| `make handoff-repeat handoff-check handoff-check-cases` | the hand-off views built twice and compared, their consumer check and its planted faults |
| `make pad-list` | the pad list of the final DEF in `build/pad_list/list`; `make pad-list-doc PAD_LIST_RUN=rNN` copies it to `handoff/pad_list.csv` and `doc/pad_list.rst` |
| `make check-spares check-spares-cases` | the spare cell check on a netlist and DEF (the placed ones by default, `CHECKS_NETLIST` and `CHECKS_DEF` for others) and its three planted faults |
| `make spare-list-doc SPARE_LIST_RUN=rNN` | `handoff/spare_cells.csv` from the final DEF |
| `tests/review/run.sh` | the bench with each design review fix removed in a copy |

Sign-off is the installed command `signoff`, configured in `signoff/cdr_seek_2_2.toml` for release
2.2 and `signoff/cdr_seek.toml` for release 2.1, both of which include the specification's locked
limits in `signoff/cdr_seek.limits.toml`. Only SIGNOFF PASS counts as
signed off.

## Documents

- `doc/specification.rst` with the unit sections in `doc/spec/`: the specification, floorplan, clocking and power
- `doc/interface.rst`: pins, SPI, registers, result word and resets, for the integrator
- `doc/release_notes.rst`: what releases 2.2, 2.1, 2.0, 1.1 and 1.0 contain, and the masks that 2.2 changes
- `doc/eco.rst`: how release 2.2 is built on release 2.1's layout, and where release 1.1's ECO is described
- `doc/handoff.rst`, `doc/pad_list.rst`, `doc/grid_report.rst`, `handoff/spare_cells.csv`: hand-off notes, pad list, grid report and spare cell list
- `doc/design_review.rst`: the review findings, the tests that cover them and what removing each fix shows
- `runs/README.rst`: the run table and the record of each run that decided something
