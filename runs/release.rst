Run 11 and releases 1.0 to 1.2
==============================

Run 11 took the RTL of commit 9c40fc7 through the make flow with the fixes that run 10's reports pointed to
(:doc:`closure_fixes`, What is left). The stages up to the clock tree were unchanged, so it started from run
10's tree database; the route, detailed route and ECO stages are those of commit 22b822f. The release run
then built the same flow from a clean checkout with an empty build folder and ran `make signoff` (Release
run below).

Causes and fixes
----------------

SRAM output cells
  Global placement pulls the buffer at each SRAM output toward the output's loads. In run 10, 303 of the 576
  stood more than 60 um from their pins, up to 247 um, and lane 1's bit-plane A_DOUT[57] drove 66.03 fF
  against 64 fF. The route stage now puts the cell on each SRAM output back beside its pin, where global
  placement started it, before its diodes and its repair_design (255 cells moved in run 11, the farthest
  292.5 um), and repair_design rebuffers the nets that those cells drive. The placement estimate of the
  worst setup path did not move (-0.286 ns before and after).

TAP clock branch
  The feed of the TAP's inverted branch hung on tck behind all five of the port's delay cells (1.25 ns). The
  route stage now tries each point of that delay chain and keeps the one that brings the branch's two
  registers (tdo and tdo_en) nearest tck's register mean. Placement estimates put the branch 0.7 ns earlier
  than the routed wires: the route stage chose the output of the fourth delay cell from the pin (-0.027 ns
  by its estimate), and the routed extraction read +0.506 ns there. The detailed route stage therefore
  makes the choice again on the extracted wires, from the branch's lateness and the chain's own delays,
  and moved the feed to the output of the third cell (-0.227 ns predicted). tck ended at 2.644 ns insertion and 0.063 ns register skew (run 10: 3.396 /
  0.924 ns).

Shift-mode hold before global routing
  Only the tree stage repaired hold with shift.sdc, and 7 paths from scan_in came out at -0.011 ns at the
  fast corner once routed. The route stage now has three sessions: route.tcl (clock branch, SRAM outputs,
  diodes, repair with the functional constraints), route_shift_hold.tcl (hold repair with shift.sdc at a
  0.1 ns margin, 0.050 to 0.100 ns) and global_route.tcl. The shift-mode repair added 8,600 um2 of hold
  buffers (1.13% of the cell area against 0.74%).

Repair on the routed wires, in the detailed route session
  A database read back from disk can't be routed again where the router joined an SRAM pin or a port with
  an off-grid jog (DRT-1010), so run 10's ECO stage routed all 3,285 such nets afresh and lost 0.045 ns of
  setup. The detailed route stage now writes the routed database, extracts it in a session of its own,
  reads the SPEF back, repairs setup (0.03 ns margin) and hold (0.05 ns) and routes only the nets of the
  cells that the repair changed or moved, while the routed wires are still in memory. The repair is kept
  only if the sum of the worst setup and hold misses shrinks. The ECO stage stays as it was, and passes a
  database that meets timing through unchanged.

Antennas
  The detailed route stage runs up to three antenna rounds (run 10: two, with one net left). Run 11 took
  all three (30, 8 and 0 nets), and the repair's own routing one more (0 nets).

Stages of run 11
----------------

Func mode, 5% derates, capacitance scaled as sign-off scales it. Placement estimates up to the route stage's
repair, global-route estimates at global route, then the flow's extraction.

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
   * - tree, repaired (run 10's database)
     - 111,346
     - 53.5
     - -0.277 / -4.2
     - 0.091
     - 0.046
     - 2.668 / 0.408
     - 0.41%
   * - route stage, repaired
     - 114,804
     - 54.1
     - -0.286 / -5.1
     - 0.109
     - 0.050
     - 3.521 / 0.926 (placement estimate with the kit's clock RC)
     - 0.74%
   * - global route
     - 115,332
     - 54.2
     - -1.116 / -415
     - -0.031
     - 0.002
     - 2.991 / 0.624
     - 1.13%
   * - detailed route, extracted
     - 115,332
     - 54.2
     - -0.188 / -3.0
     - 0.008
     - 0.012
     - 2.758 / 0.461
     - 1.13%
   * - detailed route, repaired, extracted
     - 115,355
     - 54.2
     - 0.031 / 0
     - 0.124
     - 0.049
     - 2.758 / 0.461
     - 1.15%

Global routing had no overflow, with 53.1% of the adjusted Metal2 and 51.8% of Metal3 in use and 9.42 m of
guides. Detailed routing reached zero violations in 18 minutes on 12 threads; the three antenna rounds took
17 minutes more. The repair on the routed wires sized nothing, added 8 buffers and 3 hold buffers, swapped
pins on 6 cells, and routed 498 nets again, 13 minutes with the extractions. The stage took 50 minutes in
all. The ECO stage found timing met and passed the database through.

The worst routed setup paths after the repair are those of run 10: lane 0's MR engine (u_mr0.state_qe to
u_feed.byte_count, +0.031 ns) and lane 1's SP engine (u_sp0.state_qe to its right-hand context registers,
+0.034 ns); 16 endpoints are within 0.1 ns. The MQ symbol loop is at +0.314 ns over 540 endpoints (run 10:
+0.261 ns).

Release run
-----------

