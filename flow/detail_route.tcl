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
# present lateness plus the chain's delay between the two points, and so is the shift of its latest register.
# A point whose latest register would pass the insertion limit is taken only if every point does. In run 12
# (tree of buf_8) the branch stood 0.381 ns late, which put tck's insertion at 3.140 ns, and the next point
# gave -0.352 ns; the old rule kept the late point, since the early one was not 0.05 ns nearer the mean.
set insertion_limit 2.9                 ;# latest tck register, 0.1 ns inside the 3.0 ns limit
proc tap_latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins { set latest [expr {max($latest, min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]))}] }
  return $latest
}
set feed_moves {}
foreach feed [tap_clock_feeds] {
  set current [[$feed findITerm A] getNet]
  lassign [tap_branch_pins $feed] branch others
  set late [expr {[tap_mean_arrival $branch] - [tap_mean_arrival $others]}]
  set branch_latest [tap_latest_arrival $branch]
  set others_latest [tap_latest_arrival $others]
  set base [tck_chain_arrival $current]
  set options {}
  foreach point [tck_chain] {
    set shift [expr {[tck_chain_arrival $point] - $base}]
    set predicted [expr {$late + $shift}]
    set insertion [expr {max($others_latest, $branch_latest + $shift)}]
    set within [expr {$insertion <= $insertion_limit}]
    puts "FLOW tap_clock_feed_routed [$feed getName] from [$point getName] branch_late_ns [format %.3f $predicted] insertion_ns [format %.3f $insertion]"
    lappend options [list $point $predicted $insertion $within]
  }
  set any_within [expr {[llength [lsearch -all -index 3 $options 1]] > 0}]
  set best ""
  set now ""
  foreach option $options {
    if {[lindex $option 0] eq $current} { set now $option }
    if {$any_within && ![lindex $option 3]} continue
    if {$best eq "" || abs([lindex $option 1]) < abs([lindex $best 1])} { set best $option }
  }
  # The present point stays unless it passes the limit where the best doesn't, or the best is 0.05 ns nearer
  # the mean.
  if {![lindex $now 3] && [lindex $best 3] || abs([lindex $best 1]) < abs([lindex $now 1]) - 0.05} {
    set chosen $best
  } else {
    set chosen $now
  }
  if {[lindex $chosen 0] ne $current} { lappend feed_moves $feed $current [lindex $chosen 0] }
  puts "FLOW tap_clock_feed_routed [$feed getName] chosen [[lindex $chosen 0] getName] branch_late_ns [format %.3f [lindex $chosen 1]] insertion_ns [format %.3f [lindex $chosen 2]]"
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
# On a routed database the repair builds each buffer tree from the net's route, and stops where that route
# misses a pin: run 12 stopped so (RSZ-0074, net _026918_, a route to 3 of its 4 pins, at its first move).
# Neither a new parasitics source nor destroying the net's wires mended it in probes of run 12's database,
# so the setup repair sizes and swaps pins only, and buffering is left to the tree stage's repair, before
# routing. In this session the repair's estimates of the nets it changes come from routes that miss pins
# (EST-0026): in run 13 it stopped at -0.197 ns by its own figure, and -0.199 ns once routed, where the same
# moves on the same database read from disk found +0.039 ns. So flow/route_edits.tcl chooses the moves in a
# session of its own, on the database just written and its extraction, and they are applied here, where the
# wires are still in memory.
set feeds_file $build/5_route_edits.feeds
set handle [open $feeds_file w]
foreach {feed from to} $feed_moves { puts $handle [list [$feed getName] [$to getName]] }
close $handle
set edits_file $build/5_route_edits.txt
file delete $edits_file
exec env ROUTE_EDITS_ODB=$build/5_route.odb ROUTE_EDITS_SPEF=$build/5_route.spef ROUTE_EDITS_FEEDS=$feeds_file \
  ROUTE_EDITS_OUT=$edits_file openroad -no_init -no_splash -exit $flow_dir/route_edits.tcl >@ stdout 2>@ stderr
if {![file exists $edits_file]} { error "route_edits.tcl wrote no $edits_file" }

remove_fillers
global_route -start_incremental
set touched {}
foreach {feed from to} $feed_moves {
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect $to
  dict set touched [$from getName] $from
}
# Each master first, then each pin's net: a pin swap's two pins are disconnected before either is joined.
set handle [open $edits_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {[lindex [lindex $lines end] 0] ne "slack"} { error "$edits_file has no slack line" }
set joins {}
foreach line $lines {
  set kind [lindex $line 0]
  if {$kind eq "slack"} continue
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} { error "route edit on a missing instance: $line" }
  switch -- $kind {
    master {
      set master [[ord::get_db] findMaster [lindex $line 2]]
      if {$master eq "NULL"} { error "route edit to a missing master: $line" }
      $inst swapMaster $master
    }
    pin {
      set iterm [$inst findITerm [lindex $line 2]]
      set net [$block findNet [lindex $line 3]]
      if {$iterm eq "NULL" || $net eq "NULL"} { error "route edit on a missing pin or net: $line" }
      set old [$iterm getNet]
      if {$old ne "NULL"} { dict set touched [$old getName] $old }
      $iterm disconnect
      lappend joins $iterm $net
    }
    default { error "unknown route edit: $line" }
  }
}
foreach {iterm net} $joins { $iterm connect $net }
puts "FLOW route_edits_applied [expr {[llength $lines] - 1}] predicted [lrange [lindex $lines end] 1 2]"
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

# The repair is judged on the new wires. It stays if the sum of the worst setup and hold misses did not
# grow, so that a clock feed move alone stays too; otherwise the database as first routed goes on.
extract_routed $build/5_route.odb $build/5_route.spef
report_figures 5_route
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set kept [expr {min($setup_after, 0.0) + min($hold_after, 0.0) >= min($setup, 0.0) + min($hold, 0.0)}]
puts "FLOW route_repair_result setup_wns_ns [format %.3f $setup_after] hold_wns_ns [format %.3f $hold_after] kept $kept"
if {!$kept} {
  file copy -force $build/5_route_unrepaired.odb $build/5_route.odb
  file copy -force $build/reports/5_route_unrepaired_drc.rpt $build/reports/5_route_drc.rpt
}
