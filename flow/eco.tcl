source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl
source $flow_dir/antennas.tcl
source $flow_dir/extract.tcl

set ::clock_tree_built 1
read_stage $build/5_route.odb

# As at the route stage, the SRAM output buffers are free for the antenna repair (ODB-0373).
set sram_output_buffers [get_cells sram_output_buffer_*]
unset_dont_touch $sram_output_buffers
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_output_buffers -filter "direction == input"]]
set block [ord::get_db_block]
set started [clock seconds]

# EXTRACTED TIMING
extract_routed $build/5_route.odb $build/5_route.spef
report_figures 5_2_eco_before

# A routed database that already meets timing goes through unchanged.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "FLOW eco_needed setup_wns_ns [format %.3f $setup] hold_wns_ns [format %.3f $hold]"
if {$setup >= 0.0 && $hold >= 0.0} {
  write_db $build/5_2_eco.odb
  file copy -force $build/reports/5_route_drc.rpt $build/reports/5_2_eco_drc.rpt
  exit
}

# SNAPSHOT
# Every instance with its master, place, orientation and pin connections, so that the nets of new, resized,
# moved or rewired cells can be found after the repair. A net left with wires to a pin that moved stops the
# router (DRT-1010, non-orthogonal wire).
proc inst_state {inst} {
  set pins [lmap iterm [$inst getITerms] { set net [$iterm getNet]; expr {$net eq "NULL" ? "-" : [$net getName]} }]
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins
}

set before {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [inst_state $inst]
}

# REPAIR
# Setup at the slow corner and hold at both, on the extracted wires. The test controls are free for the hold
# repair, as at the earlier stages, so that shift paths keep their margin.
# Sizing and pin swaps only, on the extraction of the database read from disk. repair_design would put
# estimates in place of the extraction (run 8), and a buffer tree built from a routed net's route can miss a
# pin (RSZ-0074). On run 12's routed database read so, these two moves took setup from -0.216 to +0.039 ns
# with a 0.03 ns margin, where the same repair in the detailed route session, on routes that missed pins
# (EST-0026), stopped at -0.197 ns. The margin is wider here, since the SRAM and port nets are routed again.
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap" -setup_margin 0.08
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# The router joins SRAM pins and ports, which lie off its grid, with short jogs that it can't read back
# (DRT-1010, non-orthogonal wire), so those nets are routed afresh as well.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![$net isSpecial]} { dict set touched [$net getName] $net }
}

set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "FLOW eco_touched_nets [dict size $touched] removed_cells $removed"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/reports/5_2_eco_congestion.rpt -allow_congestion

# ROUTE AND FILL
# The touched nets are routed again; the rest of the routing stays.
set_thread_count $route_threads
detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
repair_routed_antennas $build/reports/5_2_eco_antennas.rpt $build/reports/5_2_eco_drc.rpt 3
puts "FLOW eco_s [expr {[clock seconds] - $started}]"
write_db $build/5_2_eco.odb

extract_routed $build/5_2_eco.odb $build/5_2_eco.spef
report_figures 5_2_eco

# The repair is judged on the new wires. A result worse in setup or hold than the routed database is
# dropped, and the routed database goes on unchanged.
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set kept [expr {$setup_after >= $setup && min($hold_after, 0.0) >= min($hold, 0.0)}]
puts "FLOW eco_result setup_wns_ns [format %.3f $setup_after] hold_wns_ns [format %.3f $hold_after] kept $kept"
if {!$kept} {
  file copy -force $build/5_route.odb $build/5_2_eco.odb
  file copy -force $build/reports/5_route_drc.rpt $build/reports/5_2_eco_drc.rpt
}