A clean checkout in a folder of its own, with build/ linked to an empty folder, ran `make signoff
SIGNOFF_FLAGS=--record`: every stage from synthesis, then `signoff run signoff/gander_t1d.toml --record` in
full and the own checks in scripts/. The checkout was made at commit fbe9c33, where synthesis to the clock
tree ran, and was moved to commit 22b822f before the route stage and to commit 2c432e1 (the emptied
pending list) before sign-off; neither move changed an input of a stage that had run, as the stages'
content hashes show. Each database of the release run up to the tree, and its final database, is bit for
bit the one that run 11 made from the same files (md5 of 1_synth.v, 2_floorplan.odb, 3_1_global.odb,
3_place.odb, 4_cts.odb and 6_final.odb compared). The GDS files differ only in their time stamps.

`signoff run signoff/gander_t1d.toml --record`, as `make signoff` ran it on the release checkout's final
database, every mode at the slow, typical and fast corners, with an empty pending list. It took 102
minutes, most of them in the DRC deck.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        17 of 17 items passed, 36 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  grid         7 of 7 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 480 s
   PASS  crossings    20 of 20 items passed, 481 s
   PASS  gatesim      24 of 24 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  parasitics   3 of 3 items passed, 808 s
   PASS  electrical   46 of 46 items passed, 812 s
   PASS  macros       15 of 15 items passed, 827 s
   PASS  slack        99 of 99 items passed, 851 s
   PASS  corners      21 of 21 items passed, 854 s
   PASS  power        5 of 5 items passed, 869 s
   PASS  exceptions   3 of 3 items passed, 1097 s
   PASS  clocks       52 of 52 items passed, 1099 s
   PASS  constrained  40 of 40 items passed, 1099 s
   PASS  sdc          54 of 54 items passed, 1100 s
   PASS  rtl          6 of 6 items passed, 1173 s
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  routing      6 of 6 items passed, 1336 s
   PASS  lvs          12 of 12 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 6097 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gander_t1d: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run's lock line (N/A) is left out above: the release checkout lies where no copy of the locked limits
sits beside it, so the lock check had nothing to compare. On the working checkout, `signoff run
signoff/gander_t1d.toml --only lock` passes (2 of 2 items) and `signoff lock` gives LOCK PASS.

.. list-table:: Worst slack from the sign-off timing reports (timing/MODE/CORNER/sta.tsv), ns
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, capture, mbist, jtag
     - 0.031
     - 2.005
     - 2.271
     - 0.124
     - 0.088
     - 0.049
   * - shift
     - 17.690
     - 18.005
     - 18.214
     - 0.064
     - 0.037
     - 0.015

Capture, mbist and jtag read as func to the picosecond. The flow's extraction and sign-off agree on the
final database (0.031 ns both). Against run 10:

