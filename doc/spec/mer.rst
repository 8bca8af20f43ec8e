MER estimator
=============

``cdr_mer`` estimates the modulation error ratio of the SIC's QPSK values as the loader equalizes
them. It accumulates the amplitude and the power of the values and, on request, turns them into
MER in steps of 0.25 dB. It needs no square root and no division. The squares, the final
products and the scaling to 0.25 dB run bit-serially on one 56-bit adder. The reference model is ``model/mer.py``, and it is
bit-exact.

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
   * - ``clear``
     - 1
     - in
     - one-cycle pulse: empty the sums, drop ``res_valid`` and abort a computation
   * - ``symbol_valid``
     - 1
     - in
     - one value, at most one every 35 cycles
   * - ``symbol_re``, ``symbol_im``
     - 16 + 16
     - in
     - the value in two's complement
   * - ``finish``
     - 1
     - in
     - one-cycle pulse: compute the MER of the values since the last clear
   * - ``res_mer``
     - 8
     - out
     - MER in 0.25 dB steps, 0 to 255 (63.75 dB), held until the next result
   * - ``res_valid``
     - 1
     - out
     - high from the result until the next ``clear`` or ``finish``

Definition
----------

Over the M values since the last clear the unit keeps::

   S = sum(|re| + |im|),   E = sum(re^2 + im^2)

which estimate the mean amplitude and the power. With D = 2 M E - S^2, which is never negative,
MER = S^2 / D. For ideal QPSK, D = 0. Values beyond the 4,095th are ignored. The result is formed
from a log2 with six fraction bits, L(x) = 64 msb(x) + T[f], where msb(x) is the position of the
leading one of x and f is the six bits below it (padded with zeros when x is small), and::

   T[f] = floor(64 log2(1 + (2f + 1) / 128) + 0.5)

The result is then

.. list-table::
   :header-rows: 1

   * - Condition
     - ``res_mer``
   * - M = 0 or S = 0
     - 0
   * - D = 0
     - 255
   * - otherwise
     - min(255, max(0, floor((771 (L(S^2) - L(D)) + 2048) / 4096)))

The factor 771/4096 turns 1/64 of an octave into 0.25 dB (10 log10(2) x 4 / 64 = 0.18814, against
771/4096 = 0.18823). Against the exact 10 log10(S^2 / D), a model check of 200,000 random pairs
of S and D found the unsaturated results within 0.23 dB. Note that the estimate is blind, so pure
Gaussian noise reads about 2.4 dB, and results below 3 dB mean no usable signal.

Operation
---------

A value is taken when ``symbol_valid`` is high and the unit is idle. It adds ``|re| + |im|`` to S at
once and then squares both magnitudes bit-serially into E, 34 cycles in all. An assertion fails when
a value arrives before the unit is idle again. A ``finish`` is held until the value in progress is
done. The unit then computes S^2 and 2 M E by shift and add (28 and 12 steps), subtracts, shifts
both results left until their leading ones meet bit 55, counting the shifts, and multiplies the log
difference by 771 (10 steps). ``res_valid`` rises at most 112 cycles after ``finish`` when no value
is in progress, and 34 cycles later at most when one is. The unit bench measured 45 to 93 cycles
from an idle unit, and 110 and 116 cycles with a value in progress. The sums are kept, so you can finish again, or add values and finish again, without
a clear. A datapath reset empties the sums and clears the result.

Verification
------------

``make unit-loader`` also runs ``tests/unit/loader/tb_mer.sv`` with vectors from
``tests/unit/loader/make_mer_vectors.py``, and the loader bench checks the MER of every loader case.

.. list-table::
   :header-rows: 1

   * - Case
     - Values
     - Exact MER
     - ``res_mer`` (model and RTL)
   * - no values
     - 0
     - none
     - 0
   * - QPSK without error
     - 1,536
     - infinite
     - 255
   * - QPSK at 3, 10, 20, 30, 45 dB
     - 1,536
     - 4.31, 10.16, 20.07, 30.01, 45.04 dB
     - 17, 41, 80, 120, 180
   * - full-scale values including -32,768
     - 1,536
     - 96.50 dB
     - 255
   * - beyond the count limit
     - 4,200
     - 23.48 dB
     - 94
   * - amplitude 3
     - 768
     - 9.22 dB
     - 37
   * - noise only
     - 1,536
     - 2.57 dB
     - 10
   * - a single value
     - 1
     - 4.44 dB
     - 18

The bench feeds values 35 to 40 cycles apart, finishes once in the cycle of the last value and
once in the cycle after it, finishes a second time without a clear, resets the unit after a finish
and sends a value in the first cycle after the reset. A last run with one
expected result corrupted must fail.

Trial synthesis
---------------

``make synth-mer`` uses the same flow as the FFT section. The figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (before OpenROAD repair)
     - 2,899, of which 310 flip-flops
   * - Worst setup slack at 9.574 ns
     - +0.029 ns (56-bit adder into the work register)
