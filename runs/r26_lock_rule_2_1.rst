r26: the lock rule of release 2.1 on the 2.0 and 2.1 RTL
========================================================

Release 2.1 fixes Q1 of the design review: a seek step that starts after CONTROL.adc_reset lands.
This run shows the new host unit runs failing on release 2.0's RTL, passing on 2.1's, and failing
again when ``tests/review/q1.patch`` takes the fix out. It also records the host mutants of the new
start conditions and sign-off's coverage and mutant checks on the new RTL. No layout was made.

Release 2.0's RTL is that of commit ee0c464 on the main line, equal in ``rtl/`` to 52690b0
(``git diff 52690b0 ee0c464 -- rtl`` is empty). The 2.0 figures come from a clean export of commit
14efd37, which adds the runs and leaves ``rtl/`` as it was. The last case of ``lock_rule_decode``
came later (commit 85072d8), and its 2.0 figure comes from a copy of that commit with 52690b0's
``rtl/`` and the bench's connection of the sequencer's new input taken out. The 2.1 figures come
from commit 481ab72 (the fix) and, for that case and the final pass of every host run, from 85072d8.
The host unit bench was built as ``make unit-host`` builds it, with Verilator 5.046, four threads,
on a shared machine.

Cause and fix
-------------

In states 3, 4 and 5 the sequencer started an FFT whenever a symbol was waiting, and the second step
of a job (beacon search or SIC load) whenever the FFT ended, without looking at the capture's lock.
The capture front end takes CONTROL.adc_reset through its synchronizer and drops its lock three
cycles after the write lands. A symbol that completed in those cycles was recorded, and the FFT
start and the loss-of-lock branch were then taken on the same edge, so the FFT ran in the stop state
and the timeout result came one FFT late. A landing in the last cycles of a job's FFT started its
second step in the same way. The decode that waits for the last SIC load's writes was started after
their drain in any state, the stop state included.

The sequencer now takes CONTROL.adc_reset as an input (``adc_reset``, from the register bit in
``cdr_seek_core``) and forms ``step_allowed = capture_locked && !adc_reset``. That term gates the FFT
start in states 3 to 5, the second step in states 3 and 4, and the waiting decode, which is dropped
when it is blocked so that the stop state does not wait for it. The result state clears
``symbol_ready``, so a symbol whose FFT was blocked is not left behind. The trial synthesis of the
sequencer (``make unit-host-synth``) gives 104 flip-flops before and after, 640 cells
(10,100.4 um2) on 2.0's RTL and 647 cells (10,131.3 um2) on 2.1's, with worst setup slack +4.779 ns
and +4.384 ns and hold +0.239 ns at the core period.

The sweeps
----------

The capture stand-in of the host bench now drops its lock three cycles after the landing, as the
capture's RTL does by reading (two synchronizer stages, then the lock register), and a CONTROL write
framed at a fixed phase to the core clock lands 595 cycles after its frame starts, so each landing
is planned to the cycle and checked to have come there. The stand-ins run the step that a landing
could start for the cycles of its unit section at N = 2,048 and two lanes (FFT 22,536, beacon search
133,150, SIC load 80,518, decode 78,933), and the symbol period stays at the bench's 8,000 cycles.
Offsets are the landing's cycle minus the cycle of the event.

.. list-table::
   :header-rows: 1

   * - Run, event
     - Offsets swept
     - 2.0 RTL: offsets that fail, cycles from landing to result there
     - 2.1 RTL
   * - ``lock_rule_symbol``, a symbol's completion, state 3
     - -8 to +8
     - -2 to +1, 22,546 to 22,543
     - pass
   * - same, state 4
     - -8 to +8
     - -2 to +1, 22,546 to 22,543
     - pass
   * - same, state 5 (pilot FFT with accumulation)
     - -8 to +8
     - -2 to +1, 22,609 to 22,606
     - pass
   * - ``lock_rule_fft``, end of the FFT, state 3 (then the beacon search)
     - -8 to +8
     - -3 to 0, 133,160 to 133,157
     - pass
   * - same, state 4 (then the SIC load)
     - -8 to +8
     - -3 to 0, 80,568 to 80,565
     - pass
   * - ``lock_rule_decode``, end of the last SIC load
     - -8 to +24
     - -3 to +16, 78,959 to 78,940
     - pass
   * - ``lock_rule_decode``, a seek that stops for a symbol out of order while its decode waits
     - \-
     - fails, the decode runs and the result comes 78,952 cycles after the lock fell
     - pass, 39 cycles after the lock fell
   * - ``lock_rule_pairs``, a blocked FFT start, search, load and decode, each followed by a whole seek
     - \-
     - fails at the blocked search and load, each leaving a symbol held (``symbol_ready`` 2 and 1),
       and at the late FFT, search and decode; the seeks that follow pass
     - pass

