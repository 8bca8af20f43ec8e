CDR seek and quality-monitor chip
=================================

The chip sits beside a car radio's main CDR (China Digital Radio) receiver and measures other
stations while the radio plays. The host retunes a second tuner, the seek tuner, over its own bus
and then tells this chip over SPI which channel the tuner is on. The chip captures complex baseband
from the seek tuner's ADC, finds symbol timing and the frequency offset, transforms the symbols,
searches the beacon over 129 integer-carrier offsets, decodes the system information channel (SIC)
with a layered min-sum LDPC decoder, measures the modulation error ratio (MER) and the spectrum
occupancy from the scattered pilots, and writes one 32-bit result word for the channel into a
result table. An interrupt tells you that the channel is done.

The chip is built in IHP SG13G2 as one flat core of about 45,000 standard cells and nine SRAMs
inside a ring of 55 pads. The planned size is corrected below (Main sizes and margins). You reach it through the SPI port and the pins described in the
interface guide (:doc:`interface`).

Clock and rates
---------------

The core runs on one clock of 104.448 MHz (9.574 ns), 128 times the sample rate of 816 ksps.
Every complex sample leaves 128 core cycles and every ADC word (I or Q) 64. A symbol of 2,048
useful samples lasts 262,144 core cycles. All timing in this document is at the slow corner
(1.08 V, 125 C) unless stated.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
     - Job
   * - Capture front end
     - ``cdr_capture``
     - capture banks (ring, then one pair a symbol)
     - ADC word pairing and crossing, frequency-offset rotator, cyclic-prefix timing, symbol writes
   * - FFT
     - ``cdr_fft``
     - one capture pair
     - in-place radix-2 transform of 512, 1,024 or 2,048 points, pilot feed
   * - Correlator
     - ``cdr_correlator``, ``cdr_corr_lane``
     - the other pair (read), pilot RAM
     - beacon search over 129 offsets in ``LANES`` lanes, pilot power, spectrum decision
   * - SIC loader
     - ``cdr_sic_loader``
     - a pair (read)
     - channel estimate from pilots, correction, QPSK demapping into LLRs
   * - MER estimator
     - ``cdr_mer``
     - none
     - MER of the corrected SIC values in 0.25 dB steps
   * - LDPC decoder
     - ``cdr_ldpc``, ``cdr_ldpc_row``, ``cdr_ldpc_shifter``
     - LLR RAM, two message RAMs
     - layered min-sum decoding, parity check, CRC
   * - Host side
     - ``cdr_spi``, ``cdr_regs``, ``cdr_sequencer``
     - result RAM
     - SPI slave, register file, seek sequencer, interrupt
   * - Memory BIST
     - ``cdr_mbist``
     - all nine
     - March C- at speed, one flag per memory
   * - Clocks, resets, test
     - ``cdr_clock_gate``, ``cdr_clock_mux``, ``cdr_sync``, ``cdr_reset_sync``
     - none
     - clock gates, test clock muxes, synchronizers

``cdr_seek_chip`` holds the pads and ``cdr_seek_core``. The lane count ``LANES`` is a parameter of
``cdr_seek_core`` (2 to 8). It is chosen after the first synthesis so that the synthesized cell
count, buffers and ties aside, comes nearest the planned size. The run table in ``runs/`` records
the counts.

Data flow of a seek
-------------------

A seek runs in this order, under the control of ``cdr_sequencer``.

#. The pilot RAM is cleared, and the capture front end acquires symbol timing on a ring of 4,096
   samples that spans both capture pairs. If no lock comes within the acquisition limit, the seek
   ends with a result that says no station was found.

   The clear takes 1,024 core cycles, so acquisition starts 8 to 9 sample periods after the seek
   command. A pair whose Q word is captured 1,034 or more core cycles after the rising SCK edge
   that samples the seek command's last bit is taken, and a pair whose Q word is captured 1,033 or
   fewer cycles after that edge is not (run r36). The first pair taken is sample 0 of the ring.
   Between those bounds the phases of ``spi_sck`` and ``adc_clk`` to ``clk`` decide, as at any
   synchronizer. The peak index and every other ring index of the capture results count from
   sample 0, so a host that needs the peak's position in the ADC stream adds the number of pairs
   that it sent between that SCK edge and sample 0.
#. After lock, the useful samples of each symbol are written into pair 0, pair 1, pair 0 and so on,
   with the cyclic prefix removed and in bit-reversed order.
#. Each complete symbol is transformed in place and searched for the beacon, until a beacon is found
   or the beacon limit is reached.
#. The 2048/N symbols after the beacon carry the SIC. Each is transformed, and the SIC loader
   estimates the channel from its pilots, corrects the data bins and writes their LLRs into the LLR
   RAM. The corrected values also feed the MER estimator.
#. The LDPC decoder runs as soon as the last SIC symbol is loaded. Meanwhile the next two symbols are
   transformed with pilot accumulation.
#. The correlator decides the spectrum mode and sideband occupancy from the pilot power, capture
   stops, and the result word is written. The interrupt is raised.

