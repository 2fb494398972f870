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

proc listing {found text} {
  verdict [expr {![llength $found]}] "$text[expr {[llength $found] ? " ([llength $found] not, e.g. [lindex $found 0])" : ""}]"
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

# USED SPARES
# The metal-only change lists each spare it uses with the net of every pin and the pins its output drives,
# and the threaded flop with its place in the chain. Names are kept as the database writes them.
set used {}
set threads {}
set change [expr {[info exists ::env(CHECK_SPARES_CHANGE)] ? $::env(CHECK_SPARES_CHANGE) : ""}]
if {$change ne ""} {
  set handle [open $change]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    lassign $words name master
    if {$master eq "chain"} {
      if {[llength $words] != 8 || [lindex $words 3] ne "after" || [lindex $words 5] ne "before"
          || ![regexp {^SCD=(\S+)$} [lindex $words 7] -> scan_net] || [dict exists $threads $name]} {
        error "unreadable line $number in $change: $line"
      }
      dict set threads $name [list [lindex $words 2] [lindex $words 4] [lindex $words 6] $scan_net]
      continue
    }
    if {[llength $words] < 3 || [dict exists $used $name]} { error "unreadable line $number in $change: $line" }
    set pins {}
    set drives {}
    for {set index 2} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word eq "drives" && $index + 1 < [llength $words]} {
        lappend drives [lindex $words [incr index]]
      } elseif {[regexp {^([A-Z0-9_]+)=(\S+)$} $word -> pin net] && ![dict exists $pins $pin]} {
        dict set pins $pin $net
      } else {
        error "unreadable line $number in $change: $line"
      }
    }
    dict set used $name [list $master $pins $drives]
  }
  close $handle
  if {![dict size $used]} { error "no used spare in $change" }
  dict for {name thread} $threads {
    if {![dict exists $used $name]} { error "$change threads $name, which it does not list as used" }
  }
  note "[dict size $used] spares used by the change in [file tail $change], [dict size $threads] threaded into a chain"
}
proc used {name} { dict exists $::used $name }

# REGISTERS
# A spare flop that the change uses is a register of its clock's domain.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match spare_* $name] && ![used $name]) || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  dict set registers $name [list [clock_port [$inst findITerm CLK]] {*}[center [$inst getBBox]]]
}

# FAULTS
# CHECK_FAULT=island takes out the island with the most registers within 100 um, CHECK_FAULT=floating leaves
# the clock pin of one unused spare flop unconnected, and CHECK_FAULT=rewired swaps the nets of two inputs of
# the first used spare with two distinct input nets. With no change listed, rewired puts the first input of an
# unused spare gate on a register's output net.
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
    if {![string match spare_* [$inst getName]] || [used [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    $inst setDoNotTouch 1
    note "fault: [$inst getName]/CLK disconnected"
    break
  }
} elseif {$fault eq "rewired"} {
  set rewired ""
  dict for {name line} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
    }]
    foreach first $inputs {
      foreach second $inputs {
        if {$rewired eq "" && [[$first getNet] getName] ne [[$second getNet] getName]} { set rewired [list $inst $first $second] }
      }
    }
    if {$rewired ne ""} break
  }
  if {$rewired ne ""} {
    lassign $rewired inst first second
    set first_net [$first getNet]
    set second_net [$second getNet]
    $inst setDoNotTouch 0
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    note "fault: [$inst getName] [[$first getMTerm] getName] and [[$second getMTerm] getName] swapped\
      ([$first_net getName] and [$second_net getName])"
  } else {
    if {[dict size $used]} { error "fault rewired: no used spare with two distinct input nets" }
    set target ""
    foreach inst [$block getInsts] {
      if {$target eq "" && ![string match spare_* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set target [[$inst findITerm Q] getNet]
      }
    }
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]
          || [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} continue
      set iterm [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $target
      $inst setDoNotTouch 1
      note "fault: [$inst getName]/[[$iterm getMTerm] getName] moved onto [$target getName] with no change listed"
      break
    }
  }
}

