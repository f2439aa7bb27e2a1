===================
Miss-all change
===================

The change gives bit 7 of configuration byte 82, which the released design
ignores, a meaning: it is the set's miss-all bit. A request that uses a set
with this bit returns a miss, so the driver can commit such a set while it
replaces a surface in the L1 and have the shader see misses without clearing
each slot's tag. It is made as a metal-only change on the spare cells of the
released layout. The released RTL, model, testbench, cases and layout stay
as they are, and ``make`` applies ``miss_all.patch`` to a copy of the sources
in the change's own build folder.

Specification change
====================

The rows below replace those of the specification, section Configuration,
for byte 82, and add to section Filter, detail correction and rounding.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 82
     - gain in bits 5:0; bit 6 is ignored; bit 7 is the miss-all bit

.. list-table::
   :header-rows: 1

   * - Miss-all bit of the request's set
     - Result at the ports
   * - 0
     - as in the released design
   * - 1
     - ``out_miss`` at 1 and ``out_data`` at 0 in every lane; ``out_tag`` as
       always

Core reset clears the bit in both active sets. The bit travels with the set:
each request uses the set that it takes at stage 1, as it does for its
coefficients, so commits with requests in flight follow the rules of section
Commit. A request under a miss-all set reads the luma and chroma banks and
takes its fetch beats as a hit would, so its latency, the fill port and the
window file are those of the released design. A master must write bit 7 as 0
in every set that it does not mean to park, since the released cases carry
random values in bits 7:6.

Implementation
==============

The patch adds a register ``miss_all_q`` to each active set in
``txs_cfg_core``, loaded with the rest of the set from bit 7 of shadow byte 82,
and ORs the bit of the request's set into the miss flag at stage 11 of
``txs_back``, ahead of the lanes' zeroing and the result buffer. It adds the
``miss_all`` case to the generator, the property and the test to the model,
and the run to the testbench, where it uses the commit run's sequence. The
generator keeps bit 7 clear in every other case and bit 6 random, with the
same random draws, so their results are unchanged.

Building
========

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make spare-eco-src``
     - copies the sources, applies the patch, generates every case with the
       changed generator and runs the model's tests on them
   * - ``make spare-eco-bench``
     - runs the ``miss_all`` case on the released RTL, where it must fail,
       then every run of the bench on the changed RTL, where each must pass
   * - ``make spare-eco-synth``
     - synthesizes the changed RTL with the project's synthesis script and
       options
   * - ``make spare-eco-patch``
     - derives the patch onto the spares (``scripts/eco_patch.py``)
   * - ``make spare-eco``
     - lays the patch into the released final database, routes the touched
       nets, writes the stage reports with their SPEF and merges the GDS

Everything lands in ``build/txs_sampler_eco``. The case is generated there
rather than kept in ``tests/cases``, because it belongs to the changed
design only, and because the change gives bit 7 a meaning, so that every
other case is generated again with the bit clear. The changed testbench
takes the folder of its cases from ``+cases=DIR`` (default ``tests/cases``),
so that the sign-off, which runs the bench from the repository's root,
reads the changed cases. A bench may have twelve runs, so in the change's
design description the ``miss_all`` run takes the place of the ``commit``
run, whose sequence it repeats with a miss-all set. The ``commit`` run
stays in the change's sign-off as an extra bench, which counts for coverage
and mutants, and ``make spare-eco-bench`` runs all thirteen.

The patch
=========

``scripts/eco_patch.py`` simulates the released final netlist and the
changed netlist from the same random register states and inputs (scan enable
and test mode at 0), with registers matched by name. Registers whose next
state differs, and registers that only the changed netlist has, take a
patch. It walks back from each of their inputs through the changed netlist
and stops at nets whose random signature, or its complement, a net of the
released netlist has. ABC maps the cells in between onto the generic gates
that the spare kinds give, ABC's ``cec`` proves the mapped patch, fed by the
released cones of the cut nets, equal to the changed netlist's functions, and
the script writes a Tcl patch for the layout. It stops on a new register that
is not a plain flop or has no clock from a gate or a port, on a kind that no
spare gives, on too few free spares, and above 16 gates or 4 flops.

``flow/8_spare_eco.tcl`` reads the released final database, gives every new
cell a target at the mean place of the pins that it joins, takes the nearest
free spare of its kind, and connects it. A spare flop takes its clock from the
nearest leaf net of the clock gate that the changed netlist gives it, and its
scan enable and scan input stay tied low, which keeps it out of the chains.
The script checks that no cell moved, takes the wires off every net whose
pins changed and routes those nets again.

Every other net keeps its released wires. The router would otherwise move
routed wires to make room for the new ones, so for the detailed route each
of these nets is made a special net whose shapes are a copy of its wires,
and the router treats them as fixed. Its own wire is set aside and put back
afterwards. A special net's non-default rule is not applied by the router,
so the clock trunks' double spacing is kept by obstructions, each a trunk
shape widened by the rule's extra spacing, wherever the widened shape
reaches into the box around a touched net's pins and guides, grown by 2 um.
The route's own report then also
marks the places where these obstructions meet held wires. The stage stops
with an error in each of these cases:

- the route leaves a marker that names a touched net, or one that lies
  between wires alone;
- a touched net is routed outside that box, where no obstruction kept the
  trunks' spacing;
- the changed layout fails the wiring check;
- the text of any net of the released DEF other than the touched ones, the
  supply nets included, differs from its text in the changed DEF.

The stage prints the count of other nets that changed, which must be zero,
and names them. ``6_final_drc.rpt`` holds the rule check of the whole
changed layout once the wires are back, and ``spare_eco_route_drc.rpt`` the
route's own report with the obstructions in place.

The sign-off configuration ``signoff/txs_sampler_eco.toml`` checks the
changed layout against the same locked limits, with the changed RTL and its
netlist, and a ``[frozen]`` table against the released final layout.
