==================
r10: spare cells
==================

The layout was rebuilt from the floorplan with spare cells in the base
layers, placed by the new stage ``2_4_spares`` between the scan swap and
global placement (the specification, section Spare cells). The synthesized
netlist is that of release 1.0. ``make final gds`` ran on eight cores and
ended with the flow gate passing. No whole sign-off was run; the partial
runs and the project's own checks below were.

Spares
======

The stage found ten rectangles of rows and laid 67 clusters in them:

::

    spares: 67 clusters in 10 rectangles of rows, 0 too small
    spares: 1072 cells, 136.8 um2, 0.43% of the core

Each cluster holds one each of ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
``AOI22x1``, ``OAI21x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1``, ``INVx1``,
``INVx2``, ``BUFx2``, ``BUFx4``, ``SDFHx1`` and ``ICGx1`` (RVT) and two
``TIELOx1``. Three clusters stand inside the window file region and are
members of its group (48 cells). A read of the final database against the
spare stage's own showed all 1,072 spares in the same place, orientation and
master, fixed and dont_touch, every input on a dont_touch net driven by a
spare tie cell, every output open and every supply pin on VDD or VSS.

From ``make layout-figures`` on the final layout (Manhattan distance between
cell centres, limit 25 um): every kind has 67 free spares, and the farthest
cell of each unit from a free spare of any kind is

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Farthest, um
     - Kind
   * - lanes
     - 3,696
     - 20.7
     - ``INVx1``
   * - window file
     - 805
     - 19.7
     - ``NAND2x1``
   * - result buffer
     - 3,604
     - 20.7
     - ``XNOR2x1``
   * - chroma fetch
     - 2,779
     - 20.7
     - ``XNOR2x1``
   * - gradient units
     - 1,453
     - 20.7
     - ``BUFx2``
   * - configuration
     - 2,033
     - 19.8
     - ``NOR2x1``
   * - fill and banks
     - 2,756
     - 21.2
     - ``NAND2x1``
   * - request and tags
     - 498
     - 20.5
     - ``OAI21x1``
   * - other logic
     - 69,623
     - 22.2
     - ``NAND2x1``

The units match instance names, and after flat synthesis most cells carry
generated names, so 69,623 of the 87,247 cells counted fall into other
logic.

On a doctored copy of the final database in which the ``NAND2x1`` spares of
nine clusters (a block of three by three in the west logic) had their
inputs moved to nets of their own, the figures counted 58 of 67 ``NAND2x1``
free and failed three units: lanes and other logic at 39.6 um,
configuration at 33.5 um (``layout figures: FAIL (3 limits violated)``).

Timing and checks
=================

The spare flops' clock pins are tied low, so the timer lists them as
unclocked:

::

    Warning: There are 67 unclocked register/latch pins.
      spare_00_sdfhx1/CLK

The flow gate failed on that in the first run of ``make final``. It now takes
the spares' name pattern and notes such pins instead, and fails on any other
unclocked pin; a copy of the reports with one pin renamed to a functional
flop's failed on that pin.

Sign-off checks run on the final DEF (``--only structure,size`` and
``--only slack,constrained,clocks,electrical``):

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.01963 hold_slack_ns=0.002538 timed_endpoints=73209

The structure check reports nothing for the spares (no constant output,
unread input or undriven net), so no ``[[allow]]`` entry was added. The
timing checks count no register clock pin without a clock and no
unconstrained endpoint, and the timed endpoints are as many as in release
1.0 (73,209), so the spares add none. The worst hold slack, +2.5 ps, is at
the FF corner into the address pin of luma bank 2, a path that the SRAM's
typical-only view makes an estimate; release 1.0 had +5.1 ps there.

The early sign-off on the placed DEF (``make early``) passed placement,
constrained, exceptions and sdc.

The equivalence proof (``make equiv``) of the final netlist, with the spares
in it, against the RTL: ``verdict EQUIVALENT, exit 0, 1492 of 1492 compare
points``. The scan shift simulation passed on all 32 chains and found the 67
spare flops on none; the floorplan and scan check passed (67 checks), and
failed, as it should, when given a name pattern that matched flops on the
chains. The reset X check passed.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r09`` (release 1.0)
     - ``r10``
   * - synthesized cells
     - 72,918
     - 72,918
   * - placed logic cells (final stage)
     - 85,836
     - 88,319
   * - standard-cell area, utilization
     - 13,848 um2, 69.95%
     - 14,098 um2, 70.74%
   * - setup, hold slack, sign-off, worst of modes and corners
     - +14.8, +5.1 ps
     - +19.6, +2.5 ps
   * - setup WNS, flow reports, SS / FF
     - +12.1 / +157.4 ps
     - +13.1 / +148.4 ps
   * - hold WNS, flow reports, SS / FF
     - +3.6 / +2.9 ps
     - +13.9 / +3.8 ps
   * - hold buffers
     - 6,817
     - 7,923
   * - routed wire length (global route)
     - 608,006 um
     - 619,973 um
   * - ``core_clk`` skew, SS
     - 78.1 ps
     - 70.3 ps

The flow reports are the final stage's own (``reports/6_final``), both
modes. The placed cells grew by 2,483, of which 1,072 are spares. Most of
the rest are hold buffers: the hold repair after the clock tree found 1,636
endpoints against 1,595 and inserted 4,820 buffers against 3,770. The spares
are fixed obstacles to global placement, so the whole placement moved; which
endpoints took the extra buffers was not traced.

What was not run
================

No whole sign-off, no power or IR drop, no DRC deck or LVS and no ``make
views``, so the committed views still describe release 1.0. The record
check holds the main figures within 2% of ``runs/signoff.csv``: by the
router's count the wire length is 1.97% over the recorded 608,008 um, so
that check and the views need a fresh record at the next whole sign-off. The ECO that uses the spares is
not part of this run.
