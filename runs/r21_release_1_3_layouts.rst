==============================================================
r21: both blocks through the shared flow with the new margins
==============================================================

Release 1.3 lays out the 12-lane block (run ``r19``) and changes the flow
that both blocks share: the port paths keep a boundary margin, hold repair
and recovery keep 8 ps (run ``r20``), and the clock tree stage can lend
clock time to a short input port path. This record follows the layouts of
both blocks to the final stage, the failures on the way, and the fixes.

First 12-lane layout
====================

The first full flow at 12 lanes (hold margin 3 ps, port margin 10 ps)
routed with no router violation and 1,019,640 um of wire, and left -8.4 ps
of setup on global-route wires. The change stage brought the extracted
setup to +6.1 ps, short of its 12 ps aim, and the recovery stage then ended
below the flow's 5 ps margin after six rounds::

    recover: round6  12 changed, 123114 cells, area 19028.6 um2, setup 3.6 ps, hold 3.6 ps
    Error: recover: setup 3.6 ps or hold 3.6 ps misses the flow's margin after 6 rounds

The worst path ran from ``fill_cmd[1]`` to ``u_req_in.ready_q``, the
request port's ready register, which a tag command holds. Its logic takes
about 210 ps from the pin, 56 ps of it in the port buffer behind the 80 ps
edge, and the register's clock arrives about 16 ps ahead of the tree's mean
while the port budget counts from the mean. Repair had no cell left to
size. The register's own paths kept 82 ps (to ``req_ready``) and more.

Fix: the clock tree stage now finds the registers that capture an input
port path still short of the setup margin after its repair, and gives each
whose launched paths keep at least 60 ps one more buffer on its clock pin.
At 12 lanes only ``u_req_in.ready_q`` qualified::

    cts: clock of u_req_in.ready_q$_SDFF_PP0_ delayed by one BUFx4_ASAP7_75t_L, its port path short by 4.5 ps

After the change stage that path kept 25.0 ps, and the worst path became
a gradient unit's own at 11.6 ps. At 8 lanes no port path qualified.

Port hold
=========

With the port margin in place the 8-lane final report, which reads the
constraints with their driver, found 58 input port hold ends short::

    FAIL slack hold/func/FF: worst -4.8 ps, total -58.3 ps
    Startpoint: fill_addr[2] (input port clocked by core_clk)
    Endpoint: u_fill_ctrl.g_entry[0].address_q[2]$_DFF_P_

The repair stages had timed those paths with the 80 ps edge, which arrives
later than the driver's and hid the misses. Fix: the flow's constraints keep
the 80 ps edge for setup only and give hold a step edge, which no driver
beats.

Recovery at 12 lanes
====================

With the hold margin at 8 ps, the 12-lane recovery stage removed 1,085 hold
buffers on estimated wires, each judged against its pin's offset from the
extracted slack. Routed, the result missed both margins, and the round that
took changes back ended in a router fault::

    recover: hold_buffers  1085 changed, 123702 cells, area 19030.3 um2, setup -94.4 ps, hold 2.1 ps
    recover: extracted setup -33.6 ps, hold -12.9 ps
    recover: round 1, 3097 changes taken back, 19 buffers restored so far, then setup -7.1 ps and hold -12.9 ps
    Error: recover: 1 wiring faults after routing

At 8 lanes the same removal (1,010 hold buffers) came back to its margins
in two rounds. The 12-lane block has 1.6 times the wire of the 8-lane one
in 1.24 times the core, so the routed wires of the changed nets stray
further from the estimate. Fix: ``flow/config_l12.tcl`` leaves the buffer
removal out, and the 12-lane recovery downsizes and swaps thresholds only.
The 12-lane block has no area or power goal.

Result
======

.. list-table:: Final stage, flow's own reports (SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - 8 lanes
     - 12 lanes
   * - setup, hold slack, functional mode
     - +12.1 ps, +8.1 ps
     - +7.2 ps, +8.0 ps
   * - recovery: area, SS leakage before and after
     - 13,618.4 to 13,477.4 um2, 1.353 to 1.026 mW
     - 19,327.6 to 19,172.4 um2, 2.194 to 1.803 mW
   * - utilization after routing
     - 69.2%
     - 70.1%
   * - routed wire
     - 631,674 um
     - 1,056,934 um
   * - threshold mix (LVT, SLVT, RVT)
     - 22.3%, 12.7%, 65.0%
     - 26.0%, 14.6%, 59.4%
   * - ``scan_en`` settle at SS, FF (trees stage)
     - 423.1 ps, 277.9 ps
     - 482.1 ps, 324.7 ps
   * - flow gate
     - 41 passed, 0 failed
     - 41 passed, 0 failed

