source [file join [file dirname [info script]] .. flow setup.tcl]

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

read_kit
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_1_global.odb"}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [ord::dbu_to_microns $value] }
set width [um [$core dx]]
set height [um [$core dy]]

# A damaged copy shows that the check catches a port moved off its edge.
if {[info exists ::env(FLOORPLAN_FAULT)] && $::env(FLOORPLAN_FAULT) eq "moved_pin"} {
  set pin [lindex [[$block findBTerm {cb_data[0]}] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  set x [expr {[$core xMin] + [$core dx] / 2}]
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 1000}] [expr {$x + 200}] [$die yMax]
}

# UTILIZATION AND OUTLINE
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set area [expr {[[$inst getMaster] getArea] / 1e6}]
  if {[[$inst getMaster] isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
}
set utilization [expr {($cells + $macros) / ($width * $height)}]
verdict [expr {abs($utilization - $target_utilization) <= 0.03}] \
  "placed utilization [format %.1f [expr {100 * $utilization}]]% within 3 points of [format %.0f [expr {100 * $target_utilization}]]%"
verdict [expr {abs($width / $height - 1.5) <= 0.03}] "core [format %.1f $width] x [format %.1f $height] um, aspect [format %.3f [expr {$width / $height}]]"

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  if {[regexp {lane[^0-9]*([0-9]+).*u_(seg_sp|seg_mr|seg_cu|state|bitplane)[./]u_mem$} [$inst getName] -> lane role]} {
    dict set srams $lane $role $inst
  }
}
verdict [expr {[dict size $srams] == 2 && [llength [concat {*}[dict values $srams]]] == 20}] "ten SRAMs in two lanes"

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set middle [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2}]

foreach lane {0 1} {
  set facing [expr {$lane ? "MX" : "R0"}]
  set xs {}
  foreach role {seg_sp seg_mr seg_cu} {
    set inst [dict get $srams $lane $role]
    lassign [box_of $inst] x0 y0 x1 y1
    set flush [expr {$lane ? abs($y0 - [lindex $core_box 1]) < 1 : abs($y1 - [lindex $core_box 3]) < 1}]
    verdict [expr {$flush && [$inst getOrient] eq $facing}] "lane $lane $role on the [expr {$lane ? {south} : {north}}] edge, pins facing its band ([$inst getOrient])"
    lappend xs $x0
  }
  verdict [expr {[lsort -real $xs] eq $xs}] "lane $lane segment rings in sp, mr, cu order from the west"
  set facing [expr {$lane ? "R0" : "MX"}]
  foreach role {state bitplane} {
    set inst [dict get $srams $lane $role]
    lassign [box_of $inst] x0 y0 x1 y1
    set edge [expr {$lane ? $middle - $center_row_gap / 2 : $middle + $center_row_gap / 2}]
    set back [expr {$lane ? abs($y1 - $edge) < 1 : abs($y0 - $edge) < 1}]
    verdict [expr {$back && [$inst getOrient] eq $facing}] "lane $lane $role on the center line, pins facing its band ([$inst getOrient])"
  }
  verdict [expr {[lindex [box_of [dict get $srams $lane state]] 2] <= [lindex [box_of [dict get $srams $lane bitplane]] 0]}] "lane $lane state SRAM west of its bit-plane SRAM"
}
set seam [expr {[lindex [box_of [dict get $srams 0 state]] 1] - [lindex [box_of [dict get $srams 1 state]] 3]}]
verdict [expr {$seam >= 1.8}] "center rows [format %.2f $seam] um apart, at least the 1.8 um of NW.b1"
foreach end {west east} {
  if {$end eq "west"} {
    set column [expr {[lindex [box_of [dict get $srams 0 state]] 0] - [lindex $core_box 0]}]
  } else {
    set column [expr {[lindex $core_box 2] - [lindex [box_of [dict get $srams 0 bitplane]] 2]}]
  }
  verdict [expr {$column >= 400}] "$end logic column [format %.0f $column] um wide"
}

