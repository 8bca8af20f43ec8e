# CDR seek and quality-monitor chip

This repository holds one chip in IHP SG13G2: the background-seek and quality-monitor companion of
a car radio's CDR (China Digital Radio) receiver. While the radio plays, the chip takes complex
baseband from a second tuner's ADC, finds symbol timing and frequency offset, transforms the
symbols, searches the beacon over 129 carrier offsets, decodes the system information channel with
a layered min-sum LDPC decoder, measures MER and spectrum occupancy, and writes one result word per
channel, which the host reads over SPI. It is a flat core of standard cells and nine SRAMs inside a
55-pad ring, clocked at 104.448 MHz.

![Placed chip](doc/images/placed.png)

The picture shows the placed design of run r02 on the provisional 2,000 um core: the four capture
banks along the south edge, the LDPC memories in the north-east, the pilot and result RAMs on the
west edge, and the pad ring.

## Status

The RTL, its testbench and the flow through placement are in; the chip is **not signed off**.
Clock-tree synthesis, routing, the GDS and the full sign-off run have not been run yet, and the
outline is still the provisional one. The figures below come from commit ff2e18f unless a row says
otherwise.

| Target (specification) | Result | Run |
|---|---|---|
| Beacon search at most 70,000 cycles at four lanes, scaling inversely (lane-cycles at most 280,000) | 133,150 cycles at two lanes, 266,300 lane-cycles | bench `test=workload` |
| Updated posteriors readable by the next layer within 7 cycles | RTL assertion holds in every decoding run | bench `test=ldpc`, `test=seek`, `test=workload` |
| Size about 31,000 cells, lanes set nearest to it | 44,875 logic cells at two lanes (the lowest allowed) | r01 |
| Placed setup slack before the first full pass no worse than -0.48 ns | +1.013 ns | r02 |
| Six scan chains balanced within one flip-flop | 1,100 to 1,101 flip-flops a chain | r02 |
| Core utilization 56% at RTL freeze | 51% on the provisional core; outline not frozen | r02 |
| Setup and hold in every mode at slow and fast corners | not run (no clock tree or routing yet) | open |
| Static IR drop at most 2% at 1.25 times the peak workload's power | not run | open |
| Supply current density within 70% of the LEF limit | not run | open |
| DRC and LVS on the final GDS with seal ring and fill | not run | open |
| BIST passes every SRAM on the final netlist | passes on the RTL (`test=bist`); netlists not run | open |

Open items with their figures are listed in `signoff/pending`.

## Using the repository

You need the tools of this machine's image: the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (see `tools/README.rst` for versions and which tool runs
each step), OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` is where every result goes; make it a link to a scratch folder if you like.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, vector check, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan check |
| `make unit-<name>` | one unit's bench (capture, fft, loader, correlator, ldpc, host, infra) |
| `make flow` | synthesis, floorplan, scan, power grid, placement and repair, with the layout picture and the floorplan check |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run signoff/cdr_seek.toml --early` on the placed DEF |

Sign-off is the installed command `signoff`, configured in `signoff/cdr_seek.toml`, which includes
the specification's locked limits in `signoff/cdr_seek.limits.toml`. Only SIGNOFF PASS counts as
signed off.

## Documents

- `doc/specification.rst` with the unit sections in `doc/spec/`: the specification, floorplan and clocking
- `doc/interface.rst`: pins, SPI, registers, result word and resets, for the integrator
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/README.rst`: the run table and the record of each run that decided something
