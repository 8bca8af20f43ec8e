Release notes, version 1.0
==========================

Version 1.0 of the CDR seek chip is commit ea9c6ea. Run r12 rebuilt it from a clean clone of that
commit with an empty build folder (``make signoff SIGNOFF_FLAGS=--release``) and gave SIGNOFF PASS
on sign-off's release bars, with nothing on the pending list and every own check passing; the
record is ``runs/r12_release_signoff.rst``. Every figure below comes from r12 unless it names
another run.

What the chip is
----------------

A background-seek and quality-monitor companion of a car radio's CDR receiver, in IHP SG13G2: a flat
core of 47,378 synthesized cells (53,731 placed) and nine SRAMs inside a 55-pad ring on a
2,635.12 um square die, clocked at 104.448 MHz. It takes complex baseband from a second tuner's ADC
at 816 ksps, acquires symbol timing and frequency offset, transforms the symbols, searches the
beacon over 129 carrier offsets with two correlator lanes (133,150 cycles a search), decodes the
system information channel with a layered min-sum LDPC decoder, measures MER and spectrum
occupancy, and writes one result word per channel, which the host reads over SPI. Six scan chains
of 1,100 to 1,101 flip-flops and a memory BIST that reports each of the nine memories serve the
tester.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - GDS with seal ring and fill, LEF abstract, final netlist with and without supply pins, SPEF at
       three corners, SDC of the three modes, Liberty timing models of each mode at each corner
     - built by ``make handoff`` into ``build/handoff``; not kept in the repository. Their SHA-256
       and the command that made each are in ``handoff/manifest.txt`` (run r12), and every view
       repeated bit for bit in a second build.
   * - pad list
     - ``handoff/pad_list.csv`` and ``doc/pad_list.rst``, generated from the final DEF of r12
   * - grid report with drop maps
     - ``doc/grid_report.rst`` and ``doc/images/ir_VDD.png``, ``ir_VSS.png``, generated from r12
   * - hand-off notes for package, board, test and the next design team
     - ``doc/handoff.rst``
   * - specification and interface guide
     - ``doc/specification.rst`` with ``doc/spec/``, and ``doc/interface.rst``
   * - design review with the test that covers each finding
     - ``doc/design_review.rst``

Sign-off and checks
-------------------

* Timing: worst setup slack +0.827 ns (func and bist, slow corner), worst hold slack +0.049 ns
  (fast corner), in all three modes at three corners; slew, capacitance and fanout met at a 10 pF
  board load.
* Power and grid: 48.90 mW in the peak workload's window, static drop 0.361% at 1.25 times that
  power against 2%, worst supply current density 38.7% of 70% of the LEF limit.
* Layout: 56.75% utilization of the frozen core; 0 router violations; LVS 26 of 26; DRC with the
  kit's main deck and density rules clean (worst 800 um window 35.2%, on Metal2), and the kit's
  extra rules clean in the recording run r13 of the same layout (``runs/r13_record_signoff.rst``),
  since a release run leaves them out. The 670 Pad.fR markers inside the kit's pad and bond pad
  cells are not counted by sign-off.
* Function: seven bench runs on the RTL, 97.0% line and 96.2% branch coverage, the bench on the
  synthesized and final netlists, 26 of 30 and 18 of 20 mutants caught, 19 planted faults caught,
  the final netlist proved equal to the synthesized one and matched to the RTL (336 multiplier
  compare points on random cycles in sign-off, proved word by word by the own multiplier proof).
* Own checks on the final netlist and DEF: scan shift through all six chains, four-state reset,
  IR drop and current density, utilization, clock trees, the multiplier proof, gate-level BIST of
  each memory started by test_mode and over SPI, and the pad list against the interface guide.

Changes since the closing run r11
---------------------------------

* The GDS stage fills Metal1 to Metal5 inside the routed core in place of the kit's squares, which
  left 23 windows under the minimum density; no window is under it now (commit b091d84).
* The specification states when a seek's acquisition starts, and the bench checks the peak index
  exactly against that rule, at two landings of the seek command (commit 64033ad).
* The hand-off views, the grid report and the pad list were rebuilt from r12.

Known limits
------------

* The kit's extra DRC rules are not part of a release run of this size; they ran and passed in
  r13, on the same layout rebuilt from a later commit that changes only documents. The kit's
  antenna deck, run alone on the r12 GDS as the kit ships it, found no violation.
* The hand-off timing models read up to 2.01 ns optimistic on the three inputs bounded by
  ``set_max_delay -ignore_clock_latency`` (``spi_cs_n``, ``rst_n``, ``scan_in[4]``), and their
  ``voltage_map`` gives IOVDD the core voltage.
* Six mutants survive in sign-off's count, which runs only the top-level bench; unit benches kill
  four and proofs cover two (run r05).
* The gate-level BIST runs without delays; static timing of the bist mode covers them.
* The bench's RTL simulation takes 36.4 s of sign-off's 40 s budget.
* The bounds of a seek's acquisition start (1,021 and 1,025 core cycles) were measured on the RTL at
  the one phase of ``adc_clk`` to ``clk`` that the bench gives, and the bench plans a timed write one
  ADC period early when it plans it while ``adc_clk`` is high; both are described in the
  verification section of the specification.
* No ATPG patterns or fault coverage figures exist for the scan chains.
* ``spi_miso`` is driven at all times, so a shared host bus needs its own MISO input or a buffer on
  the board.
