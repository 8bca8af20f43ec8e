r03: clock tree, routing and GDS on the provisional core
=========================================================

This run took the placed design of the provisional 2,000 um core through the clock tree, timing
repair at both corners, global and detailed routing, fill cells, and the GDS with seal ring and
fill. The placed database is the one that ``make flow`` built from the synthesis inputs of commit
df19247. The stages after it ran from the working tree after 0984ce6, which also held a change of
``constraints/scan_shift.sdc`` (the output delay of the functional outputs in scan shift, 20 ns
before, 0 ns now), with ``make -o build/flow/repair/repair.odb final``. The layout sign-off subset
then ran on the routed DEF::

   signoff run signoff/cdr_seek.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna --out build/signoff/layout

Routing closes, and every layout check of sign-off passes but slack and electrical. Both of those
fail on constraint and pad items that no layout change can cure. Apart from those items the routed
design has 0.86 ns of setup slack at the slow corner and meets hold at every corner in every mode.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Insertion delay (ns)
     - Skew at the registers (ps)
   * - ``clk_core``
     - 6,488
     - 1,094
     - 2.673 to 2.749
     - 75.7
   * - ``clk_adc``
     - 41
     - 10
     - 1.551 to 1.558
     - 7.8
   * - ``clk_spi``
     - 96
     - 19
     - 1.466 to 2.049
     - 583.0
   * - ``scan_clk`` to the three multiplexers
     - 4
     - 17
     - 1.341 to 2.428
     - \-

These are the tree builder's figures at the slow corner on estimated wires (CTS-0901 in
``build/flow/cts/log.txt``). The tree on ``scan_clk`` reaches the SPI multiplexer through a chain of
ten buffers, about 1 ns after the core multiplexer, which brings the short SPI tree nearer the core
tree in scan shift. The builder reported the spread of
``clk_spi`` as within its bound, and the cause of that spread was not looked into. Sign-off gives
these clock figures on the routed design:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, routed)
     - Value
   * - mean arrival of ``clk_core``, slow, typical, fast
     - 2.463, 1.544, 1.010 ns
   * - mean arrival of ``clk_scan``, slow
     - 3.078 ns
   * - largest clock skew between related registers
     - 0.622 ns
   * - largest clock slew at typical
     - 56.8 ps
   * - port skew
     - 0.613 ns
   * - clocks check (built trees, slew, port registers near the mean)
     - 27 of 27 passed

Timing repair
-------------

The clock tree and route stages time four scenes: the flow constraints and the scan_shift
constraints, each at the slow and the fast corner. Hold repair after the tree added 1,261 delay
and buffer cells to a margin of 0.1 ns, and repair on the global routes added 290 more. The setup
repair at the tree stopped short of its 0.2 ns margin, because ``scan_en`` lies far behind the
rest. The flow constraints give it 3.83 ns of the core period into every scan enable pin, and after
extraction its port net carries the bond pad's 1.86 pF, which the placement estimates did not see.
Sign-off holds ``scan_en`` at 0 in func and bist and gives it 16 ns of the 40 ns scan period, where
these paths meet.

.. list-table::
   :header-rows: 1

   * - Figure (route stage, extracted, ``build/flow/route/log.txt``)
     - Slow corner
     - Fast corner
   * - setup slack between registers, flow constraints
     - +0.49 ns
     - \-
   * - setup slack from ``scan_en``, flow constraints
     - -1.43 ns (core), -2.99 ns (into the SPI domain)
     - \-
   * - hold slack, flow constraints
     - +0.18 ns
     - +0.05 ns
   * - setup and hold slack, scan_shift constraints
     - +1.91 ns, +0.18 ns
     - +2.97 ns, +0.05 ns

Sign-off reads the register paths better than the route stage's own extraction: the loader path
that the route stage reads at +0.49 ns is +0.891 ns in sign-off.

Routing
-------

Global routing with 65% of Metal2, 50% of Metal3 and 15% of the upper layers held back ended with
one gcell edge one track over its reduced capacity, and after timing repair with six edges six
tracks over, all with free tracks left. The tightest area, at (1310, 907) um, used 98% of what
detailed routing can fill, and no part of the die is over capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - signal wire length (route stage)
     - 2,581,811 um (Metal1 82,092, Metal2 672,273, Metal3 968,674, Metal4 469,015, Metal5
       365,432, TopMetal1 24,323, TopMetal2 0)
   * - vias (route stage)
     - 399,906
   * - antenna repair (route stage)
     - 5 diodes after global routing, 99 jumpers by the detailed router, then 0 violations by
       check_antennas
   * - wiring check (route stage)
     - 0 faults
   * - router DRC after four rounds (route stage)
     - 2 shorts on TopMetal2
   * - sign-off routing check (fresh checker, opens, shorts, layers, inside the die)
     - 5 of 5 passed, 0 violations
   * - standard-cell area without fill (sign-off)
     - 871,785 um2 in 55,274 cells
   * - cells and macros over the core (sign-off)
     - 51.9%
   * - time of the route stage
     - about 1.5 minutes on 8 threads, 17 s of it in detailed routing

