set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_free_clocks {tck}             ;# the TAP is tested in jtag mode, off the chains
set lockup_master sg13g2_dllrq_1

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The port that clocks a pin, through clock gates, buffers and inverters, and whether the edge is turned.
proc clock_source {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "" $inverted] }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list "" $inverted] }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
      sg13g2_inv_* { set iterm [$inst findITerm A]; set inverted [expr {!$inverted}] }
      default { return [list "" $inverted] }
    }
  }
}

proc is_scan_flop {inst} {
  global scan_twins
  return [expr {[[$inst getMaster] getName] in [dict values $scan_twins]}]
}

# SWAP
proc scan_replace_flops {} {
  global scan_twins scan_free_clocks
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set clock [lindex [clock_source [$inst findITerm CLK]] 0]
    if {$clock eq ""} { error "no clock port found for [$inst getName]" }
    if {$clock in $scan_free_clocks} {
      incr kept
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  puts "FLOW scan_flops $swapped unscanned_flops $kept"
}

# A synchronizer's first stage holds a foreign or constant value and feeds only the next stage, perhaps
# through the inverters that Yosys puts around a flop with an asynchronous set.
proc through_inverters {iterm direction} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    if {$direction eq "forward"} {
      set loads [lmap load [$net getITerms] { if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} { set load } else continue }]
      if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return NULL }
      set next [lindex $loads 0]
    } else {
      if {[llength [$net getBTerms]]} { return PORT }
      set next [driver_of $net]
      if {$next eq "NULL"} { return NULL }
    }
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master]} { return $next }
    if {$direction eq "backward"} {
      set iterm [$inst findITerm A]
    } else {
      set iterm [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
    }
  }
}

proc first_stage {inst domain domains} {
  set load [through_inverters [$inst findITerm Q] forward]
  if {$load eq "NULL" || [[$load getMTerm] getName] ne "D"} { return 0 }
  set next [$load getInst]
  if {![dict exists $domains [$next getName]] || [dict get $domains [$next getName]] ne $domain} { return 0 }
  set source [through_inverters [$inst findITerm D] backward]
  if {$source in {NULL PORT}} { return 1 }
  set from [$source getInst]
  if {[string match sg13g2_tie* [[$from getMaster] getName]]} { return 1 }
  if {[$from findITerm CLK] eq "NULL"} { return 0 }
  return [expr {[join [clock_source [$from findITerm CLK]] /] ne $domain}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

# STITCH
# The order comes from scan_order.py, which reads the placed flops and the floorplan.
proc scan_stitch {chains order_file} {
  global flow_dir lockup_master
  set block [ord::get_db_block]
  set scan_in [lsort -dictionary [lmap bterm [$block getBTerms] { if {[string match scan_in* [$bterm getName]]} { $bterm getName } else continue }]]
  if {[llength $scan_in] != $chains} { error "expected $chains scan inputs, found [llength $scan_in]" }

  # Spare flops keep their tied clock and stay off the chains until an ECO uses them.
  set domains {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]]} { dict set domains [$inst getName] [join [clock_source [$inst findITerm CLK]] /] }
  }
  set floorplan $order_file.in
  set handle [open $floorplan w]
  puts $handle "core [box_microns [$block getCoreArea]]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { puts $handle "macro [$inst getName] [box_microns [$inst getBBox]]" }
  }
  foreach index [lsearch -all $scan_in *] {
    puts $handle "port $index [pin_center scan_in\[$index\]] [pin_center scan_out\[$index\]]"
  }
  dict for {name domain} $domains {
    set inst [$block findInst $name]
    puts $handle "flop $name [center_of $inst] $domain [first_stage $inst $domain $domains]"
  }
  close $handle
  exec python3 $flow_dir/scan_order.py $floorplan $chains $order_file

  set enable [port_net scan_en]
  set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
  set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
  set latch_master [[ord::get_db] findMaster $lockup_master]
  set handle [open $order_file]
  set previous {}
  while {[gets $handle line] >= 0} {
    lassign [split $line] chain kind name x y
    if {$kind eq "start"} {
      # The scan input is gated by scan_en as well, so that outside shift no path leaves the pin.
      set gate [odb::dbInst_create $block $gate_master scan_in_gate_$chain]
      set previous [odb::dbNet_create $block scan_in_gated_$chain]
      [$gate findITerm A] connect $enable
      [$gate findITerm B] connect [port_net scan_in\[$chain\]]
      [$gate findITerm X] connect $previous
      $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $gate setPlacementStatus PLACED
      set clock NULL
      continue
    }
    if {$kind eq "lockup"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$name]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$name]
      set reset [odb::dbNet_create $block scan_lockup_reset_${chain}_$name]
      set out [odb::dbNet_create $block scan_lockup_q_${chain}_$name]
      [$tie findITerm L_HI] connect $reset
      [$latch findITerm RESET_B] connect $reset
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $clock
      [$latch findITerm Q] connect $out
      foreach inst [list $latch $tie] {
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
      }
      set previous $out
      continue
    }
    if {$kind eq "end"} {
      set port [port_net scan_out\[$chain\]]
      set tie [driver_of $port]
      if {$tie ne "NULL"} { odb::dbInst_destroy [$tie getInst] }
      # The scan output is held low outside shift, so that no functional path reaches the pin.
      set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
      [$gate findITerm A] connect $enable
      [$gate findITerm B] connect $previous
      [$gate findITerm X] connect $port
      $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $gate setPlacementStatus PLACED
      continue
    }
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block scan_q_$name] }
    set previous [$q getNet]
    set clock [[$inst findITerm CLK] getNet]
  }
  close $handle
}

