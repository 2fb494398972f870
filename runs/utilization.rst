Utilization: runs 12 to 15
==========================

The specification holds the placed block to 53% utilization at 1.5 to 1 (doc/plan.rst), and
scripts/check_outline allows 1% of that (at most 53.53%). Release 1.0 reads 54.40% (:doc:`release`): the
core is the locked outline's, the globally placed design fills 50.3% of it, and the clock tree, the
repairs and the hold buffers add the rest. Of its 2.177 mm2 of cells, the tree's 3,126 sg13g2_buf_16
buffers take 0.142 mm2 and its 949 dummy loads 0.018 mm2.

Four attempts have been made at the target, and a fifth was judged at its first route. Run 10 took the largest
die that the outline limits allow (:doc:`closure_fixes`, Outline), which put the globally placed design below
the 50% that the flow's own check allows there, and was dropped. Runs 12, 13 and 14, recorded here, build the
tree of sg13g2_buf_8 without dummy loads. Run 13 meets the target (53.17%) but misses setup by 0.199 ns at the
slow corner, and run 14, which repairs before a second route, by 0.368 ns. So the flow on main is again that
of release 1.0, and the flows of runs 13 to 15 stay on the branch run-13 (commits 3145c0d, d9a6ad7 and
85eed95). Release 1.0 remains the signed-off database. Run 15 (a wider setup margin at the tree stage) came
within 0.031 ns of setup at the first detailed route, at 53.0%, and was stopped there.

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

scripts/check_outline, run by hand on run 13's final database: core 2958.72 x 1969.38 um, cells
2.105 mm2, SRAMs 0.993 mm2, utilization 53.17%, PASS. The sign-off command's run on that database was
stopped after its first eight checks (frozen, lock and rebuilt N/A; design, size, bench, placement and
structure PASS) to free the machine for run 14, so run 13 has no sign-off verdict; its slack is the
flow's extraction, which agreed with sign-off to the picosecond in run 11 and the release run.

Run 14: repair on the globally routed database, then a second route
--------------------------------------------------------------------

Run 13's figures pointed at the place of the repair: on run 12's database read from disk, sizing and pin
swaps reached +0.039 ns by the repair's own figure, but in the detailed route session, where its estimates
came from routes that missed pins, the same moves stopped at -0.197 ns, and the ECO stage lost what it
found once it had routed the SRAM and port nets afresh. Run 14 (commit d9a6ad7, branch run-13) moves the
repair to the globally routed database, whose routes reach every pin:

- The first detailed route is written and extracted in a session of its own, and the TAP clock feed is
  chosen on that extraction as in run 13.
- flow/route_repair.tcl then reads the globally routed database, reads the first route's extraction over
  it, moves the feed, repairs setup by sizing and pin swaps at a 0.1 ns margin and hold at 0.05 ns, and
  routes the block again in full, with three antenna rounds. Its database is kept if the sum of the worst
  setup and hold misses did not grow; otherwise the first route goes on, with its antenna rounds run in the
  first session, whose wires are still in memory.
- `make signoff` runs the own checks beside the sign-off command, which reads none of their files, and
  check_ir after it, since check_ir reads sign-off's power report. This was run once on the release 1.0
  database with two own checks and `--only design`; the target failed on check_outline as it should.

Run 14 ran in run 13's checkout, moved to d9a6ad7, with `make signoff SIGNOFF_FLAGS=--record`; the stages
up to global routing kept their databases.

.. list-table::
   :header-rows: 1

   * - step
     - slow WNS / TNS ns
     - slow / fast hold ns
     - clk / tck insertion and skew ns
   * - first route, extracted (before its antenna rounds)
     - -0.216 / -2.0
     - 0.120 / 0.031
     - 2.891 / 0.554; 3.140 / 0.394
   * - repair on the globally routed database, by its own figure (3 cells sized up, pins swapped on 27,
       7 hold buffers; the 0.1 ns margin not reached)
     - +0.077 / 0
     - -- / 0.050
     - --
   * - second route in full, extracted (antenna rounds 37, 8, 1 and 0 nets)
     - -0.368 / -3.6
     - 0.136 / 0.047
     - 2.871 / 0.545; 2.751 / 0.273

