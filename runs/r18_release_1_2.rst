=============================
r18: release 1.2, make signoff
=============================

``make signoff`` rebuilt the block from a clean clone, then ran the whole
sign-off, the project's own checks and the rehearsed metal-only change with
its own sign-off (six cores for each sign-off, eight threads for the flow).
It was run twice.

First clone, commit ``0187455``
===============================

The clone stood in a folder without the lock beside it, so the lock check
had nothing to compare (N/A). The flow rebuilt the layout of run ``r17``
byte for byte (the same ``6_final.def``), and the block's sign-off passed::

    SIGNOFF PASS txs_sampler: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The own checks passed. The metal-only change's sign-off failed only its
record check, because ``runs/signoff.csv`` at that commit still held the
change's figures of release 1.1; they were renewed in commit ``2acd5e7``::

    fail cell_area_um2 13413, recorded as 13972 (within 279)
    fail power_mw 54.449, recorded as 58.99 (within 1.18)
    SIGNOFF FAIL txs_sampler_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Its RTL check, which run ``r17`` had lost to memory, passed here.

Second clone, commit ``f57e3d7``
================================

This commit holds the renewed records; it changes no input of the flow from
``0187455``. The clone stood beside the lock, and the run took 78 minutes.
The flow again rebuilt the same ``6_final.def``, the views equalled the
committed ones, and the block's sign-off passed every check::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  record       20 of 20 items passed, 0 s
    figures: synth_cells=72641 cell_area_um2=13413 wire_length_um=6.425e+05 power_mw=54.448
             setup_slack_ns=0.015831 hold_slack_ns=0.000585
    SIGNOFF PASS txs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults

``make own-checks`` passed: the scan shift through all 32 chains, the
four-state reset check on the RTL and the netlist, and the layout figures
(846 hold buffers, limit 4,000).

The metal-only change was laid onto this layout (23 nets touched and routed
again, no other net changed), and its sign-off passed every check but one::

    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL txs_sampler_eco (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

The RTL check's reader was killed for memory (``yosys exited with -9``; the
kernel log shows the 18 GB reader killed), though no other job ran beside
this sign-off. At six jobs the change's sign-off runs the reader beside the
other checks, and on this machine of 47 GB that fits in some runs (the
first clone's) and not in others. The RTL check of the change passed in the
first clone's run, on the same change and layout.

The change's sign-off was then run again alone in the second clone at
three jobs (``signoff run signoff/txs_sampler_eco.toml -j 3``, 52 minutes)::

    PASS  rtl          7 of 7 items passed, 2198 s
    PASS  frozen       6 of 6 items passed, 224 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs_sampler_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its frozen check found 23 nets rerouted, the 23 that the change touched.
``make spare-eco-signoff`` now uses three jobs; ``make signoff`` with that
setting was not run from a clean clone.

Release run
===========

``signoff run signoff/txs_sampler.toml --release`` in the second clone, on
the layout that its ``make signoff`` built (three jobs, 50 minutes)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks it a release run. ``signoff/pending`` held only the own
row of the clock skew, which the README lists with its figure and cause.

The test command
================

``.ci/run`` in a fresh clone of ``f57e3d7`` with an empty home folder
passed in 28 minutes: the sign-off's lock, design, bench, coverage and
mutants checks, the 4- and 12-lane runs, the flow through the recovery
stage with its flow gate (41 passed), the early sign-off, the floorplan and
scan check and the equivalence proof of the routed netlist.
