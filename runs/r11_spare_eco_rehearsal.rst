===========================================
r11: spare-cell change rehearsal
===========================================

The miss-all change (``eco/README.rst``) was made as a metal-only change on
the release 1.1 layout, which holds 67 spare clusters. ``make spare-eco``
applied the patch to a copy of the sources, synthesized it with the
project's script, derived the patch onto the spares, laid it into the
released final database, routed the touched nets, ran the stage reports and
merged the GDS, in 58 s on three cores. The released database was the one
that ``make final`` builds from the committed files of the spare cells'
stage.

The change and its case
=======================

The change adds one register to each active set and ORs the bit of the
request's set into the miss flag at stage 11. The ``miss_all`` case commits
a set with the bit three times at full rate over 260 requests.
``make spare-eco-bench`` ran it in the simulator on both designs:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``miss_all``
     - Other runs
   * - released
     - BENCH FAIL, 201 errors (results after the commit carry data)
     - not run (their cases now keep bit 7 clear)
   * - changed
     - BENCH PASS, 201 results from set 1, all misses
     - all twelve pass

::

    ERROR [1911.050 ns] request 59 tag 003b: seen miss 0 tag 003b data ffd6cc88c8f555dffd76c96e4b86a0c02c2c82ff
    bench released RTL miss_all: FAIL, as it must (exit 1, ...)
    bench changed RTL miss_all: PASS

The patch
=========

Synthesis of the changed RTL gave 73,456 cells against 72,918, since it is
not incremental. The comparison with the released final netlist (18,921
compare points, 4,096 random patterns) found one register with a new next
state, ``u_back.stage_miss[11]``, and two new registers,
``u_cfg_core.g_set[0].miss_all_q`` and ``g_set[1].miss_all_q``, each behind
its set's clock gate. The cones were cut at five released nets (the QN of
``miss_10``, a copy of ``set_10``, the reset from
``u_core_reset_sync.g_logic.stage3`` and bit 7 of shadow byte 82, inverted),
mapped onto six gates and proved by ``cec``.

.. list-table:: Spares used
   :header-rows: 1

   * - Patch cell
     - Spare
     - Kind
     - Place, um
   * - ``eco_flop_0`` (``g_set[0].miss_all_q``)
     - ``spare_22_sdfhx1``
     - SDFHx1
     - 69.4, 31.5
   * - ``eco_flop_1`` (``g_set[1].miss_all_q``)
     - ``spare_15_sdfhx1``
     - SDFHx1
     - 49.9, 31.5
   * - ``eco_gate_0``
     - ``spare_17_oai21x1``
     - OAI21x1
     - 49.8, 71.4
   * - ``eco_gate_1``
     - ``spare_22_invx2``
     - INVx2
     - 67.8, 31.5
   * - ``eco_gate_2``
     - ``spare_19_invx1``
     - INVx1
     - 47.5, 111.6
   * - ``eco_gate_3``
     - ``spare_16_aoi21x1``
     - AOI21x1
     - 48.0, 51.2
   * - ``eco_gate_4``
     - ``spare_17_nor2x1``
     - NOR2x1
     - 48.4, 71.4
   * - ``eco_gate_5``
     - ``spare_28_nand2x1``
     - NAND2x1
     - 86.4, 10.9

The flops take their clocks from ``clknet_leaf_25__018487_`` and
``clknet_leaf_2__018488_``, leaves of the two set clock gates' trees. The
spare flop keeps the value in the polarity of the RTL, and the patch takes
its QN, so the inversion is absorbed in the gates. The shared NAND and
inverter give both flops their data, the reset ANDed with the shadow bit.

Routing
=======

23 nets had new pins: the eight new nets, the seven spare tie nets that lost
loads, the five released nets that gained loads, the two clock leaves and
the old data net of ``stage_miss[11]``. Their wires were taken off and the
router ran incrementally with no violation left. It also changed two nets
whose pins did not change, ``_050127_`` and the clock trunk net
``clknet_2_0__f_core_clk``; the sign-off's frozen check counts 25 nets
rerouted. Holding the other wires (``signoff help closing``, ECOs) was not
tried. The stage's log names the nets:

