r14: release 1.1 tests on the 1.0 and 1.1 RTL
===============================================

Release 1.1 fixes two faults that a host sees in the 1.0 RTL, P1 and P2 of the design review. Its
RTL and bench change is one patch against the 1.0 tree (``rtl/``, ``tb/``, ``tests/`` and
``design.json``, equal in ea9c6ea and 44eb36b). This run shows the new runs failing on the 1.0 RTL
with the 1.1 bench, passing on the 1.1 RTL, and failing again when a deliberate fault patch takes
each fix out of the 1.1 RTL. No layout was made. The ECO of the 1.0 routed database is a later run.

The top-level bench was built with Verilator 5.046 (``--binary --timing``, ``FUNCTIONAL``, the kit's
SRAM models and ``tb/cdr_seek_tb_cells.v``) in three copies: 1.0 RTL with the 1.1 bench, 1.1 RTL,
and 1.1 RTL with each fault patch. The host unit bench was built as ``make unit-host`` builds it.
All times are from a shared machine at four threads.

Cause and fix
-------------

P1. The BIST grant in ``cdr_sequencer`` looked only at the registered command start, and the
command check in ``cdr_regs`` only at BIST running. When ``test_mode`` rose in the core cycle of a
COMMAND write's last SCK edge, both requests reached the sequencer in the same cycle and both were
taken. BIST then reset the datapath one edge after the command's start, so the command was lost. The
register file now clears ``result_port_idle``, the input that already holds BIST off the result
table, in the cycle in which it accepts a command, and a refusal wins over an acceptance in
STATUS.refused.

P2. The beacon, SIC and pilot states of ``cdr_sequencer`` waited only for symbols. After an ADC
reset the capture restarted acquisition and dropped its lock, and the seek waited for ever on a
silent channel. The sequencer now goes to its stop state when the lock falls in those states,
stopping the capture with the existing stop path. ``result_level`` still holds the timeout level
there, so the seek writes the timeout result without a change to that register.

No flip-flop was added or removed. A trial synthesis of ``cdr_regs`` and ``cdr_sequencer`` alone
(``tests/unit/host/synth.tcl``, slow library) gives 202 and 104 flip-flops for both releases, and
13 and 1 more cells. A Yosys equivalence of each module, 1.0 against 1.1, leaves unproven only
``result_port_idle`` and ``status_refused`` in ``cdr_regs``, and ``state[2:0]``, ``capture_stopping``
and ``launch_stop`` in ``cdr_sequencer``. In the flat core the BIST grant also feeds ``cdr_mbist``
unchanged, so the next-state functions of its registers that take ``start`` or ``refuse`` change
through that one net.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0 RTL, 1.1 bench
     - 1.1 RTL
     - 1.1 RTL with the fault patch
   * - ``test=meet +seed=8``
     - fail, 65 checks, 7 mismatches, all at offset +1 (codes 1 and 6)
     - pass, 65 checks
     - ``eco/faults/p1_unfixed.patch``: fail, 7 mismatches, as on 1.0
   * - ``test=lock_loss +seed=9``
     - fail, 7 checks, 4 mismatches
     - pass, 7 checks
     - ``eco/faults/p2_unfixed.patch``: fail, 4 mismatches, as on 1.0
   * - host unit run ``lock_loss``
     - fail at its first case (state 3, silent channel), then its watchdog at 20 ms
     - pass, 124 checks
     - not run with the patches

Lines of the failing runs on the 1.0 RTL::

   270475.3 ns  code 1 at offset 0: STATUS 0x04 IRQ_STATUS 0x1 BIST_STATUS 0x4
   409618.2 ns  code 1 at offset +1: STATUS 0x00 IRQ_STATUS 0x4 BIST_STATUS 0x1
   409618.2 ns  MISMATCH code 1 at offset +1: the command ran and only its interrupt is set: read 0x00000004, expected 0x00000001
   409618.2 ns  MISMATCH code 1 at offset +1: BIST_STATUS refused, not running: read 0x00000000, expected 0x00000004
   409618.2 ns  MISMATCH code 1 at offset +1: STATUS idle, refused, BIST not running: read 0x00000000, expected 0x00000004
   416326.6 ns  MISMATCH code 1 at offset +1: timeout result word written: read 0x00000000, expected 0x80000000
  1090067.2 ns  MISMATCH code 6 at offset +1: the command ran and only its interrupt is set: read 0x00000004, expected 0x00000002

  1775943.8 ns  no irq within 100 us of the reset write
  1775943.8 ns  MISMATCH irq within 325.5 ns of the reset write
  1785649.7 ns  STATUS 0x31 IRQ_STATUS 0x0
  1792355.6 ns  MISMATCH timeout result word: read 0x5a5a5a5a, expected 0x80000000

  BENCH FAIL lock_loss: state 3,    silent channel, no unit operation under way: channel_done within 16 cycles of the reset and of the units' end
  BENCH FAIL watchdog after 20000 us

The same points on the 1.1 RTL::

   331018.2 ns  code 1 at offset +1: STATUS 0x04 IRQ_STATUS 0x1 BIST_STATUS 0x4
   952174.2 ns  code 6 at offset +1: STATUS 0x04 IRQ_STATUS 0x2 BIST_STATUS 0x5
  1681850.3 ns  irq 140.0 ns after the last SCK edge of the reset write
  1691754.1 ns  STATUS 0x00 IRQ_STATUS 0x1
  lock_loss: state 5,    silent channel,    unit operation under way: channel_done 2409 cycles after the reset landed, 5 after the later of that and the units' end

On the 1.1 RTL the unit run ends the seek 8 cycles after the reset lands when no step is under way,
and 4 to 8 cycles after the last step ends otherwise, against the 16 cycles that the interface guide
states. With only the old priority of STATUS.refused put back into the 1.1 RTL, ``test=meet`` fails
with 2 mismatches, "STATUS idle, refused" at offset +1 for both codes.

Every other run still passes on the 1.1 RTL: the seven top-level runs and the eight other runs of
``make unit-host``. Every RTL patch of the design review except m2, m5 and r7, which do not touch the
RTL, still applies to the 1.1 tree.

Times
-----

Sign-off's bench check (``signoff run signoff/cdr_seek.toml --only bench -j 4``) on the 1.1 tree
passed 15 of 15 items and reported 31.9 s of RTL simulation for the nine runs, 29.9 s of it for the
seven runs of 1.0. In r12 the seven runs took 36.4 s. Scaled by that ratio, the nine runs would take
about 38.9 s against the limit of 40 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Wall time, alone
     - Wall time in sign-off's check
   * - ``test=meet +seed=8``
     - 1.2 ms
     - 0.51 s
     - 0.74 s
   * - ``test=lock_loss +seed=9``
     - 1.7 ms
     - 0.85 s
     - 1.28 s
   * - the seven runs of 1.0
     - 42 ms
     - 23.5 s (on the 1.0 RTL)
     - 29.9 s
   * - host unit run ``lock_loss``
     - 4 ms
     - 6.3 s
     - not in sign-off

Open
----

The top-level bench covers the loss of lock only in the beacon search, on a silent channel. A seek
that reaches the SIC or pilot symbols simulates for 4 to 7 ms, and the lock alone takes 1.6 ms, so a
second channel or another state would take the bench past its limit. The relocking channel, states
4 to 6 and steps under way are covered by the host unit bench with stand-ins for the datapath, not
by the real capture front end. The new runs were not simulated on a gate-level netlist, and sign-off's
coverage, mutant and gate-level checks were not run with them.
