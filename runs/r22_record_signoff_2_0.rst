r22: recording run of release 2.0
=================================

Run r22 built release 2.0 from a clean clone of commit f1a366f with an empty build folder, by
``make signoff SIGNOFF_FLAGS=--record``, four threads. The flow took 19 minutes to the GDS, sign-off
of ``signoff/cdr_seek.toml`` with the kit's extra DRC rules about two hours, and the own checks
followed. Sign-off ended::

    SIGNOFF PASS cdr_seek: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

``lock`` is not applicable in a clone without the locked files beside it. The final DEF and netlist
(SHA-256 63dd7763 and 1fc6e699) equal those of layout D of run r20, built in the working folder.
Release 1.1's figures come from its recording run r16.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r16)
     - Release 2.0 (r22)
   * - power in the workload's window, slow corner
     - 48.98 mW (internal 35.29, switching 13.62, leakage 0.07)
     - 36.86 mW (internal 29.19, switching 7.59, leakage 0.07)
   * - of which clock network, sequential, macros, pads (sign-off's split)
     - 6.67, 18.77, 13.14, 4.36 mW
     - 5.97, 12.23, 13.14, 0.01 mW
   * - energy of the window (214.9 us)
     - 10,527 nJ
     - 7,922 nJ
   * - clock gates
     - 24 (units and memories)
     - 657 (24 and 633 register gates)
   * - flip-flops behind a register gate
     - none
     - 4,568 of 6,604
   * - synthesized cells, logic cells
     - 47,359, 44,237
     - 40,056, 38,318
   * - placed standard-cell area after placement repair
     - 832,470 um2 (1.x freeze)
     - 783,035 um2
   * - routed standard-cell area
     - 856,863 um2
     - 813,366 um2
   * - core, die
     - 1,904.64 x 1,901.34 um rows, 2,635.12 um die (6.94 mm2)
     - 1,882.56 x 1,882.44 um rows, 2,612.56 um die (6.83 mm2)
   * - routed utilization
     - 56.82%
     - 56.83%
   * - wire length, vias
     - 2,576,380 um, 398,769
     - 2,418,308 um, 345,437
   * - clock latency (scan clock, slow), skew, port skew
     - 2.861, 0.618, 0.606 ns
     - 3.183, 0.633, 0.467 ns
   * - static drop at 1.25 times the power
     - 0.362%
     - 0.362%
   * - worst current density at 1.25 times the power
     - 38.7% of 70% of the LEF limit
     - 33.9% (VSS Metal1); worst via 55.9% read per um2 of cut
   * - DRC, LVS
     - clean with the extra rules, 26 of 26
     - clean with the extra rules, 26 of 26

Setup and hold slack in ns at each mode and corner (setup includes each gate's enable check at its
GATE pin):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1
     - Setup 2.0
     - Hold 1.1
     - Hold 2.0
   * - func, slow
     - +0.557
     - +0.349
     - +0.271
     - +0.255
   * - func, typical
     - +3.916
     - +3.781
     - +0.133
     - +0.139
   * - func, fast
     - +5.603
     - +5.540
     - +0.048
     - +0.067
   * - scan_shift, slow
     - +5.265
     - +5.052
     - +0.271
     - +0.255
   * - scan_shift, typical
     - +4.727
     - +4.610
     - +0.133
     - +0.139
   * - scan_shift, fast
     - +4.409
     - +4.345
     - +0.048
     - +0.067
   * - bist, slow
     - +0.557
     - +0.349
     - +0.271
     - +0.255
   * - bist, typical
     - +3.916
     - +3.781
     - +0.133
     - +0.139
   * - bist, fast
     - +5.603
     - +5.540
     - +0.048
     - +0.067

The worst setup path in func and bist is still the ``bist_fail`` output, from a fail flag of a
memory checker. Its clock now arrives later because the tree is one gate deeper.

Power by kind and unit
----------------------

``make power-analysis`` on this run's sign-off output (and on r16's for release 1.1, run r18):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1 (mW)
     - Release 2.0 (mW)
   * - flip-flop clock pins
     - 13.958
     - 6.165
   * - rest of the flip-flops
     - 4.814
     - 6.062
   * - clock tree, unit and memory gates
     - 6.690
     - 5.990
   * - enable multiplexers
     - 0.259
     - 0.069
   * - other logic
     - 5.750
     - 5.414
   * - SRAMs
     - 13.144
     - 13.144
   * - pads
     - 4.363
     - 0.010
   * - total
     - 48.978
     - 36.856

