Verification
============

The top-level testbench ``cdr_seek_tb`` drives ``cdr_seek_chip`` only through its pins, as a host
board would. It reaches nothing inside the design, overrides no parameter and writes no file. Every
value it expects comes either from this specification directly or from the chained reference model
``model/chip.py``, which calls the unit models in the order the sequencer runs them. The bench was
written from the specification, not from the RTL.

Each run is one simulation of the bench selected by ``+test=NAME``. It prints its progress and every
comparison as it goes, and its last line is ``BENCH PASS`` only when every check held and at least
one ran. A mismatch prints ``MISMATCH`` with what was read and what was expected, and the run ends
with ``BENCH FAIL``. A watchdog in every run ends it with ``BENCH FAIL`` if it stalls.

Pins and clocks
---------------

.. list-table::
   :header-rows: 1

   * - Pins
     - How the bench drives them
   * - ``clk``
     - free-running at ``+period_ns`` (9.574 ns by default), with a random phase
   * - ``rst_n``
     - low from time 0, released just before an odd ``adc_clk`` edge so that the ADC domain's first
       word is an I word
   * - ``adc_clk``, ``adc_data``, ``adc_iq``
     - 612.745 ns, or ``+adc_period_ns``. A word is launched 100 ns after each rising edge, I on
       even edges and Q on odd ones, and the chip captures it on the next edge.
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - mode 0 at 100 ns, only during frames. Frames start at random times, so SCK has a random
       phase to ``clk``. ``spi_cs_n`` stays high for at least 200 ns between frames, and the first
       SCK edge comes at least 100 ns after it falls. During a reset SCK also toggles with
       ``spi_cs_n`` high.
   * - ``scan_clk``
     - free-running at 40 ns, with ``scan_mode`` and ``scan_en`` at 0 and ``scan_in`` at 0
   * - ``test_mode``
     - 0, raised only by the BIST run
   * - ``irq``, ``bist_done``, ``bist_fail``
     - read by the checks. ``spi_miso`` must read as released (z) whenever ``spi_cs_n`` has been
       high for 20 ns, in every run from the first reset on.

Nothing is judged before the first reset has acted, so the bench also runs on gate-level netlists
that start from a random state.

Sample timing
-------------

A raw capture or a seek takes the first ADC pair whose Q word is captured after the core accepts the
start. The bench plans every capturing command so that the last SCK edge of its write falls 150 ns
after the capture edge of an I word. The write lands within 16 core cycles and the sequencer starts
the unit a few cycles later, so the start always falls between the capture edges of that pair's I
and Q words. That pair carries sample 0 of the vector stream, so the model sees exactly the samples
that the chip takes. Outside a planned stream the ADC sends zeros.

A seek clears the pilot RAM before it starts acquisition, so its first sample comes some pairs after
the planned one, and the bench does not know the clear's length to the sample. Its streams begin with
noise, so the delay moves only the ring index of the CP peak. The bench checks that index as the
model's less a delay of 0 to 16 samples, prints the delay, and compares every other result exactly.

