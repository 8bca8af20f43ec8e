r29: recording run of release 2.1 at commit e526d16
===================================================

Run r29 built release 2.1 from a clean clone of commit e526d16 in ``/work/r29``, the commit of the
release run r28, with an empty build folder and the locked files beside the clone, by one ``make
signoff SIGNOFF_FLAGS=--record`` at four threads. It started at 19:24, after r28 had ended, and
ended with exit 0 at 20:55 on 2026-12-21: the flow took about 10 minutes to the GDS, sign-off of
``signoff/cdr_seek.toml`` with the kit's extra DRC rules 76 minutes, and the own checks 5. Sign-off
ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4088 s
    PASS  faults       22 of 22 items passed, 457 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cdr_seek: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed, with the locked files compared and the kit's extra DRC rules, which the release
run leaves out, clean on release 2.1's GDS. The 18 figures that the run wrote equal the committed
row: the clone's ``git status`` was clean after the run, so ``runs/signoff.csv`` is unchanged. The
final DEF and netlist have the same SHA-256 as r28's (af97e242 and 9cd7f097), so every figure of
r28's record, its before-and-after table against release 2.0 and its picture stand for this run.
``runs/r29_signoff_excerpt.txt`` holds the check lines.

Own checks
----------

Every own check of ``make signoff`` passed, with the same results as in r28: the floorplan check 82
of 82, equivalence of the final netlist with the spares in it, scan shift through all six chains,
four-state reset, IR drop 0.305% and current density at 1.25 times the power, 56.76% routed, the
clock trees and the gated groups' bad case, the spare cell check 10 of 10 with its three planted
faults failing as they must, the multiplier proof of 21 words, the gate-level BIST of each memory,
and the pad list with its cases and its comparison with release 1.1.

What was not run
----------------

The hand-off views were built from r28's layout, which is this run's, and were not built again
here.
