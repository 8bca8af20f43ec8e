Run r38: release run of release 2.2 with the corrected SPI input delay
=====================================================================

Commit: a9db079, cloned afresh to a folder with the locked files beside it and an empty build
folder. Command: ``make signoff SIGNOFF_FLAGS=--release``. It started at 16:52:28 UTC and exited 0
at 18:06:03 UTC (74 minutes). The commit differs from the release commit of r34 (500dab7) in the
constraints: ``spi_mosi``'s input delays count from the falling edge of SCK (run r37), release
2.1's layout is built from ``constraints/release_2_1``, and the own checks gain the MOSI path check.

Release 2.1 was rebuilt with the final DEF and netlist of run r28 (``check-release-2-1``:
``final.def: OK``, ``final.v: OK``), and the ECO's final DEF and netlist are those of r34 (SHA-256
9325b69c and 69f5e0d2). So the layout is r34's, and only the constraints that time it changed.

Sign-off
--------

``runs/r38_signoff_excerpt.txt`` holds the check lines. The verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 115 s
   PASS  sdc          35 of 35 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  frozen       12 of 12 items passed, 252 s
   PASS  faults       23 of 23 items passed, 466 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cdr_seek-2.2: 32 passed; not applicable: rebuilt, levels

The lock found 0 of 15 locked files missing or changed. ``frozen`` gave cells_added=0,
cells_removed=0, cells_resized=0, cells_moved=0 and nets_rerouted=103. Mutants were caught 27 of 30
and 18 of 20 in control logic, and coverage was 97.04% of lines and 96.20% of branches, as in r34.
The fresh synthesis of the patched RTL, which ``equiv`` compares with the ECO's netlist, now reads
the corrected constraints and gave 39,994 cells (r34: 39,971), within the record's 2%. Power was
37.96 mW, and the worst setup and hold slack +0.749 ns and +0.083 ns, as in r34.

Own checks
----------

Every own check of ``make signoff`` passed, each with its planted cases where it has them: scan
shift through the six chains, four-state reset, current density and IR drop, utilization (56.76%),
clock trees and their planted case, the multiplier proof, gate-level BIST of each memory, the pad
list and its cases, against release 1.1's columns and release 2.1's whole list, the spare cells with
the seven used ones and their cases, the wiring and mask comparisons with release 2.1 and their
cases, the strict antenna deck and its cases, U1's payload cases on the final netlist (and failing
on 2.1's), and the MOSI path check with its two planted references.

The MOSI path check read this run's parasitics::

   mosi path: func/slow_1p08V_125C: launched by fall clk_spi at 50.000 ns, input delay 40.000/0.000 ns,
     to u_core.u_spi.request_data[0]$_DFFE_PN0P_, setup slack +5.900 ns, hold slack +52.042 ns
   mosi path: func/fast_1p32V_m40C: launched by fall clk_spi at 50.000 ns, input delay 40.000/0.000 ns,
     to u_core.u_spi.request_data[0]$_DFFE_PN0P_, setup slack +8.147 ns, hold slack +50.840 ns
   mosi path: passed, 4 scenes launched on the falling edge of clk_spi with the pin's budget, no negative slack
   mosi path cases: both planted references failed for the expected reason

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (500dab7), MOSI from the rising edge
     - r38 (a9db079), MOSI from the falling edge
   * - MOSI setup slack at 10 MHz, slow / fast (ns)
     - +55.900 / +58.147 (r37, same layout)
     - +5.900 / +8.147
   * - MOSI hold slack, slow / fast (ns)
     - +2.042 / +0.840 (r37, same layout)
     - +52.042 / +50.840
   * - worst setup / hold, every mode and corner (ns)
     - +0.749 / +0.083
     - +0.749 / +0.083
   * - power in the peak workload's window (mW)
     - 37.96
     - 37.96
   * - final DEF / netlist
     - 9325b69c / 69f5e0d2
     - the same

The hand-off views were built again from this run (``make handoff-2.2``), so that their SDC carries
the corrected input delay. Not run here: the kit's extra DRC rules (run r35 ran them on the same
GDS layout), and the typical corner in the MOSI path check. The commits after a9db079 change the
documents, run records and two unit benches' printed figures and stand-ins, and none of the
design, the constraints or the flow.

After those commits, a partial sign-off at 2b44893 (``--only design,bench,faults``, in the working
build) passed all three: design 14 of 14, bench 15 of 15, faults 23 of 23, with the regenerated
patch and the corrected unit benches.
