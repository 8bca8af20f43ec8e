Host interface
==============

You control the chip over a four-wire SPI port. Through it you write the configuration registers,
start a seek of the channel that the seek tuner is on, and read the results. Every seek ends with
one 32-bit word in a result table of 256 entries, and an interrupt tells you when it is written.
The same port starts the individual steps of a seek on their own and the memory self-test, which
is also started by the ``test_mode`` pin.

This guide gives what you see at the pins and registers. The core clock is 104.448 MHz
(9.574 ns), and "cycle" below means one core cycle.

Pins and pads
-------------

Every signal has a pad of its own. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Outputs are specified into 10 pF.

``spi_miso`` is a push-pull output that is driven at all times, and it is low whenever
``spi_cs_n`` is high. It is never released. The kit's three-state pads are characterized only up
to 10 pF, which the board's 10 pF and the pad's own pin exceed, while the push-pull pad's tables
reach 15 pF. A host bus that is shared with other devices therefore needs its own MISO input for
this chip, or a three-state buffer on the board that is enabled by ``spi_cs_n``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Side
     - Direction
     - Function
   * - ``adc_data[11:0]``
     - west
     - in
     - ADC word, I and Q interleaved, taken on the rising edge of ``adc_clk``
   * - ``adc_iq``
     - west
     - in
     - 0 for an I word, 1 for a Q word
   * - ``adc_clk``
     - west
     - in
     - ADC word clock, 1.632 MHz, asynchronous to ``clk``
   * - ``clk``
     - north
     - in
     - core clock, 104.448 MHz
   * - ``rst_n``
     - north
     - in
     - chip reset, active low, asserted asynchronously
   * - ``spi_sck``
     - north
     - in
     - SPI clock, at most 10 MHz, low between frames
   * - ``spi_cs_n``
     - north
     - in
     - SPI chip select, active low
   * - ``spi_mosi``
     - north
     - in
     - SPI data into the chip
   * - ``spi_miso``
     - north
     - out
     - SPI data out of the chip, low while ``spi_cs_n`` is high
   * - ``irq``
     - north
     - out
     - interrupt, active high, from a flip-flop on ``clk``
   * - ``scan_clk``
     - east
     - in
     - scan shift clock, 25 MHz, used only with ``scan_mode`` = 1
   * - ``scan_mode``
     - east
     - in
     - 1 puts every flip-flop on ``scan_clk``, 0 in operation
   * - ``scan_en``
     - east
     - in
     - scan shift enable, 0 in operation
   * - ``scan_in[5:0]``
     - east
     - in
     - scan chain inputs
   * - ``scan_out[5:0]``
     - east
     - out
     - scan chain outputs, 0 in operation
   * - ``test_mode``
     - east
     - in
     - a rising edge starts the memory self-test
   * - ``bist_done``
     - east
     - out
     - BIST_STATUS.done
   * - ``bist_fail``
     - east
     - out
     - BIST_STATUS.fail

The supply pads are placed as follows: north carries two VDD, two VSS and one IOVDD pad, south two
VDD, two VSS and one IOVSS pad, east one VDD, one VSS and one IOVDD pad, and west one VDD, one VSS
and one IOVSS pad. That gives 39 signal pads and 55 pads in all.

SPI port
--------

The port is an SPI slave in mode 0. You change ``spi_mosi`` after the falling edge of
``spi_sck``, the chip samples it on the rising edge, and ``spi_miso`` changes on the falling edge so
that you sample it on the rising edge. Every field is sent most significant bit first. A frame
starts when ``spi_cs_n`` falls and ends when it rises.

.. list-table:: Frame formats
   :header-rows: 1

   * - Bits of the frame
     - Write frame (command 0x02)
     - Read frame (command 0x03)
   * - 0 to 7
     - command 0x02
     - command 0x03
   * - 8 to 23
     - word address A
     - word address A
   * - 24 to 31
     - first data word begins
     - turnaround byte, ``spi_miso`` is 0 and ``spi_mosi`` is ignored
   * - following
     - 32-bit words for A, A + 1, ...
     - 32-bit words from A, A + 1, ... on ``spi_miso``

