Utilization: runs 12 to 17
==========================

The specification holds the placed block to 53% utilization at 1.5 to 1 (doc/plan.rst), and
scripts/check_outline allows 1% of that (at most 53.53%). Release 1.0 reads 54.40% (:doc:`release`): the
core is the locked outline's, the globally placed design fills 50.3% of it, and the clock tree, the
repairs and the hold buffers add the rest. Of its 2.177 mm2 of cells, the tree's 3,126 sg13g2_buf_16
buffers take 0.142 mm2 and its 949 dummy loads 0.018 mm2.

Six attempts have been made at the target. Run 10 took the largest die that the outline limits allow
(:doc:`closure_fixes`, Outline), which put the globally placed design below the 50% that the flow's own check
allows there, and was dropped. Runs 12 to 17, recorded here, build the tree of sg13g2_buf_8 without dummy
loads. Run 13 meets the target (53.17%) but misses setup by 0.199 ns at the slow corner, and run 14, which
repairs before a second route, by 0.368 ns. Run 15 (a wider setup margin at the tree stage) came within
0.031 ns of setup at the first detailed route, at 53.0%, and was stopped there. Run 16 takes run 15's tree
and closes the last paths in the ECO stage by edits at their weak drivers: from a clean checkout it meets
setup (+0.048 ns) and hold in every mode and corner at 53.22%, and every own check passes, but sign-off
fails on one register clock pin's slew at the typical corner (155.5 ps against 150 ps). Run 17 adds the
ECO stage's clock slew fix and gives SIGNOFF PASS with every own check passing, so its flow (commit
79fe235) replaces release 1.0's on main. The flows of runs 13 to 15 stay on the branch run-13 (commits
3145c0d, d9a6ad7 and 85eed95).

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

scripts/check_outline, run alone on run 13's final database: core 2958.72 x 1969.38 um, cells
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

Run 16: run 15's tree, edits at the driver in the ECO stage
-----------------------------------------------------------

