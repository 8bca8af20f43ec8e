SIC loader
==========

``cdr_sic_loader`` reads one SIC symbol's bins from its capture pair, estimates the channel of every
data bin from the two nearest pilots of the same symbol, corrects the bin and writes two 8-bit LLRs
per QPSK value into the LLR RAM through the decoder's load port. It also streams an equalized copy
of every value to ``cdr_mer``. The reference model is ``model/loader.py``. It is bit-exact for every
LLR word, for the order of the writes and for every equalized value.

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
     - N, sampled at start (3 is taken as 2)
   * - ``start``
     - 1
     - in
     - one-cycle pulse, accepted only while ``busy`` is low and the unit is out of reset
   * - ``first``
     - 1
     - in
     - sampled at start: restart at transmitted bit 0 and measure a new level shift
   * - ``last``
     - 1
     - in
     - sampled at start: write the shortened words 384 to 511 after this symbol
   * - ``pilot_symbol``
     - 1
     - in
     - s mod 2 of this symbol, sampled at start
   * - ``carrier_offset``
     - 8
     - in
     - m in two's complement, sampled at start
   * - ``busy``, ``done``
     - 1 + 1
     - out
     - level and one-cycle pulse after the last write
   * - ``pair_en``, ``pair_addr``
     - 2 + 20
     - out
     - reads only, one bank per cycle, the same address on both halves of ``pair_addr``
   * - ``pair_rdata``
     - 64
     - in
     - {odd bank word, even bank word}
   * - ``llr_we``, ``llr_addr``
     - 1 + 9
     - out
     - one-cycle write strobe and word address of the load port
   * - ``llr_mask``, ``llr_wdata``
     - 64 + 64
     - out
     - all ones, and four QPSK values of two LLRs each
   * - ``symbol_valid``
     - 1
     - out
     - one-cycle pulse for each data bin, at most one every 52 cycles
   * - ``symbol_re``, ``symbol_im``
     - 16 + 16
     - out
     - equalized value of that bin, held until the next one

Data flow
---------

In data symbol s the pilots sit on transmitted bins t with t mod 4 = p, where p = 2 (s mod 2). The
loader visits the other bins in increasing t, which gives 3N/4 QPSK values a symbol, and reads
transmitted bin t at received index (t + m) mod N, in bank parity of that index at address index/2.
Every read has a cycle of its own, and its data is used exactly two cycles later. A counter of
QPSK values q runs across the symbols of a codeword. Value q goes into word q/4 of the LLR RAM, with
the LLR of its real part in bits 16(q mod 4) + 7 to 16(q mod 4) and that of its imaginary part in
the byte above. This is the order of the LDPC section, because transmitted bit j is LLR j mod 8 of
word j/8. A full word is written as soon as its fourth value is known, so the words arrive in
increasing address. With ``last`` set the loader then writes 0x7F7F7F7F7F7F7F7F (+127 in every
LLR) to addresses 384 to 511. An assertion checks that no data word goes beyond address 383.

Channel estimate
----------------

Each pilot is read back with its sign removed: P(t) = Y(t) when q(t) = 0 and -Y(t) when q(t) = 1,
where q(t) is the parity of t AND 0x6B5. For a data bin t with d = (t - p) mod 4 (1, 2 or 3) the
estimate interpolates linearly between the pilot before and the pilot after, wrapping around the
band::

   H = floor(((4 - d) P(t - d) + d P(t - d + 4) + 2) / 4)   (each component, indices mod N)

A constant phase error of any angle and a phase slope from a timing error of a few samples are
both carried by the pilots, so they drop out of the correction. Linear interpolation over four bins
also follows a two-path channel whose echo delay is a small fraction of N/4.

Correction and LLRs
-------------------

The bin Y is multiplied by the conjugate of the estimate, Z = Y conj(H), in full precision. This
weights every bin by ``|H|^2``, which is the right reliability for the decoder. The scale is fixed
once per codeword. When ``first`` is set the loader first reads the N/4 pilots of the symbol and
sums ``G = sum(|re| + |im|)``, then sets::

   shift = min(31, max(0, 2 floor(log2 G) - 2 log2 N + 2)),  or 0 when G = 0

which keeps the mean LLR magnitude between about 7 and 23 at every signal level, the range in
which the decoder's 6-bit message magnitudes work best. The value passed
to the demapper and its LLRs are, per component::

   W = sat(floor((Z x 512 + 2^shift) / 2^(shift + 1)))
   LLR = min(127, max(-127, floor((W + 32) / 64)))

where sat limits to -32,767 to 32,767. So W is Z x 2^(8 - shift) rounded to nearest, and a positive
LLR means bit 0.

Equalized values for the MER estimator
--------------------------------------