Any other command byte makes the chip ignore the rest of the frame. ``spi_miso`` stays 0 in write
frames, in ignored frames and before the first data bit of a read frame. The address wraps from
0xFFFF to 0x0000. In a write frame only complete words are written, so a partial word at the end
of the frame is discarded. A read frame may stop at any bit.

.. list-table:: Timing at the pins
   :header-rows: 1

   * - Parameter
     - Value
   * - ``spi_sck`` frequency
     - at most 10 MHz
   * - ``spi_cs_n`` high between frames
     - at least 200 ns
   * - ``spi_cs_n`` falling to the first rising ``spi_sck`` edge
     - at least 100 ns
   * - ``rst_n`` rising to ``spi_cs_n`` falling for the first frame (``spi_cs_n`` high until then)
     - at least 100 ns
   * - last rising ``spi_sck`` edge to ``spi_cs_n`` rising
     - no minimum, ``spi_sck`` must be low again when ``spi_cs_n`` rises
   * - ``spi_mosi`` input delay
     - at most 40 ns after the falling ``spi_sck`` edge that launches it
   * - ``spi_miso`` output budget
     - the host samples it 35 ns before its rising edge, which leaves the chip 15 ns from the falling edge at 10 MHz
   * - a written word reaches its register or table entry
     - within 16 cycles of the rising edge that samples its last bit
   * - a read word is taken from the registers or table
     - within 16 cycles of the rising edge that samples its request (see below)

The chip takes each request on the core clock through a two-flop synchronizer. A written word
lands 4 to 5 cycles after the edge that samples its last bit, one cycle later when it meets a
result write of the sequencer. A read of word A is requested by the rising edge that samples the
last address bit, and the chip reads word A + 1 one word ahead, at the rising edge that ends the
turnaround byte. In general, word A + n + 1 is read at the rising edge at which word A + n is
loaded for shifting out. A register read is answered within 5 cycles and a table read within 7
(8 when it meets a result write). The answer then crosses back to the SPI clock through a
two-flop synchronizer, which must see it at the rising edge 6 edges after the request, so it has
about 510 ns of margin at 10 MHz. If the answer had not arrived, the word would read as
0xFFFF_FFFF. This cannot happen at 10 MHz or below, and it would need an SCK period under about
15 ns. The read ahead means that a burst read reads one word more than you shift out. No register
changes when it is read, so this has no effect.

The chip reads nothing from the port after ``rst_n`` is released until it has seen ``spi_cs_n``
high through its synchronizer. A frame that is under way while ``rst_n`` rises is therefore
ignored to its end, whatever bit it had reached.

Register map
------------

