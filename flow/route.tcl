source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl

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
}
estimate_parasitics -placement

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

# GLOBAL ROUTE
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -congestion_iterations 15 -congestion_report_file $build/reports/5_1_congestion.rpt -allow_congestion -verbose
puts "FLOW global_route_s [expr {[clock seconds] - $started}]"
estimate_parasitics -global_routing
report_figures 5_1_grt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_antennas -report_file $build/reports/5_1_antennas.rpt

# FILL
# Plain fill only, since the decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $build/5_1_grt.odb

