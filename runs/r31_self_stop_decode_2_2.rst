r31: the decode after a seek that stops itself, on release 2.1's RTL
=====================================================================

Release 2.2 corrects the documents and the host unit bench for finding U2 of the design review. A
seek that ends by itself (a symbol out of order) just after its last SIC load, while the decode of
that load waits, still runs that decode. The interface guide and release 2.1's notes said that the
decode is dropped. The RTL stays as it is. This run corrects the bench's capture stand-in, shows the
old expectation failing with it, and measures the late result with the new expectation. No layout
was made.

The RTL is release 2.1's (``git diff e526d16 f218426 -- rtl tests/unit/host`` is empty). The host
unit bench was built as ``make unit-host`` builds it, with Verilator 5.046 and four threads, on a
shared machine. Every run below used a copy of the working tree without its build folder, except
the final runs, which used ``build/unit_host_u2`` in the working tree.

Cause and fix
-------------

In ``cdr_capture`` a stop takes the ``halt`` branch of the sequence engine, which returns the state
to idle and leaves ``locked`` as it is. The lock is cleared only where an acquisition starts (a
start, or a restart by an ADC reset while the capture is busy) or a raw capture starts. So after a
seek's own stop the lock stays set, ``step_allowed`` stays true, and the decode that waits out the
last load's 15-cycle drain starts in the stop state, which waits for it. The host bench's capture
stand-in cleared its lock on ``stop``, so the bench saw the decode dropped and the guide followed
the bench.

The stand-in (``tests/unit/host/cdr_host_units.sv``) now keeps its lock on ``stop``. Because the
lock can now outlast a seek, the stand-in also clears it when a raw capture starts, as the capture
does. The bench loads the decoder results that the register file shows (LDPC_RESULT and SIC_WORD,
and the result word's fields) at each decode's done, from values that each case sets, so a case
can see which decode they hold. The other cases keep the values that they had.

The old expectation with the corrected stand-in
-----------------------------------------------

With only the stand-in changed, ``make unit-host`` passed 12 of 13 runs. ``lock_rule_decode``
ended with 440 checks and 3 failures, all in the case of the seek that stops itself::

   BENCH FAIL lock_rule_decode: seek stopped by a symbol out of order while the decode waits: decode waiting when the lock fell at 15264287000
   BENCH FAIL lock_rule_decode: seek stopped by a symbol out of order while the decode waits: decodes: read 0x00000001, expected 0x00000000 at 15264287000
   BENCH FAIL lock_rule_decode: seek stopped by a symbol out of order while the decode waits: steps started after the lock fell: read 0x00000005, expected 0x00000000 at 15264287000

The case took the fall of the lock as its reference, and the lock no longer falls, so the first and
third failures and the printed delay refer to the previous seek. The second is the finding: the
decode ran. ``make unit-host-lock-rule`` in the same copy ended with ``lock rule: a host run
FAILED`` (exit 2).

The new expectation
-------------------

The case now takes the seek's stop of the capture as its reference and runs twice, at max_iter 20
and 63 with early stop off, with the decode stand-in set to the decoder's cycles at that count. It
checks that symbols were dropped, that the decode waited at the stop with the lock set, that exactly
one decode started after the stop and no other step, that the decode had early stop off, that the
found result came within 16 cycles of the decode's done and more than one decode but at most 32
cycles more after the stop, that LDPC_RESULT and SIC_WORD read that decode's values and differ from
the values before the seek, and that STATUS reads idle and still locked.

The decoder's cycle counts come from its unit bench (``tests/unit/ldpc/tb_ldpc.sv``, built as
``make unit-ldpc`` builds it) on two cases made with the functions of
``tests/unit/ldpc/generate.py`` (a SIC codeword at sigma 0.9 and gain 4, early stop off, max_iter
20 and 63). They are not in the committed case list::

   case full_20              iterations 20 parity_ok 1 crc_ok 1 sic_word 1d7596f4 cycles 78933 per_iteration 3939
   case full_63              iterations 63 parity_ok 1 crc_ok 1 sic_word ab023b8b cycles 248310 per_iteration 3939

Both are 3,939 cycles an iteration plus 153. The bench takes them as ``CHIP_DECODE_CYCLES`` and
``CHIP_DECODE_63_CYCLES``. The run printed::

   lock_rule_decode: seek that stops itself while the decode waits, 20 iterations: result 78953 cycles after the stop, decode of 78935 cycles started 15 cycles after the stop, result 3 cycles after its end, 1 starts after the stop
   lock_rule_decode: seek that stops itself while the decode waits, 63 iterations: result 248330 cycles after the stop, decode of 248312 cycles started 15 cycles after the stop, result 3 cycles after its end, 1 starts after the stop

.. list-table::
   :header-rows: 1

   * - Iterations
     - Decode (unit bench)
     - Stop to result (host run)
     - At 9.574 ns
   * - 20
     - 78,933 cycles
     - 78,953 cycles
     - 0.756 ms
   * - 63
     - 248,310 cycles
     - 248,330 cycles
     - 2.378 ms

The stand-in's decode spans two cycles more from its start pulse to its done pulse than its
setting, so the host figures may be up to two cycles above the chip's.

.. list-table::
   :header-rows: 1

   * - Run
     - Old stand-in, old case
     - New stand-in, old case
     - New stand-in, new case
   * - ``lock_rule_decode``
     - pass, 440 checks
     - fails, 3 of 440
     - pass, 473 checks
   * - the other 12 host runs
     - pass
     - pass
     - pass

