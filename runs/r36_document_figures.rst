r36: document figures measured on the RTL
=========================================

The LDPC section gave a decode of twenty iterations as 78,933 cycles from start to done, and the
interface guide's self-stop figures came from a host bench stand-in set to that count. The decoder's
unit bench printed ``cycle_count - start_cycle`` only after it had waited 20 more cycles for its
"results held" check, so every decode time that it printed was 20 cycles high. The data flow of a
seek counted sample 0 from the rise of ``spi_cs_n``, which the write of the command does not wait
for, and the guide left open when a step's unit starts and ends, when a raw capture takes its first
sample, what an ADC reset late in a seek does to the capture results, and how soon the first frame
may follow ``rst_n``. The rotator's section did not say how its gain steps and directions are
formed. This run measures each of these on the RTL and records what the documents now say. No RTL,
constraint or layout changed, and no layout was made or read.

The RTL is that of commit d5743ff (``rtl/``, release 2.1's RTL, which release 2.2's patch changes
only in SIC_WORD's load order). Every bench was built with Verilator 5.046 (``--binary --timing``)
and run four at a time on a shared machine.

The benches
-----------

``runs/r36_bench/r36_chip_tb.sv`` holds ``cdr_seek_chip`` with the top-level bench's functional pad
and cell models (``tb/cdr_seek_tb_cells.v``, read as it is) and the kit's SRAM models. It drives SPI
in mode 0 at 10 MHz, each frame at a random time, a core clock of 9.574 ns with a random phase, and
an ADC clock of 612.745 ns plus a random 0 to 3 ns either way in each run, so the phases of
``spi_sck`` and ``adc_clk`` to ``clk`` change from one command to the next. Every ADC pair carries
its own number in its I word, so the pair that a capture takes first is read from the capture front
end's holding register when it takes it. The bench reads the units' start and done pulses, the
sequencer state and the result register inputs through hierarchical names and prints times in core
cycles from the rising SCK edge that samples the COMMAND word's last bit. Seeks on a station play
cases 1 and 2 of ``tests/cases/seek.hex``. ``r36_cordic_tb.sv`` runs ``cdr_capture_cordic`` alone
against a model written from the rotator's text and against five other readings of it.
``run.sh`` builds both, runs them with fixed seeds and ends with ``summarize.py``, which fails on a
missing, failed or unfinished run::

   runs/r36_bench/run.sh      # R36_OUT and R36_JOBS set the build folder and the parallel runs

Step commands, 32 of each at random phases (FFT, search and load at N = 2,048, two lanes)::

   decode_1         SCK to start 5.026 to 5.954, start to done 4072, done to irq 4, SCK to irq 4081.026 to 4081.954
   decode_20        SCK to start 5.021 to 5.994, start to done 78913, done to irq 4, SCK to irq 78922.021 to 78922.994
   decode_63        SCK to start 5.022 to 5.934, start to done 248290, done to irq 4, SCK to irq 248299.022 to 248299.934
   fft              SCK to start 5.149 to 5.965, start to done 22536, done to irq 4, SCK to irq 22545.149 to 22545.965
   fft_pilots       SCK to start 5.015 to 5.992, start to done 22536, done to irq 67, SCK to irq 22608.015 to 22608.992
   search           SCK to start 5.054 to 5.985, start to done 133150, done to irq 4, SCK to irq 133159.054 to 133159.985
   load_first_last  SCK to start 5.012 to 5.993, start to done 80518, done to irq 24, SCK to irq 80547.012 to 80547.993
   peak_20          SCK to start 5.011 to 5.918, start to done 133150, done to irq 4, SCK to irq 133159.011 to 133159.918

"Start" is the core edge at which the unit's start pulse rises and "done" the edge at which its
done pulse rises, the count that the unit sections give. The write lands (the register changes)
3.011 to 3.994 cycles after the SCK edge, and the start pulse follows 2 edges later. A decode
without early stop takes 3,939 x iterations + 133 cycles, and the LDPC unit bench, now printing the
cycle count at ``done``, agrees on its committed cases with early stop too (4,072 at one iteration,
43,462 at eleven, 78,913 at twenty).

Seek start, 320 seeks with the command's last SCK edge planned 1,028 to 1,040 cycles (160 of them
1,032.5 to 1,034.5 cycles) before a pair's Q word, half of them with ``spi_cs_n`` held low 2 to 8 us
after that edge, and 32 seeks of case 2 on the pins with ``spi_cs_n`` held low 2 to 8 us::

   352 seeks: the first pair taken at 1033.103 to 1162.487, the pair before it at 904.570 to 1033.954
   32 seeks, spi_cs_n rose 238.385 to 826.570 cycles after the SCK edge; pairs before sample 0: 8 to 9
   first pair taken 226.3 to 915.1 cycles after the rise of spi_cs_n; the peak index is 1 to 7 samples later than the former rule gives

