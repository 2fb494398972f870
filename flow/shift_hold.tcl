source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl

# SHIFT-MODE HOLD
# The tree and its repair read the functional constraints, where the paths between clocks are bounded for setup
# only. In shift every clock is in phase, so those paths and the chains are repaired for hold with shift.sdc.
set ::clock_tree_built 1
read_stage $build/4_cts.odb shift
estimate_parasitics -placement
puts "FLOW shift_hold before slow [format %.3f [sta::worst_slack -min]]"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "FLOW shift_hold after [format %.3f [sta::worst_slack -min]] setup [format %.3f [sta::worst_slack -max]]"
write_db $build/4_cts.odb
