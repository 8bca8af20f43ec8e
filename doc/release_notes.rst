Release notes
=============

Version 2.2
-----------

Version 2.2 of the CDR seek chip is commit ac72afa: release 2.1's routed layout with SIC_WORD's
load order fixed in metal and via layers alone (finding U1 of the design review, commit 500dab7),
the SPI input delay corrected (a9db079), and the supply ring's TopMetal2 sides 5 um apart (ac72afa).
Every cell, its place and orientation, and every filler cell are those of release 2.1, so 2.1's base
masks are reused. Its sign-off configuration is ``signoff/cdr_seek_2_2.toml``, and ``doc/eco.rst``
describes how it is built. Run r39 rebuilt it from a clean clone of ac72afa with an empty build
folder and the locked files beside it (``make signoff SIGNOFF_FLAGS=--release``) and gave SIGNOFF
PASS on sign-off's release bars, with the locked files compared, nothing on the pending list and
every own check passing. Runs r34 (release bars) and r35 (``--record``, with the kit's extra DRC
rules) gave SIGNOFF PASS on 500dab7, and r38 on a9db079, whose final DEF differs from ac72afa's in
the ring alone. Figures below come from run r34 and the edit list of run r32 unless another run is
named.

ac72afa narrows the core ring's VDD and VSS sides on TopMetal2 from 9 to 8 um, each on the side of
the gap, so that they lie 5 um apart. TopMetal2 lines wider than 5 um must lie 5 um apart where they
run side by side for more than 50 um (the kit's rule TM2.bR); in a9db079's GDS, as in release 2.1's,
the sides lie 3 um apart over 1,916 um, at (1311.84, 350.38) and (1311.84, 2269.16). The kit's DRC
deck, which sign-off runs, gives no marker for this rule, so the own check ``check-tm2-space``
measures it: no marker on ac72afa's GDS, and release 2.1's fails at those two places alone (run
r39). Every via stays where it is.

a9db079 keeps 500dab7's layout and corrects its constraints. ``spi_mosi``'s input delays of 40 ns
and 0 ns count from the falling SCK edge that launches the bit, as the interface guide states;
500dab7 counted them from the rising edge, which made the setup check 50 ns too loose. At 10 MHz the MOSI
path has +5.900 ns of setup slack at the slow corner and +50.840 ns of hold slack at the fast corner
(r38). The hand-off SDC views of r34 carry the old reference, and those built from r38 the corrected
one, so take the SDC from the views of r38.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Release 2.1
     - Release 2.2
   * - SIC_WORD after a decode
     - payload bits 0, 8, ..., 248 (0x0000000f for a SIC whose first 32 payload bits are ones)
     - payload bits 0 to 31 in transmission order, bit k being SIC bit 2,048 + k, as the interface
       guide states
   * - cells
     - 48,199 instances, 67 spare clusters of 1,608 cells
     - the same instances in the same places; seven spare cells and thirteen freed inverters now
       carry SIC_WORD's data and enables, 28 freed cells drive nothing, and 1,601 spares are left
       (``handoff/spare_cells.csv``)
   * - signal nets
     - 47,338
     - 47,317; 103 change (61 routed, 20 of them new, one cut and 41 removed), and every other net,
       each clock net among them, keeps 2.1's wiring
   * - signal wire
     - 2,407,978 um
     - 2,417,419 um, the seven new lanes of 0.9 to 1.2 mm each
   * - power in the peak workload's window, slow corner
     - 37.94 mW (run r28)
     - 37.96 mW, limit 45.0 mW; 46.04 mW with the SRAM clock pins counted by accesses (2.1: 46.02)
   * - setup and hold, worst of every mode and corner
     - +0.749 ns and +0.083 ns (run r28)
     - +0.749 ns and +0.083 ns
   * - supply ring's north and south sides on TopMetal2
     - 9 um wide and 3 um apart, breaking TM2.bR at two places
     - 8 um wide and 5 um apart, with their outer edges and every via kept (ac72afa)

Masks
~~~~~

Eight masks change: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4, with their fill, for U1,
and TopMetal2 at the ring's sides (7,152 um2, no fill changed). Every other mask of release 2.1 is
reused: all front-end and contact layers, Via4, Metal5, TopVia1, TopMetal1 and TopVia2. ``make
check-masks`` compared the GDS of both releases layer by layer and found differences on those eight
alone (run r39).

For the host
~~~~~~~~~~~~

Registers, pins, pads, their order and positions are those of release 2.1. Only SIC_WORD's bits
move. A host that read station fields from SIC_WORD of an earlier release got every eighth payload
bit and must now read the first 32 payload bits in order. INFO_WORD of the top-level vector files
follows.

A seek that ends by itself (a symbol out of order) while the decode of its last SIC load waits
still runs that decode, in release 2.1 as in 2.2: LDPC_RESULT and SIC_WORD then hold it, and the
result word follows it, up to one decode at the configured iterations after the stop (78,933 cycles
at 20 iterations and 248,310 at 63, run r36). Release 2.1's notes first said the opposite (finding
U2); the interface guide's "Loss of lock" is corrected.

