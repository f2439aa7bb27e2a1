======================================================
r20: hold slack of the flow against the sign-off's
======================================================

The sign-off's worst hold on the 1.2 layout (run ``r18``) was +0.6 ps at FF,
on ``wd_in[56]`` of luma bank 0's SRAM, where the flow's final report read
about 3 ps: the recovery stage had taken that end down to the flow's hold
margin of 3 ps. ``make hold-correlation`` compares the two timers end by
end. It times the final layout at FF in two layout sessions, one on the
flow's extraction and one on the sign-off's own SPEF, with the constraints
as the stage reports read them, and joins both tables with the sign-off's
per-pin table of the same layout (clean clone of ``f57e3d7``).

Both sessions found the same 36,630 hold ends as the sign-off. On the 300
worst ends by sign-off slack (0.58 to 7.96 ps), the flow reads more slack
than the sign-off by these amounts, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Mean
     - Min
     - Max
     - Extraction alone, mean / max
   * - SRAM write data
     - 91
     - +1.69
     - +0.62
     - +3.18
     - +1.60 / +2.74
   * - register D
     - 89
     - +1.03
     - -1.37
     - +3.26
     - +1.03 / +3.22
   * - SRAM address
     - 23
     - +1.74
     - +0.93
     - +3.04
     - +1.48 / +3.09
   * - scan in
     - 51
     - +0.77
     - -0.15
     - +3.91
     - +0.76 / +3.90
   * - register D from a port
     - 42
     - +1.52
     - -0.59
     - +4.58
     - +1.51 / +4.58
   * - SRAM write enable
     - 3
     - +2.02
     - +1.77
     - +2.15
     - +2.05 / +2.14
   * - SRAM chip enable
     - 1
     - +1.28
     - +1.28
     - +1.28
     - +1.32 / +1.32
   * - all
     - 300
     - +1.32
     - -1.37
     - +4.58
     - +1.27 / +4.58

The cause is extraction. The flow's extraction gives about 10% more
capacitance than the sign-off's (signal nets 109.3 against 99.0 pF, clock
nets 6.64 against 6.05 pF) and about 2% less resistance, so its data paths
are slower and its hold slack larger. With the sign-off's SPEF loaded in the
flow's session the difference falls to at most 1.03 ps, all of it on the
SRAMs of luma banks 0, 5 and 6, where the two timers read about 1 ps apart
on the slew at the SRAM clock pin on the same wires; its root was not found.
The SPEF corner, the libraries, the derates and the constraints were each
ruled out by a session that changed only that input.

Fix
===

The hold margin of the clock tree, routing, change and recovery stages goes
from 3 to 8 ps: the 3 ps that the sign-off is to keep, plus the largest
difference seen, 4.58 ps, rounded up. Every class above can be worst, and
recovery can take any end down to its margin, so the margin covers the
largest difference of any class. On the ends that the flow now holds near
its margin alone, the largest difference is 3.26 ps, which would have given
6.5 ps.

Not checked: the margin comes from one layout, the clock tree and routing
stages time hold on estimated wires, to which this comparison does not
apply, and the comparison holds the test controls at 0 as the sign-off does,
so the scan enable pins are not in it. On output ports the flow reads up to
21 ps less hold slack than the sign-off, because its constraints take a
later arrival at the reference pin (162.9 against 152.2 ps); whether the
same makes the outputs' setup optimistic in the flow was not checked.
