=======================================
r13: trace of the release 1.1 layout
=======================================

``make trace`` ran on the released layout of run ``r12``, with
``TRACE_LAYOUT`` and ``TRACE_SIGNOFF`` pointed at that run's build folder
and its sign-off folder, on two cores in under a minute. It reads the final
database with the final stage's parasitics of SS and FF, one layout session
for each corner, and the clock tree stage's database on wires estimated from
the placement. It also reads the sign-off's timing tables, power table and
workload activity, and the kit's TT Liberty files. Nothing was rebuilt and no
sign-off check ran, so every figure below belongs to the layout of ``r12``.
The tables are written to ``build/trace`` (``hold.txt``, ``clock_SS.txt``,
``clock_FF.txt``, ``power.txt``) with a line for every hold endpoint in
``hold_endpoints.tsv``.

Hold buffers
============

The layout holds 7,230 hold buffers in front of 6,315 endpoints. The clock
tree stage put in 4,850 of them, the routing stage 2,379 and the
engineering change stage one. For each endpoint the trace times the worst
hold path at each corner and subtracts the delay that its hold buffers add.
Where the rest falls under the hold margin of 3 ps (``flow/config.tcl``),
that corner needed the buffers. The subtraction is an estimate, because
taking a buffer out also changes the load and the slew of the cell before
it. A buffer that serves several endpoints takes the corner and the cause of
the one that needed it most.

.. list-table:: Hold buffers by stage and by the corners that needed them
   :header-rows: 1

   * - Stage
     - Buffers
     - FF
     - SS and FF
     - SS
     - Neither
   * - clock tree
     - 4,850
     - 2,312
     - 294
     - 0
     - 2,244
   * - routing
     - 2,379
     - 779
     - 122
     - 0
     - 1,478
   * - engineering change
     - 1
     - 0
     - 1
     - 0
     - 0
   * - all
     - 7,230
     - 3,091
     - 417
     - 0
     - 3,722

The fast corner needs nearly all of them, and no endpoint needs buffers at
SS alone. Half of the buffers (3,722) sit on endpoints that meet the margin
at both corners without them on the final wires. Timed on its own placement
estimates, the clock tree stage did not need 2,215 of its 4,850 buffers
either (1,940 of them padding on the final wires too), so most of the
padding is the repair's own. The clock tree and routing stages let the hold
repair keep slack in hand at endpoints that already meet the margin, while
the engineering change stage pads only the endpoints that miss it. The
routing stage found 44 endpoints under the margin and put in 2,347 hold
buffers, and 1,478 of its buffers now sit on endpoints that need none. The
smallest hold cell, where it stands alone before an endpoint, adds a
median 16.4 ps at FF and 36.0 ps at SS, so even a needed buffer overshoots. The padding costs 3,715 ``HB1xp67`` and 7
``HB2xp67`` cells and 39.5 uW on the workload.

.. list-table:: Causes (medians at the corner that needed the buffers, ps)
   :header-rows: 1

   * - Cause
     - Buffers
     - Endpoints
     - Nominal skew
     - Effective skew
     - Slack without
     - Chain delay
     - Slack now
   * - SRAM hold time
     - 878
     - 833
     - -0.8
     - 10.0
     - -21.2
     - 46.9
     - 25.4
   * - scan chain order
     - 2,356
     - 1,628
     - 3.4
     - 20.3
     - 0.7
     - 24.3
     - 20.9
   * - clock skew over 10 ps
     - 253
     - 227
     - 20.5
     - 20.9
     - -16.0
     - 41.9
     - 25.6
   * - fast corner derates
     - 21
     - 18
     - 6.7
     - 26.1
     - 1.8
     - 29.0
     - 29.6
   * - other
     - 0
     - 0
     -
     -
     -
     -
     -
   * - padding past the margin
     - 3,722
     - 3,609
     - 0.5
     - 16.3
     - 6.4
     - 16.4
     - 23.2