The new case was seen to fail on a bad input. With the new bench and the old stand-in, which models
a chip that drops the decode, ``lock_rule_decode`` ended with 473 checks and 24 failures, 12 in each
of the two seeks, for example::

   BENCH FAIL lock_rule_decode: seek that stops itself while the decode waits, 20 iterations: decodes: read 0x00000000, expected 0x00000001 at 14528145000
   BENCH FAIL lock_rule_decode: seek that stops itself while the decode waits, 20 iterations: LDPC_RESULT holds the decode after the stop: read 0x00000111, expected 0x00000214 at 14534875000
   BENCH FAIL lock_rule_decode: seek that stops itself while the decode waits, 20 iterations: SIC_WORD holds the decode after the stop: read 0xdeadbeef, expected 0x21524110 at 14541595000
   BENCH FAIL lock_rule_decode: seek that stops itself while the decode waits, 20 iterations: STATUS idle and still locked: read 0x00000000, expected 0x00000002 at 14548329000

The final bench passed every host run, 13 of 13 (registers 76 checks, table 304, reset_frame 243,
select_reset 223, commands 51, seek 68, bist 19, ram_reset 6, lock_loss 124, lock_rule_symbol
698, lock_rule_fft 444, lock_rule_decode 473, lock_rule_pairs 127), and ``make
unit-host-lock-rule`` ended with ``lock rule: every host run passed`` (exit 0).

Fault entry q1_lock_rule
------------------------

In a copy of the final tree with ``tests/review/q1.patch`` applied, ``make unit-host-lock-rule``
failed all four runs and ended with ``lock rule: a host run FAILED`` (exit 2), the text that
sign-off's entry matches. ``lock_rule_symbol`` failed 24 of 698 checks, ``lock_rule_fft`` 16 of
444, ``lock_rule_decode`` 40 of 473 and ``lock_rule_pairs`` 10 of 127. ``lock_rule_decode`` fails
at the same 20 landing offsets as in run r26 (-3 to +16), and its seeks that stop themselves pass,
because the decode runs with the fix and without it. ``tests/review/run.sh q1`` passed its four
clean runs and ended with "review: 4 runs caught, 0 missed". Sign-off's ``faults`` check itself was
not run.

MER with saturated values
-------------------------

``cdr_mer`` gives 255 with ``res_valid`` set when D = 2 M E - S^2 is 0, which happens when every
value has the same magnitude. The SIC loader saturates each equalized part at +/-32,767. The MER
unit bench (``tests/unit/loader/tb_mer.sv``, built as ``make unit-loader`` builds it) was run on two
cases of 1,536 and 768 values of +/-32,767 with random signs, made from ``model/mer.py``, which also
gives 255::

   PASS saturated_1536: MER 255 after 45 cycles
   PASS saturated_768: MER 255 after 45 cycles

Mutants of the rule
-------------------

``python3 tests/unit/host/mutants.py rule_without_lock rule_without_reset decode_ungated`` in a
copy of the final tree ended with "2 passed, 1 failed"::

   mutant rule_without_lock: SURVIVED every run
   mutant rule_without_reset: caught by lock_rule_symbol: BENCH FAIL lock_rule_symbol: state 3, landing at -1: result within 16 cycles of the later of the landing and the end of the step under way at 1455032000
   mutant decode_ungated: caught by lock_rule_decode: BENCH FAIL lock_rule_decode: landing at -3: result within 16 cycles of the later of the landing and the end of the step under way at 2208197000

``rule_without_lock`` (``step_allowed = !adc_reset``) was caught in run r26 only by the seek that
stops itself, and only because the stand-in dropped its lock on ``stop``. By reading the capture
and the sequencer, it cannot be told apart on the chip. During a seek the lock falls only through
an ADC reset, and CONTROL.adc_reset then stays set until another write frame lands, several hundred
cycles later. The fall sends the seek to the stop state at once, and the only start that the stop
state still decides is the waiting decode, which comes within the last load's 15-cycle drain.
After a stop the capture is idle, and an ADC reset leaves its lock as it is. So no host run with a
faithful stand-in can kill the mutant, and no proof of its equivalence was run. The other six
mutants of the rule were not run again.

Commands
--------

In each copy (``COPY``) and in the working tree::

   make unit-host                                   # copies: 2.1 bench; stand-in only
   make unit-host HOST_BUILD=build/unit_host_u2     # working tree, final bench
   make unit-host-lock-rule HOST_BUILD=build/unit_host_u2
   make unit-host-lock-rule                         # copies: stand-in only; final bench with q1.patch
   REVIEW_WORK=COPY/review REVIEW_JOBS=4 tests/review/run.sh q1
   python3 tests/unit/host/mutants.py rule_without_lock rule_without_reset decode_ungated
   COPY/unit_ldpc/obj/tb_ldpc +vectors=COPY/ldpc_iter
   COPY/obj_mer/tb_mer +vectors=COPY/mer_sat

Not run or open
---------------

* Sign-off's ``faults`` check and a whole sign-off run.
* ``rule_without_lock`` survives, as above.
* The verification section of the specification still says that the seek that stops itself must
  write its result without a decode.
* The decode stand-in takes the decoder's cycles from two cases outside the committed LDPC case
  list. The real decoder with early stop on ends sooner when it converges.
* After a seek that ends without an ADC reset (locked, found or complete result), STATUS.locked
  stays 1 until the next acquisition or raw capture starts. The bench now checks it for the seek
  that stops itself.
