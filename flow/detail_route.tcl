source [file join [file dirname [info script]] setup.tcl]

read_kit
read_db $build/5_1_grt.odb
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal3-$max_routing_layer
set started [clock seconds]

# DETAILED ROUTE
# ROUTE_END_ITER bounds the router's passes, so that a routed database is written in a fixed time.
set bound {}
if {[info exists ::env(ROUTE_END_ITER)]} { set bound [list -droute_end_iter $::env(ROUTE_END_ITER)] }
set_thread_count $route_threads
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1 {*}$bound
puts "FLOW detailed_route_s [expr {[clock seconds] - $started}]"

# ANTENNAS
# Diodes found on the real wires need another pass of the router, which keeps the rest of the routing.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $build/reports/5_route_antennas.rpt]
  puts "FLOW antenna_round $round violations $violations"
  if {!$violations} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1 {*}$bound
  puts "FLOW detailed_route_s [expr {[clock seconds] - $started}]"
}
check_antennas -report_file $build/reports/5_route_antennas.rpt
write_db $build/5_route.odb
