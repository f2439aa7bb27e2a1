===============================================
r14: metal-only change with the other nets held
===============================================

The miss-all change of run ``r11`` was laid again onto the release 1.1
layout with ``make spare-eco``, from an empty change folder, on one core.
Synthesis gave the same 73,456 cells, the patch file is that of ``r11`` to
the byte, and it takes the same eight spares. Only the route of the touched
nets differs.

Cause
=====

The stage took the wires off the 23 nets whose pins changed and ran the
detailed router on the whole layout. The router loads every wire already
in the design and may move it to make room for new ones. In ``r11`` it
moved two nets whose pins did not change, ``_050127_`` and the clock trunk
net ``clknet_2_0__f_core_clk``. The stage only named them, and the
sign-off's frozen check counted 25 nets rerouted against 23 touched. The
same two nets moved again when the stage of ``r11`` was rerun for this
record, and in a trial with dont_touch on every other net.

Fix
===

For the detailed route, the stage makes every other routed net (92,063
nets, 1,885,150 shapes) a special net whose special wires copy its shapes.
The router never routes a special net and keeps its shapes as fixed
obstacles. The net's own wire is set aside and attached again afterwards,
so its wiring is the released one exactly. A special net's non-default rule
is not applied by the router. Held this way without more, the touched nets
came inside the clock trunks' double spacing at 5 places, the first beside
``clknet_2_0__f_core_clk``. The stage therefore widens every trunk shape
near a touched net by the rule's extra spacing as an obstruction (511 of
them), and the warning is gone. The obstructions overlap the held wires, so
the router's own report counts 952 markers. The stage accepts those only
where each names an obstruction and no touched net.

The stage then checks that every touched net stayed inside the box of its
pins and guides grown by 2 um, where the obstructions were placed, runs the
wiring and rule checks on the layout with its wires back (the rule check
now writes ``6_final_drc.rpt``), and compares the text of every net in the
new DEF with the released DEF. It fails if any net other than the touched
ones differs, the supply nets included.

::

    spare_eco: 23 nets to route again: _017677_ _022118_ spare_15_low1 ...
    spare_eco: holding 92063 nets, 1885150 shapes, as special wires
    spare_eco: 511 obstructions keep the non-default spacing of held nets
    spare_eco: the route left 952 markers, 0 of them on touched nets or between wires
    spare_eco: gave 92063 held nets their wires back
    spare_eco: compared the supply nets and 92239 other nets of the DEF with the released layout
    spare_eco: the router changed 0 other nets

``signoff run signoff/txs_sampler_eco.toml --only frozen`` on the new
layout:

::

    PASS  frozen       6 of 6 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23

Before and after
================

Before is the stage of ``r11`` rerun in the same build on the same patch,
after is the new stage. Slacks are the stage reports' on the final
parasitics. The patch slacks come from a timing session at SS on the stage's
SPEF with the functional constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - nets touched
     - 23
     - 23
   * - nets rerouted, frozen check
     - 25
     - 23
   * - other nets changed, stage
     - 2 (``_050127_``, ``clknet_2_0__f_core_clk``)
     - 0
   * - wire of the touched nets
     - 657.8 um
     - 659.7 um
   * - rule check of the changed layout, flow gate
     - 0, 41 passed
     - 0, 41 passed
   * - setup WNS func SS / FF, ps
     - +13.1 / +152.9
     - +13.1 / +152.7
   * - hold WNS func SS / FF, ps
     - +13.7 / +3.8
     - +13.9 / +3.8
   * - setup WNS shift SS / FF, ps
     - +4184.5 / +4319.5
     - +4183.9 / +4319.4
   * - slack at ``stage_miss[11]/D``, SS, setup / hold, ps
     - +269.0 / +194.9
     - +259.9 / +193.5
   * - slack at ``spare_22_sdfhx1/D``, SS, setup / hold, ps
     - +134.5 / +392.2
     - +140.2 / +388.8
   * - slack at ``spare_15_sdfhx1/D``, SS, setup / hold, ps
     - +132.4 / +395.0
     - +139.3 / +390.7
   * - stage alone, one core
     - 21 s
     - 24 s

The worst setup path into ``spare_22_sdfhx1/D`` starts at the core reset
synchronizer and passes the shared NAND and inverter. It gives +134.5 ps on
the layout of ``r11``, where that record gives +381.6 ps for the spare flops'
D without naming the path.

``make spare-eco`` took 2 min 42 s from an empty change folder on one core
(synthesis, patch, stage, four report sessions and the GDS). The frozen
check took 3 to 4 minutes on one core. Two runs of the new stage gave the
same DEF to the byte.

The checks fail on bad input
============================

Scratch copies of the stage were run on the same patch, each with one
fault, and each stopped with an error:

.. list-table::
   :header-rows: 1

   * - Fault
     - Stage's message
   * - nothing held
     - ``2 nets whose pins did not change lost their released wiring``
       (``_050127_``, ``clknet_2_0__f_core_clk``)
   * - nothing held, dont_touch on every other net
     - the same two nets
   * - a marker between ``eco_net_9`` and ``_050127_`` added to the route's
       report
     - ``the route left violations: net:eco_net_9 net:_050127_``
   * - the 2 um margin turned into -2 um
     - ``net _017677_ was routed outside its area``

What was not run
================

The whole sign-off of the changed layout was not run, only the frozen
group. ``make spare-eco-signoff`` would run it. In ``r11`` it took 34
minutes with four jobs, after one run had lost its RTL check to an
out-of-memory kill, and it passed once the mutant check's survivor proof
was given the higher out-of-memory score. The bench and the synthesis of the change are
unchanged and were not run again beyond what ``make spare-eco`` builds, and
the views were not rebuilt.

Weaknesses
==========

- A touched net can no longer push other wires aside. A change in a
  crowded place may fail to route, and the stage then stops instead of
  moving a net that it need not touch.
- The obstructions keep the trunks' double spacing also beside their short
  default-width pieces at the pins, which asks more room than the rule
  does. Trunk shapes outside the touched nets' boxes get none. A touched
  net that leaves its box stops the stage.
- The route's report holds the 952 obstruction markers. The rule check of
  the layout with its wires back, which the flow gate reads, holds none.
