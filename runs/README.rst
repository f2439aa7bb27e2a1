====
Runs
====

One row for each run that decided something. Slack is the worst over both
modes and every corner; the layout figures are the sign-off's where it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Overflow
     - DRC
     - Cell area, um2
   * - ``r01`` trial synthesis and first flow
     - detailed route (global-route parasitics)
     - -1.5
     - -1.5
     - +5.3
     - 0
     - 0 (router)
     - 11,362 at synthesis
   * - ``r02`` first whole sign-off
     - final, GDS, sign-off
     - +17.9
     - 0
     - +2.1
     - 0
     - 0 (router), 331 (deck)
     - 13,826
   * - ``r03`` second whole sign-off
     - final, GDS, sign-off
     - +18.7
     - 0
     - +3.4
     - 0
     - 0 (router), 297 (deck)
     - 13,779
   * - ``r04`` power mesh; wide clock trunk trial
     - final, GDS, partial sign-off
     - +11.0 (mesh), -1.3 (trunk)
     - 0, -1.3
     - +4.8, +3.2
     - 0
     - 0 (router), 0 (deck, two draws)
     - 
   * - ``r05`` third whole sign-off, recorded
     - final, GDS, sign-off
     - +13.8
     - 0
     - +4.7
     - 0
     - 0 (router), 0 (deck)
     - 13,839
   * - ``r06`` fourth whole sign-off: SIGNOFF PASS
     - final, GDS, sign-off
     - +13.8
     - 0
     - +4.7
     - 0
     - 0 (router), 0 (deck)
     - 13,839
   * - ``r07`` ``make signoff`` from a clean checkout: SIGNOFF PASS
     - final, GDS, views, sign-off, own checks
     - +13.8
     - 0
     - +4.7
     - 0
     - 0 (router), 0 (deck)
     - 13,839
   * - ``r08`` window file region, strap offset, defined reads
     - final, GDS, sign-off (rtl check killed for memory)
     - +14.8
     - 0
     - +5.1
     - 0
     - 0 (router), 0 (deck)
     - 13,721
   * - ``r09`` release 1.0: ``make signoff`` from a clean checkout of
       ``bd20b69``, then ``--release``: SIGNOFF PASS both
     - final, GDS, views, sign-off, own checks, release run
     - +14.8
     - 0
     - +5.1
     - 0
     - 0 (router), 0 (deck)
     - 13,721
   * - ``r10`` spare cells, 67 clusters in the base layers
     - final, GDS, partial sign-off (structure, size, timing), own checks
     - +19.6
     - 0
     - +2.5
     - 0
     - 0 (router)
     - 14,098
   * - ``r11`` metal-only change on the spares (miss-all bit), rehearsal
     - changed layout, GDS, its own sign-off
     - +19.8
     - 0
     - +2.5
     - 0
     - 0 (router), 0 (deck)
     - 13,972 (no cell added)
   * - ``r12`` release 1.1, ``make signoff`` in a clean clone
     - final, GDS, views, sign-off, own checks, release run
     - +19.6
     - 0
     - +2.5
     - 0
     - 0 (router), 0 (deck)
     - 13,972
   * - ``r13`` trace of the ``r12`` layout: hold buffers, clock tree, power
     - ``make trace`` on the released build, nothing rebuilt
     - +19.6 (``r12``)
     - 0
     - +2.5 (``r12``)
     - 0
     - not run
     - 13,972 (``r12``)
   * - ``r14`` metal-only change with the other nets' wires held
     - changed layout, GDS, frozen check alone (23 nets rerouted)
     - +13.1 (stage reports)
     - 0
     - +3.8 (stage reports)
     - not reported
     - 0 (rule check)
     - 13,972 (no cell added)
   * - ``r15`` clock tree, hold repair and power trials on the 1.1 placement and on trial 1.2 layouts
     - final stage and the sign-off's power check alone, trial by trial
     - +17.1 (``exp``, stage reports)
     - 0
     - +6.2 (``exp``, stage reports)
     - not reported
     - 0 (router)
     - 13,552 (``exp``, design area less SRAMs and taps)
   * - ``r16`` 1.2 layout, whole sign-off with the figures recorded
     - final, GDS, views, sign-off (FAIL: power goal), own checks, metal-only change and its sign-off (record not renewed)
     - +20.7
     - 0
     - +3.7
     - 0
     - 0 (router), 0 (deck)
     - 13,510
   * - ``r17`` 1.2 layout with the luma read reuse and the recovery stage, whole sign-off with the figures recorded
     - final, GDS, views, sign-off (every check and goal passes), own checks, metal-only change and its sign-off with its figures recorded
     - +15.8
     - 0
     - +0.6
     - 0
     - 0 (router), 0 (deck)
     - 13,413
   * - ``r18`` release 1.2: ``make signoff`` from clean clones of ``0187455`` and ``f57e3d7``, then the release run
     - final, GDS, views, sign-off (SIGNOFF PASS), own checks, metal-only change and its sign-off, release run
     - +15.8
     - 0
     - +0.6
     - 0
     - 0 (router), 0 (deck)
     - 13,413
   * - ``r19`` 12-lane outline and floorplan: synthesis, floorplan, global placement and the read ports' reach
     - placement (ideal clocks)
     - +22.6
     - 0
     - +22.2
     - none
     - none
     - 16,074 at the floorplan
   * - ``r20`` hold slack of the flow against the sign-off's, on the 1.2 layout
     - analysis of the final layout
     - +15.8
     - 0
     - +0.6
     - 0
     - 0 (router), 0 (deck)
     - 13,413
   * - ``r21`` release 1.3 layouts, 8 lanes: whole sign-off
     - final, GDS, views, sign-off (SIGNOFF PASS), own checks
     - +15.6
     - 0
     - +5.3
     - 0
     - 0 (router), 0 (deck)
     - 13,477
   * - ``r21`` release 1.3 layouts, 12 lanes: first layouts, crossings and memory failures, final layout and sign-off
     - final, GDS, views, sign-off (SIGNOFF PASS), own checks
     - +12.5
     - 0
     - +6.8
     - 0
     - 0 (router), 0 (deck)
     - 19,172
   * - ``r22`` release 1.3, 8 lanes: ``make signoff RELEASE=1`` from a clean clone of ``314ecbc``
     - final, GDS, views, sign-off with the release bars (SIGNOFF PASS), own checks, metal-only change and its sign-off
     - +15.6
     - 0
     - +5.3
     - 0
     - 0 (router), 0 (deck)
     - 13,477
   * - ``r22`` release 1.3, 12 lanes: the same run
     - final, GDS, views, sign-off with the release bars (SIGNOFF PASS), own checks
     - +12.5
     - 0
     - +6.8
     - 0
     - 0 (router), 0 (deck)
     - 19,172
   * - ``r23`` clock leaf balancing at the tree stage, a trial at both sizes (branch ``clock-balance``)
     - final; whole sign-off of the 8-lane layout (SIGNOFF PASS), none at 12 lanes
     - +12.0 (8 lanes), +9.5 (12 lanes), flow
     - 0
     - +8.2, +8.1, flow
     - 0
     - 0 (router)
     - 13,484 (8 lanes) after recovery
   * - ``r24`` release 1.3 layouts with balanced clock trees, 8 lanes (the layout of ``r23``'s sign-off) and its metal-only change
     - final, GDS, views, layout figures; metal-only change (flow gate), its sign-off started by hand without the changed cases (SIGNOFF FAIL on the case checks, layout checks passed)
     - +12.0 (flow), +11.7 (change, flow)
     - 0
     - +8.2 (flow)
     - 0
     - 0 (router)
     - 13,484
   * - ``r24`` release 1.3 layouts with balanced clock trees, 12 lanes
     - final, GDS, views, layout figures
     - +9.5 (flow)
     - 0
     - +8.1 (flow)
     - 0
     - 0 (router)
     - 19,340 (layout figures)
   * - ``r25`` release 1.3, 8 lanes: ``make signoff RELEASE=1`` in a clean clone, commit ``8aed785``
     - final, GDS, views, sign-off with the release bars (SIGNOFF PASS), own checks, metal-only change and its sign-off (SIGNOFF PASS)
     - +13.2
     - 0
     - +5.7
     - 0
     - 0 (router), 0 (deck)
     - 13,484
   * - ``r25`` release 1.3, 12 lanes: the same run
     - final, GDS, views, sign-off with the release bars (SIGNOFF FAIL on the slew of 2 pins at SS), own checks
     - +12.2
     - 0
     - +7.1
     - 0
     - 0 (router), 0 (deck)
     - 19,193
   * - ``r26`` release 1.4 layouts (ring strobe gate, slew-bounded recovery), 8 lanes: three sign-off starts with the release bars, then ``make block-signoff RECORD=1``
     - final, GDS, views; sign-off with the release bars twice stopped at the crossings check, then SIGNOFF FAIL on the record only; sign-off with the record (SIGNOFF PASS), own checks
     - +16.1
     - 0
     - +5.1
     - 0
     - 0 (router), 0 (deck)
     - 13,449
   * - ``r26`` release 1.4, 12 lanes: ``make block-signoff LANES=12 RECORD=1``
     - final, GDS, views, sign-off with the record (SIGNOFF PASS), own checks
     - +12.4
     - 0
     - +7.5
     - 0
     - 0 (router), 0 (deck)
     - 19,195
   * - ``r26`` release 1.4, 8-lane metal-only change: ``make spare-eco-signoff SIGNOFF_FLAGS=--record``
     - change laid onto the new 8-lane layout (flow gate), sign-off with the record (SIGNOFF PASS)
     - +16.1
     - 0
     - +5.1
     - 0
     - 0 (router on touched nets), 0 (deck)
     - 13,449
   * - ``r27`` release bars on the ``r26`` layouts, 8 lanes: ``make block-signoff RELEASE=1`` on ``ebd9a0b`` and on ``3ba5977``
     - sign-off with the release bars (SIGNOFF PASS, twice), own checks
     - +16.1
     - 0
     - +5.1
     - 0
     - 0 (router), 0 (deck)
     - 13,449
   * - ``r27`` release bars on the ``r26`` layout, 12 lanes: ``make block-signoff LANES=12 RELEASE=1`` on ``3ba5977``
     - killed for memory on three cores; on two cores sign-off with the release bars (SIGNOFF PASS), own checks
     - +12.4
     - 0
     - +7.5
     - 0
     - 0 (router), 0 (deck)
     - 19,195
   * - ``r27`` 8-lane metal-only change with the new testbench: ``make spare-eco-signoff`` on ``13a6408``
     - change laid onto the 8-lane layout again (flow gate), sign-off (SIGNOFF PASS)
     - +16.1
     - 0
     - +5.1
     - 0
     - 0 (router on touched nets), 0 (deck)
     - 13,449
