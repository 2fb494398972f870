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

# The routed database goes on to the ECO stage, which times it on its extraction, chooses the TAP clock feed's
# point and makes the last setup edits and the hold repair (flow/eco.tcl). Up to run 16 this stage also chose
# sizing and pin swaps on its extraction in a session of its own and routed their nets again in memory; in
# run 16 they read +0.055 ns by the repair's figure and -0.092 ns once routed, and its keep rule dropped them
# and passed on the database written here, so the stage now ends here.