.. list-table::
   :header-rows: 1

   * - item
     - run 10
     - release
   * - setup, slow, func
     - -0.110 ns, 23 endpoints
     - 0.031 ns
   * - hold, func
     - -0.029 ns slow (one SRAM data input), 0.004 ns fast
     - 0.124 ns slow, 0.049 ns fast
   * - hold, shift
     - -0.011 ns fast (7 scan_in paths), -0.029 ns slow
     - 0.015 ns fast, 0.064 ns slow
   * - capacitance pins
     - 1 (SRAM A_DOUT[57], 66.03 fF)
     - 0
   * - antenna nets
     - 1
     - 0
   * - tck insertion / skew (own check)
     - 3.396 / 0.924 ns
     - 2.644 / 0.063 ns
   * - hold buffers
     - 0.74%
     - 1.14%
   * - cells, flow count / sign-off count
     - 114,807 / 116,807
     - 115,355 / 117,372
   * - utilization, final database (own check)
     - 54.24%
     - 54.40%
   * - power, decode workload
     - 168.1 mW
     - 168.1 mW
   * - sign-off IR, VDD / VSS
     - 0.41% / 0.51%
     - 0.41% / 0.51%

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check_clock
     - pass: clk 2.758 / 0.461 ns, hclk 2.464 / 0.008 ns, tck 2.644 / 0.063 ns (insertion / register skew);
       SRAM clock pins 0.331 to 0.402 ns ahead of the clk register mean
   * - check_chains
     - pass: 16 chains of 991 and 992 flip-flops (0.10%), 2 lockup latches, longest hop 232.5 um
   * - sim_scan_shift
     - pass: 31,767 bits in 2,976 shift cycles, none wrong
   * - sim_four_state
     - pass: no unknown in 3,052 ns after reset, RTL and final netlist
   * - sim_bist
     - pass: 20 of 20 runs, 5,893 and 12,805 cycles
   * - check_hold_buffers
     - pass: 1.14% of the cell area
   * - check_ir
     - pass: decode 0.66% VDD / 1.30% VSS, BIST on every macro 0.53% / 1.22%, at 1.51 times each case's
       own power (1.25 times sign-off's 168.1 mW)
   * - check_seam
     - pass: 3.0 um between the centre SRAM rows; the flat deck with the macros' layouts finds 2,048 markers
       in the clip, all of them the macros' own, and none new
   * - check_outline
     - FAIL: utilization 54.40% against 53% within 1%; die 3078.72 x 2090.34 um (6.436 mm2, aspect 1.473),
       core 2958.72 x 1969.38 um (aspect 1.502)

The figures are those of the release run's own checks, which `make signoff` ran after sign-off; run 11's
own checks on its database, the same bit for bit, gave the same figures (only run times differ). With
check_outline failing, `make signoff` ended with an error after the last check.

Run 12, a tree of sg13g2_buf_8
------------------------------

Run 12 started from run 11's placed database with one change in flow/cts.tcl, not committed:
clock_tree_synthesis with -tree_buf sg13g2_buf_8, -sink_clustering_buffer sg13g2_buf_8 and
-dont_use_dummy_load. The tree builder then used 2,609 sg13g2_buf_8 and 517 sg13g2_buf_16 (run 11: 3,126
sg13g2_buf_16) and no dummy loads.

.. list-table::
   :header-rows: 1

   * - stage
     - cell area um2, util %
     - slow WNS / TNS ns
     - slow / fast hold ns
     - clk insertion / skew ns
   * - tree, before repair
     - 2,032,903, 51.9 (run 11: 2,107,759, 53.2)
     - -0.683 / -339 (run 11: -0.629 / -323)
     - -0.491 / -0.242
     - 2.805 / 0.507 (run 11: 2.668 / 0.408)
   * - tree, repaired
     - 2,050,112, 52.2 (run 11: 2,121,977, 53.5)
     - -0.158 / -2.5 (run 11: -0.277 / -4.2)
     - 0.121 / 0.042
     - 2.805 / 0.507
   * - global route
     - 2,094,084, 53.0 (run 11: 2,165,495, 54.2)
     - -0.946 / -426 (run 11: -1.116 / -415)
     - 0.088 / -0.004
     - 3.025 / 0.596
   * - detailed route, extracted
     - 2,094,084, 53.0
     - -0.216 / -2.0 (run 11: -0.188 / -3.0)
     - 0.137 / 0.033
     - 2.890 / 0.534 (run 11: 2.758 / 0.461)

The smaller tree takes 1.2 points of utilization off every stage, so the final database would come to about
53.2% with the antenna cells, inside the 53% target's 1%. Run 12 stopped in the detailed route stage's
repair on the routed wires, at its first setup move:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_085513_/Y' and net '_026918_' at grid
   (313200, 507600): found route to 3 pins, expected 4

(Later probes showed the explanation in this paragraph to be wrong: net _026918_ has no diode, and the
stop comes with the router's wires; see :doc:`utilization`.) The antenna rounds before the repair add diodes after global routing, and their pins have no global route.
The repair estimates the nets it changes from the global routes (run 11's repair printed EST-0026, missing
route to pin, on two such nets and went on), so a net with such a diode can stop it. The stage needs the
repair to estimate changed nets in another way, or the diodes' nets routed globally again first. Two more
points from run 12: tck's register skew would be about 0.4 ns and its insertion about 3.14 ns, over the
3.0 ns limit, since the points of tck's delay chain lie 0.73 ns apart where the branch changes from early
to late (-0.352 and +0.381 ns), so the chain needs a finer step there; and clk's insertion rises by 0.13 ns.

What is left
------------

Each item was read in the reports of run 11, the release run or run 12. None was changed after the release
run, so the flow of commit 22b822f still builds the release database.

- Utilization, 54.40% of the final database against at most 53.53%. The globally placed design fills 50.3%
  of the core. Of the 2.177 mm2 of cells, the clock tree's 3,126 sg13g2_buf_16 buffers take 0.142 mm2 and
  its 949 dummy loads 0.018 mm2; the tree builder chose sg13g2_buf_16 at every level from the list
  sg13g2_buf_4, buf_8, buf_16, and sign-off's power report puts 80.7 mW of the 168.1 mW in the clock
  network. Run 12 (above) shows that a tree of sg13g2_buf_8 without dummy loads takes 1.2 points off.
- The detailed route stage's repair on the routed wires can stop at RSZ-0074 on a net whose antenna diode
  came after global routing (run 12). Run 11 and the release run passed only because no such net was
  changed. OpenROAD here has est::set_parasitics_src, which would make the repair estimate the nets it
  changes from placement while the other nets keep the extraction; it has not been tried.
- The TAP branch's feed can only take the points of tck's delay chain, which lie up to 0.73 ns apart
  (run 12: -0.352 or +0.381 ns).
- The shift-mode hold repair at the route stage, at a 0.1 ns margin, added 8,600 um2 of hold buffers; the
  routed shift paths kept 0.015 ns of it at the fast corner.
- The per-tap current split has not been computed from the grid solution.

Release 1.1
-----------

Release 1.1 is commit 7161626, the flow of run 17 (:doc:`utilization`) with check_ir's slow corner, the lane
test of SP1's drain and the database digests added. The commit was cloned into a folder beside the working
checkout, next to the copy of the locked limits, with build/ linked to an empty folder, and `make signoff
SIGNOFF_FLAGS=--record` ran there at the flow's fixed thread counts (FLOW_THREADS 8, ROUTE_THREADS 12). It
started at 18:38 and ended at 22:16 UTC on 2026-12-22 with exit status 0. Other runs shared the machine's 15
cores (a second build of the same flow with its sign-off and own checks until 21:10), so the stage times are
longer than run 17's.

.. list-table:: Stage times, s
   :header-rows: 1

   * - stage
     - release 1.1
     - run 17
   * - synthesis
     - 128
     - 116
   * - floorplan
     - 14
     - --
   * - global placement
     - 469
     - 382
   * - placement
     - 498
     - 461
   * - clock tree
     - 1,939
     - 1,732
   * - global route
     - 450
     - 442
   * - detailed route
     - 2,122
     - 1,491
   * - ECO
     - 984
     - 918
   * - finish
     - 139
     - 128
   * - sign-off command
     - 4,784
     - 4,084
   * - own checks after sign-off (check_ir, both corners)
     - 1,633
     - --

Sign-off
~~~~~~~~

`signoff run signoff/gander_t1d.toml --record` (signoff 1.6d), as `make signoff` ran it. The lock check
was judged this time (release 1.0's checkout had no copy of the limits beside it).

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  bench        17 of 17 items passed, 36 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 123 s
   PASS  grid         7 of 7 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 701 s
   PASS  macros       15 of 15 items passed, 748 s
   PASS  power        5 of 5 items passed, 755 s
   PASS  parasitics   3 of 3 items passed, 787 s
   PASS  electrical   46 of 46 items passed, 798 s
   PASS  slack        99 of 99 items passed, 830 s
   PASS  corners      21 of 21 items passed, 833 s
   PASS  crossings    20 of 20 items passed, 858 s
   PASS  rtl          6 of 6 items passed, 1158 s
   PASS  ir           2 of 2 items passed, 1167 s
   PASS  exceptions   3 of 3 items passed, 1257 s
   PASS  clocks       52 of 52 items passed, 1259 s
   PASS  constrained  40 of 40 items passed, 1260 s
   PASS  sdc          54 of 54 items passed, 1260 s
   PASS  routing      6 of 6 items passed, 1330 s
   PASS  lvs          12 of 12 items passed, 1525 s
   PASS  drc          3 of 3 items passed, 4685 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gander_t1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check writes runs/signoff.csv under --record and compares nothing. The file it wrote is equal,
line for line, to the one committed from run 17.

Against run 17
~~~~~~~~~~~~~~

Every figure below is read from the release run's sign-off report (build/signoff/gander_t1d/report.json)
and its own checks, and from run 17's record (:doc:`utilization`, Run 17).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run 17
   * - setup, func, capture, mbist and jtag, slow / typical / fast
     - 0.048 / 2.127 / 2.365 ns
     - 0.048 / 2.127 / 2.365 ns
   * - setup, shift, slow / typical / fast
     - 17.736 / 18.065 / 18.278 ns
     - 17.736 / 18.065 / 18.278 ns
   * - hold, func, capture, mbist and jtag, slow / typical / fast
     - 0.137 / 0.112 / 0.050 ns
     - 0.137 / 0.112 / 0.050 ns
   * - hold, shift, slow / typical / fast
     - 0.110 / 0.070 / 0.031 ns
     - 0.110 / 0.070 / 0.031 ns
   * - clk, hclk, tck insertion / register skew (check_clock)
     - 2.856 / 0.513, 2.679 / 0.007, 2.746 / 0.181 ns
     - 2.856 / 0.513, 2.679 / 0.007, 2.746 / 0.181 ns
   * - SRAM clock pins ahead of the clk register mean
     - 0.304 to 0.387 ns
     - 0.304 to 0.387 ns
   * - worst clock pin slew, typical; port skew
     - 123.5 ps; 0.164 ns
     - 123.5 ps; 0.164 ns
   * - power, decode workload, typical (clock network)
     - 138.4 mW (51.0 mW)
     - 138.4 mW (51.0 mW)
   * - sign-off IR, VDD / VSS
     - 4.09 mV (0.34%) / 5.08 mV (0.42%)
     - 4.09 mV (0.34%) / 5.08 mV (0.42%)
   * - check_ir, typical, decode / BIST, VDD / VSS
     - 0.70% / 0.71%, 0.74% / 0.61%
     - 0.70% / 0.71%, 0.74% / 0.61%
   * - check_ir, slow, decode / BIST, VDD / VSS
     - 0.89% / 0.81%, 0.79% / 0.71%
     - not measured
   * - chains
     - 16 of 991 and 992, 2 lockup latches, longest hop 232.5 um
     - the same
   * - scan shift simulation, four-state, BIST simulation
     - 31,767 bits none wrong; no unknown in 3,052 ns; 20 of 20 runs
     - the same
   * - hold buffers
     - 1.33% (1,714)
     - 1.33% (1,714)
   * - cells, synthesized / placed
     - 97,336 / 116,727
     - 97,336 / 116,727
   * - utilization (check_outline); die
     - 53.22%; 3078.72 x 2090.34 um
     - 53.22%; 3078.72 x 2090.34 um
   * - wire length, vias, router violations
     - 6.864 m, 895,219, 0
     - 0 router violations
   * - crossings, timed endpoints, exceptions
     - 16,021; 230,034; 24 over 33,156 endpoints
     - equal in runs/signoff.csv

Digests
~~~~~~~

`make signoff` printed the md5 of each stage's database (build/checks/digests.txt). The inputs of every
stage are those of run 17, whose digests are given beside them.

.. list-table::
   :header-rows: 1

   * - file
     - release 1.1
     - run 17
   * - build/flow/1_synth.v
     - 2c76e3ae6498eabc9bf79f00ad8eeda6
     - equal
   * - build/flow/3_place.odb
     - 50004c51d64e5e0e2e2f81f6c5dcc6a2
     - equal
   * - build/route/4_cts.odb
     - 5f087e2023db9119705d7975ec6ef31b
     - equal
   * - build/route/5_route.odb
     - d6987d36984bbbfb4f7f136fdcc8ef98
     - equal
   * - build/route/6_final.odb
     - 2923a6108a601c3aa0e19929c8ab92e5
     - equal
   * - build/route/6_final.gds
     - ebfb365f0548546928ee80b64e00233d
     - 3e6baa9d662bab30ded0bc52e73faadf

Only the GDS differs, because each library and structure header of a GDS stream holds the time at which it
was written. The second build of the same flow on the same machine wrote a GDS of the same length whose
2,688 differing bytes all lie in the date fields of its 448 BGNLIB and BGNSTR records. With those fields
set to zero both streams give the md5 fbcd2eb4e4e7ac5219b51a61ee6dd85b. Run 17's GDS is no longer on the
machine, so the same reading was not made against it. Its final database, from which finish streams the
GDS, is equal by md5.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check_chains
     - pass: 16 chains of 991 and 992 flip-flops (0.10%), 2 lockup latches, longest hop 232.5 um, no
       flip-flop left out
   * - sim_scan_shift
     - pass: 31,767 bits, none wrong
   * - sim_four_state
     - pass: no unknown in 3,052 ns after reset, RTL and final netlist
   * - check_clock
     - pass: clk 2.856 / 0.513 ns, hclk 2.679 / 0.007 ns, tck 2.746 / 0.181 ns (insertion / register skew);
       SRAM clock pins 0.304 to 0.387 ns ahead of the clk register mean
   * - check_hold_buffers
     - pass: 1,714 buffers, 1.33% of the cell area
   * - check_outline
     - pass: utilization 53.22%; die 3078.72 x 2090.34 um (6.436 mm2, aspect 1.473), core 2958.72 x
       1969.38 um (aspect 1.502)
   * - sim_bist
     - pass: 20 of 20 runs, 5,893 and 12,805 cycles
   * - check_seam
     - pass: 3.0 um between the centre SRAM rows; 2,048 markers in the clip, all of them the macros' own
   * - check_ir
     - pass: see below

check_ir now runs at both corners. At typ_1p20V_25C its own decode power is 112.67 mW and sign-off's
138.42 mW, a ratio of 1.2285, and BIST on every macro draws 98.19 mW. At slow_1p08V_125C, from the slow
Liberty and sign-off's slow extraction, the same activity draws 102.97 mW decoding and 86.12 mW in BIST;
raised by the same ratio the decode reference is 126.50 mW, the heavier case. Each drop is scaled to 1.25
times its case's power and taken as a share of the corner's supply.

.. list-table::
   :header-rows: 1

   * - case, rail
     - typical, drop at own power / scaled share of 1.2 V
     - slow, drop at own power / scaled share of 1.08 V
   * - decode, VDD
     - 5.5 mV / 0.70%
     - 6.3 mV / 0.89%
   * - decode, VSS
     - 5.6 mV / 0.71%
     - 5.7 mV / 0.81%
   * - BIST on every macro, VDD
     - 5.8 mV / 0.74%
     - 5.6 mV / 0.79%
   * - BIST on every macro, VSS
     - 4.7 mV / 0.61%
     - 5.0 mV / 0.71%

The largest tap share at the slow corner is 26.4% (VDD, BIST), against 26.5% at typical. The taps deliver
the sinks' current to within 0.01 mA in every case.

check_ir was then run on bad inputs in the release checkout, on the same database, and failed each time as
it must. CHECK_FAULT=one_tap keeps one supply pin of each rail and failed at the typical corner ("VDD has
five supply taps", and 4 more), which ends a fault run before the slow corner. CHECK_FAULT=cut_deck cuts the
first SPICE deck in half and failed on it ("workload.VDD.sp ends before .END"). CHECK_SLOW_SPEF pointed at a
missing file passed the typical corner and failed at the slow one ("no slow extraction for the routed
database"). The last two ran at the same time in the same build/checks/ir folder. Each failed for its own
reason, and the log of the cut_deck run shows its own cut of the deck before the failure. The other own
checks' faults (`make own-checks-fault`) were not run again for this release.

Views
~~~~~

`make views` then ran in the release checkout on the same final database, from 22:17 to 22:25 UTC (460 s,
exit status 0, every stage kept). It wrote these files into build/views:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - md5
   * - gander_t1d.gds
     - 148,662,510
     - ebfb365f0548546928ee80b64e00233d
   * - gander_t1d.lef
     - 37,322
     - 7665735f32ab036713c29b00816b4953
   * - gander_t1d.v
     - 25,832,832
     - 44e2f1658b598fb27250beab5abf6ac3
   * - gander_t1d_pg.v
     - 35,120,042
     - d5812c5a47164f0d8ad77e6406476635
   * - gander_t1d_typ.lib
     - 143,486
     - 97a27a6399d4a9db92d54ee3449b08cb
   * - gander_t1d_slow.lib
     - 143,488
     - c126781e75055f9378f3824351fe8d57
   * - gander_t1d_fast.lib
     - 143,490
     - 6dadddcff516ee35fda56b13ae25ddfe
   * - gander_t1d_typ.spef
     - 130,167,056
     - da7fa30f477d20b59258718ce3bd8459
   * - gander_t1d_slow.spef
     - 130,167,059
     - b536c7d6e67ed9e7cddc6405be90f8e6
   * - gander_t1d_fast.spef
     - 130,167,059
     - 3fc203c565400a5d29a51890be0adaa7
   * - gander_t1d_func.sdc
     - 88,336
     - b71224d5b5be80c3e4a2f75107f7c42c
   * - gander_t1d_shift.sdc
     - 99,189
     - 040df81e7feb09beb056a8501599dfd9
   * - gander_t1d_capture.sdc
     - 88,336
     - 23e597e10c57dc7dd813bf5243777155
   * - gander_t1d_mbist.sdc
     - 88,336
     - b71224d5b5be80c3e4a2f75107f7c42c
   * - gander_t1d_jtag.sdc
     - 88,336
     - b71224d5b5be80c3e4a2f75107f7c42c
   * - gander_t1d_chains.txt
     - 1,565,378
     - cd4a53daf2f4458e9faa45ff4dbeeb43
   * - gander_t1d_bist.txt
     - 14,245
     - 5df12c596efe31f2348cbe644360b1cc

The GDS view is the finish stage's stream, copied. The func, mbist and jtag SDC files are equal, because
constraints/func.sdc, mbist.sdc and jtag.sdc differ only in a comment; capture holds test_mode at 1, and
shift has its own periods and case analysis. The
chain description's table of chains was compared row by row with doc/test.rst (lengths, lockup latches,
first and last elements) and agrees.

Release 1.2
-----------

Release 1.2 is commit 28d95f7: release 1.1's flow with the spare cells (:doc:`spare_cells`; the plan's
Spare cells section), the outline grown for them, the spare tie nets named apart from their ties, the
spare cell list among the views, and the ECO stage's buffers at multi-load weak drivers, useful skew and
second round. The commit was cloned into a folder beside the working checkout, next to the copy of the
locked limits, with build/ linked to an empty folder, and `make signoff SIGNOFF_FLAGS=--record` ran there
at the flow's fixed thread counts (FLOW_THREADS 8, ROUTE_THREADS 12). It started at 01:37 UTC on
2026-12-23 and ended at 05:10 UTC with exit status 0. Four earlier clones of this work (commits 0f666ae,
f0aae2d, ccd958a and fc89c33) were stopped before their ECO stage, when the spares branch's build, which
ran the same stages ahead of them, showed that their ECO stage would miss setup or that their spare tie
nets would fail sign-off's parasitics check (:doc:`spare_cells`). Every stage of this run up to the
detailed route gave the same flow figures as that build. The spares branch's build, a CI dry run and the
trial change shared the machine's 15 cores with the release run.

.. list-table:: Stage times, s
   :header-rows: 1

   * - stage
     - release 1.2
     - release 1.1
   * - synthesis
     - 124
     - 128
   * - floorplan
     - 14
     - 14
   * - global placement
     - 411
     - 469
   * - placement
     - 1,064
     - 498
   * - clock tree
     - 1,255
     - 1,939
   * - global route
     - 387
     - 450
   * - detailed route
     - 1,508
     - 2,122
   * - ECO, two rounds
     - 1,450
     - 984
   * - finish
     - 129
     - 139
   * - sign-off command
     - 4,901 (DRC most of it)
     - 4,784
   * - own checks after sign-off (check_ir, both corners)
     - about 1,450 (check_ir ran from 04:46 to 05:10)
     - 1,633

The flow's own figures follow the spares branch's build stage by stage (:doc:`spare_cells`): setup
-0.347 ns after the tree, -1.136 ns at global route and -0.323 ns once routed, all slow corner. The ECO
stage's first round then put buffers at 4 single-load and 6 multi-load weak drivers, moved the TAP clock
feed, took 8 launching registers' clocks from ahead of their leaf buffers and gave 15 groups of capturing
registers an sg13g2_buf_4 later clock, and read +0.010 ns slow setup and 0.041 ns fast hold on its routing;
the second round found nothing to do and passed the database on.

::

  FLOW 5_2_eco_1 slow setup_wns_ns 0.010 setup_tns_ns 0.0 hold_wns_ns 0.143
  FLOW 5_2_eco_1 fast setup_wns_ns 2.297 setup_tns_ns 0.0 hold_wns_ns 0.041
  FLOW 6_final cells 116018 cell_area_um2 2114803 utilization_pct 52.8 hold_buffer_area_um2 27793 hold_buffer_pct 1.31
  FLOW router_violations 0

Sign-off
~~~~~~~~

`signoff run signoff/gander_t1d.toml --record` (signoff 1.6d), as `make signoff` ran it, with the lock
check judged:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        17 of 17 items passed, 29 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  crossings    20 of 20 items passed, 423 s
   PASS  gatesim      24 of 24 items passed, 502 s
   PASS  grid         7 of 7 items passed, 502 s
   PASS  power        5 of 5 items passed, 638 s
   PASS  parasitics   3 of 3 items passed, 644 s
   PASS  electrical   46 of 46 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  slack        99 of 99 items passed, 763 s
   PASS  corners      21 of 21 items passed, 764 s
   PASS  macros       15 of 15 items passed, 802 s
   PASS  rtl          6 of 6 items passed, 932 s
   PASS  exceptions   3 of 3 items passed, 998 s
   PASS  clocks       52 of 52 items passed, 999 s
   PASS  constrained  40 of 40 items passed, 1000 s
   PASS  sdc          54 of 54 items passed, 1000 s
   PASS  ir           2 of 2 items passed, 1014 s
   PASS  routing      6 of 6 items passed, 1106 s
   PASS  lvs          12 of 12 items passed, 1390 s
   PASS  drc          3 of 3 items passed, 4901 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gander_t1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Structure, equivalence with the synthesized netlist, the RTL comparison, crossings, gate-level simulation,
power and parasitics all read the 1,504 spares without an entry in the configuration: no [[allow]],
[[inserted]] or exception names them. The record check wrote runs/signoff.csv, committed from this run.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

From the two release runs' sign-off reports (build/signoff/gander_t1d/report.json) and own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - die; core
     - 3100.80 x 2094.12 um (6.493 mm2, aspect 1.481); 2980.80 x 1973.16 um (aspect 1.511)
     - 3078.72 x 2090.34 um (6.436 mm2, aspect 1.473); 2958.72 x 1969.38 um (aspect 1.502)
   * - utilization (check_outline); cell area
     - 53.03%; 2.126 mm2, of it 19,443 um2 of spares (0.91%)
     - 53.22%; 2.108 mm2
   * - cells placed at the end
     - 118,081 (1,504 spares)
     - 116,727
   * - setup, func, capture, mbist and jtag, slow / typical / fast
     - 0.010 / 2.019 / 2.287 ns
     - 0.048 / 2.127 / 2.365 ns
   * - setup, shift, slow / typical / fast
     - 17.712 / 18.047 / 18.259 ns
     - 17.736 / 18.065 / 18.278 ns
   * - hold, func, capture, mbist and jtag, slow / typical / fast
     - 0.143 / 0.095 / 0.041 ns
     - 0.137 / 0.112 / 0.050 ns
   * - hold, shift, slow / typical / fast
     - 0.143 / 0.095 / 0.041 ns
     - 0.110 / 0.070 / 0.031 ns
   * - MQ symbol loop (scripts/endpoint_groups, func, slow)
     - 0.293 ns over 562 endpoints
     - 0.178 ns over 561 endpoints
   * - clk, hclk, tck insertion / register skew (check_clock)
     - 2.876 / 0.544, 2.601 / 0.015, 2.686 / 0.109 ns
     - 2.856 / 0.513, 2.679 / 0.007, 2.746 / 0.181 ns
   * - SRAM clock pins ahead of the clk register mean
     - 0.303 to 0.396 ns
     - 0.304 to 0.387 ns
   * - worst clock pin slew, typical; port skew (sign-off clocks)
     - 88.6 ps; 0.133 ns
     - 123.5 ps; 0.164 ns
   * - power, decode workload, typical (clock network)
     - 138.0 mW (50.7 mW)
     - 138.4 mW (51.0 mW)
   * - sign-off IR, worst rail
     - 4.93 mV (0.41%)
     - 5.08 mV (0.42%)
   * - check_ir, typical, decode / BIST, VDD / VSS
     - 0.59% / 0.69%, 0.55% / 0.66%
     - 0.70% / 0.71%, 0.74% / 0.61%
   * - check_ir, slow, decode / BIST, VDD / VSS
     - 0.79% / 0.88%, 0.62% / 0.83%
     - 0.89% / 0.81%, 0.79% / 0.71%
   * - hold buffers
     - 1.31% (1,702)
     - 1.33% (1,714)
   * - chains
     - 16 of 991 and 992, 2 lockup latches, longest hop 247.0 um
     - 16 of 991 and 992, 2 lockup latches, longest hop 232.5 um
   * - wire length, vias, router violations
     - 6.897 m, 901,099, 0
     - 6.864 m, 895,219, 0
   * - timed endpoints, exceptions
     - 230,039; 24 over 33,166 endpoints
     - 230,034; 24 over 33,156 endpoints

Setup at the slow corner is the thinnest margin the block has had at a release: 0.010 ns, on paths that
the ECO stage's useful skew brought from -0.323 ns. clk's register skew grew from 0.513 to 0.544 ns
against the 0.6 ns limit, since the capturing registers given a later clock are now the latest. Shift-mode
hold at the fast corner gained 0.010 ns.

Digests
~~~~~~~

`make signoff` printed the md5 of each stage's database (build/checks/digests.txt). The synthesized
netlist is release 1.1's, bit for bit; every later database differs, since the floorplan holds the spares.

.. list-table::
   :header-rows: 1

   * - file
     - release 1.2
   * - build/flow/1_synth.v
     - 2c76e3ae6498eabc9bf79f00ad8eeda6 (equal to release 1.1's)
   * - build/flow/3_place.odb
     - a5fbae50b03e59ee770d28fe247fbc94
   * - build/route/4_cts.odb
     - 9a8c30982eaca026c7da1389f94936b5
   * - build/route/5_route.odb
     - 4583508bcaf5b473f8ae0c3a09146917
   * - build/route/6_final.odb
     - cf5bee981c1db88f23c40a6893723e59
   * - build/route/6_final.gds
     - f841d9a95ac5bba08c6391b9103afdfc

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check_chains
     - pass: 16 chains of 991 and 992 flip-flops (0.10%), 2 lockup latches, longest hop 247.0 um, no
       flip-flop left out
   * - sim_scan_shift
     - pass: 31,767 bits, none wrong
   * - sim_four_state
     - pass: no unknown in 3,052 ns after reset, RTL and final netlist
   * - check_clock
     - pass: clk 2.876 / 0.544 ns, hclk 2.601 / 0.015 ns, tck 2.686 / 0.109 ns (insertion / register skew);
       SRAM clock pins 0.303 to 0.396 ns ahead of the clk register mean
   * - check_hold_buffers
     - pass: 1,702 buffers, 1.31% of the cell area
   * - check_outline
     - pass: utilization 53.03%; die 3100.80 x 2094.12 um (6.493 mm2, aspect 1.481), core 2980.80 x
       1973.16 um (aspect 1.511)
   * - sim_bist
     - pass: 20 of 20 runs, 5,893 and 12,805 cycles
   * - check_seam
     - pass: 3.0 um between the centre SRAM rows; 2,048 markers in the clip, all of them the macros' own
   * - check_spares
     - pass: all 1,504 spares at their floorplan master, place and orientation, LOCKED and dont_touch;
       every input tied within its island; largest distance from a register to the nearest spare of each
       kind 181.5 um (clk, sg13g2_sdfrbpq_1), 171.4 um (hclk, sg13g2_o21ai_1), 165.5 um (tck,
       sg13g2_o21ai_1)
   * - check_ir
     - pass: see below

At typ_1p20V_25C check_ir's own decode power is 112.66 mW and sign-off's 138.04 mW (ratio 1.2253), and BIST
on every macro draws 98.26 mW. At slow_1p08V_125C the same activity draws 102.76 mW decoding and 86.04 mW in
BIST; raised by the ratio the decode reference is 125.91 mW, the heavier case. Each drop is scaled to 1.25
times its case's power (1.53 times its own) and taken as a share of the corner's supply.

.. list-table::
   :header-rows: 1

   * - case, rail
     - typical, drop at own power / scaled share of 1.2 V
     - slow, drop at own power / scaled share of 1.08 V
   * - decode, VDD
     - 4.6 mV / 0.59%
     - 5.6 mV / 0.79%
   * - decode, VSS
     - 5.4 mV / 0.69%
     - 6.2 mV / 0.88%
   * - BIST on every macro, VDD
     - 4.3 mV / 0.55%
     - 4.4 mV / 0.62%
   * - BIST on every macro, VSS
     - 5.1 mV / 0.66%
     - 5.8 mV / 0.83%

The worst VSS point of three of the four cases is the clock split buffer at the south tap
(clock_split_clock_tap_south_116213, 1568.4 / 528.8 um). The largest tap share is 25.9% at typical (VDD
north 1545.0, BIST) and 25.8% at slow; the taps deliver the sinks' current to within 0.01 mA in every
case. The check's faults were not run again for this release.

Views
~~~~~

`make views` ran in the release checkout on the same final database while sign-off ran, from 03:29 to
03:38 UTC (exit status 0, every stage kept). It wrote these files into build/views:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - md5
   * - gander_t1d.gds
     - 149,867,598
     - f841d9a95ac5bba08c6391b9103afdfc
   * - gander_t1d.lef
     - 37,181
     - 745bd9156bb4ef1f17355e18651add27
   * - gander_t1d.v
     - 26,047,176
     - 9d1e2a51b3bd10c12d8ef9e0a700b35c
   * - gander_t1d_bist.txt
     - 14,245
     - 5df12c596efe31f2348cbe644360b1cc
   * - gander_t1d_capture.sdc
     - 84,796
     - ed5b67f409465f419b1c6d6c07b03b60
   * - gander_t1d_chains.txt
     - 1,565,378
     - 88079a957d5950a139028e98e0b6a190
   * - gander_t1d_fast.lib
     - 143,491
     - 8eca013712cc7ffbd6c97a8671d0184e
   * - gander_t1d_fast.spef
     - 130,996,476
     - a0654bbd8803339c5729e46566a284b8
   * - gander_t1d_func.sdc
     - 84,796
     - abae73152f19264dfb50ce8c3fb536cd
   * - gander_t1d_jtag.sdc
     - 84,796
     - abae73152f19264dfb50ce8c3fb536cd
   * - gander_t1d_mbist.sdc
     - 84,796
     - abae73152f19264dfb50ce8c3fb536cd
   * - gander_t1d_pg.v
     - 35,428,814
     - a83f1f4ed7a3e5e61d2375bd96c20e9e
   * - gander_t1d_shift.sdc
     - 93,447
     - b9a56b1944e49dea7631eb9cb057c4e0
   * - gander_t1d_slow.lib
     - 143,488
     - ec0d9ace95dc9d637f90d98dfe4c6b72
   * - gander_t1d_slow.spef
     - 130,996,476
     - 395e9a6d67f6060ff433d8d97f05718d
   * - gander_t1d_spares.txt
     - 208,652
     - 112cd1115fdc58a16e1e3f6c96280aab
   * - gander_t1d_typ.lib
     - 143,487
     - 172a7908b5547b5e0e032bbfb490fbe4
   * - gander_t1d_typ.spef
     - 130,996,473
     - 124d994cc154d472ebc4693248a1deb3

The GDS view is the finish stage's stream, copied. gander_t1d_spares.txt is new in this release: 1,504
lines, one a spare, with its pins' nets and drivers, and a count per kind. The chain description's table of
chains was written into doc/test.rst from this file.