Run 16 takes run 15's tree stage (buffers and leaf buffers of sg13g2_buf_8, no dummy loads, a 0.5 ns setup
margin) with run 13's detailed route stage, whose sizing and pin swaps are now chosen on the routed database
read from disk (flow/route_edits.tcl, commits 53c0a92 and 171c31d). Run 16 ran as `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of the branch run-16 with an empty build folder. Synthesis to
global routing gave run 15's figures at every stage. In the detailed route stage the edits (1 cell sized,
14 rewired) read +0.055 ns by the repair's own figure and -0.092 ns once their 101 nets were routed again,
so the stage's keep rule dropped them, and with them the TAP clock feed move: the database went on as
first routed, at -0.031 ns with tck's latest register at 3.132 ns. The first ECO stage, sizing and pin swaps
at a 0.08 ns margin as in run 13, was stopped in its routing once this was read.

The four endpoints left (lane 1's MR byte feed) all run through _084103_, an sg13g2_a221oi_1, which has no
larger size in the library, 87 um from its only load, the fanout buffer fanout2177: 0.65 ns at a 0.61 ns
slew. The next worst, lane 0's u_cu1 state_qe[1] to right_sign[1] at -0.010 ns, runs through an
sg13g2_mux2_2 (_121073_) with 305 um to its only load (0.45 ns). Neither is a sizing problem. The ECO stage
(commits c156a5d to 90b91dc) now:

- chooses the TAP clock feed's point again on the routed extraction, by the detailed route stage's rule
  (flow/tap_feed.tcl);
- on each path within 0.02 ns of failing, moves a fanout buffer that is its driver's only load and stands
  more than 40 um away next to that driver, and puts an sg13g2_buf_8 beside a logic cell whose only load
  is more than 150 um away; repeaters and clock nets are left alone;
- repairs hold at a 0.05 ns margin and routes the touched nets again, as before, and no longer runs
  repair_timing for setup.

The checkout moved from 171c31d to the ECO commits after its detailed route stage; the stages before the ECO
stage kept their databases, and the ECO stage started four times on the same routed database. The first
start (c156a5d) also moved two clock gate feed buffers, whose pins a path lists with its propagated clock,
and was stopped before routing; the second (01e941d) stopped with signal 11 on reading a pin's clocks
property; the third (1562331) moved fanout2177 and fanout2164 only, read -0.010 ns once routed, on the
mux2_2 path, and stopped on a missing variable in its keep rule; the fourth (90b91dc) is the run's.

Func mode, 5% derates, capacitance scaled as sign-off scales it; placement estimates at the tree and the
route stage, global route estimates at global route, the flow's extraction after that.

.. list-table::
   :header-rows: 1

   * - stage
     - cells, cell area um2, util %
     - slow WNS / TNS ns
     - slow / fast hold ns
     - clk / tck insertion and skew ns
   * - tree, repaired
     - 110,644, 2,052,631, 52.3
     - -0.053 / -0.6
     - 0.121 / 0.042
     - 2.805 / 0.507; 2.920 / 0.357
   * - route stage, repaired
     - 114,171, 2,088,650, 52.9
     - -0.110 / -0.9
     - 0.149 / 0.050
     - placement estimate
   * - global route
     - 114,658, 2,096,603, 53.0
     - -0.952 / -318
     - 0.071 / -0.004
     - 3.070 / 0.641; 3.426 / 0.568
   * - first detailed route, extracted
     - 114,658, 2,096,603, 53.0
     - -0.031 / -0.1
     - 0.143 / 0.033
     - 2.857 / 0.515; 3.132 / 0.398
   * - detailed route stage's edits, routed and extracted (dropped)
     - 114,664, 2,096,702, 53.0
     - -0.092 / -0.5
     - 0.143 / 0.049
     - 2.857 / 0.515; 2.739 / 0.278
   * - ECO stage: feed move, 2 buffer moves, 1 buffer, 9 hold buffers; extracted (kept)
     - 114,668, 2,096,773, 53.0
     - +0.048 / 0
     - 0.142 / 0.050
     - 2.856 / 0.513; 2.746 / 0.277

The ECO stage routed 3,241 nets again (those of the edited cells and, from disk, every SRAM and port net)
with 0 router violations, and its antenna rounds found 2 and then 0 nets.

The run then ran the full sign-off command and the own checks on the final database, with the flow of
commit 90b91dc. `signoff run` gave SIGNOFF FAIL: 28 checks pass and clocks fails on one item in each of the
five modes, the clock pin of g_lane[1].u_lane.bp_req[30] at 155.5 ps of slew at the typical corner against
150 ps. Everything else passes: slack in every mode and corner, electrical, DRC (done 71 minutes in), LVS, antenna,
equivalence, crossings, IR and the outline goals. Its figures, from the sign-off report:

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (commit 90b91dc)
     - release 1.0
   * - setup, func, capture, mbist and jtag, slow / typical / fast, ns
     - 0.048 / 2.127 / 2.365
     - 0.031 / 2.005 / 2.271
   * - setup, shift, slow, ns
     - 17.736
     - 17.690
   * - hold, func, capture, mbist and jtag, slow / typical / fast, ns
     - 0.142 / 0.112 / 0.050
     - 0.124 / 0.088 / 0.049
   * - hold, shift, slow / typical / fast, ns
     - 0.110 / 0.070 / 0.031
     - 0.064 / 0.037 / 0.015
   * - clock pin slew at the typical corner, ps (at most 150)
     - 155.5, one pin: fails
     - within
   * - power, decode workload, typical corner, mW
     - 138.4 (clock network 51.0)
     - 168.1
   * - static IR drop, sign-off, mV and %
     - 5.08, 0.42%
     - 0.41% VDD / 0.51% VSS
   * - placed cells; cell area
     - 116,727; 2.108 mm2
     - 117,372; 2.177 mm2
   * - utilization (scripts/check_outline)
     - 53.22%: passes
     - 54.40%: misses

The own checks on the same database (scripts/, run beside the sign-off command by `make signoff`): chains
16 of 991 and 992 flops with 2 lockup latches and hops up to 232.5 um, 31,767 shifted bits with none wrong,
no unknown after reset in 3,052 ns of the RTL and of the netlist, clk 2.856 ns insertion and 0.513 ns
register skew, hclk 2.679 / 0.007, tck 2.746 / 0.181, SRAM clock pins 0.304 to 0.389 ns ahead of the
register mean, hold buffers 1.33% of the cell area, 20 of 20 BIST runs passing, no new marker at the
centre seam, and utilization 53.22%: all pass. scripts/check_ir, run last on sign-off's power
report, reads 0.70% VDD and 0.71% VSS static drop for the decode workload and 0.74% / 0.61% for BIST of all
ten macros, at 1.25 times sign-off's 138.4 mW, and passes.

The clock pin sits on a level net of lane 1's engine gate 2 (clknet_5_1_0), whose sg13g2_buf_8 drives three
leaf buffers 500 to 600 um away and this one register: 215 ps at the slow corner, and no other register
clock pin is over 180 ps there. The flow times the slow and fast corners only, and neither the tree stage
nor the ECO stage held clock pins to a slew, so the tree of sg13g2_buf_8 let it through. Commit 7516108
(branch run-16) has the ECO stage size the driving buffer of any register clock pin over 0.18 ns at the slow
corner (about 130 ps at the typical one) to sg13g2_buf_16. Its ECO and finish stages, run outside make on a copy
of run 16's routed database, sized clkbuf_5_1_0 of that gate and gave the same flow figures (setup +0.048 ns,
hold +0.050 ns fast, 53.0% by the flow's count), and `signoff run --only clocks,slack,electrical` on that
final database passed all three: clocks 52 of 52 (worst clock pin slew 123.5 ps at the typical corner, the
same pin), slack 99 of 99 (setup +0.048 ns slow, hold +0.031 ns fast in shift), electrical 46 of 46. That is
a preview, not a sign-off: the full `make signoff` from a clean checkout of the branch has not been run.


Run 17: sign-off with the clock slew fix
---------------------------------------

Run 17 is run 16's flow with the two commits that followed it: the ECO stage sizes to sg13g2_buf_16 the
driving buffer of any register clock pin over 0.18 ns of slew at the slow corner (7516108), and the detailed
route stage ends after its first route and antenna rounds (79fe235). It ran as `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit 79fe235 with an empty build folder, at the flow's fixed
thread count. Every database up to the routed one (3_place.odb, 4_cts.odb, 5_route.odb) is equal by md5 to
run 16's, and the ECO and final databases are equal by md5 to those of the preview described under run 16.
The stages took 116 s (synthesis), 382 s (global placement), 461 s (placement), 1,732 s (tree), 442 s
(global route), 1,491 s (detailed route), 918 s (ECO) and 128 s (finish), and the sign-off command
4,084 s, of which DRC took most.

