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
