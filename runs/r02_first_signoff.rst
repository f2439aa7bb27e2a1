=============================
r02: first whole sign-off run
=============================

The first whole run of ``signoff run signoff/txs_sampler.toml`` on the routed
block (final stage with ECO, GDS merged) was meant to list every miss. Timing,
placement, routing, the grid, LVS, the bench, coverage and mutants passed.
Nine checks failed.

Report lines
============

::

    FAIL  structure    5 of 7 items passed
            fail loop: 5 combinational loops not listed ... (port_buffer_79)
            fail drivers: 5 nets with drivers that can fight ...: fill_ready,
                 out_valid, req_ready, ring_out_commit, ring_out_shift
    FAIL  equiv        4 of 7 items passed
            fail loops: only in the final netlist: the loop through fill_ready, ...
    FAIL  crossings    5 of 6 items passed
            fail reset/core_rst_n: core_rst_n reaches
                 u_fill_ctrl.g_entry[0].u_entry_gate.u_icg.ENA, which is no
                 flip-flop ... and 15 more
    ERROR power / ir   the workload test=workload fails on the final netlist:
            ERROR [30.710 ns] port: fill_ready not up 8 edges after reset
    FAIL  gatesim      12 of 24 items passed (every run on the final netlist)
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 257 of 'Max. vertical width of M6 : 640nm'
            fail rule/V7.M7.EN.1: 74 of 'Min. enclosure of V7 by M7 ...'
    ERROR record       runs/signoff.csv has no row for txs_sampler

Causes and fixes
================

- Loops, drivers, equivalence, gate simulation, power and IR had one cause.
  The flow's port buffer on an output left the port's name on the inner net,
  and the netlist that the sign-off writes from the layout joined that net to
  the port. The flow now keeps the port's name on the net at the pin.
- An earlier partial run had found the raw ``core_rst_n`` reaching 271 points
  through the reset synchronizers' asynchronous clear. The logic now takes its
  reset from a third, plain synchronizer flop, and test mode holds the logic
  out of reset instead of passing the pin. This run still found 18 clock-gate
  enables reached, through the gated ``req_ready`` and ``fill_ready`` that the
  acceptance logic read. The logic now accepts by the ready register and its
  own reset.
- The DRC markers sit on the via stacks from the M5 straps to M8, which cross
  M6 and M7 where no strap exists. This is left to the grid's redesign.
- The synchronizer list for the scan swap missed the reset synchronizers once
  they had a parameter, so their third flop was swapped for a scan flop. The
  synthesis script now matches renamed modules.

Figures
=======

Setup slack +17.9 ps and hold slack +2.1 ps over both modes and the three
corners, 13,826 um2 of cells, 70.0% utilization, ``core_clk`` skew 30.8 ps.
Power and IR drop were not measured.