Each failing offset on 2.0 shows one unit start after the landing, and the result a whole step
late, for example::

   lock_rule_symbol: state 3, landing at 0: result 22544 cycles after the landing, 22544 after the later of that and the end of the step under way, 1 starts after the landing
   lock_rule_fft: state 3, landing at -3: result 133160 cycles after the landing, 133156 after the later of that and the end of the step under way, 1 starts after the landing
   lock_rule_decode: landing at +16: result 78940 cycles after the landing, 78916 after the later of that and the end of the step under way, 1 starts after the landing

On 2.1 the same landings give::

   lock_rule_symbol: state 3, landing at 0: result 9 cycles after the landing, 9 after the later of that and the end of the step under way, 0 starts after the landing
   lock_rule_fft: state 3, landing at -3: result 9 cycles after the landing, 5 after the later of that and the end of the step under way, 0 starts after the landing
   lock_rule_decode: landing at +16: result 27 cycles after the landing, 3 after the later of that and the end of the step under way, 0 starts after the landing

On 2.1 the result came 9 cycles after the landing at each of the 31 landings with no step under way,
and 2 to 8 cycles after the end of the step at the others. At the chip's period the late results on
2.0 are 0.216 ms (FFT), 1.275 ms (beacon search), 0.771 ms (SIC load) and 0.756 ms (decode).

The four runs on 2.0's RTL ended with 698 checks and 24 failures, 444 and 16, 431 and 40, and 127
and 10, and ``lock_rule_decode`` of the final bench with 440 and 43. On 2.1's RTL every one of the
13 host runs passed, the lock rule runs with 698, 444, 440 and 127 checks, in 28, 67, 31 and 9
seconds. The top-level bench, built as ``tests/review/run.sh`` builds it, passed all nine runs of
``design.json`` on 2.1's RTL (workload 41 checks, bist 55, resets 74, spi 90, beacon 87, seek 35,
ldpc 46, meet 65, lock_loss 7).

Fix removed
-----------

``tests/review/run.sh q1 p2`` passed its clean runs and caught every run of both entries::

   review: q1
     host:lock_rule_symbol failed as it must: BENCH FAIL lock_rule_symbol: state 3, landing at -2: result within 16 cycles of the later of the landing and the end of the step under way at 1299919000
   ...
   review: 6 runs caught, 0 missed

That run used the bench of commit 481ab72, before the last case of ``lock_rule_decode``. With the
final bench, ``lock_rule_decode`` on the patched copy fails at the same 20 offsets and at the seek
that stops itself, as on 2.0's RTL. The whole script on the final tree, all 18 entries, passed its
14 clean runs (nine top-level, five host) and ended with "review: 25 runs caught, 0 missed".

For sign-off's fault ``q1_lock_rule``, ``make unit-host-lock-rule`` was run in two copies of the
final tree without the build folder, one of them with ``q1.patch`` applied. The clean copy ended
with ``lock rule: every host run passed`` (exit 0), and the patched copy with ``lock rule: a host
run FAILED`` (exit 2). ``signoff validate signoff/cdr_seek.toml`` accepts the entry. Sign-off's
``faults`` check itself was not run, because its ``--only`` takes whole checks and not one fault,
and the whole check plants every fault of the list.

Mutants
-------

