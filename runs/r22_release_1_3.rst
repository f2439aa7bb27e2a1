============================
r22: release 1.3, make signoff
============================

``make signoff RELEASE=1`` rebuilt both blocks from a clean clone of commit
``314ecbc``, which stood beside the lock with ``build/`` linked to an empty
folder. It ran the 8-lane block's whole sign-off with the release bars and
its own checks, the 8-lane metal-only change with its own sign-off, and the
12-lane block's whole sign-off with the release bars and its own checks.
``RELEASE=1`` adds ``--release`` to the two blocks' sign-offs, so each of
them is also the block's release run. The flow ran on eight threads
throughout. The 12-lane layout was built beside the 8-lane part of the run
(``make final gds views LANES=12`` in the same clone), so that its sign-off
found it up to date.

Both flows rebuilt the layouts of run ``r21`` byte for byte (the same
``6_final.def`` at each size), and every committed view equalled the one
just built.

8-lane block
============

The first attempt lost the RTL check's reader to memory (``yosys exited
with -9``; the kernel log shows the 17 GB reader killed while the 12-lane
views were being written beside the sign-off). ``make signoff RELEASE=1``
was started again in the same clone; the stages were up to date, and the
sign-off (six jobs, 31 minutes) passed every check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 1768 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=72641 die_area_um2=32641 core_area_um2=31843 cell_area_um2=13477
             wire_length_um=6.3167e+05 power_mw=54.635 period_ns=0.7407 setup_slack_ns=0.015563
             hold_slack_ns=0.005306 ...
    SIGNOFF PASS txs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks it a release run. The memory in use peaked at 44.3 GB of
47 during it. ``make own-checks`` passed: all 32 chains shifted, no control
output unknown after reset on the RTL and the netlist, and the layout
figures within every limit (1,117 hold buffers, limit 4,000) with the clock
skew as the one listed miss.

Metal-only change
=================

The rehearsed change was laid onto the rebuilt layout: six gates from the
spares and two spare flops, 22 nets routed again with every other net held.
Its sign-off (three jobs, about 59 minutes) passed every check::

    PASS  frozen       6 of 6 items passed, 195 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  rtl          7 of 7 items passed, 2017 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=71307 ... cell_area_um2=13477 wire_length_um=6.3201e+05
             power_mw=54.636 ... setup_slack_ns=0.016388 hold_slack_ns=0.005306 ...
    SIGNOFF PASS txs_sampler_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

12-lane block
=============

The 12-lane sign-off ran with the machine to itself (three jobs, 77
minutes; the memory in use peaked at 46.2 GB of 47) and passed every
check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 1820 s
    PASS  mutants      2 of 2 items passed, 4671 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_mixed_edge_pct_of_peak=75 ... bench_uncontended_latency_cycles=16
             synth_cells=1.041e+05 die_area_um2=40465 cell_area_um2=19172
             wire_length_um=1.0569e+06 power_mw=55.908 period_ns=0.7407
             setup_slack_ns=0.012509 hold_slack_ns=0.006822 ...
    SIGNOFF PASS txs_sampler_l12: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks it a release run. ``make own-checks LANES=12`` passed:
all 32 chains shifted, no control output unknown after reset, and the
layout figures within every limit (1,594 hold buffers, utilization 70.1%,
SLVT 14.6% of the logic cells) with the clock skew (41.8 ps at SS) as the
one listed miss.

Not covered
===========

The lock of this clone held the locked files of release 1.3. The test
command (``.ci/run``) was not run in this clone; it last ran in a fresh
clone of ``f21346f`` and of ``bbe210f`` (run ``r21``) and at the landing of
``e49cdc4``. Commit ``314ecbc`` differs from ``e49cdc4`` in the
``block-signoff`` target's release switch and in the wording of
``signoff/pending`` alone.