To test the ADC-domain reset, the bench stops ``adc_clk`` two edges after it launched the Q word of
the last pair, so that the pair has been captured, writes CONTROL.adc_reset to 1 and back to 0, and
restarts the clock. The two edges that release the domain's reset synchronizer carry words that are
lost, and the third captures an I word.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it checks
     - Findings covered
   * - ``test=workload``
     - N = 2,048. A noisy SIC symbol is raw-captured, transformed and loaded, and a beacon symbol
       (offset +23, window error 5 samples, two paths) is raw-captured into pair 1 and transformed.
       COMMAND 7 then runs the FFT with pilots on pair 0, the search on pair 1 and a decode at
       max_iter with early stop off. A BIST start during it must be refused. The beacon result,
       metric and cycle count and the decode (20 iterations, parity and CRC failing, SIC_WORD) are
       compared with the model. Prints the figures below.
     - R1, R4, S3
   * - ``test=bist``
     - BIST over SPI straight after reset with every unit idle: all nine fail bits, done, the pins
       and IRQ bit 2. A start over SPI and a rising edge of ``test_mode`` during a raw capture are
       both refused, and the capture is then transformed and searched against the model to show that
       nothing was disturbed. BIST by ``test_mode`` afterwards passes, the 256 result words written
       before it read 0, and CHANNEL and SYMBOL_CFG keep their values.
     - R1, R5
   * - ``test=resets``
     - The ADC domain alone (CONTROL.adc_reset) is reset twice inside one raw capture, once with
       the sample flag at 1 and once at 0, with the ADC clock held between the pairs and an I word
       at the first edge after each release. The capture restarts after each reset, so the whole
       beacon symbol is played after the second one and its metric must match the model exactly.
       The datapath alone (CONTROL.datapath_reset) is reset in mid-capture: STATUS goes idle, a
       command is refused, CHANNEL, SYMBOL_CFG and four result words keep their values, and the same
       frame releases the reset and starts a new raw capture in its next word, whose first sample
       must be the planned one. The SPI domain alone is reset by raising ``spi_cs_n`` inside a write
       and inside the turnaround of a read, followed by frames at the minimum gap and lead. Finally
       ``rst_n`` is asserted in mid-capture, the first frame after it is a configuration write at the
       minimum gap, the registers read their reset values and a new capture matches the model.
     - R2, the reset rules of the specification
   * - ``test=spi``
     - ``rst_n`` released during bits 3, 13, 30 and 50 of a write frame (the frame must be ignored),
       the reset value of every register, read-write registers single and in bursts, read-only and
       unmapped addresses, the result table in one 256-word burst each way and in single words, a
       burst running off the table, a partial last word, unknown command bytes, the turnaround byte
       reading 0, a command refused while busy and under datapath reset, IRQ_STATUS with the
       interrupt disabled and enabled, and write-one-to-clear. All at 10 MHz with a random phase.
     - R3, M1, M2, S5
   * - ``test=beacon``
     - N = 512, raw capture, FFT and search of beacon symbols at offsets -64, 0 and +64 with window
       errors of 0, 3 and 7 samples, a second path and a random carrier phase, and of noise alone.
       BEACON_RESULT, BEACON_METRIC and SEARCH_CYCLES (for the lane count read from CAPABILITY) are
       compared with the model, and the offset found with the one transmitted.
     - R4, S1
   * - ``test=seek``
     - N = 512. A seek on noise alone with a short acquisition limit must end, write a result word
       of only the written bit and raise ``irq``. A seek on a whole frame (offset +37, hybrid
       spectrum on both sidebands, a second path, a random carrier phase, a fractional frequency
       offset of 0.13 bin, 211 samples of timing offset, 18 dB SNR) must lock, find the beacon,
       decode the SIC with parity and CRC good and return the transmitted offset, spectrum mode,
       sideband and SIC word. The result word and the capture, beacon, spectrum, decode and MER
       registers are compared with the model. A third seek, with beacon_limit 1 on a frame whose
       beacon comes later, must end with a result word of the written and locked bits.
     - S2, S4
   * - ``test=ldpc``
     - N = 2,048. One SIC symbol at 3 dB SNR with two paths is captured, transformed and loaded.
       The decode with early stop must converge (4 iterations in the model) with parity and CRC
       good and the SIC word sent. The same bins are loaded again and decoded for exactly 3
       iterations without early stop. Both results are compared with the model. Every layer of this
       code shares block columns with the next one, so the decoder's forwarding path and its
       7-cycle assertion are exercised.
     - R6

Figures
-------

The workload run prints these lines for sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``beacon_search_cycles``
     - SEARCH_CYCLES read over SPI after the search of the workload (N = 2,048)
   * - ``correlator_lanes``
     - CAPABILITY[3:0] read over SPI
   * - ``peak_start_ns``, ``peak_end_ns``
     - a window in which the FFT, the search and the decode of COMMAND 7 are all busy

The bench cannot see the units' busy signals, so the window is derived from times it measures. It
opens 40 core cycles after the last SCK edge of the COMMAND 7 write, which is later than any unit can
start. It closes 60 core cycles before the earliest end of the shortest unit, taken from the FFT
measured alone on the same size, a decode measured alone at max_iter without early stop, and
SEARCH_CYCLES. The goal of the specification is ``beacon_search_cycles`` x ``correlator_lanes`` at
most 280,000, which the run also checks.

