source scripts/check_common.tcl

read_kit
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set max_tie_loads 8                     ;# Liberty's default fanout limit

proc island_of {name} {
  if {[regexp {^spare_([0-9]+)_} $name -> island]} { return $island }
  return ""
}

proc driver_of {net} {
  $net getFirstOutput
}

# The port behind a clock pin, through the tree's buffers and inverters, delay cells and clock gates. Each
# net's port is kept, since the nets before the tree carry thousands of pins.
set clock_ports {}
proc clock_port {iterm} {
  global clock_ports
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set name [$net getName]
  if {[dict exists $clock_ports $name]} { return [dict get $clock_ports $name] }
  set port ""
  foreach bterm [$net getBTerms] { set port [$bterm getName] }
  if {$port eq ""} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_slgcp_* - sg13g2_lgcp_* { set port [clock_port [$inst findITerm CLK]] }
        sg13g2_buf_* - sg13g2_dlygate* - sg13g2_inv_* { set port [clock_port [$inst findITerm A]] }
      }
    }
  }
  dict set clock_ports $name $port
  return $port
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  dict set registers $name [list [clock_port [$inst findITerm CLK]] {*}[center [$inst getBBox]]]
}

# FAULTS
# CHECK_FAULT=island takes out the island with the most registers within 100 um, and CHECK_FAULT=floating
# leaves the clock pin of one spare flop unconnected.
proc spares_of {island} {
  lmap inst [[ord::get_db_block] getInsts] { if {[island_of [$inst getName]] eq $island} { set inst } else continue }
}
if {$fault eq "island"} {
  set centres {}
  foreach inst [$block getInsts] {
    set island [island_of [$inst getName]]
    if {$island ne "" && ![dict exists $centres $island]} { dict set centres $island [center [$inst getBBox]] }
  }
  set best {}
  set most -1
  dict for {island place} $centres {
    set near 0
    dict for {name register} $registers {
      if {[distance $place [lrange $register 1 2]] <= 100.0} { incr near }
    }
    if {$near > $most} { set best $island; set most $near }
  }
  foreach inst [spares_of $best] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  note "fault: island $best removed, $most registers within 100 um of it"
} elseif {$fault eq "floating"} {
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    $inst setDoNotTouch 1
    note "fault: [$inst getName]/CLK disconnected"
    break
  }
}

# RECORD
# Every spare written at the floorplan is still there, with its master, place, orientation, fixed status
# and dont_touch.
set recorded {}
set handle [open $::env(CHECK_SPARES_RECORD)]
set problems {missing {} resized {} moved {} loose {} touchable {} named {}}
while {[gets $handle line] >= 0} {
  if {[llength $line] != 5} { error "unreadable line in $::env(CHECK_SPARES_RECORD): $line" }
  lassign $line name master x y orient
  dict set recorded $name 1
  if {[island_of $name] eq ""} { dict lappend problems named $name }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict lappend problems missing $name
    continue
  }
  if {[[$inst getMaster] getName] ne $master} { dict lappend problems resized $name }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { dict lappend problems moved $name }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { dict lappend problems loose $name }
  if {![$inst isDoNotTouch]} { dict lappend problems touchable $name }
}
close $handle
if {![dict size $recorded]} { error "no spare in $::env(CHECK_SPARES_RECORD)" }
foreach {kind text} {
  missing "every recorded spare present"
  resized "every spare on its recorded master"
  moved "every spare at its recorded place and orientation"
  loose "every spare placed and fixed (FIRM or LOCKED)"
  touchable "every spare under dont_touch"
  named "every recorded spare named spare_ISLAND_KIND"
} {
  set found [dict get $problems $kind]
  verdict [expr {![llength $found]}] "$text[expr {[llength $found] ? " ([llength $found] not, e.g. [lindex $found 0])" : ""}]"
}

# NAMES
# A cell whose inputs are all tied and whose outputs drive nothing is a spare, and must be named as one.
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set tie_nets [[$iterm getNet] getName] 1 }
  }
}
proc tie_driven {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [dict exists $::tie_nets [$net getName]]}
}
set unnamed {}
set unrecorded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_*fill* [$master getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {![dict exists $recorded $name]} { lappend unrecorded $name }
    continue
  }
  set signals 0
  set idle 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr signals
      if {![tie_driven $iterm]} { set idle 0; break }
    }
  }
  if {!$idle} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr signals
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set idle 0 }
  }
  if {$signals && $idle} { lappend unnamed $name }
}
verdict [expr {![llength $unnamed]}] "every cell with tied inputs and no load named spare_*[expr {[llength $unnamed] ? " ([llength $unnamed] not, e.g. [lindex $unnamed 0])" : ""}]"
verdict [expr {![llength $unrecorded]}] "every spare_* cell recorded at the floorplan[expr {[llength $unrecorded] ? " ([llength $unrecorded] not, e.g. [lindex $unrecorded 0])" : ""}]"

# TIES
# Every input of a spare is driven by a tie of its own island; the flop's clock and reset by a low one.
set floating {}
set foreign {}
set live {}
set crowded {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set island [island_of $name]
  if {$island eq ""} continue
  set master [[$inst getMaster] getName]
  dict lappend spares $island [list $name $master]
  if {[string match sg13g2_tie* $master]} {
    set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $max_tie_loads} { lappend crowded $name }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL"} {
      lappend floating $pin
      continue
    }
    set tie [$driver getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]] || [island_of [$tie getName]] ne $island} {
      lappend foreign $pin
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK RESET_B} && [[$tie getMaster] getName] ne "sg13g2_tielo"} { lappend live $pin }
  }
}
foreach {list text} [list \
  floating "no spare input floating" \
  foreign "every spare input tied by a tie cell of its own island" \
  live "every spare flop's clock and reset tied low" \
  crowded "no spare tie over $max_tie_loads loads" \
] {
  set found [set $list]
  verdict [expr {![llength $found]}] "$text[expr {[llength $found] ? " ([llength $found] not, e.g. [lindex $found 0])" : ""}]"
}

# MIX
# Each island holds the mix of the flow's settings.
set wanted {}
foreach {kind master count} $spare_mix { dict incr wanted $master $count }
set short {}
dict for {island members} $spares {
  set have {}
  foreach member $members { dict incr have [lindex $member 1] }
  if {[lsort -stride 2 $have] ne [lsort -stride 2 $wanted]} { lappend short $island }
}
verdict [expr {![llength $short]}] "every island holds the mix[expr {[llength $short] ? " ([llength $short] not, e.g. island [lindex $short 0])" : ""}]"

# AREA
set cells 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[$master getArea] / 1e6}]
  set cells [expr {$cells + $area}]
  if {[island_of [$inst getName]] ne ""} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
figure spare_islands [dict size $spares]
figure spare_cells $spare_cells
figure spare_area_um2 [format %.0f $spare_area]
figure spare_area_pct [format %.2f [expr {100 * $spare_area / $cells}]]
figure cell_area_um2 [format %.0f $cells]

# DISTANCES
# Registers and spares go to the wrapper, which measures the distances.
set handle [open $::env(CHECK_SPARES_PLACES) w]
dict for {name register} $registers {
  lassign $register domain x y
  puts $handle "register $name [expr {$domain eq {} ? {none} : $domain}] $x $y"
}
foreach inst [$block getInsts] {
  set island [island_of [$inst getName]]
  if {$island eq ""} continue
  puts $handle "spare [$inst getName] [[$inst getMaster] getName] $island [join [center [$inst getBBox]]]"
}
close $handle
puts DONE
