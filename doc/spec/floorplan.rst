Floorplan
=========

The chip is a square die with a flat core inside a ring of 55 pads. The nine SRAMs stand at the
core's edges, each facing its pins to the logic that uses it, and the standard cells fill the rest.
The flow builds the floorplan from ``flow/settings.tcl`` and the scripts in ``flow/``, which find
pads, macros and flip-flops by query, so they run unchanged on every netlist of the design.

Die and core
------------

Each side of the die adds the same depth to the core:

.. list-table::
   :header-rows: 1

   * - Layer of the ring
     - Depth (um)
   * - seal ring offset
     - 70
   * - bond pad
     - 70
   * - pad cell
     - 180
   * - channel for the core supply rings
     - 45
   * - total per side
     - 365

The die side is therefore the core side plus 730 um. The core side is set at each RTL freeze from
the placed design, so that cells and macros fill 56% of the core (the specification, "RTL freeze
and the frozen outline"). Release 2.1 has ``core_side`` 1,894.08 um in the settings and a die of
2,624.08 um square. Release 2.0 had 1,882.56 um and 2,612.56 um.

The floorplan starts the core on the site and row grid lines at or below 365 um, at (364.80,
362.88) um, and builds 3,946 sites by 501 rows, 1,894.08 x 1,893.78 um. The floorplan and
utilization checks measure the core by its rows. Release 1.x snapped the corner up instead and lost
one site column and one row, which a first layout of 2.0 repeated (run r20).

The east edge needs 21 pads of 80 um (1,680 um) of the 1,984.08 um between its corner cells, so the
die is core-limited. The four capture banks and their channels take 1,786.56 um of the south edge,
about 1,830 um with their clearance at both ends, so the macro arrangement below holds on this
outline. The pads keep the count, sides, order and names of release 1.x, and the floorplan, pin
placement and supply grid are built by the same scripts on the new outline.

Pad ring
--------

Pads are instantiated in ``cdr_seek_chip`` and placed by ``flow/floorplan.tcl`` in the order of
``pad_order`` in the settings. Signal pads are found through the port on their ``pad`` pin, supply
pads by their cell and the side letter in their name. Pads on a side are spread evenly, so on the
north edge the four core supply pads fall on the centres of the edge's quarters. The south edge
carries supplies only, at the quarter centres with IOVSS at mid-edge.

.. list-table::
   :header-rows: 1

   * - Side
     - Order
   * - west, south to north
     - ``adc_data[0..6]``, VDD, VSS, ``adc_data[7..11]``, ``adc_iq``, ``adc_clk``, IOVSS
   * - north, west to east
     - ``clk``, VDD, ``rst_n``, ``spi_sck``, VSS, ``spi_cs_n``, ``spi_mosi``, VDD, ``spi_miso``,
       ``irq``, VSS, IOVDD
   * - east, south to north
     - IOVDD, ``bist_fail``, ``bist_done``, ``test_mode``, ``scan_out[5..0]``, VSS, VDD,
       ``scan_in[5..0]``, ``scan_en``, ``scan_mode``, ``scan_clk``
   * - south, west to east
     - VSS, VDD, IOVSS, VSS, VDD

Corner cells, I/O fillers between all pads, and 70 um bond pads outside each pad complete the
ring. The ports are placed on the bond pads.

Macro placement
---------------

All macros keep orientation R0 or MX. Their pins lie on one long edge, which faces south in R0 and
north in MX.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - ``u_cap_bank0`` to ``u_cap_bank3``
     - a row flush with the south edge, centred, bank 0 to the west, 40 um channels
     - MX
     - north, to the FFT and the correlator lanes between the pairs
   * - ``u_msg_ram0``
     - north-east corner
     - R0
     - south
   * - ``u_msg_ram1``
     - north edge, 40 um west of ``u_msg_ram0``
     - R0
     - south
   * - ``u_llr_ram``
     - east edge, 160 um below the message RAMs
     - MX
     - north, so the row processors and the shifter sit in the band between the three
   * - ``u_pilot_ram``
     - west edge, centred in height
     - R0
     - south, to the pilot accumulator
   * - ``u_result_ram``
     - west edge, its top 80 um below the pin edge of ``u_msg_ram1``
     - R0
     - south, to the SPI and sequencer logic

``u_msg_ram1`` overhangs the column of the west macros, so the result RAM stays 80 um below its pin
edge to leave that edge free. The script stops if the result RAM then no longer fits above the
pilot RAM with a 40 um channel.

Keep-outs
---------

Every macro has a hard placement halo of 10 um on its three edges without pins. Along its pin edge a
soft blockage of 15.12 um (four rows) keeps the rows free during global placement, so that the hold
buffers of the roughly 1,000 macro inputs can be placed next to the pins later. The 40 um channels
between macros are soft blockages as well, because logic placed there crowds the routes into the
pin edges. Rows under the macros and their halos are cut.

Power grid
----------

Core power enters through six VDD and six VSS pads into the pad ring's own core rails, which every
pad carries by abutment. Two rings sit in the 45 um channel:

.. list-table::
   :header-rows: 1

   * - Ring or mesh
     - Layers
     - Width, spacing, place (um)
   * - main ring
     - TopMetal1 (vertical sides), TopMetal2 (horizontal sides)
     - 9 wide, 3 apart, 2 from the core; in release 2.2 the TopMetal2 sides are 8 wide and 5 apart,
       with the same outer edges
   * - pad ring joint
     - Metal5 (horizontal), TopMetal1 (vertical)
     - 7 wide, 3 apart, 26 from the core, strapped to the pad rails
   * - mesh
     - TopMetal1 vertical, TopMetal2 horizontal
     - 8 wide at a 120 um pitch, 30 um offset
   * - cell rails
     - Metal1
     - 0.44 wide on every row
   * - SRAM straps
     - Metal5 horizontal over each macro
     - 4 wide at a 24 um pitch, crossing VDD!, VDDARRAY! and VSS! on Metal4

The pads bring their core rails out on Metal5 and TopMetal1 only. A TopMetal2 ring side can join the
east and west pads by vias, but on the north and south edges the strap would be TopMetal1 on a
TopMetal1 rail, so the outer Metal5 and TopMetal1 ring makes the pad joints on every side. The mesh
crosses both rings and ties them together. Metal1 rails join the TopMetal1 mesh by via stacks, and
the SRAM straps join it through TopVia1. TopMetal2 carries supplies only.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um must lie 5 um apart (the
kit's rule TM2.bR). The power grid stage builds both ring layers 9 um wide and 3 um apart, as in
release 2.1's layout, and release 2.2's ECO narrows the TopMetal2 sides to 8 um on the side of the
gap, keeping every via, so that they lie 5 um apart (Release 2.2 ECO, "The ring's TopMetal2 gap").
TopMetal1 has no such rule.

Note that the grid generator leaves out the TopMetal1 sides of the VSS pad ring joint on east and
west, without a warning. The east and west VSS pads therefore join the grid through the mesh
straps that end on their rails and through the pad cells' own rails, not through a joint ring side.
The IR drop and current density figures are taken on the grid as built.

The power grid stage checks that every shape of VDD and VSS is connected, that each core supply pad
sits on its net, and that the rings reach the pad rails on all four sides. The IR drop and current
density targets are not yet checked against these sizes.

Scan chains
-----------

After the floorplan, every flip-flop is replaced by the scan flip-flop of the same function and
drive (sg13g2_dfrbpq_1 by sg13g2_sdfrbpq_1, and so on). A replaced cell keeps its name and its
connections, and its scan enable joins ``scan_en`` behind its pad. After global placement the
flip-flops are ordered along horizontal stripes of 50 um, in alternating direction, and the order is
cut into six chains whose lengths differ by one at most. In each chain, falling-edge flip-flops are
moved to the head, and a flip-flop whose output feeds only the data pin of one other flip-flop (a
synchronizer stage) is moved away from the tail. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and the tie cell that held ``scan_out[i]`` low in the RTL is removed. Placement
repair then builds the buffer tree of ``scan_en``.

The tail reaches its pad through an AND gate with ``scan_mode`` (``scan_out_gate0`` to
``scan_out_gate5``, sg13g2_and2_1), so ``scan_out`` stays at 0 outside scan mode, as the interface
guide states. Release 1.x wired the tail straight to the pad, and five of the six outputs toggled
with their chain's last flip-flop in operation. In the peak workload's window they took 4.35 of the
4.36 mW of the pads (run r18). The floorplan check fails a chain whose ``scan_out`` is not held
low this way.

Because the chains follow location, they cross between the core, ADC and SPI domains. The three
test clock muxes put every flip-flop on ``scan_clk`` during shift, but the branches of the three
trees differ, so shift hold between domains must be repaired after the clock tree, against the
``scan_shift`` constraints.

Clock tree
----------

The clock tree stage builds one tree for each clock source. The tree of ``clk_core`` reaches every
register of the core clock, every clock gate, and behind the gate of each memory wrapper the macro's
A_CLK and A_BIST_CLK pins and the read data register at the macro's pins. ``clk_adc`` and
``clk_spi`` get trees of their own. ``scan_clk`` is buffered from its pad to the three test clock
multiplexers in the chip top, so in scan mode it drives all three trees. The kit's fanout limit of
8 holds on clock nets too, so no leaf buffer drives more than 8 clock pins, and the skew is bounded
at 0.25 ns.

The register gates that synthesis inferred are placed like any other cell, and the placer puts each
one beside its flip-flops. Every gated net gets a tree of its own below its gate. The tree builder
can leave the flip-flops of a small bank on the gate's output with no buffer, and sign-off fails a
clock net without a tree. The stage therefore inserts one buffer on every gated net of flip-flops
that the tree builder left without one.

SRAM inputs ask for over 1 ns of hold, and the SRAM reads are the longest paths. The stage therefore
moves the macro gate of each memory wrapper up the ``clk_core`` tree by three levels
(``sram_clock_lift``), so that the SRAM samples its inputs and launches its read data earlier than
the flip-flops around it.

After the tree the stage reads the constraints again with ``::clock_tree_built`` set to 1 and
propagated clocks, so that port budgets that count from the mean clock arrival follow the tree.
Setup and hold are then repaired in four scenes:

.. list-table::
   :header-rows: 1

   * - Scene
     - Constraints
     - Liberty
   * - ``flow_slow``
     - ``constraints/flow.sdc``
     - slow corner, 1.08 V, 125 C
   * - ``flow_fast``
     - ``constraints/flow.sdc``
     - fast corner, 1.32 V, -40 C (SRAMs at -55 C)
   * - ``scan_shift_slow``
     - ``constraints/scan_shift.sdc``
     - slow corner
   * - ``scan_shift_fast``
     - ``constraints/scan_shift.sdc``
     - fast corner

The flow constraints leave ``scan_en`` and ``test_mode`` free, so they cover the functional and
BIST paths and the shift paths inside each clock domain. The chains also link flip-flops of
different domains, and without lockup latches these links depend on the difference between the
three trees. Only the ``scan_shift`` scenes time them, on the one scan clock, so hold is repaired
against them as well. Hold is repaired to a margin of 0.1 ns, which also covers the SRAM inputs,
whose hold requirement in the slow corner's tables reaches 1.38 ns. Delay cells are allowed from
this stage on, while latches stay barred.

Routing
-------

Signals and clocks route on Metal2 to TopMetal1, with Metal1 for pin access, and TopMetal2 carries
supplies only. Global routing keeps back part of each layer's capacity so that detailed routing is
not crowded on the lower layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity held back
   * - Metal2
     - 65%
   * - Metal3
     - 50%
   * - Metal4, Metal5, TopMetal1
     - 15%

The floorplan puts each signal port on two TopMetal2 pins, one over its bond pad and one on the
pad's edge. Before global routing the route stage replaces them by one TopMetal1 pin over the same
area, because no signal may lie above TopMetal1 and the router takes one pin for each port.

After global routing, setup and hold are repaired again on the routed wire estimates, and antenna
violations are repaired with sg13g2_antennanp diodes at a 10% margin below the LEF ratios. The
detailed router cures the remaining antenna violations with metal jumpers. The rows are then filled
with sg13g2_fill cells only, since the kit's decap cells break rule M1.b. The stage ends with the
antenna check, the wiring check and the router's DRC count, writes the database, DEF and netlist,
and then reports timing on extracted parasitics.

GDS, seal ring and fill
-----------------------

The GDS is streamed from the routed DEF with KLayout, the platform's layer map and technology file,
and the kit's GDS of the standard cells, pads, bond pad and SRAMs. The LEF files are passed with
absolute paths, because the technology file names them relative to the DEF, and a DEF read from
another folder would lose its vias. The stream stops if a placed cell has no layout or if no vias
arrive.

The kit's ``sealring.py`` then draws the seal ring on the die outline, and the kit's ``filler.py``
fills Metal1 to Metal5, TopMetal1 and TopMetal2 inside it. Activ and GatPoly fill must not lie over
a cell, so the kit's Activ and GatPoly fill runs on a sketch that holds only the seal ring and the
cell outlines, widened by 1.5 um, as keep-outs. The seal ring and all fill are flattened into the
design's top cell ``cdr_seek_chip``, which stays the only top cell.

The kit's metal fill is a grid of squares that fits only into wide gaps between routes, and it left
23 windows of 800 um in the routed core below the minimum density of Metal2 to Metal5 (runs r04 and
r11). So inside the core the kit's metal fill is taken out again and a fill of the project's own
takes its place on Metal1 to Metal5. It works in tiles of 100 um, in parallel over the flow's thread
count. In each tile the free area is what lies at least 0.42 um from every shape of the layer
(MFil.c), 1.0 um from TRANS and clear of the no-fill mark; it is cut into rectangles along the
layer's routing direction, and each rectangle into shapes of 1 to 5 um a side on a 5 nm grid, 0.42
um apart. Shapes are then thinned evenly until the tile's metal reaches 40%, a little under the 44%
to 49% that the kit's fill gives in open areas, since more fill would only add load on the signal
nets that extraction from the DEF does not see. The SRAMs draw Metal1 to Metal4 themselves, so
their outlines, widened by 0.42 um, get no fill on those layers; Metal5 fill passes over them. The
script stops if a fill shape comes nearer than a keep-out to any shape or to an SRAM outline.

Spare cells
-----------

Release 2.1 places spare cells over the core, so that a fix of a few gates and a register found
after the masks are made needs new metal and via layers only. The cells are grouped in clusters.
Each cluster holds the cells below, 24 cells and 326.6 um2.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a fix
   * - sg13g2_inv_2, sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - inversions and two-input logic
   * - sg13g2_and2_1, sg13g2_or2_1, sg13g2_xor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - two- and three-input logic
   * - sg13g2_mux2_1
     - 2
     - a select or a hold path
   * - sg13g2_buf_4
     - 1
     - a long or loaded net
   * - sg13g2_sdfrbpq_1
     - 2
     - a register with reset, already on the core clock
   * - sg13g2_antennanp
     - 2
     - a diode for a long fix net, since a metal-only fix cannot add one
   * - sg13g2_tiehi, sg13g2_tielo
     - 1 and 5
     - the constants that hold the inputs

Every input of a spare gate and the data, scan input and scan enable of each spare flip-flop are
tied low, and each flip-flop's reset (RESET_B) is tied high, so the flip-flop takes its tied data
on the first clock edge. Each cluster ties 35 pins low and 2 high, and the kit's fanout limit of 8
sets the count of tie cells. The outputs are left open, so a spare gate draws leakage only. The
clock pins of the spare flip-flops join the ungated core clock (the output of
``u_clock_mux_core``) before the clock tree is built, so they are sinks of the core tree like any
other register, and a fix needs no change to the tree. A clock pin tied to a constant would leave a
register that no clock reaches, which the constraint check of sign-off fails. The spare flip-flops
are in no scan chain, so every chain keeps its 1,100 or 1,101 flip-flops, and the scan checks leave
out the cells named ``spare_*`` and hold their pins to the tie cells instead.

``flow/spares.tcl`` creates the clusters at the end of the placement stage, after global placement
and stitching, and placement repair legalizes them next to their points. Cells are named
``spare_NN_<cell>_<serial>`` by cluster, and each tie net takes the name of its tie cell with the
suffix ``_out``. The gates, diodes, tie cells and tie nets carry dont_touch, so repair neither
buffers nor resizes them. The flip-flops do not, because the tree builder must reconnect their
clock pins, and the spare cell check fails a spare flip-flop that has changed or gone.

The points lie on a square grid over the core with a pitch of about ``spare_pitch`` (200 um), 9
by 9 points at 209.2 um on release 2.0's core and at 210.5 um on 2.1's. A point closer than ``spare_clearance`` (30 um) to
a macro, which covers its halo, its pin-edge band and half a cluster, moves to the nearest free edge
of that clearance, or is dropped if that lies more than half a pitch away or next to another point.
Each channel between two macros that is longer than half a pitch gets clusters along its middle:
one in each of the three channels between the capture banks, because a cell there lies about 340
um from any point above the banks, and one between the message RAMs, where repair places buffers of
the scan clock that lay 367 um from the nearest point before it had its own cluster. On release
2.0's outline with 2.1's RTL (run r27) this gives 67 clusters of which 4 are in channels, 1,608
cells and 21,882 um2, 2.7% of the standard-cell area placed after repair. The share is above the 2%
first planned because the fanout limit raises the tie cells of a cluster from two to six. No
placed cell lay farther than 219.5 um (Manhattan) from the centre of a cluster, and the check holds
this reach to ``spare_reach`` (240 um), the grid pitch plus the shift of points moved off the
macros.

A metal-only fix takes the nearest cluster. It cuts the tie connection of each spare input that it
uses and wires the input to its signal, and it wires the spare's output to the loads, on the
metal and via layers. A spare flip-flop is already clocked, so a fix reconnects its data and reset
and leaves its scan pins tied. The diodes guard a long fix net, and the tie cells give the
constants that a fix needs. The hand-off lists every spare by cluster, instance, cell and location.

Spare cell check
~~~~~~~~~~~~~~~~

``make check-spares`` runs ``scripts/check_spares.py`` on a netlist and DEF (the placed ones in
``make flow``, the final ones in ``make signoff``). It holds the layout to the rules above: the
planned count of clusters (``spare_clusters``), each with exactly the planned cells in the netlist
and the DEF, every spare placed, every tied input driven by its own cluster's tie cell of the right
value with at most 8 loads on a tie cell, every spare output open, every spare flip-flop clocked
through buffers from the output of ``u_clock_mux_core`` with no inversion, no spare in the chain
list, and no placed standard cell farther than ``spare_reach`` from a cluster's centre.
``make check-spares-cases`` plants three faults in copies of the same netlist and DEF (a spare NAND
removed from both, one of its inputs left floating, and a spare flip-flop stitched into a chain
in front of a chain flip-flop) and requires each to fail the item that it breaks.

Flow stages
-----------

``make flow`` runs the stages below, each from the database of the one before. A stage reruns only
when the content of one of its inputs changes: each stage keeps a hash of its scripts, settings,
views and the previous stage's result in ``build/flow/stamps``, and rewrites it only on a change.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result in ``build/flow/``
   * - ``synth``
     - synthesis scripts in ``tools/``, the core first and then the chip
     - ``synth_core/netlist.v`` (the core with its clock gates), ``synth/netlist.v`` (the chip),
       cell counts in ``synth/count.txt``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan/floorplan.odb`` and ``.def``
   * - ``scan``
     - ``flow/scan_insert.tcl``
     - ``scan/scan.odb`` and ``.def``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn/pdn.odb`` and ``.def``
   * - ``place``
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``, ``flow/spares.tcl``
     - ``place/place.odb`` and ``.def``, chain list in ``place/chains.txt``
   * - ``repair``
     - ``flow/repair.tcl``
     - ``repair/repair.odb``, ``.def`` and ``.v``, timing reports
   * - ``picture``
     - ``flow/picture.tcl``, ``scripts/mark_picture.py``
     - ``repair/placed.png`` with the cells shown and the spare clusters marked
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py``
     - printed verdict
   * - ``check-spares``, ``check-spares-cases``
     - ``scripts/check_spares.py``, ``scripts/spare_bad_case.py``
     - printed verdicts
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/scenes.tcl``
     - ``cts/cts.odb`` and ``.def``, skew, latency and path reports
   * - ``route``
     - ``flow/route.tcl``, ``flow/scenes.tcl``
     - ``route/route.odb``, ``.def`` and ``.v``, congestion, antenna, DRC and path reports
   * - ``final``
     - copies of the routed results, ``scripts/stream_gds.py``, ``scripts/finish_gds.py``
     - ``final/final.odb``, ``.def``, ``.v`` and ``.gds``
   * - ``routed-picture``
     - ``flow/picture.tcl``, ``scripts/mark_picture.py``
     - ``final/routed.png`` with the spare clusters marked, copied to ``doc/images/routed.png``
   * - ``signoff``
     - all of the above, then sign-off and the project's own checks
     - ``build/signoff/full``

``make flow`` stops at placement repair. ``make final`` continues from there, and ``make signoff``
rebuilds whatever changed and runs ``signoff run signoff/cdr_seek.toml --out build/signoff/full``
followed by the floorplan check, the equivalence check and the project's own checks. The route
stage always runs on the 4 threads of ``route_threads`` in the settings, whatever thread count the
make call gives.

The ``synth`` target runs synthesis twice. The core synthesis reads every file of ``rtl/`` but
``cdr_seek_chip.v`` and infers the register gates. The chip synthesis reads ``cdr_seek_chip.v``,
``cdr_clock_mux.v`` and the core's netlist, and gates nothing further. ``make equivalence``
follows the same split, each step with the hints of its own synthesis run. It proves the core's RTL
equal to the core's netlist, and then the chip's RTL, holding that core netlist, equal to the last
netlist of the layout.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF, the LEF views and ``flow/settings.tcl``, and
holds the layout to the targets above: a square die and the planned core, every cell placed,
utilization at most 56%, macro orientation, edges, order, channels and pin directions, the result
RAM clearance, the halos and pin-edge bands, no cell inside a hard halo, open channels, pad sides,
order and supply positions, signal nets off TopMetal2, six balanced chains traced net by net from
``scan_in`` to ``scan_out`` that hold every scan flip-flop but the spares, falling-edge flip-flops at
the head of their chain, no chain ending on a synchronizer stage, and a buffered ``scan_en`` that
reaches every scan enable pin but those of the spares. It prints one line for each item and exits with 1 if any item fails.
