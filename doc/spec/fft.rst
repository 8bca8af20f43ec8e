FFT
===

``cdr_fft`` transforms one symbol in place in the capture pair that the sequencer gives it. The
capture front end writes useful sample n of the symbol at index bitreverse(n) of the pair, and the
FFT leaves bin X[k] at index k, so the transform is a radix-2 decimation in time with bit-reversed
input and natural-order output. N is 512, 1,024 or 2,048. One pipelined butterfly does all the
work, and every stage scales by one half, so the output is the DFT divided by N.

The twiddle factors come from a quarter-wave ROM, ``cdr_fft_twiddle``, which is generated from the
reference model by ``tests/unit/fft/twiddle_rom.py``. The reference model is ``model/fft.py``. It
is bit-exact for every word that the FFT writes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - gated core clock and datapath reset
   * - ``cfg_size``
     - 2
     - in
     - transform size, sampled at start: 0 for 512, 1 for 1,024, 2 for 2,048 (3 is taken as 2)
   * - ``start``
     - 1
     - in
     - one-cycle pulse, accepted only while ``busy`` is low and the unit is out of reset
   * - ``pilot_enable``
     - 1
     - in
     - sampled at start, enables the bin outputs of the last stage
   * - ``busy``
     - 1
     - out
     - high from the cycle after start to the cycle of ``done``
   * - ``done``
     - 1
     - out
     - one-cycle pulse after the last write
   * - ``pair_en``, ``pair_we``
     - 2 + 2
     - out
     - bank enables and write enables (bit 0 for the even-parity bank)
   * - ``pair_addr``
     - 20
     - out
     - {odd bank address, even bank address}
   * - ``pair_wdata``, ``pair_rdata``
     - 64 + 64
     - out, in
     - {odd bank word, even bank word}, each word {re[15:0], im[15:0]}
   * - ``bin_valid``
     - 2
     - out
     - both bits high in each write cycle of the last stage when ``pilot_enable`` was set
   * - ``bin_index0``, ``bin_value0``
     - 11 + 32
     - out
     - bin k and its value as written to the even bank
   * - ``bin_index1``, ``bin_value1``
     - 11 + 32
     - out
     - bin k and its value as written to the odd bank

Butterfly schedule
------------------

Stage s (0 to log2 N - 1) combines indices i and i + 2^s. Butterfly c of the stage
(c = 0 to N/2 - 1) takes the upper index i formed by inserting a zero at bit s of c, and the
twiddle exponent e = (c mod 2^s) x 2^(10 - s), which indexes the 2,048-point circle for every N.
The two indices differ in one bit, so they always sit in different banks of the pair.

A butterfly takes two cycles. The FFT reads both words in an even cycle and writes both results in
an odd cycle seven cycles after the read, so the single-port banks never see a read and a write in
the same cycle. The stages follow each other with no gap.

.. list-table::
   :header-rows: 1

   * - Cycle after the read
     - Step
   * - 0
     - both bank reads presented
   * - 1
     - sine looked up
   * - 2
     - lower operand captured from the wrapper's output register, cosine looked up
   * - 3
     - upper operand captured, products for the real part
   * - 4
     - real parts of both results formed, products for the imaginary part
   * - 5
     - imaginary parts formed, write data registered
   * - 7
     - both bank writes presented (bin outputs in the last stage)

The read data is valid exactly two cycles after the read, as the wrapper specifies, and the
operands are captured at that point. An assertion checks that every operand capture follows its
read by two cycles.

Read-after-write hazard
-----------------------

A butterfly's write comes seven cycles after its read, so three earlier butterflies are still in
flight when a read goes out. The stages are not drained. The hazard is handled by the order of
the butterflies instead: the last three butterflies of stage s touch only indices of N - 2^s - 8 or
more, and the first three of stage s + 1 only indices of 2^(s+1) + 6 or less. These sets are
disjoint for every N of 64 or more, so a read never meets a pending write. An assertion
compares both read addresses of every read with the addresses of the three butterflies in flight
and fails on a match. The address sequence does not depend on the data, so the unit bench, which
runs all three sizes, checks every case, and the vector generator also checks the model's schedule
exhaustively. With the butterfly order reversed in odd stages as a trial, the assertion fires in
the first such stage.

Arithmetic
----------

The twiddle table holds T[j] = min(32767, floor(32768 cos(2 pi j / 2048) + 0.5)) for j = 0 to 512.
For exponent e (0 to 1,023) the twiddle W = Wr + j Wi is:

.. list-table::
   :header-rows: 1

   * - Range
     - Wr
     - Wi
   * - e <= 512
     - T[e]
     - -T[512 - e]
   * - e > 512
     - -T[1024 - e]
     - -T[e - 512]

With upper value a, lower value c and the products of 16-bit data and 16-bit twiddles kept in full,
t = W c and every component of the results is::

   a' = sat((a x 32768 + t + 32768) >> 16),   c' = sat((a x 32768 - t + 32768) >> 16)

where >> is an arithmetic shift (floor) and sat limits to -32,768 to 32,767. This rounds the
half-scaled result to nearest, with ties toward plus infinity. Saturation needs input values whose
modulus is close to or above 32,767. The products are registered before the additions, so no path
holds more than one 16 x 16 multiplier.

Timing
------

``done`` is high N log2 N + 8 cycles after the cycle in which start was accepted:

.. list-table::
   :header-rows: 1

   * - N
     - Butterflies
     - Cycles from start to done (unit bench)
   * - 512
     - 2,304
     - 4,616
   * - 1,024
     - 5,120
     - 10,248
   * - 2,048
     - 11,264
     - 22,536

In the last stage with ``pilot_enable`` set, every write cycle also presents both written bins on
the bin outputs, so each bin k appears exactly once, in no particular order, two per write cycle.

A datapath reset aborts the transform at once and leaves the pair in an undefined state. The unit
then drives ``pair_en`` low and accepts a start in the first cycle after the reset ends.

Verification
------------

``make unit-fft`` checks the twiddle ROM against its generator, builds vectors with the model and
runs ``tests/unit/fft/tb_fft.sv`` in Verilator with the assertions enabled. The bench models both
banks with the wrapper's two-cycle read latency. For each size it transforms full-scale random
data, random data at the capture level, a single tone and a full-scale pattern that drives 16 to 226
butterfly results into saturation. It compares both banks with the model word for word, and checks
that every bin appears once on the bin outputs with the written value. It also
runs one case with the bin outputs off, a second start while busy, a reset in mid-transform and a
start in the first cycle after it. The model itself is compared with a floating-point DFT: the
error stays below 1.7 LSB for 12-bit data. A last run with one expected word corrupted must fail.

Trial synthesis
---------------

``make synth-fft`` maps the unit with Yosys to the slow library (1.08 V, 125 C), buffers and sizes
it in OpenROAD without placement and reports timing with wire-load parasitics, 0.3 ns of clock
uncertainty and 1.5 ns of budget on each port. These figures are estimates for sizing only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (before OpenROAD repair)
     - 5,614, of which 433 flip-flops
   * - Twiddle ROM alone
     - about 860 cells
   * - Worst setup slack at 9.574 ns
     - +0.350 ns (product register through the rounding adders to the write data)
