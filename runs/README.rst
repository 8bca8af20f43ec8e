Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (1.08 V,
125 C) with 5% derates and 0.3 ns setup uncertainty; before the clock tree, clocks are ideal, so
hold figures there only show where hold repair will be needed. A dash means that the run did not
reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - r01
     - 8233ba7
     - synthesis, four lanes
     - -0.40 (estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r01_lane_sizing`
   * - r02
     - ff2e18f
     - placement repair, two lanes
     - +1.013
     - 0.00
     - -0.49
     - \-
     - \-
     - 836,495 (51.0% of the provisional core with the macros)
     - :doc:`r02_trial_placement`
   * - r03
     - working tree after 0984ce6
     - GDS with seal ring and fill, layout sign-off
     - -36.38 (sign-off, ``spi_cs_n`` bound); +0.858 between registers
     - -37.30 (sign-off, func)
     - +0.059 (sign-off, fast)
     - none (6 gcell edges 6 tracks over the reduced capacity)
     - 2 router markers, 0 in sign-off's routing check
     - 871,785 (51.9% of the provisional core with the macros)
     - :doc:`r03_first_route`
   * - r04
     - working tree after 6ea892b, flow of 0f040f3
     - full sign-off on the frozen outline
     - -36.44 (``spi_cs_n`` bound); +0.986 between registers
     - -36.44 (func, one endpoint)
     - +0.053 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC: 23 density windows
     - 833,969 after placement (56.2% of the frozen core with the macros)
     - :doc:`r04_first_full_signoff`
   * - r05
     - working tree after 789f27a
     - surviving mutants: unit kills and proofs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r05_mutants`
   * - r06
     - 789f27a
     - proof of the multiplier registers on the r04-equivalent final netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r06_multiplier_proof`
   * - r07
     - routed database of 789f27a
     - ECO stage on a routed database with a planted setup and hold miss
     - -0.165 before, +0.361 after (sign-off)
     - \-
     - -0.035 before, +0.051 after (sign-off)
     - \-
     - 1 router marker before and after, a pad short on VDD
     - \-
     - :doc:`r07_eco_stage`
   * - r08
     - c6bea6f
     - gate-level BIST of each memory on the routed netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r08_bist_gate`
   * - r09
     - working tree after e9091b9
     - routing, four trials of the area after the clock tree (u0 to u4)
     - +0.635 on global routes (u4)
     - \-
     - \-
     - none
     - 1 router marker, a pad short on VDD
     - 855,354 after routing (56.78% of the frozen core with the macros, u4)
     - :doc:`r09_utilization`
   * - r10
     - c6bea6f
     - hand-off views and their consumer checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r10_handoff`
   * - r11
     - a77666b, clean clone
     - full sign-off with ``--record`` and every own check
     - +0.827 (func and bist, slow)
     - 0.00
     - +0.049 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC: the same 23 density windows as r04
     - 854,434 after the ECO stage (56.75% of the frozen core with the macros)
     - :doc:`r11_closing_signoff`
   * - r12
     - ea9c6ea, clean clone
     - release sign-off with ``--release``, every own check, hand-off views
     - +0.827 (func and bist, slow)
     - 0.00
     - +0.049 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean, main deck and density (extra rules not run)
     - 854,434 after the ECO stage (56.75% of the frozen core with the macros)
     - :doc:`r12_release_signoff`
   * - r13
     - 88d1209, clean clone
     - full sign-off with ``--record`` of the release layout, every own check
     - +0.827 (func and bist, slow)
     - 0.00
     - +0.049 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean with the extra rules
     - 854,434 after the ECO stage (56.75% of the frozen core with the macros)
     - :doc:`r13_record_signoff`
   * - r14
     - 1.0 tree with eco/release_1_1.patch (d4bf9b9)
     - bench runs of release 1.1 on the 1.0 and 1.1 RTL, no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r14_release_1_1_tests`
   * - r15
     - 1.0 layout with the hand-off scripts of release 1.1 (36df651)
     - hand-off views and consumer check only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r15_handoff_models`
   * - r16
     - d4bf9b9, clean clone
     - release 1.1: release 1.0 rebuilt, the ECO, full sign-off of the ECO with ``--record``, own
       checks, hand-off views of release 1.1
     - +0.557 (func and bist, slow; +0.819 between registers)
     - 0.00
     - +0.048 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean with the extra rules
     - 856,863 (56.82% of the frozen core with the macros)
     - :doc:`r16_eco_record_signoff`
   * - r17
     - 56c2b7f, clean clone
     - release sign-off of version 1.1 (``--release``), every own check
     - +0.557 (func and bist, slow; +0.819 between registers)
     - 0.00
     - +0.048 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean (main deck and density)
     - 856,863 (56.82% of the frozen core with the macros)
     - :doc:`r17_release_signoff_1_1`
   * - r18
     - 0e9f8a8
     - power analysis of release 1.1 on run r16's layout and sign-off output
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r18_power_analysis_1_1`
   * - r19
     - 45ddf96 to 1fadffc
     - release 2.0: first synthesis with register clock gates, placement repair on the 1.x outline,
       outline at the RTL freeze
     - +0.958 (placement repair)
     - \-
     - \-
     - \-
     - \-
     - 783,425 (54.8% of the 1.x core with the macros)
     - :doc:`r19_gating_synthesis_freeze`
   * - r20
     - 417bfe8 to 8709a9e
     - release 2.0: four layouts on the new outline, partial sign-off runs
     - -0.187 (A) to +0.301 (B)
     - \-
     - +0.045 (B, fast)
     - none
     - 1 router violation at a supply pad
     - 813,250 (layout C, 56.83%)
     - :doc:`r20_first_layouts_2_0`
   * - r21
     - a364188, clean clone
     - release 2.0, layout C: full flow and sign-off with ``--record``, stopped during the extra DRC
       rules once the hand-off check had found five dangling tree buffers; every check that had ended
       passed, LVS 26 of 26
     - passed
     - 0.00
     - passed
     - none
     - density and well decks clean; the main deck had not finished
     - 813,250 (56.83%)
     - :doc:`r20_first_layouts_2_0`
   * - r22
     - f1a366f, clean clone
     - release 2.0: full flow, full sign-off with ``--record`` (extra DRC rules), own checks; hand-off
       views, pad list and grid report afterwards
     - +0.349 (func and bist, slow)
     - 0.00
     - +0.067 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean with the extra rules
     - 813,366 (56.83% of the core with the macros)
     - :doc:`r22_record_signoff_2_0`
   * - r23
     - f1a366f, clean clone
     - release 2.0: full flow, full sign-off with ``--release`` against r22's figures; own checks not
       ended at the time of the record
     - +0.349 (func and bist, slow)
     - 0.00
     - +0.067 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean (main deck and density)
     - 813,366 (56.83%)
     - :doc:`r23_release_signoff_2_0`
   * - r24
     - 52690b0, clean clone
     - release 2.0: full flow, full sign-off with ``--record`` (extra DRC rules), every own check; gate
       slack report and survivor kills and proofs afterwards
     - +0.349 (func and bist, slow)
     - 0.00
     - +0.067 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean with the extra rules
     - 813,366 (56.83%)
     - :doc:`r24_record_signoff_2_0`
   * - r25
     - 52690b0, clean clone
     - release 2.0: one ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder, every own
       check
     - +0.349 (func and bist, slow)
     - 0.00
     - +0.067 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean (main deck and density)
     - 813,366 (56.83%)
     - :doc:`r25_release_signoff_2_0`
   * - r26
     - 14efd37 on 2.0's RTL (ee0c464); 481ab72 and 85072d8
     - lock rule of release 2.1: host unit runs on the 2.0 and 2.1 RTL, fix removed, host mutants,
       sign-off's coverage and mutants; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r26_lock_rule_2_1`
   * - r27
     - a167655 on 2.0's RTL; de5dee1
     - spare cells on release 2.0 (whole flow, twelve sign-off checks); 2.1's freeze placement on
       2.0's outline and the outline derived from it; 2.1 placed on its new outline
     - +0.372 (func and bist, slow), on 2.0
     - 0.00
     - +0.060 (fast), on 2.0
     - none
     - 0 in sign-off's routing check, on 2.0
     - 803,966 placed at freeze; 835,767 (57.47%) routed on 2.0
     - :doc:`r27_spares_freeze_2_1`
   * - r28
     - e526d16, clean clone, locked files beside it
     - release 2.1: one ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder, every own
       check; hand-off views, grid report, pad list, power analysis and gate slack report afterwards
     - +0.749 (func and bist, slow)
     - 0.00
     - +0.083 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean (main deck and density)
     - 835,147 (56.76%)
     - :doc:`r28_release_signoff_2_1`
   * - r29
     - e526d16, clean clone, locked files beside it
     - release 2.1: full flow, full sign-off with ``--record`` (extra DRC rules), every own check
     - +0.749 (func and bist, slow)
     - 0.00
     - +0.083 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean with the extra rules
     - 835,147 (56.76%)
     - :doc:`r29_record_signoff_2_1`
   * - r30
     - working tree of 9751f2c
     - release 2.2's patch: LDPC unit cases with known payloads on 2.1's and the patched RTL, the
       vector files compared field by field, the fault patch in the top-level bench
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r30_sic_word_order_2_2`
   * - r31
     - working tree of 9cef71d
     - the host bench's capture stand-in corrected, the self-stop case at 20 and 63 iterations, and
       ``q1.patch`` against the corrected runs
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r31_self_stop_decode_2_2`
   * - r32
     - working tree of 33d15ec
     - release 2.2's edit list on 2.1's rebuilt layout, its timing estimate on r28's extraction, the
       routed ECO, and sign-off's frozen, slack and electrical checks with the wiring, mask and strict
       antenna checks
     - +0.749 (func and bist, slow)
     - 0.00
     - +0.083 (fast)
     - none
     - no violation on a signal net in the router's report
     - 835,147 (56.76%)
     - :doc:`r32_eco_plan_2_2`
   * - r33
     - working tree between 33d15ec and 500dab7
     - three partial sign-off runs of release 2.2 (every check but record in one of them, with
       ``--record`` for the figures), the own checks on the same layout
     - +0.749 (func and bist, slow)
     - 0.00
     - +0.083 (fast)
     - none
     - kit DRC clean with the extra rules and density rules; LVS 26 of 26
     - 835,147 (56.76%)
     - :doc:`r33_partial_signoff_2_2`
   * - r34
     - 500dab7, clean clone, locked files beside it
     - release 2.2: release 2.1 rebuilt and checked against r28, the ECO, full sign-off with
       ``--release``, every own check
     - +0.749 (func and bist, slow)
     - 0.00
     - +0.083 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean (main deck and density)
     - 835,147 (56.76%)
     - :doc:`r34_release_signoff_2_2`
   * - r35
     - 500dab7, clean clone, locked files beside it
     - release 2.2: the same build, full sign-off with ``--record`` (extra DRC rules), every own
       check
     - +0.749 (func and bist, slow)
     - 0.00
     - +0.083 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean with the extra rules
     - 835,147 (56.76%)
     - :doc:`r35_record_signoff_2_2`
   * - r36
     - d5743ff
     - RTL simulation only: a step's, a raw capture's and a seek's timing from the SCK edge, the
       decoder's start-to-done time, an ADC reset late in a seek, the first frame after ``rst_n`` and
       the rotator's arithmetic, for the documents; LDPC and host unit benches
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r36_document_figures`
   * - r37
     - 778cbf1 and the working tree after it
     - release 2.2's layout rebuilt; two partial sign-off runs (timing), before and after the
       ``spi_mosi`` input delay change, and the own MOSI path check
     - +0.749 (func and bist, slow)
     - 0.00
     - +0.083 (fast)
     - \-
     - \-
     - 835,147 (56.76%)
     - :doc:`r37_mosi_input_delay_2_2`
   * - r39
     - ac72afa
     - release run of release 2.2 with the supply ring's TopMetal2 sides 5 um apart: SIGNOFF PASS on
       the release bars, every own check passing, the TopMetal2 space check among them
     - +0.749 (func and bist, slow)
     - 0.00
     - +0.083 (fast)
     - none
     - 0 in sign-off's routing check; kit DRC clean with the main deck; no TM2.bR marker by the own
       check
     - 835,147 (56.76%)
     - :doc:`r39_release_signoff_2_2`
