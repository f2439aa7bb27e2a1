==================================================
r17: luma read reuse, recovery stage, whole sign-off
==================================================

Run ``r16`` missed the power goal of release 1.2 by 0.9 mW. Its power trace
(``make trace``) put 8.09 mW in the SRAMs' own Liberty energy, more than the
clock tree and the flops' clock pins together, and showed the luma banks'
read data registers loaded about seven times for each change of their word.
A count in the simulator on the workload run gave the cause: every request
reads all eight luma banks, and 61% of those reads ask for the word that the
bank read last, with no write in between.

Fix
===

A luma bank now skips the SRAM for such a read. It keeps a flag that its
last access was a read since the last core reset, and compares the new
address with the address register, which still holds the last access's
address. On a match the access register stays 0, so the SRAM's clock gate
and the read data register's gate stay closed, and the register keeps the
word that the read asks for. The chroma banks, which read a new word for
nearly every request, are built without it. The change is in the
specification, section Banks and addresses.

::

    bank            accesses   SRAM cycles (workload run)
    luma bank 0     433        225
    luma bank 7     433        224
    chroma bank 0   291        291

The locked testbench (16 runs), coverage and mutants pass as before (28 of
30 and 19 of 20, with the same survivors). A copy in which a write does not
end the reuse fails the fills run with 4 errors.

The full flow on the new RTL then gave 54.725 mW in the sign-off's power
check, but 13,554 um2 of cells, over the area goal of 13,550 um2: timing
repair added about 530 more buffers on this placement than on that of
``r16``. The recovery stage, which ``r16`` had left out because it read 12 ps
of setup that the final report did not, now times setup with ``scan_en`` and
``test_mode`` held at 0, as the final reports and the sign-off do, and hold
with them free. It keeps the test controls' trees as built and checks the
slew at every pin of a changed net. The final stage now takes its database.

::

    recover: start     86242 cells, area 13554.3 um2, leakage 1.349 mW SS, setup 12.6 ps, hold 5.8 ps
    recover: downsize  5873 changed, area 13429.1 um2, leakage 1.231 mW SS
    recover: swap      13424 changed, area 13429.1 um2, leakage 0.956 mW SS
    recover: round3    85659 cells, area 13412.5 um2, leakage 1.039 mW SS, setup 12.0 ps, hold 3.0 ps

The final stage's own SS report read the same 12.0 ps of setup, so the gap
of ``r16`` is gone.

Metal-only change
=================

``make spare-eco`` on this layout failed its flow gate::

    FAIL slack setup/func/SS: worst -35.0 ps, total -345.0 ps

The failing paths did not pass through the change. They ran from
``u_back.set_10`` through the repair inverter ``rebuffer5223`` (INVx1), whose
net the change tapped for one input of a spare AOI21 10.8 um away, because
that net had the pin nearest to the spare. On the released layout the path
had 22.8 ps of slack. The stage now times the released layout at SS and
taps the nearest copy of a signal with at least 60 ps of setup slack, or else
the copy with the most. It took ``net5241`` (118.8 ps), the flow gate
passed, 23 nets were touched and routed again, and the router changed no
other net.

Its sign-off (``make spare-eco-signoff`` with ``--record``) found no change
to the base layers, pins, pin order, outline or clock tree, 23 nets rerouted
for the 23 touched, and passed every check that ran to its end, the goals
among them (54.449 mW). Its RTL check's reader was killed for memory
(``yosys exited with -9``), because the clean checkout's ``make signoff`` had
been started beside it, so this run is not the change's sign-off; run
``r18`` runs it alone. Its figures went to ``runs/signoff.csv``.

Sign-off
========

``signoff run signoff/txs_sampler.toml -j 6 --record`` on this layout (27
minutes)::

    FAIL  goals        7 of 8 items passed, 0 s
    SIGNOFF FAIL txs_sampler (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record
    figures: synth_cells=72641 cell_area_um2=13413 wire_length_um=6.425e+05 power_mw=54.448
             setup_slack_ns=0.015831 hold_slack_ns=0.000585

The one failing item was the pending row of the power goal: nothing fails
under it, so it was removed, with the metal-only change's rows. Both goals
pass: 54.448 mW against 57.0 mW and 13,412.5 um2 against 13,550 um2. The
worst setup path is inside a gradient unit (+15.8 ps at SS). The worst hold
is +0.6 ps at FF on ``wd_in[56]`` of luma bank 0's SRAM: the recovery stage
shrank the hold buffers there to the flow's 3 ps margin, and the sign-off's
extraction reads about 2.4 ps less. IR drop is 0.43% on ``VDD`` and 0.52% on
``VSS``.

.. list-table:: Figures of ``r16`` against ``r17``
   :header-rows: 1

   * - Figure
     - ``r16``
     - ``r17``
   * - power on the workload, mW
     - 57.895
     - 54.448
   * - SRAMs' Liberty energy (internal), mW
     - 8.09
     - 5.21
   * - clock network, registers, other logic (sign-off's split), mW
     - 2.61, 5.34, 4.26
     - 2.45, 5.13, 4.08
   * - standard-cell area, um2
     - 13,509.5
     - 13,412.5
   * - hold buffers (by cause: SRAM, scan, skew, padding)
     - 1,314 (895, 36, 108, 275)
     - 846 (661, 23, 147, 15)
   * - setup, hold slack, ps
     - +20.7, +3.7
     - +15.8, +0.6
   * - SLVT share
     - 20.8%
     - 13.4%
   * - ``core_clk`` skew, layout figures, SS, ps
     - 79.5
     - 82.0

``make own-checks`` passed on the same layout: the scan shift through all 32
chains, the four-state reset check and the layout figures. ``make views``,
``make update-views`` and ``make picture`` were run on it, and ``make
trace`` gave the hold and power figures above.

Not run here
============

``make signoff`` from a clean checkout and the release run; run ``r18``
records them.