So a pair is taken when its Q word is captured 1,034 or more cycles after the SCK edge and not when
it is captured 1,033 or fewer, and in between the phases decide. The top-level bench's own bounds
of 1,021 and 1,025 cycles from the rise of ``spi_cs_n``, which its frames raise 100 ns after the
last SCK edge, lie on either side of these. On the pins every peak index, CP metric and CFO agreed
with the model once the pairs before sample 0 were counted from the SCK edge.

Raw capture at N = 512, 64 captures, half of them planned 5.5 to 7.5 cycles after the SCK edge::

   64 captures: first pair taken at 6.344 to 134.610, the pair before it at -121.385 to 6.824
   samples taken 512, last pair 511 after the first, irq 30.009 to 30.998 cycles after the last Q word, done to irq 4

Steps inside 64 full seeks of case 1 (N = 512), in core edges from one pulse's rise to the next's::

   symbol_done to the FFT's start 3 (576 times), FFT done to search start 2 (192), FFT done to load start 2 (256)
   last SIC load's done to the decode's start 18 (64), last sample taken to symbol_done 23 (576)

An ADC reset written in or after the spectrum decision of those seeks, with the write's last SCK
edge held until the chosen cycle; every seek wrote the model's result word::

   no reset: 8 seeks, STATUS 0x02, CAPTURE_RESULT 0x010d0308 or 0x010d0309, CFO 0x10e8
   landing 3 to 580 edges before the capture's stop pulse (state 6): 17 seeks, STATUS 0x00, CAPTURE_RESULT 0, CFO 0
   landing 2 or 1 edges before it (the last two cycles of state 6): 9 seeks, STATUS 0x02, results kept
   landing in state 7: 22 seeks, and after the seek: 8 seeks, STATUS 0x02, results kept

The stop pulse rises one edge after the seek enters state 7, and the reset takes effect in the
capture front end only when it arrives before that pulse. First frame after ``rst_n``, 256 frames
with ``spi_cs_n`` falling 0 to 130 ns after ``rst_n`` rises::

   taken at 23.841 to 129.851 ns, ignored at 0.537 to 27.101 ns; 107 frames at 100 ns or later, all taken
   the port armed 4.004 to 4.995 cycles after rst_n rose

Result registers: in the seeks CAPTURE_RESULT and CFO changed at lock while the capture front end
went on tracking, and in the SIC loads MER changed before the loader's done. BEACON_RESULT,
SEARCH_CYCLES and LDPC_RESULT changed in the cycle of their unit's done.

Rotator, 200,256 cases (256 rotations whose angle reaches exactly 0 at some step, 25,032 vectoring
cases with y = 0 at the start, the rest random): the text's reading matched the RTL in every case,
and each other reading failed on thousands::

   CORDIC cases 200256, rotation steps at z = 0: 14936, vectoring steps at y = 0: 22694
   CORDIC reading 0: 0 cases differ from the RTL
   CORDIC reading 1: 14936 cases differ from the RTL      (counterclockwise at z = 0)
   CORDIC reading 2: 18956 cases differ from the RTL      (counterclockwise at y = 0)
   CORDIC reading 3: 145883 cases differ from the RTL     (gain steps first)
   CORDIC reading 4: 138433 cases differ from the RTL     (gain steps as rounded products)
   CORDIC reading 5: 120384 cases differ from the RTL     (gain steps in another order)

