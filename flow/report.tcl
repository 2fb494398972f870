# Figures and timing of a placed stage, written to the log as FLOW lines and to reports/STAGE_timing.rpt.
proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  lassign [scan_describe $build/$stage.scan] longest_hop length_spread lengths
  puts "FLOW scan_chains [llength $lengths] scan_longest_hop_um [format %.1f $longest_hop] scan_length_spread_pct [format %.2f $length_spread]"

  set macros 0.0
  set cells 0.0
  foreach inst [$block getInsts] {
    set area [expr {[[$inst getMaster] getArea] / 1e6}]
    if {[[$inst getMaster] isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
  }
  set width [ord::dbu_to_microns [$core dx]]
  set height [ord::dbu_to_microns [$core dy]]
  puts "FLOW core_um [format %.2f $width] x [format %.2f $height] cells [llength [$block getInsts]] cell_area_um2 [format %.0f $cells]\
    macro_area_um2 [format %.0f $macros] utilization_pct [format %.1f [expr {100 * ($cells + $macros) / ($width * $height)}]]"

  # Slow corner, functional mode, ideal clocks.
  file mkdir $build/reports
  set report $build/reports/${stage}_timing.rpt
  estimate_parasitics -placement
  puts "FLOW setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] setup_tns_ns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -format end >> $report
}
