r30: SIC_WORD's load order for release 2.2 on the 2.1 and 2.2 RTL
==================================================================

Release 2.2 fixes U1 of the design review (section "After release 2.1"): SIC_WORD held payload bits
0, 8, ..., 248 where the interface guide promises the first 32 information bits. This run shows the
new payload cases of the LDPC unit bench failing on release 2.1's RTL and passing on the patched
RTL, compares the regenerated top-level vector files with the locked ones, runs the top-level bench
on the patched copy with and without the fault patch that restores the old order, and records a
first sign-off run of the bench, coverage and mutants. No layout was made or read.

Every 2.2 figure comes from the copy that ``make eco-src`` builds in ``build/eco/src`` from the
working tree at commit f218426 and ``eco/release_2_2.patch``. The benches were built with Verilator
5.046 at four threads or fewer, on a shared machine.

Cause and fix
-------------

The SIC's payload and CRC are sent in transmission order, in which SIC bit j is lane j mod 8 of LLR
word j / 8. The check pass reads words 256 to 383 once after the last iteration, and it loaded
SIC_WORD bit k from lane 0 of word 256 + k, which is payload bit 8k. The model's ``sic_word`` took
codeword bits 2,048 to 2,079 in block-column order, which is the same strided order, and the
top-level vector files were made from the model, so no bench could see it.

