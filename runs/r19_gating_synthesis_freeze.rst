r19: first synthesis of release 2.0 and the outline at RTL freeze
=================================================================

Release 2.0 gates the clocks of registers that hold. The first synthesis with clock gating on
release 1.1's RTL inferred no gate at all, and the cause lay in the design's structure and its
constraints, not in the gate cell. This run records the two causes, the fixes, the first netlist
with gates and the placement from which the outline was set. It ran in the working build folder
between commits 45ddf96 and 1fadffc, four threads.

Cause and fix
-------------

With the gate freed for gating and ``set_clock_gating`` on, synthesis of the whole chip reported::

    module cdr_seek_chip: no clock gates: no enable can be taken

Small test designs showed that synthesis gates a register's clock only where it traces that clock
to a port through buffers and clock gates. A multiplexer in the clock path, as a kit cell or as
logic, stops the trace, and the test clock multiplexers put one in front of every register. The
three multiplexers moved from the core to the chip top, and the core is synthesized on its own
with its clocks at its ports. The chip synthesis then reads the core's netlist.

The core then got 6 gates for 37 bits. Taking the constraints apart showed two more causes.
Synthesis keeps the multiplexer of every enable whose registers are reset over a path with a
timing exception (the ``rst_n`` bounds), and of every register whose reset an untimed input reaches
(``scan_mode``, which selects every reset bypass and had only case analysis). The ``rst_n`` bounds
moved into ``constraints/reset.sdc``, which the layout and sign-off modes read and the core
synthesis does not, and the core synthesis times ``rst_n`` and ``scan_mode`` as plain inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.1 (r16)
     - Release 2.0, this run
   * - Register clock gates inferred
     - none
     - 633, for 4,568 of 6,604 flip-flops
   * - Bits left out
     - \-
     - 210 in banks under 4 bits; 25 keep a multiplexer beside their gate
   * - Logic cells of the chip netlist (buffers and ties aside)
     - 44,237
     - 38,318
   * - Chip netlist cells and area with pads and SRAMs
     - 47,384, 2,697,800 um2
     - 40,081, 2,646,279 um2
   * - Gates whose test enable the scan stage connects to ``scan_en``
     - \-
     - 633
   * - Placed standard-cell area after placement repair, on the 1.x core of 1,905.12 um
     - 832,470 um2 at the 1.x freeze
     - 783,425 um2 (54.8% of the rows with the macros)
   * - Worst setup slack after placement repair
     - \-
     - +0.958 ns

The outline follows the rule of the specification: (783,425 + 1,200,709) / 0.56 = 3,543,096 um2,
a side of 1,882.31 um, rounded up to 1,882.56 um on the site grid. The die is 2,612.56 um. On that
outline the placed design filled 56.1% of the rows (782,888 um2 of cells), and the floorplan
check passed.

What was not run
----------------

The freeze was declared after this pass had reached placement repair on the 1.x outline, not after
a full pass to routing and sign-off on it, because the outline only needs the placed area. The first
routed pass was made on the new outline (run r20). The synthesis rule that fails without a gate was
seen to fail on a bad input: with ``GATE_MIN_BITS=100000`` it stopped with "no clock gate
inferred".