The register gates take 7.8 mW off the flip-flops' clock pins. The gated flip-flops' remaining
internal power now counts under the rest of the flip-flops, with the gates' own power under the
clock tree. Holding ``scan_out`` low takes 4.35 mW off the pads. Counted by accesses, the SRAMs
would take 20.66 mW instead of 13.14 (run r18), which would put release 2.0 at 44.93 mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 (mW)
     - Release 2.0 (mW)
     - Flip-flop clock pins, 1.1 to 2.0 (mW)
   * - ``u_core.u_correlator``
     - 11.008
     - 8.384
     - 5.921 to 3.096
   * - ``u_core.u_ldpc``
     - 7.017
     - 3.966
     - 4.965 to 1.362
   * - clock tree
     - 6.690
     - 5.990
     - 0.000 to 0.000
   * - pads
     - 4.365
     - 0.010
     - 0.000 to 0.000
   * - ``u_core.u_cap_bank0``
     - 3.742
     - 3.742
     - 0.053 to 0.053
   * - ``u_core.u_llr_ram``
     - 3.701
     - 3.690
     - 0.081 to 0.081
   * - ``u_core.u_cap_bank1``
     - 3.683
     - 3.694
     - 0.053 to 0.053
   * - ``u_core.u_fft``
     - 3.458
     - 2.863
     - 1.246 to 0.765
   * - ``u_core.u_cap_bank3``
     - 1.277
     - 1.268
     - 0.053 to 0.053
   * - ``u_core.u_cap_bank2``
     - 1.205
     - 1.203
     - 0.053 to 0.053
   * - ``u_core.u_regs``
     - 0.725
     - 0.096
     - 0.720 to 0.092
   * - ``u_core.u_msg_ram0``
     - 0.523
     - 0.497
     - 0.032 to 0.032
   * - ``u_core.u_msg_ram1``
     - 0.470
     - 0.478
     - 0.032 to 0.032
   * - ``u_core.u_sequencer``
     - 0.377
     - 0.200
     - 0.376 to 0.197
   * - ``u_core.u_mbist``
     - 0.367
     - 0.442
     - 0.333 to 0.258
   * - ``u_core.u_loader``
     - 0.176
     - 0.246
     - 0.000 to 0.000
   * - ``u_core.u_capture``
     - 0.132
     - 0.014
     - 0.002 to 0.001
   * - ``u_core.u_pilot_ram``
     - 0.027
     - 0.027
     - 0.013 to 0.013
   * - ``u_core.u_result_ram``
     - 0.012
     - 0.012
     - 0.011 to 0.011
   * - ``u_core.u_reset_sync_core``
     - 0.007
     - 0.007
     - 0.007 to 0.007
   * - ``u_core.u_mer``
     - 0.007
     - 0.002
     - 0.000 to 0.000
   * - ``u_core``
     - 0.004
     - 0.004
     - 0.004 to 0.004
   * - ``u_core.u_spi``
     - 0.003
     - 0.003
     - 0.002 to 0.002
   * - ``u_core.u_reset_sync_adc``
     - 0.000
     - 0.000
     - 0.000 to 0.000
   * - unloaded
     - \-
     - 0.015
     - \- to 0.000
   * - total
     - 48.978
     - 36.856
     - 13.958 to 6.165

``u_core`` in release 1.1 held only one flip-flop, since every synthesized cell there carried a flat
name. In release 2.0 the core's own synthesis names its cells under ``u_core``, and the analysis
gives each one the unit of most of its loads, as it does for flat cells.

Own checks
----------

Every own check of ``make signoff`` passed on the final netlist and DEF but the multiplier proof, so
``make signoff`` ended with a failure (exit 2, 8,949 s in all):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - 82 passed, among them 56.0% placed, 7,261 of 7,261 enable pins on the ``scan_en`` tree, and
       each ``scan_out`` held low by ``scan_mode``
   * - equivalence of the final netlist
     - the core's RTL against the core's netlist, and the chip's RTL against the final netlist:
       both EQUIVALENT
   * - scan shift through all six chains
     - chains of 1,100 to 1,101 flip-flops, each traced and shifted
   * - utilization
     - 56.83%, at most 57%
   * - IR drop at 1.25 times the power
     - 0.290% at 36.86 mW, 0.362% at 1.25 times, limit 2%
   * - current density at 1.25 times the power
     - 20 passed on each rail
   * - clock trees
     - 8 passed; 657 gates, each with a tree; worst skew within a gated group 0.705 ns (behind the
       LDPC unit gate); a gate lies a median 7 um from the centre of its sinks, 90% within 14 um
   * - planted bare gated net
     - fails the gated groups alone, as it must
   * - gate-level BIST of each memory, four-state reset, pad list, its cases and its comparison
       with release 1.1
     - passed
   * - multiplier proof
     - failed: none of the 21 words found, because the chip synthesis drops the names of the nets
       that registers drive. After commit f7019ed named those nets, a rerun on this run's final
       netlist proved 20 words and left ``u_core.u_loader.product`` inconclusive (35 of 39 registers
       of its cone paired)

What was not run
----------------

The release bars were not applied here; the release run r23 from the same commit applied them. No report of each gate's own enable margin was written.
The hand-off views were built from this run's layout and parasitics afterwards (see the hand-off
notes).
