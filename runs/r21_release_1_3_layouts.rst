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
     - +12.0 ps, +8.1 ps
   * - recovery: area, SS leakage before and after
     - 13,618.4 to 13,477.4 um2, 1.353 to 1.026 mW
     - 19,264.5 to 19,100.3 um2, 2.298 to 1.792 mW
   * - utilization after routing
     - 69%
     - 70%
   * - routed wire
     - 631,674 um
     - 1,039,789 um
   * - threshold mix (LVT, SLVT, RVT)
     - 22.3%, 12.7%, 65.0%
     - 24.9%, 15.3%, 59.8%
   * - ``scan_en`` settle at SS, FF (trees stage)
     - 423.1 ps, 277.9 ps
     - 461.8 ps, 317.5 ps
   * - flow gate
     - 41 passed, 0 failed
     - 41 passed, 0 failed

Both routed with no router violation. The 8-lane block's LEF and pin order
came out identical to release 1.2's.