After this run the route stage was made to set its own thread count of 8. Run again from the same
clock tree database, and started with 4 threads, it wrote a DEF equal to this run's.

The two router markers are power straps of the grid stage, not routes. Each is a TopMetal2 strap
(8.33 um wide) from the core ring to the pad rails that abuts the obstruction of a VDD pad: at
x = 621 um on the north side beside ``u_pad_n_vdd0``, and at x = 2,189 um on the south side beside
``u_pad_s_vdd1``. Sign-off's routing check passed them, but the kit's DRC may still flag them.

An earlier trial of this run failed the sign-off routing check on the ports. The floorplan gives
each signal port two TopMetal2 pins, which broke the rule that no signal lies above TopMetal1 (39
nets) and stopped the checker with DRT-0302 (several pins on one port). The route stage now merges
each signal port into one TopMetal1 pin over the bond pad and the pad's edge, and the check passes.

GDS
---

``make final`` streamed the DEF with KLayout (571 cells, none placed without a layout), added the
kit's seal ring on the 2,730 um die outline, filled the metals with the kit's fill, filled Activ and
GatPoly outside the cell outlines with 41,936 shapes each, and moved the shapes of the seal ring and
the fill cells into ``cdr_seek_chip``. The metal fill takes about 12 minutes. The result is
``build/flow/final/final.gds``.

Both GDS scripts were seen to fail once on a bad input. With the SRAM GDS views left out, the
stream script named the three SRAM cells as having no layout and exited with 1. With the keep-out
set to -2,000 um, the fill script found 233,625 Activ fill shapes over cells and exited with 1.

Sign-off items that fail
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup, func and bist, every corner
     - -36.38 ns at slow
     - ``spi_cs_n`` into the core's select synchronizer. The specification's 40 ns input delay
       counts into the one-period bound of the crossing (listed in ``signoff/pending`` as
       ``spi_cs_n_bound``).
   * - setup, func and bist, slow and typical
     - -0.53 ns and -0.39 ns at slow
     - two scan chain links between the SPI and ADC domains, ``u_spi.request_data[13]`` to the scan
       input of ``u_reset_sync_adc.first_stage``, and ``u_reset_sync_adc.second_stage`` to the scan
       input of ``u_spi.request_data[11]``. The func and bist constraints hold ``scan_en`` at 0 but
       still time these scan inputs between the two clocks as if they were related, with launch
       and capture edges under 1 ns apart. Only the flow constraints bound them. The first link
       also carries a delay cell for scan shift hold, which these constraints then count.
   * - capacitance, every mode and corner
     - 10.25 pF at ``u_pad_n_spi_miso/pad``, limit 10 pF
     - the three-state pad's own pin capacitance (0.25 pF in its Liberty) adds to the 10 pF board
       load.

Apart from these ends, sign-off's func setup at the slow corner is +0.858 ns on the worst register
path (``u_fft.phase`` to ``u_fft.twiddle_im_next[14]``) and +0.865 ns at the ``bist_fail`` output.
Scan shift meets setup with +2.34 ns at the slow corner. Hold passes in every mode and corner, worst
+0.059 ns at the fast corner.

With the earlier scan_shift constraints (20 ns output delay), the previous run of these scripts
failed output setup in scan shift at ``spi_miso`` by 9.23 ns at the slow corner, since the
falling-edge flip-flop ``u_spi.miso_bit`` launches at half the 40 ns period. That run's tree and
repairs differed from this one's, because the constraints changed.

Not run
-------

The decks (DRC with density, and LVS) were started on the final GDS at 08:29 with
``--only drc,lvs --out build/signoff/decks``. At 09:04 the density and extra-rule decks were still
running and LVS had not started, so this record has no DRC or LVS result. Activ and GatPoly density
after fill were not measured. IR drop, power, the project's own checks of the final netlist,
and equivalence of the routed netlist with the RTL were not run. The RTL has changed since the
placed database was built (the scan bypass of the reset synchronizers, commit 2bc8a08), so this
layout is not of the current RTL. The core outline is still the provisional one.
