Placed timing
=============

Timing is read at the slow corner in functional mode, with scan flops, clock gates, the 5% derates and the
setup uncertainty, and with ideal clocks, from build/flow/reports/3_place_timing.rpt.

After repair_design alone the worst path missed by 7 ns. Most of that was not logic depth: repair_design
meets the fanout limit of 8 with trees of sg13g2_buf_1, and the weak drivers in front of them stretched
every wire. One bounded round of repair_timing took the miss to 0.55 ns by its own count, but it had strung
about 50 rebuffer cells on a side path of the MQ loop, and the path read -1.36 ns after legalization:

::

   rebuffer15491/X (sg13g2_buf_1)   0.14   2.93
   ...
   rebuffer15444/X (sg13g2_buf_1)   0.10   8.04

The place stage now removes every repair buffer that another repair buffer drives, by name, and runs a
second round that only sizes, swaps pins and clones.

.. list-table::
   :header-rows: 1

   * - step
     - WNS ns
     - TNS ns
     - failing endpoints
   * - repair_design only
     - -7.02
     - -17057
     - 6862
   * - repair_timing, buffering allowed
     - -1.36
     - -169
     -
   * - sizing only
     - -2.36
     - -4853
     -
   * - repair_timing, chained buffers removed, sizing round
     - -0.21
     - -1.6
     -

The worst remaining paths run inside the CU engines, from the MQ decoder's interval and context state to
the code register and the handoff FIFO input, through about 40 gates. They are the MQ loop that the
architecture budgets at 7.3 ns of logic. The recovery paths from the core reset synchronizer to the lanes
also sit near zero until the reset tree is built.

Not checked: hold, which waits for the clock tree, and timing after global routing.
