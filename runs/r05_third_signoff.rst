=============================
r05: third whole sign-off run
=============================

The third whole run, with ``--record``, was made on the power mesh of ``r04``
with the wide trunk taken out again and the ECO stage's area price raised. It
passed every check but ``drc``, whose only failing items were the two pending
rows of ``r03`` under which nothing failed any more. The rows were removed.
``runs/signoff.csv`` holds the figures that this run recorded.

Report lines
============

::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed   VDD 0.353 %, VSS 1.320 % (at most 3)
    PASS  power        22.62 mW on test=workload, TT
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  drc          3 of 5 items passed
            fail pending/rule/M6.W.2: nothing fails under the pending row
                 txs_sampler:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row
                 txs_sampler:drc:rule/V7.M7.EN.1: remove the row
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (SS, gradient unit, ``step_h_q`` to ``bound_q``)
     - +13.8 ps
   * - hold slack (FF, a scan input inside the gradient unit)
     - +4.7 ps
   * - cell area, utilization
     - 13,839 um2, 70.3%
   * - ``core_clk`` insertion, skew, clock-pin slew at TT
     - 278 ps, 29.2 ps, 27.8 ps
   * - port register skew
     - 12.6 ps
   * - power on the workload at TT (SRAMs 9.67 mW)
     - 22.62 mW
   * - static drop, worst rail (VSS, east bank channel)
     - 1.32%
   * - DRC markers beyond stock rules; stock-rule markers
     - 0; 79,366
   * - router violations
     - 0

The SRAMs' power and timing come from their typical Liberty alone, so power,
IR drop and the bank channels' slack are estimates. The DRC deck ran on 69 of
the die's 345 windows.
