Correlator
==========

The correlator (``cdr_correlator``) does three jobs. It finds the beacon's integer carrier offset
by correlating the FFT bins of one capture pair with the project's beacon reference at 129 offsets.
It accumulates the power of the scattered pilots into the pilot RAM while the FFT writes its last
stage. It decides the station's spectrum mode and sideband occupancy from the pilot RAM. The beacon
search uses ``LANES`` multiply-accumulate lanes (2 to 8), and the pilot work runs independently of
the search, so both can be busy at once in the peak workload. The chip is built with two lanes,
because ``cdr_seek_core`` passes ``LANES = 2`` in place of the unit's default of 4.

The unit is built from ``cdr_corr_search`` (read sequence, differential products, shift line,
lanes, peak tracker), ``cdr_corr_lane``, ``cdr_corr_reference`` (reference generator),
``cdr_corr_multiply`` (a two-stage 12 x 12 multiplier for the differential products),
``cdr_corr_pilot`` (accumulation, clear and decision on the pilot RAM) and ``cdr_corr_scale`` (a
serial multiply by an 8-bit threshold). The Python model ``model/correlator.py`` is bit-exact to
the RTL in every result and in the search's cycle count.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - gated core clock and datapath reset
   * - ``cfg_size[1:0]``
     - in
     - FFT size N: 0 for 512, 1 for 1,024, 2 for 2,048 (3 acts as 2)
   * - ``cfg_beacon_threshold[7:0]``
     - in
     - found rule, in sixteenths (reset value 80, a ratio of 5.0)
   * - ``cfg_band_threshold[7:0]``
     - in
     - subband occupancy rule, in 1/256 of the strongest subband (reset value 48)
   * - ``search_start``, ``clear_start``, ``decide_start``
     - in
     - one-cycle start pulses
   * - ``pilot_symbol``
     - in
     - s mod 2 of the symbol whose bins arrive on ``bin_*``
   * - ``bin_valid[1:0]``, ``bin_index0/1[10:0]``, ``bin_value0/1[31:0]``
     - in
     - final-stage FFT outputs, received bin k and {re, im}
   * - ``search_busy``, ``search_done``, ``clear_busy``, ``clear_done``, ``decide_busy``, ``decide_done``
     - out
     - handshakes
   * - ``res_found``, ``res_offset[7:0]``, ``res_metric[23:0]``, ``res_search_cycles[17:0]``
     - out
     - beacon result, offset signed
   * - ``res_mode[2:0]``, ``res_sideband[1:0]``
     - out
     - spectrum decision, sideband as {upper, lower}
   * - ``pair_en[1:0]``, ``pair_addr[19:0]``, ``pair_rdata[63:0]``
     - out, out, in
     - read-only pair port, bank 0 even parity in the low half
   * - ``mem_en``, ``mem_we``, ``mem_addr[9:0]``, ``mem_wdata[31:0]``, ``mem_rdata[31:0]``
     - out, in
     - pilot RAM bundle

The beacon reference
--------------------

The beacon carries R[k] = exp(j 2 pi phi[k] / 64) on every bin k, with phi[k] an integer from 0
to 63. The reference is defined by its phase steps, because the search only ever needs
D_R[k] = R[k] conj(R[k-1]) (cyclic in k), which is exp(j 2 pi d[k] / 64) for the step
d[k] = phi[k] - phi[k-1] mod 64.

The steps come from a 16-bit Fibonacci shift register with the taps of x^16 + x^14 + x^13 + x^11 + 1.
One shift computes the new bit b = s[15] xor s[13] xor s[12] xor s[10] and sets s = {s[14:0], b}.
Positions p = 0 to N-1 are counted from bin N-64 (signed carrier -64) upward, so position p is bin
(p - 64) mod N. The register starts at the seed 0xACE1 at position 0, and it is shifted six times
to reach each next position. The step at position p >= 1 is the low six bits of the register
there. The step at position 0 closes the sequence, so that the steps of all N positions add up to
0 mod 64. The phase is 0 at position 0 and adds each later step.

.. list-table::
   :header-rows: 1

   * - N
     - Closing step at position 0
   * - 512
     - 56
   * - 1,024
     - 14
   * - 2,048
     - 52