Both routed with no router violation. The 8-lane block's LEF and pin order
came out identical to release 1.2's. The 12-lane column is the final
12-lane layout, after the luma carry's change and the change stage's fix
below: its synthesis gives 104,111 cells and 16,145.6 um2, so the outline
fixed in run ``r19`` starts at 62.1%. On this layout no input port path was
short at the clock tree stage, so no clock buffer was lent. After the
change stage's fix the 8-lane block was built again from the change stage
on: its final DEF and netlist are byte-identical to the ones signed off
above.

Sign-off
========

The 8-lane block's whole sign-off on this layout (``signoff run
signoff/txs_sampler.toml -j 6 --record``) ended in SIGNOFF PASS::

    figures: ... cell_area_um2=13477 wire_length_um=6.3167e+05 power_mw=54.635 period_ns=0.7407
             setup_slack_ns=0.015563 hold_slack_ns=0.005306 ...
    SIGNOFF PASS txs_sampler: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst hold is +5.3 ps at FF, against +0.6 ps in release 1.2, so the
sign-off keeps the 3 ps that the flow's 8 ps margin aims to leave (run
``r20``). ``make own-checks`` passed: 32 chains shifted, no control output
unknown after reset, and the layout figures within every limit, with the
clock skew as the one listed miss.

The first 12-lane sign-off failed its crossings check::

    FAIL  crossings    5 of 6 items passed, 154 s
        fail reset/core_rst_n: core_rst_n to u_req_in.g_carry.chain_open: stage 1 of 2
        (u_req_in.g_carry.chain_open) must feed one flip-flop of its own clock and nothing else

The luma carry ended its chain on a tag command that it told from the
fill port's handshake, ``fill_valid & fill_ready``, and ``fill_ready`` is
gated by the reset synchronizer's asynchronously asserted output, so the
reset pin reached the ``chain_open`` register without a clock. The fill
control's own acceptance is qualified by the synchronous logic reset
instead; the carry now takes a tag command from it (``tag_accept`` of the
fill control). The difference lies in the one cycle after the reset pin
falls, where the logic reset clears the register at the next edge either
way, so the ports see no change. The 8-lane synthesized netlist is
byte-identical with this change.

The same run was then killed for memory at its tenth check: the sign-off's
own process held 25.8 GB when the kernel stopped it, while other jobs ran
beside it. The 12-lane sign-off therefore runs with the machine to itself.

Change stage timing
===================

The 12-lane layout after the carry's change reached the recovery stage
with -4.7 ps of setup, although the change stage had reported +9.7 ps at
its end::

    eco: extracted setup 9.7 ps, hold 8.1 ps
    recover: extracted setup -4.7 ps, hold 8.1 ps
    u_back.g_lane[6].u_lane.tap_cb[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  988.12  992.87   -4.74 (VIOLATED)

The change stage timed and repaired setup with ``scan_en`` and
``test_mode`` free, and the recovery stage, the final reports and the
sign-off hold them at 0, under which the scan flops take other setup arcs.
Release 1.2 had already moved the recovery stage to the held controls for
the same reason. Fix: the change stage now times and repairs setup with the
test controls held at 0, and hold with them free.

12-lane sign-off
================

On the final 12-lane layout the whole sign-off, run alone on the machine
(``signoff run signoff/txs_sampler_l12.toml -j 3 --record``, 78 minutes),
ended in SIGNOFF PASS::

    figures: bench_mixed_edge_pct_of_peak=75 ... bench_uncontended_latency_cycles=16 bench_peak_pct_of_peak=100
             synth_cells=1.041e+05 die_area_um2=40465 core_area_um2=39576 cell_area_um2=19172
             wire_length_um=1.0569e+06 power_mw=55.908 period_ns=0.7407 setup_slack_ns=0.012509
             hold_slack_ns=0.006822 ...
    SIGNOFF PASS txs_sampler_l12: 29 passed; not applicable: frozen, antenna, levels, faults, record

The crossings check passes with the carry's change. The static drop is
0.43% on VDD and 0.50% on VSS at 55.9 mW on the workload, with the typical
SRAM Liberty and 3 mW charged to each SRAM (an estimate). Coverage reached
100% of lines and 99.6% of branches, and the mutant check caught 27 of 30
and 20 of 20. ``make own-checks LANES=12`` passed: 32 chains of up to 744
flops shifted, no control output unknown after reset, and the layout
figures within every limit, with the clock skew (41.8 ps at SS) as the one
listed miss.

Not run in this record: ``make signoff`` from a clean clone, the
``--release`` runs of either block, and the 8-lane metal-only change's
sign-off on the new layout.
