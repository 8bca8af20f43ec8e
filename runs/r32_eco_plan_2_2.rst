Run r32: the edit list of release 2.2
=====================================

Commit: the working tree that became the release 2.2 commit, on release 2.1's layout as rebuilt from
e526d16's files. The final DEF and netlist of that build have the SHA-256 of release run r28
(af97e242 and 9cd7f097, ``make check-release-2-1``).

Commands: ``make eco-plan``, then ``make eco-estimate ESTIMATE_PARASITICS=<r28>/signoff/full/parasitics``,
which reads release run r28's sign-off extraction of release 2.1 at the slow and the fast corner.
Then ``make eco-final`` routed the edits, and sign-off's ``frozen`` and ``slack,electrical`` checks
and ``make check-wiring``, ``check-masks`` and ``check-antenna-strict`` were run on the result.

What the netlist holds
----------------------

Each SIC_WORD bit is a scan flip-flop behind a load multiplexer that synthesis built from gates.
Thirty-one bits use an a22oi and an inverter, with the flip-flop's own Q on A2, the data on B1, the
load enable on B2 and its complement on A1. Bit 15 uses a nand2 of an o21ai (hold) and a nand3
(load). Every bit's enable comes from a decode gate of its own (nor2, nor3, nor4, nand2, nand2b,
nand3b or nand4) and an inverter that gives the other polarity, so the enables of check words 0 to
3, which are the four word enables after the fix, exist as nets: those of bits 0 to 3. The data,
check bit 0, reaches all 32 bits through one inv_1 (``rebuffer9864``, about 280 um from the check
bits) and four inv_1 beside the SIC_WORD bits, each driving eight. The tree's cells are repair's
rebuffers. No hold cell lies on the old path.

The check bits sit at x 1,667 to 1,706 um and y 1,659 to 1,697 um, and the SIC_WORD bits at x 764
to 858 um and y 1,444 to 1,607 um, so each of the seven lanes that SIC_WORD now reads needs a new
net of about 0.9 to 1.2 mm. E1's fear that the terms were folded into and-or cells did not come
true, so no new gate is needed. E3's concern holds for the long nets only: they need a driver at
the check bits, which only spare cells give.

The edits
---------

``scripts/eco_sic_edits.py`` found the cells by tracing the netlist and took them by distance.

* 134 pin moves and 20 new nets. No cell is added, moved, sized or removed.
* Each word's enable keeps its decode gate and inverter (those of bits 0 to 3). Two freed inverters
  for each word carry the extra loads, so no enable net drives more than eight pins.
* Lanes 1 to 7 take a spare driver near the check bits. An inv_2 gets a freed inverter near the
  SIC_WORD bits as its receiver, and a buf_4 drives its four bits itself. Lane 0 keeps the tree of
  release 2.1, whose long net and its Metal5 wiring stay as they were.
* Seven spare cells are taken, three each from clusters 49 and 40 and one from cluster 48, 37 to
  199 um from their check bit, within the 240 um reach. Thirteen freed inverters are reused.
* 28 freed cells are left driving nothing, with their outputs unconnected, and 24 more drive only
  those. They stay in place with their inputs connected, so no input floats.