The sequence starts at carrier -64 because the first pass of the search needs that carrier's step
first. ``reference(N)``, ``reference_phases(N)`` and ``reference_steps(N)`` in the model give the
reference, its phases and its steps in bin order for the transmitter.

The lanes multiply by a coefficient pair (c, s) = (round(31 cos(2 pi d / 64)),
round(31 sin(2 pi d / 64))), with rounding half up. The RTL holds the quarter wave for d = 0 to
16 (31, 31, 30, 30, 29, 27, 26, 24, 22, 20, 17, 15, 12, 9, 6, 3, 0) and builds the other quadrants
by swapping and negating. Six-bit coefficients keep the phase error of every step below one degree,
which costs the correlation nothing measurable and keeps each lane multiplier at 12 x 6 bits.

Beacon search
-------------

A timing error of d samples (a window that starts anywhere within the prefix) rotates bin k by
2 pi k d / N, which would cancel a plain correlation of the bins with R. The search therefore
correlates the differential products D_Y[k] = Y[k] conj(Y[k-1]), in which that rotation becomes one
constant phase, with D_R:

C(m) = sum over k of D_Y[(k + m) mod N] conj(D_R[k]), for m = -64 to +64.

The arithmetic is as follows, and the model follows it bit for bit.

#. Each bin's real and imaginary parts are saturated from 16 to 12 bits (-2,048 to 2,047). At the
   capture front end's level the FFT's bins stay far below that, so the saturation only limits
   strong interferers.
#. D_Y[k] is the exact complex product of the saturated Y[k] and conj(Y[k-1]), formed by four
   multipliers over two pipeline stages, shifted right arithmetically by 5 at N = 512, 4 at N =
   1,024 and 3 at N = 2,048, then saturated to 12 bits. The shift grows at the smaller sizes
   because their bins are larger by the square root of the size ratio, and it keeps D_Y at the
   same level for every size.
#. Each lane forms D_Y conj(D_R) exactly (12 x 6 bit products, an 18-bit sum) and accumulates it
   over the N carriers of a pass in 29 bits, which cannot overflow.
#. The tracker drops the five lowest bits of each sum (arithmetic shift), and takes the metric
   ``max(|re|, |im|) + floor(min(|re|, |im|) / 2)`` in 24 bits.
#. The peak is the largest metric. A tie goes to the larger offset, because the offsets are scanned
   from +64 down and only a strictly larger metric replaces the peak. With all metrics zero the peak
   is 0 at offset +64.
#. The beacon is found when 2,048 x peak > threshold x (sum of all 129 metrics - peak), that is when
   the peak exceeds threshold / 16 times the mean of the other 128 metrics.

``res_offset`` is the peak's offset m, found or not, and ``res_metric`` is the peak metric.
Received bin k then holds transmitted bin (k - m) mod N.

The reset threshold of 80 (a ratio of 5.0) sits between the two groups of the unit bench's vectors:
the vectors without a beacon (noise and random QPSK at N = 512 and 2,048) give peak-to-mean ratios
of 2.5 to 3.7, and those with a beacon at 0 to 8.5 dB SNR per carrier, with a two-path channel and
window errors of 0 to 10 samples, give 17 to 38 (``make unit-corr`` prints them).

Schedule
~~~~~~~~

The search reads one bin per cycle from the bank of its parity, at address k >> 1, and never
enables both banks in one cycle. The differential product is formed once, ahead of a shift line of
``LANES`` entries in which entry i holds D_Y[k - i] while entry 0 holds D_Y[k]. The reference
generator broadcasts conj(D_R) of one position to every lane, and lane i multiplies it by line
entry i, so a pass with first offset m0 computes offsets m0, m0 - 1, ..., m0 - LANES + 1.

Every pass reads the carriers k = 0 to N-1 in order, and pass p starts at offset m0 = 64 - p x
LANES with the reference at position p x LANES. At each pass boundary the line already holds the
cyclic predecessors N-1, N-2, ... of carrier 0, so the passes run back to back and only the first
pass is preceded by reads of carriers N-LANES to N-1 (LANES - 1 line entries and one predecessor
for the first product). The reference generator notes its state when it reaches the next pass's
first position and reloads it at the boundary, and it reloads the seed when it wraps from position
N-1 to 0. Lanes whose offset falls below -64 in the last pass still run, and the tracker skips
their sums.

At the end of each pass every lane hands its sum to a holding register, and the tracker scans the
lanes one per cycle during the next pass. The last scan is followed by the threshold test, a
serial multiply of eight cycles.