The unit and host benches
-------------------------

The LDPC unit bench keeps ``cycle_count`` at ``done`` and prints the time from ``start`` to
``done``. ``eco/release_2_2.patch`` patches the same file, so its two last hunks of that file were
made again at the new line numbers, and ``make eco-src`` applies it without offset or fuzz. The
host bench's decode stand-in takes 78,913 and 248,290 cycles. Before and after the change the runs
gave the same verdicts:

.. list-table::
   :header-rows: 1

   * - Command
     - Before
     - After
   * - ``make unit-ldpc``
     - 73 passed, 0 failed; spoiled run 71 passed, 2 failed; 78,933 printed at twenty iterations
     - the same counts; 78,913 printed
   * - ``make unit-ldpc-2-2``
     - 443 passed, 0 failed; spoiled run 441 passed, 2 failed
     - the same, with the fix in the patched copy
   * - ``make unit-ldpc-2-2-on-2-1``
     - 316 passed, 127 failed, 37 of 37 payload cases wrong and nothing else (exit 0)
     - the same
   * - ``make unit-host``
     - 13 of 13 runs pass
     - 13 of 13 runs pass (``lock_rule_decode`` 473 checks)
   * - ``make unit-host-lock-rule``
     - ``lock rule: every host run passed``
     - ``lock rule: every host run passed``

The self-stop case now prints::

   lock_rule_decode: seek that stops itself while the decode waits, 20 iterations: result 78933 cycles after the stop, decode of 78915 cycles started 15 cycles after the stop, result 3 cycles after its end, 1 starts after the stop
   lock_rule_decode: seek that stops itself while the decode waits, 63 iterations: result 248310 cycles after the stop, decode of 248292 cycles started 15 cycles after the stop, result 3 cycles after its end, 1 starts after the stop

