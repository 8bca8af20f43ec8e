r16: the release 1.1 ECO and its recording sign-off
===================================================

This run built release 1.1 from a clean clone of commit d4bf9b9 with an empty build folder, by
``make -j2 signoff SIGNOFF_FLAGS=--record`` at four threads a tool. The target rebuilt release 1.0,
compared it with the release run, built the ECO on it to the GDS, ran sign-off on
``signoff/cdr_seek_eco.toml`` and then the own checks on the ECO's netlist and layout. The whole
target took 124 minutes: release 1.0's database after 5 minutes, the ECO's database after 7, both
GDS after 19, and sign-off 97 minutes, 94 of them in DRC with the kit's extra rules. An excerpt of
sign-off's report is in ``r16_signoff_excerpt.txt``. The main build of the project, made from the
same commit's scripts before the run, gave the same ECO netlist and DEF (SHA-256 797f5b7c and
c693bd11), so the ECO repeats.

Sign-off ended in **SIGNOFF PASS**: 31 checks passed, and rebuilt, levels and record had nothing to
judge (record wrote the 18 main figures of ``cdr_seek-eco`` into ``runs/signoff.csv``). Two own checks
failed for reasons of their own setup, and both were corrected in commit 56c2b7f (below). Every other
own check passed.

Release 1.0 rebuilt
-------------------

``make check-release-1-0`` found the rebuilt final netlist and DEF equal to those of release run r12::

    final.v: OK
    final.def: OK

The patch
---------

The cone stage compared 21,690 endpoints of release 1.0's synthesis netlist and the patched one. Five
differed on the random patterns. Another 11,835 agreed on them but had another structure, and the
solver found 32 of these different, proved 11,731 equal, and left 72 undecided within its step bound,
all bits of the multiplier products of the capture, FFT, loader and correlator. Those 72 were kept as
released, and sign-off's ``equiv`` and ``rtl`` and the own equivalence check then proved the final
netlist equal to the patched RTL (below). The 37 changed endpoints are the D pins of
``u_regs.status_refused``, ``u_sequencer.state[2:0]``, ``capture_stopping`` and ``launch_stop``, and of
the BIST controller's ``state[0]``, ``address``, ``element``, ``wait_count``, ``second_op``, flags and the
nine checkers' ``fail_flag``, which take the BIST grant. No flip-flop was added or removed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - cones
     - 873 gates in 37 cones, 563 leaf nets joined to released nets, 597 released gates left driving
       nothing
   * - patch
     - 873 cells added and 597 removed, 873 nets created, every new cell placed in free sites with the
       released cells locked (0 released cells moved), 1,613 nets routed again, 0 antenna
       violations, 0 wiring faults, 1 router DRC violation (the supply pad short that release 1.0's
       route stage also reports)
   * - timing
     - 11 pins over a slew or capacitance limit, repaired with 13 ``sg13g2_buf_1`` (11 fanout and 2
       hold), 25 nets routed again, 0 setup and 0 hold endpoints failing afterwards
   * - sign-off's ``frozen``
     - pins, pin order, outline and clock tree unchanged; cells_added 886, cells_removed 597,
       cells_resized 0, cells_moved 0, nets_rerouted 2,510
   * - goals, derived from the cone report before this run (a partial ``frozen`` run on the first
       build had already counted the cells and nets)
     - cells_added 886 of at most 960, cells_removed 597 of at most 597, cells_moved 0 of 0,
       nets_rerouted 2,510 of at most 3,300

The router counted 2,510 nets with changed wiring against the 1,638 that the two stages opened,
because it also moved neighbours' wires. The picture marks the ECO's cells in red. Most of them
compare the read data of the memories for the BIST checkers, so they sit along the SRAMs' pin edges.

.. image:: ../doc/images/eco_cells_1_1.png

Timing before and after
-----------------------

Worst slack in ns, release 1.0 from r12 and release 1.1 from this run (bist equals func at every
corner in both):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func, slow
     - +0.827
     - +0.557
     - +0.196
     - +0.271
   * - func, typical
     - +4.038
     - +3.916
     - +0.133
     - +0.133
   * - func, fast
     - +5.664
     - +5.603
     - +0.049
     - +0.048
   * - scan_shift, slow
     - +5.267
     - +5.265
     - +0.196
     - +0.271
   * - scan_shift, typical
     - +4.729
     - +4.727
     - +0.133
     - +0.133
   * - scan_shift, fast
     - +4.411
     - +4.409
     - +0.049
     - +0.048

The worst setup path of both releases is the output path from ``u_mbist.u_check_msg1.fail_flag`` to
``bist_fail``: +0.827 ns in release 1.0 and +0.557 ns in release 1.1, whose flip-flop now also drives
its new cone. Between registers the worst setup slack went from +1.057 ns (a correlator scale
register) to +0.819 ns (``u_cap_bank0.read_data[16]`` to ``u_loader.estimate_re[16]``). The read-data
registers of the memories now also feed the checkers' new cones, which is the likely cause; it was not
traced further. The worst hold path at the slow corner moved from an LDPC row's result into
``u_msg_ram0`` (+0.196 ns) to a pair of a BIST checker's delay registers (+0.271 ns); why the first
path gained was not traced either.