::

    spare_eco: 23 nets to route again: _017677_ _022118_ spare_15_low1
      spare_16_low0 spare_17_low0 spare_19_low0 spare_22_low0 spare_22_low1
      spare_28_low0 net4792 net4966 clknet_leaf_2__018488_
      clknet_leaf_25__018487_ net10423 net18170 eco_net_10 eco_flop_0_q
      eco_flop_1_q eco_net_13 eco_net_9 eco_net_14 eco_net_11 eco_net_12
    spare_eco: the router changed 2 other nets: _050127_ clknet_2_0__f_core_clk

.. list-table:: Stage reports, final parasitics
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Changed layout
   * - setup WNS func SS, ps
     - +13.1
     - +13.1
   * - hold WNS func SS / FF, ps
     - +13.9 / +3.8
     - +13.7 / +3.8
   * - setup WNS func FF, ps
     - +148.4
     - +152.9
   * - router DRC, flow gate
     - 0, pass
     - 0, 41 passed
   * - slack at ``stage_miss[11]/D``, SS, setup / hold, ps
     - not a patch path
     - +269.0 / +194.9
   * - slack at the spare flops' D, SS, setup / hold, ps
     - not a patch path
     - +381.6 / +392.2

Sign-off
========

``make spare-eco-signoff SIGNOFF_FLAGS=--record`` ran the whole of
``signoff/txs_sampler_eco.toml`` on six cores, in 27 minutes, on the
working build of commit ``1f6a95e`` (the release 1.1 layout, which is
byte-identical to that of run ``r12``, and the changed layout made from it),
wrote the configuration's figures into ``runs/signoff.csv`` and ended in
SIGNOFF PASS (29 passed, record written and not compared). A run
without ``--record`` that followed passed the record check (20 of 20) and
every other check but the RTL check, whose reader was killed for memory
(``yosys exited with -9``) with no other job on the machine. The run after
it, ``make spare-eco-signoff SIGNOFF_JOBS=4`` with the mutant check's
survivor proof given the higher out-of-memory score, ended in SIGNOFF PASS
with all 30 checks passed, record included, in 34 minutes. The lines below
are that run's.

The change's bench runs the ``miss_all`` run in place of the ``commit`` run, which
stays as an extra bench for coverage and mutants, since a bench may have
twelve runs; ``make spare-eco-bench`` runs all thirteen on the changed RTL.
Two earlier whole runs failed and were fixed at their cause: the first read
the released cases, whose random bit 7 now parks a set, because the
sign-off runs the bench from the repository's root (the changed testbench
now takes ``+cases=DIR``); the second counted thirteen bench runs and named
the workload run in a form that the power check does not take.

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS txs_sampler_eco: 30 passed; not applicable: antenna,
                 rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - base layers, pins, pin order, outline and clock tree unchanged,
       ``spare_*`` excepted; cells added, removed, resized and moved 0;
       nets rerouted 25
   * - equiv
     - proved equal to the changed RTL's netlist, with scan_en at 0
   * - timing
     - setup +19.8 ps, hold +2.5 ps over both modes and three corners,
       against +19.6 and +2.5 ps released
   * - power, IR drop
     - 59.0 mW on the workload (estimate), 0.48% VDD, 0.57% VSS
   * - DRC, LVS
     - no marker beyond the stock rules in the 69 of 345 windows drawn;
       the GDS traced to the netlist
   * - RTL check
     - 1,536 of 54,199 compare points on 20,000 random cycles
   * - synthesized cells of the changed RTL
     - 73,444 in the size check (the released 72,906)

What it shows and what it does not
==================================

The change needed two flops, five gates of four kinds and a spare per kind
within 14 um of its target, out of 67 clusters that each hold one flop. A
change that needs more flops than the clusters near it hold takes flops from
farther clusters, and the wires grow with them; one inside the lanes needs a
patch in each of eight lanes. The patch is cut at nets of the released
netlist found by signature, so a change that synthesis restructures deeply
can reach far back and outgrow the bound of 16 gates. The new flops stay out
of the scan chains, so their faults are not tested. The router moved two
nets beyond the touched ones, one of them a clock trunk net. The views were
not rebuilt for the changed layout, and the change's configuration
names none under ``[[rebuilt]]``.
