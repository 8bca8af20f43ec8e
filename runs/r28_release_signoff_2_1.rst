r28: release run of release 2.1 at commit e526d16
=================================================

Run r28 built release 2.1 from a clean clone of commit e526d16 in ``/work/r28``, with an empty build
folder and the locked files beside the clone, by one ``make signoff SIGNOFF_FLAGS=--release`` at
four threads. The committed ``runs/signoff.csv`` holds the row that the recording of the freeze
layout wrote (commit e526d16). The command started at 18:21 and ended with exit 0 at 19:23 on
2026-12-21: the flow took about 10 minutes to the GDS, sign-off of ``signoff/cdr_seek.toml`` on the
release bars 44 minutes, and the own checks 8. Sign-off ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       22 of 22 items passed, 537 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cdr_seek: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed on the release bars. ``lock`` compared the project's copies with the locked
files, which release 2.0's runs could not do, and the 20 recorded figures equal the committed row.
The fault list now holds ``q1_lock_rule``, whose patch takes the lock rule out and whose command is
the host unit run, and it was caught with the other 21. ``goals`` holds the power goal and both die
goals, the 1.x outline of the locked limits and 2.1's own die in the sign-off configuration. The
kit's extra DRC rules were not run, as sign-off leaves them out of a release of over 10,000 cells.
``runs/r28_signoff_excerpt.txt`` holds the check lines. The final DEF and netlist (SHA-256 af97e242
and 9cd7f097) equal those of the layout of run r27's last step, built from the same commit's
contents in another build folder.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r25)
     - Release 2.1 (r28)
   * - power in the workload's window, slow corner
     - 36.86 mW (internal 29.19, switching 7.59, leakage 0.067)
     - 37.94 mW (internal 30.03, switching 7.84, leakage 0.068)
   * - of which clock network, sequential, combinational, macros, pads (sign-off's split)
     - 5.97, 12.23, 5.50, 13.14, 0.01 mW
     - 6.63, 12.70, 5.46, 13.14, 0.01 mW
   * - energy of the window (214.9 us)
     - 7,922 nJ
     - 8,155 nJ
   * - synthesized cells, logic cells
     - 40,056, 38,318
     - 39,913, 38,254
   * - spare cells
     - none
     - 67 clusters, 1,608 cells, 21,882 um2, 134 of them flip-flops on the core tree
   * - placed standard-cell area after placement repair
     - 783,425 um2 at the freeze
     - 803,966 um2 at the freeze (r27), 804,412 um2 on the new outline
   * - routed standard-cell area, placed cells
     - 813,366 um2, 46,689
     - 835,147 um2, 48,135
   * - core, die
     - 1,882.56 x 1,882.44 um rows, 2,612.56 um die (6.83 mm2)
     - 1,894.08 x 1,893.78 um rows, 2,624.08 um die (6.89 mm2)
   * - utilization placed, routed
     - 56.0%, 56.83%
     - 55.9%, 56.76%
   * - wire length, vias
     - 2,418,308 um, 345,437
     - 2,407,979 um, 352,248
   * - clock latency (scan clock, slow), skew, port skew
     - 3.183, 0.633, 0.467 ns
     - 3.021, 0.573, 0.394 ns
   * - static drop at the power and at 1.25 times it
     - 0.290%, 0.362%
     - 0.244%, 0.305%
   * - worst current density at 1.25 times the power
     - 33.9% of 70% of the LEF limit (VSS Metal1); worst via 55.9% read per um2 of cut
     - 28.4% of 70% of the LEF limit (VDD Metal1 rail); worst via 51.0% read per um2 of cut
   * - farthest placed cell from a spare cluster
     - \-
     - 227.0 um, limit 240 um
   * - DRC, LVS
     - clean (main deck and density), 26 of 26
     - clean (main deck and density), 26 of 26

Setup and hold slack in ns at each mode and corner (setup includes each gate's enable check at its
GATE pin):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 2.0
     - Setup 2.1
     - Hold 2.0
     - Hold 2.1
   * - func, slow
     - +0.349
     - +0.749
     - +0.255
     - +0.295
   * - func, typical
     - +3.781
     - +4.023
     - +0.139
     - +0.156
   * - func, fast
     - +5.540
     - +5.671
     - +0.067
     - +0.083
   * - scan_shift, slow
     - +5.052
     - +5.176
     - +0.255
     - +0.295
   * - scan_shift, typical
     - +4.610
     - +4.653
     - +0.139
     - +0.156
   * - scan_shift, fast
     - +4.345
     - +4.342
     - +0.067
     - +0.083
   * - bist, slow
     - +0.349
     - +0.749
     - +0.255
     - +0.295
   * - bist, typical
     - +3.781
     - +4.023
     - +0.139
     - +0.156
   * - bist, fast
     - +5.540
     - +5.671
     - +0.067
     - +0.083

The worst setup path in func and bist now runs from ``u_core.datapath_reset_hold_n`` to a weight
register of correlator lane 1, and the ``bist_fail`` output, 2.0's worst path, is no longer the
worst. The cause of that change was not traced.

The chip draws 1.08 mW more than release 2.0: 0.47 mW in the sequential figure, the clock pins of
the 134 spare flip-flops, and 0.66 mW in the clock figure, the leaf buffers of the tree that drive
them, against 0.04 mW less in combinational logic. Run r27 saw the same split with the spares on
release 2.0's outline. The plan's estimate of 0.5 mW counted the clock pins alone.

Power by kind and unit
----------------------

``make power-analysis`` on this run's sign-off output, against r22's for release 2.0 (its layout
equals r25's):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.0 (mW)
     - Release 2.1 (mW)
   * - flip-flop clock pins
     - 6.165
     - 6.646
   * - rest of the flip-flops
     - 6.062
     - 6.052
   * - clock tree, unit and memory gates
     - 5.990
     - 6.655
   * - enable multiplexers
     - 0.069
     - 0.087
   * - other logic
     - 5.414
     - 5.347
   * - SRAMs
     - 13.144
     - 13.141
   * - pads
     - 0.010
     - 0.010
   * - total
     - 36.856
     - 37.939

The analysis gives the spare flip-flops to the clock tree, since they drive nothing, and the spare
gates, diodes and tie cells to the unloaded cells (1,504 cells in 2.1).

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0 (mW)
     - Release 2.1 (mW)
   * - ``u_core.u_correlator``
     - 8.384
     - 8.381
   * - clock tree (2.1: with the 134 spare flip-flops)
     - 5.990
     - 7.138
   * - ``u_core.u_ldpc``
     - 3.966
     - 3.951
   * - ``u_core.u_cap_bank0``
     - 3.742
     - 3.759
   * - ``u_core.u_cap_bank1``
     - 3.694
     - 3.687
   * - ``u_core.u_llr_ram``
     - 3.690
     - 3.683
   * - ``u_core.u_fft``
     - 2.863
     - 2.863
   * - ``u_core.u_cap_bank3``
     - 1.268
     - 1.262
   * - ``u_core.u_cap_bank2``
     - 1.203
     - 1.182
   * - ``u_core.u_msg_ram0``
     - 0.497
     - 0.518
   * - ``u_core.u_msg_ram1``
     - 0.478
     - 0.474
   * - ``u_core.u_mbist``
     - 0.442
     - 0.409
   * - ``u_core.u_loader``
     - 0.246
     - 0.254
   * - ``u_core.u_sequencer``
     - 0.200
     - 0.198
   * - ``u_core.u_regs``
     - 0.096
     - 0.095
   * - other units and pads
     - 0.079
     - 0.076
   * - unloaded (2.1: the spare gates, diodes and tie cells among them)
     - 0.015
     - 0.009
   * - total
     - 36.856
     - 37.939

The SRAMs make 59,133 reads and 37,714 writes in the window, and counted by accesses at the kit's
energies they take 20.66 mW against the 13.10 mW of sign-off's
reading. With the SRAM clock pins counted that way, the analysis puts release 2.1 at 46.02 mW, 1.02
mW over the goal of 45.0 mW, where release 2.0 came to 44.93 mW. The step is the spares' 1.08 mW.
The goal is therefore met by sign-off's figure alone, and this stays open.

Gate slack report
-----------------

``make gate-slack`` on this run's parasitics times each of the 657 clock gates' enables in three
modes at three corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r24)
     - Release 2.1 (r28)
   * - worst gating setup slack (func and bist, slow)
     - +1.757 ns
     - +1.773 ns (``u_core.clockgate$_375``)
   * - worst gating hold slack (fast)
     - +0.277 ns
     - +0.285 ns (``u_core.clockgate$_184``)
   * - latest enable on the core clock after its launching edge (func, slow), budget 7.8 ns
     - 6.674 ns
     - 6.833 ns, launched by ``u_core.u_loader.division_step[4]``; 0 of 651 gates late

The six gates on the ADC clock lie outside the budget, as in release 2.0.

Own checks
----------

Every own check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, pin placement and supply grid
     - 82 passed, 0 failed, among them 55.9% placed, six chains of 1,100 to 1,101 flip-flops, and
       7,261 of 7,261 enable pins on the ``scan_en`` tree
   * - equivalence of the final netlist with the RTL, with the synthesis hints and the spares in it
     - core and chip EQUIVALENT (exit 0); the 134 spare flip-flops are let off as cells that only
       load a net
   * - scan chains traced and shifted on the final netlist
     - 7 and 6 passed, 0 failed, with the 134 spare flip-flops left out of the count
   * - four-state reset
     - 3 passed, 0 failed
   * - IR drop and current density at 1.25 times the workload's power
     - 20 and 20 passed; worst net 0.244% at the workload's power, 0.305% at 1.25 times
   * - utilization
     - 56.76%, at most 57.0%
   * - clock trees, each gated group, and the planted bad case
     - 657 gates each with a tree, worst skew in a group 0.730 ns; the bad case fails as planted
   * - spare cells and their planted faults
     - 10 passed: 67 clusters of 24 cells in the netlist and the DEF, all placed, every tied input
       on its cluster's tie cell, outputs open, 134 flip-flops reaching the core clock through 9 to
       10 buffers, none in the chain list, farthest cell 227.0 um; the removed spare, the floating
       input and the spare stitched into a chain each fail their item
   * - multiplier proof
     - 21 of 21 words, 424 register bits
   * - gate-level BIST of each memory on the final netlist
     - 10 runs in one simulator and 2 with unknown inputs in the other, nine memories pass in each
   * - pad list, its cases, and the comparison with release 1.1
     - pass; count, sides, order, names, cells and supplies equal to release 1.1

``make signoff`` left the committed ``doc/pad_list.rst`` and ``handoff/pad_list.csv`` unchanged: the
clone's ``git status`` was clean after the run.

.. image:: ../doc/images/routed.png

The picture is the routed chip of this run, with each spare cluster marked by a white square.

The unit-bench kills and proofs of the six mutants that survive sign-off's count
(``python3 tools/mutant_proofs/check_survivors.py --out DIR --threads 4``) passed 7 of 7 at commit
bafd92b, whose RTL and benches equal e526d16's. The script makes each of the six changes from its
own description. Sign-off now numbers three of them 26, 98 and 104, and the changes it names for
them (``partial_low`` never reset, ``p3_valid`` never reset, ``finish_pending`` inverted) are the
ones that the script makes under its numbers 27, 97 and 103.

What was not run
----------------

The kit's extra DRC rules were not run here. The recording run r29 ran them on the same layout and
they were clean. The gate-level BIST still runs without delays, and no ATPG patterns exist.
