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

RTL fixes before placement
--------------------------

Two long paths were fixed in the engines' RTL while they were timed alone against the slow Liberty
(Yosys and OpenSTA, ideal wires):

- The MQ decoder added the carry of a byte that follows 0xFF with a 31-bit ripple increment of the code
  register, 5 to 8 ns over. The decoder now applies that carry at the time BYTEIN would, when the bits
  between the carry and the code register are known to be the rest of the 0xFF byte, which leaves two
  cheap cases.
- CU decided whether a column needs a bit-plane write (first plane, or a magnitude bit set) before
  loading its request register, at the end of the column's last decision. It now loads every column and
  decides from the registered request.

After these, each engine alone had 1.5 to 2.2 ns of slack before placement.

Run 5
-----

Run 5 maps with ABC's own delay script instead of the area-recovery script with Kogge-Stone adders, which
had given 110,073 logic cells against the size limit of 93,000; the new netlist has 89,504. Placed timing
at the slow corner in func mode is -0.32 ns (TNS -45 ns), inside the 0.43 ns allowed before the first full
run. The worst path starts at a job-queue counter of lane 0's controller and ends at the pending-bit
register of CU0's MQ decoder: job_valid fans out through four sg13g2_buf_1 stages of about 1 ns each to
the decoder's start logic. The next RTL change registers the job start inside the engine, so that the
fan-out starts at a flip-flop.
