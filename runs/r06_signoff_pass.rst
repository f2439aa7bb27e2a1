===========================
r06: sign-off run that passes
===========================

The fourth whole run of ``signoff run signoff/txs_sampler.toml``, on the same
layout as ``r05`` after the two DRC rows had left ``signoff/pending`` and the
testbench had gained its check of a commit strobe during core reset, ended in
SIGNOFF PASS. Its figures equal those of ``r05`` within the record check's 2%.

Report lines
============

::

    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS txs_sampler: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults

Figures
=======

Setup slack +13.8 ps at SS and hold slack +4.7 ps at FF, over both modes and
three corners; 13,839 um2 of cells at 70.3% utilization; ``core_clk``
insertion 278 ps and skew 29.2 ps; 22.62 mW on the workload at TT and a static
drop of 1.32%; no DRC marker beyond the stock rules' 79,366 in the windows the
deck ran. The SRAMs' typical-only Liberty makes power, IR drop and the bank
channels' slack estimates.

Window file read ports
======================

``make layout-figures`` on the same layout gives, for each of the six read
ports, the worst setup slack of its one-cycle read (from the registered select
through the entry multiplexer to the lane's input register) and its longest
routed net:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst slack at SS, ps
     - Worst slack at FF, ps
     - Longest net, um
   * - 0
     - 37.7
     - 338.6
     - 125.9
   * - 1
     - 42.4
     - 331.5
     - 124.5
   * - 2
     - 34.3
     - 331.4
     - 127.4
   * - 3
     - 36.8
     - 321.1
     - 130.3
   * - 4
     - 37.3
     - 336.2
     - 107.0
   * - 5
     - 35.3
     - 331.0
     - 132.0

The same run measured 15.7% SLVT cells, and on M7 28.2% of the tracks with
signal wires and 24.4% with power straps, none inside the reserved bands.

What this run does not cover
============================

- The checks that the sign-off leaves to the project: the scan shift
  simulation, the four-state reset check and the layout figures, which ran on
  the same layout (``make own-checks``).
- The 276 of the die's 345 DRC windows that the deck did not draw.
- The plan's wide clock trunk, which stands in ``signoff/pending`` as a
  project item.
