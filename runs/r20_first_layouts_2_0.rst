r20: first layouts of release 2.0
=================================

Four layouts of the gated netlist of run r19 were routed on the new outline in the working build
folder, four threads, and judged by partial sign-off runs (``--only``) before the recording run.
Each fixed what the one before showed.

Layout A: a weak tree buffer above two SRAM gates
-------------------------------------------------

The first layout (commit 417bfe8 and its tree-stage edits) met the flow's own timing in all nine
scenes, but sign-off's slack and clock checks failed::

    fail output_setup/func/slow_1p08V_125C: -0.1872 ns (at least 0), u_core.u_mbist.u_check_cap_bank2.fail_flag$_DFFE_PN0P_/Q to bist_fail
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.89575 ns (at most 0.5), u_core.u_mbist.u_check_cap_bank2.fail_flag$_DFFE_PN0P_/CLK at 3.715, mean 2.819

The path's clock ran through ``clkbuf_6_9_0__000460_``, a sg13g2_buf_1 that the tree builder had
sized for its own branch, with 157 fF and 0.99 ns of slew once two SRAM gates were moved up the tree
onto its net. The tree stage now resizes the buffer that takes a lifted gate to sg13g2_buf_8. The
same layout also showed that the stage put too few delay cells behind the ``scan_en`` pad (7, leaving
-1.283 ns of hold), because it sized the count from the first cell's step; it now adds cells one
measured step at a time. Sign-off's power of this layout was 40.162 mW (48.98 in release 1.1).

Layout B: one row and one site column short
-------------------------------------------

With both fixes (commit 77ace39), slack and clocks passed in every mode and corner (setup +0.301 ns
on ``bist_fail``, hold +0.045 ns at the fast corner), and hold repair after the tree inserted 634
buffers instead of 1,073. The routed design filled 57.01% of the core, over the bound of 57%. The
floorplan had snapped the core's lower-left corner up to the grid, which left 3,921 sites by 497
rows (1,882.08 x 1,878.66 um) of the 1,882.56 um that the outline rule gives. The floorplan now
starts the core on the grid lines at or below the ring depth and builds 3,922 sites by 498 rows.

Layout C: the whole core, and scan_out held low
-----------------------------------------------

Run r18 had found that the chain tails drove the ``scan_out`` pads in operation, so the scan stage
now ends each chain in an AND gate with ``scan_mode``. Layout C (the scripts of commit a364188)
placed 783,035 um2 of cells (56.0% of the rows), and routed at 56.83%, with 568 hold buffers, 15
delay cells behind the ``scan_en`` pad, no wiring fault and the one router violation at a supply
pad that every layout of this chip has shown. Sign-off's electrical, slack, clock and power checks
passed, at 36.853 mW. The recording run r21 rebuilt the same layout from a clean clone (the same
final DEF and netlist, SHA-256 b385bfa2 and ad0fc882).

Layout D: no dangling tree buffers
----------------------------------

The hand-off views of layout C failed their consumer check: each flat timing run found 44 drivers
without parasitics where only the 39 board nets should have none. The five were leaf buffers of the
core tree whose only load had been an SRAM gate, which the tree stage moves up three levels. They
drove nothing and still switched with the clock. The tree stage now removes them (commit 8709a9e).
Layout D routed at 56.83% with 556 hold buffers, and the routed ECO stage found nothing to repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Core rows
     - Hold buffers after the tree
     - Routed utilization
     - Worst setup (slow)
     - Worst hold (fast)
   * - A
     - 3,921 x 497
     - 1,073
     - 57.24% after the tree
     - -0.187 ns (``bist_fail``)
     - \-
   * - B
     - 3,921 x 497
     - 634
     - 57.01%
     - +0.301 ns (``bist_fail``)
     - +0.045 ns
   * - C
     - 3,922 x 498
     - 568
     - 56.83%
     - passed (see run r21)
     - passed (see run r21)
   * - D
     - 3,922 x 498
     - 556
     - 56.83%
     - see run r22
     - see run r22

What was not run
----------------

Layouts A and B had no DRC, LVS, bench on the netlist or own checks. Layout C had them in run r21,
and layout D in run r22. The power of layout B was not taken.
