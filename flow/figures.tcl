# Figures of a stage after the tree, written to the log as FLOW lines and to reports/STAGE_timing.rpt.
# Latest arrival of the active edge at each register clock pin of a clock, as {min mean max count}.
proc clock_arrivals {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend values [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  if {![llength $values]} { return {0 0 0 0} }
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]]
}

proc report_figures {stage} {
  global build
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros 0.0
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[$master getArea] / 1e6}]
    if {[$master isBlock]} { set macros [expr {$macros + $area}]; continue }
    set cells [expr {$cells + $area}]
    incr count
    if {[string match hold* [$inst getName]]} { set hold [expr {$hold + $area}] }
  }
  set width [ord::dbu_to_microns [$core dx]]
  set height [ord::dbu_to_microns [$core dy]]
  puts "FLOW $stage cells $count cell_area_um2 [format %.0f $cells] utilization_pct [format %.1f [expr {100 * ($cells + $macros) / ($width * $height)}]]\
    hold_buffer_area_um2 [format %.0f $hold] hold_buffer_pct [format %.2f [expr {100 * $hold / $cells}]]"

  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts "FLOW $stage $corner setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]\
      setup_tns_ns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]\
      hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
  }
  foreach clock {clk hclk tck} {
    lassign [clock_arrivals $clock] low mean high count
    puts "FLOW $stage clock $clock sinks $count insertion_ns [format %.3f $high] mean_ns [format %.3f $mean] skew_ns [format %.3f [expr {$high - $low}]]"
  }

  file mkdir $build/reports
  set report $build/reports/${stage}_timing.rpt
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
