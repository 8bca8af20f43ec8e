Design review
=============

The plan was reviewed twice before the RTL was written, by reviewers who read only the
requirements and the plan and worked concrete cases through it. Each row gives the failing case, its
severity, the fix that the design carries, the test or run that covers it, and what was run to show
that this test still passes on the design and fails when the fix is taken out again. Bench runs are
named by their plusargs (``test=...``) as in the verification section.

Removing a fix
--------------

Each fix is taken out by a small patch in ``tests/review/``, which is applied to a copy of the
project and never to the design itself. ``tests/review/run.sh`` copies the project, builds the
top-level bench with Verilator, and checks that every named run passes on the copy without a patch.
It then applies each patch to a fresh copy and expects the runs listed for it to end in
``BENCH FAIL`` or a failed assertion. You can give patch names to run only some of them. A run
written as ``host:NAME`` is a run of the host unit bench, which the script then builds in the copy
as ``make unit-host`` does. A fix in the sign-off configuration or in the floorplan script is
removed the same way, and the sign-off check or ``make check-floorplan`` is run in that copy.

The results in the last column come from commit 9b57cf7, whose RTL and bench equal those of
c6bea6f, where the bench runs were made. The sign-off checks of the layout (crossings, electrical)
ran on the routed layout that was then in the build folder. That layout was made before commit
e9091b9 and still has the three-state MISO pad. The floorplan check ran on a fresh floorplan,
placement and repair of the synthesized netlist of that same layout.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 16 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - BIST started during the peak workload meets functional owners that still hold A_MEN high,
       which breaks the macros' rule around A_BIST_EN, and March C- then erases live data.
     - serious
     - BIST is granted only while the sequencer is idle and every unit has released its memories,
       otherwise refused with a flag. It holds the datapath in reset while it runs. Each wrapper
       holds A_MEN and A_BIST_MEN low in the cycle before and after an A_BIST_EN edge. The result
       table is cleared by BIST, as the interface guide says.
     - ``test=bist`` (refused during traffic, passes afterwards); wrapper assertion on the enable
       rule in every run
     - Both runs pass. With the grant rule removed (``r1.patch``), ``test=bist`` fails at "BIST_STATUS
       refused, not running" and ``test=workload`` at "BIST_STATUS refused and running during the
       workload". The enable-rule assertion fires in ``test=workload`` (``u_cap_bank0``) only when
       the grant rule, the datapath hold and the wrappers' blocked cycles are all removed
       (``r1_enable_rule.patch``). With the blocked cycles alone or the datapath hold alone
       removed, every bench run still passes, because the grant rule already keeps the units off
       the memories. The blocked cycles alone are caught by run ``rule`` of ``make unit-infra``.
   * - R2
     - A reset of the ADC domain alone makes the sample toggle change, so the core takes a false
       sample; a core reset alone retakes a stale one.
     - serious
     - The ADC reset is synchronized into the core. While it is asserted, for the synchronizer's
       depth after it, on release of a core reset and at every start, the core copies the
       synchronized toggle into its last-seen register without sampling. Acquisition restarts.
     - ``test=resets`` (ADC reset with the flag at 0 and at 1, core reset, a sample in the first
       cycle after each)
     - Passes. With the toggle never blocked (``r2.patch``), it fails at "capture after a datapath
       reset BEACON_METRIC against the model", which comes from the three blank cycles after a
       start. With only the ADC reset's blocking removed (``r2_adc_reset.patch``), the run first
       passed: the false sample came after the first ADC reset, which met the flag at 1, and the
       second reset, at flag 0, restarted the capture and overwrote it. The bench now takes the
       first reset at flag 0 and the second at flag 1. The run passes on the design and fails with
       this patch at "capture across two ADC resets BEACON_METRIC against the model". Since the
       seek's acquisition start is checked exactly, ``test=seek`` also fails with ``r2.patch``
       (its first pair comes one sample early), where the former bound of 0 to 16 samples let it
       pass.
   * - R3
     - An SPI read at 10 MHz cannot bring core data back within half an SCK period.
     - serious
     - One turnaround byte (800 ns) between address and data; read data is a qualified crossing
       enabled by a synchronized acknowledge.
     - ``test=spi`` (10 MHz, random phase to the core clock)
     - Passes. With the first read requested at the end of the turnaround byte instead of the end
       of the address (``r3.patch``), every run fails at its first register read, ``test=spi`` at
       "ID: read 0x00000000, expected 0xcd5e0001". The acknowledge qualification was not removed
       on its own.
   * - R4
     - Passes run back to back feed stale reference values into the lanes at each pass start.
     - serious
     - The carrier products, not the reference, pass through the shift line; only the first pass
       is preceded by LANES - 1 reads; lanes beyond the 129 offsets are masked in the last pass.
     - ``test=beacon`` (offsets -64, 0, +64 against the model); ``test=workload`` cycle figure
       against the throughput limit; unit bench at 2, 4 and 8 lanes
     - All pass, as do ``make unit-correlator`` at 2, 4 and 8 lanes and ``make unit-lanes`` at 2 and
       8 lanes. Without the mask (``r4.patch``), ``test=beacon`` fails at "beacon case 4
       BEACON_RESULT against the model" (not found at its boundary threshold) and ``unit-lanes``
       fails at 2 lanes, but the correlator unit bench still passes at all three lane counts. Without
       the reads before the first pass (``r4_first_pass.patch``), ``test=beacon`` and
       ``test=workload`` fail at "SEARCH_CYCLES against the model" and the unit bench fails at every
       lane count. The shift line of carrier products is the correlator's structure and was not
       removed.
   * - R5
     - After reset every unit's clock gate is closed, so BIST reads never load, and a separate BIST
       clock branch leaves the BIST read untimed.
     - serious
     - Each wrapper drives A_CLK and A_BIST_CLK from one gated net whose gate is open whenever the
       unit or the BIST runs.
     - ``test=bist`` straight after reset on RTL and gate-level netlists; sign-off timing in mode
       ``bist``
     - Passes on the RTL. With each gate opened for its unit only (``r5.patch``), ``test=bist``
       fails at "BIST by SPI: fail bit of cap_bank0" and on all nine memories, and ``make
       unit-infra`` and ``make unit-host`` fail in their BIST runs. The gate-level runs and the
       timing in mode ``bist`` were not repeated with the patch.
   * - R6
     - The single-port LLR RAM makes only one updated word a layer readable within 7 cycles.
     - serious
     - Updated words wait with their addresses in a write queue and are forwarded to next-layer
       reads that hit them; the queue drains in free port cycles; the next layer at a block-row
       boundary is chosen to read as few queued words as possible.
     - RTL assertions of the 7-cycle bound and of no stale read, in every run that decodes
       (``test=ldpc``, ``test=seek``, ``test=workload``)
     - All three pass, as does ``make unit-ldpc``. Without forwarding (``r6.patch``), all three
       runs and the unit bench stop at the assertion "ldpc: stale read, queued update not
       forwarded". No patch broke the drain or the choice of the next layer, so the 7-cycle
       assertion was not seen to fire.
   * - R7
     - No output pad meets its Liberty limits at the 10 pF board load.
     - serious
     - The 16 mA pad is kept; each output pad's outside pin is listed as a macro pin held to its
       tables' range; 10 pF is set in every mode and the pad delay is counted in the budgets.
     - sign-off electrical and slack checks in every mode
     - On the older layout, the electrical check fails only on the three-state MISO pad
       (10.25 pF against its tables' 10 pF), which commit e9091b9 replaces. That layout does not
       show the check passing on the current design. With the macro-pin list removed from the
       sign-off configuration (``r7.patch``), the check fails on slew and capacitance at all 10
       output pads in every mode and corner, for example ``u_pad_e_bist_done/pad`` at 10 pF against
       2.095 pF at the slow corner. Slack was not rerun.
   * - M1
     - ``spi_miso`` is always driven and fights other devices on the host's bus.
     - minor
     - The three-state pad of the first fix was replaced, because its tables end at 10 pF (R7).
       ``spi_miso`` now comes from the push-pull 16 mA pad and is driven low while ``spi_cs_n`` is
       high. A shared host bus needs its own MISO input or a three-state buffer on the board, as
       the host interface guide says in "Pins and pads".
     - ``test=spi``
     - The design no longer removes the bus fight, so only the low level is tested. ``test=spi``
       passes. With the MISO flip-flop reset by ``rst_n`` alone (``m1.patch``), it fails at
       "spi_miso is 1 while spi_cs_n is high".
   * - M2
     - The raw ``rst_n`` reaches SPI-domain flip-flops without a synchronizer.
     - minor
     - Listed as a crossing of its own, with the reason that SCK is stopped whenever the reset can
       be released.
     - sign-off crossings check; ``test=spi`` (release of ``rst_n`` with ``spi_cs_n`` low)
     - ``test=spi`` passes. On the older layout the crossings check passes at ``reset/rst_n`` and
       finds 1 unlisted crossing, from ``u_core.u_spi.shift[1]`` to ``scan_out[3]``, which belongs
       to that layout's scan chains. With the entry removed (``m2.patch``), it fails at
       ``reset/rst_n`` and finds 44 unlisted crossings, the new ones from ``u_core.u_regs.armed``
       into ``u_core.u_spi``. The entry is of scheme other, so its reason is taken as written. The
       bench part tests the arming of S5, not the listing.
   * - M3
     - The lane estimate is low, since the kit has no full-adder cell.
     - minor
     - One lane synthesized alone before the floorplan; ``LANES`` set from the first full synthesis.
     - first synthesis in the run table
     - Nothing in the design can be removed for this row, so it was not shown to fail. Run r01
       gives ``LANES`` = 2, the RTL holds 2, and ``test=workload`` prints 2 lanes and 133,150
       search cycles, as r01 records.
   * - M4
     - SRAM input hold is understated.
     - minor
     - 1.1 ns at slow and 0.45 ns at fast budgeted, a flow hold margin of 0.1 ns, tied masks,
       free rows along each pin edge.
     - sign-off hold at both corners
     - Not shown to fail and not rerun. Removing the hold margin or the free rows needs a new
       layout through clock trees and routing and a new sign-off, which was not made. The last
       hold figure is that of run r04 (+0.053 ns at the fast corner).
   * - M5
     - The result RAM blocked the pin edge of ``u_msg_ram1``.
     - minor
     - The result RAM sits at least 80 um below that edge.
     - floorplan check in CI
     - ``make check-floorplan`` passes (76 of 76). With the result RAM placed 20 um below the edge
       (``m5.patch``), it fails only at "result RAM: 20.00 um below the pin edge of u_msg_ram1, at
       least 80.0" (75 of 76).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 16 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A symbol-timing error of one sample rotates bin k by 2 pi k / N, and a plain cyclic
       correlation against the beacon then sums to zero at the right offset.
     - serious
     - The correlator correlates the carrier products Y[k] conj(Y[k-1]) with the reference's
       products, which turns the ramp into one constant phase. The reference is pseudo-random, not a
       chirp.
     - ``test=beacon`` with window errors; correlator unit bench with errors of 0, 1 and 10 samples
     - Both pass. With plain correlation against the beacon's phases (``s1.patch``), ``test=beacon``
       still finds case 0 (no window error) with a lower metric, but finds nothing in cases 1 and 2
       (window errors of 3 and 7 samples): "beacon case 1 BEACON_RESULT against the model" fails.
       The unit bench fails the same way, and finds neither ``beacon_512_0_w1`` nor
       ``beacon_512_p64_w10``.
   * - S2
     - Nothing corrects the channel phase before the QPSK demapper and the MER estimator, so a
       rotated but clean station decodes wrongly and reads as poor.
     - serious
     - The SIC loader estimates each data bin's gain from the pilots of the same symbol and
       corrects the bin before demapping and MER.
     - ``test=seek`` with a random carrier phase and a window error; loader unit bench with a
       two-path channel
     - Both pass. With each bin scaled by the size of its estimate only (``s2.patch``), ``test=seek``
       fails at "seek locked, found the beacon, parity and CRC good" and ``make unit-loader`` fails
       in seven of its eight cases.
   * - S3
     - In a seek, the FFT and the beacon search never overlap, so the workload for IR drop and EM
       is too light.
     - serious
     - COMMAND 7 starts an FFT with pilot accumulation, a beacon search on the other pair and a
       decode with early stop off in the same cycle; power is taken from the window in which all
       three run.
     - ``test=workload`` (window printed as figures)
     - Passes. With COMMAND 7 not starting the search (``s3.patch``), it fails at "workload search
       BEACON_RESULT against the model" and "peak window is not empty".
   * - S4
     - A channel without a station never finishes and raises no interrupt.
     - serious
     - Acquisition is limited by a count of core cycles (ACQ_CFG.acq_limit); on expiry the pairs
       are released, a no-signal result is written and the interrupt raised. A stopped ``adc_clk``
       ends the same way.
     - ``test=seek`` (noise-only channel)
     - Passes. With no expiry (``s4.patch``), it fails at "seek: no interrupt within 6274.5 us" on
       the noise-only channel. No bench run stops ``adc_clk`` during an acquisition, so that case
       was not tested.
   * - S5
     - Releasing ``rst_n`` during an SPI frame can execute data bits as a command.
     - serious
     - After ``rst_n`` the SPI port stays in reset until the core has seen ``spi_cs_n`` high
       through a synchronizer; the interface guide gives the minimum high time.
     - ``test=spi`` (release within a frame); host unit bench at each bit position
     - Both pass. With the port armed as soon as the core leaves reset (``s5.patch``), ``test=spi``
       fails only at "IRQ_ENABLE not written by a frame that starts before the core reset ends".
       Its four frames across the release of ``rst_n`` still pass. Run ``reset_frame`` of ``make
       unit-host`` fails at the write and the read whose release of ``rst_n`` falls at bit 0.

After release 1.0
-----------------

Two faults were found in the released RTL by reading it against the interface guide, and each was
reproduced in simulation of the released RTL. Release 1.1 carries both fixes. Each new run was seen
to fail on the 1.0 RTL with the 1.1 bench, to pass on the 1.1 RTL, and to fail again on the 1.1 RTL
with its fix taken out by a deliberate fault patch (``p1_unfixed.patch``, ``p2_unfixed.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 16 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - ``test_mode`` rises so that its synchronized edge comes one cycle before a COMMAND write of
       code 1 or 6 lands. The BIST grant looked only at the registered command start and the
       command check only at BIST running, so both were accepted and both refused flags cleared.
       The command reached the sequencer at the edge where BIST's datapath reset asserted, so BIST
       ran alone and only bist_done was raised. A host waiting for the command's interrupt hangs.
       Offsets from -3 to +3 cycles fail only at +1.
     - serious
     - The register file holds off the BIST grant in the cycle in which it accepts a command, so
       the command wins and the BIST start is refused with its flags. A refusal now wins over an
       acceptance in STATUS.refused, so the refused BIST start leaves that flag set as at the
       other offsets. The interface guide gives the rule at the pins ("Requests that meet").
     - ``test=meet`` (codes 1 and 6 at offsets -3 to +3, outcome, flags, interrupt and result word
       at each)
     - 1.0 RTL: fails at offset +1 for both codes, "code 1 at offset +1: the command ran and only
       its interrupt is set: read 0x00000004, expected 0x00000001", and passes at the other 12
       offsets. 1.1 RTL: passes (65 checks). With ``p1_unfixed.patch`` it fails as on 1.0. With only
       the old priority of STATUS.refused put back, it fails at +1 on "STATUS idle, refused".
   * - P2
     - A seek locks, and while it waits in the beacon search, the SIC symbols or the pilot symbols,
       CONTROL.adc_reset is set and cleared. The capture restarts acquisition and drops its lock,
       but those states waited only for symbols. STATUS.busy stays 1 with no result word and no
       interrupt until a datapath reset or ``rst_n``. On a channel that locks again the seek goes
       on with symbols from before and after the reset.
     - serious
     - The sequencer ends the seek when the lock falls in states 3 to 5: it stops the capture,
       starts nothing new, waits for the steps under way and writes the timeout result with
       channel_done. The specification and the interface guide ("Loss of lock") state the rule.
     - ``test=lock_loss`` (lock on the seek frame, ADC reset in the beacon search, silent channel,
       irq within 34 cycles of the reset write); run ``lock_loss`` of ``make unit-host`` (states 3
       to 6, silent and relocking channels, with and without a step under way)
     - 1.0 RTL: ``test=lock_loss`` fails at "irq within 325.5 ns of the reset write" with STATUS
       0x31 (busy, state 3, not locked) and the result word unchanged, and the unit run hangs
       until its watchdog. 1.1 RTL: both pass, irq 140 ns after the reset write's last SCK edge at
       the top level and channel_done 8 cycles after the reset lands in the unit run. With
       ``p2_unfixed.patch`` the top-level run fails as on 1.0.

Release 2.0 plan
----------------

The plan for release 2.0 (register clock gating on an outline set again at its RTL freeze) was read
by one reviewer with no part in it, given only the requirements and the plan. Four findings came
back, and the plan was changed for three of them.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 42

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - G1
     - The outline rule read with the 0.71 mm2 estimate as the placed area gives a 1,847 um core,
       and the tree and repair cells would take the routed design to about 59.5%.
     - serious as reported, not confirmed
     - The rule names the area after placement repair, as 1.x was sized.
     - The floorplan check on the placed design: 56.0% of the core's rows (pass). The utilization
       check on the routed design: 56.83% (pass, run r21). A first layout, whose floorplan lost a row
       and a site column of the rounded core, came to 57.01% (run r20, see G6).
   * - G2
     - The SRAM power reported for the workload's window lies far below what the SRAM accesses draw
       at the kit's energies (about 21 mW against 13.14 mW).
     - serious
     - The power analysis counts each SRAM's accesses in the window and finds the cause before any
       lever is judged.
     - The power analysis of release 1.1 in the run table (run r18).
   * - G3
     - Both latch gates are dont_use in the kit's Liberty, so synthesis would infer none.
     - minor
     - The core synthesis frees sg13g2_slgcp_1 alone for gating, and its make rule fails when the
       synthesis counts no gate.
     - First core synthesis: 633 gates for 4,568 flip-flops. With a minimum bank of 100,000 bits
       the rule stopped with "no clock gate inferred".
   * - G4
     - With one gate size, a 32-bit bank gives 0.63 to 0.70 ns from clock to gated clock, so an
       enable has about 7.8 ns, not 8.2.
     - minor
     - The budget is 7.8 ns, and no gate drives more than 16 flip-flops.
     - The enable arrives at the gate's GATE pin, whose Liberty setup check is part of sign-off's
       setup items. Every mode and corner passed, worst +0.301 ns on an output (run r20).

The changed plan, with the lines of the specification that implement it, was then read once more by
one reviewer with no part in it, again given only the requirements and the plan. Six findings came
back, three marked serious.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 42

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - G5
     - The 7.8 ns budget counts one gate driving its flip-flops, but the gated nets get buffers and
       590 of the 657 gates sit behind a unit or memory gate, so an enable can lose more than
       0.7 ns to the clock tree. Synthesis checks the gates with ideal clocks.
     - serious
     - None in the plan. Layout timing with the built trees is the measure, and no budget per
       level of gating has been set. The gate slack report (``make gate-slack``) times each gate's
       enable on the routed layout with sign-off's parasitics and holds its arrival against the budget.
     - Sign-off's setup items after routing (GATE pins included) passed in every mode and corner
       (run r20). The gate slack report on run r24's layout: worst gating setup slack +1.757 ns and
       hold slack +0.277 ns over three modes and three corners; in func at the slow corner the latest
       enable on ``clk_core`` arrives 6.674 ns after its launching edge, 1.126 ns inside the budget,
       and none of the 651 gates is late. Its arrival counts from the launching register's clock pin,
       so the tree's insertion delay ahead of the gate is not in it.
   * - G6
     - The 56% at freeze and the 57% bound are taken on different bases (the square core and the
       rows), and the growth of the tree with 633 more gated nets is not budgeted. The reviewer
       expected 57.0 to 57.2% when routed.
     - serious
     - Applied in part. The floorplan now builds the whole rounded core, 3,922 sites by 498 rows, so
       the 56% at freeze and the 57% bound are both taken on the same rows. The outline rule itself
       is unchanged, so the growth of the tree is still not budgeted.
     - The first routed layout on an inward-snapped core (3,921 sites by 497 rows) came to 57.01%
       (fail, run r20). On the whole core the routed design came to 56.83% (pass, run r21). The tree
       and hold repair added 3.7% to the placed cell area, against 2.6% in 1.x. The recording run r22
       has the figure of the released layout.
   * - G7
     - The power goal is set before the SRAM gap is understood, and IR drop and current density are
       judged at 1.25 times a power that may be too low.
     - serious
     - The power analysis of release 1.1 explains the gap before any lever is judged.
     - The power analysis of release 1.1 (run r18).
   * - G8
     - Gated clock nets do not exist in the RTL, so their activity must come from a simulation of
       the netlist.
     - minor
     - Sign-off's power check takes the activity of every pin from a simulation of the final
       netlist.
     - The power check's list of pins without activity is empty: every pin of the final netlist,
       gated clock nets included, has activity from the simulation (runs r21 and r22).
   * - G9
     - An enable that depends on an asynchronous test input could give a gate a short pulse.
     - minor
     - ``test_mode`` reaches the logic only through its two-flop synchronizer, as the clocking
       section states.
     - Sign-off's crossing check passed (runs r21 and r22). No trace of each gate's enable cone
       was made.
   * - G10
     - The scan stage's rule for test enables, as first written in the specification, would stop on
       the 24 gates of 1.x, which are already on ``scan_en``.
     - minor
     - The stage leaves a gate on ``scan_en`` as it is, connects a tied-low one and stops on any
       other.
     - Scan stage: 633 gates connected. The floorplan check reaches 7,261 of 7,261 enable pins from
       ``scan_en`` (6,604 flip-flops and 657 gates).

After release 2.0
-----------------

One fault was found in release 2.0's RTL by reading the sequencer against the interface guide, and
it was reproduced with the host unit bench on that RTL (commit ee0c464, whose RTL equals that of
52690b0). Release 2.1 carries the fix. The new runs were seen to fail on 2.0's RTL, to pass on
2.1's, and to fail again on 2.1's with the fix taken out by ``q1.patch``. Run r26 records them.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 16 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - Q1
     - A seek waits in state 3, 4 or 5 with no step under way, and CONTROL.adc_reset lands. The
       capture front end takes the reset through its synchronizer and drops its lock three cycles
       later. A symbol that completes in between makes the sequencer start its FFT on the edge on
       which it also takes the loss-of-lock branch, so the FFT runs in the stop state and the
       timeout result comes one FFT late. A landing in the last cycles of a job's FFT starts the
       job's beacon search or SIC load in the same way, and one around the end of the last SIC
       load starts the decode once the load's writes have drained.
     - minor
     - No step of a seek starts while the capture is not locked or CONTROL.adc_reset is set. The
       sequencer takes the register bit as an input and gates the FFT start in states 3 to 5, the
       job's second step and the waiting decode with it. A blocked decode is dropped, and a seek
       clears the symbols it still holds when it writes its result. No flip-flop is added (104 in
       the trial synthesis of the sequencer, before and after).
     - Runs ``lock_rule_symbol``, ``lock_rule_fft``, ``lock_rule_decode`` and ``lock_rule_pairs`` of
       ``make unit-host``: the landing swept cycle by cycle around a symbol's completion (states 3
       to 5), the end of a job's FFT (states 3 and 4) and the end of the last SIC load, each
       landing held to one result word, one channel_done, no start after the landing and the
       16-cycle rule; a seek that stops itself while its decode waits; the next seek from empty
       pairs. Sign-off's fault ``q1_lock_rule`` and the ``q1`` entry of the review script.
     - 2.0 RTL: ``lock_rule_symbol`` fails at offsets -2 to +1 in each state, with the result
       22,543 to 22,609 cycles after the landing. ``lock_rule_fft`` fails at -3 to 0, 133,157 to
       133,160 cycles behind a beacon search and 80,565 to 80,568 behind an SIC load.
       ``lock_rule_decode`` fails at -3 to +16, 78,920 to 78,939 cycles, and the seek that stops
       itself decodes first and ends 78,933 cycles after the stop (both with ``q1.patch``, run
       r36). ``lock_rule_pairs`` fails where a blocked step leaves a symbol held.
       2.1 RTL: all four pass, the result 9 cycles after the landing with no step under way and
       2 to 8 cycles after the step's end otherwise. With ``q1.patch`` all four fail again in the
       review script. The top-level bench passes its nine runs on 2.1 and passed them on 2.0 in run
       r25. Sign-off's faults check caught ``q1_lock_rule`` in release run r28.

Release 2.1 plan
----------------

The plan for release 2.1 (spare cells in the base, and the sequencer's lock rule) was read by one
reviewer with no part in it, given only the requirements and the plan. Five findings came back, one
marked serious, and the plan was changed for all five. The findings keep the numbers S1 to S5 that
this review gave them, and are not the S1 to S5 of the second review above. The spare cells are laid
out in the release run of 2.1, run r28, which gives the results of S1, S2 and S5.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 16 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - The first draft tied every input of the spare cells, the clock included, so the clock pins
       of its 80 spare flip-flops would carry no clock. The timer lists every register clock pin
       that no clock reaches, sign-off's constraint check requires that list to be empty, and CI's
       early sign-off runs it on the placed design, so no run could pass. This was reasoned, not
       run.
     - serious
     - The spare flip-flops' clock pins are connected to the ungated core clock before the tree is
       built, and their data, reset and scan pins are tied. They are sinks of the core tree and in
       no scan chain.
     - Sign-off's ``constrained`` check, and CI's early sign-off on the placed design with the
       spares in it
     - Release run r28: ``constrained`` 26 of 26 with the 134 spare flip-flops on the core tree,
       ``clocks`` 27 of 27, and the spare cell check traces each of them to the core clock through
       9 to 10 buffers. CI's early sign-off on the placed design with the spares passed on commit
       e526d16. Run r27 first showed it on release 2.0's outline.
   * - S2
     - Forty clusters over about 2.37 mm2 of standard cells give a pitch of about 243 um, and a cell
       in a channel between capture banks lies about 340 um from the nearest cluster. A long ECO
       net to a spare input may also break the antenna rule, and a fix in metal alone can add no
       diode.
     - minor
     - About sixty clusters on a 200 um grid, about 2% of the placed area, with clusters of their
       own in the long channels, grid points off the SRAMs' pin-edge rows, and two antenna diodes
       in each cluster.
     - The reach figure of the own spare-cell check on the final DEF
     - Release run r28: 67 clusters, 4 of them in channels, 1,608 cells and 21,882 um2 (2.7% of the
       placed area, above the planned 2% because the fanout limit needs six tie cells a cluster);
       the farthest placed cell lies 227.0 um from a cluster, limit 240 um. Before the channel
       between the message RAMs got its cluster, a buffer there lay 367 um away (run r27).
   * - S3
     - The late result of Q1 was understated. One FFT at N = 2,048 takes 22,536 cycles, about
       0.22 ms rather than 0.1 ms, and a job's second step that starts too makes it later still.
     - minor
     - The figures are corrected in the plan and in Q1.
     - The delays that the host unit runs measure on 2.0's RTL, with the stand-ins set to the
       cycle counts of the unit sections at N = 2,048 and two lanes
     - Run r26 on 2.0's RTL: one FFT 22,543 to 22,546 cycles after the landing (0.216 ms), or up
       to 22,609 with a pilot FFT's accumulation; a beacon search 133,157 to 133,160 cycles
       (1.275 ms); an SIC load 80,565 to 80,568 (0.771 ms); the decode 78,920 to 78,939
       (0.756 ms, with ``q1.patch`` in run r36). The corrected plan's bound of about 0.9 ms holds
       at four lanes, but the chip's two lanes make a late beacon search 1.27 ms.
   * - S4
     - Only the FFT start was to be swept, so a late second step and a late decode were untested,
       and the locked top-level bench passes on 2.0 and 2.1 alike, so sign-off would never see a
       fault that restores 2.0's start conditions.
     - minor
     - The host unit runs sweep the landing against all three starts, and sign-off's fault list
       holds ``q1_lock_rule``, whose patch removes the fix and whose command is
       ``make unit-host-lock-rule``.
     - Those runs on 2.0 and 2.1, and sign-off's ``faults`` check
     - The three sweeps fail on 2.0's RTL and pass on 2.1's (run r26). In copies of the project,
       ``make unit-host-lock-rule`` passes without the patch and prints its failure line with it,
       and ``signoff validate`` accepts the entry. Sign-off's ``faults`` check caught it with the other
       21 in release run r28 (22 of 22).
   * - S5
     - The requirements add the outline to the locked limits at RTL freeze, while the plan kept the
       die limit of 1.x.
     - minor
     - 2.1's die joins the locked limits once its RTL is frozen and its outline set.
     - The locked limits after 2.1's freeze
     - The locked limits are the owner's and still bound the die by the 1.x outline
       (6,944,000 um2). The sign-off configuration adds 2.1's die, 6,885,796 um2, as a goal, which
       ``goals`` held in release run r28 (4 of 4). The locked file itself is unchanged.

Two more points were raised but not confirmed. A start that the lock rule blocks could keep its
capture pair, so the plan now says that a blocked start is dropped and its pair released when the
seek ends, which run ``lock_rule_pairs`` checks. The equivalence flow may not accept the spare
flip-flops, which the RTL lacks, as registers, so the plan allows a copy of the netlist without them
if the report says so.

After release 2.1
-----------------

Two faults were found in release 2.1's RTL by reading the FFT, the correlator, the SIC loader, the
LDPC decoder, the MER estimator and the path of their results to the registers against the
specification and the interface guide. Neither makes a host hang or lose a result word. Release 2.2
carries the fix of U1 in metal and corrects the documents and a test stand-in for U2.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 16 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - U1
     - A station sends a SIC whose first 32 payload bits are all ones. The check pass loads
       SIC_WORD bit k from lane 0 of word 256 + k, so SIC_WORD reads 0x0000000f, payload bits 0, 8,
       ..., 248. The specification, the model and the vector files defined the same strided order,
       so no bench could see it.
     - moderate
     - Bits 8m to 8m + 7 load the eight sign bits of word 256 + m (m = 0 to 3), so bit k is payload
       bit k. The RTL, model, vector files and LDPC unit bench change in ``eco/release_2_2.patch``.
       The layout change is made in Metal1 to Metal4 and Via1 to Via3 alone on release 2.1's
       routed layout, with seven spare cells and thirteen freed inverters.
     - 37 LDPC unit cases with known payloads (``make unit-ldpc-2-2`` and
       ``unit-ldpc-2-2-on-2-1``), the regenerated top-level vector files, and the fault patch
       ``eco/faults/u1_old_order.patch`` in sign-off's fault list
     - On 2.1's RTL all 37 payload cases fail (``payload_first_ones`` reads 0x0000000f), and with
       the patch all 443 checks pass (run r30). Only SIC_WORD, SECOND_SIC_WORD and INFO_WORD change
       in the vector files, and the beacon and reset files not at all. With the fault patch the
       top-level runs workload, seek and ldpc fail, and sign-off's faults check caught it in run
       r34. On the final netlists the 37 cases pass on 2.2's and fail on 2.1's
       (``make check-sic-netlist``, r34's netlist).
   * - U2
     - A seek ends because a symbol came out of order just after its last SIC load, with the decode
       of that load waiting. ``stop`` leaves the capture locked, so the lock rule of 2.1 lets the
       decode start, and LDPC_RESULT, SIC_WORD and the late result word follow it. The guide and
       2.1's notes said that the decode is dropped. The host bench's capture stand-in cleared its
       lock on ``stop``, so it agreed with the documents.
     - minor
     - The RTL stays (release 2.0's behaviour, within 2.1's lock rule). The guide, the README and
       2.1's notes say what the chip does, and the stand-in keeps its lock on ``stop``.
     - The lock rule's host runs with the corrected stand-in, including a self-stop case at 20 and
       63 iterations, and sign-off's fault ``q1_lock_rule``
     - With only the stand-in corrected, the old expectation fails (``lock_rule_decode``, 3 of 440).
       With the new case all 13 host runs pass, and the result word comes 78,933 cycles after the
       stop at 20 iterations and 248,310 at 63 (run r36). ``q1.patch`` still fails all four lock
       rule runs.

Two points were noted and not counted as faults. With every equalized value saturated, MER reads 255
(63.75 dB) with valid set, which a blending host would take for an excellent signal. The guide now
says so, and it stays a listed weakness until a later base changes the valid rule. The correlator
section of the specification gave four lanes where the chip is built with two; it now gives two.

Release 2.2 plan
----------------

The plan for release 2.2 was read by one reviewer with no part in it, given the requirements, the
plan, the locked limits, sign-off's help and the released files. Five findings came back, all marked
serious, and the plan was changed for all five. Nothing was run for the review, and 2.1's netlist was
not read, so E1 and E3 were reasoned from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 16 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - The rewiring was assumed, not taken from the netlist. If synthesis had folded the shared enable
       and the lane-0 bit into and-or cells, each moved bit would need a new gate, beyond the spare
       clusters within reach, and the 28 decode outputs left open would fail the hand-off check.
     - serious
     - Trace each data pin's cone in 2.1's final netlist and write the edit list before any layout
       work, use freed cells before spares, and go metal-only only if it fits.
     - ``make eco-plan`` and its cell table, and the hand-off consumer check on 2.2's views
     - Nothing was folded: every bit has its own multiplexer, decode gate and inverter, so no gate is
       added. The fix takes 134 pin moves, seven spare drivers near the check bits (37 to 199 um
       away), and thirteen freed inverters, and leaves 28 freed cells driving nothing (run r32).
       The consumer check on 2.2's views counts them with the spares' open outputs, 1,132 drivers
       without parasitics in all (run r34).
   * - E2
     - The router moves neighbours and clock trunks and routes up to TopMetal1, which carries the
       supply mesh, and the 1.x ECO stage repairs with filler removal and buffers, so ``frozen``
       would fail or every mask would change.
     - serious
     - Route only the touched nets in a scratch session from 2.1's DEF with every other net held
       as special wiring and the layers bounded, splice their wiring in, and compare every other
       net's wiring with the start.
     - Sign-off's ``frozen`` check, ``check-wiring`` with its planted cases, and ``check-masks``
     - ``frozen`` passes with the base layers and the six layers above Metal4 kept (12 of 12).
       47,298 of 47,401 nets, every clock net among them, keep their wiring, and only the 103 listed
       change. The GDS differs from 2.1's on Metal1 to Metal4 and Via1 to Via3 alone (runs r32 and
       r34).
   * - E3
     - A path from the sign register through the multiplexer could need a hold cell that no cluster
       gives, and the enables' and lanes' new loads could break the fanout limit of eight.
     - serious
     - Time each new path at the fast corner on 2.1's parasitics with estimated wires before any
       layout work, and keep a table of cells, slack, fanout, slew and load.
     - ``make eco-estimate`` on r28's extraction, and sign-off's ``slack`` and ``electrical``
     - The new paths' fast-corner hold is +0.403 ns or more without wire delay, so no hold cell is
       needed, and no touched net drives more than eight pins (run r32). Sign-off's slack and
       electrical checks pass on the routed ECO, with setup +0.749 ns and hold +0.083 ns as on 2.1.
   * - E4
     - Long new wires could break the antenna rule where only a higher metal joins the driver, which
       the kit's deck passes, and repair would add diodes in the base.
     - serious
     - No antenna repair, the clusters' diodes only for spare inputs, and a stricter antenna check of
       the ECO's GDS.
     - ``check-antenna-strict`` with its planted cases, and sign-off's ``antenna`` check
     - No diode is used. The strict deck shows no marker on the ECO's GDS, as on 2.1's (runs r32
       and r34), and sign-off's antenna check passes (runs r33 and r34).
   * - E5
     - Taking the vector files out of the lock and changing them in place would leave 2.2 signed off
       against unlocked expectations and make 2.1's frozen bench expect the new order.
     - moderate to serious
     - The test changes go in the patch with the RTL change, the files at the locked paths stay
       2.1's, and the regenerated files are compared with the locked ones field by field.
     - Sign-off's ``lock`` check, ``check-vectors-2-2`` with its planted cases, and the rebuilt 2.1
       compared with r28 before the ECO starts
     - The lock is unchanged but for the die bound. The field comparison passes and fails on its
       three planted cases (run r30). ``check-release-2-1`` found 2.1's rebuilt DEF and netlist
       equal to r28's in the release run r34, whose ``lock`` compared 15 of 15 locked files.
