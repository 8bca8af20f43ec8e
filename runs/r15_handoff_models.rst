r15: hand-off scripts of release 1.1 on the 1.0 layout
=====================================================

This run tries the hand-off scripts of release 1.1 on the layout of release 1.0, before the ECO
layout existed. Every figure below is from the 1.0 layout: the final database, DEF, netlist and GDS
of r12 (final netlist fd22c397, DEF ccd192c5), with the parasitics of r12's sign-off run. The views
of release 1.1 itself are built from the ECO layout, and their figures are in its release record.
The scripts ran at THREADS=4 in a build folder of their own, into which the layout and the SPEF had
been copied.

Cause
-----

The timing models of 1.0 read up to 2.01 ns optimistic on ``spi_cs_n``, ``rst_n`` and
``scan_in[4]``, the three inputs bounded by ``set_max_delay -ignore_clock_latency``. A probe of the
model session listed each input's setup ends. For the end of ``spi_cs_n`` at the core's
synchronizer, the path delay check held no clock latency, while the clock reached the flip-flop
2.014 ns after its edge. The model's arc at zero slew was 3.373 ns, which is the data arrival of
5.052 ns plus the setup time of 0.335 ns less that latency. The layout tool's model writer takes the
capture latency off every input arc, since a model's clock pin stands for the clock before its tree,
but under a latency-free bound the check never counted it. Each of the three inputs read optimistic
by the latency of its worst end (2.014 ns at the core's synchronizer, 1.660 ns at the falling-edge
``miso_bit``).

The worst flat end of ``rst_n`` is different again. It is the input of the reset bypass multiplexer
(``_062571_/A1``), which case analysis disables in ``func`` and which no clock captures, but which the
bound from ``rst_n`` still times: 7.613 ns, against 7.760 ns at its worst flip-flop (``miso_bit``
in the SPI domain). The voltage_map gave IOVDD the core voltage because the writer gives every supply pin the
voltage of the corner.

Fix
---

The model session (``scripts/handoff_model.tcl``) now lists every setup end of every input with its
budget from the port, its capture latency and whether the check counts that latency.
``scripts/handoff_liberty.py`` then works on the written Liberty. For each setup arc with ends under
a latency-free bound, it checks that the table's value at zero slew equals the worst end less its
latency (within 2 ps) and adds back the latency that the worst end lost. It puts the budget of the
unclocked ends of ``rst_n`` on every bound arc of ``rst_n`` and sets IOVDD to the corner's
``iovdd`` from the kit's pad Liberty. The consumer check now fails where a model reads more than
0.05 ns optimistic, per port and per port and clock, and where a voltage_map differs from the kit.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make handoff -j3``
     - 27 views; 16 changes to the setup arcs of each ``func`` and ``bist`` model, none in
       ``scan_shift``; IOVDD 3.00, 3.30 and 3.60 V
     - 39 s
   * - ``make handoff-check``
     - no failures
     - 5 min 44 s
   * - ``make handoff-check-cases``
     - the bad case fails on its four planted faults alone
     - 1 min 52 s
   * - the new check on r12's views (timing, voltage and pads)
     - 27 failures: the three inputs in ``func`` and ``bist`` at each corner, and IOVDD in all nine
       models
     - 6 min 21 s
   * - ``make handoff-repeat``
     - all 27 views the same bytes in the second build
     - 2 min 57 s
   * - ``make handoff`` with ``HANDOFF_FINAL``, ``HANDOFF_PARASITICS`` and ``HANDOFF`` set to other
       folders that link to the same files
     - LEF, netlists, SDC, SPEF, GDS and models the same bytes as the default build; pad list the
       same rows as ``handoff/pad_list.csv``
     - 46 s
   * - ``make handoff-check`` on those folders
     - no failures; the pad list of the other DEF has the same 55 rows as ``handoff/pad_list.csv``
     - 6 min 10 s
   * - ``scripts/grid_report.py`` on r12's sign-off run, into ``doc/grid_report.rst``
     - the report with both readings of the cut limit; drop maps the same bytes
     - 1 min 26 s

Several of these ran at once on the shared machine, so the times are rough. The LEF, netlists, SDC
and SPEF of the default build have the same SHA-256 as in ``handoff/manifest.txt`` (r12). The GDS
copied from the 1.0 build folder has another SHA-256 than r12's and the same hash without dates
(28dc8534).

Timing models
-------------

Setup slack in ns of the three inputs in ``func`` (``bist`` gave the same), flat against the
model, from the check's summary of each folder:

