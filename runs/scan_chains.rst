Scan chain ordering
===================

All 32 scan ports sit together on the south edge of the southwest corner, so every chain has to leave that
corner and come back to it, and no hop may exceed 250 um. The flops lie in a ring around the centre SRAMs.
Each chain takes one lane of that ring: the flops are taken in windows by angle around the centre, and
each window is dealt to the chains by depth from the outer edge, so that chain 0 runs along the outside and
chain 15 along the centre SRAMs. Both ends of every lane meet a corridor from the scan pins to the centre
block, and each chain reaches its lane through the corridor on a shortest path of short hops. Flops of
hclk join one chain as a block behind two lockup latches, and a final pass breaks any hop over 220 um with
a flop lent by a neighbouring chain, which pays it back with another.

Cause of the long hops
----------------------

The first orders left hops of 650 to 750 um. Two things caused them:

- At a target density of 0.62 over 43% used space, global placement left large empty patches, around
  the centre SRAMs and in the southwest corner, which no lane could cross.
- The corridor ran straight from the scan pins to the centre, over the keep-out of lane 1's first segment
  ring, and found too few flops near the pins.

The target density was set 0.05 above the cells' share of the free area, so cells spread over the whole core,
the corridor around the pins was widened to 300 um, and the spokes were built as shortest paths instead of
dealing flops to them by rank.

.. list-table::
   :header-rows: 1

   * - order
     - density
     - longest hop um
     - flops a chain
   * - bands by depth, radial spokes
     - 0.62
     - 746
     - 1038 to 1039
   * - windows dealt by depth, spokes by rank
     - 0.47
     - 525
     - 1038 to 1039
   * - shortest-path spokes, hops mended
     - 0.47
     - 215
     - 990 to 991

From build/flow/3_1_global.scan:

::

   chain scan_in[0] scan_out[0] flops 991 lockups 2 longest_hop_um 215.2
   chain scan_in[3] scan_out[3] flops 991 lockups 0 longest_hop_um 192.8
   chain scan_in[15] scan_out[15] flops 990 lockups 0 longest_hop_um 199.7

The 107 TAP flops stay off the chains. Each scan input and output passes an AND gate with scan_en, so that
outside shift no functional path reaches a scan pin.

Not checked yet: shift through the chains in simulation, and hold on the lockup latches after the clock
tree.

Chain starts and lockups
------------------------

In the placement of run 7 no flop of the main domain lay within 220 um of scan_in[0], which sits at the
outer end of the pin group, because the southwest corner below the first rows of flops holds only the reset
synchronizer and logic. The mending pass could not break that hop and left 295 um. The limit that
the order works to was raised from 220 to 235 um, which still leaves 15 um for legalization below the 250 um target,
and the longest hop became 232 um.

The crossings check on the first netlist with a clock tree also found a lockup latch behind the first stage
of the AHB acknowledge synchronizer, so that the stage fed a second flip-flop. The order now swaps a first
stage ahead of a domain change with an earlier flop of its own domain, as it already did at the end of a
chain (review row S9 in :doc:`../doc/design_review`).

From the routed database of run 8, by scripts/check_chains. The 15,861 scan flops make five chains of 992
and eleven of 991.

::

   chain  scan_in       scan_out       length  lockups  inverted
   0      scan_in[0]    scan_out[0]       992        2         0
   1      scan_in[1]    scan_out[1]       992        0         0
   15     scan_in[15]   scan_out[15]      991        0         0
   FIGURE scan_length_spread_pct 0.10
   FIGURE scan_longest_hop_um 231.4
   FIGURE scan_unchained_flops 0

The shift simulation of the routed netlist (scripts/sim_scan_shift) moved 31,771 bits through all 16 chains
in 2,976 cycles with none wrong.
