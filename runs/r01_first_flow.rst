===================================
r01: trial synthesis and first flow
===================================

The first run took the full-size RTL through synthesis at three lane counts and
through the layout flow to detailed routing at ``LANES`` = 8. It fixed the lane
count, the outline and the first timing picture.

Synthesis at three sizes
========================

Synthesis at the slow corner with LVT, SLVT and RVT cells, registers kept by
name:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area, um2 (SRAMs included)
     - Estimated worst slack, ps
   * - 4
     - 44,921
     - 12,621
     - 15,488
     - -169
   * - 8
     - 73,373
     - 17,695
     - 19,617
     - -152
   * - 12
     - 97,696
     - 22,769
     - 23,452
     - -176

Eight lanes is the setting nearest the 80,000 cells of the requirements, and it
stays. The estimate at synthesis counts wires by fan-out only and is well below
what placement reached.

Layout
======

The outline came from 11,362 um2 of cells and 8,427 um2 of SRAMs at 62%: a
core of 226.80 x 140.94 um (1.6 : 1). Utilization was 68.0% after placement,
69.6% after the clock tree and 70.1% after routing, with about 6,700 hold
buffers added at the fast corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Router DRC
   * - placement (slow corner, ideal clocks)
     - +23.1
     - 0
     - -7.8
     - 
   * - clock tree (slow and fast)
     - +10.6
     - 0
     - +4.8
     - 
   * - detailed route (global-route parasitics)
     - -1.5
     - -1.5
     - +5.3
     - 0

The worst routed paths stayed inside the gradient units (-1.5 ps), then from
the request pipe to the chroma bank channels (+5.8 ps) and inside the lanes
(+7.3 ps). ``core_clk`` skew was 34.5 ps with 274 to 309 ps of insertion. SLVT
cells were 14.4% of the total.

What failed and what followed
=============================

- Detailed routing first stopped with no access to SRAM pins placed off the M4
  tracks. The floorplan now shifts the M4 tracks onto the SRAM pins.
- Abutted SRAMs gave eight M4 spacing errors at their lowest pins; stacked
  SRAMs now stand 0.48 um apart.
- The 10 um bank channels leave rows of 8.9 um, under the 14 um rule of the
  plan. Taps are inserted in every row piece, and the floorplan check allows
  short rows only inside bank channels.
- Not run here: extraction, the final stage and any sign-off check beyond the
  early one.
