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

``cdr_seek_core`` puts each functional clock through a ``cdr_clock_mux`` that selects ``scan_clk``
while ``scan_mode`` is 1. The wrapper instantiates the kit cell sg13g2_mux2_1, so synthesis keeps a
known cell at the root of each tree.

.. list-table::
   :header-rows: 1

   * - Instance
     - ``select`` = 0
     - ``select`` = 1
     - Drives
   * - ``u_clock_mux_core``
     - ``clk``
     - ``scan_clk``
     - core clock tree
   * - ``u_clock_mux_adc``
     - ``adc_clk``
     - ``scan_clk``
     - ADC domain of ``u_capture``
   * - ``u_clock_mux_spi``
     - ``spi_sck``
     - ``scan_clk``
     - ``u_spi``

Clock gates
-----------

``cdr_clock_gate`` wraps the kit's latch-based gate sg13g2_slgcp_1. Its ports are ``clk``,
``enable``, ``test_enable`` and ``gated_clk``. The latch takes ``enable`` while ``clk`` is low, so
the enable can come from flip-flops of the same clock and take effect at the next rising edge.
Every gate has ``scan_en`` as test enable, so all gated clocks run during scan shift.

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
registers of the wrappers run on the ungated core clock.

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
