==============================
r03: second whole sign-off run
==============================

The second whole run, on the layout rebuilt with the fixes of ``r02``, passed
27 checks. Two failed: ``drc`` on the power grid's via stacks and ``record``,
which needs a recorded row.

Report lines
============

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1610 of 54193 compare points rest on 20000
                  random cycles (g_gradient[0].u_gradient.bound_q[0], ...)
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed   22.69 mW on test=workload, TT
    PASS  ir           2 of 2 items passed   VDD 0.497 %, VSS 0.862 % (at most 3)
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 252 of 'Max. vertical width of M6 : 640nm'
            fail rule/V7.M7.EN.1: 45 of 'Min. enclosure of V7 by M7 on at least
                 two opposite sides : 11nm'
    ERROR record       runs/signoff.csv has no row for txs_sampler

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - setup slack, ps
     - +17.9
     - +18.7
   * - hold slack, ps
     - +2.1
     - +3.4
   * - cell area, um2
     - 13,826
     - 13,779
   * - utilization, %
     - 70.0
     - 70.1
   * - ``core_clk`` skew, ps
     - 30.8
     - 28.3
   * - power (TT, workload), mW
     - not measured
     - 22.69
   * - IR drop, worst rail, %
     - not measured
     - 0.86
   * - DRC markers beyond stock rules
     - 331
     - 297

The worst setup path is inside the gradient unit (``centre_q`` to the detail
terms), the worst hold path at the fast corner a scan input into the result
buffer. The SRAM power is the Liberty's alone, and its timing view is typical
only, so power, IR drop and the bank channels' slack are estimates. The deck
ran on 69 of the die's 345 windows.
