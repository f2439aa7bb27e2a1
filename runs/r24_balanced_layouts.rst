====================================================
r24: release 1.3 layouts with balanced clock trees
====================================================

The clock tree stage's balancing step of trial ``r23`` is now part of the
flow, so both blocks were laid out again at eight threads. The 8-lane
layout is the one whose whole sign-off trial ``r23`` recorded (SIGNOFF
PASS, setup +13.2 ps, hold +5.7 ps, 54.758 mW, 13,484 um2), built from the
same flow at eight threads. The 12-lane block ran again from the floorplan
(``make final gds views LANES=12``, 33 minutes) and its views were copied in
with ``make update-views LANES=12``. Its LEF and pin order did not change;
its SDC and Liberty views did. Both pictures were drawn again.

Both final layouts passed the flow gate (41 of 41, no router or deck
violations), and ``make layout-figures`` passed on both with no target
missed::

    core_clk skew, nominal, flops (ps)     29.2   27.9   <= 40 target  met    (8 lanes)
    core_clk skew, nominal, flops (ps)     29.9   25.7   <= 40 target  met    (12 lanes)
    layout figures: PASS (0 limits violated, 0 targets missed)

.. list-table:: Layout figures at SS (FF where given), ``make layout-figures``
   :header-rows: 1

   * - Figure
     - 8 lanes, ``r21``
     - 8 lanes, ``r24``
     - 12 lanes, ``r21``
     - 12 lanes, ``r24``
   * - ``core_clk`` skew, nominal spread, SS / FF, ps
     - 47.9 / 34.3
     - 29.2 / 27.9
     - 41.8 / 29.5
     - 29.9 / 25.7
   * - derated spread, SS / FF, ps
     - 83.3 / 55.2
     - 64.8 / 49.2
     - 81.0 / 53.6
     - 69.5 / 50.0
   * - SRAM clocks' lead, mean at SS, ps
     - 5.2
     - 6.8
     - 6.8
     - 7.4
   * - ``core_clk`` insertion mean, SS, ps
     - 281.1
     - 280.3
     - 322.4
     - 322.4
   * - setup, hold WNS, flow's final reports, ps
     - +12.1, +8.1
     - +12.0, +8.2
     - +7.2, +8.0
     - +9.5, +8.1
   * - hold buffers
     - 1,117
     - 981
     - 1,594
     - 1,553
   * - SLVT share of logic cells
     - 12.7%
     - 13.7%
     - 14.6%
     - 15.3%
   * - M7 tracks with signal metal
     - 30.4%
     - 30.2%
     - 34.0%
     - 34.2%
   * - read ports: worst slack, ps
     - 12.4 to 14.8
     - 12.7 to 15.0
     - 11.9 to 13.4
     - 12.0 to 14.0
   * - read ports: longest net, um
     - 109.4 to 132.7
     - 114.0 to 133.5
     - 144.3 to 169.1
     - 125.2 to 163.7

Metal-only change
=================

The rehearsed metal-only change (``make spare-eco``) on the balanced 8-lane
layout failed the flow gate at SS::

    spare_eco:   tap net5410, setup slack 69.2 ps, of 10 copies
    FAIL slack setup/func/SS: worst -7.4 ps, total -11.4 ps

The change's new AOI21 reads the configuration set bit, which reaches the
lanes through ten buffered copies. The stage took the nearest copy with at
least 60 ps of slack, a net driven by a BUFx2 that already drove a long
wire (179.7 ps of stage delay after the change). The new pin and 56 um of
wire cost the path from ``u_back.set_10`` to a lane's tap coefficient 77 ps.
In release 1.2 a tap had cost its path 58 ps, so the bar stood just above
that. The stage now taps only a copy with at least 100 ps of slack, or
else the copy with the most slack, and logs every copy's slack and
distance. No copy of the set bit reaches 100 ps on this layout, so the
stage took the roomiest (88.5 ps, 62.1 um away), and the flow gate passed
(41 of 41) with the changed layout's worst setup at +11.7 ps at SS and
worst hold at +8.2 ps at FF.

The changed layout's own sign-off was then started by hand
(``signoff run signoff/txs_sampler_eco.toml -j 3``, in the clone that built
the balanced 8-lane layout) rather than through ``make spare-eco-signoff``,
which first generates the changed cases with the changed model. Without
them the checks that read the cases failed (design: ``src/tests/cases``
does not exist; bench, coverage, mutants, gate-level simulation, power,
IR drop, goals and record), so this run signed nothing off. The checks of
the changed layout itself passed::

    PASS  frozen       6 of 6 items passed, 200 s
    PASS  lvs          7 of 7 items passed, 377 s
    PASS  slack        42 of 42 items passed, 1570 s
    PASS  routing      6 of 6 items passed, 1613 s
    PASS  drc          3 of 3 items passed, 2692 s
    figures: ... cell_area_um2=13484 ... setup_slack_ns=0.012958 hold_slack_ns=0.005692 ...
    SIGNOFF FAIL txs_sampler_eco (not signed off): 21 passed; failed: design, bench, coverage,
        mutants, gatesim, power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults

The change's whole sign-off through ``make`` is part of run ``r25``.

Not run here
============

The 12-lane layout's whole sign-off and both blocks' clean-clone runs are
run ``r25``. The probes and extraction behind the figures above are the
flow's own.
