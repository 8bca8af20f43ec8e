r04: first full sign-off on the frozen outline
==============================================

This run rebuilt the chip from the frozen RTL (commit 2bc8a08) on the frozen core of 1,905.12 um,
from synthesis to the GDS with seal ring and fill, and ran every check of sign-off once:
``make signoff THREADS=4`` in a copy of the working tree after commit 6ea892b that held the flow
files of commit 0f040f3 and the frozen core side. Its layout is the one that the committed flow
rebuilds: the later commits change comments, the signoff recipe and the floorplan check's
tolerance, none of which the layout stages read. The flow took about 20 minutes to the GDS, and
sign-off about 80 minutes, most of it DRC.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim
     - pass (mutants 26 of 30 and 18 of 20 caught)
   * - equiv, rtl, structure
     - pass
   * - crossings
     - 8 of 10: one unlisted crossing in func and bist, from ``u_core.u_spi.shift[1]`` to
       ``scan_out[3]``, where chain 3 ends in the SPI domain; the configuration now lists the scan
       outputs outside scan shift, and a crossings run on the same layout passes
   * - placement, macros, grid, antenna, routing (0 router violations)
     - pass
   * - parasitics, corners, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - 51 of 57: only ``spi_cs_n`` into its core synchronizer fails, -36.44 ns in func and bist
   * - electrical
     - 19 of 28: only the MISO pad's pin, 10.25 pF against the 10 pF of its tables, in every mode
       and corner
   * - power, ir
     - pass; static drop 0.28% on VDD and 0.23% on VSS at the workload's power
   * - lvs
     - pass, 27 of 27
   * - drc
     - 3 of 7: only the metal density rules M2Fil.h to M5Fil.h fail, see below
   * - goals
     - pass: 266,300 lane-cycles against 280,000
   * - record
     - error: ``runs/signoff.csv`` has no row yet, since a ``--record`` run repeats the whole run

Timing apart from the ``spi_cs_n`` bound, from sign-off's reports: worst setup slack between
registers +0.986 ns at the slow corner (``u_fft.phase`` to the twiddle registers), worst setup at an
output +0.883 ns (``bist_fail``), worst hold +0.053 ns at the fast corner (a BIST address into the
pilot RAM).

DRC
---

The kit's front-end deck and all six extra-rule decks found nothing. The back-end deck's
670 markers are all Pad.fR, where the kit's bond pad meets its I/O cell; sign-off notes these and
does not count them. The density deck found 23 windows of 800 um in the middle of the core where
Metal2, Metal3, Metal4 or Metal5 with fill covers less than the 25% minimum (rules M2Fil.h to
M5Fil.h). The kit's fill script, run without Activ fill, leaves the routed core area sparse there;
the fill needs a second pass inside the core, which is the next fix.

Causes and next fixes
---------------------

* ``spi_cs_n``: the specification's 40 ns input delay against SCK counts into the one-period bound
  of the crossing into the core, so no layout can meet it. The input is both synchronous to SCK and
  asynchronous to the core; the constraint set cannot express both with one port budget.
* MISO pad: the kit characterizes its three-state pads only up to 10 pF, and the board's 10 pF plus
  the pad's own 0.25 pF input lies beyond. No three-state pad of the kit reaches further.
* Density: a fill of Metal2 to Metal5 inside the core that reaches 25% in every window.

Sign-off's figures: die 6,943,857 um2, core 3,621,400 um2, standard cells 874,460 um2 after the
clock trees and repair, wire 2,552,000 um, power 46.89 mW in the peak workload's window, 47,379
synthesized cells.

Own checks
----------

The copy of the tree that r04 ran in still held the floorplan check without its tolerance, which
stopped ``make signoff`` after sign-off at 56.2%. The other own checks were then run one by one on
the same final netlist, DEF and sign-off report:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through the six chains of the final netlist
     - pass
   * - four-state reset of the final netlist
     - pass
   * - clock trees (fanout, insertion delay)
     - pass
   * - IR drop at 1.25 times the workload's power
     - pass, 0.349% on the worse net against 2%
   * - current density at 1.25 times that power
     - fail: every matched segment is within 10.4% of 70% of the LEF limit, but 30 VSS segments
       between TopMetal1 and TopMetal2 on the west side of the core ring match no via of the DEF
   * - utilization of the final DEF
     - fail: 57.30% against 56% plus one point, since the clock trees and hold repair add cells
       after the outline was derived
