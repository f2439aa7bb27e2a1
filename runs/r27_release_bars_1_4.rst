====================================================
r27: release 1.4 with the release bars at both sizes
====================================================

Release 1.4 had been signed off in run ``r26`` by the runs that wrote the
record, and the sign-off applies the release bars only in a run that does
not record. This run applies them to the layouts of run ``r26``, which did
not change: no RTL, constraint or flow script that a layout reads changed
between commit ``740b46c`` and this run.

What changed before the runs:

- The ``reset_ring`` run of the testbench gained 24 commits of the other
  set, each cut by a ring reset whose first edge comes 1 to 8 ring cycles
  after the commit edge and samples a commit strobe, a shift strobe or
  both. After each cut the kept shadow is committed in the first permitted
  cycle and at least 20 results must then use it alone (the fewest seen
  were 306 at 8 lanes and 252 at 4). ``reset_ring`` now also runs at 4
  lanes (``make bench-lanes``), from cases that the model's generator
  writes for that lane count. The run's simulated time went from 16.7 to
  29.6 us at 8 lanes.
- The specification's section Flow control counts the direction queue's
  condition for ``req_ready`` in the next cycle. The design is unchanged.
- ``make gds``, the workload activity and ``make views`` now rerun on a
  change of their inputs' content, as the layout stages do, and not on
  their dates.

On the RTL before the strobe gate of run ``r26`` (``rtl/txs_cfg_ring.sv``
of release 1.3, in a scratch copy), the new part of ``reset_ring`` fails at
4, 8 and 12 lanes in both simulators, first at a shift strobe seven ring
cycles after the commit edge::

    ERROR [26235.337 ns] ring: ring_out_data=00, expected 7f held in ring reset
    ERROR [26322.910 ns] request 177 tag 00b1: seen miss 0 tag 00b1 data 892a...
    ERROR [28506.650 ns] 24 commits of a kept shadow, fewest 0 results on the committed set, at least 20 needed

At one to six ring cycles after the commit edge that RTL passes, since
the shadow is still frozen there and the freeze keeps the strobe out.

Sign-offs
=========

``make block-signoff LANES=8 RELEASE=1`` on commit ``ebd9a0b`` (the
testbench before the change above) ended in SIGNOFF PASS in 42 minutes,
with the record check that the release run of ``r26`` had failed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults

The first start of ``make block-signoff LANES=12 RELEASE=1`` on commit
``3ba5977`` (the new testbench) ran on three cores and was killed for
memory 14 minutes in: the kernel stopped a 23 GB process of the sign-off
while the RTL check's reader held 18 GB and two timing sessions 4.5 GB
each. On two cores the same run passed in 95 minutes, with the machine's
use peaking at 42.6 GB::

    PASS  electrical   13 of 13 items passed, 2777 s
          slew/func/SS: 0 pins over; worst u_back.u_out_buf.g_store[4].result[117]$_DFF_P_/D 0.2899 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 2780 s
    PASS  ir           2 of 2 items passed, 2951 s
          drop/VDD 0.52657 %, drop/VSS 0.44457 % (at most 3)
    PASS  bench        16 of 16 items passed, 2628 s
    PASS  coverage     3 of 3 items passed, 2384 s
          lines 100 %, 939 of 939; branches 99.592 %, 244 of 245
    PASS  mutants      2 of 2 items passed, 5677 s
          all: 27 of 30 caught (1 others proved equivalent, 1 set aside); control: 20 of 20
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_mixed_edge_pct_of_peak=75 ... synth_cells=1.0543e+05 ... cell_area_um2=19195
             power_mw=55.994 ... setup_slack_ns=0.012439 hold_slack_ns=0.007506
    SIGNOFF PASS txs_sampler_l12: 30 passed; not applicable: frozen, antenna, levels, faults

The Makefile now gives the 12-lane whole sign-off two cores. The 8-lane
block was then signed off again with the release bars on the same commit,
so that both release runs have the same testbench (43 minutes)::

    PASS  electrical   13 of 13 items passed, 1401 s
          slew/func/SS: 0 pins over; worst _095699_/A1 0.289 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 1764 s
          drop/VDD 0.43271 %, drop/VSS 0.51843 % (at most 3)
    PASS  coverage     3 of 3 items passed, 1258 s
          lines 100 %, 889 of 889; branches 99.561 %, 227 of 228
    PASS  mutants      2 of 2 items passed, 2566 s
          all: 28 of 30 caught (2 others proved equivalent, 1 set aside); control: 20 of 20
    PASS  goals        7 of 7 items passed (power 54.769 mW at most 57, cell area 13449 um2 at most 13550)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults

The figures of both blocks equal those of run ``r26``. The surviving
mutants are those of run ``r26``. ``make own-checks`` passed after each
block's run (scan shift simulation of 32 chains, reset X check, layout
figures with no target missed).

Synthesized cells
=================

Run ``r26`` left open why two gate inputs in the ring added 274 cells to
the 8-lane netlist and 1,316 to the 12-lane one. Both RTL versions were
synthesized again with the project's script, and the counts repeat
(72,653 and 72,927 cells at 8 lanes by the synthesis log's count, 104,111
and 105,439 at 12). Every register keeps its name, but the cell of 1,040
registers changes at 8 lanes (1,675 at 12), none of them in the
configuration unit::

    unit              registers whose cell changed, 8 lanes   12 lanes
    lanes             582 of 3,696                            802 of 5,592
    gradient units    319 of 1,448                            478 of 2,172
    result buffer       1 of 3,605                            209 of 5,205
    chroma fetch       68 of 1,960                             46 of 2,513
    window file        28 of 805                               72 of 841

The logic cells are remapped across the whole netlist (at 8 lanes 1,137
more LVT cells, 661 fewer RVT and 202 fewer SLVT), and the synthesis
estimate's worst path moved from the window select to a lane's product at
8 lanes and from a lane's product to a gradient unit at 12. The growth is
the timing-driven mapping's different outcome on an unchanged datapath,
not logic of the change.

8-lane metal-only change
========================

The testbench's change reaches the change stage's copy of the sources, so
``make spare-eco-signoff`` on commit ``13a6408`` laid the rehearsed change
onto the 8-lane layout again (the same 6 gates, 2 flops and 1 rewired pin
on the spares; flow gate 45 passed, worst slew at SS 301.9 ps against 310)
and signed it off with its normal bars in 43 minutes::

    PASS  frozen       6 of 6 items passed, 172 s
    PASS  electrical   13 of 13 items passed, 1180 s
          slew/func/SS: 0 pins over; worst spare_17_oai21x1/A2 0.2938 ns (at most 0.32)
    PASS  bench        16 of 16 items passed, 1463 s
    PASS  mutants      2 of 2 items passed, 2556 s
          all: 28 of 30 caught (2 others proved equivalent, 1 set aside); control: 20 of 20
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs_sampler_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of run ``r26``.

Not run
=======

A clean-clone ``make signoff``. The strobes in ring reset are sent only at
a reset's first edge, and a commit strobe at the first edge of a reset
that cuts a commit cannot be seen at the ports (README, What is open).