Layout, power and drop
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r12)
     - Release 1.1 (r16)
   * - placed cells
     - 53,731
     - 54,020
   * - cell area, utilization of the core
     - 854,434 um2, 56.75%
     - 856,863 um2, 56.82% (own check: at most 57.0%)
   * - wire length, vias
     - 2,524,380 um, 393,419
     - 2,576,380 um, 398,769
   * - power in the peak workload's window
     - 48.90 mW
     - 48.98 mW
   * - static drop at 1.25 times that power
     - 0.361%
     - 0.362% (limit 2%)
   * - worst supply current density at 1.25 times that power
     - 38.7% of 70% of the LEF limit
     - 38.7% (a VSS Metal1 cell pin), every segment of both nets matched
   * - supply grid
     - \-
     - unchanged: the SPECIALNETS sections of both DEFs are equal (checked with
       ``scripts/supply_grid_check.py`` after the run)

DRC and LVS
-----------

DRC with the kit's main deck, its extra rules and the density rules (863 rules) counted no marker,
and sign-off's routing check found 0 router violations. The 670 Pad.fR markers inside the kit's pad
cells are not counted, as in release 1.0. LVS passed 26 of 26 items, with 0 opens and 0 shorts.

Function
--------

* bench: the nine runs passed, 31.07 s of RTL simulation against 40 s; coverage 97.03% of lines and
  96.24% of branches.
* gatesim: all nine runs passed on the synthesized and on the final netlist, from three random starts
  and from all ones.
* equiv: the ECO's final netlist equals the patched RTL synthesized afresh (6 of 6 items). rtl: the
  final netlist equals the patched RTL, with 338 multiplier compare points resting on random cycles,
  which the own multiplier proof settles (424 register bits in 21 words).
* faults: 20 of 20 caught, among them ``eco/faults/p1_unfixed.patch`` by ``test=meet,seed=8`` and
  ``eco/faults/p2_unfixed.patch`` by ``test=lock_loss,seed=9``, and the design review's RTL faults,
  each planted in ``rtl/`` and carried into the patched copy by ``make eco-src``.
* mutants of the patched RTL: 26 of 30 and 18 of 20 caught. The six survivors are the mutations that
  survived in release 1.0 (run r05 has the unit kills and proofs). The draw put one mutant into the
  patched lines: ``!capture_locked`` stuck at 0 in the sequencer's loss-of-lock rule, caught by
  ``test=lock_loss,seed=9``. No mutant fell on the changed lines of the register file, whose fix
  ``p1_unfixed.patch`` takes out.

Own checks on the ECO
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - release 1.0 rebuilt
     - final netlist and DEF equal to r12's
   * - equivalence (make equivalence on the ECO netlist and the patched RTL)
     - EQUIVALENT, exit 0
   * - scan shift
     - all 6,604 scan flip-flops in six chains of 1,100 to 1,101, each matching the stitched order, and
       every chain shifts
   * - four-state reset
     - 3 of 3
   * - current density, IR drop
     - 20 of 20 for each net, and the drop as above
   * - utilization, clock trees
     - pass
   * - multiplier proof
     - 424 register bits in 21 words proved
   * - gate-level BIST of each memory on the ECO netlist
     - all nine memories pass, started by ``test_mode`` and over SPI, from zeros, ones, three random
       starts and X, in Verilator and Icarus Verilog
   * - floorplan check
     - **failed** on the ECO's final DEF: it traces scan chains and the scan enable through the
       placed DEF and stops at the hold buffers of a routed one. It fails the same way on release
       1.0's final DEF. It now reads release 1.0's placed DEF, whose floorplan the ECO keeps.
   * - pad list against ``handoff/pad_list.csv``
     - **failed** only on the header line that names the source DEF; the 55 pad rows were equal. The
       comparison now skips that line.

The patched host unit bench (``make eco-unit-host``, 9 of 9 runs with ``lock_loss``) and the supply
grid check were added after d4bf9b9 and ran in the main build, not in this run.

Hand-off views
--------------

After the run, the hand-off views of release 1.1 were built in the same clone from the ECO's layout
and the sign-off parasitics, with the scripts of r15 (``make handoff-repeat handoff-check
handoff-check-cases`` with ``HANDOFF_FINAL=build/eco/final`` and
``HANDOFF_PARASITICS=build/signoff/eco/parasitics``, which ``make handoff-1.1`` now sets). The grid
report was regenerated from this run first. All 27 views came out the same bytes in the second build
(``handoff/manifest.txt``). The consumer check found no failure: no model arc read optimistic by more
than 0.05 ns, the only differences over 0.05 ns were the single-clock setup arcs of ``rst_n``,
pessimistic by up to 1.022 ns, and every model gave IOVDD 3.0, 3.3 and 3.6 V at the three corners.
The pad list equalled ``handoff/pad_list.csv`` in all 55 rows. The planted case failed on its four
faults alone. A first repeat differed in the grid report's three files only, because the report was
regenerated while the first build ran; the views were then built again, and that build is the one in
the manifest.

Not checked
-----------

The top-level bench covers a loss of lock only in the beacon search on a silent channel; the other
states and a relocking channel rest on the host unit bench. The ECO's own timing stage reads setup
pessimistic and hold within 0.02 ns of sign-off, as for release 1.0 (run r07).