# KEEP-OUTS
# No cell may sit within the pin-edge keep-out of an SRAM, which must be at least 30 um deep.
verdict [expr {$pin_halo >= 30}] "pin-edge keep-out setting $pin_halo um"
set keepouts {}
dict for {lane roles} $srams {
  dict for {role inst} $roles {
    lassign [box_of $inst] x0 y0 x1 y1
    if {[$inst getOrient] eq "MX"} {
      lappend keepouts [list $inst $x0 $y1 $x1 [expr {$y1 + 30}]]
    } else {
      lappend keepouts [list $inst $x0 [expr {$y0 - 30}] $x1 $y0]
    }
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout sram k0 l0 k1 l1
    if {$x0 < $k1 && $k0 < $x1 && $y0 < $l1 && $l0 < $y1} { lappend intruders "[$inst getName] at [$sram getName]" }
  }
}
verdict [expr {![llength $intruders]}] "no cell within 30 um of an SRAM pin edge ([llength $intruders] found[expr {[llength $intruders] ? {, e.g. } : {}}][lindex $intruders 0])"
foreach keepout $keepouts {
  lassign $keepout sram k0 l0 k1 l1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $k0 + 0.01 && [um [$box xMax]] >= $k1 - 0.01 && [um [$box yMin]] <= $l0 + 0.01 && [um [$box yMax]] >= $l1 - 0.01} { set covered 1 }
  }
  verdict $covered "placement blockage over the pin edge of [$sram getName]"
}

# PINS
# Each interface sits on its edge, within a stretch given in core fractions from the west or the south.
proc pin_place {name} {
  global block die
  set bterm [$block findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  return [list $edge $x $y [[$box getTechLayer] getName]]
}

set groups {
  "code-blocks"     {cb_*}                                                       west  0.35 0.65
  "coefficients"    {cf_*}                                                       east  0.35 0.65
  "AHB-Lite"        {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq} north 0.60 1.00
  "fabric clock"    {hclk hresetn}                                               north 0.60 1.00
  "TAP and scan"    {tms tdi tdo tdo_en test_mode scan_en scan_in* scan_out*}    south 0.00 0.35
  "core clocks"     {clk rst_n tck trst_n}                                       west  0.00 0.10
}
set grouped {}
foreach {label patterns edge from to} $groups {
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    lappend grouped $name
    lassign [pin_place $name] at x y layer
    set fraction [expr {$edge in {west east} ? ($y - [$core yMin]) / double([$core dy]) : ($x - [$core xMin]) / double([$core dx])}]
    if {$at ne $edge || $fraction < $from || $fraction > $to} { lappend wrong $name }
  }
  verdict [expr {![llength $wrong]}] "$label pins on the $edge edge between $from and $to[expr {[llength $wrong] ? " (not: [lrange $wrong 0 4])" : ""}]"
}
set signal_ports [lmap bterm [$block getBTerms] { if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue; $bterm getName }]
set loose [lmap name $signal_ports { if {$name in $grouped} continue; set name }]
verdict [expr {![llength $loose]}] "every signal port belongs to an interface group[expr {[llength $loose] ? " (not: [lrange $loose 0 4])" : ""}]"

# ROUTING LAYERS
# TopMetal2 belongs to the chip, so no pin or supply wire may use it.
set top [[[ord::get_db] getTech] findLayer TopMetal2]
set above 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top} { incr above }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top} { incr above }
    }
  }
}
verdict [expr {!$above && $max_routing_layer eq "TopMetal1"}] "routing up to $max_routing_layer, $above shapes on TopMetal2"

# SUPPLY TAPS
# Each rail enters at five TopMetal1 pins, three on the north edge and two on the south edge, at the written positions.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set found {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      set box [lindex [$pin getBoxes] 0]
      set edge [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
      set x [format %.2f [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
      if {[[$box getTechLayer] getName] eq "TopMetal1"} { dict lappend found $edge $x }
    }
  }
  foreach edge {north south} {
    set wanted [dict get $supply_taps $net $edge]
    set have [lsort -real [expr {[dict exists $found $edge] ? [dict get $found $edge] : {}}]]
    set match [expr {[llength $have] == [llength $wanted]}]
    foreach x $have y $wanted {
      if {$match && abs($x - $y) > 0.01} { set match 0 }
    }
    verdict $match "$net taps on the $edge edge at $have um (written: $wanted)"
  }
}

puts "[expr {$failures ? {FAIL} : {PASS}}] check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