.. list-table::
   :header-rows: 1

   * - Input
     - Slow, flat / 1.0 / 1.1
     - Typical, flat / 1.0 / 1.1
     - Fast, flat / 1.0 / 1.1
   * - ``spi_cs_n``
     - 4.187 / 6.201 / 4.187
     - 6.248 / 7.523 / 6.248
     - 7.414 / 8.264 / 7.414
   * - ``scan_in[4]``
     - 8.367 / 10.026 / 8.367
     - 8.818 / 9.852 / 8.818
     - 9.108 / 9.763 / 9.108
   * - ``rst_n``
     - 7.613 / 8.999 / 7.612
     - 8.352 / 9.228 / 8.352
     - 8.800 / 9.353 / 8.800

Every other port and clock check agreed within 0.026 ns (hold of ``adc_iq`` in ``scan_shift`` at
the slow corner, as in r10), except the single-clock arcs of ``rst_n``, which the bypass
multiplexer's budget makes pessimistic:

::

   func at slow_1p08V_125C: 127 port and clock checks, largest difference setup -1.007, hold -0.026
     rst_n to clk_adc setup: flat 8.619, model 7.612 (-1.007)
     rst_n to clk_core setup: flat 8.213, model 7.612 (-0.601)
     rst_n to clk_spi setup: flat 7.761, model 7.612 (-0.149)

The same check on the models of r12 failed, for example:

::

   timing: func at slow_1p08V_125C, the model reads spi_cs_n optimistic beyond 0.05 ns:
     spi_cs_n setup +2.014, spi_cs_n to clk_core setup +2.014
   voltage: cdr_seek_chip_func_slow_1p08V_125C.lib gives IOVDD 1.08 V, the kit 3.0 V

.. list-table::
   :header-rows: 1

   * - Corner
     - voltage_map of 1.0 (IOVDD, VDD)
     - voltage_map of 1.1 (IOVDD, VDD)
   * - slow_1p08V_125C
     - 1.08, 1.08 V
     - 3.00, 1.08 V
   * - typ_1p20V_25C
     - 1.20, 1.20 V
     - 3.30, 1.20 V
   * - fast_1p32V_m40C
     - 1.32, 1.32 V
     - 3.60, 1.32 V

Planted faults
--------------

The bad case copies the views, moves the bond pad pin of ``spi_miso`` by 10 um, ties one VDD pin
to VSS, lowers the setup arcs of ``spi_cs_n`` to ``clk`` in the ``func`` model at the slow corner
by 0.1 ns and gives that model's IOVDD the core voltage. The check, limited to that mode and
corner, ended:

::

   LEF: pin spi_miso shapes [('TopMetal1', 1743.0, 2528.5)], DEF [('TopMetal1', 1733.0, 2528.5)]
   timing: func at slow_1p08V_125C, the model reads spi_cs_n optimistic beyond 0.05 ns:
     spi_cs_n setup +0.100, spi_cs_n to clk_core setup +0.100
   voltage: cdr_seek_chip_func_slow_1p08V_125C.lib gives IOVDD 1.08 V, the kit 3.0 V
   netlists: 1 supply pins off their supply nets, first ["ANTENNA_1/VDD on 'VSS', not VDD"]
   0 passed, 4 failed

Grid report
-----------

The report reads a cut layer's DCCURRENTDENSITY per cut, as before, and now says so with its
reason. Read per um2 of cut, as the LEF standard defines the keyword, the worst via of r12 stands
at 67.2% of 70% of the limit, on the Via1 to Via4 stack of VDD at (325.78, 1496.88) um (17 cuts,
0.1881 mA/um2 against 0.280). The worst of VSS is 48.5%, and TopVia1 and TopVia2 stay under 10%.
The report's figures are still those of r12, since only the 1.0 layout was at hand.

Not checked or open
-------------------

* The final figures need the ECO layout and the parasitics of its sign-off run. None of this run's
  figures stand for release 1.1.
* The correction assumes the writer's arc to be the worst end less its latency, and it fails where
  that is not so. It changes setup arcs only: no bound in the constraints ignores latency on the
  hold side, and hold from the three inputs is false-pathed.
* The single-clock arcs of ``rst_n`` read up to 1.007 ns pessimistic at the slow corner.
* The models were read only by OpenSTA, and the grid report was not made from the ECO layout.
* The path from ``spi_cs_n`` to the core's synchronizer holds five hold delay cells
  (``hold14242`` to ``hold14246``, 3.2 ns at the slow corner), although the constraints
  false-path hold on it. Setup still has 4.187 ns. This was only seen, not traced.
