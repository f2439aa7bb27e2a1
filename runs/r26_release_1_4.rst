=====================================================================
r26: ring strobe gate and slew-bounded recovery, both blocks laid out
=====================================================================

Three changes reach the layouts of both blocks, so both were laid out again
from synthesis and signed off whole, with the 8-lane metal-only change.

- The ring's shift and commit strobes are now ANDed with the ring
  synchronizer's asynchronously asserted output, as ``ring_out_shift`` and
  ``ring_out_commit`` already were. Before, the logic reset (the
  synchronizer's third flop) reached them one ``ring_clk`` edge after the
  pin fell, so a strobe at the first edge of a ring reset shifted the
  shadow (``ring_out_data`` changed in reset and the next block lost a
  byte) or started a commit of the uncommitted shadow. The ``reset_ring``
  run now ends with a commit strobe and a shift strobe, each at the first
  edge of a ring reset. On the RTL before the change it failed at 8 and 12
  lanes in both simulators::

      ERROR [16587.337 ns] ring: ring_out_data=f2, expected fb held in ring reset
      ERROR [16509.030 ns] request 187 tag 00bb: seen miss 0 tag 00bb data 27bff153...
      (115 lines "uses set 1 after an ignored commit strobe" at 8 lanes)

  With the change every run passes at 8 and 12 lanes in both simulators,
  and the six 4-lane runs of ``make bench-lanes`` pass.
- The recovery stage checked a change's slew only at the outputs around the
  cell, against the worst slew the design already had, and not at all for
  threshold swaps and hold buffer shrinks. That let the 12-lane layout of
  run ``r25`` end with net ``_041962_`` driven by a NOR2x1 of RVT (a NOR2x2
  of SLVT before the stage), whose two sinks the sign-off read at 324.9 and
  321.8 ps against 320 ps. Every step that changes a cell now reads the
  slew at every pin of every net on the cell before and after the change,
  and takes it back where a pin goes over 300 ps (the limit less 20 ps) and
  got worse. Once the changes are routed and extracted, the stage takes back
  the changes whose nets still break that bound and routes again. The stage
  reports give the worst slew of each mode and corner, and the flow gate
  fails a slew less than 10 ps inside the limit.
- The shift-mode constraints' comment on the reset pins now says where they
  go with ``test_mode`` high; the bounds are unchanged.

The sign-off configurations also name the reserved request bits one by one
(``req_data[40]`` to ``req_data[63]``) in the unread-input allowance, where
the globs ``req_data[4*]`` to ``req_data[6*]`` had also matched tag bits 4
to 6.

Layouts
=======

Both blocks were built from synthesis on this machine (``make final gds
views`` at each size, eight threads each on their own cores). The first
build of the new recovery stage ended with five wiring faults in the final
stage: its last slew round took one change back after the routing that
followed the round before. The stage now routes after every round that takes
a change back and ends on a round that finds nothing, and both blocks were
built again from the change stage's database. The recovery log of the
8-lane block::

    recover: slew bound 300.0 ps at every pin of a changed net
    recover: downsize       6897 changed, ... leakage 1.271 mW SS
    recover: swap          13408 changed, ... leakage 0.992 mW SS
    recover: round3            7 changed, ... setup 12.0 ps, hold 8.1 ps
    recover: 126 pins of changed nets over the slew bound of 300.0 ps, 8 changes taken back
    recover: 10 pins of changed nets over the slew bound of 300.0 ps, 1 changes taken back
    recover: 0 pins of changed nets over the slew bound of 300.0 ps, 0 changes taken back
    recover: worst slew 297.5 ps against the limit of 320.0 ps

and of the 12-lane block::

    recover: downsize      10124 changed, ... leakage 2.146 mW SS
    recover: swap          21648 changed, ... leakage 1.693 mW SS
    recover: round3           13 changed, ... setup 12.0 ps, hold 8.0 ps
    recover: 47 pins of changed nets over the slew bound of 300.0 ps, 14 changes taken back
    recover: 0 pins of changed nets over the slew bound of 300.0 ps, 0 changes taken back
    recover: worst slew 299.1 ps against the limit of 320.0 ps

The flow gate passed on both final layouts (45 passed, 0 failed), with the
worst slew at SS 297.5 ps at 8 lanes and 299.1 ps at 12 lanes (gate at 310
ps), and at 301.9 ps on the 8-lane metal-only change. It was seen to fail on
a copy of the 8-lane final reports with the worst slew at SS set to the
315.7 ps of run ``r25``, and on a copy with the slew line taken out of one
session's log.

Every port keeps its edge and layer; the pin order along each edge follows
the new placement, so the LEF and pin list of both blocks changed.

8-lane block
============

Three sign-off starts with the release bars came first. The first two
failed the crossings check, and each was stopped there, since the rest of a
whole run would have had to be repeated anyway::

    FAIL  crossings    5 of 6 items passed, 732 s
          fail reset/core_rst_n: ring_rst_n reaches u_cfg_ring.u_shadow_gate.u_icg.ENA, which is no flip-flop, ring_rst_n to u_cfg_ring.commit_request: stage 1 of 2 (u_cfg_ring.commit_request) must feed one flip-flop of its own clock and nothing else, ...
    FAIL  crossings    6 of 7 items passed, 485 s
          fail reset/core_rst_n: ring_rst_n to u_cfg_ring.out_shift_q: stage 1 of 2 (u_cfg_ring.out_shift_q) must feed one flip-flop of its own clock and nothing else, and feeds ring_out_shift

The reset scheme takes a raw reset only into synchronizer chains, and the
ring strobe gate brings the assertion of ``ring_rst_n`` to the shadow's clock
gate, the passed-on shift register and the commit request and frozen
registers by design. Those four now have a crossing entry of their own
(scheme other, functional mode, with its reason) ahead of the reset entry,
in the configurations of both blocks and of the change stage. The third
start passed every check but the record (53 minutes)::

    PASS  crossings    7 of 7 items passed, 145 s
    FAIL  record       19 of 20 items passed, 0 s
          fail excepted_endpoints: 5370, recorded as 5354 (within 0.02)
    SIGNOFF FAIL txs_sampler (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The sign-off writes its record only in a run without the release bars, so
the block was signed off again with ``make block-signoff LANES=8 RECORD=1``
(47 minutes), which wrote ``runs/signoff.csv``::

    PASS  structure    7 of 7 items passed, 66 s
          note: unread inputs that are listed: 24
    PASS  crossings    7 of 7 items passed, 145 s
    PASS  electrical   13 of 13 items passed
          slew/func/SS: 0 pins over; worst _095699_/A1 0.289 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 0.43271 %, drop/VSS 0.51843 % (at most 3)
    PASS  mutants      2 of 2 items passed
          all: 28 of 30 caught (2 others proved equivalent, 1 set aside); control: 20 of 20
    PASS  goals        7 of 7 items passed (power 54.769 mW at most 57, cell area 13449 um2 at most 13550)
    figures: ... synth_cells=72915 ... cell_area_um2=13449 wire_length_um=6.4495e+05 power_mw=54.769
             ... setup_slack_ns=0.016147 hold_slack_ns=0.005106 ... excepted_endpoints=5370
    SIGNOFF PASS txs_sampler: 29 passed; not applicable: frozen, antenna, levels, faults, record

The structure check's allowance now matches exactly the 24 reserved request
bits. ``make own-checks`` passed: the scan shift simulation (32 chains of at
most 568 flops, 17,691 scan flops), the reset X check, and the layout
figures with no target missed (``core_clk`` skew 35.7 ps at SS and 27.3 ps at
FF, SLVT 13.84%, M7 signal tracks 31.06%, 1,011 hold buffers).

12-lane block
=============

``make block-signoff LANES=12 RECORD=1`` (68 minutes) wrote the 12-lane
rows of ``runs/signoff.csv``::

    PASS  crossings    7 of 7 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 1930 s
          slew/func/SS: 0 pins over; worst u_back.u_out_buf.g_store[4].result[117]$_DFF_P_/D 0.2899 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1935 s
    PASS  ir           2 of 2 items passed, 2182 s
          drop/VDD 0.52657 %, drop/VSS 0.44457 % (at most 3)
    PASS  mutants      2 of 2 items passed
          all: 27 of 30 caught (1 others proved equivalent, 1 set aside); control: 20 of 20
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_mixed_edge_pct_of_peak=75 ... synth_cells=1.0543e+05 ... cell_area_um2=19195
             wire_length_um=1.0428e+06 power_mw=55.994 ... setup_slack_ns=0.012439 hold_slack_ns=0.007506
    SIGNOFF PASS txs_sampler_l12: 29 passed; not applicable: frozen, antenna, levels, faults, record

The electrical check, which failed on run ``r25``'s layout, passes in every
mode and corner, with the worst slew 30 ps inside the limit at SS; the two
pending rows of that miss were taken out before the run. The structure
check matched the 24 reserved request bits. The surviving mutants are those
of run ``r25`` (a kernel code, a bit of a window word offset sum in the
refill path, and the fill control's pending-word load held at 1).
``make own-checks LANES=12`` passed: the scan shift simulation (32 chains of
at most 744 flops, 22,980 scan flops), the reset X check and the layout
figures with no target missed (``core_clk`` skew 32.3 ps at SS and 26.2 ps
at FF, SLVT 14.97%, M7 signal tracks 33.68%, 1,545 hold buffers). The
synthesized netlist has 105,427 cells, 1,316 more than in run ``r25``, and
the 8-lane one 274 more, for an RTL change of two gate inputs in the ring;
where synthesis spent the difference was not traced.

8-lane metal-only change
========================

``make spare-eco-signoff SIGNOFF_FLAGS=--record`` laid the rehearsed change
onto the new 8-lane layout (6 gates, 2 flops and 1 rewired pin on the spares, 23 nets routed again) and signed it off::

    PASS  frozen       6 of 6 items passed, 158 s
          note: clock_tree: frozen.except allows 2 changes
    PASS  electrical   13 of 13 items passed, 1275 s
          slew/func/SS: 0 pins over; worst spare_17_oai21x1/A2 0.2938 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1277 s
    PASS  ir           2 of 2 items passed, 1546 s
    PASS  mutants      2 of 2 items passed, 2568 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=72845 ... cell_area_um2=13449 wire_length_um=6.4537e+05 power_mw=54.77
             ... setup_slack_ns=0.01613 hold_slack_ns=0.005106 ... excepted_endpoints=5378
    SIGNOFF PASS txs_sampler_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base layers, pins, pin order, outline and clock tree are unchanged
from the released layout. The worst slew at SS, 293.8 ps, is on a spare
cell that the change wired in; the stage that lays a metal-only change has
no slew bound of its own, and its flow gate read 301.9 ps against its 310 ps
bar. The run wrote the change's rows of ``runs/signoff.csv`` (44 minutes).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 lanes, ``r25``
     - 8 lanes, ``r26``
     - 12 lanes, ``r25``
     - 12 lanes, ``r26``
   * - sign-off verdict
     - PASS (release bars)
     - PASS (record run); FAIL on the record with the release bars
     - FAIL (slew of 2 pins at SS)
     - PASS (record run)
   * - worst slew at SS, sign-off
     - not kept
     - 289.0 ps
     - 324.9 ps (limit 320)
     - 289.9 ps
   * - setup, hold slack
     - +13.2, +5.7 ps
     - +16.1, +5.1 ps
     - +12.2, +7.1 ps
     - +12.4, +7.5 ps
   * - power on the workload
     - 54.758 mW
     - 54.769 mW
     - 56.01 mW
     - 55.994 mW
   * - standard-cell area
     - 13,484 um2
     - 13,449 um2
     - 19,193 um2
     - 19,195 um2
   * - synthesized cells
     - 72,641
     - 72,915
     - 104,111
     - 105,427
   * - IR drop, worst rail
     - 0.52%
     - 0.52%
     - 0.49%
     - 0.53%
   * - ``core_clk`` skew at SS (layout figures)
     - 29.2 ps
     - 35.7 ps
     - 29.9 ps
     - 32.3 ps

The parts of ``make test`` that read the new layouts were run on them here:
the flow gate on the 8-lane recovery stage (45 passed, worst slew 297.5 ps
at SS), ``make equiv`` (EQUIVALENT, 1,540 of 1,540 compare points), ``make
check`` (67 passed), the early sign-off of both blocks (SIGNOFF PARTIAL, 5
passed each) and ``make bench-lanes`` (every run passes at 4 and 12 lanes).

Not run: a clean-clone ``make signoff``, and a run with the release bars
after the record was written. The 4-lane RTL was run only in the testbench's
short runs (``make bench-lanes``).