Run r31 printed 78,953 and 248,330. The figure of 78,933 at 20 iterations is now a stop-to-result
time and only by chance equal to the old decode count. In a copy with ``tests/review/q1.patch``,
whose start conditions are release 2.0's, ``lock_rule_decode`` failed 40 of 473 checks at the
landing offsets -3 to +16 of run r26, now with the result 78,920 to 78,939 cycles after the landing
(run r26: 78,940 to 78,959), and its self-stop seeks gave the same 78,933 and 248,310.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Requested
     - Measured
     - The documents now say
   * - decode time (LDPC decoder, Performance)
     - 3,939 x iterations + 133, 78,913 at 20; decode commands span 4,082 and 78,923 cycles from
       the SCK edge to irq
     - 4,072, 78,913 and 248,290 cycles from start to done at 1, 20 and 63 iterations; 4,081.0 to
       4,082.0 and 78,922.0 to 78,923.0 cycles from the SCK edge to irq
     - 3,939 x iterations + 133, 78,913 at twenty iterations
   * - self-stop figures (interface guide, Loss of lock; README; release notes; design review U2)
     - from the corrected count
     - 78,933 and 248,310 cycles from the stop to the result in the host run
     - 78,933 and 248,310 (run r36)
   * - design review Q1 and S3, decode landings on release 2.0's start conditions
     - (not named)
     - 78,920 to 78,939 cycles; self-stop 78,933
     - the same, with ``q1.patch`` in run r36
   * - seek's sample 0 (specification, Data flow of a seek)
     - both bounds from the SCK edge; seen taken at 1,036 or more, not at 1,017 or fewer
     - taken at 1,033.103 or more, not taken at 1,033.954 or fewer
     - 1,034 or more taken, 1,033 or fewer not, counted from the SCK edge
   * - FFT and search spans from the SCK edge to irq
     - unit time plus 10 cycles
     - unit time plus 9.0 to 10.0 cycles
     - the step's time plus 9 to 10 cycles
   * - a step's start and end (interface guide, Step commands)
     - the unit starts 6 to 7 cycles after the SCK edge, irq 4 cycles after it ends
     - the start pulse rises 5.0 to 6.0 cycles after the SCK edge, irq 4 cycles after done, or after
       the 63 cycles of a pilot FFT and the 15 cycles and MER finish of a last SIC load
     - 5 to 6 cycles and 4 cycles
   * - raw capture (interface guide, Step commands)
     - first pair at 7 or more cycles, not at 6 or fewer; irq 31 cycles after the N-th Q word
     - taken at 6.344 or more, not taken at 6.824 or fewer; irq 30.0 to 31.0 cycles after it
     - 7 and 6 cycles; irq 30 to 31 cycles after it
   * - steps inside a seek (specification, Data flow of a seek)
     - FFT 3 cycles after the last sample (cycle 23), later steps 2 cycles after the one before
     - 3 after symbol_done (cycle 23), 2 after the FFT's done, the decode 18 after the last load's done
     - those three, the decode's 18 cycles with its drain
   * - ADC reset in states 6 to 8 (interface guide, Loss of lock)
     - 0 when it reaches the capture before the stop (state 6), else kept
     - 0 for landings 3 or more edges before the stop pulse, kept for 2 or fewer, in state 7 and after
       the seek
     - 0 when it reaches the capture before the stop, which a landing in state 6 at least 2 cycles
       before state 7 does, otherwise kept
   * - first frame after ``rst_n`` (interface guide, Timing at the pins)
     - at least 100 ns
     - every frame at 27.2 ns or later taken, the port armed 4.0 to 5.0 cycles after ``rst_n``
     - at least 100 ns
   * - result registers while their unit runs (interface guide, Register map)
     - "and they may change while it runs"
     - CAPTURE_RESULT and CFO at lock while tracking, MER during a load
     - as requested
   * - rotator's arithmetic (specification, Capture front end, Rotator)
     - gain steps after the micro-rotations as shifted adds, clockwise at z >= 0 and y >= 0
     - the same, and the angle subtracted in rotation and added in vectoring when clockwise
     - as requested, with the angle's sign

Where the measurement and the request differ, the documents say what was measured: the seek's
bounds are 1,034 and 1,033 cycles, a step's start pulse comes 5 to 6 cycles after the SCK edge and
its irq 9 to 10 cycles plus its time after it (the request counted the core edges after the SCK
edge, 6 and 10, where the documents give times), the raw capture's irq comes 30 to 31 cycles after
the last Q word, the decode is named apart because it starts 18 cycles after the last SIC load
rather than 2, and an ADC reset that lands in the last two cycles of state 6 no longer reaches the
capture front end.

Not run or open
---------------

* Sign-off, the top-level bench and any gate-level or layout run. The figures are RTL figures with
  functional pads. In silicon a synchronizer can take one more cycle near each bound.
* The guide says that a written word lands 4 to 5 cycles after the SCK edge that samples its last
  bit. In this run the register changes 3.0 to 4.0 cycles after that edge, and the logic that reads
  it first sees it one cycle later, 4.0 to 5.0 cycles after it. The guide's sentence was left as it
  is.
* The host bench's stand-ins end 2 cycles later than their settings, so its stop-to-result figures
  may be up to 2 cycles above the chip's, as run r31 noted.
* The load step ran on LLRs of zero, with which the MER estimator finishes in 5 cycles. Its finish
  depends on the data (the guide's loss-of-lock time allows 146 cycles).
* The ADC reset boundary and the seek's steps were measured on one station case at N = 512. The
  ADC reset boundary holds only as far as state 6 ends with the capture's stop, as it does in the
  RTL.
* The first-frame row keeps 100 ns. The chip took frames from 27.2 ns on, and the 100 ns leaves the
  margin of the row above it.