Skew is the capture clock's arrival less the launch clock's. The nominal
skew takes each pin's arrival halfway between its early and late arrival,
and the effective skew is what the hold check sees, the capture's late less
the launch's early arrival plus the common path's pessimism removal. The
causes are decided in the order of the table:

- **SRAM hold time.** 833 SRAM inputs (742 write data, 71 address, 12 chip
  enable and 8 write enable pins in ``hold_endpoints.tsv``). The SRAM view
  asks for 50 ps of hold. With the 8 ps hold uncertainty and about 10 ps of
  effective skew that is more than the bank register's clock-to-output and
  the inverter behind it give at FF. The SRAM clock sits within 9 ps
  (nominal) of its bank's input registers, so the SRAM's own requirement is
  the cause. The SRAM view is typical only, so these figures are estimates.
- **Scan chain order.** Scan inputs whose launch and capture flops sit on
  different leaf nets or under different clock gates. The chains are
  stitched by location stripes, so 10,383 of the 17,683 scan links join
  flops under different clock gates. Every scan link with hold buffers but
  44 is such a link (29 under one gate, 15 from scan ports), and the 5,096
  links on one leaf net carry none. The nominal skew across two gates is
  small, but the clock paths below the gates are not shared, so the 5%
  derates pull them apart by about 17 ps at FF. A flop's output straight
  into the next scan input has no room for that.
- **Clock skew over 10 ps.** Capture later than launch by more than 10 ps
  (nominal), about the 8 ps hold uncertainty and the 3 ps margin that a path
  without logic has to spare. 205 of the 227 endpoints start at input
  ports: ``fill_data``, ``fill_addr`` and ``fill_cmd`` into the fill entries
  (156), ``req_data`` into the request input (40) and the ring inputs (9).
  Their minimum input delay of 0 is counted from the mean clock arrival,
  while their capturing registers sit under gated branches about 21 ps
  later at FF. These need buffers at SS as well. The other 22 are the fill
  control's luma data into the luma banks' write data registers.
- **Fast corner derates.** 18 short paths, mostly within the request pipe
  stages and from the read schedule to the lanes, with a nominal skew under
  10 ps, that would meet the margin without the derates' share of the
  effective skew.
- **Padding past the margin.** Endpoints that meet the margin at both
  corners without their buffers, described above.

The threshold of 10 ps moves endpoints between scan chain order, clock skew
and the derates. Of the endpoints that needed buffers, SRAMs left out, 768
have a nominal skew over 5 ps, 339 over 10, 203 over 15 and none over 30.

.. list-table:: Scan links by the clock branches at their two ends, FF
   :header-rows: 1

   * - Branches
     - Links
     - With hold buffers
     - Hold buffers
     - Median slack, ps
   * - other clock gate
     - 10,383
     - 4,760
     - 5,585
     - 20.1
   * - same leaf net
     - 5,096
     - 0
     - 0
     - 25.3
   * - same gate, other leaf
     - 2,172
     - 29
     - 29
     - 24.5
   * - from a scan port
     - 32
     - 15
     - 23
     - 26.0

On the 6,315 endpoints the sign-off's functional and shift modes give the
same hold slack at SS and at FF (7 differ at TT). The hold check compares
one clock edge, so the shift period does not enter, and holding
``scan_en`` at either value leaves the scan input's check on. With the
sign-off's own parasitics less the flow's chain delays, 2,988 endpoints
would fall under the margin at FF and 366 at SS, against 2,706 and 317 on
the flow's parasitics.

.. list-table:: Units with the most hold buffers
   :header-rows: 1

   * - Start and end unit
     - Buffers
     - Endpoints
     - Main causes
   * - within the result buffer stores
     - 1,104
     - 1,001
     - padding 766, scan order 338
   * - within the configuration sets
     - 992
     - 815
     - padding 546, scan order 446
   * - luma bank registers to SRAM
     - 617
     - 572
     - SRAM 614
   * - within the fetch queues
     - 553
     - 501
     - padding 374, scan order 179
   * - fill control luma to luma banks
     - 310
     - 232
     - padding 187, scan order 104
   * - chroma bank registers to SRAM
     - 264
     - 264
     - SRAM 264
   * - read schedule to lanes
     - 210
     - 177
     - padding 157, scan order 49
   * - within the gradient units
     - 205
     - 165
     - scan order 121, padding 84

