Timing constraints
==================

The chip is timed in three modes, each with its own SDC in ``constraints/``. The functional clocks,
port budgets and crossings are shared by the ``func`` and ``bist`` modes and live in
``constraints/functional.sdc``, which both mode files source after their case analysis. The layout
flow uses ``constraints/flow.sdc``, which adds to the functional constraints what the flow needs to
build the scan enable tree and repair shift paths. You read every file from the project's root.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - ``scan_mode``
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - Clocks
   * - ``func``
     - ``func.sdc``
     - 0
     - 0
     - 0
     - free
     - ``clk_core``, ``clk_adc``, ``clk_spi``
   * - ``bist``
     - ``bist.sdc``
     - 0
     - 1
     - 0
     - free
     - ``clk_core``, ``clk_adc``, ``clk_spi``
   * - ``scan_shift``
     - ``scan_shift.sdc``
     - 1
     - 0
     - free
     - 1
     - ``clk_scan``
   * - layout flow
     - ``flow.sdc``
     - 0
     - free
     - free
     - free
     - ``clk_core``, ``clk_adc``, ``clk_spi``

Each clock is created on its pin, so its latency through the input pad and the test clock mux
counts. In ``scan_shift`` the tester holds ``rst_n`` high, because the reset synchronizers are
bypassed in scan mode and ``rst_n`` reaches every flip-flop directly.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ns)
   * - ``clk_core``
     - ``clk``
     - 9.574
   * - ``clk_adc``
     - ``adc_clk``
     - 612.745
   * - ``clk_spi``
     - ``spi_sck``
     - 100.0
   * - ``clk_scan``
     - ``scan_clk``
     - 40.0

Every clock has 0.3 ns of setup and 0.05 ns of hold uncertainty. Cells and nets have derates of 5%
early and late. Every output drives 10 pF, and every input is driven by sg13g2_buf_4.

Ports
-----

Port delays are pin timing, against the clock at its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``adc_data[*]``, ``adc_iq``
     - func, bist
     - ``clk_adc``
     - 0 to 275
     -
   * - ``spi_mosi``, ``spi_cs_n``
     - func, bist
     - ``clk_spi``
     - 0 to 40
     -
   * - ``spi_miso``
     - func, bist
     - ``clk_spi``
     -
     - 0 to 35
   * - ``irq``, ``bist_done``, ``bist_fail``
     - func, bist
     - ``clk_core``
     -
     - 0
   * - ``scan_in[*]``
     - func, bist
     - ``clk_core``
     - 0
     -
   * - ``scan_out[*]``
     - func, bist
     - ``clk_core``
     -
     - 0
   * - ``scan_in[*]``, ``scan_en``
     - scan_shift
     - ``clk_scan``
     - 0 to 16
     -
   * - ``scan_out[*]``
     - scan_shift
     - ``clk_scan``
     -
     - 0 to 20
   * - ``adc_data[*]``, ``adc_iq``, ``spi_mosi``, ``spi_cs_n``
     - scan_shift
     - ``clk_scan``
     - 0 to 16
     -
   * - ``spi_miso``, ``irq``, ``bist_done``, ``bist_fail``
     - scan_shift
     - ``clk_scan``
     -
     - 0 to 20

The status outputs are levels that the host reads without a clock of this chip. An output delay of 0
against ``clk_core`` makes each settle within one core period, pad included. Outside scan mode
``scan_in`` reaches only the scan data pins of the chain heads and ``scan_out`` carries the chain
tails, so they are held to the same bound. In ``scan_shift`` the functional pins are driven and
strobed by the tester like the scan pins.

The MISO path starts on the falling edge of SCK and must meet the host's rising edge 35 ns before the
next period ends, which leaves 15 ns for input pad, clock tree, clock-to-output and the 10 pF output
pad. The ADC bus is captured on the rising edge of ``adc_clk``. With a minimum input delay of 0 ns,
its hold equals the clock's latency from the pin, so those inputs need delay cells after the clock
tree.

Crossings and asynchronous inputs
---------------------------------

Every path between functional clocks, and every asynchronous input, is bounded by
``set_max_delay -ignore_clock_latency`` of one core period (9.574 ns) with ``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Reason
   * - ``rst_n``
     - ``clk_spi``
     - a crossing of its own, because SCK stops while ``spi_cs_n`` is high and no synchronizer can
       release the SPI domain (it leaves reset at least 100 ns before the first SCK edge)
   * - ``rst_n``
     - ``clk_core``, ``clk_adc``
     - asserts asynchronously and is released through a synchronizer in each domain
   * - ``clk_adc``
     - ``clk_core``
     - holding register taken on a synchronized toggle (qualified crossing)
   * - ``clk_core``
     - ``clk_adc``
     - ADC domain reset and control through its own synchronizer
   * - ``clk_spi``
     - ``clk_core``
     - SPI request words and ``spi_cs_n`` taken on synchronized strobes
   * - ``clk_core``
     - ``clk_spi``
     - read data held through the turnaround byte before it is shifted out

No logic joins the ADC and SPI domains, so ``func`` and ``bist`` carry no bound between them. The
flow adds one in each direction, because the scan chains cross every domain and the flow times shift
paths on the functional clocks while ``scan_en`` is free.

``spi_cs_n`` is both a clocked input of the SPI domain (40 ns after SCK) and the input of a core
synchronizer. The bound from ``clk_spi`` to ``clk_core`` counts the 40 ns input delay too, so the
path from ``spi_cs_n`` to the first stage of that synchronizer misses the bound by about 31 ns in
``func`` and ``bist``, whatever the layout does. The flow SDC sets that one path false for setup so
that repair does not work on it. Sign-off slack will report it until the constraint or the design
changes.

Layout flow constraints
-----------------------

``flow.sdc`` selects the functional clocks and leaves ``scan_en`` and ``test_mode`` free, so that
the flow builds and times the ``scan_en`` tree and sees shift paths. ``scan_en`` and ``scan_in`` get
an input delay of 3.83 ns against ``clk_core``, the shift budget of 16 ns in 40 ns scaled to the core
period. ``test_mode`` is bounded like a crossing. Synthesis reads the same file.
