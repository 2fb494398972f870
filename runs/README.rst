Runs
====

Physical runs of gander_t1d, oldest first. Timing is setup at the slow corner in functional mode, with ideal
clocks before the tree and extracted parasitics once routed. Hold, global-route overflow and DRC wait for the
clock tree and routing. Area is the placed area of
cells and SRAMs, with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - stage reached
     - WNS ns
     - TNS ns
     - hold
     - overflow
     - DRC
     - area
   * - 1, first full pass (:doc:`outline`)
     - before the first flow commit; RTL as first synthesized, 114,713 cells without buffers; core 2460 x 1640 um
     - place, no timing repair
     - -6.21
     - -13148
     - --
     - --
     - --
     - 3.00 mm2, 74%
   * - 2, outline from run 1
     - same RTL; core 2916 x 1943 um, target density 0.62
     - place, no timing repair
     - -8.10
     - -14944
     - --
     - --
     - --
     - 3.00 mm2, 53.1%
   * - 3, spread placement (:doc:`scan_chains`)
     - RTL of 111,528 cells; target density 0.47, chains by lanes and corridor
     - global
     - -7.02
     - -17057
     - --
     - --
     - --
     - 2.93 mm2, 51.8%
   * - 4, grid and repair (:doc:`power_grid`, :doc:`placement_timing`)
     - same RTL; TopMetal1 16 um and Metal5 2.6 um straps; repair_timing with chained buffers removed
     - place
     - -0.21
     - -1.6
     - --
     - --
     - --
     - 2.94 mm2, 51.9%
   * - 5, ABC delay script
     - 8c1b361; RTL of 90,959 cells without buffers, mapped with ABC's default script
     - place
     - -0.32
     - -45.0
     - --
     - --
     - --
     - 2.89 mm2, 51.0%
   * - 6, first pass to GDS (:doc:`first_full_pass`)
     - placed database of run 4 before its last repair round; own clock trunk
     - detailed route, stopped; GDS
     - -2.06 at global route
     - -986
     - -0.24 slow, -0.07 fast
     - 9
     - 30,677 router violations
     - 3.15 mm2, 55.6%
   * - 7, narrow rail stacks (:doc:`routed_pass`)
     - c20df4f; netlist before the BIST-done change; rails to Metal4 stripes, gated clock branches
     - detailed route, ECO tried
     - -0.280 extracted
     - -2.2
     - -0.224 slow, -0.061 fast
     - 0
     - 0 router violations
     - 3.09 mm2, 54.5%
   * - 8, frozen RTL (:doc:`routed_pass`)
     - 9d3a2f3 and the flow of this record
     - GDS, full sign-off
     - -0.945 at sign-off (-0.549 own extraction)
     - -258.8
     - 0.020 fast in func; -1.409 slow in shift
     - 0
     - 0 router violations, DRC and LVS pass
     - 3.09 mm2, 54.6%
   * - 9, closure pass (:doc:`closure_pass`)
     - 9c40fc7 (lane availability registered, S7); locked outline, sign-off's RC scaling, port and SRAM
       output buffers, clock fanout split, hclk and tck balanced to clk, shift-mode hold repair
     - GDS, full sign-off
     - -0.067 at sign-off and in the flow's extraction
     - -0.54
     - -0.003 fast in func; -0.029 fast in shift
     - 0
     - 0 router violations
     - 3.15 mm2, 54.1%
   * - 10, closure fixes (:doc:`closure_fixes`)
     - same RTL; scan port buffers after stitching, test pins beside lane 1's engines, joined keep-outs, SRAM
       output buffers held, diodes before repair, SRAM branches lengthened after the fanout split, TAP
       clock repeaters, setup margin 0.3 ns and hold margin 0.05 ns
     - GDS, full sign-off
     - -0.110 at sign-off and in the flow's extraction
     - -0.60
     - -0.029 slow on one SRAM input; -0.011 fast in shift
     - 0
     - 0 router violations
     - 3.16 mm2, 54.2%
   * - 11, repair on the routed wires (:doc:`release`)
     - same RTL, flow of 22b822f; SRAM output cells back at their pins, TAP branch feed chosen on tck's
       delay chain, shift-mode hold repair at the route stage, setup and hold repair in the detailed route
       session, three antenna rounds
     - GDS; sign-off of timing, layout and logic groups
     - 0.031 at sign-off and in the flow's extraction
     - 0
     - 0.124 slow, 0.049 fast in func; 0.015 fast in shift
     - 0
     - 0 router violations, antenna clean
     - 3.17 mm2, 54.4%
   * - release 1.0 (:doc:`release`)
     - clean checkout, same flow and RTL as run 11; the final database equals run 11's
     - GDS, `make signoff`
     - 0.031
     - 0
     - 0.124 slow, 0.049 fast in func; 0.015 fast in shift
     - 0
     - 0 router violations; DRC, LVS and antenna pass; SIGNOFF PASS
     - 3.17 mm2, 54.4%
   * - 12, tree of sg13g2_buf_8 (:doc:`release`, Run 12; :doc:`utilization`)
     - release flow with -tree_buf and -sink_clustering_buffer sg13g2_buf_8 and no dummy loads (commit
       e992475)
     - stopped in the detailed route stage's repair (RSZ-0074)
     - -0.216 extracted, before the repair
     - -2.0
     - 0.137 slow, 0.033 fast in func
     - 0
     - 0 router violations
     - 3.09 mm2, 53.0%
   * - 13, sizing-only repairs on the routed wires (:doc:`utilization`)
     - clean checkout, flow of 3145c0d (branch run-13): run 12's tree, TAP feed within tck's insertion
       limit, sizing and pin swaps only after routing
     - GDS; `make signoff` stopped after eight sign-off checks
     - -0.199 extracted (ECO's -0.357 dropped)
     - -1.7
     - 0.156 slow, 0.050 fast in func
     - 0
     - 0 router violations
     - 3.10 mm2, 53.2% (own check)
   * - 14, repair before a second route (:doc:`utilization`)
     - run 13's checkout at d9a6ad7 (branch run-13): repair on the globally routed database timed on the
       first route's extraction, block routed again in full
     - detailed route; stopped, second route not kept
     - -0.368 extracted after the second route (+0.077 by the repair's figure)
     - -3.6
     - 0.136 slow, 0.047 fast in func
     - 0
     - 0 router violations
     - 3.10 mm2, 53.0% (flow count)
   * - 15, tree-stage margin 0.5 ns (:doc:`utilization`)
     - branch run-13 at 85eed95, from run 13's placed database
     - first detailed route, extracted; stopped
     - -0.031 extracted, before any repair
     - -0.1
     - 0.156 slow, 0.033 fast in func
     - 0
     - 0 router violations
     - 3.09 mm2, 53.0% (flow count)
   * - 16, run 15's tree, edits at the driver in the ECO stage (:doc:`utilization`)
     - clean clone of the branch run-16, commit 90b91dc for the ECO stage onwards (53c0a92 and 171c31d before)
     - full `make signoff`: SIGNOFF FAIL on one clock pin's slew (155.5 ps at typical, limit 150)
     - +0.048 slow, sign-off
     - 0
     - 0.142 slow, 0.050 fast in func; 0.031 fast in shift
     - 0
     - 0 router violations; DRC and LVS pass
     - 3.10 mm2, 53.22% (scripts/check_outline)
   * - 17, run 16 with the clock slew fix (:doc:`utilization`)
     - clean clone of commit 79fe235; routed database equal to run 16's by md5
     - full `make signoff`: SIGNOFF PASS, every own check passing; main's flow from here
     - +0.048 slow, sign-off
     - 0
     - 0.137 slow, 0.050 fast in func; 0.031 fast in shift
     - 0
     - 0 router violations; DRC and LVS pass
     - 3.10 mm2, 53.22% (scripts/check_outline)
   * - release 1.1 (:doc:`release`, Release 1.1)
     - clean clone of commit 7161626 beside the locked limits; every database equal to run 17's by md5 (GDS
       apart from its date fields)
     - full `make signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS with the lock check judged, every own check passing,
       check_ir at the slow corner too; `make views`
     - +0.048 slow, sign-off
     - 0
     - 0.137 slow, 0.050 fast in func; 0.031 fast in shift
     - 0
     - 0 router violations; DRC and LVS pass
     - 3.10 mm2, 53.22% (scripts/check_outline)
   * - spares, 94 islands of spare cells (:doc:`spare_cells`)
     - branch spares; core 2980.80 x 1973.16 um, 1,504 spares LOCKED and dont_touch from the floorplan
     - global route; detailed route reached 0 violations and was stopped in its third antenna round
       (placed: -0.545 / -188.8 ns, 50.3%)
     - -1.136 at global route
     - -500.8
     - 0.090 slow, -0.009 fast in func
     - 0
     - 0 router violations before the antenna rounds
     - 3.12 mm2, 53.01% (scripts/check_outline)
   * - spares, routed (:doc:`spare_cells`, Routed, and the ECO stage with the spares)
     - branch spares' build, detailed route to the end; ECO stage of commits f0aae2d, ccd958a and 28d95f7 on
       the same routed database; `signoff run --only parasitics`
     - ECO
     - -0.323 routed; -0.187, -0.137, then +0.010 after the ECO variants
     - 0.0 with 28d95f7
     - 0.143 slow, 0.041 fast in func (28d95f7)
     - 0
     - 0 router violations; parasitics failed on 376 spare tie nets (named like their ties)
     - 3.12 mm2, 52.8% (flow figure)
   * - trial metal-only change (:doc:`eco_trial`)
     - flow/eco_trial.tcl on the spares branch's 5_route.odb
     - a spare NAND2 and flip-flop wired to ahb_wdata[0] in metal, routed
     - +6.513 through the NAND
     - --
     - 0.367 through the NAND
     - --
     - 0 router violations, 0 antenna violations, 0 cells changed; frozen could not read the netlist
     - unchanged

   * - release 1.2 (:doc:`release`, Release 1.2)
     - clean clone of commit 28d95f7 beside the locked limits: the spares, the grown outline, the two-round
       ECO stage with useful skew
     - full `make signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS with the lock check judged; `make views`
     - +0.010 slow, sign-off
     - 0
     - 0.143 slow, 0.041 fast in func and in shift
     - 0
     - 0 router violations; DRC and LVS pass
     - 3.12 mm2, 53.03% (scripts/check_outline)
   * - trial on release 1.2 (:doc:`eco_trial`)
     - make eco-trial on a copy of release 1.2's final database
     - spare NAND2 and flip-flop wired in metal, routed, GDS written; signoff --only frozen
     - +6.513 through the NAND
     - --
     - 0.368 through the NAND
     - --
     - 0 router and antenna violations, 0 cells changed; frozen PASS
     - unchanged
   * - release 1.3 change, first run (:doc:`metal_eco`)
     - make metal-eco on a rebuild of release 1.2 (digests equal)
     - 33 spare gates and one flip-flop wired in metal, routed, six antenna rounds; no final database
     - --
     - --
     - --
     - --
     - 0 router violations, 0 cells changed; 3 antenna violations left
     - unchanged
   * - release 1.3 change, second run (:doc:`metal_eco`)
     - commit 8f6c381: lane gates by the BIST_FAIL read muxes, buffer at hrdata[2]
     - make signoff in the release clone, stopped in the metal-only stage
     - --
     - --
     - --
     - --
     - 1 antenna violation (_013139_, Metal3) in three rounds with the same report
     - unchanged
   * - release 1.3 (:doc:`release`, Release 1.3)
     - release clone at commit d79937d, base kept from its rebuild at 544870a; 35 spare gates and one
       flip-flop
     - full `make signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS, frozen judged; `make views`
     - +0.010 slow, sign-off
     - 0
     - 0.143 slow, 0.041 fast in func and in shift
     - 0
     - 0 router and antenna violations, 0 cells changed; DRC and LVS pass
     - unchanged (53.03%)
   * - release 1.4 layout, first pass (:doc:`release`, Release 1.4 layout)
     - RTL of 98db8ab from an empty build folder, ECO in two rounds
     - make finish; scripts/check_clock on the final database
     - -0.018 (flow, slow)
     - -0.0
     - 0.155 slow, 0.050 fast
     - 0
     - 0 router violations; check_clock fails, clk register skew 0.726 ns (BIST branches early)
     - 3.14 mm2, 53.45%
   * - release 1.4 layout, ECO rounds 1 to 4 (:doc:`release`, Release 1.4 layout)
     - eb6d7fc: early gate branches delayed, third and fourth ECO rounds; earlier stages kept
     - make signoff SIGNOFF_FLAGS=--record; SIGNOFF FAIL, 28 checks pass
     - +0.020 (flow), slack 99 of 99 items
     - 0
     - 0.142 slow, 0.050 fast
     - 0
     - electrical fails (one SRAM pin slew); check_clock fails (clk insertion 3.047 ns, tck skew 0.703 ns); LVS
       passes; DRC passes (4,856 s)
     - 3.14 mm2, 53.46%
   * - release 1.4 layout, first rerun of the ECO rounds (:doc:`release`, Second ECO pass)
     - 479b9fc: SRAM drivers sized, TAP inverted branch delayed, capture moves within 2.95 ns at 0.10 ns each
     - ECO rounds 1 to 3, stopped in round 4
     - -0.017 (flow)
     - -0.1
     - 0.166 slow, 0.050 fast
     - 0
     - clk insertion 3.001 ns from one capture buffer on seven registers (0.170 ns, not 0.10)
     - 3.14 mm2, 53.46%
   * - release 1.4 layout, second ECO pass (:doc:`release`, Second ECO pass and Sign-off run)
     - c45faf9: capture moves at 0.15 ns and four registers a buffer, logic off a hold chain, fifth round
     - make signoff SIGNOFF_FLAGS=--record; SIGNOFF PASS, 29 checks pass
     - +0.010, slack 99 of 99 items
     - 0.0
     - 0.115 slow, 0.039 fast
     - 0
     - 0 router violations; DRC passes (5,347 s), LVS passes; every own check passes
     - 3.14 mm2, 53.46%

.. image:: layout.png
   :alt: routed gander_t1d, SRAMs labelled, signal wiring over the cells

The picture is release 1.4's final database as laid out at eb6d7fc, not signed off; release 1.3's is release 1.2's with new wiring. runs/signoff.csv holds the
main figures of the last full sign-off run, as `signoff run --record` wrote them in the release 1.3 run. The record check compares later runs with it.
