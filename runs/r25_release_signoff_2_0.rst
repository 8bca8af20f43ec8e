r25: release run of release 2.0 at commit 52690b0
=================================================

Run r25 built release 2.0 from a clean clone of commit 52690b0, the commit of the recording run
r24, with an empty build folder, by one ``make signoff SIGNOFF_FLAGS=--release`` at four threads.
The committed ``runs/signoff.csv`` is the row that r24 wrote, equal to r22's, so nothing was copied
into the clone. The command started at 14:12 and ended with exit 0 at 14:59 on 2026-12-21: the flow
took 8 minutes to the GDS, sign-off of ``signoff/cdr_seek.toml`` on the release bars 31 minutes,
and the own checks 8. Sign-off ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cdr_seek: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every check passed on the release bars, and the 20 recorded figures equal the row in
``runs/signoff.csv``. Among the figures that sign-off printed were::

    synth_cells=40056 die_area_um2=6.8255e+06 core_area_um2=3.5438e+06 cell_area_um2=8.1337e+05
    wire_length_um=2.4183e+06 power_mw=36.856 period_ns=9.574 setup_slack_ns=0.34882
    hold_slack_ns=0.066733 beacon_search_lane_cycles=2.663e+05

that is 36.856 mW in the peak workload's window against the goal of at most 45.0. ``lock`` is not
applicable in a clone without the locked files beside it. The kit's extra DRC rules were not run,
as sign-off leaves them out of a release of over 10,000 cells; the recording run r24 ran them on the
same layout and they were clean. ``runs/r25_signoff_excerpt.txt`` holds the check lines.

The final DEF and netlist equal those of runs r22 and r24 (SHA-256 63dd7763 and 1fc6e699), so the
before-and-after table against release 1.1 and the picture in r22's record stand for this run.

Own checks
----------

Every own check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, pin placement and supply grid
     - 82 passed, 0 failed
   * - equivalence of the final netlist with the RTL, with the synthesis hints
     - core and chip EQUIVALENT (exit 0)
   * - scan chains traced and shifted on the final netlist
     - 7 and 6 passed, 0 failed
   * - four-state reset
     - 3 passed, 0 failed
   * - IR drop and current density at 1.25 times the workload's power
     - 20 and 20 passed; worst net 0.290% at the workload's power, 0.362% at 1.25 times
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

The own checks' ``pad-list`` step rewrites ``doc/pad_list.rst`` and ``handoff/pad_list.csv`` in the
checkout, without a run name; only the header lines change.

Hand-off views, pad list and grid report
----------------------------------------

In the run's clone, after the run: ``make grid-report GRID_REPORT_RUN=r25``, ``make pad-list
PAD_LIST_RUN=r25`` and ``make handoff-repeat handoff-check handoff-check-cases handoff-record
HANDOFF_RUN=r25``. Each ended with exit 0 (eight minutes in all):

* The 27 views were built twice from this run's final layout and sign-off parasitics, and every view
  of the second build had the same bytes as the first (``handoff/manifest.txt``).
* The consumer check read each view as its user would and passed; the timing models were never
  optimistic against flat timing in any of the three modes at the three corners (largest setup
  difference -0.739 ns, pessimistic, in func and bist at the slow corner), and the pad list view
  has the same 55 rows as ``handoff/pad_list.csv``.
* The checker's bad case failed on its four planted faults alone.
* Against the manifest of run r22, 21 views and inputs have the same SHA-256. The GDS differs, but
  its hash without dates equals r22's; the three SPEF files carry the date of their extraction; the
  grid report, its two drop maps and the two pad list views carry the run's name. The SPEF files of
  r22 are no longer kept, so they were not compared line by line.
* The grid report names run r25 and the configuration ``signoff/cdr_seek.toml``; its figures equal
  r22's (0.362% worst static drop at 1.25 times the power).
