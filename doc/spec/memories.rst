Memories and memory BIST
========================

The chip holds nine single-port SRAM macros of the IHP SG13G2 kit. Each macro sits in a wrapper
that gives every unit the same memory bundle, registers the read data at the macro's pins, gates
the macro clock and connects the macro's BIST port to ``cdr_mbist``.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Instances
     - Words x bits
     - Bit mask
   * - ``cdr_sram_1024x32``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - ``u_cap_bank0`` to ``u_cap_bank3``, ``u_pilot_ram``
     - 1,024 x 32
     - tied to all ones
   * - ``cdr_sram_512x64``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_llr_ram``, ``u_msg_ram0``, ``u_msg_ram1``
     - 512 x 64
     - ``mem_mask`` (all ones at core level for the message RAMs)
   * - ``cdr_sram_256x32``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``u_result_ram``
     - 256 x 32
     - tied to all ones

The macro instance inside every wrapper is ``u_macro``. A_DLY is tied high, as the datasheet
requires, and the BIST bit mask is tied to all ones.

Wrapper ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock (ungated) and core reset
   * - ``scan_en``
     - in
     - test enable of both clock gates
   * - ``func_enable``
     - in
     - opens the macro clock for functional accesses
   * - ``mem_en``, ``mem_we``
     - in
     - access this cycle, and write rather than read
   * - ``mem_addr``, ``mem_wdata``
     - in
     - word address and write data
   * - ``mem_mask``
     - in
     - write bit mask, 1 writes the bit (``cdr_sram_512x64`` only)
   * - ``mem_rdata``
     - out
     - read data from the output register, for the unit and for BIST
   * - ``bist_active``
     - in
     - opens the macro clock for BIST
   * - ``bist_en``
     - in
     - selects the BIST port, registered in the wrapper before it reaches A_BIST_EN
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - BIST access, write and read
   * - ``bist_addr``, ``bist_wdata``
     - in
     - BIST address and write data

Read timing
-----------

A read presented in cycle T (``mem_en`` = 1, ``mem_we`` = 0) reaches the macro at the clock edge
that ends cycle T. The macro's A_DOUT is loaded into the output register at the next edge, so
``mem_rdata`` is valid in cycle T + 2. The register loads only in the cycle after a read, so the
data is held until the data of the next read replaces it. Writes and idle cycles leave it alone.
A read in the cycle after a write to the same address returns the new data.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Macro
     - ``mem_rdata``
   * - T
     - read of address A presented
     - takes the read at the end of T
     - data of the previous read
   * - T + 1
     - next access, or idle
     - A_DOUT holds word A
     - data of the previous read
   * - T + 2
     - any
     - any
     - word A, held until the next read's data

The output register takes A_DOUT directly, with no logic in between, because the 1,024-word read
leaves only about 1.5 ns of the 9.574 ns period for the wire and the setup at the slow corner. To
hold the data without a multiplexer in front of the register, the register has its own clock gate,
opened by a flag that marks a read in the previous cycle. Place the register at the macro pins.

Clock gating
------------

Each wrapper contains two ``cdr_clock_gate`` cells with ``scan_en`` as test enable.

* The macro gate drives A_CLK and A_BIST_CLK from one net. It opens when ``func_enable`` or
  ``bist_active`` is 1. Because both clock pins share the net, timing analysis sees the BIST read
  from the clock that launches it.
* The read gate clocks the output register in the cycle after a read.

In ``cdr_seek_core`` each wrapper's ``func_enable`` is the access enable of its port, so the
macro is clocked only in cycles with an access, and no access can meet a closed gate. An assertion
in the wrapper checks that every access at the macro pins finds its gate open.

BIST enable rule
----------------

The macros forbid any read or write in the cycle before and in the cycle after A_BIST_EN changes.
The wrapper registers ``bist_en`` into A_BIST_EN and holds A_MEN and A_BIST_MEN low in two cycles
around each change: the cycle in which ``bist_en`` differs from A_BIST_EN, and the cycle after the
register has followed it. An access requested in those cycles is dropped, so the owner of the port
must not issue one. ``cdr_mbist`` leaves at least seven idle cycles on each side, and the datapath
is in reset then. Note that the result table's port belongs to the register file, which is not
reset by BIST, so the register file must not access the result table while BIST runs. An
assertion checks the rule at the macro pins, and a second one checks that no access reaches a
closed clock gate.

Memory BIST
-----------

``cdr_mbist`` runs March C- on all nine memories in parallel through their BIST ports at the core
clock. It is started by a one-cycle ``start`` pulse from the sequencer, which grants BIST only
while it is idle, every unit has released its memories and the register file accepts no command
in the same cycle. The register file folds that last condition into ``result_port_idle``, the same
input that holds BIST off the result table during an SPI access. While BIST runs, ``cdr_seek_core``
holds the datapath in reset.