Clock tree
==========

The layout figures' skew of ``core_clk`` is the latest late arrival less
the earliest early arrival over its 17,026 register and SRAM clock pins.
Most of it is the derates: the latest pin's own early and late arrivals
differ by 45 ps at SS.

.. list-table:: ``core_clk`` at its register and SRAM clock pins, ps
   :header-rows: 1

   * - Corner
     - Earliest early
     - Latest late
     - Skew
     - Middle arrivals
     - Nominal skew
     - Derates' share
   * - SS
     - 252.1
     - 322.4
     - 70.3
     - 273.1 to 300.2
     - 27.1
     - 43.2
   * - FF
     - 142.5
     - 186.9
     - 44.4
     - 153.5 to 174.6
     - 21.0
     - 23.3

No single branch sets the skew. Taking out the gated branch with the
latest pins lowers it by 0.4 ps at SS and 1.8 ps at FF, and the one with the
earliest pins by 1.0 and 0.8 ps. At SS the pins within 5 ps of the latest
hang under the luma banks' input gates (the write data registers), the fill
control's luma gates and the fetch queues, and those within 5 ps of the
earliest under the result buffer stores, the lanes and the request pipe
stages. At FF the result buffer stores join the late end, and the lanes
fill the early end with 1,246 of its 1,996 pins. Every pin is 6 or 7 cells from the port,
and all but 267 flops hang under one of the 133 clock gates of
``core_clk``.

.. list-table:: Tree levels of ``core_clk``
   :header-rows: 1

   * - Level
     - Nets
     - Routed wire, um
     - Sinks
     - Cells driven
   * - 0 (port)
     - 1
     - 75
     - 0
     - BUFx12 1
   * - 1
     - 1
     - 166
     - 0
     - BUFx12 3, BUFx8 1, BUFx4 1
   * - 2
     - 5
     - 461
     - 0
     - BUFx12 11, BUFx8 9, BUFx4 7
   * - 3
     - 27
     - 1,153
     - 0
     - BUFx12 2, BUFx8 14, BUFx4 35, ICGx1 66
   * - 4
     - 117
     - 267
     - 0
     - BUFx12 66, BUFx8 4, BUFx4 25, ICGx1 48
   * - 5
     - 143
     - 6,778
     - 0
     - BUFx12 233, BUFx8 213, BUFx4 40, ICGx1 19
   * - 6
     - 505
     - 21,353
     - 7,660
     - BUFx12 48, BUFx8 420, BUFx4 137
   * - 7
     - 605
     - 16,069
     - 9,366
     -

The routed clock wire of ``core_clk`` is 46,322 um. Each SRAM hangs under a
gate of its own. At FF its clock pin arrives between 3 ps before and 9 ps
after the mean middle arrival of its bank's input registers, and its late
arrival stands 20 to 35 ps after their earliest early arrival, which is the
effective skew that the SRAM inputs meet.

Power
=====

The sign-off's power table at TT on the workload, with 3 mW added for each
of the 12 SRAMs, is 58.99 mW. The trace sorts every instance into a group by
its name and cell. The flops' clock pins are an estimate. For each flop the
trace reads the internal power groups of its ``CLK`` pin from the kit's TT
Liberty file of its threshold flavour at a 20 ps slew, and weights each
group by the chance of its condition, from the workload duties of the flop's
pins as independent signals. It adds the groups of both supply pins and
multiplies by the clock pin's toggle rate. On the 639 clocked flops whose D
and Q never toggle, where the clock pin is all of the internal power, the
estimate comes to 0.978 to 1.035 times the table's internal power (median
0.999). The groups add up to the sign-off's own split: clock 3.24 mW,
sequential 5.80, combinational 4.27 and SRAMs 45.68.

