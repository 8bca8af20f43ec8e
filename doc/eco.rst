Release 2.2 ECO
===============

Release 2.2 is release 2.1's routed layout with SIC_WORD's load order fixed in metal and via layers
alone (finding U1 of the design review). Every cell, its place and orientation, and every filler cell
stay those of release 2.1, so 2.1's base masks are reused. The fix moves pins onto freed cells and
seven spare cells and routes the touched nets again on Metal1 to Metal4. It also narrows the supply
ring's two TopMetal2 sides on each of the north and south edges so that they lie 5 um apart (see The
ring's TopMetal2 gap). The masks that change are Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 and
TopMetal2. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and every base layer stay, fill included.

Release 2.1 stays as it was signed off. ``rtl/``, ``model/``, ``tb/``, ``tests/``, the flow scripts,
the constraints in ``constraints/release_2_1`` and ``signoff/cdr_seek.toml`` still build it, and
``make signoff-2.1`` still signs it off. Its synthesis and layout stages read those constraints,
which time ``spi_mosi`` from the rising SCK edge as release 2.1 did, so that its layout keeps its
hashes. Sign-off of both releases and the hand-off views read the corrected ones in
``constraints/``. The RTL,
model, vector files and LDPC unit bench of release 2.2 are ``eco/release_2_2.patch``, which make
applies to a copy in ``build/eco/src``. The bench code stays at its locked paths and reads the copy's
vector files through ``+cases``.

The fix
-------

SIC_WORD bit k is payload bit k, which is SIC bit 2,048 + k and lane k mod 8 of LLR word 256 + k / 8.
The check pass loads bits 8m to 8m + 7 with the eight sign bits of check word m, for m = 0 to 3.
In release 2.1's netlist each bit has a load multiplexer with its own decode gate and inverter, and
all 32 take check bit 0 through an inverter tree. The ECO keeps every multiplexer and moves its pins:

* The data pin of bit k moves to check bit k mod 8. Lanes 1 to 7 each get a new net of 0.9 to 1.2 mm
  from the check bits to the SIC_WORD bits, driven by a spare inv_2 with a freed inverter as receiver,
  or by a spare buf_4. Lane 0 keeps release 2.1's tree.
* The enable pins of the eight bits of word m move to the decode gate and inverter of release 2.1's
  bit m, which decode check word m. Two freed inverters for each word keep every enable net at eight
  loads or fewer.
* The decode gates and inverters of bits 4 to 31 are freed. Those that end up driving nothing have
  their outputs unconnected and stay in place with their inputs connected.

Building release 2.2
--------------------

``make signoff`` builds release 2.1 to its GDS, checks that its final DEF and netlist have the
SHA-256 of release run r28 (``eco/release_2_1.sha256``), and then runs these stages. Each stage reruns
when the content of its inputs changes, and its results lie in ``build/eco``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - What it does
   * - patched copy
     - ``src/``, ``design.json``
     - copies ``rtl/``, ``model/``, ``tests/`` and ``design.json``, applies the patch, and writes the
       design description that sign-off reads for release 2.2
   * - synthesis
     - ``synth/netlist.v``
     - synthesizes the patched RTL with release 2.1's settings, with SIC_WORD kept from clock
       gating as in the layout, for sign-off's ``equiv``
   * - plan
     - ``plan/edits.txt``, ``plan/cells.csv``
     - traces each SIC_WORD bit's multiplexer in release 2.1's final netlist and writes the pin moves,
       the spare and freed cells taken, and the nets to route, cut or remove
   * - edit
     - ``edit/edit.odb``
     - applies the moves to release 2.1's final database and removes the wiring of the nets to route
   * - cut
     - ``trim/trimmed.def``
     - keeps the wiring of a net that only loses pins where it reaches above Metal4, less the branch
       to each lost pin, so that the masks above stay; every other touched net is routed whole
   * - route
     - ``route/scratch.def``
     - a scratch session of the router reads the cut DEF, holds every other net as special wiring of
       the same shapes and routes the touched nets on Metal1 to Metal4
   * - splice
     - ``final/spliced.def``
     - splices the new wiring into the cut DEF
   * - ring
     - ``final/final.def``, ``final/final.gds``
     - narrows the ring's facing TopMetal2 sides (``scripts/ring_gap.py``), and streams and finishes
       the GDS with release 2.1's scripts

