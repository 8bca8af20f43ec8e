r18: power analysis of release 1.1 before any change
=====================================================

This run splits the power of release 1.1 in the peak workload's window by unit and by kind, counts
the load rate of every register bank and the accesses of every SRAM, and sizes the levers for
release 2.0. Its inputs all come from run r16: the final netlist and DEF of the ECO layout (SHA-256
797f5b7c and c693bd11), sign-off's power table (``power/instances.tsv``) with the SRAM Liberty views
that sign-off read, the activity of the bench run ``test=workload`` on the final netlist from
6.4302 ms to 6.6452 ms (214.9 us, 22,451 cycles of 9.574 ns), the slow-corner parasitics and the
report with its figure of 48.98 mW. The command was::

    make -f Makefile -f scripts/power.mk power-analysis \
        POWER_NETLIST=<r16>/eco/final/final.v POWER_DEF=<r16>/eco/final/final.def \
        POWER_SIGNOFF=<r16>/signoff/eco POWER_OUTPUT=<scratch>/r18

It took 1 min 47 s at four threads, most of it in OpenROAD for the clock pin power. Every figure
below comes from that run, except those of the three failing runs at the end. The tables add up to
sign-off's total, 48.978 mW, and the script fails if any of them is off by more than 0.1%.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - flip-flop clock pins
     - 13.958
     - 0.000
     - 0.000
     - 13.958
     - 28.5%
   * - rest of flip-flops
     - 3.725
     - 1.068
     - 0.020
     - 4.814
     - 9.8%
   * - clock tree
     - 2.215
     - 4.473
     - 0.003
     - 6.690
     - 13.7%
   * - enable multiplexers
     - 0.105
     - 0.149
     - 0.005
     - 0.259
     - 0.5%
   * - other logic
     - 1.681
     - 4.050
     - 0.019
     - 5.750
     - 11.7%
   * - SRAMs
     - 13.097
     - 0.025
     - 0.022
     - 13.144
     - 26.8%
   * - pads
     - 0.505
     - 3.858
     - 0.000
     - 4.363
     - 8.9%
   * - total
     - 35.286
     - 13.623
     - 0.068
     - 48.978
     - 100.0%

The clock tree holds the 1,201 cells that the four clock ports reach through pads, buffers,
inverters, multiplexers and the clock pins of the ``sg13g2_slgcp_1`` gates, among them the six unit
gates and the eighteen memory gates. Sign-off's own clock group reads 6.67 mW. The flip-flop
clock pins are each flip-flop's internal power with every pin but the clock held still (transition
density 0, duty kept), computed by ``scripts/power_analysis.tcl`` in OpenROAD with the Liberty
views, parasitics, port loads and activity that sign-off read. Its figure for the whole internal
power of each of the 6,604 flip-flops equals sign-off's to 0.0000%. The enable multiplexers are
the cells on the path from a flip-flop's output back to its own data pin (next section).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Of which flip-flop clock pins (mW)
   * - u_core.u_correlator
     - 13,979
     - 1,913
     - 8.875
     - 2.122
     - 0.012
     - 11.008
     - 5.921
   * - u_core.u_ldpc
     - 10,817
     - 1,722
     - 5.890
     - 1.117
     - 0.010
     - 7.017
     - 4.965
   * - clock tree
     - 1,201
     - 0
     - 2.215
     - 4.473
     - 0.003
     - 6.690
     - 0.000
   * - pads
     - 165
     - 0
     - 0.506
     - 3.859
     - 0.000
     - 4.365
     - 0.000
   * - u_core.u_cap_bank0
     - 463
     - 35
     - 3.614
     - 0.125
     - 0.003
     - 3.742
     - 0.053
   * - u_core.u_llr_ram
     - 643
     - 67
     - 3.533
     - 0.165
     - 0.003
     - 3.701
     - 0.081
   * - u_core.u_cap_bank1
     - 313
     - 35
     - 3.611
     - 0.069
     - 0.003
     - 3.683
     - 0.053
   * - u_core.u_fft
     - 5,519
     - 446
     - 2.305
     - 1.149
     - 0.004
     - 3.458
     - 1.246
   * - u_core.u_cap_bank3
     - 281
     - 35
     - 1.132
     - 0.142
     - 0.003
     - 1.277
     - 0.053
   * - u_core.u_cap_bank2
     - 372
     - 35
     - 1.130
     - 0.072
     - 0.003
     - 1.205
     - 0.053
   * - u_core.u_regs
     - 1,140
     - 202
     - 0.724
     - 0.000
     - 0.001
     - 0.725
     - 0.720
   * - u_core.u_msg_ram0
     - 504
     - 67
     - 0.451
     - 0.070
     - 0.003
     - 0.523
     - 0.032
   * - u_core.u_msg_ram1
     - 454
     - 67
     - 0.444
     - 0.024
     - 0.003
     - 0.470
     - 0.032
   * - u_core.u_sequencer
     - 767
     - 105
     - 0.377
     - 0.000
     - 0.001
     - 0.377
     - 0.376
   * - u_core.u_mbist
     - 909
     - 93
     - 0.351
     - 0.016
     - 0.001
     - 0.367
     - 0.333
   * - u_core.u_loader
     - 6,810
     - 616
     - 0.061
     - 0.110
     - 0.005
     - 0.176
     - 0.000
   * - u_core.u_capture
     - 6,134
     - 695
     - 0.018
     - 0.110
     - 0.005
     - 0.132
     - 0.002
   * - u_core.u_pilot_ram
     - 206
     - 35
     - 0.024
     - 0.000
     - 0.003
     - 0.027
     - 0.013
   * - u_core.u_result_ram
     - 297
     - 35
     - 0.011
     - 0.000
     - 0.001
     - 0.012
     - 0.011
   * - u_core.u_reset_sync_core
     - 4
     - 2
     - 0.007
     - 0.000
     - 0.000
     - 0.007
     - 0.007
   * - u_core.u_mer
     - 2,624
     - 301
     - 0.004
     - 0.000
     - 0.002
     - 0.007
     - 0.000
   * - u_core (its own register)
     - 2
     - 1
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.004
   * - u_core.u_spi
     - 516
     - 95
     - 0.003
     - 0.000
     - 0.001
     - 0.003
     - 0.002
   * - u_core.u_reset_sync_adc
     - 23
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - fill and antenna cells
     - 124,359
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 178,502
     - 6,604
     - 35.286
     - 13.623
     - 0.068
     - 48.978
     - 13.958

