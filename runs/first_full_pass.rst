First full pass to GDS
======================

This pass took the placed database of run 4 (the area-recovery netlist, placed WNS -2.36 ns before the
place stage's last repair) through the clock tree, routing and GDS, and started a full sign-off run on it.
It is a first look, not a candidate: detailed routing was stopped with violations still open.

Clock tree
----------

The trunk was built by hand: seven sg13g2_buf_16 about 800 um apart from the clk pin through band 1 to a tap
at (1518, 519) um and across the center rows to a tap at (1518, 1545) um. The tree below the taps came from
clock_tree_synthesis on the tap nets, the clock-gate outputs, hclk and tck, with clusters of 8. The SRAM
clock pins were taken off before the tree and hung back on a chain from each tap, lengthened until they led
the register mean by about 0.35 ns.

Stages
------

Func mode, 5% derates; placement estimates up to the tree, global-route estimates, then extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - util %
     - slow WNS / TNS ns
     - slow hold ns
     - fast hold ns
     - clk insertion / skew ns
     - hold buffers
   * - placed, ideal clocks
     - 126,784
     - 51.9
     - -2.36 / -4853
     - -0.68
     - -0.28
     -
     -
   * - tree, before repair
     - 130,901
     - 54.7
     - -2.55 / -5342
     - -0.58
     - -0.27
     - 2.74 / 0.65
     - 0
   * - tree, repaired
     - 132,033
     - 55.1
     - -0.32 / -6.4
     - 0.01
     - 0.02
     - 2.74 / 0.65
     - 0.70%
   * - global route
     - 135,392
     - 55.6
     - -2.06 / -986
     - -0.24
     - -0.07
     - 2.81 / 0.79
     - 1.04%

Global routing left an overflow of 9 on 11.0 m of wire. Detailed routing stalled near 30,700 violations after
three passes, mostly Metal2 and Metal3 shorts and Metal2 spacing, and was stopped. The setup figure after
extraction of that database (+1.0 ns) is not to be trusted, since the shorts leave nets incomplete.

Sign-off run on this database
-----------------------------

::

   PASS  lock, design, size, bench, placement, coverage
   ERROR rtl, structure, equiv, crossings: yosys exited with 1 ... Cannot add cell `\_435192__clock_0'
         because a signal with the same name was already created
   FAIL  antenna: 36 nets break an antenna rule: net6926 on Metal4 at fanout6921/A (ratio 220.71, at most 200.00) ...

The run was cut off after antenna, so routing, drc, lvs, timing, power and ir were not judged. The netlist
error came from the tree script naming an early-branch buffer and its output net alike; flow/cts.tcl now
names the nets apart, but this database predates the fix.

What follows
------------

- Build the tree again with the fixed script on the current netlist (run 5).
- Repair timing at global route, where the worst paths are weak cells driving long nets.
- Find the cause of the Metal2 congestion before the next detailed route. The via stacks under the 16 um
  TopMetal1 straps are the first suspect; it has not been checked.
- Register skew of clk (0.65 ns) is over the 0.6 ns limit because gated branches are not balanced against
  free ones, and seg_sp0's clock leads by 0.18 ns, outside the 0.35 +/- 0.1 ns window.