The search takes PASSES x N + 2 x LANES + 26 cycles, with PASSES = ceil(129 / LANES). That is the
count from the cycle in which ``search_start`` is accepted to the cycle in which ``search_done`` is
high, and ``res_search_cycles`` reports it.

.. list-table::
   :header-rows: 1

   * - LANES
     - N = 512
     - N = 1,024
     - N = 2,048
     - Limit at N = 2,048
   * - 2
     - 33,310
     - 66,590
     - 133,150
     - 140,000
   * - 4
     - 16,930
     - 33,826
     - 67,618
     - 70,000
   * - 8
     - 8,746
     - 17,450
     - 34,858
     - 35,000

Pilot accumulation
------------------

Accumulation runs whenever ``bin_valid`` is seen, independent of the three handshakes. For a valid
bin with received index k, the transmitted carrier is t = (k - res_offset) mod N, with the offset
of the last search (0 after reset) and N from ``cfg_size``. The bin is a pilot when t mod 4 = 2 x
``pilot_symbol``. Its power ``re^2 + im^2`` is taken from the parts saturated to 12 bits, with no
shift (at most 2^23), and added to word t >> 1 of the pilot RAM. The word saturates at 2^32 - 1.

Both pilots of one cycle enter a two-entry queue. A read-modify-write presents its read in cycle c,
which is always on the same phase of a free-running two-cycle slot. It squares the real part in c
and the imaginary part in c+1 with one 12 x 12 multiplier, adds both squares to the read data in c+2
and writes in c+3, on the other phase, so reads and writes never meet. A pilot whose word still has
a write on its way waits until that write is done, which the RAM's write-then-read rule makes safe.
The queue drains at one pilot every two cycles. The FFT presents bins k and k + N/2 together every
second cycle with k rising, which gives two pilots in eight cycles, so two entries are enough. A
faster bin stream overflows the queue, and an assertion reports it.

Clear and decide share the pilot RAM port with accumulation and take only the cycles that
accumulation leaves free. Accumulation has priority because its bins cannot wait. A clear that
meets arriving pilots can therefore overwrite fresh sums, and a decision made while pilots arrive
reads a mix of old and new sums. The sequencer runs them apart.

Clear
-----

``clear_start`` writes zero to all 1,024 words, one per free cycle. Without pilots it ends 1,025
cycles after the start.

Spectrum decision
-----------------

Subband b of transmitted carrier t is (c + N/2) / (N/8), with c = t for t < N/2 and c = t - N
otherwise. Pilot word a holds carrier t = 2a, so the first N/2 words (the only ones read) cover the
eight subbands in N/16 words each, upper half first.

``decide_start`` reads the N/2 words twice. The first sweep sums each subband (P[b], 39 bits) and
keeps the strongest, P_max. A serial multiply then forms threshold x P_max. The second sweep sums
the subbands again and marks subband b as occupied when 256 x P[b] > threshold x P_max. The
strongest subband is always occupied unless every sum is zero. The occupied subbands then select
the mode.

.. list-table::
   :header-rows: 1

   * - ``res_mode``
     - Mode
     - Lower sideband, when present
     - Upper sideband, when present
   * - 0
     - full
     - subbands 0, 1, 2, 3
     - subbands 4, 5, 6, 7
   * - 1
     - hybrid (centre empty)
     - subbands 0, 1, 2
     - subbands 5, 6, 7
   * - 2
     - narrow (outer subbands)
     - subband 0
     - subband 7
   * - 7
     - no match
     - any other pattern, or nothing occupied
     -

A sideband is present when any of its subbands is occupied (lower b = 0 to 3, upper b = 4 to 7),
and ``res_sideband`` = {upper present, lower present} is reported for every mode, no match
included. A mode matches when each present sideband holds exactly the mode's subbands. The model's
``mode_subbands(mode, sideband)`` lists them for the transmitter. Without pilots the decision takes
N + 22 cycles.

The reset band threshold of 48 marks a subband empty when its power is below 48/256 (-7.3 dB) of
the strongest one. An empty subband holds only noise, so the rule needs an SNR per carrier of about
6.4 dB or more, and it accepts occupied subbands that fade up to 7.3 dB below the strongest. A
deeper fade or a lower SNR gives mode 7, and you can move the balance with
``cfg_band_threshold``.