# RECORD
# Every spare written at the floorplan is still there, with its master, place, orientation, fixed status
# and dont_touch.
set recorded {}
set handle [open $::env(CHECK_SPARES_RECORD)]
set problems {missing {} resized {} moved {} loose {} touchable {} named {} listed {}}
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
  if {![used $name] && ![$inst isDoNotTouch]} { dict lappend problems touchable $name }
  if {[used $name] && [lindex [dict get $used $name] 0] ne $master} { dict lappend problems listed $name }
}
close $handle
if {![dict size $recorded]} { error "no spare in $::env(CHECK_SPARES_RECORD)" }
dict for {name line} $used {
  if {![dict exists $recorded $name]} { dict lappend problems listed $name }
}
foreach {kind text} {
  missing "every recorded spare present"
  resized "every spare on its recorded master"
  moved "every spare at its recorded place and orientation"
  loose "every spare placed and fixed (FIRM or LOCKED)"
  touchable "every unused spare under dont_touch"
  named "every recorded spare named spare_ISLAND_KIND"
  listed "every used spare recorded at the floorplan, on the master that the change lists"
} {
  if {$kind eq "listed" && ![dict size $used]} continue
  listing [dict get $problems $kind] $text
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
listing $unnamed "every cell with tied inputs and no load named spare_*"
listing $unrecorded "every spare_* cell recorded at the floorplan"

# TIES
# Every input of an unused spare is on the net of a tie of its own island, named after the tie with _net
# added, every input of the flop on a low one, and every output is open. A tie drives spares of its own
# island only, which may include a used spare's input that the change holds constant.
proc tie_of {net} {
  if {$net eq "NULL"} { return "" }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [island_of [$inst getName]] eq ""} { return "" }
  return $inst
}
set floating {}
set foreign {}
set live {}
set driving {}
set crowded {}
set tapped {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set island [island_of $name]
  if {$island eq ""} continue
  set master [[$inst getMaster] getName]
  dict lappend spares $island [list $name $master]
  if {[used $name]} continue
  if {[string match sg13g2_tie* $master]} {
    set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] - 1 > $max_tie_loads} { lappend crowded $name }
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {$load eq $name} continue
      if {[island_of $load] ne $island} { lappend tapped $name->$load/[[$iterm getMTerm] getName] }
    }
    if {[llength [$net getBTerms]]} { lappend tapped $name->port }
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { lappend driving $pin }
      continue
    }
    if {![$iterm isInputSignal]} continue
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL"} {
      lappend floating $pin
      continue
    }
    set tie [tie_of $net]
    if {$tie eq "" || [island_of [$tie getName]] ne $island || [$net getName] ne "[$tie getName]_net"} {
      lappend foreign $pin
      continue
    }
    if {$master eq "sg13g2_sdfrbpq_1" && [[$tie getMaster] getName] ne "sg13g2_tielo"} { lappend live $pin }
  }
}
listing $floating "no unused spare input floating"
listing $foreign "every unused spare input on the tie net of its own island (spare_ISLAND_tieKIND_K_net)"
listing $live "every unused spare flop's inputs tied low"
listing $driving "every unused spare output open"
listing $crowded "no spare tie over $max_tie_loads loads"
listing $tapped "every unused tie loaded by spares of its own island only"

