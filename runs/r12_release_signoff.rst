r12: release sign-off of version 1.0
====================================

This run rebuilt the chip from a clean clone of commit ea9c6ea, with an empty build folder, by
``make signoff SIGNOFF_FLAGS=--release`` at four threads: synthesis, the layout stages, the ECO
stage, the GDS with seal ring, the kit's fill and the project's core fill, the whole sign-off with
its release bars, and the project's own checks. The clone lay beside the project folder, so sign-off
compared the locked files too. The whole target took 67 minutes. By the files' times, the ECO
stage's database was written 2.5 minutes after the start and the final GDS 16 minutes after it;
sign-off took 41 minutes and the own checks 10. The hand-off views were then built twice
and checked in the same clone (below). An excerpt of sign-off's report is in
``r12_signoff_excerpt.txt``.

Sign-off ended in **SIGNOFF PASS**: 31 checks passed, and frozen, rebuilt and levels had nothing to
judge (the configuration freezes nothing, lists no rebuilt view and has no hardened block). The
pending list was empty. Every own check passed.

How the run was started
-----------------------

The first start in a clean clone of b091d84 gave ``--release --record`` together, as the release
item asks. Sign-off refused the pair before it checked anything ("CI and releases compare figures
with the record; write it in a run of your own"): a release run compares its figures with the last
row of ``runs/signoff.csv`` and does not write one. The clone was deleted, and r12 is the second
start, in a new clean clone, with ``--release`` alone. Its record check compared the 18 main
figures with the row that r11 wrote with ``--record`` and found every one equal to it (within the
check's 2%); the layout is the same as r11's, since the final netlist and DEF have the same SHA-256
(fd22c397 and ccd192c5). ``runs/signoff.csv`` was not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r12
   * - lock
     - nothing compared (clone outside the project folder)
     - 2 of 2
   * - drc
     - 3 of 7, 23 density windows open
     - 3 of 3: the kit's main deck (591 rules) and its density rules, no marker counted; the kit's
       extra rules not run (below)
   * - lvs
     - 26 of 26
     - 26 of 26
   * - faults
     - 18 of 18
     - 19 of 19
   * - mutants
     - 26 of 30 and 18 of 20
     - the same six survivors (sign-off runs the top-level bench only; unit kills and proofs in r05)
   * - record
     - failed on an obsolete pending row
     - 20 of 20, every figure equal to r11's row
   * - every other check
     - pass
     - pass, with the same item counts

Sign-off notes that it did not count 670 markers inside black boxes, where a bond pad meets its I/O
cell (Pad.fR on Metal2 to TopMetal2). They lie inside the kit's pad and bond pad cells, which the
flow places as they are; the same markers stood in r04 and r11.

Worst slack from sign-off, in ns, the same as in r11:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.827
     - +4.038
     - +5.664
     - +0.196
     - +0.133
     - +0.049
   * - bist
     - +0.827
     - +4.038
     - +5.664
     - +0.196
     - +0.133
     - +0.049
   * - scan_shift
     - +5.267
     - +4.729
     - +4.411
     - +0.196
     - +0.133
     - +0.049

Sign-off gives a clock latency of 2.86 ns, a clock skew of 0.62 ns, a port skew of 0.61 ns and a
clock slew of 59.5 ps. The own clock tree check gives per clock, as in r11: clk_spi 1.041 to 1.954
ns of insertion delay after inputs (skew 0.913 ns, to the falling-edge ``miso_bit``), clk_adc 0.987
to 1.168 ns (0.181), clk_core 1.608 to 2.009 ns after inputs (0.400) and 1.608 to 2.021 ns before
outputs (0.413), and the SRAM clock pins 1.369 to 1.644 ns (0.275).

Other figures: power 48.90 mW in the peak workload's window (6.43 to 6.65 ms of the workload run),
61.13 mW at 1.25 times; static IR drop 0.289% on the worse net at that power and 0.361% at 1.25
times (VDD 3.90 mV, VSS 3.09 mV); 47,378 synthesized cells, 53,731 placed cells, 854,434 um2 of
standard cells; die 6,943,857 um2; 0 router violations in sign-off's routing check; line coverage
97.0% and branch coverage 96.2%; 36.4 s of RTL simulation for the seven bench runs, against the
bench's limit of 40 s (32.2 s in r11, before the seek check grew).

Metal density
-------------

``scripts/density_windows.py`` reports the metal density of every 800 um window, stepped by 400 um
(36 windows). It judges nothing; the kit's deck in sign-off does. It was run on the GDS of the r11
layout with the former fill (the GDS that a fill trial rebuilt from that layout) and on a GDS built
by the flow of b091d84 from the same DEF, whose content hash without dates equals the r12 GDS's:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst window before (%)
     - Windows under 25% before
     - Worst window after (%)
     - Best window after (%)
     - Windows under 25% or over 75% after
   * - Metal1
     - 25.29
     - 0
     - 39.45
     - 50.59
     - 0
   * - Metal2
     - 17.33
     - 8
     - 35.23
     - 44.59
     - 0
   * - Metal3
     - 16.17
     - 6
     - 39.13
     - 55.07
     - 0
   * - Metal4
     - 15.48
     - 6
     - 39.84
     - 55.40
     - 0
   * - Metal5
     - 20.07
     - 3
     - 39.68
     - 55.23
     - 0

The counts under 25% before match the 8, 6, 6 and 3 windows that the kit's deck reported in r04
and r11. The core fill of r12 adds 40,561, 76,751, 73,466, 66,287 and 63,342 shapes on Metal1 to
Metal5 in place of the kit's squares in the core, and covers 12.0%, 20.4%, 20.7%, 23.1% and 26.5% of
the core with them. The kit's density deck, run alone on that GDS of b091d84, also found no
violation.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan chains
     - pass, 76 of 76; six chains of 1,100 to 1,101 flip-flops
   * - scan shift through the six chains of the final netlist
     - pass, 7 of 7
   * - four-state reset of the final netlist
     - pass, 3 of 3 (MISO low while ``spi_cs_n`` is high)
   * - current density at 1.25 times the workload's power
     - pass, 20 of 20 on each net, no segment unmatched; worst 38.7% of 70% of the LEF limit (VSS
       Metal1, a cell pin), worst grid wire 37.5% (VDD Metal1 rail), worst via 2.4% per cut
   * - IR drop at 1.25 times
     - pass, 0.361% against 2%
   * - utilization of the final DEF
     - pass, 56.75% against at most 57.0%
   * - clock trees
     - pass, 7 of 7
   * - multiplier proof of the final netlist
     - pass, 21 of 21 words
   * - gate-level BIST of each memory on the final netlist
     - pass: all nine memories (u_cap_bank0 to u_cap_bank3, u_pilot_ram, u_llr_ram, u_msg_ram0,
       u_msg_ram1, u_result_ram) under both start methods, test_mode and SPI; bist_done 10,268
       cycles (98.3 us) after the start, BIST_STATUS 0x1 at the end
   * - pad list of the final DEF
     - pass, 55 pads, no difference from the interface guide or the placement rule

Hand-off views
--------------

In the same clone, after the sign-off target: ``make grid-report GRID_REPORT_RUN=r12``, ``make
pad-list PAD_LIST_RUN=r12`` and ``make routed-picture`` wrote ``doc/grid_report.rst`` with its drop
maps, ``doc/pad_list.rst`` and ``handoff/pad_list.csv``, and ``doc/images/routed.png``; then ``make
handoff-repeat``, ``make handoff-check``, ``make handoff-check-cases`` and ``make handoff-record``
built the views twice, read each as its consumer would, showed the checker failing on its two
planted faults, and wrote ``handoff/manifest.txt``. They took 5 minutes 27 seconds together. The
grid report's figures and the pad list are the same as r11's; only the run named in them changed,
and the routed picture came out byte for byte as before.

Every view repeated bit for bit in the second build. The LEF, netlists, SDC and timing models have
the same SHA-256 as in r10. The GDS is new (the core fill), and sign-off's SPEF files have new
SHA-256 but the same hash without dates as r10. The consumer checks found no failure; the timing
models read optimistic on the same three ``-ignore_clock_latency`` inputs as in r10 (up to 2.014 ns
on ``spi_cs_n``, func at the slow corner); the check lists every other difference over 0.05 ns and
listed none, and hold differed by at most 0.026 ns.

The seal ring and fill steps repeat: the final GDS of this run and the one that the flow of b091d84
built in another build folder from the same DEF differ in their SHA-256 but have the same hash
without dates (28dc8534), both at four threads.

Not checked or open
-------------------

* The kit's extra DRC rules: sign-off leaves them out of a release run of over 10,000 cells. They
  passed on the r11 GDS (the former fill) in r11's sign-off, and on the same layout with the core
  fill in the recording run r13 (``r13_record_signoff.rst``). A run of sign-off's drc check alone on
  the r12 GDS was started and stopped unfinished in favour of r13.
* The kit's antenna deck is not part of sign-off's drc check; sign-off's antenna check passed (1
  of 1). After the run, the kit's deck was run alone on the r12 GDS (``run_drc.py --antenna_only``,
  as the kit ships it, not the stricter copy that counts a driver joined only by a higher metal):
  no violation, in 28 minutes.
* The surviving mutants stay survivors in sign-off's count.
