==========================================
r23: clock leaf balancing, a trial
==========================================

The usual-terms skew of ``core_clk`` (the spread of the nominal arrivals at
the flops' clock pins, SS, final extraction) is 47.9 ps on the 8-lane
layout of release 1.3 and 41.8 ps on the 12-lane one, against 40 ps. On the
8-lane layout the 17,022 flop clock pins arrive between 246.1 and 294.0 ps,
the 1st to 99th percentile spans 252.8 to 285.5 ps, and no leaf net spreads
by more than 5.6 ps inside itself. The ends are whole gated branches: the
latest are the leaves under the window file clock gate of entry 3, which
drives a two-level sub-tree of its own (seven levels from the root against
six for most flops), and the earliest a BUFx4 leaf of seven flops under a
fill entry's gate and a leaf five levels deep. The tree builder balances
gated branches only coarsely.

The trial adds a step to the clock tree stage, after the SRAM clock gates
are hung back and ahead of timing repair. Each round routes globally, times
the trees at SS, and gathers the flops' arrivals into every buffer and gate
above them. From each tree's root it finds the highest cell whose flops all
lie on one side of the tree's median and reach more than 10 ps past it,
and tries every size on that cell's ladder (BUFx2 to BUFx16f, ICGx2 to
ICGx5, LVT). A size is priced on the cell and on the cells that share its
driver, by the register-picoseconds left outside the band, and a size that
raises the slew above 60 ps at the cell's output or at its sample register
is not taken. Eight rounds run, then detailed placement. The placement
estimate read the window file's branches 16 to 19 ps early against the
final extraction, so the step times on global routes, which read the same
47.9 ps as the final wires.

The change is commit ``20016ea`` on the branch ``clock-balance``
(``flow/4_cts.tcl`` and ``flow/config.tcl``). It is not part of release
1.3, whose layouts and sign-offs (runs ``r21`` and ``r22``) were made
without it.

Tree stage, 8 lanes
===================

All variants start from the same placement (the ``3_place`` DEF of release
1.3). Spreads are nominal SS arrivals at the flops.

.. list-table::
   :header-rows: 1

   * - Variant
     - Placement estimate, ps
     - Global route, ps
     - Worst setup / hold after repair, ps
     - Hold buffers (setup repair + hold repair)
   * - release 1.3 tree
     - 240.0 to 277.3 (37.3)
     - 47.9
     - -2.2 / +8.0
     - 7 + 1,278
   * - a cell priced on its own flops alone, 4 rounds
     - 240.4 to 280.7 (40.3)
     - 43.4
     - +1.6 / +8.0
     - 38 + 1,145
   * - priced with the cells on the same driver, 12 ps band, 4 rounds
     - 242.6 to 272.4 (29.8)
     - 31.8
     - -0.2 / +8.0
     - 44 + 1,194
   * - the same, 10 ps band, 8 rounds
     - 244.8 to 272.3 (27.5)
     - 28.8
     - +1.1 / +8.0
     - 37 + 1,164
   * - and the slew limit at the cell's output (the commit)
     - 242.4 to 272.4 (30.0)
     - 27.3
     - +2.7 / +8.0
     - 34 + 1,109

Pricing a size on the cell's own flops alone moved its neighbours under
the same driver by up to 10 ps, so the first variant widened the spread.

Final layouts
=============

Each flow ran on from the tree stage to the final stage at four threads
(``make final``). The flow gate passed (41 of 41) with no routing or deck
violations at both sizes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 lanes, release 1.3
     - 8 lanes, balanced
     - 12 lanes, release 1.3
     - 12 lanes, balanced
   * - Skew at SS, ps
     - 47.9 (246.1 to 294.0)
     - 29.2 (249.7 to 278.9)
     - 41.8
     - 29.9
   * - Skew at FF, ps
     - 34.3
     - 27.9
     - 29.5
     - not measured
   * - Setup WNS, functional SS, ps (flow)
     - +12.1
     - +12.0
     - +7.2
     - +9.5
   * - Hold WNS, functional FF, ps (flow)
     - +8.1
     - +8.2
     - +8.0
     - +8.1
   * - Clock cells resized
     - none
     - 171 of 1,372
     - none
     - not counted
   * - Clock cell area, um2
     - 283.6
     - 288.3
     - 312.8
     - 316.5
   * - Leakage at SS after recovery, mW
     - 1.026
     - 1.065
     - 1.803
     - 1.861
   * - Routed wire, um
     - 628,960
     - 634,316
     - reference
     - +0.5%

At 8 lanes the workload power from the final netlist's activity rose from
17.4 to 17.5 mW at SS (0.07 mW of it in the clock), and the extra leakage
comes from 824 more SLVT cells that the tree stage's repair chose on the
new arrivals, not from the clock cells. The SRAM inputs' worst hold at FF
moved from 9.4 to 9.2 ps (bit 0 of address and write data, write and chip
enables). The step takes 82 s of the tree stage against 55 s, and the
stage's database grows from 50 to 115 MB with the stored global routes.

The figures above are the flow's own and a probe's on its extraction.

Sign-off of the balanced 8-lane layout
======================================

The 8-lane block was then built again from commit ``20016ea`` at eight
threads in a clone of its own, which reproduced the four-thread figures
above (setup +12.0 ps, hold +8.2 ps in the final reports). With its views
copied in (``make update-views``; the LEF and the pin order did not
change), the whole sign-off (``signoff run signoff/txs_sampler.toml -j 6
--record``) passed::

    figures: ... synth_cells=72641 cell_area_um2=13484 wire_length_um=6.3688e+05
             power_mw=54.758 ... setup_slack_ns=0.01321 hold_slack_ns=0.005692 ...
    SIGNOFF PASS txs_sampler: 29 passed; not applicable: frozen, antenna, levels, faults, record

Both goals hold (54.758 mW against 57.0, 13,484 um2 against 13,550). ``make
layout-figures`` on it gives the skew at 29.2 ps at SS and 27.9 ps at FF,
the derated spread at 64.8 and 49.2 ps (83.3 and 55.2 in release 1.3), the
SRAM clocks' lead at 6.8 ps on average at SS, and SLVT at 13.7% of the
logic cells (12.7%), with no target missed. The views and recorded figures
of this layout are commit ``9c07cf1`` on the same branch. The 12-lane block
was not signed off with the step, and neither block's metal-only change or
clean-clone run was repeated with it.

Weak points
===========

- Each shift is read at one sample pin per cell, and only the cells on the
  same driver are priced; effects further up the tree are not.
- The slew limit is checked at the cell's output and one register, not at
  every load.
- The SRAM clock pins are left out of the balance, and shift mode was not
  looked at apart.
- On the 12-lane block one 3-flop BUFx16f leaf stays about 9 ps above the
  rest on the global route.
- Every round's fresh global route moves single leaves by 1 to 2 ps, so
  the loop runs all eight rounds.