The netlist names the registers, the SRAMs and the hand-placed cells by their hierarchy, and the
unit is the first two levels of that name. Every gate that synthesis made has a flat name
(``_048633_``), and so do the clock tree's buffers and the repair and ECO cells (``clkbuf_*``,
``rebuffer*``, ``hold*``, ``fanout*``, ``eco*``). Each flat cell takes the unit that most of its
loads belong to, traced back from the registers, SRAMs and pads, so logic counts with the unit whose
registers it feeds. Logic that drives only the enable or select of a clock cell counts with the unit
that drives it, and a cell that drives nothing takes the unit of its inputs. The wrapper rows hold
their SRAM, read register and two gates. The capture, loader and MER units sit behind unit gates
that stayed closed through the window.

Flip-flop clock pins
--------------------

The kit's ``sg13g2_sdfrbpq_1`` has conditional internal power groups on its clock pin for the states
in which the output keeps its value, and one group without a condition, each about 8.5 fJ a
transition. Sign-off's timing engine (OpenROAD's) adds the unconditional group to whichever
conditional groups hold, so a flip-flop whose data equals its output counts about 17 fJ a clock
transition. For example the BIST enable register of ``u_cap_bank0``, whose data and output stay at 0
(activity lines ``...bist_enable_pin\$_DFF_PN0_.CLK {2.08898e+08 0.500001}``, ``.D {0 0}``, ``.Q {0
0}``), draws 3.584 uW from its clock pin, 17.2 fJ for each of its 2.089e8 transitions a second. In
Liberty a group without a condition normally stands for the states that no condition names. Read
that way, the 13.958 mW of flip-flop clock pins would be about 8.29 mW (the script's estimate, which
takes the two kinds of group as equal in energy).

Register banks
--------------

