set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
set row_dbu [ord::microns_to_dbu $row_height]

# ISLAND LAYOUT
# The cells are dealt, widest first, to the least filled of the island's rows.
set cells {}
foreach {kind master count} $spare_mix {
  set size [[[ord::get_db] findMaster $master] getWidth]
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list [expr {$count > 1 ? "${kind}_$index" : $kind}] $master $size]
  }
}
set filled [lrepeat $spare_rows 0]
set layout {}
foreach cell [lsort -integer -decreasing -index 2 $cells] {
  lassign $cell name master size
  set row [lsearch -exact $filled [tcl::mathfunc::min {*}$filled]]
  lappend layout [list $name $master $row [lindex $filled $row]]
  lset filled $row [expr {[lindex $filled $row] + $size}]
}
set island_width [tcl::mathfunc::max {*}$filled]

# SITES
# spare_sites.py reads the rows, keep-outs, SRAMs and pins, and returns the lower-left corner of each island.
set sites $build/2_floorplan.spare_sites
set handle [open $sites.in w]
puts $handle "core [box_microns [$block getCoreArea]]"
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x0 y0 x1
  puts $handle "row $x0 $x1 $y0"
}
foreach blockage [$block getBlockages] {
  puts $handle "blockage [box_microns [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { puts $handle "macro [box_microns [$inst getBBox]]" }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    lassign [box_microns [$pin getBBox]] x0 y0 x1 y1
    puts $handle "pin [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]"
  }
}
puts $handle "site $site_width\nrow_height $row_height"
puts $handle "width [ord::dbu_to_microns $island_width]\nheight [expr {$spare_rows * $row_height}]"
puts $handle "reach $spare_reach\npitch_x $spare_pitch\npitch_y $spare_pitch\nclearance $spare_clearance"
puts $handle "strip_depth $spare_strip_depth\nstrip_reach $spare_strip_reach\nspacing $spare_clearance"
close $handle
puts [exec python3 $flow_dir/spare_sites.py $sites.in $sites]

set orients {}
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# ISLANDS
set handle [open $sites]
set islands [lmap line [split [string trim [read $handle]] "\n"] { lmap value $line { expr {round($value * $dbu)} } }]
close $handle
set spares {}
foreach corner $islands index [lsearch -all $islands *] {
  lassign $corner x y
  set prefix spare_[format %03d $index]
  set members {}
  foreach cell $layout {
    lassign $cell name master row offset
    set row_y [expr {$y + $row * $row_dbu}]
    if {![dict exists $orients $row_y]} { error "no row at [ord::dbu_to_microns $row_y] um for $prefix" }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$name]
    $inst setOrient [dict get $orients $row_y]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus LOCKED
    dict set members $name $inst
    lappend spares $inst
  }

  # TIES
  # Each input goes to the least loaded tie of its island. The flop takes only low ties, so its clock is
  # stopped, its reset held and its output known.
  set ties {}
  dict for {name inst} $members {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} continue
    # The net is not named after its tie: a SPEF node name such as spare_066_tielo_1:22 then reads as a pin
    # of that instance, and a reader drops the net's parasitics (sign-off's parasitics check found 376 tie
    # nets with none or part of theirs).
    set net [odb::dbNet_create $block ${prefix}_${name}_net]
    [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    dict set ties $name [list $net 0 [expr {$master eq "sg13g2_tielo" ? 0 : 1}]]
  }
  dict for {name inst} $members {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set choice {}
      dict for {tie state} $ties {
        lassign $state net loads value
        if {$value && [string match flop* $name]} continue
        if {$choice eq "" || $loads < [lindex [dict get $ties $choice] 1]} { set choice $tie }
      }
      lassign [dict get $ties $choice] net loads value
      if {$loads >= $spare_tie_loads} { error "$prefix has more inputs than its ties may drive" }
      $iterm connect $net
      dict set ties $choice [list $net [incr loads] $value]
    }
  }
}

# Supplies are joined before dont_touch is set, since a dont_touch instance takes no new connection.
global_connect
set_dont_touch [get_cells spare_*]

# RECORD
# The spares as placed here, against which later databases are checked.
set area 0.0
set handle [open $build/2_floorplan.spares w]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $handle "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  set area [expr {$area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
}
close $handle
puts "FLOW spare_islands [llength $islands] spare_cells [llength $spares] spare_area_um2 [format %.0f $area] island_um [ord::dbu_to_microns $island_width] x [expr {$spare_rows * $row_height}]"
