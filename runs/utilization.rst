Utilization: runs 12 and 13
===========================

The specification holds the placed block to 53% utilization at 1.5 to 1 (doc/plan.rst), and
scripts/check_outline allows 1% of that (at most 53.53%). Release 1.0 reads 54.40% (:doc:`release`): the
core is the locked outline's, the globally placed design fills 50.3% of it, and the clock tree, the
repairs and the hold buffers add the rest. Of its 2.177 mm2 of cells, the tree's 3,126 sg13g2_buf_16
buffers take 0.142 mm2 and its 949 dummy loads 0.018 mm2.

Three attempts have been made at the target. Run 10 took the largest die that the outline limits allow
(:doc:`closure_fixes`, Outline), which put the globally placed design below the 50% that the flow's own
check allows there, and was dropped. Runs 12 and 13, recorded here, build the tree of sg13g2_buf_8
without dummy loads. Run 13 meets the target (53.17%) but misses setup by 0.199 ns at the slow corner, so
the flow on main is again that of release 1.0, and run 13's flow stays on the branch run-13 (commit
3145c0d). Release 1.0 remains the signed-off database.

Run 12: a tree of sg13g2_buf_8
------------------------------

Run 12 added `-tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 -dont_use_dummy_load` to the tree
stage's clock_tree_synthesis, with the rest of the release flow unchanged (:doc:`release`, Run 12). The
smaller tree took 1.2 points off every stage (53.0% once routed, against 54.2% in run 11), and the run
stopped in the detailed route stage's repair on the routed wires, at its first buffer move:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_085513_/Y' and net '_026918_' at grid
   (313200, 507600): found route to 3 pins, expected 4

The release record put this down to an antenna diode added after global routing. That was wrong: net
_026918_ has no diode, and its five pins, their cells' places and its 18 routing guides are the same in
the globally routed database (5_1_grt.odb) and in the routed one (5_route.odb). What differs is that the
second has the router's wires.

Probes of the repair
--------------------

Each probe is a short OpenROAD script, not part of the flow, on run 12's globally routed database, its
routed database before the repair, and that database's extraction scaled as sign-off scales it. Where a
probe routed nothing, its result is the repair's own figure on those parasitics.

.. list-table::
   :header-rows: 1

   * - probe
     - result
   * - est::set_parasitics_src placement, before or after global_route -start_incremental, on the routed
       database
     - RSZ-0074 at the first buffer move (net2171, a route to 1 of its 6 pins): the repair builds its trees
       from the routes whatever source is set
   * - estimate_parasitics -placement, then the extraction read over it
     - EST-0104, inconsistent parasitics state
   * - global_route again on the routed database (8 s), then the repair
     - RSZ-0074 on the same net
   * - each net that stops the repair held with set_dont_touch, and the repair started again
     - 18 nets held, then ODB-0372: a buffer move disconnected a pin of a held net
   * - that net's pin reconnected and the net routed again globally (global_route -end_incremental and
       -start_incremental), with and without its wires destroyed
     - RSZ-0074 on the same net, ten times in a row
   * - the globally routed database's guides read over the routed database (read_guides)
     - RSZ-0074 on another net (_025509_, a route to 2 of its 4 pins)
   * - the repair as in the flow, on the globally routed database with the routed extraction
     - setup -0.216 to +0.031 ns with 1 cell sized up and pins swapped on 23; 116 buffer trees refused
       with the warning RSZ-0075; hold +0.050 ns with 6 hold buffers
   * - sizing and pin swaps only (-sequence "sizeup,swap"), the TAP clock feed moved, on the routed
       database read from disk
     - setup -0.216 to +0.039 ns with 2 cells sized up and pins swapped on 32; hold +0.050 ns with 5 hold
       buffers
   * - the flow's repair with buffer moves, and sizing and pin swaps after RSZ-0074 (commit 60966b7), in
       the detailed route session
     - 4 buffers in, -0.054 ns at the stop; the sizing pass after it ended at -0.089 ns on estimates from
       routes that missed pins (EST-0026); stopped before rerouting

So on this OpenROAD a buffer move on a routed database can stop the repair, and only sizing and pin swaps
are safe there; the probes on disk found them enough for run 12's misses.

Run 13
------

Changes, on top of run 12's tree (commits e992475, f210497 and 3145c0d, branch run-13):

