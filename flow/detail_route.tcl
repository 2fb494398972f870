source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/antennas.tcl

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
repair_routed_antennas $build/reports/5_route_antennas.rpt $build/reports/5_route_drc.rpt 2
puts "FLOW detailed_route_s [expr {[clock seconds] - $started}]"
write_db $build/5_route.odb