A symbol's FFT starts 3 cycles after its last sample is presented to the bank (cycle 23 of its
sample schedule), a beacon search or SIC load 2 cycles after the FFT ends, and the decode 18
cycles after the last SIC load ends, its 15 cycles of drain included.

Once the capture front end has locked, only an ADC reset can take its lock away, because the reset
restarts acquisition. The sequencer watches the lock while it waits for symbols (beacon search, SIC
symbols and pilot symbols). When the lock falls there, it stops the capture front end, starts no
further step, waits only for the steps already under way and writes the result word of a seek that
never locked, with its interrupt. It does not wait for a new lock. After the last pilot symbol the
capture is no longer used, so an ADC reset then leaves the result unchanged. The interface guide
(:doc:`interface`, "Loss of lock") gives what the host sees and the time it takes.

No step of a seek starts while the capture front end is not locked or CONTROL.adc_reset is set. The
rule holds the FFT of a waiting symbol in the beacon, SIC and pilot states, the beacon search or SIC
load that follows a job's FFT, and the decode that waits for the last SIC load's writes. The
sequencer reads CONTROL.adc_reset itself, because the capture front end takes that reset through its
synchronizer and drops its lock only three cycles after the write lands. A start that the rule holds
back is dropped, and the seek clears the symbols it still holds when it writes its result.

The signal definitions (frame, pilots, beacon reference, LDPC code, bit order) are the project's
own, because the broadcast standard's tables are not part of the reference material. The unit
sections below give each of them exactly, and the reference model in ``model/`` implements them.

Pair ownership
--------------

Capture banks 0 and 1 form pair 0, banks 2 and 3 pair 1. Within a pair, index j lives in bank
parity(j), the XOR of all its bits, at address j/2, so both operands of every radix-2 butterfly are
in different banks. At any time each pair has exactly one owner: capture, FFT, correlator or SIC
loader. The sequencer hands a pair over only when its owner reports done, so no cycle-level
arbitration exists on the banks. Memory BIST owns all nine memories while it runs, and is granted
only when the sequencer is idle and every unit has released its memories. A command that is
accepted in the cycle in which a BIST request reaches the sequencer wins, and the BIST request is
refused, so a command and a ``test_mode`` start that meet never both start.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Read clock-to-data, slow
   * - ``u_cap_bank0`` to ``u_cap_bank3``, ``u_pilot_ram``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - 7.25 to 7.39 ns
   * - ``u_llr_ram``, ``u_msg_ram0``, ``u_msg_ram1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6.42 to 6.56 ns
   * - ``u_result_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 5.13 to 5.26 ns

Each macro sits in a wrapper that registers its read data in a flip-flop placed at the macro's pins,
so every read has a latency of two cycles. The memory section (:doc:`spec/memories`) gives the
wrapper, its clock gate and the BIST port.

Main sizes and margins
----------------------

The planned size was first estimated at 31,000 standard cells. That figure is corrected to 45,000
logic cells (buffers and ties aside). At two lanes, the lowest count allowed, the first synthesis
gave 44,875 logic cells with every unit at full function (run r01 of the run table), so no lane
count can reach the estimate, and every unit came out above its share of it. The sign-off size
ceiling stays at 62,000 cells. In release 2.0 clock gates take the place of most enable
multiplexers, and its first synthesis gave a chip netlist of 40,081 cells, 38,318 of them logic
cells. The area estimate that follows is the one made before synthesis, and the frozen outline
further down is derived from the placed design instead.

Standard-cell area is about 6,500 scan flip-flops at 64 um2 and 24,500 other cells at 12 um2,
0.71 mm2, and about 0.83 mm2 after the clock tree and repair. The nine macros cover 1.20 mm2.
At 56% utilization, the top of the range, the core is 2.03 / 0.56 = 3.63 mm2, about 1,905 um on a
side. Each side of the die adds the seal-ring offset (70 um), the bond pad (70 um), the pad cell
(180 um) and a 45 um channel for the core ring, so the die is about 2,635 um square. The east edge
needs 21 pads of 80 um, 1,680 um of the roughly 2,000 um between its corner cells, so the die is
core-limited. Until RTL freeze the flow used a provisional core of 2,000 um.

RTL freeze and the frozen outline
---------------------------------

The outline is set at each RTL freeze from the placed design of that RTL, taken after placement
repair and before the clock tree and hold repair. The core side is the square root of the placed
standard-cell area plus the macro area, divided by 0.56, rounded up to the site grid (0.48 um) and
the row grid (3.78 um). The die adds the 365 um deep ring described above on each side.

For release 2.0 the first pass of its RTL was placed and repaired on the outline of release 1.x,
where cells and macros filled 54.8% of the core's rows. The outline follows from that placement:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - placed standard-cell area after placement repair
     - 783,425 um2
   * - macro area (nine SRAMs)
     - 1,200,709 um2
   * - sum
     - 1,984,134 um2
   * - core area at 56%
     - 3,543,096 um2, 1,882.31 um square
   * - core side on the site grid
     - 1,882.56 um (3,922 sites), which also covers the row grid (498 rows, 1,882.44 um)
   * - utilization at freeze
     - 55.99% of the 1,882.56 um square and of the 498 rows that the floorplan builds in it
   * - die side
     - 2,612.56 um
   * - die area
     - 6,825,470 um2 (6.83 mm2)

