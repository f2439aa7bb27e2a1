=====================================================
r19: the 12-lane block's outline and floorplan
=====================================================

The 12-lane block is the same RTL synthesized with ``LANES`` = 12 (three
sites a request, three gradient units, nine window file read ports, twelve
lanes, the same twelve SRAMs), laid out by the same flow with ``make ...
LANES=12`` in ``build/txs_sampler_l12``.

Outline
=======

Synthesis at 12 lanes gave 103,846 cells and 24,329.5 um2 with the SRAMs.
The floorplan measured the cells after its swap of the four cells that the
fast RVT library cannot time, as at 8 lanes, and derived the outline at the
same 62% starting utilization and 1.6 : 1::

    outline: derived core 252.288 x 156.870 um
    outline: cells 16073.8 um2 + SRAMs 8426.9 um2 = 24500.7 um2, so a core of 39517.3 um2 at 62%
    outline: die 254.448 x 159.030 um (aspect 1.6000), core 252.288 x 156.870 um with a 1.08 um margin
    outline: starting utilization 61.91%

This outline is fixed in ``flow/config.tcl`` (``frozen_core`` under 12
lanes) ahead of the full flow: a die of 254.448 x 159.030 um, 40,465.9 um2.
The spare cells are placed by the same rule as at 8 lanes and are not part
of the starting utilization, as at 8 lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 lanes (release 1.2)
     - 12 lanes
   * - synthesized cells
     - 72,641
     - 103,846
   * - cell area at the floorplan
     - 11,305.4 um2
     - 16,073.8 um2
   * - die
     - 228.528 x 142.830 um
     - 254.448 x 159.030 um
   * - SRAM array, from the north-east corner
     - 86.88 x 126.96 um
     - 86.88 x 126.96 um
   * - rows under the array
     - 13.7 um
     - 29.9 um
   * - M7 display bands
     - 42, 35.3% of the width
     - 46, 34.7% of the width

Floorplan
=========

The floorplan is the 8-lane one: the SRAM array against the north and east
edges with its two bank channels, the request pins on the upper and the
result pins on the lower half of the west edge, the fill pins on the north
edge over the array, the ring, clocks, resets and test pins on the south
edge. The window file region grows with the file: 4,436 cells and 710.0 um2
at 12 lanes (3,330 and 538.9 um2 at 8), in a region of 24 x 66 um whose west
edge is 90 um into the core (18 x 60 um at 78 um for 8 lanes), 45% full.
Global placement puts the lanes' tap selects around the region and the
lanes around them, the result buffer against the west pins and the three
gradient units between the luma banks and the lanes, and under the array,
where the rows are deeper than at 8 lanes.

The estimate that decided the region: ``make read-port-reach``
(``scripts/read_port_reach.tcl``) on the placed database follows each read
port from its select registers to the lanes' tap registers, gives the
farthest tap register's distance from the region, and times the worst path
and the path to that register at SS on the placement's wire estimate, with
the share of the delay spent in wire (at the input pins). After global placement, before repair::

    8 lanes:  6 ports, 640 to 645 tap registers each, farthest 64.0 um from the region;
              worst path slack -24.6 to +16.5 ps, 18 to 60 ps of it wire
    12 lanes: 9 ports, 964 to 969 tap registers each, farthest 77.1 um from the region;
              worst path slack -63.4 to -44.1 ps, 20 to 108 ps of it wire

After the placement's repair (``3_place``, ideal clocks)::

    8 lanes:  worst path slack +46.8 to +67.1 ps with 18 to 74 ps of wire;
              path to the farthest register +89.7 to +110.0 ps with 27 to 57 ps of wire
    12 lanes: worst path slack +49.3 to +70.1 ps with 42 to 62 ps of wire;
              path to the farthest register +115.2 to +177.9 ps with 30 to 59 ps of wire

Every port feeds all twelve lanes, so the farthest tap register lies 13 um
farther than at 8 lanes, and each port's fanout grows by half. The repaired
read paths keep the same slack as at 8 lanes, where the routed block kept
+12.5 to +16.2 ps and longest read nets of 106.8 to 124.2 um, so the region
stays where the placement put the lanes' selects, at mid-height and west of
the fetch units.
