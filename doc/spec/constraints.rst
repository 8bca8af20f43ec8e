Timing constraints
==================

The chip is timed in three modes, each with its own SDC in ``constraints/``. The functional clocks,
port budgets and crossings are shared by the ``func`` and ``bist`` modes and live in
``constraints/functional.sdc``. The bounds of the reset input live in ``constraints/reset.sdc``.
Both mode files source the two after their case analysis. The layout flow and the chip synthesis use
``constraints/flow.sdc``, which sources the same two files and adds what the flow needs to build the
scan enable tree and repair shift paths. The core synthesis uses ``constraints/core_synth.sdc``
(Core synthesis below). You read every file from the project's root.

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
   * - layout flow, chip synthesis
     - ``flow.sdc``
     - 0
     - free
     - free
     - free
     - ``clk_core``, ``clk_adc``, ``clk_spi``
   * - core synthesis
     - ``core_synth.sdc``
     - 0
     - free
     - free
     - input of ``clk_core``
     - ``clk_core``, ``clk_adc``, ``clk_spi``

Each clock is created on its pin, so its latency through the input pad and the test clock mux
counts. In the core synthesis the same commands create each clock on the core's port, behind its
multiplexer. In ``scan_shift`` the tester holds ``rst_n`` high, because the reset synchronizers are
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
   * - ``spi_mosi``
     - func, bist
     - ``clk_spi``, falling edge
     - 0 to 40
     -
   * - ``spi_cs_n``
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
     - 0

The status outputs are levels that the host reads without a clock of this chip. An output delay of 0
against ``clk_core`` makes each settle within one core period, pad included. Outside scan mode
``scan_in`` reaches only the scan data pins of the chain heads and ``scan_out`` carries the chain
tails, so they are held to the same bound. In ``scan_shift`` the functional inputs are driven by
the tester like the scan inputs. The functional outputs carry no scan data and are strobed at the end
of the shift cycle, so their output delay is 0. ``spi_miso`` comes from the one falling-edge
flip-flop and would not meet the 20 ns budget of the scan outputs.

The host changes ``spi_mosi`` after the falling edge of SCK, so its input delay counts from that
edge. At 10 MHz the data reaches the pin 10 ns before the rising edge that samples it, which leaves
10 ns for the input pad, the wire and the setup of the first SPI flip-flop. Release 2.2 meets it
with 5.900 ns of setup slack at the slow corner and 50.840 ns of hold slack at the fast corner (run
r38). ``spi_cs_n`` falls at least 100 ns before the first rising edge, so its 40 ns count from the
rising edge.

The MISO path starts on the falling edge of SCK and must meet the host's rising edge 35 ns before the
next period ends, which leaves 15 ns for input pad, clock tree, clock-to-output and the 10 pF output
pad. The ADC bus is captured on the rising edge of ``adc_clk``. With a minimum input delay of 0 ns,
its hold equals the clock's latency from the pin, so those inputs need delay cells after the clock
tree.

Crossings and asynchronous inputs
---------------------------------

Every path between functional clocks, and every asynchronous input, is bounded by
``set_max_delay -ignore_clock_latency`` of one core period (9.574 ns) with ``set_false_path -hold``.
The two bounds of ``rst_n`` stand in ``reset.sdc``, and the others in ``functional.sdc``.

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

``spi_cs_n`` also feeds a core synchronizer, and a second launch on the falling edge of SCK with no
board delay bounds the path from its pad to that synchronizer by one core period.

Layout flow constraints
-----------------------

``flow.sdc`` selects the functional clocks and leaves ``scan_en`` and ``test_mode`` free, so that
the flow builds and times the ``scan_en`` tree and sees shift paths. ``scan_en`` and ``scan_in`` get
an input delay of 3.83 ns against ``clk_core``, the shift budget of 16 ns in 40 ns scaled to the core
period. ``test_mode`` is bounded like a crossing. The chip synthesis reads the same file.

Release 2.2 keeps release 2.1's layout, so synthesis and the layout stages rebuild it from the
constraints that built it, in ``constraints/release_2_1``. They time ``spi_mosi`` from the rising
edge of SCK and are otherwise the same. Sign-off, the project's own timing checks and the hand-off
views read the constraints above.

Core synthesis
--------------

The core is synthesized on its own, with its clocks at its ports, so that synthesis can gate its
registers (:doc:`clocks`, "Register gates"). ``core_synth.sdc`` holds ``scan_mode`` at 0, sources
``functional.sdc`` and differs from the flow constraints in these points:

* ``rst_n`` is timed as a plain input of ``clk_core`` with an input delay of 0, and ``reset.sdc``
  is not read. Synthesis keeps the multiplexer of every enable whose registers are reset over a path
  with a timing exception, and the bounds of ``rst_n`` are such exceptions. They apply to the layout
  and to sign-off.
* ``scan_mode`` gets an input delay of 0 against ``clk_core``, although case analysis holds it at 0.
  It selects every reset bypass, and synthesis gates no register whose reset an untimed input
  reaches.
* ``test_mode`` is bounded like a crossing, as in the flow.
* Every output loads 0.01 pF, because the core's outputs drive the core-side pins of the pads and
  not the board.
* ``set_clock_gating_check -setup 1.3`` holds every inferred gate's enable to its budget (next
  section).

Clock gate enables
------------------

The latch of a gate closes at the rising edge of its clock. The gate sits above its sinks in the
tree, so its clock arrives earlier than theirs by its own delay and that of any buffer below it. An
enable launched by a flip-flop of the same tree therefore has less than a period:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - core clock period
     - 9.574
   * - setup uncertainty
     - -0.3
   * - gate clock to sinks, 16 flip-flops or fewer on the kit's one gate size
     - -0.7
   * - setup of the gate (Liberty)
     - -0.2
   * - 5% OCV on the data path and on both clock paths
     - -0.6
   * - enable budget, clock-to-output included
     - 7.8

In the core synthesis the clocks are ideal, so the gating check's setup of 1.3 ns stands for the
gate-to-sink delay and the OCV. The gate's own setup comes from its Liberty, and the uncertainty from
``functional.sdc``. An enable that misses the budget keeps its multiplexer. Banks above 16
registers are split to 16 or fewer in any case. The mode files set no gating check of their own.
Sign-off times setup and hold of every gate's enable in every mode and corner. The gate slack
report (``make gate-slack``) writes those figures for each gate and the enable's arrival after its
launching edge, and fails if any enable on the core clock arrives later than 7.8 ns at the slow
corner.
