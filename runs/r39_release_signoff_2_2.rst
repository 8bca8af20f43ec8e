Run r39: release run of release 2.2 with the ring's TopMetal2 gap opened
========================================================================

Commit: ac72afa, cloned afresh to a folder with the locked files beside it and an empty build
folder. Command: ``make signoff SIGNOFF_FLAGS=--release``, started at 14:49 UTC and exited 0 after 5,964 s
(99 minutes, the own checks included). The commit differs
from a9db079 (run r38) in the ECO's ring step, which narrows the supply ring's VDD and VSS sides on
TopMetal2 from 9 to 8 um so that they lie 5 um apart (the kit's rule TM2.bR), in the own TopMetal2
space check and its cases, and in the ``[frozen]`` layers and ``nets_rerouted`` goal of
``signoff/cdr_seek_2_2.toml``.

Release 2.1 was rebuilt with the final DEF and netlist of run r28 (``check-release-2-1``:
``final.def: OK``, ``final.v: OK``). The splice gave r34's DEF (SHA-256 9325b69c); the ring step
then narrowed four sides and kept all 72 vias on them, and the final DEF is d3a5817f with r34's
netlist (69f5e0d2). The working build of the same commit gave the same final DEF and netlist.

Before the run
--------------

In the working build, before this commit:

* The kit's DRC deck (``run_drc.py --table topmetal2``, recommended rules on, deep mode) gave no
  marker on release 2.1's GDS, nor on a GDS of two TopMetal2 lines 9 um wide, 3 um apart and 100 um
  long, though its log shows TM2.bR executed. With the merged TopMetal2 of release 2.1's GDS,
  ``scripts/check_tm2_space.py`` reports exactly two markers, 3.000 um apart over edges of 1,924.08
  um, at (1311.84, 350.38) and (1311.84, 2269.16).
* A first ring step that also moved the TopVia2 arrays with the narrowed sides failed sign-off's
  ``frozen`` check on TopMetal1 (each moved via carries TopMetal1), so the step keeps every via in
  place. With it, a partial sign-off (``--only frozen,grid,routing``) passed all three.

Sign-off
--------

``runs/r39_signoff_excerpt.txt`` holds the check lines. The verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 260 s
   PASS  drc          3 of 3 items passed, 1457 s
   PASS  lvs          26 of 26 items passed, 2164 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       23 of 23 items passed, 568 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cdr_seek-2.2: 32 passed; not applicable: rebuilt, levels

``frozen`` held the base layers, clock tree, ports, pins, pin order, outline and Via4, Metal5,
TopVia1, TopMetal1 and TopVia2, and gave cells_added=0, cells_removed=0, cells_resized=0,
cells_moved=0 and nets_rerouted=105 (the 103 signal nets and VDD and VSS). Power was 37.96 mW, the
worst setup and hold slack +0.749 ns and +0.083 ns, the synthesis 39,994 cells and the signal wire
2,417,419 um, as in r38. Of the synthesis's cells, 38,253 are logic cells, buffers and ties
aside (the ``size`` check's figure ``logic_cells``, read from this run's report). The static drop
of the worse rail at 1.25 times the workload's power is 3.30 mV, 0.305% (r34: 3.29 mV), and the
worst via's current density 51.1% of its share (r34: 51.0%), in the grid report built from this
run.

Own checks
----------

Every own check of ``make signoff`` passed, each with its planted cases where it has them: scan
shift through the six chains, four-state reset, current density and IR drop, utilization (56.76%),
clock trees and their planted case, the multiplier proof, gate-level BIST of each memory, the pad
list and its cases, the spare cells with the seven used ones and their cases, the wiring comparison
(against release 2.1's DEF after the same ring step: 103 nets changed and allowed; against 2.1's DEF
as it is: VDD and VSS alone differ) and its cases, the mask comparison (12 of 57 layers differ, all
allowed, TopMetal2 among them) and its case, the strict antenna deck (no marker, 1,156 s) and its cases, U1's payload
cases on the final netlist, the MOSI path check with its two planted references, and the TopMetal2
space check::

   tm2_space: 273 TopMetal2 polygons, 230 parts wider than 5.0 um, 0 spaces under 5.0 um over more than 50.0 um
   PASS  tm2_space: no space under 5.0 um beside a TopMetal2 line wider than 5.0 um over more than 50.0 um

Release 2.1's GDS (``check-tm2-space-2-1``)::

   tm2_space: 273 TopMetal2 polygons, 230 parts wider than 5.0 um, 2 spaces under 5.0 um over more than 50.0 um
   FAIL  TM2.bR at (1311.84, 2269.16): 3.000 um apart beside a line wider than 5.0 um, edges of up to 1924.08 um
   FAIL  TM2.bR at (1311.84, 350.38): 3.000 um apart beside a line wider than 5.0 um, edges of up to 1924.08 um
   FAIL  tm2_space: 2 spaces beside wide TopMetal2 lines under 5.0 um

The grid report, its drop maps and the hand-off views were built again from this run
(``make grid-report-2.2 GRID_REPORT_RUN=r39``, then ``make handoff-2.2 HANDOFF_RUN=r39``), with the
grid report's script as committed after ac72afa, which names the core ring's TopMetal2 sides by
their place rather than their width. The hand-off views were built twice with equal bytes, and the
consumer check and its four planted faults passed, with 48,199 instances and 1,132 drivers without
parasitics as in r38. The routed picture was made from the working build's final DEF, which equals
this run's.

Not run here: the kit's extra DRC rules (the recording run r35 ran them on 500dab7's GDS, whose
ring is release 2.1's), and a ``--record`` run.
