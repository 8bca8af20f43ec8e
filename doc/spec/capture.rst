Capture front end
=================

``cdr_capture`` turns the ADC's interleaved I and Q words into rotated 16-bit complex samples, finds
the symbol timing and the fractional frequency offset from the cyclic prefix, and then writes the
useful part of each symbol into a capture pair for the FFT. It can also write the next N samples of
the ADC into a pair without timing (raw capture). The unit is built from four modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``cdr_capture_adc``
     - ``adc_clk``
     - pairs I and Q into a 24-bit holding register and toggles a flag
   * - ``cdr_capture``
     - ``clk``
     - crossing, sample engine, phase accumulator, timing, bank port, results
   * - ``cdr_capture_cordic``
     - ``clk``
     - iterative CORDIC shared by the rotator and the angle estimate
   * - ``cdr_capture_cp``
     - ``clk``
     - cyclic-prefix correlation sums, metric and ratio

The reference model is ``model/capture.py``. It is bit-exact for every sample written to the banks
and for the three results.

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
   * - ``adc_clk``, ``adc_rst_n``
     - 1
     - in
     - ADC clock and the ADC domain's synchronized reset
   * - ``adc_data``, ``adc_iq``
     - 12, 1
     - in
     - ADC word (two's complement) and its flag (0 for I, 1 for Q)
   * - ``cfg_size``
     - 2
     - in
     - 0 for N = 512, 1 for 1,024, 2 for 2,048 (3 runs as 2,048)
   * - ``cfg_cp_len``
     - 10
     - in
     - cyclic prefix L in samples, 1 to N/4
   * - ``cfg_freq``
     - 16
     - in
     - rotator frequency, signed, 2^-16 cycle per sample
   * - ``cfg_acq_limit``
     - 16
     - in
     - acquisition limit in units of 1,024 core cycles
   * - ``cfg_cp_threshold``
     - 8
     - in
     - lock threshold on the ratio, in 1/256
   * - ``acq_start``, ``raw_start``, ``stop``
     - 1
     - in
     - one-cycle commands
   * - ``raw_pair``
     - 1
     - in
     - pair written by a raw capture
   * - ``pair_free``
     - 2
     - in
     - 1 where the sequencer has given the pair to capture
   * - ``busy``
     - 1
     - out
     - acquiring, tracking or in raw capture
   * - ``locked``
     - 1
     - out
     - symbol timing found
   * - ``acq_timeout``, ``symbol_done``, ``symbol_dropped``, ``raw_done``
     - 1
     - out
     - one-cycle events
   * - ``symbol_pair``
     - 1
     - out
     - pair of the last symbol event, held
   * - ``res_peak_index``, ``res_cfo``, ``res_cp_metric``
     - 12, 16, 16
     - out
     - acquisition results
   * - ``bank_en``, ``bank_we``, ``bank_addr``, ``bank_wdata``, ``bank_rdata``
     - 4, 4, 40, 128, 128
     - out, in
     - the four capture banks

The configuration inputs must not change while ``busy`` is 1.

ADC domain
----------

On each rising edge of ``adc_clk`` an I word (``adc_iq`` = 0) is stored, and a Q word that follows
an I completes a sample. The holding register then takes {I, Q} and the flag toggles. A second I
in a row replaces the first, and a Q with no I before it is dropped. Pairing therefore realigns on
the next I, and a framing error costs exactly the samples whose words were lost.

A reset of the ADC domain clears the pairing state, the holding register and the flag. The first
word after the reset must be an I, and it may arrive at the first ``adc_clk`` edge after the
release.

Crossing into the core
----------------------

The flag passes through ``cdr_sync`` and one more flip-flop. A change of the delayed flag against
the last-seen copy marks a new sample, and the core copies the holding register into the sample
register in that cycle. The holding register is stable for a whole sample period after the flag
toggles, so the copy is a qualified crossing.

The ADC reset also passes through its own ``cdr_sync``. The core takes no sample, and copies the
delayed flag into the last-seen copy, in any of these cases:

* while the synchronized ADC reset is asserted, and for three cycles after its release;
* for three cycles after the core reset is released, and after ``acq_start`` or ``raw_start``;
* while the unit is idle.

The extra flip-flop on the flag makes the reset's synchronizer win a race of one cycle, because both
signals change at the same asynchronous instant. An ADC reset with the flag at 1 therefore shows no
false 0 + j0 sample, and a core reset neither repeats the held sample nor takes a stale one. An ADC
reset can clear the holding register in the very cycle that the core copies it. That sample is never
stored, because the reset reaches the core within three cycles and restarts the unit, while the
first store of a sample comes 23 cycles after the copy. The start rule also covers a clock gate that
has left the synchronizer stale. A sample whose flag change falls in a blocked cycle is lost, which
only delays the start by one sample.

The first sample of an acquisition or a raw capture is therefore the first pair whose Q word is
captured by an ``adc_clk`` edge after the core clock edge that accepts the start. A pair whose Q
word is captured more than one core cycle before that edge is never taken. Within the last cycle
before it, either outcome can happen, as with any synchronizer, so a test must keep the Q edge of
its first pair after the start.

Rotator
-------

The rotator turns sample n by the phase -2 pi phi(n), where phi is a 24-bit accumulator in units of
2^-24 cycle. It starts at 0 for the first sample after every start or restart and advances once a
sample by ``cfg_freq`` x 256 + ``res_cfo``. A signal at +f cycles per sample thus leaves the rotator
at f - (``cfg_freq`` / 2^16) cycles per sample. ``res_cfo`` is 0 until lock, and because the phase
of each sample is formed when the sample before it starts its rotation, it acts from the second
sample after the lock sample on.

The CORDIC works on 20-bit x and y and a 20-bit angle z in units of 2^-20 cycle. Its inputs are the
ADC word times 2^6 and z = phi[23:4]. When the two top bits of z differ, x and y are inverted (ones'
complement) and bit 19 of z flips, so that the remaining angle lies within a quarter turn. Then 16
micro-rotations follow, with shifts of 0 to 15 bits (arithmetic, rounding toward minus infinity)
and the angle table round(atan(2^-i) / 2 pi x 2^20). Four gain steps multiply x and y by 1.25,
0.96875, 1 + 2^-9 and 1 + 2^-10. They follow the micro-rotations in that order as x + (x >> 2),
x - (x >> 5), x + (x >> 9) and x + (x >> 10), and the same on y, with arithmetic shifts. A rotation
step turns clockwise, to x + (y >> i) and y - (x >> i), when z >= 0, and a vectoring step when
y >= 0, and otherwise counterclockwise. A clockwise step subtracts its angle from z in rotation and
adds it in vectoring. With the micro-rotation gain of 1.64676 the overall gain is 2.0000 within
1.6e-5.

The output is (x + 8) >> 4 for the real part and the same for the imaginary part, which is the ADC
word times 8, rounded half up. The largest magnitude of a 12-bit complex word is 2,896, so a part
never exceeds 23,170 and no saturation is needed. A scaling by one half per FFT stage keeps every
stage of the FFT inside 16 bits with this input, while the rotator adds 3 bits of precision below
the ADC's LSB.

Timing acquisition
------------------

During acquisition both pairs form one ring of 4,096 samples. Sample n (counted from the start or
restart) is written at ring index r = n mod 4,096, which lives in pair r[11], bank parity(r[10:0])
of that pair, address r[10:1]. N + L is at most 2,560, so the ring always holds r(n - L - N).

For each sample the unit reads r(n - N), r(n - L) and r(n - L - N) back from the ring and keeps the
top 10 bits of each 16-bit part (bits 15 to 6). A read of a sample that precedes the start counts
as 0. With a = r(n), b = r(n - N), c = r(n - L) and d = r(n - L - N), all 10-bit, the moving sums
are updated as follows:

* ``P(n) = P(n-1) + a conj(b) - c conj(d)``
* ``E(n) = E(n-1) + |a|^2 + |b|^2 - |c|^2 - |d|^2``

From n = N + L - 1 on, P is the correlation of the last L samples with the L samples one symbol
earlier, and E is the energy of both windows. The sums are exact integers (P in 30 bits signed, E
in 30 bits unsigned), so a wrap in an intermediate step cancels.

The metric is ``M = max(|Re P|, |Im P|) + floor(min(|Re P|, |Im P|) / 2)``, where the magnitude of a
negative part x is taken as -x - 1. The ratio is ``q = floor(512 M / E)``, which is 0 when E is 0.
Because M is at most 1.118 times the magnitude of P, and that is at most E / 2, q never exceeds 286,
and q = 256 stands for a perfect match. The divider makes 10 quotient bits and an assertion checks
the bound.

The search starts at the first sample with n >= N + L - 1 whose ratio exceeds ``cfg_cp_threshold``.
It runs over N + L samples, that sample included, and keeps the sample with the largest M (the
first one on a tie). The peak p marks the last sample of a symbol, whose window then covers the
prefix and its copy exactly.

After the last sample of the search the peak correlation is shifted right (arithmetic) until both
parts lie in -2^17 to 2^17 - 1, and the CORDIC returns its angle theta in units of 2^-20 cycle (in
vectoring mode, with x < 0 folded by inversion and a starting angle of half a cycle). The offset is

``res_cfo`` = (theta + 2^(s-1)) >> s, with s = log2(N) - 4,

in units of 2^-24 cycle per sample, the residual frequency after the rotator. Its range, at most
half a carrier, fits 16 bits at every size. ``locked`` then rises, and the unit starts to track
symbols.

Acquisition ends with ``acq_timeout`` when no lock has come within ``cfg_acq_limit`` x 1,024 core
cycles of the start. The count runs whether or not samples arrive, so a channel with no station or
a stopped ``adc_clk`` still ends. A limit of 0 times out at once.

Choosing the threshold
~~~~~~~~~~~~~~~~~~~~~~

On noise alone q grows as L falls. The model's ``cp_acquire``, run once on complex Gaussian noise
of 400 LSB rms (9,000 to 11,000 samples for each L), gave these largest ratios:

.. list-table::
   :header-rows: 1

   * - L
     - 32
     - 64
     - 128
     - 256
     - 512
   * - largest q on noise
     - 135
     - 92
     - 62
     - 45
     - 27

They follow roughly 760 / sqrt(L). A threshold of at least 1,024 / sqrt(L) leaves a margin, so the
reset value 64 suits L >= 256. For a shorter prefix, set the threshold higher.

Symbol capture
--------------

The useful window of each symbol starts D samples inside the prefix, with D = min(floor(L / 8), 8).
This absorbs the channel's delay spread and a late peak, and the FFT sees it as a linear phase
across the bins. Every sample gets a position in the symbol period, and the peak sample has
position N - 1 + D. Position 0 is thus sample p + 1 + L - D and each following symbol starts N + L
samples later. The first symbol is the first one whose position 0 comes after the lock sample.

Symbol k after lock (k = 0, 1, ...) belongs to pair k mod 2, whether it is written or dropped. The
unit samples ``pair_free`` of that pair with the symbol's first sample. When it is 1, sample n of
the window (0 to N - 1) is written at index bitreverse(n) of the pair, in bank parity of that index
at address index >> 1. ``symbol_done`` is asserted, with ``symbol_pair``, in the cycle in which the
last sample is presented to the bank, so any access by another unit in a later cycle sees it. When
``pair_free`` was 0, nothing is written and ``symbol_dropped`` is asserted at the same point
instead. The unit tracks the timing it found and never re-acquires on its own.

Raw capture
-----------

``raw_start`` writes the next N samples into ``raw_pair`` at index bitreverse(n), with no timing and
with the rotator at ``cfg_freq`` only, and then asserts ``raw_done``. Like ``acq_start``, it clears
``locked``, and the three results read 0 until the next lock.

Sample schedule
---------------

Every sample runs through one sequence of the engine. Cycle 0 is the cycle in which the sample
register is loaded. The crossing adds three to four cycles between the ADC edge that completes a
sample and cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - take the holding register
   * - 1
     - start the rotation, advance the phase, read r(n - N)
   * - 2 and 3
     - read r(n - L) and r(n - L - N), whose data return two cycles later
   * - 2 to 21
     - 16 micro-rotations and 4 gain steps
   * - 23
     - present r(n) to the bank (the access is in cycle 24) and start the correlator
   * - 24 to 53
     - 16 products, the metric and 10 quotient bits (acquisition only)
   * - 54
     - threshold, peak and end-of-search decision
   * - 55 to 54 + k
     - last search sample only: k normalizing shifts, at most 12
   * - 55 + k to 72 + k
     - last search sample only: 16 vectoring steps, then lock

The engine is free again at cycle 24 in tracking and raw capture, at cycle 55 in acquisition, and
at cycle 73 + k (k normalizing shifts, at most 85) after the last search sample. A sample period of
at least 86 core cycles is therefore enough, which allows ``adc_clk`` up to 2.4 MHz against the
nominal 1.632 MHz. An assertion fails when a sample arrives while the engine is busy.

Bank port
---------

At most one bank is accessed in a cycle. All four address and write data fields carry the same
value and ``bank_en`` selects the bank. The accesses come from registers, except the write data,
which the CORDIC holds stable through the access cycle.

Commands, resets and restarts
-----------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``acq_start`` while idle
     - clears ``locked`` and the results, restarts the phase and the ring, starts acquisition
   * - ``raw_start`` while idle
     - starts a raw capture (``acq_start`` wins when both come in one cycle)
   * - a start while busy
     - ignored
   * - ``stop``
     - idle in the next cycle, with no bank access from then on, and the results held
   * - ADC reset while acquiring or tracking
     - acquisition restarts on the samples after the reset, ``locked`` falls, the symbol in
       progress is abandoned, and the timeout count restarts only when the unit was tracking
   * - ADC reset during raw capture
     - the raw capture restarts with the first sample after the reset
   * - core reset
     - the unit is idle and accepts a start in the first cycle after the release, and the ADC
       domain keeps its pairing, so the first sample is the first pair completed after the start

``locked`` and the results stay valid from lock until the next start or an ADC-domain restart.

Tracking ends only on ``stop`` or on an ADC reset, so ``locked`` falling while the unit tracks marks
an ADC reset. In a seek the sequencer answers it with ``stop`` within two cycles, so the unit never
reaches its timeout or a new lock there. ``locked`` falls two to three core cycles after the ADC
domain enters reset, the depth of the reset's synchronizer.

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
   * - ``res_peak_index``
     - ring index of the peak, p mod 4,096
   * - ``res_cfo``
     - residual frequency, signed, 2^-24 cycle per sample (``cfg_freq`` / 256 in the same unit)
   * - ``res_cp_metric``
     - ratio q at the peak, 0 to 286

Reference model
---------------

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``pair_words(words)``
     - samples and the index of each sample's Q word, by the pairing rule above
   * - ``rotate(samples, freq, cfo, cfo_from)``
     - rotated samples, with ``cfo`` added to the phase step from sample ``cfo_from`` on
   * - ``cp_acquire(samples, N, L, threshold, limit, freq)``
     - ``locked``, ``peak``, ``peak_index``, ``cfo``, ``cp_metric``, ``lock_end`` and the ratio trace
   * - ``symbol_samples(samples, N, L, freq, acq)``
     - the useful windows of every complete symbol after lock, in natural order
   * - ``raw_capture(samples, N, freq)``
     - the N rotated samples of a raw capture

``cp_acquire`` counts the limit as 128 core cycles a sample, so near the limit it may differ from
the RTL by one sample. Tests keep lock well away from the limit.

Verification
------------

``make unit-capture`` generates the vectors with ``tests/unit/capture/capture_vectors.py`` (a fixed
seed), builds the testbench with Verilator and runs each case. The bench has bank models with a
two-cycle read latency and an ADC driver that launches each word 275 ns after the rising edge of
``adc_clk``. It compares every ring word at lock, every symbol and raw image, the three results
and the sequence of events with the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``acquire512``
     - N = 512, L = 64, 0.3 carrier offset with ``cfg_freq`` = 300, two-path channel, 20 dB SNR,
       pair 1 busy for symbol 1 (dropped), five symbols
   * - ``acquire1024_fast``
     - N = 1,024, L = 128, ``adc_clk`` at 500 ns (104 core cycles a sample), negative offsets
   * - ``acquire2048``
     - N = 2,048, L = 512, the widest sums and the full ring
   * - ``raw``
     - raw capture of 1,024 samples into pair 1 with a rotator frequency
   * - ``adc_reset_flag1``, ``adc_reset_flag0``
     - ADC reset alone in mid-capture with the flag at 1 and at 0, and an I word at the first edge
       after the release
   * - ``adc_reset_track``
     - ADC reset while tracking, loss of lock and a new lock on the samples after it
   * - ``core_reset_flag1``, ``core_reset_flag0``
     - core reset alone in mid-capture with the flag at 1 and at 0, and ``raw_start`` in the first
       cycle after the release
   * - ``framing``
     - a Q with no I and two I words in a row
   * - ``timeout_noise``
     - noise only, L = 128, threshold 150, limit 300: timeout within 4 cycles of the limit
   * - ``timeout_stopped``
     - ``adc_clk`` stopped with the ADC domain held in reset
   * - ``stop``
     - ``stop`` in mid-acquisition, then no access for 300 cycles

A last run feeds ``acquire512`` a wrong expected peak index and must fail, which shows that the
bench rejects a wrong result.
