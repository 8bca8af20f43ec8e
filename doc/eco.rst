Release 1.1 ECO
===============

This document describes how release 1.1 is built from its own commit, 56c2b7f. From release 2.0 on,
the 1.1 patch is part of ``rtl/``, ``tb/``, ``tests/`` and ``design.json``, and the ECO's files and
make targets named below exist only in that commit and the ones before it.

Release 1.1 is release 1.0's routed layout with a functional patch that fixes P1 and P2 of the design
review. Release 1.0 stays as it was signed off: ``rtl/``, ``tb/``, ``tests/``, the flow scripts and
``signoff/cdr_seek.toml`` are those of commit ea9c6ea, and ``make signoff-1.0`` still signs it off.
The RTL and bench change of release 1.1 is ``eco/release_1_1.patch``, which make applies to a copy.

Building release 1.1
--------------------

``make signoff`` builds release 1.0 to its GDS, checks that its final netlist and DEF have the SHA-256
of the release run (``eco/release_1_0.sha256``), and then runs these stages. Each stage reruns when the
content of its inputs changes, and its results lie in ``build/eco``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - What it does
   * - patched copy
     - ``src/``, ``design.json``
     - copies ``rtl/``, ``tb/``, ``tests/`` and ``design.json``, applies the patch, and writes the
       design description that sign-off reads for release 1.1
   * - synthesis
     - ``synth/netlist.v``
     - synthesizes the patched RTL with release 1.0's script and settings
   * - cones
     - ``cones/edits.tcl``, ``cones/summary.json``
     - compares release 1.0's synthesis netlist with the new one endpoint by endpoint and lists the
       edits that carry each changed cone into the released netlist
   * - patch
     - ``patch/patch.odb``
     - applies the edits to ``build/flow/final/final.odb``, places the new cells in free sites with
       every released cell locked, and routes the touched nets incrementally
   * - timing
     - ``timing/timing.odb``
     - release 1.0's timing ECO on the patched database: extraction, repair where a scene or a pin
       fails, incremental route and fill
   * - final
     - ``final/final.def``, ``final/final.gds``
     - the GDS with seal ring, kit fill and core fill, by release 1.0's scripts

Sign-off reads ``signoff/cdr_seek_eco.toml``. It takes the same locked limits as release 1.0, its
bench is the patched one, ``equiv`` compares the ECO's netlist with the patched RTL synthesized afresh,
and ``rtl`` compares it with the patched RTL. Its ``[frozen]`` table compares the layout with release
1.0's final DEF and keeps pins, pin order, outline and clock tree. Its goals bound the patch's size.
They were derived from the first cone report and set before the first full sign-off run of the ECO.
A partial run of the ``frozen`` check on that first build had already counted the cells and nets, so
the bounds were not set blind to them.

Finding the changed cones
-------------------------

No tool computes a functional patch, so ``scripts/eco_cones.py`` derives it from the two synthesis
netlists. Registers, memories, pads and clock gates bound the cones, and their input pins are the
endpoints. Register names are the RTL's in both netlists, because synthesis keeps them.

1. Every endpoint's cone is simulated in both netlists on 16,384 random patterns of its leaves, a
   quarter of them leaning towards 1 or 0, so that wide decodes are also hit. Endpoints whose values
   differ have changed.
2. Synthesis of the whole chip maps unchanged logic differently in places, so an endpoint whose values
   agree but whose structure differs goes to the Z3 solver, which proves the two cones equal or finds
   a difference. Its effort is bounded in steps, not in seconds, so the answers repeat on any machine.
3. An endpoint that the solver can't settle within the bound is kept as released. These are wide
   multiplier products, whose values agreed on every pattern. This step proves nothing about them: the
   equivalence checks of the final netlist with the patched RTL (sign-off's ``equiv`` and ``rtl``, and
   ``make equivalence`` among the own checks) must.
4. The new cones are copied as new cells (``eco11_g*``) and nets (``eco11_n*``), their leaves are joined
   to the released nets of the same register, memory or pad pins, the changed endpoints are moved onto
   them, and released gates that then drive nothing are removed.

The patch adds no flip-flop, so the scan chains and the clock tree stay as released. A patch that adds
or removes a register stops the cone stage with an error, since a new flip-flop needs its scan stitch
and clock connection by hand.

Results
-------

The figures of the patch, the layout and sign-off are in the run records of release 1.1 (see
``runs/README.rst``). The picture marks the cells that the ECO added in red.

.. image:: images/eco_cells_1_1.png