# DESCRIPTION
# The next element of a chain loads the net on its scan input, perhaps behind repair buffers.
proc chain_successor {net} {
  global lockup_master
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && $master eq $lockup_master) || ($pin eq "B" && [string match scan_out_gate_* [$inst getName]])} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match scan_in_gate_* [$inst getName]])} {
      set found [chain_successor [[$inst findITerm X] getNet]]
      if {$found ne "NULL"} { return $found }
    }
  }
  return NULL
}

proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# The chains are read back from the database, from each scan input to its scan output.
# The output port that a net reaches, perhaps through the port buffer.
proc port_behind {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set found [port_behind [[[$iterm getInst] findITerm X] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc scan_describe {file} {
  global lockup_master
  set block [ord::get_db_block]
  set handle [open $file w]
  set lengths {}
  set worst 0
  foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { if {[string match scan_in* [$bterm getName]]} { $bterm getName } else continue }]] {
    set net [[$block findBTerm $port] getNet]
    set where [pin_center $port]
    set elements {}
    set hops {}
    while {1} {
      set inst [chain_successor $net]
      if {$inst eq "NULL"} { error "the chain from $port breaks at net [$net getName]" }
      if {[string match scan_out_gate_* [$inst getName]]} break
      lappend hops [distance $where [set where [center_of $inst]]]
      set kind [expr {[[$inst getMaster] getName] eq $lockup_master ? "lockup" : "flop"}]
      lappend elements [list $kind [$inst getName]]
      set net [[$inst findITerm Q] getNet]
    }
    set out [port_behind [[$inst findITerm X] getNet]]
    lappend hops [distance $where [pin_center $out]]
    set flops [llength [lsearch -all -index 0 $elements flop]]
    set lockups [expr {[llength $elements] - $flops}]
    lappend lengths $flops
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$hops])}]
    puts $handle "chain $port $out flops $flops lockups $lockups longest_hop_um [format %.1f [tcl::mathfunc::max {*}$hops]]"
    foreach element $elements { puts $handle "  [join $element { }]" }
  }
  close $handle
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  return [list $worst $spread $lengths]
}
