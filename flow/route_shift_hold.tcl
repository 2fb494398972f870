source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl

# SHIFT-MODE HOLD, ROUTE STAGE
# The route stage's repair reads the functional constraints, which give the scan inputs no budget. In run 10
# the tree stage's shift-mode repair left 7 paths from scan_in through the port buffers at +0.050 ns, and
# they came out at -0.011 ns at the fast corner once routed. This session repairs hold with shift.sdc again,
# on the database that the route stage's other repairs wrote, with a larger margin for the routed wires.
set ::clock_tree_built 1
read_stage $build/5_0_repair.odb shift
set block [ord::get_db_block]
estimate_parasitics -placement
puts "FLOW route_shift_hold before slow [format %.3f [sta::worst_slack -min]]"
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 8
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "FLOW route_shift_hold after [format %.3f [sta::worst_slack -min]] setup [format %.3f [sta::worst_slack -max]]"
write_db $build/5_0_repair.odb
