r24: recording run of release 2.0 at commit 52690b0
===================================================

Run r24 built release 2.0 from a clean clone of commit 52690b0 with an empty build folder, by
``make signoff SIGNOFF_FLAGS=--record``, four threads. A first start was stopped during synthesis and
the run was started again at 11:49 with the build folder emptied. The flow took 18 minutes to the
GDS, sign-off of ``signoff/cdr_seek.toml`` with the kit's extra DRC rules 91 minutes, and the own
checks followed. Sign-off ended::

    PASS  drc          3 of 3 items passed, 5205 s
    PASS  faults       21 of 21 items passed, 254 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cdr_seek: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``runs/r24_signoff_excerpt.txt`` holds the check lines. ``lock`` is not applicable in a clone without
the locked files beside it.

What changed since run r22
--------------------------

Commit 52690b0 differs from r22's commit f1a366f in the own multiplier proof, which now reads clock
gates that synthesis inferred as the enables of their flip-flops, and in the routed ECO stage, which
now dates its outputs when it writes them. Neither touches the design. The final DEF and netlist
equal r22's (SHA-256 63dd7763 and 1fc6e699), and the 18 figures that the run wrote equal r22's row,
so ``runs/signoff.csv`` is unchanged. Every figure of r22's record therefore stands for this run:
36.86 mW in the workload's window, setup +0.349 ns and hold +0.067 ns, 0.362% static drop and 33.9%
current density at 1.25 times the power, 56.83% routed, LVS 26 of 26, DRC clean with the extra rules.
The before-and-after table against release 1.1 and the picture are in r22's record.

Own checks
----------

Every own check of ``make signoff`` passed, and the command ended with exit 0 after 118 minutes in
all:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, pins, supply grid and test enables
     - 82 passed, 0 failed
   * - equivalence of the final netlist in two steps, with the synthesis hints
     - both EQUIVALENT (exit 0)
   * - scan chains traced in the final netlist, and the shift through all six
     - 7 and 6 passed; 1,100 to 1,101 flip-flops a chain
   * - four-state reset of the final netlist
     - 3 passed
   * - IR drop and current density at 1.25 times 36.86 mW
     - 0.362% of 2%; 20 and 20 passed for VDD and VSS
   * - utilization
     - 56.83%, at most 57.0%
   * - clock trees, each gated group, and the planted bad case
     - 657 gates each with a tree, worst skew in a group 0.705 ns; the bad case fails as planted
   * - multiplier proof
     - 21 of 21 words, 424 register bits; ``u_core.u_loader.product`` with five inferred gates read as
       enables
   * - gate-level BIST of each memory on the final netlist
     - 10 runs in one simulator and 2 with unknown inputs in the other, nine memories pass in each
   * - pad list, its cases, and the comparison with release 1.1
     - pass; count, sides, order, names, cells and supplies equal to release 1.1

Further runs on this layout
---------------------------

The gate slack report (``make gate-slack``, commit ba7d427, 321 s) timed the 657 gates with this
run's parasitics in three modes at three corners. No slack is negative, and no gate's enable on
``clk_core`` arrives later than the 7.8 ns budget in func at the slow corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst gating setup (ns)
     - Worst gating hold (ns)
   * - func, bist
     - slow
     - +1.757 (``u_core.u_llr_ram.u_macro_gate.u_cell``)
     - +0.783
   * - func, bist
     - typical
     - +4.730
     - +0.459
   * - func, bist
     - fast
     - +6.335
     - +0.277
   * - scan_shift
     - slow, typical, fast
     - +17.565, +19.980, +21.285
     - +0.783, +0.459, +0.277

The latest enables arrive at 6.674 ns (``u_core.clockgate$_516``, launched by the decoder's
``p3_word``) and 6.662 ns (the five gates of the loader's division step), 1.13 ns inside the
budget. The six gates on ``clk_adc`` are outside the budget, which is set for the core clock. Func and
bist give equal tables, since the two differ only in ``test_mode``, which reaches the core through a
synchronizer. The arrival counts from the launching register's clock pin, so the tree's insertion
delay ahead of that register is not in it, and only enables launched by the gate's own clock are
counted.

The kills and proofs of the six mutants that survive sign-off's count
(``tools/mutant_proofs/check_survivors.py``) ran on the RTL of commit 52690b0, which is release 2.0's:
7 passed, 0 failed (four unit-bench kills, the decoder proof and its control, the capture proof with
its two controls), in 4 minutes 50 seconds. They had last run in run r05 on release 1.0's RTL.

The hand-off views, their manifest, the pad list and the grid report of release 2.0 come from the
release run r25, whose final DEF and netlist equal this run's (:doc:`r25_release_signoff_2_0`). They
were not kept from this run: its clone was lost with its machine before they had been copied.