The register file and the result table are addressed in 32-bit words. Addresses that are not
listed read 0 and ignore writes. Writes to read-only registers are ignored. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - 0xCD5E_0001
   * - 0x001
     - CAPABILITY
     - RO
     - [3:0] number of correlator lanes
   * - 0x002
     - CONTROL
     - RW
     - [0] adc_reset (0), [1] datapath_reset (0)
   * - 0x003
     - COMMAND
     - WO, reads 0
     - [2:0] code, [4] pair, [5] first, [6] last, [7] pilot_enable, [8] BIST start
   * - 0x004
     - STATUS
     - RO
     - [0] busy, [1] locked, [2] refused, [3] bist_running, [7:4] sequencer state
   * - 0x005
     - IRQ_STATUS
     - RW1C
     - [0] channel_done, [1] command_done, [2] bist_done (all 0)
   * - 0x006
     - IRQ_ENABLE
     - RW
     - [2:0] one enable for each IRQ_STATUS bit (0)
   * - 0x007
     - CHANNEL
     - RW
     - [7:0] result table index that the next seek writes (0)
   * - 0x008
     - SYMBOL_CFG
     - RW
     - [1:0] size: 0 for N = 512, 1 for 1024, 2 for 2048 (2), [11:2] cp_len in samples (256)
   * - 0x009
     - FREQ_OFFSET
     - RW
     - [15:0] signed rotator frequency in 2^-16 cycles per sample (0)
   * - 0x00A
     - ACQ_CFG
     - RW
     - [15:0] acq_limit in units of 1,024 cycles (3,072), [23:16] cp_threshold (64), [27:24] beacon_limit (4)
   * - 0x00B
     - CORR_CFG
     - RW
     - [7:0] beacon_threshold (80), [15:8] band_threshold (48)
   * - 0x00C
     - LDPC_CFG
     - RW
     - [5:0] max_iter (20), [8] early_stop (1)
   * - 0x010
     - CAPTURE_RESULT
     - RO
     - [11:0] peak index, [31:16] cp metric
   * - 0x011
     - CFO
     - RO
     - [15:0] fractional frequency estimate
   * - 0x012
     - BEACON_RESULT
     - RO
     - [7:0] offset (signed), [8] found
   * - 0x013
     - BEACON_METRIC
     - RO
     - [23:0] correlation peak
   * - 0x014
     - SEARCH_CYCLES
     - RO
     - [17:0] cycles of the last beacon search
   * - 0x015
     - SPECTRUM
     - RO
     - [2:0] mode, [5:4] sideband {upper, lower}
   * - 0x016
     - LDPC_RESULT
     - RO
     - [5:0] iterations, [8] parity_ok, [9] crc_ok
   * - 0x017
     - SIC_WORD
     - RO
     - [31:0] payload bits 0 to 31 of the last decode in transmission order, bit k = SIC bit 2,048 + k
   * - 0x018
     - MER
     - RO
     - [7:0] MER in 0.25 dB steps, [8] valid
   * - 0x019
     - BIST_STATUS
     - RO
     - [0] done, [1] fail, [2] refused, [3] running, [16:8] fail of each memory
   * - 0x100 to 0x1FF
     - RESULT[0] to RESULT[255]
     - RW
     - result table, one word for each channel

The correlator lane count in CAPABILITY is set when the chip is built. The meaning of the
thresholds in ACQ_CFG and CORR_CFG and of the result registers 0x010 to 0x018 is given in the
sections of the specification for the units that use them. The result registers show the outputs
of those units directly. A unit holds its results from the end of its operation until its next
start, and they may change while it runs. The datapath reset clears them to 0, except the spectrum
mode, which it sets to 7 (no decision).

MER reads 255 (63.75 dB) with valid set when every equalized value of the SIC symbols saturates
in the SIC loader (at +/-32,767), because the estimate's error power is then 0. You would take that
reading for an excellent signal, and nothing in the register marks it. The MER unit bench gave
255 with valid set for such values in run r31.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

CHANNEL, SYMBOL_CFG, FREQ_OFFSET, ACQ_CFG, CORR_CFG and LDPC_CFG can be written only while the
sequencer is idle (STATUS.busy = 0). A write to any of them while STATUS.busy = 1 is ignored, so
the settings of a running command never change under it. Write the configuration first and then
the command. Each register reads back exactly what was last written to it, including values that
no command accepts.

A command is refused unless SYMBOL_CFG is valid, which means a size of 0, 1 or 2 and a cp_len from
1 to N/4 (128, 256 or 512). A beacon_limit of 0 makes a seek end as soon as it has locked.

CONTROL
~~~~~~~

CONTROL.adc_reset holds the ADC clock domain in reset while it is 1. CONTROL.datapath_reset holds
the capture front end, FFT, correlator, SIC loader, MER estimator, LDPC decoder and sequencer in
reset while it is 1. The register file and the result table keep their contents through both. Each
reset alone is described under `Resets`_.

STATUS
~~~~~~

