r27: spare cells and the outline of release 2.1
===============================================

Run r27 placed the spare cell clusters for the first time and set the outline of release 2.1 at
its RTL freeze. It ran in three steps, four threads, with the flow of commit a167655 (the spare
cell script, checks and picture marks) and, from the freeze on, the channel rule and outline that
the commit adding this record put in the settings.

Spares on release 2.0
---------------------

The first step ran the whole flow and a partial sign-off on release 2.0's RTL and outline with 66
clusters, before channels shorter than a pitch got clusters of their own. The first try named each
tie net as its tie cell. The layout tool accepted that, but Icarus Verilog (scan shift) and Yosys
(sign-off's structure and equivalence checks) refuse a net and a cell of one name in a module::

    ERROR: Cannot add cell `\spare_00_tiehi_0' because a signal with the same name was already created

Tie nets now carry the suffix ``_out``. The flow was run again from placement, and the partial
sign-off (``--only structure,equiv,rtl,constrained,clocks,electrical,routing,placement,slack,power,antenna,gatesim``)
passed all twelve checks::

    PASS  constrained  26 of 26 items passed, 202 s
    PASS  rtl          7 of 7 items passed, 824 s
    PASS  gatesim      18 of 18 items passed, 1428 s
    PASS  power        6 of 6 items passed, 1654 s
    SIGNOFF PARTIAL cdr_seek (not signed off): 12 passed

So the 132 spare flip-flops on the core tree leave no register unclocked, and sign-off's
equivalence and RTL checks accept the netlist with the spares in it. The equivalence check of the
flow accepted the placed netlist with the spares as well, and reported them as cells that only load
a net. No copy of the netlist without spares is needed. Scan shift through all six chains (13 of 13)
and the four-state reset check (3 of 3) passed on the final netlist, and the spare cell check
passed 10 of 10 on the placed design, with the farthest placed cell 221.4 um from a cluster.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r25)
     - 2.0 with spares (r27)
   * - power in the peak workload's window
     - 36.856 mW
     - 37.935 mW
   * - clock, sequential, combinational, macro power
     - 5.972, 12.228, 5.502, 13.144 mW
     - 6.561, 12.701, 5.519, 13.144 mW
   * - placed cells, cell area
     - 46,689, 813,366 um2
     - 48,262, 835,767 um2
   * - routed utilization
     - 56.83%
     - 57.47%
   * - setup, hold
     - +0.349, +0.067 ns
     - +0.372, +0.060 ns

The spares add 1.08 mW, twice the 0.5 mW of the plan, which counted the clock pins of the spare
flip-flops alone (0.47 mW in the sequential figure). The leaf buffers of the tree that drive them
add 0.59 mW of clock power. The routed design came to 57.47%, over the 57% bound, which is why the
outline must be set again with the spares.

Freeze of release 2.1
---------------------

The second step placed and repaired release 2.1's RTL (the lock rule of finding Q1, from the run
r26 branch) with 67 clusters on release 2.0's outline. The floorplan check failed only on
utilization, as it must before the new outline::

    FAIL  utilization: 56.6% of the core (803966 um2 of cells, 1200709 um2 of macros), 56.0 +- 0.5%

The core side follows as the specification derives it: (803,966 + 1,200,709) / 0.56 =
3,579,777 um2, 1,892.03 um square. 500 rows (1,890.00 um) fall short, so 501 rows (1,893.78 um)
set it, and 3,946 sites give 1,894.08 um. ``core_side`` is 1,894.08 um, and the die is 2,624.08 um
square (6,885,796 um2, within the 6,944,000 um2 of the 1.x outline).

On the new outline
------------------

The third step placed 2.1 on the new outline. The first placement put the buffer of the scan clock
in front of the three test clock multiplexers in the 40 um channel between the message RAMs, 367 um
from the nearest cluster, and the spare cell check failed::

    FAIL  reach: 44717 placed cells, the farthest (rebuffer843) 367.4 um from cluster 57, limit 240.0 um

That channel is 191 um long, shorter than a pitch, so the rule gave it no cluster. Channels longer
than half a pitch now get one, which adds a cluster there (67 in all, 4 in channels), and the
derivation above was taken with it. On the new outline the floorplan check passed 82 of 82 with
55.9% placed (804,412 um2 of cells), and the spare cell check passed 10 of 10 with the farthest
cell 227.4 um from a cluster. Release 2.0's outline with 2.1's RTL gave 219.5 um.
