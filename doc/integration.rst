=================
Integration notes
=================

This page is for you if you place ``txs_sampler`` in the texture unit. The
block is one flat hard macro with twelve SRAMs inside, two clocks and two
resets. :doc:`interface` gives the port rules and :doc:`specification` the
function.

Views
=====

``make views`` writes the hand-off views into ``build/txs_sampler/views/``
from the final database. The repository keeps none of them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``txs_sampler.gds``
     - layout, cells kept as instances; the SRAMs are empty cells named
       ``fakeram_256x64`` that the top's stream-out fills
   * - ``txs_sampler.lef``
     - abstract with pins on M4 and M5, the supply pins on M9 and
       obstructions up to M9; the reserved M7 bands are left open
   * - ``txs_sampler_SS.lib``, ``txs_sampler_FF.lib``
     - timing views at the slow and fast corners, each written in a session
       of its own from constraints without port drivers
   * - ``txs_sampler.v``
     - the final netlist, without fill and tap cells
   * - ``txs_sampler_SS.spef``, ``txs_sampler_FF.spef``
     - extracted parasitics
   * - ``txs_sampler.sdc``
     - the functional constraints as the flow last read them
   * - ``txs_sampler.pins``
     - every port with its edge, order along the edge, layer and position

The SRAM timing view is typical only, so the timing views' arcs through the
bank channels are estimates.

Placement at the top
====================

The macro is 228.96 x 143.10 um. Request and result pins are on the west edge,
fill pins on the north edge above the SRAM array, and the ring, clocks,
resets and test pins on the south edge. The block leaves one third of the M7
tracks free over its whole height, as vertical bands 1.92 um wide every
5.4 um, for the display bus. M8 and M9 carry its power grid; connect your VDD
and VSS straps to its M9 straps.

Clocks and resets
=================

``core_clk`` enters at x = 141 um on the south edge, close to the root of the
block's tree. The insertion delay of both clocks is given by the project's
layout figures script (``make layout-figures``) for the run that made the
views. Balance the texture unit's registers on the request, result and fill
ports to that insertion, since the port budgets count from the mean clock
arrival at the block's registers.

Both resets may be asserted asynchronously. Hold each for at least 16 ns with
both clocks running. The ring master must keep the waits stated in the
specification's "Commit" section.

Throughput
==========

Peak rate is one request a cycle, eight output pixels, 10.8 Gpixel/s at
1.35 GHz. The result buffer holds 20 beats, and the block stops taking
requests when 20 results are outstanding.

Each request needs its luma and chroma resident. When every tile is filled
once for one pass, a request costs two fill words (eight luma samples and two
chroma pairs), so the 64-bit fill port alone bounds streaming at one request
every two cycles, half of peak. The mixed-edge workload, with resident tiles
and a refill of an unused slot at one word every two cycles, sustains 80% of
peak in the testbench.

Test
====

``scan_en`` and ``test_mode`` must be 0 in functional operation. In shift
mode both are 1 and both clock ports carry the scan clock (100 MHz). The 32
chains run from ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 29 are on
``core_clk`` and 30 and 31 on ``ring_clk``, each of at most 600 flops.