STATUS.busy is 1 while the sequencer runs a command. STATUS.locked is the capture front end's lock
flag. STATUS.refused is set when a command or a BIST start is refused, and cleared by the next
command or BIST start that is accepted. When a refusal and an acceptance come in the same cycle,
the flag is set. STATUS.bist_running is 1 while the self-test runs. The sequencer state field takes
these values:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - 0
     - idle
   * - 1
     - seek, clearing the pilot power RAM
   * - 2
     - seek, timing acquisition
   * - 3
     - seek, beacon search
   * - 4
     - seek, SIC symbols
   * - 5
     - seek, pilot symbols (the decode may run at the same time)
   * - 6
     - seek, spectrum decision
   * - 7
     - seek, stopping the capture and waiting for every unit
   * - 8
     - seek, writing the result word (one cycle)
   * - 9
     - a step command (codes 2 to 7) runs

Commands
--------

You start a command by writing its code to COMMAND. The command is accepted only when STATUS.busy
is 0, BIST is not running, CONTROL.datapath_reset is 0 and SYMBOL_CFG is valid. Otherwise
STATUS.refused is set and nothing starts. A code of 0 with bit 8 clear does nothing and is neither
accepted nor refused. When bit 8 is set the write is a BIST start and the code is ignored.

Seek
~~~~

Code 1 runs a complete seek of the channel and writes RESULT[CHANNEL]. It runs these steps:

1. The pilot power RAM is cleared.
2. Timing acquisition runs over both capture pairs. If the capture front end does not lock within
   acq_limit x 1,024 cycles, the seek ends with the timeout result.
3. After lock, the capture front end writes each symbol into pair 0, pair 1, pair 0 and so on,
   counting every symbol, and each symbol is transformed and searched for the beacon. If
   beacon_limit symbols have been searched without a beacon, the seek ends with the locked result.
4. The beacon symbol's offset is kept. The next 2048/N symbols are the SIC symbols
   (s = 1 to 2048/N). Each is transformed without pilot accumulation and loaded into the decoder,
   the first with ``first`` and the last with ``last``, and with pilot_symbol = s mod 2.
5. The decode starts when the last SIC load is done, with early_stop and max_iter from LDPC_CFG,
   and the MER estimate is completed at the same time.
6. The next two symbols (s = 2048/N + 1 and + 2) are transformed with pilot accumulation, with
   pilot_symbol = s mod 2.
7. The spectrum decision runs, the capture front end is stopped, and once the decode and the MER
   have finished the result word is written. IRQ_STATUS.channel_done is set in the same cycle.

If the capture front end drops one of the symbols of steps 4 or 6, because its pair was still in
use, the seek cannot complete. It ends as soon as it sees the next symbol out of order and writes
the found result. This is not expected with the unit timings of the specification, and it is
listed so that every outcome is defined.

Loss of lock
~~~~~~~~~~~~

Once it has locked, the capture front end loses lock only through an ADC reset (CONTROL.adc_reset),
which restarts its acquisition. If the lock falls while the seek is in state 3, 4 or 5 (beacon
search, SIC symbols, pilot symbols), the seek ends with the timeout result. The capture front end is
stopped at once and no further step starts. The seek does not wait for a new lock, so a channel
that would lock again after the reset ends in the same way as one that stays silent. The host sees
the following.

.. list-table::
   :header-rows: 1

   * - Item
     - After a loss of lock in states 3 to 5
   * - result word
     - the timeout result (0x8000_0000) in RESULT[CHANNEL], written once
   * - interrupt
     - IRQ_STATUS.channel_done, set in the cycle of the result write
   * - time
     - the result is written within 16 cycles of the later of two events: the landing of the write
       that sets CONTROL.adc_reset, and the end of the step that was under way. That step is at
       most one FFT (with the 63 cycles of accumulation after a pilot FFT), one beacon search, one
       SIC load (with its 15 cycles, and after the last SIC load the MER estimator's finish, at most
       146 cycles) or, in state 5, the decode.
   * - STATUS
     - busy, locked and the state field read 0 once the result is written
   * - result registers
     - CAPTURE_RESULT and CFO read 0. The others keep the values of the last operations that ended.

