Design review
=============

The plan was reviewed twice before the RTL was written, by reviewers who read only the
requirements and the plan and worked concrete cases through it. Each row gives the failing case, its
severity, the fix that the design carries, and the test or run that covers it. Bench runs are named
by their plusargs (``test=...``) as in the verification section.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - BIST started during the peak workload meets functional owners that still hold A_MEN high,
       which breaks the macros' rule around A_BIST_EN, and March C- then erases live data.
     - serious
     - BIST is granted only while the sequencer is idle and every unit has released its memories,
       otherwise refused with a flag. It holds the datapath in reset while it runs. Each wrapper
       holds A_MEN and A_BIST_MEN low in the cycle before and after an A_BIST_EN edge. The result
       table is cleared by BIST, as the interface guide says.
     - ``test=bist`` (refused during traffic, passes afterwards); wrapper assertion on the enable
       rule in every run
   * - R2
     - A reset of the ADC domain alone makes the sample toggle change, so the core takes a false
       sample; a core reset alone retakes a stale one.
     - serious
     - The ADC reset is synchronized into the core. While it is asserted, for the synchronizer's
       depth after it, on release of a core reset and at every start, the core copies the
       synchronized toggle into its last-seen register without sampling. Acquisition restarts.
     - ``test=resets`` (ADC reset with the flag at 0 and at 1, core reset, a sample in the first
       cycle after each)
   * - R3
     - An SPI read at 10 MHz cannot bring core data back within half an SCK period.
     - serious
     - One turnaround byte (800 ns) between address and data; read data is a qualified crossing
       enabled by a synchronized acknowledge.
     - ``test=spi`` (10 MHz, random phase to the core clock)
   * - R4
     - Passes run back to back feed stale reference values into the lanes at each pass start.
     - serious
     - The carrier products, not the reference, pass through the shift line; only the first pass
       is preceded by LANES - 1 reads; lanes beyond the 129 offsets are masked in the last pass.
     - ``test=beacon`` (offsets -64, 0, +64 against the model); ``test=workload`` cycle figure
       against the throughput limit; unit bench at 2, 4 and 8 lanes
   * - R5
     - After reset every unit's clock gate is closed, so BIST reads never load, and a separate BIST
       clock branch leaves the BIST read untimed.
     - serious
     - Each wrapper drives A_CLK and A_BIST_CLK from one gated net whose gate is open whenever the
       unit or the BIST runs.
     - ``test=bist`` straight after reset on RTL and gate-level netlists; sign-off timing in mode
       ``bist``
   * - R6
     - The single-port LLR RAM makes only one updated word a layer readable within 7 cycles.
     - serious
     - Updated words wait with their addresses in a write queue and are forwarded to next-layer
       reads that hit them; the queue drains in free port cycles; the next layer at a block-row
       boundary is chosen to read as few queued words as possible.
     - RTL assertions of the 7-cycle bound and of no stale read, in every run that decodes
       (``test=ldpc``, ``test=seek``, ``test=workload``)
   * - R7
     - No output pad meets its Liberty limits at the 10 pF board load.
     - serious
     - The 16 mA pad is kept; each output pad's outside pin is listed as a macro pin held to its
       tables' range; 10 pF is set in every mode and the pad delay is counted in the budgets.
     - sign-off electrical and slack checks in every mode
   * - M1
     - ``spi_miso`` is always driven and fights other devices on the host's bus.
     - minor
     - Tri-state pad enabled only while ``spi_cs_n`` is low.
     - ``test=spi``
   * - M2
     - The raw ``rst_n`` reaches SPI-domain flip-flops without a synchronizer.
     - minor
     - Listed as a crossing of its own, with the reason that SCK is stopped whenever the reset can
       be released.
     - sign-off crossings check; ``test=spi`` (release of ``rst_n`` with ``spi_cs_n`` low)
   * - M3
     - The lane estimate is low, since the kit has no full-adder cell.
     - minor
     - One lane synthesized alone before the floorplan; ``LANES`` set from the first full synthesis.
     - first synthesis in the run table
   * - M4
     - SRAM input hold is understated.
     - minor
     - 1.1 ns at slow and 0.45 ns at fast budgeted, a flow hold margin of 0.1 ns, tied masks,
       free rows along each pin edge.
     - sign-off hold at both corners
   * - M5
     - The result RAM blocked the pin edge of ``u_msg_ram1``.
     - minor
     - The result RAM sits at least 80 um below that edge.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A symbol-timing error of one sample rotates bin k by 2 pi k / N, and a plain cyclic
       correlation against the beacon then sums to zero at the right offset.
     - serious
     - The correlator correlates the carrier products Y[k] conj(Y[k-1]) with the reference's
       products, which turns the ramp into one constant phase. The reference is pseudo-random, not a
       chirp.
     - ``test=beacon`` with window errors; correlator unit bench with errors of 0, 1 and 10 samples
   * - S2
     - Nothing corrects the channel phase before the QPSK demapper and the MER estimator, so a
       rotated but clean station decodes wrongly and reads as poor.
     - serious
     - The SIC loader estimates each data bin's gain from the pilots of the same symbol and
       corrects the bin before demapping and MER.
     - ``test=seek`` with a random carrier phase and a window error; loader unit bench with a
       two-path channel
   * - S3
     - In a seek, the FFT and the beacon search never overlap, so the workload for IR drop and EM
       is too light.
     - serious
     - COMMAND 7 starts an FFT with pilot accumulation, a beacon search on the other pair and a
       decode with early stop off in the same cycle; power is taken from the window in which all
       three run.
     - ``test=workload`` (window printed as figures)
   * - S4
     - A channel without a station never finishes and raises no interrupt.
     - serious
     - Acquisition is limited by a count of core cycles (ACQ_CFG.acq_limit); on expiry the pairs
       are released, a no-signal result is written and the interrupt raised. A stopped ``adc_clk``
       ends the same way.
     - ``test=seek`` (noise-only channel)
   * - S5
     - Releasing ``rst_n`` during an SPI frame can execute data bits as a command.
     - serious
     - After ``rst_n`` the SPI port stays in reset until the core has seen ``spi_cs_n`` high
       through a synchronizer; the interface guide gives the minimum high time.
     - ``test=spi`` (release within a frame); host unit bench at each bit position
