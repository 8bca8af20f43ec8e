Hand-off notes
==============

The CDR seek chip is a 2,624.08 um square die in IHP SG13G2 with 55 pads. Its flat core of
standard cells and nine SRAMs runs at 104.448 MHz (9.574 ns) from the ``clk`` pin, and a host reads
its results over SPI. These notes are for the teams that take the chip on: package and board, test,
and the next design team.

Every figure below names the run that gave it. The views described here are those of release 2.2's
layout from the release run r39 (commit ac72afa, the release commit), built with ``make handoff-2.2``
(``handoff-repeat``, ``handoff-check``, ``handoff-check-cases`` and ``handoff-record`` on the ECO's
final layout and that run's sign-off parasitics) and listed in ``handoff/manifest.txt``. Release 2.2
is release 2.1's layout with SIC_WORD's load order fixed in Metal1 to Metal4 and Via1 to Via3, and
the supply ring's TopMetal2 sides narrowed to lie 5 um apart (``doc/eco.rst``), so its die, pads,
pins and cells are release 2.1's, and its pad list equals 2.1's
row for row. The count, sides, order, names, cells and supplies of the pads are those of release 1.1
(``doc/pad_list.rst``). Where a section below names a run of release 1.x, 2.0 or 2.1 (r10 to r29),
its figure is that release's and was not taken again for 2.2. Releases 1.0, 1.1, 2.0 and 2.1 are
built from their own commits, ea9c6ea, 56c2b7f, 52690b0 and e526d16.

Views
-----

``make handoff-repeat HANDOFF_RUN=rNN`` builds every view afresh into ``build/handoff`` from
``build/flow/final`` and from the parasitics of the sign-off run in ``build/signoff/full``, and builds
them a second time to compare. ``make handoff-check handoff-check-cases`` then reads them as their
consumers would. The views themselves are not kept in the repository. To build the views of another
layout, give its final folder and the parasitics of its sign-off run (see `Building and checking the
views`_). ``handoff/manifest.txt`` lists each file with its SHA-256 and the command that made it, so
that you can rebuild the views and compare.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff``
     - Contents
     - Made by
   * - ``gds/cdr_seek_chip.gds``
     - the layout with seal ring and metal fill, top cell ``cdr_seek_chip``
     - a copy of the flow's final GDS
   * - ``lef/cdr_seek_chip.lef``
     - abstract of the chip as a block of 2,624.08 x 2,624.08 um: the 39 signal pins on TopMetal1
       and the 16 supply bond pads on TopMetal2, with obstructions on Metal1 to TopMetal2
     - ``write_abstract_lef`` on the final database
   * - ``netlist/cdr_seek_chip.v``
     - final netlist, flat, without supply connections
     - ``write_verilog`` on the final database
   * - ``netlist/cdr_seek_chip.pg.v``
     - the same netlist with the supply pins of every cell and the supply ports
     - ``write_verilog -include_pwr_gnd``
   * - ``spef/cdr_seek_chip_<corner>.spef``
     - parasitics of every routed signal net at each corner
     - a copy of sign-off's extraction
   * - ``sdc/<mode>.sdc``
     - constraints of each mode, with the shared functional constraints inlined
     - ``scripts/handoff_sdc.py``
   * - ``sdc/model/<mode>.sdc``
     - the same without the ``set_driving_cell`` lines, as the timing models were written
     - ``scripts/handoff_sdc.py --no-driving-cells``
   * - ``lib/cdr_seek_chip_<mode>_<corner>.lib``
     - Liberty timing model of the chip in one mode at one corner
     - ``write_timing_model``, one session for each file, finished by ``scripts/handoff_liberty.py``
   * - ``pads/pad_list.csv``, ``pads/pad_list.rst``
     - the 55 pads with their cells, signals, sides and bond pad centres
     - ``scripts/pad_list.py`` on the final DEF
   * - ``grid/grid_report.rst`` and its pictures
     - the supply grid report with its drop maps
     - a copy of the committed report
   * - ``spares/spare_cells.csv``
     - the spare cells by cluster, instance, cell and lower-left corner (see `Spare cells`_)
     - ``scripts/spare_list.py`` on the final DEF
   * - ``manifest.txt``, ``manifest.json``
     - SHA-256, size and command of every view, and the hashes of the inputs
     - ``scripts/handoff_manifest.py``

Netlists leave out the cells that carry no signal: bond pads, pad corners, pad fillers and row
fill. Both netlists hold the same 48,199 instances in release 2.2 (r34, r38, r39), 1,608 of them spare
cells, seven of which carry the fix. The board nets, which run from a port to its pad through the
bond pad's own metal, have no routed wire and so no entry in the SPEF, and the 1,065 open outputs of
the unused spare cells and the 28 of the freed cells that drive nothing drive no net at all. The
consumer check counts all 1,132 among the drivers without parasitics (r34, r38, r39).

The ``func`` and ``bist`` SDC views time ``spi_mosi`` from the falling edge of ``spi_sck`` with the
interface guide's 40 ns, and ``spi_cs_n`` from the rising edge. At 10 MHz the path from
``spi_mosi`` to its first flip-flop has +5.900 ns of setup slack at the slow corner and +50.840 ns
of hold slack at the fast corner (r38, ``make check-mosi-path``).

Building and checking the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make handoff``
     - builds every view and the manifest
   * - ``make handoff HANDOFF_SPEF_SOURCE=extract``
     - writes the SPEF from an extraction of the final database with the flow's rules in place of
       sign-off's. That extraction has one nominal model, so every corner gets the same wires.
   * - ``make handoff-repeat``
     - builds the views a second time in ``build/handoff_repeat`` and marks each view in the
       manifest as repeated or not
   * - ``make handoff-check``
     - reads every view as its consumer would, compares the pad list with ``handoff/pad_list.csv``
       and writes ``build/handoff/checks/summary.txt``
   * - ``make handoff-check-cases``
     - plants a moved pin, a grounded supply pin, an input arc 0.1 ns optimistic and the core voltage
       on IOVDD in copies of the views, and shows that the check fails on exactly those four
   * - ``make handoff-record``
     - copies the manifest of the last build to ``handoff/manifest.txt``

The make variables below point the build at another layout. Each has the default shown, so a
plain ``make handoff`` builds the views of ``build/flow/final``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``HANDOFF_FINAL``
     - ``build/flow/final``
     - folder that holds ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``
   * - ``HANDOFF_PARASITICS``
     - ``build/signoff/full/parasitics``
     - sign-off's SPEF of the same layout, one file for each corner
   * - ``HANDOFF``
     - ``build/handoff``
     - folder of the views; the repeat, bad case and checks go beside and inside it
   * - ``HANDOFF_PAD_REFERENCE``
     - ``handoff/pad_list.csv``
     - pad list that the built one must equal, row for row
   * - ``HANDOFF_GRID_DOC``
     - ``doc/grid_report.rst``
     - grid report copied into the views with its pictures
   * - ``HANDOFF_RUN``
     - ``the closing run``
     - run named in the manifest

Give the same variables to every target of one build, for example::

   make handoff handoff-check handoff-check-cases HANDOFF_FINAL=<final folder> \
       HANDOFF_PARASITICS=<sign-off folder>/parasitics HANDOFF=<views folder> HANDOFF_RUN=<run>

The check compares the built ``pads/pad_list.csv`` with ``HANDOFF_PAD_REFERENCE`` and ignores only
the comment line that names the DEF, so a pad list of another layout passes only if every pad,
cell, signal, side and bond pad centre is unchanged.

Every view repeated bit for bit in r10, at the pinned four threads and at one thread, and in r12 at
four threads, where the LEF, netlists, SDC and timing models came out with the same SHA-256 as in
r10. The timing models of 1.1 differ from those of r10 and r12 by the corrections of `Using the
timing models`_; in r15 they repeated bit for bit too. The GDS and
sign-off's SPEF are copies, so they repeat only as long as their sources do. The GDS holds the time
it was streamed, and sign-off's SPEF the time of its extraction, so a new stream or a new sign-off
run changes their SHA-256 even for the same layout. The manifest therefore also gives a hash of
each GDS and SPEF with those dates set aside. A second stream of the r10 DEF, before seal ring and
fill, gave a new SHA-256 and the same hash without dates. The seal ring and fill steps repeat as
well: the final GDS of r12 and one built by the flow of commit b091d84 in another build folder from
the same DEF, both at four threads, have the same hash without dates.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each model was written from ``sdc/model/<mode>.sdc`` and the corner's SPEF, with propagated clocks,
in a session that held that corner alone, so that each model carries its own corner's delays. The
board drivers are left out of the constraints because the
model would count them into every input arc, so you add your own drivers at the board.

Time a model with the same mode constraints, including the 5% derates and the clock uncertainty.
Its clock-to-output arcs carry no derate, and its setup and hold checks hold the chip's internal
paths. The ``func`` and ``bist`` models are identical, because ``test_mode`` reaches only a
synchronizer and changes no port arc.

Three inputs are bounded by a ``set_max_delay -ignore_clock_latency`` in ``func`` and ``bist``:
``spi_cs_n`` and ``rst_n`` into their synchronizers, and ``scan_in[4]`` into the falling-edge
flip-flop of chain 4 in the SPI domain. The layout tool's model writer takes the capture clock's
insertion delay off every input's setup arc, as a clock pin of the model demands, and so also off
these arcs, whose bound leaves that delay out. Such a model reads optimistic by the insertion delay
(up to 2.01 ns in release 1.0). ``scripts/handoff_liberty.py`` therefore shifts each setup arc whose
ends lie under such a bound by the latency that its worst end lost, from the list of ends that the
model session writes. It checks first that the writer's arc is the one that this list predicts,
and fails otherwise. ``rst_n`` also reaches the input of the reset bypass multiplexer, which case
analysis disables and no clock captures, but which the bound still times (up to 0.15 ns worse than
its flip-flops). That budget is put on every bound arc of ``rst_n``, so a single clock's arc of
``rst_n`` can read pessimistic (by 1.721 ns for ``clk_adc`` at the slow corner in r38 and r39) while the port
as a whole agrees with flat timing.

The script also sets the ``voltage_map`` of IOVDD to the pad ring's supply in the kit's pad Liberty
of the corner: 3.0, 3.3 and 3.6 V at the slow, typical and fast corners. VDD keeps the core voltage.

``make handoff-check`` times every port, and every port against every clock, in OpenSTA, with the
model inside a wrapper and flat from the netlist and SPEF, and fails where a model reads more than
0.05 ns optimistic. Without such a bound the two agreed within 0.026 ns in r10 and r15, a
difference that comes from the model's tables and from the layout tool that wrote them, so 0.05 ns
(about twice that) is allowed. On the 1.0 layout
the three inputs' setup slack, flat against model, was as follows (``func``, the same in ``bist``):

.. list-table::
   :header-rows: 1

   * - Input
     - Corner
     - Flat (ns)
     - Model of release 1.0 (ns)
     - Corrected model (ns)
   * - ``spi_cs_n``
     - slow_1p08V_125C
     - 4.187
     - 6.201
     - 4.187
   * - ``scan_in[4]``
     - slow_1p08V_125C
     - 8.367
     - 10.026
     - 8.367
   * - ``rst_n``
     - slow_1p08V_125C
     - 7.613
     - 8.999
     - 7.612
   * - ``spi_cs_n``
     - typ_1p20V_25C
     - 6.248
     - 7.523
     - 6.248
   * - ``scan_in[4]``
     - typ_1p20V_25C
     - 8.818
     - 9.852
     - 8.818
   * - ``rst_n``
     - typ_1p20V_25C
     - 8.352
     - 9.228
     - 8.352
   * - ``spi_cs_n``
     - fast_1p32V_m40C
     - 7.414
     - 8.264
     - 7.414
   * - ``scan_in[4]``
     - fast_1p32V_m40C
     - 9.108
     - 9.763
     - 9.108
   * - ``rst_n``
     - fast_1p32V_m40C
     - 8.800
     - 9.353
     - 8.800

These figures come from run r15 on the 1.0 layout, with the scripts of release 1.1. The models of
release 1.0 (r10, r12) fail the check on these three inputs and on IOVDD. Hold is not affected,
because the constraints false-path hold on all three.

On the layout of release 1.1, run r16 built the views, and ``make handoff-check`` found no failure in
any mode at any corner. No model arc read optimistic by more than 0.05 ns. The only differences over
0.05 ns were the single-clock setup arcs of ``rst_n``, pessimistic by up to 1.022 ns (``clk_adc``,
slow corner), as described above. Hold differed by at most 0.027 ns. Every model gave IOVDD 3.0, 3.3
and 3.6 V and VDD 1.08, 1.20 and 1.32 V at the slow, typical and fast corners, and the built pad list
equalled ``handoff/pad_list.csv`` in all 55 rows. ``make handoff-check-cases`` failed on its four
planted faults alone.

Corners and modes
-----------------

The chip is signed off at three corners. The I/O supply (IOVDD) is 3.0, 3.3 and 3.6 V at the slow,
typical and fast corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Core supply
     - Temperature
     - Standard cells and pads
     - SRAMs
     - Wire capacitance in the SPEF
   * - ``slow_1p08V_125C``
     - 1.08 V
     - 125 C
     - sg13g2_stdcell_slow_1p08V_125C, sg13g2_io_slow_1p08V_3p0V_125C
     - slow_1p08V_125C
     - 1.12 times nominal
   * - ``typ_1p20V_25C``
     - 1.20 V
     - 25 C
     - sg13g2_stdcell_typ_1p20V_25C, sg13g2_io_typ_1p2V_3p3V_25C
     - typ_1p20V_25C
     - nominal
   * - ``fast_1p32V_m40C``
     - 1.32 V
     - -40 C
     - sg13g2_stdcell_fast_1p32V_m40C, sg13g2_io_fast_1p32V_3p6V_m40C
     - fast_1p32V_m55C, the kit's only fast view
     - 0.88 times nominal

Each mode is set by ``scan_mode``, ``test_mode`` and ``scan_en``, with ``rst_n`` handled as the
table shows.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - reset, then high
     - ``clk`` 104.448 MHz, ``adc_clk`` 1.632 MHz, ``spi_sck`` up to 10 MHz
   * - ``bist``
     - 0
     - rising edge, then high
     - 0
     - high
     - ``clk`` 104.448 MHz; ``spi_sck`` to read the results
   * - ``scan_shift``
     - 1
     - 0
     - 1 to shift, 0 to capture
     - held high
     - ``scan_clk`` 25 MHz

Entering each mode on the tester
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Change ``scan_mode`` only while every clock is low, because the three test clock multiplexers are
plain multiplexer cells and switching them on a running clock can cut a pulse short.

``func``
   Hold ``scan_mode``, ``test_mode`` and ``scan_en`` low and drive ``clk``. Pull ``rst_n`` low, which
   resets the chip at once, and release it. The release reaches each clock domain through a
   two-flop synchronizer. Then raise ``spi_cs_n`` before the first frame, because the SPI port reads nothing until it has
   seen ``spi_cs_n`` high after reset. The host interface guide (SPI port) gives the frame timing.

``bist``
   Hold ``scan_mode`` and ``scan_en`` low, ``rst_n`` high and ``clk`` running, and raise
   ``test_mode``. A ``test_mode`` pin that is already high when ``rst_n`` is released also starts
   one run, so a tester can hold it high through reset. Keep ``test_mode`` high for the whole run,
   as the ``bist`` constraints assume. The start can also be written over SPI, see `Memory self-test`_.

``scan_shift``
   With all clocks low, raise ``scan_mode`` and keep it high for the whole scan session. Hold
   ``test_mode`` low and ``rst_n`` high: in scan mode the reset synchronizers are bypassed and
   ``rst_n`` reaches every flip-flop directly. Every flip-flop then runs on ``scan_clk``. Raise
   ``scan_en`` to shift and lower it for capture cycles. After the scan session, stop the clocks,
   lower ``scan_mode`` and reset the chip with ``rst_n``.

Scan chains
-----------

The layout holds six scan chains, stitched by placement. Chain n runs from the pad of ``scan_in[n]``
to the pad of ``scan_out[n]``. The SRAMs lie in no chain and are tested by the memory self-test. Lengths and ends
were read from the r10 layout's chain list and traced through its final netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Shift cycles from ``scan_in`` to ``scan_out``
     - First flip-flop
     - Last flip-flop
   * - 0
     - 1,101
     - 1,101
     - ``u_core.u_cap_bank0.read_data[0]``
     - ``u_core.u_fft.twiddle_re[3]``
   * - 1
     - 1,101
     - 1,101
     - ``u_core.u_fft.twiddle_im_next[2]``
     - ``u_core.u_loader.power[8]``
   * - 2
     - 1,101
     - 1,101
     - ``u_core.u_loader.power[13]``
     - ``u_core.u_correlator.u_search.g_lane[1].u_lane.product_ir[3]``
   * - 3
     - 1,101
     - 1,101
     - ``u_core.u_correlator.u_search.g_lane[1].u_lane.product_rr[3]``
     - ``u_core.u_ldpc.result_tag[1]``
   * - 4
     - 1,100
     - 1,099
     - ``u_core.u_spi.miso_bit`` (falling edge)
     - ``u_core.u_ldpc.entry_q[310]``
   * - 5
     - 1,100
     - 1,100
     - ``u_core.u_ldpc.entry_q[177]``
     - ``u_core.u_msg_ram1.read_data[3]``

That makes 6,604 scan flip-flops. No chain inverts the data from end to end, since each chain holds
an even number of inversions. Chain 4 begins with the one falling-edge flip-flop, so a bit entered
on ``scan_in[4]`` takes half a cycle less and appears on ``scan_out[4]`` one rising edge earlier
than the flip-flop count suggests.

Shift runs at 25 MHz (40 ns). The ``scan_shift`` constraints give the tester's timing at the pins:

.. list-table::
   :header-rows: 1

   * - Pin
     - Timing against the rising edge of ``scan_clk``
   * - ``scan_in[5:0]``, ``scan_en``
     - change from 0 to 16 ns after the edge
   * - ``adc_data``, ``adc_iq``, ``spi_mosi``, ``spi_cs_n``
     - driven like the scan inputs, 0 to 16 ns after the edge
   * - ``scan_out[5:0]``
     - valid from 20 ns after the edge until the next edge; strobe between 20 and 40 ns
   * - ``spi_miso``, ``irq``, ``bist_done``, ``bist_fail``
     - strobe at the end of the cycle

A full load or unload takes 1,101 cycles, 44.04 us at 25 MHz. Capture cycles with ``scan_en`` low
run on ``scan_clk`` too and are timed at 25 MHz in the ``scan_shift`` mode, not at the functional
clock rate. Every clock gate takes ``scan_en`` as its test enable, so all gated clocks run while you
shift. No ATPG patterns come with these views.

Spare cells
-----------

Release 2.1 carries 67 clusters of spare cells in its base layers for a fix in metal and via layers
alone: 1,608 cells and 21,882 um2, listed by cluster, instance, cell and lower-left corner in
``handoff/spare_cells.csv`` (and ``spares/spare_cells.csv`` among the views). The clusters sit on a
grid of about 210 um over the core, with one more in each channel between the capture banks and one
between the message RAMs, so no placed cell lies farther than 240 um (Manhattan) from one. Each
cluster holds two sg13g2_inv_2, two sg13g2_nand2_1, two sg13g2_nor2_1, one each of sg13g2_and2_1,
sg13g2_or2_1, sg13g2_xor2_1, sg13g2_a21oi_1 and sg13g2_o21ai_1, two sg13g2_mux2_1, one
sg13g2_buf_4, two sg13g2_sdfrbpq_1, two sg13g2_antennanp diodes, one sg13g2_tiehi and five
sg13g2_tielo.

The instances are named ``spare_NN_<cell>_<serial>`` with the cluster number NN. Their inputs are
tied to the cluster's tie cells, low except the flip-flops' RESET_B, which is tied high, and their
outputs are open. The spare flip-flops are clocked by the core clock tree and lie in no scan chain,
so a scan pattern never loads them and they draw clock power (about 1.1 mW with their share of the
tree in run r27). To use a spare, cut the tie connection of each input that the fix needs, wire the
input to its signal and the output to its loads, and keep the flip-flop's scan enable and scan input
tied. A cluster's diodes serve only that cluster's spare inputs. A long fix net needs its gate-side
runs to climb to their joining layer near the gate, and its GDS checked with the strict antenna deck
(``make check-antenna-strict``), because the kit's deck counts a driver that only a higher metal
joins.

Release 2.2 took seven spares for its fix: ``spare_49_buf_4_21``, ``spare_49_inv_2_8`` and
``spare_49_inv_2_9`` of cluster 49, ``spare_40_buf_4_21``, ``spare_40_inv_2_8`` and
``spare_40_inv_2_9`` of cluster 40, and ``spare_48_inv_2_9`` of cluster 48. ``handoff/spare_cells.csv``
lists the 1,601 that are left. Cluster 40 has no inverter or buffer left. The fix also freed 52 cells
of release 2.1's SIC_WORD decode; 28 of them drive nothing, with their outputs unconnected and their
inputs still driven, and 24 drive only those. They are not spares and are not listed.

Memory self-test
----------------

The self-test runs March C- (ten operations per word) on all nine SRAMs at once and reports each
memory in its own fail bit. It sweeps the 1,024 addresses of the largest memories, and each smaller
memory takes part only while the address lies inside it, so all nine finish together.

Start it by a rising edge of ``test_mode`` or by writing 0x100 (COMMAND bit 8) to COMMAND (0x003)
over SPI. The start is accepted only while the sequencer and every unit are idle and no SPI access
to the result table is under way. The host interface guide (Memory self-test) gives the rules in
full.

The run lasts 10,264 core cycles from the clock edge that accepts the start to the rise of
``bist_done``, which is 98.27 us at 104.448 MHz. A ``test_mode`` edge adds three cycles for its
synchronizer and request register, so ``bist_done`` rises about 98.30 us after the first clock edge
that sees ``test_mode`` high. The count follows from the controller's RTL: eight cycles to enter,
10 x 1,024 march operations, eight cycles to drain the reads and eight to leave. A simulation of the
controller alone with behavioural memories gave the same 10,264 cycles, and a fault planted in any
one memory set only that memory's fail bit (r10). Allow at least 100 us before you read the result.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Words x bits
     - March operations
     - Fail bit in BIST_STATUS
   * - ``u_core.u_cap_bank0``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 1,024 x 32
     - 10,240
     - 8
   * - ``u_core.u_cap_bank1``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 1,024 x 32
     - 10,240
     - 9
   * - ``u_core.u_cap_bank2``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 1,024 x 32
     - 10,240
     - 10
   * - ``u_core.u_cap_bank3``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 1,024 x 32
     - 10,240
     - 11
   * - ``u_core.u_pilot_ram``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 1,024 x 32
     - 10,240
     - 12
   * - ``u_core.u_llr_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - 5,120
     - 13
   * - ``u_core.u_msg_ram0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - 5,120
     - 14
   * - ``u_core.u_msg_ram1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - 5,120
     - 15
   * - ``u_core.u_result_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256 x 32
     - 2,560
     - 16

Read the result in either of two ways:

* At the pins: ``bist_done`` rises when the run ends and stays high until the next start.
  ``bist_fail`` is high if any memory failed. Both are cleared by the next accepted start.
* Over SPI: BIST_STATUS (0x019) holds done (bit 0), fail (bit 1), refused (bit 2), running (bit 3)
  and the fail bit of each memory (bits 8 to 16, as in the table). IRQ_STATUS bit 2 is set at the
  end of the run.

The test leaves every word of every memory at 0, so the result table is cleared. The data
backgrounds are solid 0 and 1, so faults that only a checkerboard pattern inside a word would show
are not targeted. The test runs at the functional clock rate, and the ``bist`` mode times its paths
at all three corners.

Power and grid
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power in the peak workload's window, ``func`` at the slow corner
     - 37.96 mW (internal 30.03, switching 7.86, leakage 0.07); SRAMs 13.14 mW, clock 6.64 mW,
       pads 0.01 mW
     - r34
   * - the same at 1.25 times, the grid's design point
     - 47.45 mW
     - r34
   * - static drop at 1.25 times, against 2% of 1.08 V
     - 0.305% (3.30 mV) on the worst net (``doc/grid_report.rst``)
     - r39
   * - worst supply current density at 1.25 times
     - 28.5% of 70% of the LEF limit (VDD, a Metal1 grid wire); worst via 51.1% read per um2 of cut
       (VDD, Via1)
     - r39

The core takes its supply through six VDD and six VSS pads, two of each on the north and south
edges and one of each on the east and west. IOVDD and IOVSS have two pads each. The grid report
(``grid/grid_report.rst``) describes the rings, mesh and straps and shows the drop maps.

Bonding
-------

All 55 bond pads are 70 um square, with their centres 105 um in from the die edge. Their centres
lie at least 95 um apart (east edge, 25 um between pads), 117 um on the west, 166 um on the north
and 249 um on the south. ``pads/pad_list.csv`` gives every bond pad centre in um from the die's
lower left corner.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Signals, in order
     - Supplies
   * - west (south to north)
     - 17
     - ``adc_data[0]`` to ``adc_data[11]``, ``adc_iq``, ``adc_clk``
     - VDD and VSS after ``adc_data[6]``, IOVSS last
   * - north (west to east)
     - 12
     - ``clk``, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``
     - two VDD, two VSS, IOVDD last
   * - east (south to north)
     - 21
     - ``bist_fail``, ``bist_done``, ``test_mode``, ``scan_out[5:0]``, ``scan_in[5:0]``,
       ``scan_en``, ``scan_mode``, ``scan_clk``
     - IOVDD first, VSS and VDD between ``scan_out[0]`` and ``scan_in[5]``
   * - south (west to east)
     - 5
     - none
     - VSS, VDD, IOVSS, VSS, VDD

Bond every supply pad. The supply pads of one kind are joined on the chip by the pad ring's rails
and by the core rings, but each pad carries its share of the current, and the drop figures above
assume all twelve core pads. Inputs use sg13g2_IOPadIn and outputs the push-pull
sg13g2_IOPadOut16mA, specified into 10 pF. ``spi_miso`` is driven at all times and is low while
``spi_cs_n`` is high, so a host bus shared with other devices needs its own MISO input for this
chip or a buffer on the board enabled by ``spi_cs_n``.

Known limits and open items
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - the kit's extra DRC rules
     - not run by a release run, which leaves them out at over 10,000 cells; they passed in the
       recording runs r13 (release 1.0), r16 (release 1.1), r24 (release 2.0), r29 (release 2.1) and
       r35 (release 2.2)
     - r13, r16, r24, r29, r35
   * - timing models of release 1.0 read optimistic on the three ``-ignore_clock_latency`` bounds
     - up to 2.01 ns on ``spi_cs_n`` at the slow corner; corrected in 1.1 (r15)
     - r10, r12, r15
   * - timing models of release 1.0 give IOVDD the core voltage in their ``voltage_map``
     - 1.08, 1.20 and 1.32 V where the pads run at 3.0, 3.3 and 3.6 V; corrected in 1.1 (r15)
     - r10, r15
   * - a single clock's setup arc of ``rst_n`` in the 1.1 models
     - up to 1.022 ns pessimistic, as it carries the bypass multiplexer's budget
     - r15, r16
   * - ATPG patterns and fault coverage
     - not produced
     - none
   * - a flow for metal-only fixes with the spare cells
     - release 2.2's ECO scripts (``doc/eco.rst``) serve its own fix; no general flow exists
     - r32, r34
   * - power with the SRAM clock pins counted by accesses
     - 46.04 mW, over the 45.0 mW goal, which sign-off's 37.96 mW meets
     - r34

For release 2.2, sign-off passed every check on its release bars in r39
(``runs/r39_release_signoff_2_2.rst``), with the ring's TopMetal2 sides 5 um apart, before it in r38
on a9db079, with the corrected SPI input delay, and in r34 on 500dab7, with worst setup slack +0.749 ns and worst hold slack +0.083 ns, as for release 2.1
in r28. For release 1.1, sign-off passed every check in r16 (``runs/r16_eco_record_signoff.rst``) and on its
release bars in r17 (``runs/r17_release_signoff_1_1.rst``). Worst setup slack is +0.557 ns (the
``bist_fail`` output) and worst hold slack +0.048 ns. For release 1.0, r12 passed every check on its
release bars, with worst setup slack +0.827 ns and worst hold slack +0.049 ns. The metal density of the core, open after r11, closed with the core fill: no window of
800 um is under the 25% minimum, the worst being 35.2% on Metal2.