In the single cycle in which the lock falls, the seek may also decide to end for a reason of its
own: the beacon_limit-th search ended without a beacon (locked result), or a symbol came out of
order (found result). That result is then written instead of the timeout result.

Release 1.1 carries this rule. In release 1.0 the seek keeps waiting for symbols after the lock
falls, so on a silent channel it never ends, and you must clear it with CONTROL.datapath_reset
(finding P2 of the design review).

Release 2.1 also carries the rule that no step of a seek starts while the capture front end is not
locked or CONTROL.adc_reset is set. A start that the rule holds back is dropped, and its symbol is
released when the seek ends, so the next seek starts from empty capture pairs. The rule matters in
the first cycles after the landing, because the capture front end takes the ADC reset through its
synchronizer and drops its lock three core cycles after the write lands. In release 2.0 a symbol
that completes in those cycles can still start an FFT, and the timeout result then comes about one
FFT late (22,536 cycles at N = 2,048, about 0.22 ms). A landing in the last cycles of a job's FFT
can likewise start the job's beacon search or SIC load, and one in the cycles after the last SIC
load can start the decode, so the result comes one such step late (finding Q1 of the design
review).

A seek that ends for a reason of its own right after the last SIC load (a symbol out of order) also
stops the capture front end, but the stop leaves its lock set, so STATUS.locked stays 1. The rule
therefore lets the decode that still waits for that load's writes start, as in release 2.0. That
decode reads only the decoder's own memories, which the last load has filled, so it decodes a
complete load. LDPC_RESULT and SIC_WORD then hold its results, and the found result word is written
once it has ended, up to one decode at the configured max_iter after the stop. In the host unit run
``lock_rule_decode`` of run r36, whose decoder stand-in takes the decoder's cycle counts without
early stop, the result came 78,933 cycles (0.76 ms) after the stop at 20 iterations and 248,310
cycles (2.38 ms) at 63. This ending is not a loss of lock, so the 16-cycle time above does not
apply to it. Earlier editions of this guide and release 2.1's notes said that the decode is
dropped, which the chip does not do (finding U2 of the design review).

An ADC reset after the last pilot symbol has been taken (states 6 to 8) does not change the result,
because the seek no longer uses the capture front end. If the reset reaches the capture front end
before the seek stops it, which a write that lands in state 6 at least 2 cycles before state 7 does,
STATUS.locked, CAPTURE_RESULT and CFO read 0, and otherwise they keep their values (run r36). An
ADC reset before lock (state 2) restarts the acquisition, and the seek ends on lock or at acq_limit
x 1,024 cycles, counted from the start of the acquisition, as usual.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Timeout
     - Locked
     - Found
     - Complete
   * - 31
     - written
     - 1
     - 1
     - 1
     - 1
   * - 30
     - locked
     - 0
     - 1
     - 1
     - 1
   * - 29
     - beacon found
     - 0
     - 0
     - 1
     - 1
   * - 28
     - parity_ok
     - 0
     - 0
     - 0
     - LDPC_RESULT[8]
   * - 27
     - crc_ok
     - 0
     - 0
     - 0
     - LDPC_RESULT[9]
   * - 26:19
     - offset (signed)
     - 0
     - 0
     - BEACON_RESULT[7:0]
     - BEACON_RESULT[7:0]
   * - 18:16
     - spectrum mode
     - 0
     - 0
     - 0
     - SPECTRUM[2:0]
   * - 15:14
     - sideband {upper, lower}
     - 0
     - 0
     - 0
     - SPECTRUM[5:4]
   * - 13:8
     - iterations
     - 0
     - 0
     - 0
     - LDPC_RESULT[5:0]
   * - 7:0
     - MER in 0.25 dB steps
     - 0
     - 0
     - 0
     - MER[7:0]

