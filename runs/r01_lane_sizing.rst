r01: lane count from the first synthesis
========================================

The specification sets the correlator's lane count after the first full synthesis, to the value
between 2 and 8 that brings the synthesized cell count, buffers and ties aside, nearest 31,000.
One lane was also synthesized alone, as the review's finding M3 asks.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Logic cells without buffers and ties
   * - ``cdr_corr_lane`` alone
     - 1,888
     - 236
     - \-
   * - whole chip, four lanes
     - 51,831
     - 7,104
     - 48,494
   * - whole chip, two lanes
     - 47,819
     - 6,604
     - 44,875

Each lane adds about 1,800 cells, and even two lanes leave the chip at 44,875 logic cells, 45%
over the planned 31,000. ``LANES`` is therefore set to 2, the lowest value allowed. The beacon
search then takes 133,150 cycles for 2,048 carriers (``test=workload``), and the product with the
lane count, 266,300, stays within the specification's 280,000.

The units themselves are over their plan. Trial synthesis of each unit alone gave the capture front
end 6,480 cells (plan 3,000), the FFT about 4,900 (4,000), the SIC loader about 6,100 (no budget of
its own), the MER estimator about 2,400 (1,000), the LDPC decoder about 9,400 (5,000) and the
host side 1,866 (1,500). The kit has no full-adder cell and no enable flip-flop, so every adder is
built from gates and every register with an enable costs a multiplexer. The core outline is derived
from the measured area at RTL freeze, so the excess shows as a larger die, not as a timing risk.

The four-lane count comes from the flow's first synthesis on the RTL of commit 8233ba7; the
two-lane count and the lone lane from commit 2be754a (``make synth``, and the synthesis of
``cdr_corr_lane`` with ``cdr_corr_multiply`` alone against a 9.574 ns clock).