The check pass now loads bits 8m to 8m + 7 with the eight sign bits of word 256 + m (m = 0 to 3), so
bit k is payload bit k, SIC bit 2,048 + k. The RTL change is the one load of the patch: under
``check_word_p3[6:2] == 5'd0`` a ``case`` on ``check_word_p3[1:0]`` writes ``check_bits`` into one of
the four bytes of ``res_sic_word``. The first form of the patch wrote the same load as
``res_sic_word[{check_word_p3[1:0], 3'd0} +: 8] <= check_bits``, which the unit runs below were
first made on; they were run again on the ``case`` form with the same counts. The model's ``sic_word`` takes SIC bits 2,048 to 2,079 through ``transmitted_index``, and
the vector generator now takes INFO_WORD from the payload itself and asserts that the model's word
equals it.

The LDPC unit bench
-------------------

The patched generator adds 37 cases, each a codeword decoded from known LLRs, whose vector file
carries payload bits 0 to 31 in word 1025. That word is written from the payload list, not from the
model's ``sic_word``, and the bench compares SIC_WORD with it in each such case. The cases are
``payload_first_ones`` (bits 0 to 31 set, the rest clear), ``payload_walking_00`` to ``_31`` (one
set bit among the first 32, the rest of the payload random) and ``payload_random_0`` to ``_3``
(random payloads through the noisy channel of the older cases). The generator stops when a case
does not decode to its payload. The eight older cases get the zero word and a new model word.

.. list-table::
   :header-rows: 1

   * - Command
     - RTL
     - Result
   * - ``make unit-ldpc-2-2``
     - patched copy
     - 443 passed, 0 failed; spoiled posterior 441 passed, 2 failed
   * - ``make unit-ldpc-2-2-on-2-1``
     - ``rtl/`` (2.1)
     - 316 passed, 127 failed; 37 of 37 payload cases wrong, nothing but SIC_WORD differs
   * - ``make unit-ldpc LDPC_BUILD=build/unit_ldpc_2_2_mainline``
     - ``rtl/`` (2.1), 2.1 bench and vectors
     - 73 passed, 0 failed; spoiled posterior 71 passed, 2 failed

On 2.1's RTL the 127 failures are the model word and the held results of all 45 cases and the
payload check of the 37 payload cases. The posteriors, decoded bits, iteration counts and flags all
match. ``make unit-ldpc-2-2-on-2-1`` prints the payload failures, SIC_WORD as read against payload
bits 0 to 31::

   payload_first_ones: SIC_WORD 0000000f, payload bits 0 to 31 ffffffff
   payload_walking_00: SIC_WORD ea75b4d1, payload bits 0 to 31 00000001
   payload_walking_01: SIC_WORD a5662340, payload bits 0 to 31 00000002
   payload_walking_07: SIC_WORD e8138480, payload bits 0 to 31 00000080
   payload_walking_08: SIC_WORD 95259652, payload bits 0 to 31 00000100
   payload_walking_16: SIC_WORD 964517b4, payload bits 0 to 31 00010000
   payload_walking_24: SIC_WORD a5f154a8, payload bits 0 to 31 01000000
   payload_walking_31: SIC_WORD 17255750, payload bits 0 to 31 80000000
   payload_random_0: SIC_WORD 361a5b18, payload bits 0 to 31 1fa6fa72
   payload_random_3: SIC_WORD 94651ec5, payload bits 0 to 31 2e675cb1
   ldpc 2.2 on 2.1: 316 passed, 127 failed, bench exit 1
   ldpc 2.2 on 2.1: 37 of 37 payload cases read a wrong SIC_WORD

The other 27 lines are in ``build/unit_ldpc_2_2_on_2_1/payload_failures.txt``. The first case reads
0x0000000f, the value of the review. In each walking case the set bit shows at bit k / 8 when k is a
multiple of 8, and bits 4 to 31 hold payload bits 32 to 248, which the random rest of the payload
fills. With the patch, every payload case reads its payload (for example ``payload_walking_08``
reads 0x00000100).

The verdict of ``unit-ldpc-2-2-on-2-1`` was seen to fail once on a bad input: given the patched RTL
in place of 2.1's (``LDPC_RTL`` set to the copy's three files, build folder
``build/unit_ldpc_2_2_on_2_1_self``), it printed "443 passed, 0 failed", "0 of 37 payload cases
read a wrong SIC_WORD" and "FAIL, payload cases passed" with all 37 names, and exited 2.

Vector files
------------

``make check-vectors-2-2`` runs the patched generator with ``--check`` in the copy (all five files
match the models) and ``scripts/compare_vectors.py``, which names each differing word by its field
in the layout of ``tests/cases/generate.py``:

.. list-table::
   :header-rows: 1

   * - File
     - Field, case
     - 2.1 (locked)
     - 2.2 (regenerated)
   * - beacon.hex, resets.hex
     - no word differs
     - \-
     - \-
   * - workload.hex
     - sic_word, case 0
     - 0x922d25b4
     - 0x968ff874
   * - workload.hex
     - info_word, case 0
     - 0x192f26e4
     - 0x969f5874
   * - ldpc.hex
     - sic_word, second_sic_word, info_word, case 0
     - 0xdd11b99d each
     - 0x659b7c6f each
   * - seek.hex
     - sic_word, info_word, case 1
     - 0xf1a7206b each
     - 0x4df4610f each

One word of each listed field changed, seven in all, and no other word, sample or header line.
The workload decode does not converge, so its SIC_WORD is not the payload's. ``make
check-vectors-2-2-cases`` flips bit 0 of one word in copies of the regenerated files, and the
comparison failed on each as it must::

   vectors 2.2: ldpc_result failed as it must: ldpc: ldpc_result 1 word differs, NOT ALLOWED
   vectors 2.2: beacon_sic_word failed as it must: beacon: sic_word 1 word differs, NOT ALLOWED
   vectors 2.2: seek_sample failed as it must: seek: samples 1 word differs, NOT ALLOWED

Top-level bench
---------------

The bench was built in a folder outside the project from ``tb/`` of the working tree, the copy's
``rtl/`` and the kit's SRAM models, as ``tests/review/run.sh`` builds it with ``--timescale
1ns/1ps`` added, and with the copy's vector files at ``tests/cases`` beside it, where the bench
reads them by default. Each run of ``design.json`` was given ``+period_ns=9.574``.

.. list-table::
   :header-rows: 1

   * - Run
     - Patched copy
     - With ``eco/faults/u1_old_order.patch``
   * - ``test=workload``
     - 41 checks, pass
     - 1 mismatch, BENCH FAIL
   * - ``test=bist,seed=2``
     - 55 checks, pass
     - pass
   * - ``test=resets,seed=3``
     - 74 checks, pass
     - pass
   * - ``test=spi,seed=4``
     - 90 checks, pass
     - pass
   * - ``test=beacon,seed=5``
     - 87 checks, pass
     - pass
   * - ``test=seek,seed=6``
     - 35 checks, pass
     - 2 mismatches, BENCH FAIL
   * - ``test=ldpc,seed=7``
     - 46 checks, pass
     - 3 mismatches, BENCH FAIL
   * - ``test=meet,seed=8``
     - 65 checks, pass
     - pass
   * - ``test=lock_loss,seed=9``
     - 7 checks, pass
     - pass

The fault patch was applied with ``patch -p1`` to a copy of ``build/eco/src`` in a real folder, and
its ``cdr_ldpc.v`` then equals 2.1's. The faulted runs read the old values of the locked files::

   MISMATCH decode with early stop SIC_WORD against the model: read 0xdd11b99d, expected 0x659b7c6f
   MISMATCH SIC_WORD equals the first 32 information bits sent: read 0xdd11b99d, expected 0x659b7c6f
   MISMATCH SIC_WORD equals the first 32 information bits sent: read 0xf1a7206b, expected 0x4df4610f
   MISMATCH workload decode SIC_WORD against the model: read 0x922d25b4, expected 0x968ff874

Sign-off of the bench, coverage and mutants
-------------------------------------------

``signoff run signoff/cdr_seek_2_2.toml --only bench,coverage,mutants -j 4 --out
build/signoff/u1_quick`` ended::

   FAIL  bench        12 of 15 items passed, 53 s
   ERROR coverage     1 of 2 items passed, 51 s
   ERROR mutants      0 of 1 items passed, 60 s
   SIGNOFF FAIL cdr_seek-2.2 (not signed off): 0 passed; failed: bench, coverage, mutants

Runs ``workload``, ``seek,seed=6`` and ``ldpc,seed=7`` failed because sign-off runs the bench from
the project's root with the plusargs of ``build/eco/design.json`` alone, so the bench read the
locked files (``read tests/cases/ldpc.hex: 2 cases``, then "SIC_WORD against the model: read
0x659b7c6f, expected 0xdd11b99d"). The patched RTL gave the new values, and the bench compared them
with 2.1's. For the same reason the fault entry of ``u1_old_order.patch`` would pass that bench,
because the faulted RTL gives 2.1's values (sign-off's ``faults`` check was not run).

Two trials were then run with copies of that configuration kept outside the project. In the first,
the design description adds ``+cases=build/eco/src/tests/cases`` to each run. Bench (15 of 15) and
coverage (97.03% of lines, 3,269 of 3,369, and 96.19% of branches, 1,820 of 1,892, as for 2.1 in
run r26) passed, and the runs were renamed (``test=ldpc,seed=7,cases=cases``). The mutants check
stopped with its reference run: "with no mutant on, run test=workload,cases=cases of cdr_seek_tb does
not pass on the RTL as Yosys reads it". In that run SIC_WORD read 0x00000074 for 0x968ff874.

The cause was found outside sign-off. Yosys reads the new assignment correctly, and the patched
unit bench passes, 443 of 443, on the LDPC unit after ``read_slang``, ``proc``, ``flatten`` and
``techmap``. Its word-level output writes the data path as ``check_bits[-8m +: 32]``, a part-select
with a negative base, and Verilator takes that select as if its base were 0. A small test of
that select gives 0x0000005a at bases 0, -8 and -16, where Icarus gives 0x5a at bits 0, 8 and 16. So after
Yosys, bytes 1 to 3 of SIC_WORD are written with zeros, and the unit bench on that output failed
the SIC_WORD checks of 37 of the 45 cases, every case with a set bit above bit 7.

The second trial took the same configuration with the copy's RTL except that the assignment was
written as a ``case`` on ``check_word_p3[1:0]`` with one constant byte in each item. The unit bench
passed on that RTL and on its Yosys output (443 of 443 each), and sign-off gave::

   PASS  bench        15 of 15 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 497 s

There coverage reached 97.035% of lines (3,273 of 3,373) and 96.203% of branches (1,824 of
1,896). The mutants check caught 27 of 30 (4 others proved equivalent, 1 set aside) and 18 of 20 in
control logic. The five survivors are of the kinds that run r26 listed for 2.1 (capture ``!abort`` stuck at 1,
two in the MER estimator, ``partial_low`` and ``p3_valid`` never reset). None of the 55 mutants in
its list lies on the SIC_WORD load, so no survivor there asked for a test. These figures
are of that trial RTL, not of the patch.

Not run or open
---------------

* The patch now takes the ``case`` form, so Verilator reads Yosys's output of it right. The bench
  reads the copy's vector files through ``+cases``, which ``scripts/eco_design.py`` adds to every
  run, and the fault entries name the runs with ``cases=cases``. Sign-off's bench, coverage,
  mutants and faults checks then ran on the patch in run r33 (faults 23 of 23, the fault patch of
  U1 caught in the ldpc run).
* In the working tree, ``patch -p1`` does not apply ``u1_old_order.patch`` through ``build``,
  which is a symbolic link there, so the manual run applied it in a real copy. Sign-off's faults
  check applies it in its own copy.
* The walking cases fill payload bits 32 to 1,007 at random, so on 2.1's RTL each case fails on more
  bits than its own. By reading the old order, a case with payload bit 0 alone set and the rest
  clear would pass on 2.1's RTL. No such case was run.