Handshakes and reset
--------------------

Each start is accepted only when its own operation is idle. ``clear_start`` is also refused while
a decision runs, and ``decide_start`` while a clear runs or in the cycle of a ``clear_start``. A
refused start has no effect. Busy rises in the cycle after the accepted start and falls in the
cycle in which done pulses for one cycle. Results change only at done and are held until the next
done. The search latches ``cfg_size`` at its start and the decision latches it at its start, while
accumulation uses ``cfg_size``, ``pilot_symbol`` and ``res_offset`` as they are when each bin
arrives.

.. list-table::
   :header-rows: 1

   * - Result
     - Value after reset
   * - ``res_found``, ``res_offset``, ``res_metric``, ``res_search_cycles``
     - 0
   * - ``res_mode``
     - 7 (no decision)
   * - ``res_sideband``
     - 0

A datapath reset stops every operation at once, drops the queued pilots and leaves all enables low.
The pilot RAM keeps its contents, and a start in the first cycle after the reset ends is accepted.

Assertions
----------

The RTL checks that the search never enables both banks in one cycle, that the lanes never hand
over their sums before the tracker has scanned the previous pass, that the pilot queue never
overflows and that the pilot RAM port is given to one user at a time. None of them changes the
function.

Verification
------------

``make unit-corr`` generates the vectors from the model, builds the unit bench in Verilator at 2, 4
and 8 lanes and runs the same script at each, with both RAMs behind the wrapper's two-cycle read
latency. It compares every result with the model. The script covers searches at offsets -64, -33,
-23, -7, 0, +5, +17 and +64 with window errors of 0 to 10 samples at all three sizes, noise, random
QPSK and an all-zero pair (not found), a saturating input at two thresholds, a second start during
every search (ignored), results held from done to the next start, and a reset 700 cycles into a
search followed by a start in the first cycle after it. The pilot part runs clears, the
accumulation of two symbols after a search in each of the modes full, hybrid and narrow (checking
every RAM word), a pilot stream during a search at N = 2,048 as in the peak workload, bursts of two
pilots on one word (the read-modify-write hazard), saturation at 2^32 - 1, 13 decisions from
preloaded RAM images that cover every mode, each sideband and four patterns that match no mode,
one decision on a cleared RAM, and a reset 300 cycles into a decision followed by a decision that
starts in the first cycle after it. Two more runs must fail: one with a deliberately wrong expected
offset, and one with a bin stream that floods the pilot queue, in which the overflow assertion
must fire.

.. list-table::
   :header-rows: 1

   * - Run of ``make unit-corr``
     - Result
   * - 2 lanes
     - 281 checks passed, 0 failed
   * - 4 lanes
     - 281 checks passed, 0 failed
   * - 8 lanes
     - 281 checks passed, 0 failed
   * - wrong expected offset
     - caught (fails as it must)
   * - flooded pilot queue
     - assertion fired (fails as it must)

``make synth-corr`` synthesizes one lane and the unit at 4 lanes with Yosys on the slow
(1.08 V, 125 C) library, times both netlists with OpenSTA and then places the unit with OpenROAD
at 50% utilization, buffers it and times it again with 5% OCV. These figures are estimates of a
rough flow with an ideal clock and 0.3 ns of setup uncertainty. The unplaced figure of the unit has
no buffering and is not meaningful. Runs at 2 and 8 lanes used the same script with ``LANES``
changed and were not timed.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Worst setup slack
   * - one lane (``cdr_corr_lane``)
     - 2,505
     - 236
     - +3.63 ns unplaced
   * - unit, 2 lanes
     - 15,678
     - 1,878
     - not timed
   * - unit, 4 lanes
     - 20,616
     - 2,346
     - +0.30 ns placed, buffered, 5% OCV
   * - unit, 8 lanes
     - 30,607
     - 3,282
     - not timed

The unit at 4 lanes exceeds the plan's budget of about 17,000 cells by about 3,600. Each lane adds
about 2,490 cells, and the rest (differential product, tracker, reference, pilot accumulation and
decision) takes about 10,700. The tightest placed paths are the lanes' multipliers (about 0.3 ns of
slack), because synthesis merges the lanes' local copies of the reference into one register with a
large fanout, followed by the subband sums of the decision (about 0.9 ns).