The floorplan section (:doc:`spec/floorplan`, "Die and core") gives the rows as built. Release 1.x
was sized the same way, from 832,470 um2 placed at its freeze, to a 1,905.12 um core and a
2,635.12 um die, and the die of any later release must stay within that outline.

Release 2.1 was frozen with the lock rule of the sequencer (finding Q1 of the design review) as its
reason, and its spare cells count in the placed area. Its RTL was placed and repaired, spares
included, on release 2.0's outline, where cells and macros filled 56.6% of the core's rows (run
r27):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - placed standard-cell area after placement repair, 21,882 um2 of spare cells included
     - 803,966 um2
   * - macro area (nine SRAMs)
     - 1,200,709 um2
   * - sum
     - 2,004,675 um2
   * - core area at 56%
     - 3,579,777 um2, 1,892.03 um square
   * - core side on the row grid
     - 501 rows (1,893.78 um), since 500 rows (1,890.00 um) fall short
   * - core side on the site grid
     - 1,894.08 um (3,946 sites)
   * - utilization at freeze
     - 55.89% of the 1,894.08 x 1,893.78 um of rows; 55.9% placed on it (run r27)
   * - die side
     - 2,624.08 um
   * - die area
     - 6,885,796 um2 (6.89 mm2)

From release 2.1 on, a later release must stay within 2.1's die.

The clock tree and hold repair add cells after the freeze, so the routed utilization lies above
56%. It must stay at or below 57%, measured on the rows of the routed design, and the run table
gives the figure of each run. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test.

The SRAM read sets the tightest budget. A 1,024-word read takes up to 7.39 ns, plus a 5% derate
(0.37 ns) and 0.3 ns of setup uncertainty, which leaves about 1.5 ns for the wire to the output
register and its setup. Bank select, forwarding and arithmetic therefore start only after that
register. No combinational path holds more than one 16 x 16 partial-product tree or one 40-bit add.
SRAM inputs need up to 1.1 ns of hold at the slow corner and 0.45 ns at the fast one, so the rows
along each pin edge are kept free for hold buffers, and the flow adds a hold margin of 0.1 ns.

The beacon search takes ceil(129 / LANES) x 2,048 + LANES - 1 cycles plus its pipeline, about
67,640 at four lanes against the specification's 70,000, scaling inversely with the lane count.

Power
-----

Power is taken at the slow corner in the peak workload's window, where the FFT with pilots, the
search on all lanes and the decode at its maximum iterations all run (from 40 cycles after the start
to 60 cycles before the first of them can end). Release 1.1 drew 48.98 mW there (run r16), and the
limit for release 2.0 is 45.0 mW. The split of release 1.1 (run r18) set the levers:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1 (mW)
     - Release 2.0 (mW)
   * - flip-flop clock pins
     - 13.96
     - 6.17
   * - rest of the flip-flops
     - 4.81
     - 6.04
   * - clock tree, unit and memory gates
     - 6.69
     - 6.03
   * - enable multiplexers
     - 0.26
     - 0.07
   * - other logic
     - 5.75
     - 5.39
   * - SRAMs
     - 13.14
     - 13.14
   * - pads
     - 4.36
     - 0.01
   * - total
     - 48.98
     - 36.85

Every scan flip-flop is clocked in every cycle unless a gate stops it, and its clock pin costs about
8.5 fJ an edge at the slow corner whether it loads or not. In release 1.1, 4,555 flip-flops have a
hold condition, and 1,943 of those whose clock runs in the window sit in banks of 4 bits or more
that load in at most one cycle in ten. Gating banks of 4 bits and more was estimated at 7.0 mW, banks of 8 at 6.8
and banks of 16 at 6.3, so the core synthesis gates banks from 4 bits up. The second lever is
``scan_out``: release 1.x wired each chain's tail straight to its pad, and five of the six outputs
toggled in operation at the 10 pF board load, for 4.35 mW. The scan stage now holds them at 0
outside scan mode. Release 2.0 draws 36.85 mW (run r21), 8.15 mW inside the limit.

The SRAM figure is sign-off's. Counted by accesses at the kit's energies per read and write, the
SRAMs take 20.66 mW in the same window, because the timing engine weighs a macro's conditional
power as if its pins were independent (run r18). On that count release 2.0 would draw about 44.9 mW,
still within the limit. IR drop and current density are checked at 1.25 times sign-off's figure.

Unit sections
-------------

.. toctree::
   :maxdepth: 1

   spec/clocks
   spec/memories
   spec/capture
   spec/fft
   spec/correlator
   spec/loader
   spec/mer
   spec/ldpc
   spec/floorplan
   spec/constraints
   spec/verification
