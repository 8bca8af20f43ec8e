Clocks, resets and test modes
=============================

The chip has three functional clocks and one test clock. The core clock runs every unit and the
host side. The ADC clock runs only the ADC input and holding registers inside ``cdr_capture``, and
the SPI clock only the shift register and bit counter of ``cdr_spi``. The ADC and SPI clocks are
asynchronous to the core, and every path between domains is a synchronized or qualified crossing.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Runs
   * - ``clk_core``
     - ``clk``
     - 9.574 ns (104.448 MHz)
     - everything but the two below
   * - ``clk_adc``
     - ``adc_clk``
     - 612.745 ns (1.632 MHz)
     - ADC input and holding registers
   * - ``clk_spi``
     - ``spi_sck``
     - 100 ns at most (10 MHz)
     - SPI shift register and bit counter
   * - ``clk_scan``
     - ``scan_clk``
     - 40 ns (25 MHz)
     - every flip-flop, in scan mode only

Test clock multiplexers
-----------------------

The chip top ``cdr_seek_chip`` puts each functional clock through a ``cdr_clock_mux`` between its
input pad and the core. The multiplexer selects ``scan_clk`` while ``scan_mode`` is 1. The wrapper
instantiates the kit cell sg13g2_mux2_1, so synthesis keeps a known cell at the root of each tree.
The core's clock ports ``clk``, ``adc_clk`` and ``spi_sck`` therefore carry the selected clocks,
and the core has no ``scan_clk`` port.

.. list-table::
   :header-rows: 1

   * - Instance
     - ``select`` = 0
     - ``select`` = 1
     - Drives core port
   * - ``u_clock_mux_core``
     - ``clk``
     - ``scan_clk``
     - ``clk``, the core clock tree
   * - ``u_clock_mux_adc``
     - ``adc_clk``
     - ``scan_clk``
     - ``adc_clk``, the ADC domain of ``u_capture``
   * - ``u_clock_mux_spi``
     - ``spi_sck``
     - ``scan_clk``
     - ``spi_sck``, ``u_spi``

The multiplexers stand outside the core because synthesis infers a register clock gate only where it
can trace the register's clock to a port of the design that it synthesizes. It traces through
buffers and clock gates but not through a multiplexer. The core is therefore synthesized on its own,
with every clock at a port. Release 1.x had the multiplexers inside ``cdr_seek_core``.

Clock gates
-----------

Every clock gate is the kit's latch-based gate sg13g2_slgcp_1. The latch takes the enable while the
clock is low, so the enable can come from flip-flops of the same clock and take effect at the next
rising edge. The unit and memory gates are instantiated in the RTL, and the register gates are
inferred by synthesis. Every gate has ``scan_en`` as its test enable, so every gated clock runs
during scan shift and every flip-flop shifts.

Unit and memory gates
~~~~~~~~~~~~~~~~~~~~~

``cdr_clock_gate`` wraps the gate. Its ports are ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. The core holds 24 of them: six unit gates and two in each of the nine memory
wrappers.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clocks
     - Enable
   * - ``u_gate_capture``
     - ``u_capture`` (core side)
     - sequencer, capture enable
   * - ``u_gate_fft``
     - ``u_fft``
     - sequencer, FFT enable
   * - ``u_gate_correlator``
     - ``u_correlator``
     - sequencer, correlator enable
   * - ``u_gate_loader``
     - ``u_loader``
     - sequencer, loader enable
   * - ``u_gate_mer``
     - ``u_mer``
     - sequencer, MER enable
   * - ``u_gate_ldpc``
     - ``u_ldpc``
     - sequencer, LDPC enable
   * - ``u_macro_gate`` in each memory wrapper
     - the macro's A_CLK and A_BIST_CLK
     - an access on the wrapper's port, or ``bist_active``
   * - ``u_read_gate`` in each memory wrapper
     - the read data register
     - a read in the previous cycle

The sequencer raises a unit's enable at least one cycle before the unit's start pulse and lowers it
after the unit's done pulse. The host side, ``cdr_mbist``, the synchronizers and the small control
registers of the wrappers have no unit gate. Their register banks get register gates like any
others.

Register gates
~~~~~~~~~~~~~~

The kit has no flip-flop with an enable, so a register that holds its value is otherwise a
flip-flop behind a feedback multiplexer, clocked in every cycle. The core synthesis replaces that
multiplexer by a clock gate under these rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - gate cell
     - sg13g2_slgcp_1 only. The kit's Liberty marks both latch-based gates dont_use, and the core
       synthesis frees sg13g2_slgcp_1 alone, so sg13g2_lgcp_1 stays barred.
   * - smallest bank
     - 4 registers that share an enable
   * - registers behind one gate
     - 16 at most, and larger banks are split
   * - enable arrival
     - within the enable budget of 7.8 ns (:doc:`constraints`, "Clock gate enables")
   * - test enable
     - ``scan_en``