Test vectors
------------

``tests/cases/generate.py`` writes one vector file for each run that needs samples:
``beacon.hex``, ``resets.hex``, ``workload.hex``, ``ldpc.hex`` and ``seek.hex``. Run it from the
repository's root after any change of a unit model::

    python3 tests/cases/generate.py

With ``--check`` it writes nothing, compares what it would write with the committed files, and exits
with 1 if any of them is stale. It stops with an error when a case no longer shows what it was made
for, for example when the workload's codeword converges or the seek's model misses the beacon.

The frames come from ``model/transmit.py``: the beacon, SIC symbols carrying an LDPC codeword of a
random payload with its CRC in the transmitted bit order, and data symbols in the subbands of the
chosen spectrum mode, each with its cyclic prefix, then an integer carrier offset, two paths, a
carrier phase, a fractional frequency offset and noise. The samples are scaled to 400 counts RMS, or
lower where a peak would pass 2,040, and the generator stops if any sample would clip.

Each file starts with a comment line that names its generator. The words that follow hold a header,
a table of cases of 32 words each (settings, expected registers, which of them the model filled in,
and the transmitted offset and spectrum), and from word 1,024 on the samples as
``{4'h0, I[11:0], 4'h0, Q[11:0]}``.

Running the bench
-----------------

The bench is built by Verilator with ``--binary --timing``, all RTL files, the kit's SRAM models with
``FUNCTIONAL`` defined, and ``tb/cdr_seek_tb_cells.v`` for the clock gate, the clock mux and the
pads. Every run starts from the repository's root. The plusargs of each run are:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run
   * - ``+seed=N``
     - seed of the bench's own random generator (clock phases, SPI timing, register data)
   * - ``+period_ns=T``
     - core clock period, added by sign-off
   * - ``+adc_period_ns=T``
     - ADC clock period (the capture front end accepts down to 416 ns)
   * - ``+cases=DIR``
     - folder of the vector files, ``tests/cases`` by default

Results
-------

All seven runs were run on the RTL with Verilator 5.046, one after another on a shared machine, with
the default seeds and ``+period_ns=9.574``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Simulated time
     - Wall time
   * - ``test=workload``
     - pass
     - 41
     - 8 ms
     - 4.8 s
   * - ``test=bist``
     - pass
     - 55
     - 3 ms
     - 1.6 s
   * - ``test=resets``
     - fail, 1 mismatch
     - 74
     - 4 ms
     - 1.6 s
   * - ``test=spi``
     - pass
     - 75
     - 3 ms
     - 1.1 s
   * - ``test=beacon``
     - pass
     - 65
     - 4 ms
     - 1.9 s
   * - ``test=seek``
     - pass
     - 32
     - 10 ms
     - 6.1 s
   * - ``test=ldpc``
     - pass
     - 32
     - 5 ms
     - 2.4 s

The seven runs took 20 s together. The one mismatch is SPECTRUM, which reads 0x007 under
CONTROL.datapath_reset, where the host interface section (:doc:`../interface`) says that the result
registers read 0. The correlator's spectrum mode resets to 7 (no match). The check stays in until
that section or the RTL is changed to agree.

The workload run printed ``beacon_search_cycles`` 67,618 and ``correlator_lanes`` 4, so the product
is 270,472 against the limit of 280,000. The seek started its acquisition 8 samples after the
planned pair, which is the time taken to clear the pilot RAM.

An earlier state of the same runs, with the vectors of that time, also passed on an intermediate
synthesized netlist of the chip, with cell models written from the kit's Liberty and every flip-flop
and bench variable started from random values (the seek also from all ones). Gate-level simulation
of the sign-off netlists is sign-off's own check and was not run here. Sign-off's coverage check,
run on the bench as it stood before its last eight checks were added, reported 96.4% of the RTL's
lines and 95.5% of its branches.

Limits
------

The expected registers are only as good as the unit models, and the generator must be rerun when a
model changes. Where the model and the RTL disagree the run fails and the disagreement stays listed
until one of them is fixed. The bench checks what the pins show. The units' internal handshakes and
the memories' enable rule are checked by the assertions in the RTL, which fail the run when they fire.
