source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl
source $flow_dir/clock_branch.tcl

set ::clock_tree_built 1
read_stage $build/4_cts.odb

# The SRAM output buffers and their input nets are set free again, since a net held by dont_touch takes no
# antenna diode (ODB-0373). From here on no repair removes a buffer.
set sram_output_buffers [get_cells sram_output_buffer_*]
unset_dont_touch $sram_output_buffers
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_output_buffers -filter "direction == input"]]
set block [ord::get_db_block]
set started [clock seconds]

# Signals stay off Metal1, which carries the rails and the cell pins, and clocks off Metal2 as well, for its resistance.
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal3-$max_routing_layer

# TAP CLOCK BRANCH
# The TAP's inverted branch runs from the tck pin in the southwest corner to the inverter beside the TAP. With
# the test pins further east in run 10, its last buffer drove that wire at 2.37 ns, which put the falling-edge
# registers 1.9 ns behind tck's mean and tdo 0.45 ns past its budget at the tree. Repeaters go in every 400 um.
set repeat_step [ord::microns_to_dbu 400.0]
set tap_feeds {}
foreach feed [$block getInsts] {
  set name [$feed getName]
  if {![string match *_clock_feed $name] || [regexp {^(sram|gate)_clock_} $name]} continue
  set net [[$feed findITerm X] getNet]
  set load [lindex [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  lassign [$feed getLocation] x0 y0
  lassign [[$load getInst] getLocation] x1 y1
  set count [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $repeat_step}]
  # insert_buffer puts the new buffer between the driver and the net's loads, so the repeaters go in from
  # the feed outwards.
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    set location [list [ord::dbu_to_microns [expr {round($x0 + $share * ($x1 - $x0))}]] [ord::dbu_to_microns [expr {round($y0 + $share * ($y1 - $y0))}]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -location $location \
      -buffer_name ${name}_repeater_$step -net_name ${name}_repeater_$step
  }
  set chain [[$load getInst] findITerm [[$load getMTerm] getName]]
  for {set hop 0} {$hop <= $count} {incr hop} {
    set wire [$chain getNet]
    $wire setSigType CLOCK
    set chain [[[driver_of $wire] getInst] findITerm A]
  }
  puts "FLOW tap_clock_repeaters $name $count"
  lappend tap_feeds $name
}
estimate_parasitics -placement

# The feed was hung on tck behind all of the port's delay cells (1.25 ns), which the tree stage put in to bring
# tck's register mean to clk's. With the repeaters the branch still ended 0.92 ns behind tck's mean in run 10,
# so the feed now takes the point of the port's delay chain that brings its registers nearest tck's mean.
# Placement estimates put this branch about 0.7 ns earlier than the routed wires did in run 10, so the
# detailed route stage makes the same choice again on the extracted wires.
foreach name $tap_feeds {
  set feed [[$block findInst $name] findITerm A]
  lassign [tap_branch_pins [$block findInst $name]] branch others
  set best ""
  foreach point [tck_chain] {
    $feed disconnect
    $feed connect $point
    estimate_parasitics -placement
    set late [expr {[tap_mean_arrival $branch] - [tap_mean_arrival $others]}]
    puts "FLOW tap_clock_feed $name from [$point getName] branch_late_ns [format %.3f $late]"
    if {$best eq "" || abs($late) < abs([lindex $best 1])} { set best [list $point $late] }
  }
  $feed disconnect
  $feed connect [lindex $best 0]
  puts "FLOW tap_clock_feed $name chosen [[lindex $best 0] getName] branch_late_ns [format %.3f [lindex $best 1]] registers [llength $branch]"
}
estimate_parasitics -placement

# SRAM OUTPUTS
# Global placement pulls the buffer at each SRAM output toward its loads: in run 10, 303 of the 576 stood
# more than 60 um from their pins, up to 247 um, and lane 1's bit-plane A_DOUT[57] drove 66.03 fF against
# 64 fF. The cell on each output goes back beside its pin, where global placement started it, and the
# repair below rebuffers the net it drives.
puts "FLOW sram_outputs before slow setup_wns_ns [format %.3f [sta::worst_slack -max]]"
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set north [expr {abs([$pin yMax] - [$box yMax]) < abs([$pin yMin] - [$box yMin])}]
    set y [expr {$north ? [$box yMax] + [ord::microns_to_dbu [expr {$pin_halo + 2.0}]] : [$box yMin] - [ord::microns_to_dbu [expr {$pin_halo + 6.0}]]}]
    lassign [$load getLocation] load_x load_y
    set distance [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    if {$distance <= 20.0} continue
    set farthest [expr {max($farthest, $distance)}]
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    incr moved
  }
}
puts "FLOW sram_output_cells_moved $moved farthest_um [format %.1f $farthest]"
detailed_placement
estimate_parasitics -placement
puts "FLOW sram_outputs after slow setup_wns_ns [format %.3f [sta::worst_slack -max]]"


# SRAM ANTENNAS
# The SRAM abstracts carry no antenna values, so check_antennas passes nets across their edges that the
# GDS deck fails. A diode goes beside every SRAM input, outside its keep-out, and beside every gate that an SRAM drives.
# They go in ahead of the repair, since 37 SRAM BIST data inputs with diodes added after it broke the slew limit
# once routed (run 9).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

set clearance [ord::microns_to_dbu [expr {$pin_halo + 4.0}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax]) ? [$box yMin] - $clearance : [$box yMax] + $clearance}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        add_diode $net {*}[[$load getInst] getLocation]
      }
    }
  }
}
puts "FLOW sram_antenna_diodes $diodes"
global_connect

# TEST CONTROLS
# Case analysis on scan_en and test_mode left the scan enable net unbuffered and the shift paths without hold
# repair, so both are set free for one round of design and hold repair, and held again for the reports.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# The shift-mode hold repair follows in a session of its own (route_shift_hold.tcl), then global routing
# (global_route.tcl).
report_figures 5_0_repair
write_db $build/5_0_repair.odb
