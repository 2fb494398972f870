source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/report.tcl

read_stage $build/2_floorplan.odb
set block [ord::get_db_block]

# SRAM OUTPUTS
# Each SRAM output drives one buffer, started just outside the pin-edge keep-out, since a capture register
# placed far off left the output pins above their 64 fF limit once routed. These buffers and the port buffers
# go in ahead of placement: put in after it, their legalization moved scanned flops by up to 220 um.
set sram_outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2} continue
    set pin [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set north [expr {abs([$pin yMax] - [$box yMax]) < abs([$pin yMin] - [$box yMin])}]
    set y [ord::dbu_to_microns [expr {$north ? [$box yMax] : [$box yMin]}]]
    set y [expr {$north ? $y + $pin_halo + 2.0 : $y - $pin_halo - 6.0}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location [list $x $y] \
      -buffer_name sram_output_buffer_$sram_outputs -net_name sram_output_$sram_outputs
    incr sram_outputs
  }
}
puts "FLOW sram_output_buffers $sram_outputs"

# PORT BUFFERS
# Every switching port gets a buffer at its pin. The test controls are set free for it, since buffer_ports
# passes over inputs under case analysis; the clock ports take the tree's root buffer instead.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set_case_analysis 0 [get_ports {scan_en test_mode}]

# GLOBAL PLACEMENT
# The target density stays close to the cells' share of the area outside the SRAM keep-outs, so cells
# spread over the whole core and the scan chains find flops everywhere.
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

# REPAIR
# The margins cover the routes' detours around the SRAM keep-outs. Repair comes before the chains, because
# legalizing its buffers moved scanned flops by up to 200 um and stretched chain hops past 350 um.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# SCAN CHAINS
# The chains are ordered on legal positions. The latches and gates they add are legalized, and their nets
# repaired, afterwards.
scan_stitch $scan_chains $build/3_1_global.scan_order

# SCAN PORT BUFFERS
# Stitching joins its scan input and output gates straight to the scan ports, which buffer_ports had passed
# over as unconnected: each gets a buffer at its pin, as every other port has.
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set scan_port_buffers 0
foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} { error "scan port $name is not stitched" }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] [expr {$core_bottom + 2.0}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
      -buffer_name scan_port_buffer_$scan_port_buffers -net_name scan_port_$scan_port_buffers
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $port -location $location \
      -buffer_name scan_port_buffer_$scan_port_buffers -net_name scan_port_$scan_port_buffers
  }
  incr scan_port_buffers
}
puts "FLOW scan_port_buffers $scan_port_buffers"
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

# New cells take their supplies from the rules set with the grid.
global_connect

write_db $build/3_1_global.odb
report_stage 3_1_global
