Run r33: partial sign-off runs of release 2.2
=============================================

Commit: the working tree between 33d15ec and the release commit, with the ECO layout of run r32
(final DEF SHA-256 9325b69c). Three partial runs of ``signoff run signoff/cdr_seek_2_2.toml`` were
made, each with its own ``--out``, because the sign-off configuration, the patch and the fresh
synthesis were still being settled. The second and third ran with ``--record``, and
``runs/signoff.csv`` holds their 18 figures for ``cdr_seek-2.2``.

.. list-table::
   :header-rows: 1

   * - Part
     - Checks
     - Result
   * - 1
     - lock, design, size, placement, structure, antenna, grid, parasitics, electrical, corners,
       slack, equiv, crossings, exceptions, clocks, constrained, sdc, macros, routing, rtl, drc (main
       deck, extra and density rules), lvs, frozen
     - 23 passed; DRC 2,585 s, LVS 26 of 26
   * - 2
     - lock, design, size, bench, placement, routing, parasitics, electrical, corners, slack, power,
       ir, equiv, coverage, mutants, gatesim, faults, goals
     - power and ir stopped, because ``[power] workload`` named ``test=workload`` while the runs
       are now named with ``cases=cases``; faults 21 of 23 (below); the rest passed
   * - 3
     - bench, frozen, power, ir, exceptions, constrained, faults, goals
     - all passed but ``goals``, which had no die figure in a partial run; faults 23 of 23

Lines from the reports::

   PASS  equiv        6 of 6 items passed, 112 s
   PASS  rtl          7 of 7 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 1097 s
         all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
         control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      18 of 18 items passed, 1089 s
   PASS  power        6 of 6 items passed, 863 s
         total: 37.96 mW on the run test=workload,cases=cases, mode func, corner slow_1p08V_125C
   PASS  ir           2 of 2 items passed, 966 s
   PASS  faults       23 of 23 items passed, 461 s
   PASS  drc          3 of 3 items passed, 2585 s
   PASS  lvs          26 of 26 items passed, 1417 s

Coverage of the patched RTL is 97.04% of lines and 96.20% of branches. The five mutants that
survive are of the kinds that release 2.1's runs listed: the capture's ``!abort`` stuck at 1, two
in the MER estimator, and ``partial_low`` and ``p3_valid`` never reset. None lies on the SIC_WORD
load.

What was fixed between the parts
--------------------------------

* Part 2's faults check failed ``u1_old_order``, whose patch was still written against the first
  form of the load (a part-select), and ``m2``, whose patch removes the SPI reset crossing from
  release 2.1's configuration and so changed nothing in 2.2's. ``eco/faults/u1_old_order.patch``
  was made again against the ``case`` form, and ``tests/review/m2_2_2.patch`` removes the crossing
  from ``signoff/cdr_seek_2_2.toml``. Part 3 caught both.
* The equiv check of part 1 compared the ECO's netlist with a synthesis that had put four clock
  gates on SIC_WORD, and passed. Part 2 compared it with the synthesis that keeps SIC_WORD from
  gating, which sign-off now reads, and passed too.

The own checks ran on the same layout: scan shift through all six chains, four-state reset,
utilization (56.76%), clock trees and their planted case, the multiplier proof, gate-level BIST of
every memory, the pad list and its cases, the pad list against release 1.1's columns and against
release 2.1's whole list, the spare cell check with the used spares and its five planted cases, the
wiring comparison and its cases, the mask comparison and its planted case, and the strict antenna
deck. Each passed. IR drop and current density at 1.25 times the power passed on part 3's drop
(0.305% worst net, 28.5% of the current density limit on the worst Metal1 grid wire).

Not run here: the whole sign-off in one run, the release bars, and the record check against a
committed file. Those are the release and recording runs.
