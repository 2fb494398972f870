Trial metal-only change on the spares
=====================================

A trial, not released: one spare NAND2 and one spare flip-flop wired into existing nets in Metal1 to
TopMetal1 and their vias, on a throwaway copy of a routed database, to show that the spares can be reached
and routed and that `signoff run --only frozen` can judge a metal-only change. `make eco-trial` runs
flow/eco_trial.tcl on build/route/6_final.odb, writes build/trial/6_final.odb, .def, .v and .gds, and runs
`signoff run signoff/eco_trial.toml --only frozen --out build/signoff_trial`, whose [frozen] start is the
unchanged build/route/6_final.odb and whose keep is base_layers, pins and outline.

The change
----------

The target is the AHB-Lite slave register ahb_wdata[0] (hclk). The script takes the island whose spare
flip-flop lies nearest to it, removes dont_touch from that island's flip-flop and first NAND2, and makes:

- spare flip-flop: D from the register's D net, CLK from the register's hclk leaf net, RESET_B from its reset
  net, Q to a new net trial_spare_q (SCD and SCE stay on their tie);
- spare NAND2: A from the register's D net, B from trial_spare_q, Y to a new net trial_spare_y;
- the register's D from trial_spare_y.

So the register takes NAND(d, d one hclk cycle earlier): a change of function of a late fix's size,
chosen only to exercise the spares; it breaks the block's function and is never to be released. The
script runs global_route -start_incremental, the reconnections, odb::dbWire_destroy on every touched net
(the ones above, the island's tie nets that lost pins, and, as in the ECO stage, the SRAM and port nets,
whose off-grid jogs the router cannot read back), global_route -end_incremental and detailed_route. No
cell is added, moved, sized or removed, fill included, so no antenna diode is inserted; check_antennas
reports.

Mechanics on the spares branch's routed database
------------------------------------------------

flow/eco_trial.tcl was first run, before the release, on the spares branch's 5_route.odb
(:doc:`spare_cells`), with ROUTE_THREADS 4:

::

  TRIAL register ahb_wdata\[0\]$_DFFE_PN0P_ island 091 distance_um 89.7 flop spare_091_flop nand spare_091_nand_0
  TRIAL spare_091_flop D=_004293_ CLK=clknet_4_1__leaf_hclk RESET_B=net14753 Q=trial_spare_q
  TRIAL spare_091_nand_0 A=_004293_ B=trial_spare_q Y=trial_spare_y -> ahb_wdata\[0\]$_DFFE_PN0P_/D
  TRIAL touched_nets 3177
  TRIAL route_s 1090
  TRIAL cells_changed 0 cells_before 361368 cells_after 361368
  TRIAL router_violations 0
  TRIAL antenna_violations 0
  TRIAL setup_slack_through_nand_ns 6.513
  TRIAL hold_slack_through_nand_ns 0.367
  TRIAL done_s 1201

The frozen check could not read that database: its netlist had each spare tie net named as its tie cell,
and Yosys stopped on the first (`Cannot add cell \spare_000_tiehi_0 because a signal with the same name
was already created`). The release flow names the tie nets apart (:doc:`spare_cells`), and the trial on
release 1.2's database follows.

On release 1.2's database
-------------------------

`make eco-trial ROUTE_THREADS=8 FLOW_THREADS=4` then ran in the working checkout (commit 1a31dc6's
flow/eco_trial.tcl and signoff/eco_trial.toml), on a copy of release 1.2's build/route/6_final.odb
(md5 cf5bee981c1db88f23c40a6893723e59, :doc:`release`, Release 1.2) and its synthesized netlist, beside
the release run's sign-off:

::

  TRIAL register ahb_wdata\[0\]$_DFFE_PN0P_ island 091 distance_um 89.7 flop spare_091_flop nand spare_091_nand_0
  TRIAL spare_091_flop D=_004293_ CLK=clknet_4_1__leaf_hclk RESET_B=net14753 Q=trial_spare_q
  TRIAL spare_091_nand_0 A=_004293_ B=trial_spare_q Y=trial_spare_y -> ahb_wdata\[0\]$_DFFE_PN0P_/D
  TRIAL touched_nets 3177
  TRIAL route_s 544
  TRIAL cells_changed 0 cells_before 361365 cells_after 361365
  TRIAL router_violations 0
  TRIAL antenna_violations 0
  TRIAL setup_slack_through_nand_ns 6.513
  TRIAL hold_slack_through_nand_ns 0.368
  TRIAL done_s 664

  PASS  frozen       3 of 3 items passed, 156 s
          pass base_layers: 0 changes
          pass pins: 0 changes
          pass outline: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=689
  SIGNOFF PARTIAL gander_t1d_eco_trial (not signed off): 1 passed; not run: ...

The spares were reached: island 091, 89.7 um from the register, gave both cells; the flip-flop's clock came
from the hclk leaf net that clocks the register and its reset from the register's reset net. The
incremental global route and detailed route ran in 544 s on eight threads, with no router or antenna
violation, and every one of the 361,365 instances, fill included, kept its master, place and orientation.
The frozen check found the base layers, the pins and the outline unchanged, with 689 nets rerouted (the
trial's nets and the SRAM and port nets that the script routes afresh). The trial's GDS
(build/trial/6_final.gds, 149,866,350 bytes) was written and not checked by DRC or LVS, and the trial's
timing was read only through the new NAND (+6.513 ns setup, 0.368 ns hold at the slow and fast corners
on its own extraction); the full sign-off of a real fix is for its own job.

As a check that the frozen check judges the base layers and does not pass everything, a copy of the
trial database with spare_091_nand_1 moved by one site (0.48 um) was judged with the same configuration
(build/trial_moved, a scratch copy of signoff/eco_trial.toml pointing at it, not committed) and failed:

::

  FAIL  frozen       2 of 3 items passed, 176 s
          fail base_layers: 2 changes: spare_091_nand_1 (sg13g2_nand2_1 gone from 2424.96 1905.12 R0), spare_091_nand_1 (sg13g2_nand2_1 new at 2425.44 1905.12 R0)

What a real fix needs beyond the trial: its functional change synthesised and mapped onto the spares by
hand or by script (no tool here computes the patch), the flip-flop threaded into a scan chain (doc/test.rst,
Flops off the chains), the spare's tie connections that it leaves checked, a full sign-off with the
equivalence check against the new RTL, and [frozen] except entries for the added clock sink if the
clock_tree item is kept.
