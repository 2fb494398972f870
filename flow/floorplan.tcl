source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog $build/1_synth.v
link_design $design
read_sdc constraints/func.sdc
source $platform/setRC.tcl
scale_rc
set block [ord::get_db_block]

# The synthesized netlist carries ABC's buffers, which placement would only move apart.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
set cells_before [llength [get_cells *]]
remove_buffers
puts "FLOW synth_cells $cells_before synth_buffers $buffers_before cells_without_buffers [expr {$cells_before - $buffers_before}]"

# OUTLINE
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set width [expr {round($core_width / $site_width) * $site_width}]
set height [expr {round($core_height / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]

# The kit's tracks miss the cell grid below TopMetal1.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# SRAMS
# Each macro is found by its master and by the wrapper and lane in its instance path.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  if {![regexp {lane[^0-9]*([0-9]+).*u_(seg_sp|seg_mr|seg_cu|state|bitplane)[./]u_mem$} [$inst getName] -> lane role]} {
    error "SRAM [$inst getName] is not in a lane wrapper"
  }
  dict set srams $lane $role $inst
}
if {[dict size $srams] != 2 || [llength [concat {*}[dict values $srams]]] != 20} {
  error "expected ten SRAMs in two lanes, found [dict size $srams] lanes"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# x and y are core coordinates of the lower-left corner; MX turns the pins, which lie on the bottom edge, to the north.
set placed {}
proc put_macro {inst x y orientation} {
  global margin_x margin_y placed
  set x [snap [expr {$margin_x + $x}] 0.48]
  set y [snap [expr {$margin_y + $y}] 0.01]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend placed $inst [expr {$orientation eq "MX" ? "north" : "south"}]
}

# Segment rings line the north and south edges; lane 1's row is pushed east to free the southwest corner.
set row_gap [expr {2 * $side_halo}]
lassign [macro_size [dict get $srams 0 seg_sp]] ring_w ring_h
set row_width [expr {3 * $ring_w + 2 * $row_gap}]
foreach role {seg_sp seg_mr seg_cu} step {0 1 2} {
  put_macro [dict get $srams 0 $role] [expr {$step * ($ring_w + $row_gap)}] [expr {$height - $ring_h}] R0
  put_macro [dict get $srams 1 $role] [expr {$width - $row_width + $step * ($ring_w + $row_gap)}] 0 MX
}

# State and bit-plane SRAMs sit back to back about the horizontal center line, each row facing its own band.
# Abutted, the two rows' wells and Metal2 broke NW.b1 and M2.b along the seam, so the rows stand apart.
lassign [macro_size [dict get $srams 0 state]] state_w state_h
lassign [macro_size [dict get $srams 0 bitplane]] plane_w plane_h
set center_x [expr {($width - $state_w - $center_gap - $plane_w) / 2}]
set upper [expr {($height + $center_row_gap) / 2}]
set lower [expr {($height - $center_row_gap) / 2}]
put_macro [dict get $srams 0 state] $center_x $upper MX
put_macro [dict get $srams 0 bitplane] [expr {$center_x + $state_w + $center_gap}] $upper MX
put_macro [dict get $srams 1 state] $center_x [expr {$lower - $state_h}] R0
put_macro [dict get $srams 1 bitplane] [expr {$center_x + $state_w + $center_gap}] [expr {$lower - $plane_h}] R0

# KEEP-OUTS
# A hard blockage around each SRAM, wider on its pin edge, keeps cells off the pin access.
set core [$block getCoreArea]
set keepouts {}
foreach {inst facing} $placed {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $side_halo]
  set pins [ord::microns_to_dbu $pin_halo]
  set bottom [expr {$facing eq "south" ? $pins : $halo}]
  set top [expr {$facing eq "north" ? $pins : $halo}]
  lappend keepouts [list \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $bottom, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $top, [$core yMax])}]]
}
# Keep-outs side by side with a sliver between them are joined. In run 9 the rows above lane 0's state SRAM
# kept one free site between its keep-out and the bit-plane SRAM's, and the lone fill cells there broke pSD.k.
set sliver [ord::microns_to_dbu 5.0]
for {set i 0} {$i < [llength $keepouts]} {incr i} {
  lassign [lindex $keepouts $i] x0 y0 x1 y1
  foreach other $keepouts {
    lassign $other u0 v0 u1 v1
    if {$v0 < $y1 && $v1 > $y0 && $u0 > $x1 && $u0 - $x1 < $sliver} { set x1 $u0 }
  }
  lset keepouts $i [list $x0 $y0 $x1 $y1]
}
foreach box $keepouts {
  odb::dbBlockage_create $block {*}$box
}
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo -row_min_width 20