The test walks one address counter over 0 to 1,023. A memory takes part at the addresses that it
holds, so the 512-word and 256-word memories see their own complete March C- with idle cycles in
between. Each element uses a solid background, all zeros or all ones in every bit.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
     - Cycles
   * - 0
     - up
     - write 0
     - 1,024
   * - 1
     - up
     - read 0, write 1
     - 2,048
   * - 2
     - up
     - read 1, write 0
     - 2,048
   * - 3
     - down
     - read 0, write 1
     - 2,048
   * - 4
     - down
     - read 1, write 0
     - 2,048
   * - 5
     - up
     - read 0
     - 1,024

The last write of every word is 0, so every memory ends with all words at zero. This clears the
result table and the pilot RAM too.

Each memory has a checker (``cdr_mbist_checker``) next to it. It follows each read to its data two
cycles later and compares ``mem_rdata`` with the background. A mismatch sets the memory's fail flag,
which holds until the next start.

A run goes as follows. ``bist_active`` rises at the clock edge that takes ``start``, and
``bist_en`` one cycle later. The first access is presented nine cycles after that edge.
``bist_en`` falls eight cycles after the last access, and ``bist_active`` falls and ``done``
pulses eight cycles after that. The ``done`` pulse therefore comes 10,264 core cycles after the
edge that takes ``start`` (98.3 us at 104.448 MHz), as the unit bench measures.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``start``
     - in
     - one-cycle grant from the sequencer, ignored while running
   * - ``refuse``
     - in
     - one-cycle pulse from the sequencer when it refused a BIST request
   * - ``running``
     - out
     - level, from ``start`` to ``done``
   * - ``done``
     - out
     - one-cycle pulse at the end of a run
   * - ``finished``
     - out
     - level, set at ``done`` and cleared by the next ``start`` (BIST_STATUS.done, pin ``bist_done``)
   * - ``refused``
     - out
     - level, set by ``refuse`` and cleared by the next ``start`` (BIST_STATUS.refused)
   * - ``fail[8:0]``
     - out
     - one flag for each memory: ``u_cap_bank0`` to ``u_cap_bank3``, ``u_pilot_ram``,
       ``u_llr_ram``, ``u_msg_ram0``, ``u_msg_ram1``, ``u_result_ram`` (BIST_STATUS[16:8])
   * - ``fail_any``
     - out
     - OR of the flags (BIST_STATUS.fail, pin ``bist_fail``)
   * - ``bist_active``, ``bist_en``, ``bist_men[8:0]``, ``bist_wen``, ``bist_ren``, ``bist_addr[9:0]``, ``bist_data``
     - out
     - BIST port to the wrappers, with ``bist_data`` replicated to the word width
   * - ``*_rdata``
     - in
     - ``mem_rdata`` of each wrapper

Verification
------------

The unit benches in ``tests/unit/infra`` run the wrappers and ``cdr_mbist`` with the kit's SRAM
models and clock-gate cell, and the whole chip top for a short smoke run. Run them with
``make unit-infra``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=wrappers``
     - 20,000 cycles of random reads, masked writes and idle cycles on all nine wrappers, with
       ``func_enable`` dropped whenever possible. Every cycle, ``mem_rdata`` must equal the word of
       the last read from two cycles earlier. The output register must load exactly once for
       each read, and the macro contents are compared at the end.
   * - ``test=rule``
     - A_BIST_EN toggled four times under back-to-back writes. Exactly two cycles are blocked around
       each edge, and only the writes outside them land. Then 5,000 cycles of random ``bist_en``
       edges under random requests on both ports of all nine wrappers, with the rule checked at
       every macro's pins by the testbench as well as by the wrapper's assertion.
   * - ``test=rule_broken``
     - The same with the blocking forced off. It must fail on the enable-rule assertion, which shows
       that the assertion works.
   * - ``test=mbist``
     - BIST straight after reset, then a refused request, then BIST over random contents. Every
       flag must stay clear and every word must be zero at the end.
   * - ``test=mbist_fault``
     - Nine BIST runs, each with one read data bit of a different macro stuck, at 0 or at 1 in
       turn. Each run must set exactly the flag of that memory. A last run without a fault must
       clear every flag.
   * - ``chip``
     - ``cdr_seek_chip`` with every unit: SPI reads and writes of a register and the result table,
       BIST from the ``test_mode`` pin and from COMMAND, a second start refused while BIST runs,
       the ``bist_done`` and ``bist_fail`` pins and BIST_STATUS, and the result table cleared.