``tests/unit/host/mutants.py`` got nine mutants of the new start conditions, and the lock rule runs
were added to its run list.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - ``rule_without_reset``
     - ``step_allowed = capture_locked``
     - ``lock_rule_symbol``, state 3 at -1
   * - ``rule_without_lock``
     - ``step_allowed = !adc_reset``
     - survived the first pass; ``lock_rule_decode``, the seek that stops itself
   * - ``beacon_fft_ungated``, ``sic_fft_ungated``, ``pilot_fft_ungated``
     - the FFT start in state 3, 4 or 5 without the rule
     - ``lock_rule_symbol``, at -2 in states 3, 4 and 5
   * - ``search_ungated``, ``load_ungated``
     - the second step in state 3 or 4 without the rule
     - ``lock_rule_fft``, at -3 in states 3 and 4
   * - ``decode_ungated``
     - the waiting decode without the rule
     - ``lock_rule_decode``, at -3
   * - ``symbols_kept``
     - the result state leaves ``symbol_ready``
     - ``lock_rule_pairs``, after the blocked FFT start

The first pass caught 8 of 9. ``rule_without_lock`` survived because an ADC reset stays set for at
least one SPI frame, far longer than the three cycles in which the lock still stands, so every
landing was blocked by the reset term alone. The lock term matters only where the capture stops
without an ADC reset, that is when the seek ends for a reason of its own. The new case of
``lock_rule_decode`` makes a seek drop its first pilot symbol, so that the symbol waiting at the end
of the last SIC load is out of order and the seek stops the capture while its decode waits. The
mutant then fails at "decodes: read 0x00000001, expected 0x00000000".

The whole script on commit 85072d8, the 15 earlier mutants with the nine new ones, ended with
"24 passed, 0 failed" after about 50 minutes on a loaded machine. Each earlier mutant was caught by
one of the runs ahead of the lock rule runs in the list.

Coverage and sign-off's mutants
-------------------------------

``signoff run signoff/cdr_seek.toml --only coverage,mutants -j 4`` on the RTL of 481ab72 (equal to
the final RTL) ended::

   PASS  coverage     3 of 3 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 731 s
   SIGNOFF PARTIAL cdr_seek (not signed off): 2 passed; not run: lock, design, bench, ...

Lines 97.03% (3,269 of 3,369), branches 96.19% (1,820 of 1,892), against 97.03% and 96.24% for
2.0. The one new uncovered branch in the sequencer is the dropped decode (``if (step_allowed)``,
its else), which the top-level bench never reaches. Mutants: 26 of 30 caught (3 proved equivalent,
1 set aside) and 18 of 20 in control logic, as for 2.0. By sign-off's descriptions the six survivors
are the changes that ``tools/mutant_proofs`` kills or proves for 2.0 (capture ``!abort`` stuck at 1,
the result RAM's ``read_pending`` and the multiplier's ``partial_low`` never reset, two in the MER
estimator and ``p3_valid`` in the decoder), three of them under other numbers (26, 98 and 104 for
27, 97 and 103). ``tools/mutant_proofs`` was not run on 2.1's RTL. None of the 30 and 20 drawn lies
on the new start conditions.

Not run or open
---------------

* Sign-off's ``faults`` check and a whole sign-off run; the fault entry was planted by hand as
  described above.
* Any layout, and the gate-level simulation and equivalence of 2.1. ``make synth`` on the final RTL
  gave 39,938 cells with 6,604 registers and 633 inferred clock gates, as many registers and gates
  as 2.0, but sign-off's crossing check could not judge that netlist: it stopped at "there is no file
  build/flow/final/final.def". CONTROL.adc_reset, a source of the listed reset scheme, now also
  feeds the sequencer's logic in the core clock domain, and no check has looked at that yet.
* The top-level bench on 2.0's RTL in this run. Sign-off's bench check passed on it in run r25.
* The sweeps use the datapath stand-ins, not the real capture front end, whose three cycles come
  from reading its RTL. The capture section gives two to three cycles from the ADC domain's reset,
  so a shorter window also lies inside the sweep.
* The MER estimator's finish after the last SIC load is not held back by the rule. The sweeps count
  it as part of that load, as run ``lock_loss`` does. The stand-in's finish takes 21 cycles, the
  estimator's up to 146 by its section, so an ADC reset during the last load's drain gives a result
  up to about 150 cycles after the load ends, in 2.0 and 2.1 alike by reading the sequencer. The
  interface guide now names that finish in the time of a loss of lock.
* The corrected plan put a late result with a beacon search at about 0.9 ms, which holds at four
  lanes. The chip has two, and the measured figure is 1.275 ms.