# PINS
# Ports are placed in order along a stretch of an edge, given in core fractions from west or south.
proc place_pin_row {ports edge from to} {
  global width height margin_x margin_y
  set die [[ord::get_db_block] getDieArea]
  set xmax [ord::dbu_to_microns [$die xMax]]
  set ymax [ord::dbu_to_microns [$die yMax]]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  foreach port $ports index [lsearch -all $ports *] {
    set at [expr {$from + $index * $step}]
    switch $edge {
      west  { set layer Metal3; set location [list 0 [snap [expr {$margin_y + $at * $height}] 0.42]] }
      east  { set layer Metal3; set location [list $xmax [snap [expr {$margin_y + $at * $height}] 0.42]] }
      south { set layer Metal2; set location [list [snap [expr {$margin_x + $at * $width}] 0.48] 0] }
      north { set layer Metal2; set location [list [snap [expr {$margin_x + $at * $width}] 0.48] $ymax] }
    }
    set size [expr {$layer eq "Metal2" ? {0.2 1.0} : {1.0 0.2}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}

# Code-blocks on the west edge and coefficients on the east edge, both around the middle.
place_pin_row [ports cb_valid cb_ready cb_last cb_data*] west 0.44 0.56
place_pin_row [ports cf_valid cf_ready cf_last cf_data*] east 0.40 0.60

# AHB-Lite in the northeast corner, east of the segment rings, with hclk and hresetn at its west end.
set ahb_from [expr {($row_width + $row_gap) / $width}]
place_pin_row [ports hclk hresetn hsel htrans* hwrite hsize* haddr* hready hwdata* hrdata* hreadyout hresp irq] north $ahb_from 0.99

# Clock, core reset and TAP clock and reset enter at the southwest corner, on the west edge.
place_pin_row [ports clk rst_n tck trst_n] west 0.02 0.05

# Test access on the south edge, ending 20 um west of the keep-out of lane 1's segment rings. Chain k starts
# and ends k pins away from the outer ends of the scan group, since the chains nest around the centre SRAMs.
# In run 9 the group stood at the west end of that stretch, where placement leaves the corner almost without
# flops, and ten chains began more than 250 um from their scan input.
set test_ports [concat [ports tms tdi tdo tdo_en test_mode scan_en scan_in*] [lreverse [ports scan_out*]]]
set south_to [expr {($width - $row_width - 2 * $side_halo - 20.0) / $width}]
set south_from [expr {$south_to - ([llength $test_ports] - 1) * $pin_pitch / $width}]
if {$south_from < 0.01} { error "the test pins do not fit west of lane 1's segment rings" }
place_pin_row $test_ports south $south_from $south_to

# SCAN AND POWER
# Flip-flops become scan flops before the grid, since scan replacement fails on IHP once the grid exists.
source $flow_dir/scan.tcl
scan_replace_flops
source $flow_dir/power_grid.tcl

# SPARE CELLS
# Islands of tied spare cells are fixed before placement, so that every later stage works around them.
source $flow_dir/spares.tcl

write_db $build/2_floorplan.odb
report_design_area