TAP clock feed within the insertion limit
  On the extracted wires, the detailed route stage predicts for each point of tck's port delay chain the
  branch's lateness and tck's latest register, and takes no point that puts that register past 2.9 ns
  while another point does not. Run 12's branch stood at +0.381 ns with tck's insertion at 3.140 ns; run 13
  moved the feed one delay cell earlier (-0.352 ns predicted, 2.764 ns), and the routed tck came to 2.752 ns
  insertion and 0.280 ns register skew.

Sizing and pin swaps on the routed wires
  The detailed route session repairs setup with -sequence "sizeup,swap" (no buffer moves), hold as before,
  and routes the changed nets again.

Sizing and pin swaps in the ECO stage
  The ECO stage, which reads the routed database from disk, repairs with sizing and pin swaps at a 0.08 ns
  margin and a 0.05 ns hold margin, without repair_design, which put estimates in place of the extraction
  in run 8.

Run 13 ran as `make signoff SIGNOFF_FLAGS=--record` in a clean checkout with an empty build folder. The
checkout was made at commit 0b3b93a, where synthesis to placement ran, and moved to e992475 before the tree
stage, to f210497 before the detailed route stage (a first start at 60966b7 was stopped before its repair) and to 3145c0d while the detailed route stage ran, before the ECO stage started. The tree,
tree-repaired and globally routed databases are bit for bit run 12's (md5 of 4_1_tree.odb, 4_cts.odb and
5_1_grt.odb).

Func mode, 5% derates, capacitance scaled as sign-off scales it; placement estimates at the tree, global
route estimates at global route, the flow's extraction after that.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - util %
     - slow WNS / TNS ns
     - slow / fast hold ns
     - clk / tck insertion and skew ns
   * - tree, repaired (run 11: 53.5%, -0.277 ns)
     - 110,585
     - 52.2
     - -0.158 / -2.5
     - 0.121 / 0.042
     - 2.805 / 0.507; 2.920 / 0.357
   * - global route
     - 114,599
     - 53.0
     - -0.946 / -426
     - 0.088 / -0.004
     - 3.025 / 0.596; 3.427 / 0.568
   * - detailed route, extracted
     - 114,599
     - 53.0
     - -0.216 / -2.0
     - 0.137 / 0.033
     - 2.890 / 0.534; 3.140 / 0.395
   * - detailed route, repaired, extracted
     - 114,605
     - 53.0
     - -0.199 / -1.7
     - 0.156 / 0.050
     - 2.890 / 0.535; 2.752 / 0.280
   * - ECO, extracted (not kept)
     - 114,605
     - 53.0
     - -0.357 / -2.9
     - 0.156 / 0.050
     - as above

In the detailed route session the repair sized 3 cells up and swapped pins on 4, and stopped at -0.197 ns
by its own figure; 74 of its estimates warned of routes that missed a pin (EST-0026), against none in the
probe from disk, which reached +0.039 ns. The hold repair added 5 buffers, and 327 nets were routed again.
The ECO stage, on the same database read from disk, sized 3 cells up and swapped pins on 23 (+0.082 ns by
its own figure), then routed again the 3,276 nets of those cells and of the SRAM and port pins, which it
has to route afresh from disk (DRT-1010, :doc:`release`). Extracted, that read -0.357 ns, so the ECO stage
dropped it and passed the repaired database through.

The failing endpoints are one group: lane 1's MR engine, from its state register and its MQ decoder's code
register to its byte feed (g_lane[1].u_lane.u_mr1.state_qe[1] and u_mq.code[1] to u_feed.tail_byte[0] to
[5]), 20 endpoints before the repair and TNS -1.7 ns after it. Run 11's worst paths were the same group in
lane 0 (u_mr0.state_qe to u_feed.byte_count, +0.031 ns after its repair with 8 buffers).

scripts/check_outline on run 13's final database: core 2958.72 x 1969.38 um, cells 2.105 mm2, SRAMs
0.993 mm2, utilization 53.17%, PASS.

What is left
------------

- Utilization and setup together. The tree of sg13g2_buf_8 brings the block to 53.17%, within the target,
  but the post-route repairs that this OpenROAD can run safely (sizing and pin swaps) leave lane 1's byte
  feed group at -0.199 ns. Two ways have not been tried: repair that group before routing with more
  margin, since the tree stage still buffers freely (its 0.3 ns margin left it at -0.216 ns once routed,
  against -0.188 ns in run 11); or repair on the globally routed database with the routed extraction
  (+0.031 ns in the probe, with the first route's wires then discarded and the block routed again in
  full).
- A routed net's wires with pins off their route stop the repair's buffer moves (RSZ-0074, RSZ-0075 on a
  globally routed database, EST-0026); this limits any post-route repair in this flow.