# CONNECTIONS OF THE USED SPARES
# Each used spare has every signal pin on the net that the change lists, each pin listed after "drives" is on
# its output, and its output net loads exactly the pins that the list puts on it. A pin may stay on a spare
# tie net only as a gate input that the list holds constant, from a tie of the spare's own island, since
# each tie was left with a free load for that.
proc find_pin {spec} {
  set split [string last / $spec]
  set inst [[ord::get_db_block] findInst [string range $spec 0 [expr {$split - 1}]]]
  if {$split < 1 || $inst eq "NULL"} { return NULL }
  $inst findITerm [string range $spec [expr {$split + 1}] end]
}
proc net_name {net} { expr {$net eq "NULL" ? "open" : [$net getName]} }
if {[dict size $used]} {
  set wrong {}
  set tied {}
  set constants {}
  set driven {}
  set loaded {}
  set threading {}
  set expected_loads {}
  set outputs {}
  dict for {name line} $used {
    lassign $line master pins drives
    if {[dict exists $threads $name]} { dict set pins SCD [lindex [dict get $threads $name] 3] }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![dict exists $pins $pin]} {
        lappend wrong "$name/$pin on [net_name $net], not listed"
        continue
      }
      if {[net_name $net] ne [dict get $pins $pin]} { lappend wrong "$name/$pin on [net_name $net], listed [dict get $pins $pin]" }
      set tie [tie_of $net]
      if {$tie ne "" || [string match spare_*_tie*_net [net_name $net]]} {
        if {$tie ne "" && [island_of [$tie getName]] eq [island_of $name] && [net_name $net] eq [dict get $pins $pin]
            && [$iterm isInputSignal] && $master ne "sg13g2_sdfrbpq_1"} {
          lappend constants "$name/$pin ([net_name $net])"
        } else {
          lappend tied $name/$pin
        }
      }
      if {[$iterm isInputSignal]} {
        dict lappend expected_loads [dict get $pins $pin] $name/$pin
      } else {
        dict set outputs $name [list $pin $net]
      }
      dict unset pins $pin
    }
    foreach pin [dict keys $pins] { lappend wrong "$name has no pin $pin" }
    if {![dict exists $outputs $name]} continue
    lassign [dict get $outputs $name] pin net
    foreach spec $drives {
      set iterm [find_pin $spec]
      if {$iterm eq "NULL"} {
        lappend driven "$spec does not exist"
      } elseif {[net_name [$iterm getNet]] ne [net_name $net]} {
        lappend driven "$spec on [net_name [$iterm getNet]], not $name/$pin"
      }
      dict lappend expected_loads [net_name $net] $spec
    }
  }

  # A used flop must be threaded into a chain. Its output feeds the next element's scan input, and its scan
  # input comes from the element before, through nothing but buffers and delay cells.
  dict for {name line} $used {
    if {[lindex $line 0] eq "sg13g2_sdfrbpq_1" && ![dict exists $threads $name]} { lappend threading "$name is not threaded" }
  }
  dict for {name thread} $threads {
    lassign $thread port after before scan_net
    set next [find_pin $before/SCD]
    set q_net [expr {[dict exists $outputs $name] ? [net_name [lindex [dict get $outputs $name] 1]] : "open"}]
    if {$next eq "NULL" || [net_name [$next getNet]] ne $q_net} {
      lappend threading "$before/SCD is not on the output of $name ($q_net)"
    }
    dict lappend expected_loads $q_net $before/SCD
    set net [$block findNet $scan_net]
    set source ""
    while {$net ne "NULL" && [driver_of $net] ne "NULL"} {
      set source [[driver_of $net] getInst]
      if {![string match sg13g2_buf_* [[$source getMaster] getName]] && ![string match sg13g2_dlygate* [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
    if {$source eq "" || [$source getName] ne $after} {
      lappend threading "$scan_net is driven from [expr {$source eq {} ? {nothing} : [$source getName]}], not from $after"
    }
  }

  dict for {name output} $outputs {
    lassign $output pin net
    set actual {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend actual [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
      }
      foreach bterm [$net getBTerms] { lappend actual port:[$bterm getName] }
    }
    set wanted [expr {[dict exists $expected_loads [net_name $net]] ? [dict get $expected_loads [net_name $net]] : {}}]
    if {[lsort $actual] ne [lsort $wanted]} {
      set extra [lmap load $actual { if {$load ni $wanted} { set load } else continue }]
      set absent [lmap load $wanted { if {$load ni $actual} { set load } else continue }]
      lappend loaded "$name/$pin ([net_name $net]) loads [llength $actual] pins against [llength $wanted] listed,\
        [expr {[llength $extra] ? "[lindex $extra 0] unlisted" : "[lindex $absent 0] missing"}]"
    }
  }
  listing $wrong "every used spare with each signal pin on the net that the change lists"
  listing $tied "no used spare pin on a spare tie net, but for listed constants from its own island"
  if {[llength $constants]} { note "[llength $constants] used spare inputs held constant by a tie of their island, as listed: [join $constants {, }]" }
  listing $driven "every pin that a used spare drives on its output net"
  listing $loaded "every used spare output loading exactly the pins that the change lists"
  listing $threading "every used flop threaded between the listed elements of its chain"
  figure spares_used [dict size $used]
} else {
  note "no change listed, so every spare is held as unused"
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
listing [lmap island $short { set island "island $island" }] "every island holds the mix"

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
  puts $handle "spare [$inst getName] [[$inst getMaster] getName] $island [join [center [$inst getBBox]]]\
    [expr {[used [$inst getName]] ? {used} : {free}}]"
}
close $handle
puts DONE
