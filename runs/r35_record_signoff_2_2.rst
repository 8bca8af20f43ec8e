Run r35: recording run of release 2.2
=====================================

Commit: 500dab7, the same commit as release run r34, cloned afresh with the locked files beside the
clone and an empty build folder. Command: ``make signoff SIGNOFF_FLAGS=--record``, which runs the
kit's extra DRC rules too. It started at 01:03:14 UTC, while r34's own checks were still running and
after r34's sign-off had ended, and exited 0 at 02:46:27 UTC (103 minutes).

The rebuilt release 2.1 matched r28 (``final.def: OK``, ``final.v: OK``), and the ECO gave the same
final DEF and netlist as r34 (SHA-256 9325b69c and 69f5e0d2).

Sign-off
--------

``runs/r35_signoff_excerpt.txt`` holds the check lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          26 of 26 items passed, 1658 s
   PASS  drc          3 of 3 items passed, 2923 s
   PASS  faults       23 of 23 items passed, 509 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdr_seek-2.2: 31 passed; not applicable: rebuilt, levels, record

The DRC ran 863 KLayout rules with density (591 in r34, which leaves the extra rules out) and found
no marker. The 18 figures written to ``runs/signoff.csv`` equal the committed ones, which the partial
runs r33 had recorded and r34 compared (20 of 20), so the file is unchanged.

Own checks
----------

Every own check passed, as in r34: scan shift through the six chains, four-state reset, IR drop
(0.305% at 1.25 times the power) and current density, utilization 56.76%, clock trees and their
case, the multiplier proof, gate-level BIST, the pad list and its cases, against release 1.1's
columns and release 2.1's whole list, the spare cell check with the seven used spares (farthest
cell 227.0 um) and its five cases, the wiring comparison and its cases, the mask comparison and its
case, and the strict antenna deck with its cases. The 27 FAIL lines of the log are those of the
planted cases, each failing as it must, the same 27 as in r34.

Not run here: the release bars, which r34 applied.