Known weaknesses
~~~~~~~~~~~~~~~~

* The equivalence checker's own proof of release 2.1 does not carry over to the ECO's netlist, which
  no longer matches the synthesis that made it. Both a two-step and a one-step job ended undecided,
  so release 2.2's equivalence rests on sign-off's ``equiv`` and ``rtl`` checks.
* With every equalized value saturated, MER reads 255 (63.75 dB) with valid set.
* Cluster 40 has no inverter or buffer left, and the reach from an unused buffer or inverter grows
  to about 276 um on the east side. No metal-only fix flow other than this ECO's scripts exists.
* The weaknesses of release 2.1 listed below still hold, the SRAM power counted by accesses among
  them.
* Sign-off's DRC does not check TM2.bR (the kit's deck gives no marker even on two 9 um lines 3 um
  apart over 100 um); the own check stands in for it. Release 2.1's GDS, and the earlier GDS of
  release 2.2 (a9db079, 500dab7), break it at the ring.

Version 2.1
-----------

Version 2.1 of the CDR seek chip is commit e526d16, a new base on release 2.0's RTL with two
changes: the sequencer starts no step of a seek while the capture is not locked or an ADC reset is
pending (finding Q1 of the design review), and 67 clusters of spare cells lie over the core for
fixes in metal alone. Its outline was set again from 56% utilization at its own RTL freeze, with the
spares in the placed area. Run r28 rebuilt it from a clean clone of that commit with an empty build
folder and the locked files beside it (``make signoff SIGNOFF_FLAGS=--release``) and gave SIGNOFF
PASS on sign-off's release bars, with the locked files compared, nothing on the pending list and
every own check passing, the spare cell check among them. The recording run r29 (``--record``,
with the kit's extra DRC rules) from a clean clone of the same commit also gave SIGNOFF PASS with
every own check passing, built the same final DEF and netlist, and wrote the same recorded figures.
Figures below come from run r28 unless another run is named.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Release 2.0
     - Release 2.1
   * - a symbol, the end of an FFT or a waiting decode just after CONTROL.adc_reset lands
     - starts its step in the stop state, and the timeout result comes one step late (22,543 to
       133,160 cycles, run r26)
     - starts nothing, and the result comes within 16 cycles of the later of the landing and the end
       of the step under way, as "Loss of lock" in the interface guide states
   * - spare cells
     - none
     - 67 clusters, 1,608 cells, 21,882 um2 (``handoff/spare_cells.csv``)
   * - power in the peak workload's window, slow corner
     - 36.86 mW (run r22)
     - 37.94 mW (run r28), limit 45.0 mW
   * - core and die
     - 1,882.56 um core, 2,612.56 um die
     - 1,894.08 um core (3,946 sites by 501 rows), 2,624.08 um die
   * - routed utilization of the core
     - 56.83%
     - 56.76%

A blocked start is dropped, and the seek clears the symbols it still holds when it writes its
result, so the next seek starts from empty capture pairs. Correction: these notes first said that
a seek that ends by itself (a symbol out of order) while the decode of its last SIC load waits no
longer decodes. It still decodes, as in release 2.0, because stopping the capture front end leaves
its lock set and the rule lets the waiting decode start. LDPC_RESULT and SIC_WORD then hold that
decode, and the result word follows it, up to one decode at the configured iterations after the
stop (78,933 cycles at 20 iterations and 248,310 at 63 in the host unit run ``lock_rule_decode``
of run r36). This is finding U2 of the design review. The pads keep
their count, sides, order, names, cells and supplies, and only their positions follow the larger
die (``handoff/pad_list.csv``). Pins, registers, the bench and its vector files are those of
release 2.0.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

* Timing: worst setup slack +0.749 ns (func and bist, slow corner), worst hold slack +0.083 ns
  (fast corner), in all three modes at three corners. The gate slack report on this layout gives
  gating setup +1.773 ns and hold +0.285 ns, and the latest enable on the core clock arrives 6.833
  ns after its launching edge, inside the 7.8 ns budget.
* Power and grid: 37.94 mW in the peak workload's window, 1.08 mW more than release 2.0 for the
  spare flip-flops' clock pins and the tree that drives them. Static drop 0.305% at 1.25 times that
  power against 2%, worst supply current density 28.4% of 70% of the LEF limit, and the worst via
  51.0% of that share read per um2 of cut (``doc/grid_report.rst``).
* Layout: 55.9% of the core placed and 56.76% routed; LVS 26 of 26; DRC with the kit's main deck
  and density rules clean. The kit's extra DRC rules, which a release run leaves out, were clean
  in the recording run r29.
* Function: the locked bench on the RTL and, in sign-off's gate simulation, on the synthesized and
  final netlists; 97.03% line and 96.19% branch coverage; 26 of 30 and 18 of 20 mutants caught, the
  same six survivors as in 2.0 under new numbers, killed or proved by ``tools/mutant_proofs`` (7 of
  7 on 2.1's RTL); 22 planted faults caught, Q1's patch among them with the host unit runs as its
  command; the final netlist proved equal to the synthesized one and matched to the RTL, with the
  spares in it.
* Lock rule: the host unit runs ``lock_rule_symbol``, ``lock_rule_fft``, ``lock_rule_decode`` and
  ``lock_rule_pairs`` fail on release 2.0's RTL at 4, 4 and 20 offsets, each result a whole step
  late, and pass on 2.1's (run r26); ``tests/review/run.sh q1`` catches the patch that removes the
  fix.
* Own checks in run r28: equivalence of the final netlist with the spares in it, scan shift through
  all six chains of 1,100 to 1,101 flip-flops with the spare flip-flops outside them, four-state
  reset, IR drop and current density, utilization, clock trees and the gated groups' bad case, the
  spare cell check and its three planted faults, the multiplier proof (21 of 21 words), gate-level
  BIST of each memory, the pad list, its cases and its comparison with release 1.1, all passing.
  ``make signoff`` now writes its pad list under the build folder and leaves the committed copies
  unchanged.
* Hand-off views built twice and equal, with their consumer check and its planted faults, from run
  r28's layout and parasitics (``handoff/manifest.txt``), and the spare list
  (``handoff/spare_cells.csv``).

Known limits
~~~~~~~~~~~~

* With the SRAM clock pins counted by accesses, ``make power-analysis`` puts release 2.1 at 46.02
  mW, 1.02 mW over the 45.0 mW goal (release 2.0: 44.93 mW). The goal is met by sign-off's figure,
  whose SRAM power weighs the macros' pins as if independent.
* The spares take 2.7% of the placed area and 1.08 mW, against the planned 2% and 0.5 mW: the kit's
  fanout limit needs six tie cells in a cluster, and the leaf buffers that clock the spare
  flip-flops draw power too.
* No flow for a metal-only fix with the spares exists yet.
* The locked limits still bound the die by the 1.x outline, and 2.1's die is held by a goal of the
  sign-off configuration.
* Unchanged from release 2.0: no budget per level of gating (G5), no budget for the tree's growth in
  the outline rule (G6), the multiplier proof reads inferred gates as enables, the gate-level BIST
  runs without delays, and no ATPG patterns exist.

Version 2.0
-----------

Version 2.0 of the CDR seek chip is commit 52690b0, a new base on release 1.1's RTL and bench. It
gates the clocks of registers that hold, holds ``scan_out`` at 0 outside scan mode, and sets its
outline again from 56% utilization at its own RTL freeze. Run r25 rebuilt it from a clean clone of
that commit with an empty build folder (``make signoff SIGNOFF_FLAGS=--release``) and gave SIGNOFF
PASS on sign-off's release bars, with nothing on the pending list and every own check passing. The
recording run r24 (``--record``, with the kit's extra DRC rules) from a clean clone of the same
commit also gave SIGNOFF PASS with every own check passing. Both built the same final DEF and
netlist as the earlier recording run r22 (commit f1a366f), and r24 wrote the same recorded figures,
so figures below come from run r22 unless another run is named.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Release 1.1
     - Release 2.0
   * - register clock gates (sg13g2_slgcp_1, test enable ``scan_en``)
     - 24, instantiated for units and memories
     - 657: the same 24 and 633 inferred by synthesis for 4,568 of the 6,604 flip-flops, banks of 4 to
       16 registers
   * - ``scan_out`` in operation
     - the tail flip-flop of each chain, toggling
     - held at 0 by an AND gate with ``scan_mode``, as the interface guide states
   * - test clock multiplexers
     - inside ``cdr_seek_core``
     - in the chip top, so that the core can be synthesized with its clocks at its ports
   * - power in the peak workload's window, slow corner
     - 48.98 mW (run r16)
     - 36.86 mW (run r22), limit 45.0 mW
   * - core and die
     - 1,905.12 um core, 2,635.12 um die
     - 1,882.56 um core (3,922 sites by 498 rows), 2,612.56 um die
   * - routed utilization of the core
     - 56.82%
     - 56.83%

The pads keep their count, sides, order, names, cells and supplies. Only their positions follow the
smaller die (``handoff/pad_list.csv``, ``doc/pad_list.rst``). Pins, registers, the bench and its
vector files are those of release 1.1.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

* Timing: worst setup slack +0.349 ns (the ``bist_fail`` output, func and bist, slow corner), worst
  hold slack +0.067 ns (fast corner), in all three modes at three corners. Each gate's enable check at
  its GATE pin is part of these setup items.
* Power and grid: 36.86 mW in the peak workload's window, static drop 0.362% at 1.25 times that power
  against 2%, worst supply current density 33.9% of 70% of the LEF limit, and the worst via 55.9% of
  that share read per um2 of cut (``doc/grid_report.rst``).
* Layout: 56.83% of the core routed; LVS 26 of 26; DRC with the kit's main deck, extra rules and
  density rules clean.
* Function: the locked bench of release 1.1 on the RTL and, in sign-off's gate simulation, on the
  synthesized and final netlists; 97.03% line and 96.24% branch coverage; 26 of 30 and 18 of 20
  mutants caught, the same six survivors as in 1.x; 21 planted faults caught, P1 and P2 among them;
  the final netlist proved equal to the synthesized one and matched to the RTL by sign-off, where 337
  of 21,621 compare points, bits of the multiplier words, rest on 20,000 random cycles (run r25) and
  are proved word by word by the own multiplier proof.
* Own checks: equivalence of the final netlist in two steps with the synthesis hints, scan shift
  through all six chains with every gate's test enable on ``scan_en``, four-state reset, IR drop and
  current density at 1.25 times the power, utilization, clock trees with every gated group, the gated
  groups' planted bad case, the multiplier proof (21 of 21 words), gate-level BIST of each memory,
  the pad list, its cases and its comparison with release 1.1, all passing in runs r24 and r25.
* Gate slack report on run r24's layout (``make gate-slack``, added after the release commit): worst
  gating setup slack +1.757 ns and hold slack +0.277 ns in three modes at three corners; the latest
  enable on the core clock arrives 6.674 ns after its launching edge, inside the 7.8 ns budget.
* The kills and proofs of the six mutants that survive sign-off's count pass on release 2.0's RTL
  (7 of 7, run r24's record).
* Hand-off views built twice and equal, with their consumer check and its planted faults, from run
  r25's layout and parasitics (``handoff/manifest.txt``).

Known limits
~~~~~~~~~~~~

* Sign-off's SRAM power is the timing engine's reading of the macros' conditional power, which
  weighs their pins as if independent. Counted by accesses at the kit's energies, the SRAMs take
  about 7.5 mW more in the window, and release 2.0 would draw about 44.9 mW, just inside the limit
  (runs r18 and r22).
* The enable budget of 7.8 ns is judged at the gates by the gate slack report, whose arrival counts
  from the launching register's clock pin and takes only enables launched by the gate's own clock.
  No budget per level of gating was set (design review G5).
* The outline rule does not budget the growth of the clock tree: the tree and hold repair added 3.7%
  to the placed cell area, against 2.6% in release 1.x, and the routed design came to 56.83% of the
  57% bound (design review G6).
* The multiplier proof reads the clock gates that synthesis inferred as the enables of their
  flip-flops, so the gates' own behaviour is proved only by the equivalence check of the whole final
  netlist. The first recording run r22 failed that proof, which then found none of its words in the
  gated netlist and later left one word inconclusive. Commits f7019ed and c09e02a fixed the proof.
* In runs r22 and r23 the routed ECO stage kept its input's date when it changed nothing, so a second
  ``make`` ran the stage and the GDS again. Commit 52690b0 dates the stage's outputs when it writes
  them.
* The own checks of ``make signoff`` write the pad list into ``doc/pad_list.rst`` and
  ``handoff/pad_list.csv`` of the checkout. The list has no run name there, so a sign-off run leaves
  the committed ``doc/pad_list.rst`` changed in its header lines, while ``handoff/pad_list.csv`` came
  out the same (seen in run r25). ``make pad-list PAD_LIST_RUN=rNN`` writes them with the run's name.
* Unchanged from release 1.1: six mutants survive in sign-off's count (each killed by a unit bench
  or proved equivalent outside sign-off), the top-level bench covers a loss
  of lock only in the beacon search, the gate-level BIST runs without delays, and no ATPG patterns
  exist.

Version 1.1
-----------

Version 1.1 of the CDR seek chip is commit 56c2b7f. It is release 1.0's routed layout with a
functional ECO that fixes two faults a host sees in release 1.0, P1 and P2 of the design review.
Run r17 rebuilt it from a clean clone of that commit with an empty build folder
(``make signoff SIGNOFF_FLAGS=--release``) and gave SIGNOFF PASS on sign-off's release bars for
``signoff/cdr_seek_eco.toml``, with nothing on the pending list and every own check passing; the record
is ``runs/r17_release_signoff_1_1.rst``. The recording run r16 (``runs/r16_eco_record_signoff.rst``)
gave the figures below unless another run is named.

Fixes
~~~~~

.. list-table::
   :header-rows: 1

   * - Fault of release 1.0
     - Behaviour in release 1.1
     - Test
   * - P1: a COMMAND write of code 1 or 6 that lands one cycle after a synchronized ``test_mode`` edge
       is accepted and then lost, and only bist_done is raised
     - the command runs and the BIST start is refused with its flags, as "Requests that meet" in the
       interface guide states
     - ``test=meet``: offsets -3 to +3 cycles for both codes, one outcome and its interrupt at each
   * - P2: a seek hangs after an ADC reset once the capture has locked
     - a loss of lock in the beacon search, SIC or pilot state ends the seek with the timeout result
       and channel_done within 16 cycles of the later of the reset write and the step under way, as
       "Loss of lock" in the interface guide states
     - ``test=lock_loss`` (beacon search, silent channel) and the host unit run ``lock_loss`` (states
       3 to 6, silent and relocking channels)

Both runs fail on the 1.0 RTL and pass on 1.1 (run r14), and the fault patches that take each fix
out of the 1.1 RTL are caught by sign-off's fault check.

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO added 886 cells (873 from the patch's 37 changed cones and 13 buffers of the timing repair),
removed 597 released gates that then drove nothing, moved no released cell and rerouted 2,510 nets.
No flip-flop was added, so the six scan chains and the clock tree are unchanged. Pins, pin order,
outline, clock tree and supply grid are unchanged. ``doc/eco.rst`` describes how the ECO is built and
``doc/images/eco_cells_1_1.png`` marks its cells.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

* Timing: worst setup slack +0.557 ns (the ``bist_fail`` output, func and bist, slow corner; +0.819 ns
  between registers), worst hold slack +0.048 ns (fast corner), in all three modes at three corners;
  slew, capacitance and fanout met at a 10 pF board load.
* Power and grid: 48.98 mW in the peak workload's window, static drop 0.362% at 1.25 times that power
  against 2%, worst supply current density 38.7% of 70% of the LEF limit; the worst via is 2.4% of
  that share read per cut and 67.3% read per um2 of cut (``doc/grid_report.rst``).
* Layout: 56.82% utilization of the frozen core; 0 router violations; LVS 26 of 26; DRC with the
  kit's main deck, extra rules and density rules clean in r16.
* Function: nine bench runs on the patched RTL (31.07 s of 40), 97.03% line and 96.24% branch
  coverage, the bench on the synthesized and final netlists, 26 of 30 and 18 of 20 mutants caught, 20
  planted faults caught, the final netlist proved equal to the patched RTL synthesized afresh and
  matched to the patched RTL.
* Own checks on the ECO: release 1.0's rebuilt netlist and DEF equal to release run r12, equivalence
  with the patched RTL, scan shift, four-state reset, IR drop and current density, utilization, clock
  trees, the multiplier proof, gate-level BIST of each memory, the pad list unchanged, the supply grid
  unchanged, and the patched host unit bench.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-1.1`` builds the views of release 1.1 from the ECO's layout and sign-off run. The
Liberty timing models now put back the clock latency that the model writer takes off arcs under a
latency-free bound, so they agree with flat timing within 0.001 ns on ``spi_cs_n``, ``rst_n`` and
``scan_in[4]``, where release 1.0's read up to 2.01 ns optimistic. Their ``voltage_map`` gives IOVDD
3.0, 3.3 and 3.6 V at the three corners. The consumer check fails on a model that reads more than
0.05 ns optimistic and on a wrong IOVDD, and was seen to fail on a planted case (runs r15, r16).
``handoff/manifest.txt`` lists the views of release 1.1.

Known limits
~~~~~~~~~~~~

* The top-level bench covers a loss of lock only in the beacon search on a silent channel. The SIC
  and pilot states and a relocking channel are covered by the host unit bench, which stands in for the
  datapath.
* The cone stage's solver left 72 multiplier endpoints undecided, which were kept as released; the
  equivalence checks of the final netlist prove them.
* Six mutants survive in sign-off's count, the same as in release 1.0. No mutant of the draw fell on
  the changed lines of the register file, which the P1 fault patch covers.
* The floorplan check reads release 1.0's placed DEF, because it traces scan chains through a placed
  DEF and stops at the hold buffers of a routed one.
* The kit's extra DRC rules ran in the recording run r16, not in the release run, which leaves them out
  at this size.
* The gate-level BIST runs without delays, the seek-start bounds were measured at one phase of
  ``adc_clk`` to ``clk``, no ATPG patterns exist, and ``spi_miso`` is driven at all times, as in
  release 1.0.

Version 1.0
-----------

Version 1.0 of the CDR seek chip is commit ea9c6ea. Run r12 rebuilt it from a clean clone of that
commit with an empty build folder (``make signoff SIGNOFF_FLAGS=--release``) and gave SIGNOFF PASS
on sign-off's release bars, with nothing on the pending list and every own check passing; the
record is ``runs/r12_release_signoff.rst``. Every figure below comes from r12 unless it names
another run.

What the chip is
~~~~~~~~~~~~~~~~

A background-seek and quality-monitor companion of a car radio's CDR receiver, in IHP SG13G2: a flat
core of 47,378 synthesized cells (53,731 placed) and nine SRAMs inside a 55-pad ring on a
2,635.12 um square die, clocked at 104.448 MHz. It takes complex baseband from a second tuner's ADC
at 816 ksps, acquires symbol timing and frequency offset, transforms the symbols, searches the
beacon over 129 carrier offsets with two correlator lanes (133,150 cycles a search), decodes the
system information channel with a layered min-sum LDPC decoder, measures MER and spectrum
occupancy, and writes one result word per channel, which the host reads over SPI. Six scan chains
of 1,100 to 1,101 flip-flops and a memory BIST that reports each of the nine memories serve the
tester.

Deliverables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - GDS with seal ring and fill, LEF abstract, final netlist with and without supply pins, SPEF at
       three corners, SDC of the three modes, Liberty timing models of each mode at each corner
     - built by ``make handoff`` into ``build/handoff``; not kept in the repository. Their SHA-256
       and the command that made each are in ``handoff/manifest.txt`` (run r12), and every view
       repeated bit for bit in a second build.
   * - pad list
     - ``handoff/pad_list.csv`` and ``doc/pad_list.rst``, generated from the final DEF of r12
   * - grid report with drop maps
     - ``doc/grid_report.rst`` and ``doc/images/ir_VDD.png``, ``ir_VSS.png``, generated from r12
   * - hand-off notes for package, board, test and the next design team
     - ``doc/handoff.rst``
   * - specification and interface guide
     - ``doc/specification.rst`` with ``doc/spec/``, and ``doc/interface.rst``
   * - design review with the test that covers each finding
     - ``doc/design_review.rst``

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

* Timing: worst setup slack +0.827 ns (func and bist, slow corner), worst hold slack +0.049 ns
  (fast corner), in all three modes at three corners; slew, capacitance and fanout met at a 10 pF
  board load.
* Power and grid: 48.90 mW in the peak workload's window, static drop 0.361% at 1.25 times that
  power against 2%, worst supply current density 38.7% of 70% of the LEF limit.
* Layout: 56.75% utilization of the frozen core; 0 router violations; LVS 26 of 26; DRC with the
  kit's main deck and density rules clean (worst 800 um window 35.2%, on Metal2), and the kit's
  extra rules clean in the recording run r13 of the same layout (``runs/r13_record_signoff.rst``),
  since a release run leaves them out. The 670 Pad.fR markers inside the kit's pad and bond pad
  cells are not counted by sign-off.
* Function: seven bench runs on the RTL, 97.0% line and 96.2% branch coverage, the bench on the
  synthesized and final netlists, 26 of 30 and 18 of 20 mutants caught, 19 planted faults caught,
  the final netlist proved equal to the synthesized one and matched to the RTL (336 multiplier
  compare points on random cycles in sign-off, proved word by word by the own multiplier proof).
* Own checks on the final netlist and DEF: scan shift through all six chains, four-state reset,
  IR drop and current density, utilization, clock trees, the multiplier proof, gate-level BIST of
  each memory started by test_mode and over SPI, and the pad list against the interface guide.

Changes since the closing run r11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The GDS stage fills Metal1 to Metal5 inside the routed core in place of the kit's squares, which
  left 23 windows under the minimum density; no window is under it now (commit b091d84).
* The specification states when a seek's acquisition starts, and the bench checks the peak index
  exactly against that rule, at two landings of the seek command (commit 64033ad).
* The hand-off views, the grid report and the pad list were rebuilt from r12.

Known limits
~~~~~~~~~~~~

* The kit's extra DRC rules are not part of a release run of this size; they ran and passed in
  r13, on the same layout rebuilt from a later commit that changes only documents. The kit's
  antenna deck, run alone on the r12 GDS as the kit ships it, found no violation.
* The hand-off timing models read up to 2.01 ns optimistic on the three inputs bounded by
  ``set_max_delay -ignore_clock_latency`` (``spi_cs_n``, ``rst_n``, ``scan_in[4]``), and their
  ``voltage_map`` gives IOVDD the core voltage.
* Six mutants survive in sign-off's count, which runs only the top-level bench; unit benches kill
  four and proofs cover two (run r05).
* The gate-level BIST runs without delays; static timing of the bist mode covers them.
* The bench's RTL simulation takes 36.4 s of sign-off's 40 s budget.
* The bounds of a seek's acquisition start (1,021 and 1,025 core cycles) were measured on the RTL at
  the one phase of ``adc_clk`` to ``clk`` that the bench gives, and the bench plans a timed write one
  ADC period early when it plans it while ``adc_clk`` is high; both are described in the
  verification section of the specification.
* No ATPG patterns or fault coverage figures exist for the scan chains.
* ``spi_miso`` is driven at all times, so a shared host bus needs its own MISO input or a buffer on
  the board.