The second route was not kept, and the run was stopped in the first route's antenna rounds, since that
route would have gone on as run 13's did.

In all three repairs after routing (run 13's in the detailed route session and in its ECO stage, and run
14's) the repair read +0.04 to +0.08 ns and the routed result -0.197 to -0.368 ns. Each time the worst path
moved from lane 1's MQ code register (u_mr1.u_mq.code[1]) to its state register (u_mr1.state_qe[1]), into
the same byte feed registers. Run 14's worst path runs through 30 cells, mostly sg13g2_o21ai_1 and
a21oi_2, from 2.68 ns at the clock pin to 11.09 ns at u_feed.tail_byte[4]: 8.41 ns of the 8.695 ns period,
with edges up to 0.63 ns (_084103_, an a221oi_1 driving 0.03 pF, 0.71 ns). Sizing and pin swaps on routed
wires do not reach that far.

Run 15: a wider margin at the tree stage
----------------------------------------

The tree stage still buffers freely, since its repair runs on placement estimates before any wires. Run 15
(commit 85eed95, branch run-13) raises that repair's setup margin from 0.3 to 0.5 ns, and ran in run 14's
worktree of the branch from run 13's placed database (the stages before the tree kept their inputs). It
was judged at the first detailed route's extraction and stopped there.

.. list-table::
   :header-rows: 1

   * - stage
     - cell area um2, util %
     - slow WNS / TNS ns
     - slow / fast hold ns
     - clk insertion / skew ns
   * - tree, repaired
     - 2,052,631, 52.3 (run 13: 2,050,112, 52.2)
     - -0.053 / -0.6 (run 13: -0.158 / -2.5)
     - 0.121 / 0.042
     - 2.805 / 0.507
   * - route stage, repaired
     - 2,088,650, 52.9 (run 13: 2,086,115, 52.8)
     - -0.110 / -0.9 (run 13: -0.152 / -2.7)
     - 0.149 / 0.050
     - placement estimate
   * - global route
     - 2,096,603, 53.0 (run 13: 2,094,084, 53.0)
     - -0.952 / -318 (run 13: -0.946 / -426)
     - 0.071 / -0.004
     - 3.070 / 0.641
   * - first detailed route, extracted
     - 2,096,603, 53.0
     - -0.031 / -0.1 (run 13: -0.216 / -2.0)
     - 0.156 / 0.033
     - 2.853 / 0.498

The wider margin cost 2,500 um2 (0.1 point) and took the byte feed group from -0.216 to -0.031 ns once
routed, with the same four endpoints left (u_mr1.u_mq.code[1] to u_feed.tail_byte[0], [2], [4] and [5]).
tck's feed would again take the second delay cell's output (-0.349 ns, 2.753 ns insertion). The run was
stopped before its repair, which would have routed the block a second time, so it has no final database.

What is left
------------

- Utilization and setup together. The tree of sg13g2_buf_8 brings the block to 53.0 to 53.2%, within the
  target. With the tree stage's 0.3 ns margin, lane 1's MR byte feed (u_mr1 state and MQ code registers
  to u_feed.tail_byte[0] to [5]) is at -0.216 ns once routed, and three post-route repairs did not close
  it (runs 13 and 14). With a 0.5 ns margin (run 15) it is at -0.031 ns over four endpoints at the first
  route. The next run takes run 15's tree stage with run 13's detailed route stage (first route, sizing
  and pin swaps on its wires, touched nets routed again) or a margin a little wider still, and goes to
  sign-off from a clean checkout.
- A routed net's wires with pins off their route stop the repair's buffer moves (RSZ-0074), and on a
  globally routed database its buffer trees are refused (RSZ-0075); the repair's estimates on the routed
  wires miss pins (EST-0026). Post-route repairs in this flow are limited to sizing and pin swaps, and
  their gains did not survive routing in runs 13 and 14.
- The byte feed's 30-cell path (8.41 ns of the 8.695 ns period in run 14) is the block's deepest; a fix
  in the RTL or in synthesis would remove the need for margin.
- Run 13's TAP feed rule, the sizing-only repairs, the repair session of run 14, the own checks beside the
  sign-off command and run 15's margin are on the branch run-13 only; main builds release 1.0.
