source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/report.tcl

read_stage $build/2_floorplan.odb

# GLOBAL PLACEMENT
# The target density stays close to the cells' share of the area outside the SRAM keep-outs, so cells
# spread over the whole core and the scan chains find flops everywhere.
set block [ord::get_db_block]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free [expr {$free - double([$box getDX]) * [$box getDY]}]
}
set cells 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { set cells [expr {$cells + [[$inst getMaster] getArea]}] }
}
set density [expr {$cells / $free + $density_margin}]
puts "FLOW free_area_um2 [format %.0f [expr {$free / 1e6}]] cell_area_um2 [format %.0f [expr {$cells / 1e6}]] density [format %.3f $density]"

# Timing-driven placement stays off: its repair loop stalls on IHP with the scan flops in place.
global_placement -density $density

# SCAN CHAINS
# The chains are ordered on legal positions, and the latches and gates they add are legalized with the repair.
detailed_placement
scan_stitch $scan_chains $build/3_1_global.scan_order

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# New cells take their supplies from the rules set with the grid.
global_connect

write_db $build/3_1_global.odb
report_stage 3_1_global
