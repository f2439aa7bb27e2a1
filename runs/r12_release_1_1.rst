=================================
r12: release 1.1, make signoff
=================================

``make signoff`` ran in a fresh clone of commit ``0746c43`` with an empty
build folder and the locked limits beside it. It built the flow from
synthesis to GDS with the spare cells' stage, the hand-off views, ran the
whole sign-off on six cores and then the project's own checks, in 26
minutes. The routed and final DEF and the final netlist of the clone have the
same SHA-256 as those of the working build, and the sign-off's ``rebuilt``
check found the seven committed views equal to the fresh ones.

An earlier whole run on the working build, with the same layout, lost its
RTL check to an out-of-memory kill (``yosys exited with -9``) while the
metal-only change's checks ran beside it; the RTL check passed alone
afterwards (1,533 of 54,193 points on random cycles). Nothing else ran
beside the run in the clone, and the mutant check's survivor proof was
given the higher out-of-memory score.

Report lines
============

::

    PASS  rebuilt      7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS txs_sampler: 30 passed; not applicable: frozen, antenna,
                 levels, faults
    scan shift simulation: PASS (32 chains, 0 failures)
    reset X check: PASS (0 failures)
    layout figures: PASS (0 limits violated)

Then ``signoff run signoff/txs_sampler.toml --release`` in the same clone:

::

    PASS  rebuilt      7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS txs_sampler: 30 passed; not applicable: frozen, antenna,
                 levels, faults

It took 22 minutes on six cores, and its report marks it a release run. Its
figures equal those of the run before it.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``r09``)
     - Release 1.1
   * - setup slack, worst of both modes and three corners
     - +14.8 ps
     - +19.6 ps
   * - hold slack
     - +5.1 ps
     - +2.5 ps (FF, a luma bank's SRAM address)
   * - cell area, utilization
     - 13,721 um2, 69.95%
     - 13,972 um2, 70.74%
   * - placed cells
     - 85,836
     - 88,319 (1,072 spares and their ties)
   * - power on the workload at TT, 3 mW a SRAM
     - 58.6 mW (estimate)
     - 59.0 mW (estimate), leakage 1.78 mW
   * - static IR drop, VDD and VSS
     - 0.48%, 0.57% (estimate)
     - 0.48%, 0.57% (estimate)
   * - port register skew, SS
     - 9.7 ps
     - 10.9 ps (limit 37.0)
   * - clock slew, TT
     - 32.8 ps
     - 28.6 ps (limit 60)
   * - ``core_clk`` insertion, SS and FF (mean)
     - 304.0 ps, 172.6 ps
     - 306.2 ps, 174.3 ps
   * - routed wire
     - 608,008 um
     - 619,975 um
   * - SLVT share of logic cells
     - 17.4%
     - 15.1%
   * - synthesized cells
     - 72,918
     - 72,918 (72,906 in the size check)
   * - mutants
     - 29 of 30, 20 of 20 in control logic
     - 29 of 30, 20 of 20 in control logic
   * - coverage
     - lines 100%, branches 99.55%
     - lines 100%, branches 99.55%
   * - RTL check
     - 1,547 of 54,193 points on random cycles
     - 1,533 of 54,193 points on random cycles
   * - spare cells
     - none
     - 67 clusters, 938 spares, 134 ties; farthest cell from a free spare
       of each kind 22.2 um (rule 25)

The layout figures (``make layout-figures``) give the window file region's
group all inside (3,612 cells, the three spare clusters included), its
whole 160 um edge lined by lanes, and read-port slack of 33.5 to 54.0 ps at
SS. The spares took their place before global placement, which moved the
placement, and hold repair after the clock tree put in about 1,100 more
buffers than in 1.0; those paths were not traced.

What was run and what was not
=============================

Run: the flow from synthesis, the GDS merge, ``make views`` with the
workload's activity for the views' power, the whole sign-off (30 checks),
the scan shift simulation through all 32 chains, the four-state reset check,
the layout figures with the spare cells' reach, and the release run above.

Not run or not judged: the ``frozen``, ``antenna``, ``levels`` and
``faults`` checks have nothing to judge in this configuration (no frozen
table, no antenna rules in the kit, no hardened block, no planted fault).
The DRC deck drew 69 of 345 windows. The SRAM's typical-only Liberty makes
power, drop and the bank channels' paths estimates. The one surviving
mutant is that of release 1.0, a kernel code of 6 in place of 4 in a
gradient unit. The metal-only change is not part of this release; its own
sign-off is run ``r11``.
