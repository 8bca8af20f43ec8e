r17: release sign-off of version 1.1
====================================

This run rebuilt release 1.1 from a clean clone of commit 56c2b7f with an empty build folder, by
``make -j2 signoff SIGNOFF_FLAGS=--release`` at four threads a tool: release 1.0 to its GDS, the
SHA-256 check of release 1.0's final netlist and DEF against release run r12, the ECO on release 1.0's
routed database to the GDS, the whole sign-off of ``signoff/cdr_seek_eco.toml`` with its release
bars, and the project's own checks on the ECO's netlist and layout. The clone lay beside the project
folder, so sign-off compared the locked files too. The whole target took 77 minutes: both GDS were
written 22 minutes after the start, sign-off took 48 minutes and the own checks 7. An excerpt of sign-off's report is in
``r17_signoff_excerpt.txt``.

Sign-off ended in **SIGNOFF PASS**: 32 checks passed, and rebuilt and levels had nothing to judge.
The pending list was empty. Its record check compared the 18 main figures with the row that the
recording run r16 wrote, and every one was equal. Every own check passed.

The same layout as r16
----------------------

The ECO's final netlist and DEF have the SHA-256 of r16 (797f5b7c and c693bd11), although r16 ran
from commit d4bf9b9. The commits between the two change the own checks' make rules (the floorplan
check's DEF, the pad list comparison, the supply grid check and the patched host unit bench), the
hand-off and grid report targets, the record of r16 and documents, and none of them changes a stage of
release 1.0 or of the ECO. Release 1.0's rebuilt final netlist and DEF were equal to r12's::

    final.v: OK
    final.def: OK

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r16 (``--record``)
     - r17 (``--release``)
   * - drc
     - 3 of 3, the main deck with the extra rules and density (863 rules), no marker counted
     - 3 of 3, the main deck and density (591 rules), no marker counted; the extra rules are not run
       in a release of over 10,000 cells
   * - lvs
     - 26 of 26
     - 26 of 26
   * - frozen, goals
     - pass; 886 cells added, 597 removed, 0 moved, 2,510 nets rerouted
     - the same
   * - equiv, rtl
     - pass
     - pass
   * - faults
     - 20 of 20
     - 20 of 20
   * - mutants
     - 26 of 30 and 18 of 20
     - the same six survivors
   * - record
     - wrote 18 figures
     - 20 of 20, every figure equal to r16's row
   * - every other check
     - pass
     - pass, with the same item counts

Worst setup slack was +0.557 ns (the ``bist_fail`` output, func and bist, slow corner) and worst hold
slack +0.048 ns (fast corner), power 48.98 mW and static drop 0.289% at the workload's power, as in
r16.

Own checks
----------

The own checks passed on the ECO: release 1.0's rebuilt netlist and DEF, the floorplan check on the
placed DEF, equivalence of the ECO's netlist with the patched RTL, scan shift through the six chains,
the four-state reset, current density and IR drop at 1.25 times the power, utilization, clock trees,
the multiplier proof, the gate-level BIST of each memory, the pad list against
``handoff/pad_list.csv``, the supply grid against release 1.0's (with its planted moved wire failing),
and the patched host unit bench (9 of 9 runs).

Not run
-------

The kit's extra DRC rules, which a release run of this size leaves out; they passed in r16 on the same
layout. The hand-off views were built from r16, whose layout this run repeated.