The ECO stage read the first route at -0.031 ns, chose tck's feed at the output of tck_delay_2, the
third delay cell from the pin (insertion 2.753 ns), moved fanout2177 and fanout2164 to their drivers, put an sg13g2_buf_8 at _121073_
(305 um to its load), sized clkbuf_5_1_0 of lane 1's engine gate 2 (215 ps at the pin of
g_lane[1].u_lane.bp_req[30] at the slow corner) and added 9 hold buffers, for +0.048 ns and hold
+0.050 ns (fast) by its own extraction::

  FLOW eco_clock_slew g_lane[1].u_lane.bp_req[30]$_DFFE_PN0P_/CLK slow_ns 0.215 driver clkbuf_5_1_0_... sg13g2_buf_8
  FLOW 5_2_eco slow setup_wns_ns 0.048 setup_tns_ns 0.0 hold_wns_ns 0.137
  FLOW 5_2_eco fast setup_wns_ns 2.367 setup_tns_ns 0.0 hold_wns_ns 0.050
  FLOW eco_result setup_wns_ns 0.048 hold_wns_ns 0.050 kept 1

`signoff run` gave SIGNOFF PASS with 29 checks passing (frozen, rebuilt, levels, faults and record have
nothing to judge). From its report, against run 16:

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (commit 79fe235)
     - run 16 (commit 90b91dc)
   * - setup, func, capture, mbist and jtag, slow / typical / fast, ns
     - 0.048 / 2.127 / 2.365
     - 0.048 / 2.127 / 2.365
   * - setup, shift, slow / typical / fast, ns
     - 17.736 / 18.065 / 18.278
     - 17.736 / 18.065 / 18.278
   * - hold, func, capture, mbist and jtag, slow / typical / fast, ns
     - 0.137 / 0.112 / 0.050
     - 0.142 / 0.112 / 0.050
   * - hold, shift, slow / typical / fast, ns
     - 0.110 / 0.070 / 0.031
     - 0.110 / 0.070 / 0.031
   * - clock pin slew at the typical corner, ps (at most 150)
     - 123.5, same pin: passes
     - 155.5: fails
   * - clocks, electrical, slack items
     - 52 of 52, 46 of 46, 99 of 99
     - 47 of 52, 46 of 46, 99 of 99
   * - power, decode workload, typical corner, mW
     - 138.4 (clock network 51.0)
     - 138.4 (clock network 51.0)
   * - static IR drop, sign-off, VDD / VSS
     - 0.34% / 0.42% (5.08 mV)
     - 5.08 mV, 0.42%
   * - placed cells; cell area
     - 116,727; 2.108 mm2
     - 116,727; 2.108 mm2
   * - DRC, LVS, antenna, routing
     - pass (0 DRC violations, 0 router violations)
     - pass