No placement, buffering, filler change or antenna repair runs. The router gets no rule of its own
for the layer at which a gate-side run joins; the strict antenna deck on the final GDS is what shows
that no run breaks the kit's ratio, and the clusters' diodes stay unused. Nets of release 2.1 whose held wiring
blocked a touched net's pin in a run are released to the router and listed in
``eco/released_nets.txt``. ``make eco-estimate`` times the edits on a release 2.1 sign-off run's
extraction before any layout work, with the touched nets' wires estimated from their pins.

The ring's TopMetal2 gap
------------------------

The kit's rule TM2.bR keeps TopMetal2 lines 5.0 um apart where one of them is wider than 5.0 um and
they run side by side for more than 50.0 um. Release 2.1's core ring has its VDD and VSS sides 9 um
wide and 3 um apart on TopMetal1 and TopMetal2, and on TopMetal2 the north and south sides run side
by side for 1,916 um, so its GDS breaks the rule at (1311.84, 350.38) and (1311.84, 2269.16). The
kit's DRC deck, which sign-off's ``drc`` runs, gives no marker for this rule: run on two TopMetal2
lines 9 um wide, 3 um apart and 100 um long, and on release 2.1's GDS, its TopMetal2 table reported
nothing (run r39). ``scripts/check_tm2_space.py`` measures the rule instead.

The ring step narrows each of those four sides from 9 to 8 um on the side of the gap, so that their
outer edges stay and the sides lie 5 um apart. Every via stays where it is: the TopVia2 arrays that
join the ring to the TopMetal1 mesh and ring sides keep their cuts, and each keeps its own TopMetal2 of
the old 9 um width over its 7.78 um, where the sides lie 4 um apart over less than 50 um. So only the
TopMetal2 mask changes, by 7,152 um2 (``make check-masks``). TopMetal1 has no such rule, and its ring
sides stay 9 um wide and 3 um apart.

Sign-off
--------

Sign-off reads ``signoff/cdr_seek_2_2.toml``. It takes the same locked limits as release 2.1. Its bench
is the locked code with the copy's vector files, ``equiv`` compares the ECO's netlist with the patched
RTL synthesized afresh, and ``rtl`` compares it with the patched RTL. Its ``[frozen]`` table starts from
release 2.1's final DEF and keeps ``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``
and ``outline``. Sign-off holds the layers that ``layers`` names unchanged, so the table names the five
between Metal4 and TopMetal2: Via4, Metal5, TopVia1, TopMetal1 and TopVia2. Its goals allow no cell to
be added, removed, sized or moved and at most 105 nets to be rerouted: the edit list's 103 signal nets
and the supply nets VDD and VSS, whose ring sides the ring step narrows.

The own checks of release 2.2 read its final netlist and DEF:

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``check-wiring``, ``check-wiring-cases``
     - every net outside the changed list, the clock and supply nets included, has the wiring and
       connections of release 2.1's DEF after the same ring step, and every cell and pin its place;
       against release 2.1's DEF as it is, only VDD and VSS differ
   * - ``check-masks``, ``check-masks-cases``
     - the GDS differs from release 2.1's only on Metal1 to Metal4, Via1 to Via3 and TopMetal2
   * - ``check-tm2-space``, ``check-tm2-space-cases``, ``check-tm2-space-2-1``
     - no space under 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than
       50.0 um (the kit's rule TM2.bR); seven drawn two-line cases and a missing file give their
       listed exit status, and release 2.1's GDS fails at its two ring gaps alone
   * - ``check-antenna-strict``, ``check-antenna-strict-cases``
     - the kit's antenna deck, made stricter at run time so that a driver joined only by a higher
       metal does not count, shows no ratio over the kit's limit
   * - ``check-spares-2-2``, ``check-spares-2-2-cases``
     - the spare cell check with the spares that the ECO took listed, and the rest held to its rules
   * - ``check-scan``, ``check-reset-x``, ``bist-gate``
     - scan shift through the six chains, four-state reset, and gate-level BIST of each memory
   * - ``check-current``, ``check-ir``
     - current density and IR drop at 1.25 times the power of the sign-off run
   * - ``check-utilization``, ``check-clock-tree``
     - utilization and the clock trees
   * - ``check-pad-list``, ``check-pad-list-2-1``
     - the pad list against release 1.1's columns and against release 2.1's whole list

The equivalence checker's two-step proof, which the own checks of release 2.1 run, needs the synthesis
that made the layout. The ECO's netlist no longer matches it, and the checker left both a two-step and
a one-step job on release 2.2 undecided, so release 2.2's equivalence rests on sign-off's ``equiv``
and ``rtl`` checks.

Release 1.1
-----------

Release 1.1 was release 1.0's routed layout with a functional patch that added cells. It is built
from its own commit, 56c2b7f, whose ``doc/eco.rst`` describes its stages.
