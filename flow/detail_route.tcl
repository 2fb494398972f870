source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl
source $flow_dir/clock_branch.tcl
source $flow_dir/antennas.tcl
source $flow_dir/extract.tcl

read_kit
read_db $build/5_1_grt.odb
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal3-$max_routing_layer
set block [ord::get_db_block]
set started [clock seconds]

# DETAILED ROUTE
# ROUTE_END_ITER bounds the router's passes, so that a routed database is written in a fixed time.
set bound {}
if {[info exists ::env(ROUTE_END_ITER)]} { set bound [list -droute_end_iter $::env(ROUTE_END_ITER)] }
set_thread_count $route_threads
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1 {*}$bound
puts "FLOW detailed_route_s [expr {[clock seconds] - $started}]"

# ANTENNAS
# Run 10 stopped after two rounds with one net left (u_loader.op_block[22], Metal3), so there are three.
repair_routed_antennas $build/reports/5_route_antennas.rpt $build/reports/5_route_drc.rpt 3
puts "FLOW detailed_route_s [expr {[clock seconds] - $started}]"
write_db $build/5_route.odb

# REPAIR ON THE ROUTED WIRES
# A database read back from disk can't be routed again where the router joined an SRAM pin or a port with an
# off-grid jog (DRT-1010), so the ECO stage of run 10 had to route all 3,285 such nets afresh, and lost 0.045 ns
# of setup doing so. Here the routed wires are still in memory: the repair is timed on the extraction of the
# database just written, and only the nets of the cells that it changed or moved are routed again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
scale_rc
set_dont_use $dont_use
file copy -force $build/5_route.odb $build/5_route_unrepaired.odb
file copy -force $build/reports/5_route_drc.rpt $build/reports/5_route_unrepaired_drc.rpt
extract_routed $build/5_route.odb $build/5_route.spef
report_figures 5_route_before_repair
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# TAP CLOCK BRANCH, ON THE EXTRACTED WIRES
# route.tcl chose the feed's point on tck's port delay chain from placement estimates, which ran about 0.7 ns
# early for this branch in run 10. On the extracted wires the branch's lateness at each other point is its
# present lateness plus the chain's delay between the two points.
set feed_moves {}
foreach feed [tap_clock_feeds] {
  set current [[$feed findITerm A] getNet]
  lassign [tap_branch_pins $feed] branch others
  set late [expr {[tap_mean_arrival $branch] - [tap_mean_arrival $others]}]
  set base [tck_chain_arrival $current]
  set best [list $current $late]
  foreach point [tck_chain] {
    set predicted [expr {$late + [tck_chain_arrival $point] - $base}]
    puts "FLOW tap_clock_feed_routed [$feed getName] from [$point getName] branch_late_ns [format %.3f $predicted]"
    if {abs($predicted) < abs([lindex $best 1]) - 0.05} { set best [list $point $predicted] }
  }
  if {[lindex $best 0] ne $current} { lappend feed_moves $feed $current [lindex $best 0] }
  puts "FLOW tap_clock_feed_routed [$feed getName] chosen [[lindex $best 0] getName] branch_late_ns [format %.3f [lindex $best 1]]"
}
puts "FLOW route_repair_needed setup_wns_ns [format %.3f $setup] hold_wns_ns [format %.3f $hold] feed_moves [expr {[llength $feed_moves] / 3}]"
if {$setup >= 0.0 && $hold >= 0.0 && ![llength $feed_moves]} {
  puts "FLOW detailed_route_s [expr {[clock seconds] - $started}]"
  exit
}

# Every instance with its master, place, orientation and pin connections, so that the nets of new, resized,
# moved or rewired cells can be found after the repair.
proc inst_state {inst} {
  set pins [lmap iterm [$inst getITerms] { set net [$iterm getNet]; expr {$net eq "NULL" ? "-" : [$net getName]} }]
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins
}
set before {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [inst_state $inst]
}

# Setup at the slow corner and hold at both, with the test controls free for the hold repair as at the
# earlier stages.
remove_fillers
global_route -start_incremental
set touched {}
foreach {feed from to} $feed_moves {
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect $to
  dict set touched [$from getName] $from
}
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap,buffer" -setup_margin 0.03
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "FLOW route_repair_touched_nets [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/reports/5_route_repair_congestion.rpt -allow_congestion

detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
repair_routed_antennas $build/reports/5_route_antennas.rpt $build/reports/5_route_drc.rpt 3
write_db $build/5_route.odb
puts "FLOW detailed_route_s [expr {[clock seconds] - $started}]"

# The repair is judged on the new wires. It stays if the sum of the worst setup and hold misses shrank;
# otherwise the database as first routed goes on.
extract_routed $build/5_route.odb $build/5_route.spef
report_figures 5_route
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set kept [expr {min($setup_after, 0.0) + min($hold_after, 0.0) > min($setup, 0.0) + min($hold, 0.0)}]
puts "FLOW route_repair_result setup_wns_ns [format %.3f $setup_after] hold_wns_ns [format %.3f $hold_after] kept $kept"
if {!$kept} {
  file copy -force $build/5_route_unrepaired.odb $build/5_route.odb
  file copy -force $build/reports/5_route_unrepaired_drc.rpt $build/reports/5_route_drc.rpt
}
