========================================================
r25: release 1.3 with balanced clock trees, make signoff
========================================================

``make signoff RELEASE=1`` ran from a clone of the release commit, which
stood beside the lock with ``build/`` linked to an empty folder. Both
layouts were first built in the clone side by side (``make final gds views``
at each size, eight threads each on their own cores), and ``make signoff``
then found every stage up to date. Both rebuilt the layouts of run ``r24``
byte for byte (the same ``6_final.def`` at each size), and every committed
view equalled the one just built. The run then made the 8-lane block's
whole sign-off with the release bars and its own checks, the 8-lane
metal-only change with its own sign-off, and the 12-lane block's whole
sign-off with the release bars and its own checks.

The clone was made at commit ``d874433``. Two starts failed there before
any check was judged or a layout changed:

- With ``RECORD=1`` beside ``RELEASE=1`` the sign-off refused to start
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write
  it in a run of your own``). ``runs/signoff.csv`` therefore keeps the
  12-lane figures of run ``r21``, which the record check holds within 2%
  of the new layout's.
- The 8-lane sign-off on six jobs lost its RTL check's reader to memory
  with nothing else on the machine (the kernel killed ``yosys.bin``, 16.9
  GB resident). Every other check of that run passed, goals and record
  included. Commit ``8aed785`` runs each whole sign-off on three jobs, as
  the metal-only change's sign-off already did; the clone was brought to it
  and ``make signoff RELEASE=1`` started again. The build's stages do not
  read the Makefile, so no layout was rebuilt.

8-lane block
============

The sign-off on three jobs with the release bars (52 minutes) passed every
check, with the same figures as the sign-off of this layout in trial
``r23``::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 1962 s
    PASS  slack        42 of 42 items passed, 788 s
    PASS  ir           2 of 2 items passed, 1774 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=72641 ... cell_area_um2=13484 wire_length_um=6.3688e+05
             power_mw=54.758 ... setup_slack_ns=0.01321 hold_slack_ns=0.005692 ...
    SIGNOFF PASS txs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults

The IR drop is 0.43% on ``VDD`` and 0.52% on ``VSS``. Both goals of release
1.2 hold (54.758 mW against 57.0, 13,484 um2 against 13,550), and
``report.json`` gives ``release: true``. ``make own-checks`` passed: the scan
shift simulation (32 chains of at most 568 flops, 17,691 scan flops), the
reset X check, and the layout figures with no target missed (skew 29.2 ps
at SS, 27.9 ps at FF).

8-lane metal-only change
========================

``make spare-eco-signoff`` laid the rehearsed change onto the released
8-lane layout with the 100 ps tap bar of run ``r24``: 6 gates and 2 flops on
spares, one rewired pin, 22 nets routed again, the set bit tapped at the
copy with the most slack (``net5411``, 88.5 ps), and the flow gate passed
(41 of 41, setup +11.7 ps at SS). Its sign-off on three jobs (54 minutes)
passed every check::

    PASS  frozen       6 of 6 items passed, 231 s
    PASS  slack        42 of 42 items passed, 1126 s
    PASS  rtl          7 of 7 items passed, 2728 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=71307 ... cell_area_um2=13484 wire_length_um=6.3723e+05
             power_mw=54.759 ... setup_slack_ns=0.012958 hold_slack_ns=0.005692 ...
    SIGNOFF PASS txs_sampler_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

12-lane block
=============

The sign-off on three jobs with the release bars (about 75 minutes) failed on one
check, the slew of two pins at SS in both modes::

    FAIL  electrical   11 of 13 items passed, 1861 s
        fail slew/func/SS: 2 pins over; worst u_back.u_fetch.g_queue[5].u_gate.u_icg/ENA
            0.3249 ns (at most 0.32), _161713_/B2 0.3218 ns (at most 0.32)
        fail slew/shift/SS: 2 pins over; the same pins and figures
    PASS  slack        42 of 42 items passed, 1869 s
    PASS  ir           2 of 2 items passed, 3031 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL txs_sampler_l12 (not signed off): 29 passed; failed: electrical;
        not applicable: frozen, antenna, levels, faults

Both pins are the loads of one net, ``_041962_``, driven by a ``NOR2x1`` of
RVT. A probe in the flow's own timer on the final database and its SS
extraction reads them at 315.7 and 313.4 ps, the worst slews of the layout
(4.3 ps under the limit). The driver is a ``NOR2x2`` of SLVT in the routing
and change stages' databases, so the recovery stage downsized it and
swapped its threshold. That stage lets a changed net's slew reach the worst
slew that the design already has. A trial held that bound 20 ps inside the
limit (``recover_slew_margin``, not on the main line) and rebuilt the
12-lane block: the final DEF came out byte-identical, with the same NOR2x1
RVT and the same 315.7 ps, so the change escapes that check by a path that
is not yet traced. The sign-off of the layout of run ``r21`` found no pin
over the limit. The
fix, new layouts of both blocks and their sign-offs are not part of this
run, and both rows stand in ``signoff/pending``.

The other figures: setup +12.2 ps and hold +7.1 ps over both modes and
every corner, 56.01 mW on the workload, IR drop 0.43% on ``VDD`` and 0.49%
on ``VSS``, 19,193 um2 of cells, 1,062,951 um of wire, 75% of peak on the
mixed-edge workload, latency 16 cycles and 100% on continuing traffic.
The mutants check caught 27 of 30 (one more proved equivalent, one set
aside) and 20 of 20. The record check held the new figures within 2% of
the 12-lane rows of run ``r21``.

Own checks
==========

``make own-checks`` passed at 8 lanes within ``make signoff``. At 12 lanes
``make signoff`` stopped at the failed sign-off, so ``make own-checks
LANES=12`` ran afterwards in the same clone and passed: the scan shift
simulation (32 chains of at most 744 flops, 22,980 scan flops), the reset X
check and the layout figures with no target missed (skew 29.9 ps at SS).
