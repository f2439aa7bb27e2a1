===============================================
r15: clock tree, hold repair and power trials
===============================================

Run ``r13`` traced the hold buffers of release 1.1 to four causes: the
SRAMs' 50 ps input hold (878 buffers on 833 pins), scan links that cross
from one clock branch to another (2,356), port paths against late gated
registers (253), and padding past the margin that no corner needed (3,722).
It also found that the layout figures' skew of 70.3 ps at SS is 27.1 ps of
spread between the clock arrivals and 43.2 ps of the 5% derates, which the
measure counts on both sides of an insertion delay of about 300 ps. This
record keeps the trials that decided the flow of release 1.2. Each trial ran
one stage script, or the stages from the clock tree to the final stage, in
a build folder of its own on the placement of release 1.1 (``r12``), unless
it says otherwise. None of them is a sign-off run: power is the sign-off's
``power`` check alone (``signoff run ... --only power``), and skew is the
layout figures' measure (latest late arrival less earliest early arrival of
the register clock pins) taken at the clock tree stage on placement
estimates, or on the final wires where marked.

Clock tree
==========

.. list-table:: ``core_clk`` at SS by tree, clock tree stage
   :header-rows: 1

   * - Trial
     - Tree's own report, ps
     - Late arrivals, ps
     - Skew, ps
     - Hold buffers of the stage
   * - release 1.1 tree
     - 291.7 to 313.7, skew 21.9
     - 306.3 to 329.4
     - 67.0
     - 4,850
   * - ``-max_skew 10``
     - 318.1 to 336.1, skew 18.0, depth 7 to 9
     - 333.9 to 353.0
     - 65.0
     - 3,900
   * - clock gates sized up to ICGx4
     - 264.4 to 293.7, skew 29.3
     - 276.7 to 308.4
     - 69.3
     - 4,440
   * - ICGx4, tree without timing (``-no_timing``)
     - 305.9 to 324.2, skew 18.3
     - 321.0 to 340.3
     - 60.1
     - 4,863
   * - ICGx4, ``-no_timing -max_skew 20``
     - 317.7 to 341.5
     - 333.4 to 358.5
     - 67.4
     - 4,680
   * - ICGx4, BUFx16f and BUFx24 allowed, BUFx24 root
     - 224.8 to 254.6, skew 29.8
     - 236.0 to 267.4
     - 64.6
     - 3,049
   * - ICGx4, SLVT clock buffers and gates
     - 254.4 to 282.0, skew 27.6
     - 266.8 to 296.0
     - 66.1
     - 4,265

Every tree that the tree builder balances harder comes out deeper and
later, so the derates' share grows by as much as the spread shrinks. The
lowest insertion delay (the BUFx24 root) still left 64.6 ps. The skew target
of 40 ps is therefore not met by this measure: with the derates at 5% on
each side, an insertion delay of 250 ps alone costs about 25 ps, and none of
these trees came under 20 ps of spread. The flow keeps the stock builder
with the clock gates sized up to ICGx4, which removes the buffer that the
tree had put behind every x1 gate, one level and about 25 ps at SS.

Hold
====

The trials below build on the ICGx4 gates.

.. list-table:: Hold endpoints and buffers
   :header-rows: 1

   * - Trial
     - Endpoints under the margin after the tree
     - Hold buffers, all stages
   * - ICGx4 alone
     - 1,253 (178 D, 354 SI, 721 SRAM inputs)
     - 4,440 at the tree
   * - SRAM clock gates hung on their channels' input gate nets
     - 624 (226 D, 353 SI, 45 SRAM inputs)
     - 3,003 at the tree
   * - and the chains stitched again by clock leaf
     - 517
     - 1,191 at the tree, 1,345 at routing, 3 at the ECO
   * - and routing pads only the ends that miss the margin
     - 517
     - 1,191 at the tree, 16 at routing, 3 at the ECO

The routing stage's 1,345 buffers came from the repair's own padding of
ends that meet the margin narrowly (RSZ-9495, 1,377 endpoints, "against
coupling and variation"), which the sign-off's extraction does not add. With
``-hold_missed_only`` it pads only the ends under the 3 ps margin; the
engineering change stage then found the extracted hold at -7.1 ps on three
ends and repaired them to +3.9 ps. On the full flow with the 1.2 RTL (run
``exp`` below) the clock tree stage put in 1,236 hold buffers, routing 7 and
the ECO 3, 1,246 in all against 7,230 in release 1.1.

The same run first ended 0.6 ps short of hold at FF in the final reports,
on scan input ports into the first flop of a chain: the ECO stage timed
them 4.8 ps better than the final reports, because it read the constraints
before extraction, and the port delays hang on the register nearest the
clock's mean arrival, which the extracted tree moves. The ECO stage now
reads the constraints again on the extracted wires; it then found -5.7 ps,
repaired it to +3.4 ps, and the final reports gave +3.5 ps.

Power
=====

.. list-table:: Sign-off power on the workload, TT, 3 mW a SRAM added
   :header-rows: 1

   * - Trial
     - power_mw
     - Note
   * - release 1.1 (``r12``)
     - 58.99
     -
   * - SRAM clocks hung, chains by leaf, hold padding off
     - 58.712
     - 1.1 placement
   * - and leaves of up to 40 clock pins
     - 58.512
     - 1.1 placement; cell area 45 um2 less
   * - repair priced by a random power test at the tree stage
     - 58.631
     - against 58.712; not kept, repair three times slower
   * - 1.2 RTL with the clock gates, trees stage, full flow (``exp``)
     - 57.775
     - design area 22,106 um2, SLVT 18.9%
   * - the same, SLVT scan flops barred from repair
     - 57.738
     - not kept, area 127 um2 more
   * - the same, placement priced by a random power test
     - 57.740
     - not kept, area 111 um2 more
   * - the same, non-default rules on every clock level above the leaves
     - 57.733
     - not kept
   * - every LVT and SLVT flop of ``exp`` swapped to RVT, timing ignored
     - 57.48
     - a bound, not a layout

On ``exp`` the power trace (``make trace`` on its sign-off power folder)
gives 45.68 mW to the SRAMs (36 of it the added charge), 2.34 mW to the clock
tree buffers (3.13 in 1.1), 3.15 mW to the flops' clock pins (3.70), 2.87 mW
to other logic, 2.13 mW to the flops' data and 1.25 mW to repair buffers.
Of the clock tree, 96 buffers that run every cycle, the trunk to the 150
clock gates and the 83 flops without a gate, draw 1.01 mW. The registers
that a clock only on change would save most on (the luma banks' read data,
the lanes' coefficients and taps, the gradient steps) are loaded once for
each request, and their words repeat because the workload's content does.

What was not run
================

No whole sign-off ran on these trials, and the skew of the trials is taken
on placement estimates. The power figures of a trial are from one run each;
the differences under 0.1 mW are within what a different placement moves.
