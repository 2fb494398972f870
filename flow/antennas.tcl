# Diodes found on the real wires need another pass of the router, which keeps the rest of the routing.
proc repair_routed_antennas {report drc_report rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas -report_file $report]
    puts "FLOW antenna_round $round violations $violations"
    if {!$violations} return
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $report
}