.. list-table:: Power by group on the workload at TT
   :header-rows: 1

   * - Group
     - Cells
     - Power, mW
     - Share
   * - SRAMs, 36.0 mW of it added
     - 12
     - 45.677
     - 77.4%
   * - flop clock pins (estimate)
     - 17,697 flops
     - 3.702
     - 6.3%
   * - clock tree buffers, with the clock nets
     - 1,320
     - 3.131
     - 5.3%
   * - combinational logic
     - 53,718
     - 2.912
     - 4.9%
   * - other sequential (the flops less their clock pins)
     - 17,697
     - 2.100
     - 3.6%
   * - repair buffers
     - 6,281
     - 1.175
     - 2.0%
   * - hold buffers
     - 7,230
     - 0.116
     - 0.2%
   * - clock gates
     - 134
     - 0.108
     - 0.2%
   * - logic rebuilt by repair
     - 867
     - 0.069
     - 0.1%
   * - spares and physical cells
     - 319,566
     - 0
     - 0

The clock tree and the flops' clock pins together take 6.9 mW, 30% of the
22.99 mW outside the SRAMs. By the layout picture's units the lanes take
3.41 mW (1.37 mW of it at flop clock pins), the gradient units 1.62, the
bank registers 0.70, the chroma fetch 0.68 and the read schedule 0.52.

390 flops are clocked every cycle. 267 of them have no clock gate (0.435 mW
at their clock pins) and 123 hang under gates that stay open on the
workload (0.196 mW), 96 of them the fetch's ``stored_address`` under its
head gate, whose Q changes in 2.7% of cycles. The other flops see a clock
edge in under half of the cycles.

.. list-table:: Registers with the most clock edges for each change of Q
   :header-rows: 1

   * - Register
     - Flops
     - Edges a cycle
     - Q changes a cycle
     - Clock pin power, uW
     - Saved with a clock on change, uW
   * - ``u_back.u_fetch.stored_address[*]``
     - 96
     - 1.00
     - 0.027
     - 154
     - 150
   * - ``g_luma_bank[*].u_bank.write_data_q[*]``
     - 512
     - 0.20
     - 0.017
     - 158
     - 144
   * - ``g_luma_bank[*].u_bank.read_data[*]``
     - 480
     - 0.16
     - 0.024
     - 138
     - 118
   * - ``g_gradient[*].u_gradient.step_v_q[*]``
     - 240
     - 0.16
     - 0.031
     - 109
     - 89
   * - ``u_back.g_lane[*].u_lane.tap_coefficient[*]``
     - 256
     - 0.21
     - 0.041
     - 105
     - 85

The saving is the clock pin power times the share of edges that find Q
unchanged, summed over the register groups with four or more edges for
each change: 1.78 mW in all. It counts only the flops' clock pins. The
leaf nets and buffers that a finer gate would also stop are left out, and so
is the power of the gates that it would add.

What was run and what was not
=============================

Run: ``make trace`` on the ``r12`` layout, with the hold and clock sessions
at SS and FF, the clock tree stage's sessions at SS and FF, and the power
split. A session with both corners loaded at once, as the flow's repair
loads them, was tried while the scripts were written; it agreed with the
one-corner sessions except on about 250 endpoints. Input port paths moved
by about 1 ps, and some 40 register paths, the worst into the fill
control's chroma data, by up to 45 ps at SS. That session is not kept, and
the tables use one corner a session.

Not run: no layout was built and no sign-off check ran. The routing
stage's own view of its hold buffers (its global routing estimate) is not
reproduced, so only the clock tree stage's buffers are compared with their
stage. The layout sessions trace SS and FF only; the sign-off's TT slack is
in the per-endpoint table but decides nothing. ``ring_clk`` is not traced.
The slack without buffers, the nominal skew, the flop clock pin power and
the savings are estimates, made as described above, and the SRAM figures
rest on the typical-only SRAM view.
