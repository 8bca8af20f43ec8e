# CDR seek and quality-monitor chip

This repository holds one chip in IHP SG13G2: the background-seek and quality-monitor companion of
a car radio's CDR (China Digital Radio) receiver. While the radio plays, the chip takes complex
baseband from a second tuner's ADC, finds symbol timing and frequency offset, transforms the
symbols, searches the beacon over 129 carrier offsets, decodes the system information channel with
a layered min-sum LDPC decoder, measures MER and spectrum occupancy, and writes one result word per
channel, which the host reads over SPI. It is a flat core of standard cells and nine SRAMs inside a
55-pad ring, clocked at 104.448 MHz.

![Routed chip](doc/images/routed.png)

The picture shows the routed chip on its frozen 1,905 um core (die 2,635 um square): the four
capture banks along the south edge, the LDPC memories in the north-east, the pilot and result RAMs
on the west edge, and the pad ring with bond pads.

## Status

The RTL is frozen at commit 2bc8a08, and the first full pass has run every check of sign-off on
the routed chip with seal ring and fill, in all three modes at all three corners (run r04). The
chip is **not signed off**: sign-off fails on the items listed in `signoff/pending`, each with its
figure and cause. The figures below come from run r04, recorded in `runs/r04_first_full_signoff.rst`.

| Target (specification) | Result | Run |
|---|---|---|
| Beacon search at most 70,000 cycles at four lanes, scaling inversely (lane-cycles at most 280,000) | 133,150 cycles at two lanes, 266,300 lane-cycles; 34,858 at eight | bench `test=workload`, `make unit-lanes` |
| Updated posteriors readable by the next layer within 7 cycles | RTL assertion holds in every decoding run | bench `test=ldpc`, `test=seek`, `test=workload` |
| Size about 31,000 cells, lanes set nearest to it | 44,875 logic cells at two lanes, the lowest allowed | r01 |
| Core outline from 56% utilization at RTL freeze | 1,905.12 um core, 2,635.12 um die (6.94 mm2); 56.2% after placement, 57.30% after the clock trees and repair, open | r04 |
| Setup in every mode at the slow corner | +0.986 ns between registers; one crossing bound (`spi_cs_n`) at -36.44 ns, open | r04 |
| Hold in every mode at slow and fast | +0.053 ns at the fast corner | r04 |
| Slew, capacitance and fanout at a 10 pF board load | met, but for the MISO three-state pad at 10.25 pF against its 10 pF tables, open | r04 |
| Static IR drop at most 2% per rail at 1.25 times the peak workload's power | 0.349% on the worse rail at 1.25 times (0.28% on VDD, 0.23% on VSS at 46.89 mW) | r04 |
| Supply current density within 70% of the LEF limit at 1.25 times that power | every matched segment within 10.4% of that limit; the check fails on 30 unmatched ring vias, open | r04 |
| DRC and LVS on the final GDS with seal ring and fill | LVS passes; DRC, extra rules included, finds only 23 metal density windows in the core (M2Fil.h to M5Fil.h), open | r04 |
| BIST passes every SRAM and reports each memory | passes on RTL and, through sign-off's gate simulation, on the synthesized and final netlists | r04 |
| Six scan chains balanced within one flip-flop, shifting at 25 MHz | 1,100 to 1,101 flip-flops a chain; scan shift setup and hold met | r02, r04 |

Open items with their figures are listed in `signoff/pending`. Everything else that sign-off checks
passed in r04: the bench, coverage, mutants, gate simulation, equivalence, structure, crossings,
placement, grid, antennas, routing, clocks, constraints, power, IR drop and LVS.

## Using the repository

You need the tools of this machine's image: the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (see `tools/README.rst` for versions and which tool runs
each step), OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` is where every result goes; make it a link to a scratch folder if you like.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, vector check, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan check |
| `make unit-<name>` | one unit's bench (capture, fft, loader, correlator, ldpc, host, infra) |
| `make flow` | synthesis, floorplan, scan, power grid, placement and repair, with the placed picture and the floorplan check |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run signoff/cdr_seek.toml --early` on the placed DEF |
| `make unit-lanes` | the top-level bench's workload and beacon runs at two and eight lanes |
| `make final` | the flow on to the routed chip and its GDS with seal ring and fill |
| `make signoff` | everything from a clean checkout to the GDS, then the whole sign-off run and the project's own checks (scan shift, four-state reset, IR drop and current density at 1.25 times the workload's power, utilization, clock tree) |

Sign-off is the installed command `signoff`, configured in `signoff/cdr_seek.toml`, which includes
the specification's locked limits in `signoff/cdr_seek.limits.toml`. Only SIGNOFF PASS counts as
signed off.

## Documents

- `doc/specification.rst` with the unit sections in `doc/spec/`: the specification, floorplan and clocking
- `doc/interface.rst`: pins, SPI, registers, result word and resets, for the integrator
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/README.rst`: the run table and the record of each run that decided something
