r02: trial placement at two lanes
=================================

``make flow`` took the two-lane netlist through the floorplan on the provisional 2,000 um core,
scan replacement, the power grid, global placement with six chains stitched by location, and
placement repair. The placed design meets the trial target of -0.48 ns with margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack (flow SDC, ideal clocks)
     - +1.013 ns
   * - total negative setup slack
     - 0
   * - worst hold slack (ideal clocks, before hold repair)
     - -0.49 ns, at SRAM inputs
   * - standard-cell and macro area
     - 2,037,204 um2, 51% of the core
   * - scan chains
     - six of 1,100 or 1,101 flip-flops, the SPI's falling-edge flip-flop first in chain 4
   * - floorplan check
     - 76 passed, 0 failed
   * - equivalence of the repaired netlist with the RTL
     - equivalent, with scan_en held at 0 and the scan outputs removed
   * - early sign-off (lock, sdc, constrained, exceptions)
     - all passed

The worst setup paths end in the SIC loader's channel estimate and the FFT's product register, at
about +1.0 ns. Hold at the SRAM inputs is negative before the clock tree, as the review's
finding M4 expects; hold repair belongs to the clock-tree stage, which this run does not reach.

The supply check of placement repair was seen to fail once: with the VDD pin of one cell taken
off its net, it counted one unconnected supply pin. The grid's own shape check passed that
database, which is why the pin check was added.

What was not run: clock-tree synthesis, routing, extraction, and sign-off timing, power, IR drop,
DRC and LVS. All figures come from commit ff2e18f (``make flow``, ``make equivalence`` and
``make early``).