The word goes to the table entry that CHANNEL names. Because CHANNEL cannot be written while the
seek runs, that is the value it had when you started the seek.

Step commands
~~~~~~~~~~~~~

Codes 2 to 7 run one step of a seek on a capture pair that you choose. IRQ_STATUS.command_done is
set when the step has ended and STATUS.busy has returned to 0. Fields that a code does not list are
ignored.

.. list-table::
   :header-rows: 1

   * - Code
     - Step
     - Fields used
   * - 2
     - raw capture of the next N samples into the pair, with the rotator but without symbol timing
     - pair
   * - 3
     - FFT on the pair, with pilot accumulation when pilot_enable is 1 (pilot_symbol 0)
     - pair, pilot_enable
   * - 4
     - beacon search on the pair
     - pair
   * - 5
     - SIC load from the pair with pilot_symbol 1 and the offset in BEACON_RESULT, and the MER
       estimate cleared by ``first`` and completed after ``last``
     - pair, first, last
   * - 6
     - decode with max_iter and early_stop from LDPC_CFG
     - none
   * - 7
     - peak workload: FFT with pilot accumulation (pilot_symbol 0) on the pair, beacon search on
       the other pair, and a decode at max_iter with early stop off, all started in the same cycle
     - pair

The peak workload ends when all three of its operations have ended. After an FFT with pilot
accumulation the correlator is kept running for 63 more cycles to finish the accumulation, and
after a SIC load the decoder and MER estimator are kept running for 15 more cycles to take the last
values. Both delays are included before STATUS.busy falls.

The unit starts 5 to 6 cycles after the rising SCK edge that samples the COMMAND word's last bit,
and irq rises 4 cycles after the step ends, so irq follows that edge by the step's time plus 9 to
10 cycles. The first sample of a raw capture is the first pair whose Q word is captured 7 or more
cycles after that SCK edge, a pair captured 6 or fewer cycles after it is not taken, and irq rises
30 to 31 cycles after the capture of the N-th pair's Q word (run r36).

Interrupts
----------

Each IRQ_STATUS bit is set by its event and stays set until you write 1 to it. Writing 0 leaves it
unchanged. ``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is 1. It comes from a
flip-flop, so it follows an event within two cycles and a write of IRQ_ENABLE or IRQ_STATUS within
one cycle of the write landing.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0 channel_done
     - a seek has written its result word
   * - 1 command_done
     - a step command (codes 2 to 7) has ended
   * - 2 bist_done
     - the self-test has ended

Memory self-test
----------------

The self-test runs March C- on all nine memories at the same time and reports each one. You start
it with COMMAND bit 8 or with a rising edge of ``test_mode`` (after its synchronizer). A
``test_mode`` pin that is high when ``rst_n`` is released counts as a rising edge. The start is
accepted only while the sequencer is idle, every unit is idle, no SPI access to the result table
is under way, no command is accepted in the same cycle and the self-test is not already running. It is accepted while CONTROL.datapath_reset
is 1, because every unit is then idle. A refused start sets BIST_STATUS.refused and STATUS.refused.

While the self-test runs, the datapath is held in reset and commands are refused. Reads of the
result table return 0 and writes to it are ignored. The registers can be read and written as
usual. The test leaves every memory word at 0, so the result table is cleared. When it ends,
BIST_STATUS.done is set, IRQ_STATUS.bist_done is set and the datapath reset is released.

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bit
     - Field
   * - 0
     - done: the last self-test has finished (pin ``bist_done``)
   * - 1
     - fail: some memory failed (pin ``bist_fail``)
   * - 2
     - refused: the last start was refused, cleared by an accepted start
   * - 3
     - running
   * - 8 to 16
     - fail of cap_bank0, cap_bank1, cap_bank2, cap_bank3, pilot, llr, msg0, msg1 and result, in
       that order

Resets
------

