source scripts/check_common.tcl

read_kit
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set target_pct 53.0
set target_aspect 1.5                   ;# of the core, inside the ring margin
set tolerance 0.01                      ;# relative, for both

# A die cut short at the east shows that the check catches a wrong outline (CHECK_FAULT=outline).
if {$fault eq "outline"} {
  set die [$block getDieArea]
  set cut [odb::Rect]
  $cut init [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dx] * 4 / 5}] [$die yMax]
  $block setDieArea $cut
  note "fault: die cut to four fifths of its width"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set width_setting $core_width
set height_setting $core_height
set core_width [um [$core dx]]
set core_height [um [$core dy]]
figure die_width_um [format %.2f $die_width]
figure die_height_um [format %.2f $die_height]
figure die_area_mm2 [format %.3f [expr {$die_width * $die_height / 1e6}]]
figure core_width_um [format %.2f $core_width]
figure core_height_um [format %.2f $core_height]
figure core_aspect [format %.3f [expr {$core_width / $core_height}]]
figure die_aspect [format %.3f [expr {$die_width / $die_height}]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect / $target_aspect - 1) <= $tolerance}] \
  "core [format %.1f $core_width] x [format %.1f $core_height] um, aspect [format %.3f $aspect] within [expr {100 * $tolerance}]% of $target_aspect"

# The core is the outline fixed in the flow's settings, to within a row, with the margin all round.
set row [um [[[lindex [$block getRows] 0] getSite] getHeight]]
verdict [expr {abs($core_width - $width_setting) <= $row && abs($core_height - $height_setting) <= $row}] \
  "core [format %.2f $core_width] x [format %.2f $core_height] um against the setting of $width_setting x $height_setting um"
set margins [lmap value [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                             [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] { um $value }]
verdict [expr {[tcl::mathfunc::min {*}$margins] >= $core_margin - $row}] \
  "core margins [lmap value $margins { format %.2f $value }] um against $core_margin um"

# UTILIZATION
# Cells, taps and macros over the core; fill and decap cells are left out.
set cells 0.0
set macros 0.0
set spare 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / 1e6}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spare
  } else {
    set cells [expr {$cells + $area}]
  }
}
set utilization [expr {100 * ($cells + $macros) / ($core_width * $core_height)}]
figure cell_area_um2 [format %.0f $cells]
figure macro_area_um2 [format %.0f $macros]
figure utilization_pct [format %.2f $utilization]
verdict [expr {abs($utilization / $target_pct - 1) <= $tolerance}] \
  "placed utilization [format %.2f $utilization]% within [expr {100 * $tolerance}]% of $target_pct%"
puts DONE