The kit has no enable flip-flop, so a register with an enable is a scan flip-flop whose data
cone holds its own output. The script expands each flip-flop's data cone back by up to eight logic
levels (buffers and inverters don't count) and sixteen inputs, evaluates it over every input value,
and marks the values for which the data equals the output whichever the output is. The hold
condition is then written with one net, or two, that don't depend on the output, which gives the
bank's select net and its polarity (column "Hold when"). Flip-flops with the same hold condition
form a bank. The load rate is the share of cycles in which the condition is false, from the select
net's duty in the activity, and at most the share of cycles in which the flip-flop's clock runs.
For two nets it takes the two as independent.

Of the 6,604 flip-flops, 4,555 have a hold condition, among them 4,534 of the 4,823 that synthesis
named as enable registers. Another 171 have feedback that one or two nets can't describe, 8 use
their output without holding (counters), and 1,870 have no feedback within eight levels, most of
them pipeline registers that load in every cycle.

.. list-table::
   :header-rows: 1

   * - Flip-flops with a running clock
     - load rate <= 0.05
     - <= 0.1
     - <= 0.25
     - <= 0.5
     - <= 1
   * - in banks of >= 1 bit
     - 2,047
     - 2,456
     - 2,522
     - 2,778
     - 3,214
   * - in banks of >= 4 bits
     - 1,633
     - 1,943
     - 1,943
     - 2,170
     - 2,392
   * - in banks of >= 8 bits
     - 1,575
     - 1,878
     - 1,878
     - 2,105
     - 2,318
   * - in banks of >= 16 bits
     - 1,471
     - 1,766
     - 1,766
     - 1,974
     - 2,168
   * - in banks of >= 32 bits
     - 1,062
     - 1,357
     - 1,357
     - 1,519
     - 1,618

Outside any bank are 1,606 flip-flops whose clock a closed unit gate stopped through the window,
1,740 with a running clock and no feedback (4.273 mW of clock pins), 38 with an unresolved hold
(0.129 mW) and 6 counters (0.016 mW). The ten banks with the most clock pin power held idle are
these (1,171 banks in all in ``banks.csv``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Hold when
     - Width
     - Load rate
     - Clock pins (mW)
   * - u_core.u_ldpc
     - result_first, result_index, result_second and 29 more
     - u_core.u_ldpc.p4_finish = 0
     - 120
     - 0.065
     - 0.353
   * - u_core.u_correlator
     - addend, count, lower and 1 more
     - _030523_ = 0
     - 77
     - 0.000
     - 0.276
   * - u_core.u_ldpc
     - old_first, old_index, old_second and 13 more
     - u_core.u_ldpc.second_half_delay[1] = 0
     - 89
     - 0.065
     - 0.262
   * - u_core.u_correlator
     - addend, lower, upper
     - _010221_ = 0
     - 67
     - 0.000
     - 0.239
   * - u_core.u_ldpc
     - old_first, old_index, old_second and 13 more
     - u_core.u_ldpc.first_half_delay[1] = 0
     - 86
     - 0.065
     - 0.252
   * - u_core.u_ldpc
     - entry_q, entry_signs (one of six such banks)
     - _038299_ = 0
     - 72
     - 0.050
     - 0.199
   * - u_core.u_correlator
     - res_metric, res_offset, res_search_cycles
     - _006612_ = 0
     - 48
     - 0.000
     - 0.172
   * - u_core.u_regs
     - access_address, access_data, access_write
     - _021691_ = 1
     - 47
     - 0.000
     - 0.167
   * - u_core.u_correlator
     - select_im, select_offset, select_re
     - u_core.u_correlator.u_search.scanning = 0
     - 56
     - 0.001
     - 0.158
   * - u_core.u_fft
     - slot0_address_even, slot0_address_odd, slot0_exponent and 14 more
     - _001416_ = 1
     - 98
     - 0.500
     - 0.272

SRAM accesses
-------------

Counted by accesses, the nine SRAMs draw 20.66 mW in the window, while sign-off reports 13.14 mW
(13.10 mW of it internal). An access is a cycle with ``A_MEN`` high, which the wrappers allow only
while the macro's clock gate is open, and the script checks that the chip enable's duty never
exceeds the share of cycles in which the clock runs. A write is a cycle with ``A_WEN`` high as well.
The wrapper's ``read_pending`` register, set in the cycle after each read, gives the same read
counts. The energies are the rising-edge energies of the ``A_CLK`` groups for a read and for a
write, equal in the kit's Liberty and in the views that sign-off read.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock running
     - Reads
     - Writes
     - Read, write (pJ)
     - Accesses (mW)
     - Sign-off internal (mW)
     - Engine, clock pin (mW)
     - Enable per edge (mW)
     - Also exclusive enables (mW)
   * - u_cap_bank0
     - 1.000
     - 11,226
     - 11,225
     - 36.08, 46.03
     - 4.288
     - 3.488
     - 3.432
     - 3.432
     - 4.288
   * - u_cap_bank1
     - 1.000
     - 11,226
     - 11,225
     - 36.08, 46.03
     - 4.288
     - 3.487
     - 3.432
     - 3.432
     - 4.288
   * - u_cap_bank2
     - 0.500
     - 11,226
     - 0
     - 36.08, 46.03
     - 1.884
     - 1.003
     - 0.954
     - 1.884
     - 1.884
   * - u_cap_bank3
     - 0.500
     - 11,225
     - 0
     - 36.08, 46.03
     - 1.884
     - 1.003
     - 0.954
     - 1.884
     - 1.884
   * - u_llr_ram
     - 0.795
     - 8,913
     - 8,938
     - 55.88, 66.28
     - 5.073
     - 3.338
     - 3.173
     - 3.974
     - 5.073
   * - u_msg_ram0
     - 0.237
     - 2,410
     - 2,914
     - 55.88, 66.28
     - 1.525
     - 0.384
     - 0.314
     - 1.276
     - 1.525
   * - u_msg_ram1
     - 0.237
     - 2,410
     - 2,914
     - 55.88, 66.28
     - 1.525
     - 0.384
     - 0.314
     - 1.276
     - 1.525
   * - u_pilot_ram
     - 0.044
     - 499
     - 498
     - 36.08, 46.03
     - 0.190
     - 0.010
     - 0.009
     - 0.165
     - 0.190
   * - u_result_ram
     - 0.000
     - 0
     - 0
     - 21.95, 28.01
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     -
     - 59,133
     - 37,714
     -
     - 20.658
     - 13.097
     - 12.581
     - 17.322
     - 20.658

**Cause.** The gap lies in how the engine weighs the macro's ``when`` conditions, not in the
window or the Liberty views. The read and write energy sits on the clock pin, in groups such as
``A_MEN & !A_WEN & A_REN`` (55.88 pJ). The engine multiplies each group's energy by the clock
pin's transition density and by the chance of its condition, and it takes that chance as the
product of each pin's duty over the whole window, as if the pins were independent. Two errors
follow.

* On a macro with a gated clock the chip enable's duty is a share of all cycles, while the clock
  density counts only the cycles in which the gate is open, so that share is applied twice. The
  message RAMs, whose clock ran in 23.7% of the cycles and which were accessed in every one of
  them, count 0.237 x 0.237 instead of 0.237. Taking the chip enable per clock edge raises the
  clock pin power from 12.581 to 17.322 mW.
* The wrappers drive ``A_REN`` with the complement of ``A_WEN``, but the engine treats the two as
  independent. With both at a duty of 0.5 (the FFT's banks, one read and one write in alternate
  cycles), a quarter of the accesses falls in ``A_MEN & A_WEN & A_REN`` (49.31 pJ, a case that never
  occurs) and a quarter in ``A_MEN & !A_WEN & !A_REN`` (0 pJ), so a bank counts 32.86 pJ a cycle
  instead of 41.06. Taking the enables as exclusive raises the clock pin power again, from 17.322 to
  20.658 mW, which equals the count of accesses times their energies.

The engine adds 0.516 mW for the other pins (address, data, enables), which the count of accesses
leaves out. The engine reads the clock pin's activity correctly. Its density counts both edges,
and the average of the rising energy and the falling one of 0 then gives one rising energy per
cycle.

**Check.** The script recomputes every SRAM's internal power from the groups that the engine would
pick, with the duties and densities of the activity file, and fails if any differs from sign-off's
by more than 0.1%. All nine agree to the printed digit. For ``u_msg_ram0`` the inputs are::

    instances.tsv:  u_core.u_msg_ram0.u_macro  RM_IHPSG13_1P_512x64_c2_bm_bist  0.00038438645424321294 ...
    activity.tcl:   u_core.u_msg_ram0.u_macro.A_CLK {4.95389e+07 0.118571}
                    u_core.u_msg_ram0.u_macro.A_MEN {2.47695e+07 0.237143}
                    u_core.u_msg_ram0.u_macro.A_WEN {1.35571e+07 0.129796}
                    u_core.u_msg_ram0.u_macro.A_REN {1.35571e+07 0.870204}
                    u_core.u_msg_ram0.read_pending$_DFF_PN0_.Q {1.12077e+07 0.107336}

and the clock pin's groups give, at 2.477e7 rising edges a second:

.. list-table::
   :header-rows: 1

   * - A_CLK condition
     - Energy (pJ)
     - Chance under independent duties
     - Power (mW)
   * - A_MEN & !A_WEN & A_REN
     - 55.8793
     - 0.17958
     - 0.24855
   * - A_MEN & A_WEN & A_REN
     - 71.3995
     - 0.02679
     - 0.04737
   * - A_MEN & A_WEN & !A_REN
     - 66.2757
     - 0.00400
     - 0.00656
   * - A_MEN & !A_WEN & !A_REN
     - 0
     - 0.02679
     - 0
   * - the four conditions with A_MEN low
     - 0 to 1.9427
     - 0.76285 together
     - 0.01154
   * - other pins (address, data, enables)
     -
     -
     - 0.07037
   * - total
     -
     -
     - 0.38439

The read row is 0.237143 x 0.870204 x 0.870204 = 0.17958 of the edges, where the memory was read in
0.107336 / 0.237143 = 0.4526 of them (2,410 reads in 5,324 accesses). The total equals sign-off's
0.38439 mW.

The SRAM views that sign-off read differ from the kit's files only in timing. The ``A_DOUT`` arc's
``timing_type : rising_edge`` reads ``timing_type : combinational``, and the 512 x 64 view, which
sign-off takes from the platform, writes the output's ``max_capacitance : 0.064`` as ``"6.4e-14"``.
The script compared every internal power group of the three macros and found them equal.

Levers
------

Gating a bank saves its flip-flops' clock pin power and their share of the leaf clock net's
switching for the cycles in which the bank holds, and the power of its enable multiplexer. A new
gate costs the internal power of ``sg13g2_slgcp_1`` at the bank's rates, one sink's share of the
leaf net that now drives it, and a buffer below it for ten flip-flops or fewer. The gate's
internal power comes from a fit to the 24 gates of release 1.1: 5.62 fJ a clock transition, 6.08
fJ a gated transition and 24.02 fJ an enable transition, within 7% of every gate. A bank is counted
only where the saving exceeds the cost, so banks that load in nearly every cycle keep their
multiplexer. The BIST controller and checkers idle through the workload, so a gate for
``u_mbist`` as a whole takes its flip-flops that no bank gate takes. The six ``scan_out`` pads
toggle in operation (next section), and holding them at 0, as the interface guide states, leaves
them their leakage.

.. list-table::
   :header-rows: 1

   * - Lever
     - Banks or units
     - Flip-flops
     - Clock pins (mW)
     - Leaf clock nets (mW)
     - Multiplexers (mW)
     - Gates (mW)
     - Saving (mW)
   * - gate banks of >= 4 bits
     - 73
     - 2,295
     - 5.967
     - 1.061
     - 0.132
     - 0.163
     - 6.996
   * - gate banks of >= 8 bits
     - 62
     - 2,230
     - 5.745
     - 1.024
     - 0.131
     - 0.143
     - 6.758
   * - gate banks of >= 16 bits
     - 51
     - 2,110
     - 5.366
     - 0.963
     - 0.126
     - 0.112
     - 6.344
   * - gate u_mbist beside banks of >= 4 or 8 bits
     - 1
     - 82
     - 0.293
     - 0.067
     -
     - 0.001
     - 0.359
   * - gate u_mbist beside banks of >= 16 bits
     - 1
     - 93
     - 0.333
     - 0.076
     -
     - 0.001
     - 0.407
   * - hold scan_out at 0 in operation
     - 6 pads
     -
     -
     -
     -
     -
     - 4.353

Against the goal of at most 45.0 mW, as sign-off's figure reads it:

.. list-table::
   :header-rows: 1

   * - Levers taken
     - Saving (mW)
     - Figure after (mW)
     - Margin (mW)
     - SRAM clock pins by accesses, before and after (mW)
     - Also flip-flop clock pins at one group, before and after (mW)
   * - banks of >= 4 bits, u_mbist, scan_out
     - 11.709
     - 37.269
     - 7.731
     - 57.055, 45.346
     - 51.384, 42.294
   * - banks of >= 8 bits, u_mbist, scan_out
     - 11.470
     - 37.507
     - 7.493
     - 57.055, 45.585
     - 51.384, 42.426
   * - banks of >= 16 bits, u_mbist, scan_out
     - 11.104
     - 37.874
     - 7.126
     - 57.055, 45.951
     - 51.384, 42.631
   * - banks of >= 4 bits, u_mbist
     - 7.355
     - 41.622
     - 3.378
     - 57.055, 49.700
     - 51.384, 46.647
   * - banks of >= 8 bits, u_mbist
     - 7.117
     - 41.861
     - 3.139
     - 57.055, 49.938
     - 51.384, 46.779
   * - banks of >= 16 bits, u_mbist
     - 6.751
     - 42.227
     - 2.773
     - 57.055, 50.304
     - 51.384, 46.985

The bank gates with the ``u_mbist`` gate meet the goal on sign-off's figure with about 3 mW of
margin at any of the three widths, and with the scan outputs held the margin is about 7.5 mW. The
last two columns show how much the goal rests on the engine's reading. With the SRAM clock pins
counted by their accesses (8.08 mW more, the other pins kept), no set of levers reaches 45.0 mW.
With the flip-flop clock pins also read at one group, every set with the scan outputs does, and the
bank gates alone do not. No lever on the SRAMs follows from the data, since the FFT reads and writes
both banks of its pair in every cycle, the search reads each bank of the other pair in every second
cycle, and the LLR and message memories are accessed in every cycle in which their clock runs. The
unit gates of the FFT, correlator and LDPC decoder stayed open through the window, and those of the
capture, loader and MER stayed closed, so they offer nothing more in this window.

Scan outputs in operation
-------------------------

The interface guide ("Pins and pads") gives ``scan_out[5:0]`` as 0 in operation, and the RTL drives
them so, but the layout's scan stitching joins each chain's last flip-flop to its pad directly. In
the window five of the six toggle::

    activity.tcl:  scan_out[0] {2.64769e+07 0.55147}     scan_out[1] {0 0}
                   scan_out[2] {5.15627e+07 0.484208}    scan_out[3] {3.39161e+06 0.500377}
                   scan_out[4] {2.50765e+06 0.653472}    scan_out[5] {1.69348e+06 0.0688178}
    final.v:       sg13g2_IOPadOut16mA u_pad_e_scan_out2 (.c2p(\u_core.u_correlator.u_search.g_lane[1].u_lane.product_ir[3] ),

At the 10 pF board load these pads take 4.35 mW of the 4.36 mW of all pads. Sign-off's
configuration lists the scan ports as inserted by the layout.

The check fails on bad inputs
-----------------------------

The target was run twice with a shortened copy of ``instances.tsv`` beside the same Liberty views,
and once with a sign-off folder that doesn't exist. Each run stopped with exit status 2 from make:

* cut at 6,000,000 bytes, in the middle of a row::

    power analysis: FAIL .../bad/power/instances.tsv: the last line is cut off: '_045'

* cut to its first 100,000 lines, whole rows only::

    power analysis: FAIL the instance table adds up to 0.000 mW, not the sign-off total 48.978 mW within 0.1%

* with ``POWER_SIGNOFF`` pointing nowhere::

    power analysis: FAIL missing parasitics: .../nowhere/parasitics/slow_1p08V_125C.spef

Not checked
-----------

* The levers are estimates from release 1.1's activity. Release 2.0's own sign-off figure decides
  the goal. The estimate leaves out the clock tree that the router builds again, the timing of each
  bank's enable (banks that miss the gate's setup keep their multiplexer), the area and the hold
  repair.
* The load rate of a bank with two select nets takes the nets as independent. A hold condition that
  covers only part of the values for which its flip-flop holds (418 flip-flops) gives a load rate
  that is too high, which makes the saving smaller, not larger.
* A data cone deeper than eight levels or wider than sixteen inputs hides its feedback, and some
  hold conditions need more than two nets. 289 of the 4,823 flip-flops named as enable registers
  have no hold condition for one of these reasons and count as loading in every cycle.
* The clock pin power at one group is an estimate that takes the conditional and unconditional
  groups as equal in energy. Which of the two readings the kit means is not stated in its files.
* The reads and writes rest on the write enable being high only with the chip enable. The wrapper's
  read register agrees on all nine SRAMs, so no other case was looked for.
* ``scan_out`` held at 0 needs a change at the chain ends in the layout or at the pads, which was
  not designed or simulated here.