.. list-table:: Cells taken (distance: spare to its check bit, freed cell to its loads' centre, in um)
   :header-rows: 1

   * - Cell
     - Kind
     - Source
     - Cluster
     - Use
     - Distance
   * - ``u_core._54016_``
     - inv_1
     - freed
     - -
     - word 0 complement
     - 10.3
   * - ``u_core._54025_``
     - inv_1
     - freed
     - -
     - word 0 enable
     - 11.5
   * - ``u_core._54008_``
     - inv_1
     - freed
     - -
     - word 1 enable
     - 4.7
   * - ``u_core._54030_``
     - inv_1
     - freed
     - -
     - word 1 complement
     - 19.5
   * - ``u_core._54091_``
     - inv_1
     - freed
     - -
     - word 2 complement
     - 1.3
   * - ``u_core._54083_``
     - inv_1
     - freed
     - -
     - word 2 enable
     - 2.7
   * - ``u_core._54103_``
     - inv_1
     - freed
     - -
     - word 3 enable
     - 21.0
   * - ``u_core._54067_``
     - inv_1
     - freed
     - -
     - word 3 complement
     - 28.7
   * - ``spare_49_buf_4_21``
     - buf_4
     - spare
     - 49
     - lane 1 driver
     - 57.0
   * - ``spare_49_inv_2_8``
     - inv_2
     - spare
     - 49
     - lane 2 driver
     - 49.8
   * - ``u_core._53993_``
     - inv_1
     - freed
     - -
     - lane 2 receiver
     - 16.3
   * - ``spare_49_inv_2_9``
     - inv_2
     - spare
     - 49
     - lane 3 driver
     - 37.0
   * - ``u_core._53989_``
     - inv_1
     - freed
     - -
     - lane 3 receiver
     - 21.5
   * - ``spare_40_buf_4_21``
     - buf_4
     - spare
     - 40
     - lane 4 driver
     - 190.1
   * - ``spare_48_inv_2_9``
     - inv_2
     - spare
     - 48
     - lane 5 driver
     - 179.7
   * - ``u_core._54071_``
     - inv_1
     - freed
     - -
     - lane 5 receiver
     - 12.9
   * - ``spare_40_inv_2_9``
     - inv_2
     - spare
     - 40
     - lane 6 driver
     - 191.6
   * - ``u_core._54087_``
     - inv_1
     - freed
     - -
     - lane 6 receiver
     - 23.0
   * - ``spare_40_inv_2_8``
     - inv_2
     - spare
     - 40
     - lane 7 driver
     - 199.3
   * - ``u_core._54063_``
     - inv_1
     - freed
     - -
     - lane 7 receiver
     - 8.5

Timing before layout
--------------------

On r28's extraction, with each touched net's wire estimated from its pins' bounding box at the
flow's signal wire capacitance and without its resistance, the paths from each check bit to the
bits that load it have this slack (ns, worst of the four bits). The fast corner's hold is the
smallest where the estimate leaves out wire delay, so it is a floor. No path needs a hold cell.

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits
     - Hold, fast, before
     - Hold, fast, after
     - Setup, slow, before
     - Setup, slow, after
   * - 0
     - 0, 8, 16, 24
     - +0.630
     - +0.513
     - +6.844
     - +7.081
   * - 1
     - 1, 9, 17, 25
     - +0.623
     - +0.403
     - +6.796
     - +7.635
   * - 2
     - 2, 10, 18, 26
     - +0.638
     - +0.579
     - +6.788
     - +7.100
   * - 3
     - 3, 11, 19, 27
     - +0.622
     - +0.592
     - +6.802
     - +7.053
   * - 4
     - 4, 12, 20, 28
     - +0.622
     - +0.439
     - +6.819
     - +7.508
   * - 5
     - 5, 13, 21, 29
     - +0.627
     - +0.626
     - +6.800
     - +7.018
   * - 6
     - 6, 14, 22, 30
     - +0.630
     - +0.657
     - +6.801
     - +6.945
   * - 7
     - 7, 15, 23, 31
     - +0.630
     - +0.666
     - +6.800
     - +6.945

The 62 touched nets that remain drive at most eight pins. The slowest by slew at the slow corner:

.. list-table::
   :header-rows: 1

   * - Net
     - Fanout
     - Estimated length (um)
     - Load (fF)
     - Slew (ns)
   * - ``_028950_``
     - 8
     - 210
     - 60
     - 1.09
   * - ``_013836_``
     - 1
     - 629
     - 110
     - 0.70
   * - ``eco22_lane3_long``
     - 1
     - 1116
     - 200
     - 0.62
   * - ``eco22_lane2_long``
     - 1
     - 1111
     - 200
     - 0.61
   * - ``_026922_``
     - 8
     - 110
     - 40
     - 0.61
   * - ``_028951_``
     - 8
     - 212
     - 60
     - 0.59
   * - ``_025313_``
     - 1
     - 95
     - 20
     - 0.59
   * - ``_029642_``
     - 8
     - 124
     - 40
     - 0.58
   * - ``eco22_lane7_long``
     - 1
     - 944
     - 170
     - 0.53
   * - ``eco22_lane6_long``
     - 1
     - 942
     - 170
     - 0.53
   * - ``_028935_``
     - 8
     - 92
     - 40
     - 0.52
   * - ``eco22_lane5_long``
     - 1
     - 865
     - 150
     - 0.49

The layout
----------

The edit stage applied the list to r28's database, and a scratch session of the router, reading
the patched DEF with every other net held as special wiring, routed the touched nets on Metal1 to
Metal4. One net of release 2.1, ``_022551_``, had to be released to the router too, because its
held wire blocked the access to a touched net's pin (a short in the first run), so it is listed in
``eco/released_nets.txt``. The router ended with no violation on any signal net. The one it
reports, a TopMetal2 short between VDD and the pad ``u_pad_s_vdd0``, is in release 2.1's own route
report too. Of the 103 nets that change, 61 are routed (20 of them new, and the released one), one
(``_013836_``, with Metal5 wiring) keeps its wiring less the branch to its lost pin, and 41 are
removed.

::

   PASS  frozen       12 of 12 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=103
   PASS  slack        57 of 57 items passed
   figures: period_ns=9.574 setup_slack_ns=0.74869 hold_slack_ns=0.083155
   PASS  electrical   28 of 28 items passed
   PASS  nets: 47401 compared (2034 clock, 2 ground, 2 power, 45363 signal), 47298 equal, 103 changed and allowed, 0 changed and not allowed
   PASS  components: 168364 compared (119875 filler and decap), 168364 equal, 0 changed
   compare_masks: 57 layers compared, 11 differ, 0 of them outside the layers that may change
   antenna: build/eco_checks/antenna/antenna.lyrdb, top cdr_seek_chip, categories 31, markers 0

The GDS differs from release 2.1's only on Metal1 to Metal4 and Via1 to Via3, drawing and fill.
Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are unchanged. The
strict antenna deck found no marker, as on release 2.1's GDS (13 minutes for that one).

The cut checks itself: a net whose cut leaves an open end, or wiring on the lost pin, is routed again
whole instead. In a copy of ``scripts/trim_def.py`` that dropped only the via on ``_013836_``'s lost
pin, the check found "1 open ends after the cut, such as ((797280, 1517880), 'Metal2')" and sent
the net to the router.

Not checked here: the estimate leaves out the wires' resistance and uses bounding boxes, so its
setup figures are optimistic. Sign-off's slack on the routed ECO stands in for them.