The chip has four reset sources, and each of them can act alone. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What you see
   * - ``rst_n`` low
     - everything
     - every register returns to its reset value, the SPI port ignores frames until it has seen
       ``spi_cs_n`` high after ``rst_n`` rises, and a running command or self-test stops without
       a result. The result table keeps its contents, which you must treat as unknown after power-up.
   * - CONTROL.adc_reset
     - the ADC clock domain
     - ADC words are ignored while it is 1. The capture front end takes no false or repeated
       sample and restarts a running acquisition, as its section of the specification describes.
       A seek that has locked ends with the timeout result, as `Loss of lock`_ describes.
   * - CONTROL.datapath_reset
     - capture front end, FFT, correlator, SIC loader, MER estimator, LDPC decoder and sequencer
     - a running command stops at once without a result word or interrupt, STATUS.busy falls,
       the result registers 0x010 to 0x018 read 0 except SPECTRUM, which reads 0x007 (mode 7, no
       decision), commands are refused until the bit is cleared,
       and the register file and result table keep their contents
   * - ``spi_cs_n`` high
     - the SPI frame logic
     - a frame that ends early keeps the words it completed and discards the rest. The next frame
       starts afresh.

A command written in the first frame after CONTROL.datapath_reset is cleared is accepted. A frame
that starts 200 ns after ``spi_cs_n`` rose is accepted in full.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - an SPI write to RESULT[i] and the result write of a seek to the same entry
     - they are served in the order in which they reach the table. In the same cycle the seek's
       write goes first and the SPI write one cycle later, so the SPI value remains.
   * - an SPI read of RESULT[i] and the result write of a seek
     - the read is served in cycle order. In the same cycle the read waits one cycle and returns
       the new result word.
   * - a COMMAND write while STATUS.busy = 1
     - refused, and the running command goes on
   * - a BIST start while a command runs or a unit is busy
     - refused, and the running command goes on
   * - a BIST start while an SPI access to the result table is under way
     - refused. The access window is a few cycles per word.
   * - a rising edge of ``test_mode`` and a COMMAND write of codes 1 to 7 that would be accepted
     - see the text below the table
   * - an ADC reset while a seek waits for symbols after lock (states 3 to 5)
     - the seek ends with the timeout result, as `Loss of lock`_ describes
   * - a write to a configuration register while STATUS.busy = 1
     - ignored
   * - an IRQ_STATUS clear and a new event of the same bit in the same cycle
     - the bit stays set
   * - a read of a register that changes (STATUS, IRQ_STATUS, BIST_STATUS, the result registers)
     - returns the value in one cycle within the read window given under `SPI port`_. A word is
       never mixed from two cycles.

A COMMAND write and a ``test_mode`` start are decided in one place, in the cycle in which both
reach the sequencer, and exactly one of them runs. ``test_mode`` passes a two-flop synchronizer,
and the write passes the request synchronizer and lands one cycle later. Both therefore reach the
sequencer in the same cycle when ``test_mode`` rises in the same core cycle as the rising SCK
edge that samples the write's last bit. In that cycle the command wins.

.. list-table::
   :header-rows: 1

   * - ``test_mode`` rises
     - Outcome
     - What you see
   * - in the core cycle of the write's last SCK edge, or later
     - the command starts and the BIST start is refused
     - BIST_STATUS.refused and STATUS.refused set, no bist_done, and channel_done (code 1) or
       command_done (codes 2 to 7) when the command ends
   * - one core cycle or more before the write's last SCK edge
     - BIST starts and the command is refused, because BIST runs
     - STATUS.refused set, BIST_STATUS.refused clear, bist_done when the self-test ends, and no
       interrupt for the command

Both edges are asynchronous to the core clock, so near the boundary between the two rows either
outcome can occur, but never both and never neither. Release 1.1 carries this rule. In release 1.0,
when ``test_mode`` rises in the core cycle of the write's last SCK edge, BIST runs and the command is
lost without a refusal or an interrupt (finding P1 of the design review).
