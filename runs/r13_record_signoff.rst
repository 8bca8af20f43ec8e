r13: recording sign-off of the release layout
=============================================

Sign-off refuses ``--release`` and ``--record`` in one run, so the release run r12 compared its
figures with the row of ``runs/signoff.csv`` that r11 wrote. This run is the recording run of the
release layout: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 88d1209 with an
empty build folder, at four threads. 88d1209 differs from the release commit ea9c6ea only in
documents, records and generated reports, and the run rebuilt the same layout: the final netlist
and DEF have the same SHA-256 as in r11 and r12 (fd22c397 and ccd192c5). The whole target took 109
minutes, of which the drc check took 85. An excerpt of sign-off's report is in
``r13_signoff_excerpt.txt``.

Sign-off ended in **SIGNOFF PASS**: 30 checks passed, and frozen, rebuilt, levels and record had
nothing to judge (record because the run wrote its 18 figures instead of comparing them). The
figures it wrote equal the committed ones, so ``runs/signoff.csv`` came out byte for byte the same.
Every own check passed.

Outside a release run, sign-off's drc check runs the kit's extra rules as well: 863 KLayout rules
and the density rules, against 591 and the density rules in r12. No marker was counted; the 670
Pad.fR markers inside the kit's pad and bond pad cells stay uncounted, as in every run before. So
the kit's main deck, its extra rules and its density rules all pass on the GDS with the core fill.

Every other figure equals r12's: worst setup slack +0.827 ns (func and bist, slow corner), worst
hold slack +0.049 ns (fast corner), power 48.90 mW, static drop 0.361% at 1.25 times the peak
workload's power, worst current density 38.7% of 70% of the LEF limit, 56.75% utilization, LVS 26
of 26, faults 19 of 19, the same six surviving mutants.
