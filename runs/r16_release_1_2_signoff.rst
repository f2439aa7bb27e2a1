=======================================
r16: whole sign-off of the 1.2 layout
=======================================

The flow ran from synthesis to the final stage in the project's build
folder on commit ``2b2f79a`` (eight threads), then ``make views``, ``make
update-views`` and ``make picture``, and ``signoff run
signoff/txs_sampler.toml -j 6 --record`` on that layout, followed by ``make
own-checks``, ``make trace`` and the rehearsed metal-only change (``make
spare-eco``). The run was not made from a clean checkout, and the release
run (``--release``) was not made.

Verdict
=======

::

    FAIL  goals        6 of 7 items passed, 0 s
    SIGNOFF FAIL txs_sampler (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

The one failing item is the goal on the workload's power, 57.895 mW against
57.0 mW. Every other check passed, among them the bench (16 runs), coverage
(884 of 884 lines, 224 of 225 branches), mutants (28 of 30 caught, 2
equivalent; 19 of 20 of the control draw), the RTL check (16,168 of 17,709
registers proved, the rest on random cycles), equivalence, slack in both
modes at SS, TT and FF, electrical, clocks, IR drop, DRC and LVS. The goal
now stands in ``signoff/pending`` with its figure and cause, so the same run
would end SIGNOFF OPEN. ``--record`` wrote the run's figures to
``runs/signoff.csv``.

::

    figures: synth_cells=72408 cell_area_um2=13509 wire_length_um=6.3295e+05 power_mw=57.895
             setup_slack_ns=0.020706 hold_slack_ns=0.003688

The project's own checks passed on the same layout: the scan shift through
all 32 chains, the four-state reset check and the layout figures (hold
buffers 1,314, limit 4,000).

What changed from the trials
============================

Two faults came up on the way to this layout, after the trials of run
``r15``.

- The fast RVT library has no A to Y arc for XNOR2x1, XNOR2x2, XOR2x1 and
  XOR2x2, so every stage that times both corners in one session left the
  paths through those pins untimed. The floorplan now swaps the 1,136
  synthesized ones for LVT, and repair may not pick them.
- The recovery stage, timed with both corners loaded, reported 12.0 ps of
  setup slack at SS on a layout whose final stage, timing SS alone, read
  -2.2 ps and, with the swap above, -0.0 ps. The database before the
  recovery read 16.5 ps both ways. The recovery is left out of the release
  build until it times each corner on its own.

Timing repair had also put a clock inverter (CKINVDCx20) on a scan path,
which the clock tree stage's chain trace did not pass; it now passes clock
inverters and buffers.

Hold buffers and power
======================

``make trace`` on this layout and its sign-off folder gives 1,314 hold
buffers: 895 on 830 SRAM inputs, 108 on 185 port paths into late gated
registers, 36 on scan links that step between clock gates, and 275 that no
corner needed. The SRAM clocks lead their write data registers by only
about 5 ps nominal at FF, against 12 ps for their address registers, so
most SRAM inputs still take one hold buffer.

.. list-table:: Sign-off power by the sign-off's own split, mW
   :header-rows: 1

   * - Group
     - 1.1 (``r12``)
     - 1.2 (``r16``)
   * - clock network
     - 3.24
     - 2.61
   * - registers
     - 5.80
     - 5.34
   * - other logic and buffers
     - 4.27
     - 4.26
   * - SRAMs with the 3 mW charge each
     - 45.68
     - 45.68
   * - total
     - 58.99
     - 57.90

Metal-only change
=================

``make spare-eco`` laid the rehearsed change onto this layout: 23 nets
touched and routed again, and the router changed no other net. Its whole
sign-off (``make spare-eco-signoff``, ``-j 6``) followed:

::

    FAIL  record       17 of 20 items passed, 0 s
    SIGNOFF FAIL txs_sampler_eco (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change to the base layers, pins, pin order,
outline or clock tree, and 23 nets rerouted, the 23 that the change
touched. Every other check passed but two. The power goal is open, as on
the released layout (57.896 mW), and the record check compared the change's
figures with those recorded for the change on release 1.1 (cell area 13,509
against 13,972 um2, synthesized cells 71,230 against 73,444, wire 633,339
against 620,420 um). The change's figures were not recorded, which takes a
whole run with ``--record``.

The sign-off's own clock figures on this run put the ``core_clk`` skew at
39.2 ps and the port register skew at 14.9 ps, where the layout figures'
measure, which adds the derates on both sides and the SRAM clocks, gives
79.5 ps.

What was not run
================

``make signoff`` from a clean checkout of the release commit, the release
run, which cannot pass while a goal is open, and a recording run of the
metal-only change's sign-off. A fresh clone ran the flow to routing with
the flow gate and the floorplan and scan check (6 minutes on three cores).
The flow gate on the routed database found hold 0.4 ps short at FF, which
the change stage repairs, so the test command now runs the change stage and
gates its layout; ``.ci/run`` then passed in a fresh clone of commit
``a5eb40d`` with an empty home folder in 17 minutes. The views were made
again from this layout, but the integration figures that derive from them
were refreshed by reading the views, not by a run of their own.
