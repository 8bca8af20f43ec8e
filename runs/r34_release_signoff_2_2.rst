Run r34: release run of release 2.2
===================================

Commit: 500dab7, cloned afresh to a folder with the locked files beside it and an empty build
folder. Command: ``make signoff SIGNOFF_FLAGS=--release``. It started at 00:14:45 UTC and exited 0
at 01:27:27 UTC (73 minutes: release 2.1's flow and GDS, the ECO and its GDS and synthesis, sign-off
about 48 minutes, the own checks about 24).

The rebuilt release 2.1 has the final DEF and netlist of release run r28 (``check-release-2-1``:
``final.def: OK``, ``final.v: OK``). The ECO's final DEF and netlist (SHA-256 9325b69c and
69f5e0d2) equal those of the partial runs r33.

Sign-off
--------

``runs/r34_signoff_excerpt.txt`` holds the check lines. The verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 213 s
   PASS  faults       23 of 23 items passed, 429 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cdr_seek-2.2: 32 passed; not applicable: rebuilt, levels

The lock compared 15 of 15 locked files. ``frozen`` gave cells_added=0, cells_removed=0,
cells_resized=0, cells_moved=0 and nets_rerouted=103, and held the base layers, the clock tree, the
ports, the pins, their order, the outline and Via4 to TopMetal2. The faults check caught U1's fault
patch in the ldpc run and the 22 others, Q1's among them. The mutants check caught 27 of 30 (4 more
proved equivalent, 1 set aside) and 18 of 20 in control logic; coverage was 97.04% of lines and
96.20% of branches.

The five mutants that survive sign-off's count lie where release 2.1's did: the capture's
``!abort`` stuck at 1, ``res_valid`` and ``finish_pending`` in the MER estimator, ``partial_low``
never reset, and ``p3_valid`` never reset. ``tools/mutant_proofs/check_survivors.py``, run on a copy
of the project with the patched RTL in ``rtl/``, killed or proved all of them (7 passed, 0 failed),
outside this run.

Own checks
----------

Every own check passed, each with its planted cases where it has them: scan shift through the six
chains (1,099 to 1,101 cycles), four-state reset, IR drop (0.305% at 1.25 times the power) and current
density (worst Metal1 grid wire 28.5% of its share), utilization 56.76%, clock trees and their planted
case, the multiplier proof (21 words), gate-level BIST of each memory, the pad list, its five cases,
against release 1.1's columns and against release 2.1's whole list, the spare cell check with the
seven used spares listed (farthest cell 227.0 um from a cluster) and its five planted cases, the
wiring comparison (47,298 of 47,401 nets equal, the 103 listed ones changed) and its ten cases, the
mask comparison and its planted TopMetal1 shape, and the strict antenna deck (no marker, 888 s) with
its cases.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r28)
     - Release 2.2 (r34)
   * - cells
     - 48,199 instances, 1,608 spares
     - the same instances in the same places; 7 spares and 13 freed inverters used, 28 freed cells
       driving nothing, 24 driving only those
   * - nets
     - 47,338 signal nets
     - 47,317; 103 changed (61 routed, 20 of them new, 1 cut, 41 removed)
   * - Metal1 / Metal2 / Metal3 / Metal4 wire (um)
     - 73,193 / 611,001 / 891,091 / 434,295
     - 73,192 / 611,860 / 898,310 / 435,658
   * - Metal5 / TopMetal1 wire (um)
     - 372,714 / 25,686
     - unchanged
   * - Via1 / Via2 / Via3
     - 169,614 / 144,323 / 28,532
     - 169,605 / 144,377 / 28,634
   * - Via4 / TopVia1
     - 9,403 / 376
     - unchanged
   * - masks that change
     - 
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - setup, func and bist, slow / typ / fast (ns)
     - +0.749 / +4.023 / +5.671
     - +0.749 / +4.022 / +5.671
   * - setup, scan_shift, slow / typ / fast (ns)
     - +5.176 / +4.653 / +4.342
     - +5.175 / +4.652 / +4.341
   * - hold, every mode, slow / typ / fast (ns)
     - +0.295 / +0.156 / +0.083
     - +0.295 / +0.156 / +0.083
   * - clock gate enables (gate slack report), worst setup / hold, every mode and corner (ns)
     - +1.773 / +0.285
     - +1.773 / +0.285; latest enable 6.833 ns of the 7.8 ns budget, 0 of 651 late
   * - power, sign-off (mW)
     - 37.94
     - 37.96 (internal 30.03, switching 7.86, leakage 0.07)
   * - power by kind (mW): flip-flop clock pins, rest of flip-flops, clock tree, other logic, SRAMs
     - 
     - 6.65, 6.05, 6.66, 5.36, 13.14 (``make power-analysis-2.2``)
   * - power with the SRAM clock pins counted by accesses (mW)
     - 46.02
     - 46.04
   * - IR drop, worst net, at 1.25 times the power
     - 0.305%
     - 0.305%
   * - current density, worst Metal1 grid wire
     - 28.4% of its share
     - 28.5% of its share
   * - clock skew / latency (ns)
     - 0.573 / 3.021
     - 0.567 / 3.021

The power goal of at most 45.0 mW is met by sign-off's figure. Counted by accesses, the SRAMs' clock
pins put the chip at 46.04 mW, 1.04 mW over the goal, as for release 2.1; this stays a listed
weakness.

.. image:: ../doc/images/eco_region_2_2.png

The picture shows the region of the fix: the seven lanes from the check bits (right) to the SIC_WORD
flip-flops (left) in yellow, the spares taken in orange, and the freed cells reused (magenta) and
left (cyan).

Not run here
------------

The kit's extra DRC rules, which a release run leaves out at this size; they passed on the same
layout in the partial runs r33 and in the recording run r35. The equivalence checker's own proof, which does not carry over to the ECO
(``doc/eco.rst``). U1's payload cases on the final netlist (``make check-sic-netlist``) were added
after this commit and run on this run's netlist afterwards: 37 of 37 passed, and 37 of 37 failed on
release 2.1's netlist.