The MER estimator needs values of constant amplitude, so the loader also divides by the pilot
power ``P = |H|^2`` and sends, per component,

.. list-table::
   :header-rows: 1

   * - Condition
     - Value sent
   * - P = 0
     - 0
   * - ``|Z| >= 8 P``
     - 32,767 with the sign of Z
   * - otherwise
     - ``min(32767, floor((floor(|Z| x 8192 / P) + 1) / 2))`` with the sign of Z

This is 4,096 Y/H rounded to nearest. With pilots at the power of the QPSK values the ideal
components are about 2,896. Note that sending the weighted values W instead would make a
frequency-selective channel read as a low MER (6.25 dB instead of 27 dB in the model for bench
case 0, at 30 dB SNR with an echo), because the estimator counts the spread of ``|H|^2`` as error.
The MER includes the noise of the two-pilot estimate, so at high SNR it reads about 2.5 to 3 dB
below the channel SNR.

Timing
------

Each data bin takes 52 cycles: three reads, six products on one 17 x 17 multiplier with registered
factors, the demapper, and two bit-serial divisions of 17 steps each. The pace also meets the MER
estimator's limit of one value every 35 cycles::

   cycles from start to done = 52 x 3N/4 + 1 + (N/4 + 4 if first) + (129 if last)

.. list-table::
   :header-rows: 1

   * - N
     - Symbols
     - First symbol
     - Middle symbol
     - Last symbol
   * - 512
     - 4
     - 20,101
     - 19,969
     - 20,098
   * - 1,024
     - 2
     - 40,197
     - none
     - 40,066
   * - 2,048
     - 1
     - 80,518 (first and last)
     - none
     - none

The figures are from the unit bench. At N = 2,048 the loader holds the pair for 30% of a symbol.

A datapath reset aborts the symbol, clears the value counter and the level shift, and the unit
accepts a start in the first cycle after the reset ends. The next start must then have ``first``
set.

Verification
------------

``make unit-loader`` builds vectors with ``tests/unit/loader/make_vectors.py`` and runs
``tests/unit/loader/tb_loader.sv``, with ``cdr_mer`` attached, against the bank model of the FFT
bench. The generator transmits random bits with pilots of the QPSK power, passes them through a
channel with a random constant phase, a timing error of -3 to +4 samples and an echo of gain 0.2 to
0.6 at 2 to 5 samples, adds noise, shifts by the carrier offset and quantizes to 16 bits. It also
counts hard-decision errors of the model's LLRs against the sent bits and fails at 20 dB or more if
any occurs.

.. list-table::
   :header-rows: 1

   * - Case
     - N
     - m
     - Timing, echo
     - Amplitude, SNR
     - Bit errors
     - MER (model and RTL)
   * - 0
     - 2,048
     - +17
     - 3, 0.4 at 5
     - 400, 30 dB
     - 0
     - 27.00 dB
   * - 1
     - 1,024
     - -40
     - -2, 0.5 at 3
     - 900, 12 dB
     - 36
     - 7.75 dB
   * - 2
     - 512
     - +64
     - 4, 0.3 at 2
     - 150, 20 dB
     - 0
     - 17.50 dB
   * - 3
     - 512
     - -64
     - -3, 0.6 at 4
     - 2,500, 8 dB
     - 178
     - 3.25 dB
   * - 4
     - 2,048
     - 0
     - none
     - 60, 40 dB
     - 0
     - 36.75 dB
   * - 5
     - 1,024
     - +25
     - 2, 0.5 at 3
     - 9,000, 25 dB
     - 0
     - 21.75 dB
   * - 6
     - 512
     - +3
     - 1, 0.2 at 2
     - 6, 30 dB
     - 0
     - 21.50 dB
   * - 7
     - 512
     - 0
     - none
     - all bins zero
     - not counted
     - 0

The bench compares every LLR write (address, data and mask) in order, every equalized value and
the MER of each case. It also pulses start while busy, aborts the first symbol of case 2 by a reset
and starts again in the first cycle after it. A last run with one expected word corrupted must
fail. The LLRs have not been decoded by ``cdr_ldpc`` in this bench. Instead,
``tests/unit/loader/decode_check.py`` passes a full SIC codeword from the LDPC model through the
bench's channel and the loader model at each N (amplitude 100, timing error 2, echo 0.4 at 3,
SNR 8 to 12 dB) and decodes the LLR words with the LDPC model. All three codewords are recovered
with a correct CRC in two iterations.

Trial synthesis
---------------

``make synth-loader`` uses the same flow as the FFT section. The figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (before OpenROAD repair)
     - 7,066, of which 604 flip-flops
   * - Worst setup slack at 9.574 ns
     - +0.149 ns (division step counter through the divisor select to the remainder)