The own checks on the final database all pass: utilization 53.22%, core 2958.72 x 1969.38 um (aspect
1.502); clk 2.856 ns insertion and 0.513 ns register skew, hclk 2.679 / 0.007, tck 2.746 / 0.181, SRAM
clock pins 0.304 to 0.387 ns ahead of the register mean; 16 chains of 991 and 992 flops, 2 lockup
latches, longest hop 232.5 um; 31,767 shifted bits with none wrong; 20 of 20 BIST runs; no unknown after
reset; hold buffers 1.33% (1,714); no new marker at the centre seam; scripts/check_ir at 1.25 times
138.4 mW 0.70% VDD / 0.71% VSS for the decode workload and 0.74% / 0.61% for BIST of all ten macros.
scripts/endpoint_groups on the func slow report finds no failing endpoint, and the MQ symbol loop at
+0.178 ns over 561 endpoints. `make views` then wrote the hand-off views from the same database, and
scripts/check_ir with the per-tap current split (commit 926cabc, after the run) passed on it again with
the same drop figures. Its split is in doc/integration.rst (Supply taps). With CHECK_FAULT=cut_deck on the
same database, which halves the first SPICE deck after it is written, the check stopped with "ends before
.END" and failed, as it must.


What is left
------------

- A routed net's wires with pins off their route stop the repair's buffer moves (RSZ-0074), and on a
  globally routed database its buffer trees are refused (RSZ-0075); the repair's estimates on the routed
  wires miss pins (EST-0026). The ECO stage's own edits (a fanout buffer moved to its driver, a buffer put
  at a logic cell that drives a long wire) work round this for the few paths left; they are chosen by
  rule, not by a timing repair, and judged only once routed.
- The byte feed's 30-cell path (8.41 ns of the 8.695 ns period in run 14) is the block's deepest; a fix
  in the RTL or in synthesis would remove the need for margin.
- The flow times the slow and fast corners only; the typical corner, where sign-off holds clock pin slew,
  is read by the ECO stage's slow-corner threshold (0.18 ns) and by sign-off itself.
- Run 17 meets setup at the slow corner by 0.048 ns and shift-mode hold at the fast corner by 0.031 ns.
  Any change upstream of the ECO stage moves these paths, and the ECO stage's edits then have to be judged
  again once routed.
