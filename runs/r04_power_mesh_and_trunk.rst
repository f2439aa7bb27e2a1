===================================
r04: power mesh and clock trunk trial
===================================

Two layout changes were tried after ``r03``: a new power grid against the DRC
markers on its via stacks, and a wide trunk rule for the clock trees.

Power mesh
==========

The ``r03`` markers (252 of M6.W.2, 45 of V7.M7.EN.1) all sat on the M5 strap
pitch: the via stacks from the M5 straps to M8 crossed M6 and M7 where no strap
existed, so the M6 pads were as tall as the 1.6 um M8 strap (limit 0.64 um)
and the M7 pads had no enclosure of their cuts. The grid became a mesh in
which each layer joins only the next: M6 straps of 0.288 um and M7 straps of
0.544 um, a pair every 5.4 um, the M7 pairs over the M5 pairs and clear of the
display-bus bands. A partial sign-off (drc, grid, power, ir, routing) on that
layout, in two draws of the deck's windows:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r03`` grid
     - mesh
   * - M6.W.2 markers
     - 252
     - 0
   * - V7.M7.EN.1 markers
     - 45
     - 0
   * - static drop, worst rail
     - 0.86%
     - 1.32%
   * - power on the workload, TT
     - 22.69 mW
     - 22.62 mW
   * - the flow's own drop at SS, default activity (about 230 mW)
     - 24.9%
     - 10.8%

The drop at sign-off rose a little because its worst point is local, in the
east bank channel, and moves with placement. Markers of rules that stock
blocks also break, which the sign-off does not judge, rose from 43,700 to about
80,000, mostly via rules that fire on any wide-strap via array. The M7 power
straps take 24% of the M7 tracks, inside the two thirds left to the block.

Clock trunk
===========

The plan asks for a trunk with double width and spacing on M5 and M6. Double
width is no legal width there: the width tables allow 0.024 or 0.12 um on M5
and 0.032 or 0.16 um on M6. A rule of 0.12 and 0.16 um with double spacing was
given to the trunk after the tree was built.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup after ECO, SS
     - Hold, FF
   * - no trunk rule (the tree builder's double spacing on 44 root nets)
     - +11.0 ps
     - +4.8 ps
   * - wide rule on all 229 clock nets above the leaves
     - -6.2 ps
     - 
   * - wide rule on the 25 nets of each clock's own tree
     - -1.3 ps
     - +3.2 ps
   * - the same, then ``repair_clock_tree`` on the routed tree
     - -1.3 ps
     - -0.1 ps

The worst path of the trials ran from the gradient unit's step register to its
bound register with 62 ps of skew against it: the launch went through a level
of the trunk whose wires had become wide after balancing. The tree repair
undid its own round for ``core_clk``, since it broke hold. The trunk keeps the
tree builder's double spacing and minimum width, and the width stands in
``signoff/pending``.