A register keeps its multiplexer where its bank is smaller than 4 registers, or where its enable
arrives late or has no timing. A register gate can sit behind a unit gate. The core synthesis fails
if it infers no gate at all. The chip synthesis reads the core's netlist with every gate in it, and
adds no gate of its own.

Synthesis builds a gate's enable from the register's whole load condition, so a synchronous clear is
part of the enable and a closed gate never blocks it. Asynchronous resets reach the flip-flops
directly.

Synthesis ties the test enable (SCE) of every gate that it infers low. The scan stage of the layout
flow leaves a gate whose SCE is already on the ``scan_en`` net behind the pad as it is, connects
every gate whose SCE is on a tie-low net to that net, and stops with an error on a gate whose SCE is
on any other net.

The first core synthesis of release 2.0 inferred 633 gates in front of 4,568 register bits, of which
25 keep a multiplexer as well. It left 210 bits ungated in banks below the minimum, and none for a
late or untimed enable. With the 24 instantiated gates, the chip netlist holds 657 gates for its
6,604 flip-flops. The scan stage of the same pass connected ``scan_en`` to all 633 inferred gates.

Resets
------

``rst_n`` is asynchronous and active low. It is released into each clocked domain through a
synchronizer, and each domain can also be reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released
     - Resets
   * - core
     - ``rst_n``
     - two core clock edges after ``rst_n`` rises (``u_reset_sync_core``)
     - register file, result table port, ``cdr_mbist``, memory wrappers, synchronizers, and
       through the datapath reset every unit
   * - ADC
     - ``rst_n`` or CONTROL.adc_reset
     - two ADC clock edges after both clear (``u_reset_sync_adc``)
     - ADC input and holding registers of ``u_capture``
   * - datapath
     - core reset, CONTROL.datapath_reset, or BIST running
     - at the first core clock edge after all three clear
     - ``u_capture`` (core side), ``u_fft``, ``u_correlator``, ``u_loader``, ``u_mer``,
       ``u_ldpc``, ``u_sequencer``
   * - SPI
     - ``rst_n`` low, ``spi_cs_n`` high, or the SPI port not yet armed
     - when ``spi_cs_n`` falls with the port armed
     - ``u_spi``

The datapath reset comes from a flip-flop on the core clock, so its release is synchronous and it
reaches every unit from one driver. The register file and the result table keep their contents
through it.

The SPI reset is released without a synchronizer. SCK is stopped while ``spi_cs_n`` is high, so
no SPI flip-flop is clocked near the release, and the release is listed as a crossing of its own in
the constraints. The register file arms the port once it has seen ``spi_cs_n`` high through a
synchronizer after the core reset, so a frame that is under way while ``rst_n`` rises is ignored to
its end. The request registers of ``u_spi``, which hold a request across the end of a frame, are
reset by ``rst_n`` alone.

``cdr_capture`` synchronizes the ADC reset into the core itself, so that a reset of either domain
alone neither creates nor repeats a sample.

Synchronizers
-------------

``cdr_sync`` is a two-flop synchronizer with the ports ``clk``, ``rst_n``, ``d[WIDTH-1:0]`` and
``q[WIDTH-1:0]``. Use it only for levels that change at most once in two cycles of the receiving
clock, or for one bit of a toggle. It resets to 0.

``cdr_reset_sync`` asserts ``rst_sync_n`` at once when ``rst_n`` falls and releases it through two
flip-flops of its clock. With ``scan_mode`` = 1 it passes ``rst_n`` straight through.

The register file synchronizes ``spi_cs_n`` and the ``test_mode`` pin to the core clock with
``cdr_sync``. A rising edge of the synchronized ``test_mode`` is a BIST request, handled like a BIST
start written over SPI. If the pin is already high when the core reset ends, that counts as a
rising edge, so a tester that holds ``test_mode`` high through reset gets one BIST run after reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk_core``, ``clk_adc``, ``clk_spi``
   * - ``scan_shift``
     - 1
     - 0
     - shift and capture
     - ``clk_scan``
   * - ``bist``
     - 0
     - 1
     - 0
     - ``clk_core``, ``clk_adc``, ``clk_spi``

In scan mode every flip-flop runs on ``scan_clk``, the reset synchronizers and the datapath reset
flip-flop are bypassed, so ``rst_n`` reaches every flip-flop directly, and CONTROL.adc_reset is
kept off the ADC reset. The SPI reset follows ``rst_n`` alone. ``scan_in`` is unread and
``scan_out`` is tied low in the RTL, because the six chains are stitched in the layout.
