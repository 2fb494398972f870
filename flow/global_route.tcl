source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl

# Global routing of the database that route.tcl and route_shift_hold.tcl repaired.
set ::clock_tree_built 1
read_stage $build/5_0_repair.odb

# As in route.tcl, the SRAM output buffers and their input nets are free, since a net held by dont_touch
# takes no antenna diode (ODB-0373).
set sram_output_buffers [get_cells sram_output_buffer_*]
unset_dont_touch $sram_output_buffers
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_output_buffers -filter "direction == input"]]
set block [ord::get_db_block]
set started [clock seconds]

# Signals stay off Metal1, which carries the rails and the cell pins, and clocks off Metal2 as well, for its resistance.
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal3-$max_routing_layer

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

