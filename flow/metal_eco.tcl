source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/extract.tcl
source $flow_dir/scan.tcl
source $flow_dir/metal_antennas.tcl

set start_db $::env(METAL_START)
set change_file $flow_dir/metal_change.tcl
set ::clock_tree_built 1
read_stage $start_db
set block [ord::get_db_block]
set started [clock seconds]

proc um {value} { ord::dbu_to_microns $value }

# Names in the data are written as in the netlist; the database keeps bus brackets escaped.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "metal_eco: no instance $name" }
  return $inst
}

proc find_iterm {spec} {
  set split [string last / $spec]
  set inst [find_inst [string range $spec 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $spec [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} { error "metal_eco: no pin $spec" }
  return $iterm
}

# READ THE CHANGE
set lines {}
set threads {}
proc spare {kind output inputs args} {
  set options [dict create -drive {} -near {}]
  foreach {option value} $args {
    if {![dict exists $options $option]} { error "metal_eco: bad option $option for $output" }
    dict set options $option $value
  }
  lappend ::lines [list $kind $output $inputs [dict get $options -drive] [dict get $options -near]]
}
proc thread {output chain domain} { lappend ::threads [list $output $chain $domain] }
source $change_file

set masters {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 o21ai sg13g2_o21ai_1 aoi sg13g2_a21oi_1
             mux sg13g2_mux2_1 xnor sg13g2_xnor2_1 buffer sg13g2_buf_8 flop sg13g2_sdfrbpq_1}
set prefixes {nand2 nand_ nor2 nor_ inv inv_ o21ai oai aoi aoi mux mux xnor xnor buffer buffer flop flop}
set outputs {nand2 Y nor2 Y inv Y o21ai Y aoi Y mux X xnor Y buffer X flop Q}

# Every reference is read on the unchanged database.
set new_nets {}
foreach line $lines {
  lassign $line kind output
  if {![dict exists $masters $kind]} { error "metal_eco: unknown kind $kind" }
  if {[dict exists $new_nets $output] || [$block findNet $output] ne "NULL"} { error "metal_eco: net $output exists" }
  dict set new_nets $output 1
}
proc resolve {ref} {
  global block new_nets
  lassign [split $ref :] how name
  set name [join [lrange [split $ref :] 1 end] :]
  switch $how {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    }
    pin { set net [[find_iterm $name] getNet] }
    in {
      set net [port_net $name]
      # through hold buffers to the port buffer's output
      while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set master ""
        if {[llength $loads] == 1} { set master [[[[lindex $loads 0] getInst] getMaster] getName] }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
        set net [[[lindex $loads 0] getInst] findITerm X]
        set net [$net getNet]
      }
    }
    new {
      if {![dict exists $new_nets $name]} { error "metal_eco: $name is no spare's output" }
      return [list new $name]
    }
    tie {
      if {$name ni {hi lo}} { error "metal_eco: bad reference $ref" }
      return [list tie $name]
    }
    default { error "metal_eco: bad reference $ref" }
  }
  if {$net eq "NULL"} { error "metal_eco: $ref has no net" }
  return [list net $net]
}

set resolved {}
foreach line $lines {
  lassign $line kind output inputs drive near
  set pins {}
  dict for {pin ref} $inputs { dict set pins $pin [resolve $ref] }
  set moved [lmap spec $drive { find_iterm $spec }]
  # -near names cells, or spares taken by earlier lines (new:NAME).
  set near [lmap name $near {
    if {[string match new:* $name]} {
      if {![dict exists $new_nets [string range $name 4 end]]} { error "metal_eco: -near $name is no spare's output" }
      set name
    } else { find_inst $name }
  }]
  lappend resolved [list $kind $output $pins $moved $near]
}

# SPARES
# Each line takes the free spare of its kind nearest to the centre of the cells that it joins: the drivers of
# its inputs, the pins that it drives, and spares already taken for its new inputs, or of its -near cells and
# spares.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set spares [lmap inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { set inst } else continue }]
set taken {}
set used {}
set chosen {}
foreach line $resolved {
  lassign $line kind output pins moved near
  set anchors [lmap inst $near {
    if {[string match new:* $inst]} {
      set name [string range $inst 4 end]
      if {![dict exists $taken $name]} { error "metal_eco: -near new:$name of $output is not taken yet" }
      centre [dict get $taken $name]
    } else { centre $inst }
  }]
  if {![llength $near]} {
    dict for {pin ref} $pins {
      lassign $ref how what
      if {$how eq "net"} {
        set driver [driver_of $what]
        if {$driver ne "NULL"} { lappend anchors [centre [$driver getInst]] }
      } elseif {[dict exists $taken $what]} {
        lappend anchors [centre [dict get $taken $what]]
      }
    }
    foreach iterm $moved { lappend anchors [centre [$iterm getInst]] }
  }
  if {![llength $anchors]} { error "metal_eco: $output joins no placed cell" }
  set x [expr {[tcl::mathop::+ {*}[lmap point $anchors { lindex $point 0 }]] / [llength $anchors]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $anchors { lindex $point 1 }]] / [llength $anchors]}]
  set best {}
  foreach inst $spares {
    if {![string match "spare_*_[dict get $prefixes $kind]*" [$inst getName]] || [dict exists $used [$inst getName]]} continue
    lassign [centre $inst] sx sy
    set gap [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $gap < [lindex $best 0] || ($gap == [lindex $best 0] && [$inst getName] < [[lindex $best 1] getName])} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} { error "metal_eco: no free $kind spare for $output" }
  set inst [lindex $best 1]
  if {[[$inst getMaster] getName] ne [dict get $masters $kind]} { error "metal_eco: [$inst getName] is no [dict get $masters $kind]" }
  $inst setDoNotTouch 0
  dict set used [$inst getName] 1
  dict set taken $output $inst
  lappend chosen [list $inst $kind $output $pins $moved [um [lindex $best 0]]]
}

# Every cell's master and place, to show afterwards that none changed.
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set before [snapshot $block]

# RECONNECT
set touched {}
proc touch {net} { if {$net ne "NULL"} { dict set ::touched [$net getName] $net } }
proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}
unset_dont_touch [get_cells [lmap item $chosen { [lindex $item 0] getName }]]

# The global router's layer adjustments of the layout stages.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -start_incremental
set nets {}
foreach item $chosen {
  lassign $item inst kind output
  dict set nets $output [odb::dbNet_create $block $output]
}
set list_handle [open $build/metal_change.spares w]
foreach item $chosen {
  lassign $item inst kind output pins moved gap
  set wiring {}
  dict for {pin ref} $pins {
    lassign $ref how what
    switch $how {
      net { set net $what }
      new { set net [dict get $nets $what] }
      tie {
        regexp {^spare_(\d+)_} [$inst getName] -> island
        set net [$block findNet spare_${island}_tie${what}_0_net]
        if {$net eq "NULL"} { error "metal_eco: island $island has no spare_${island}_tie${what}_0_net" }
      }
    }
    attach [$inst findITerm $pin] $net
    lappend wiring $pin=[$net getName]
  }
  attach [$inst findITerm [dict get $outputs $kind]] [dict get $nets $output]
  lappend wiring [dict get $outputs $kind]=$output
  foreach iterm $moved {
    attach $iterm [dict get $nets $output]
    lappend wiring "drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts "METAL [$inst getName] [[$inst getMaster] getName] [format %.1f $gap] um from its cells: [join $wiring { }]"
  puts $list_handle "[$inst getName] [[$inst getMaster] getName] [join $wiring { }]"
}

# SCAN
# The flip-flop joins the chain between two flip-flops of its own clock, where it adds the least wire, so that
# no lockup latch is needed. A chain runs from flop to flop through hold buffers, repair buffers and the scan
# input gate.
proc chain_next {net} {
  global lockup_master
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [[[$iterm getInst] getMaster] getName] eq $lockup_master)} { return [$iterm getInst] }
  }
  foreach pattern {sg13g2_dlygate* sg13g2_buf_* sg13g2_and2_*} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match $pattern [[$inst getMaster] getName]]} continue
      set found [chain_next [[$inst findITerm X] getNet]]
      if {$found ne "NULL"} { return $found }
    }
  }
  return NULL
}

foreach item $threads {
  lassign $item output chain domain
  set flop [dict get $taken $output]
  set port [lindex [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} { $bterm getName } else continue }]] $chain]
  set net [port_net $port]
  set previous ""
  set best {}
  while {1} {
    set inst [chain_next $net]
    if {$inst eq "NULL"} break
    set scan_net [[$inst findITerm [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : "D"}]] getNet]
    # A synchroniser's first stage keeps its only load.
    if {$previous ne "" && [$inst findITerm SCD] ne "NULL" && [$previous findITerm SCD] ne "NULL"
        && ![string match *.meta* [$previous getName]]
        && [lindex [clock_source [$previous findITerm CLK]] 0] eq $domain
        && [lindex [clock_source [$inst findITerm CLK]] 0] eq $domain} {
      set in_hop [distance [center_of $previous] [center_of $flop]]
      set out_hop [distance [center_of $flop] [center_of $inst]]
      set added [expr {$in_hop + $out_hop - [distance [center_of $previous] [center_of $inst]]}]
      if {max($in_hop, $out_hop) <= 250.0 && ($best eq "" || $added < [lindex $best 0])} {
        set best [list $added $inst $scan_net $previous $in_hop $out_hop]
      }
    }
    set previous $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$best eq ""} { error "metal_eco: chain $chain has no $domain pair within 250 um of [$flop getName]" }
  lassign $best added next scan_net previous in_hop out_hop
  attach [$flop findITerm SCD] $scan_net
  attach [$next findITerm SCD] [dict get $nets $output]
  puts "METAL [$flop getName] threaded into chain $chain ($port) between [$previous getName] and [$next getName]:\
    hops [format %.1f $in_hop] and [format %.1f $out_hop] um, [format %.1f $added] um added"
  puts $list_handle "[$flop getName] chain $port after [$previous getName] before [$next getName] SCD=[$scan_net getName]"
}
close $list_handle
set changed_nets [dict size $touched]

# ROUTE
# The router joins SRAM pins and ports, which lie off its grid, with short jogs that it can't read back from a
# database (DRT-1010, non-orthogonal wire), so those nets are routed afresh too.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { touch $net }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![$net isSpecial]} { touch $net }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "METAL changed_nets $changed_nets touched_nets [dict size $touched]"
global_route -end_incremental -congestion_report_file $build/reports/metal_congestion.rpt -allow_congestion
set_thread_count $route_threads
detailed_route -output_drc $build/reports/metal_drc.rpt -verbose 1

# ANTENNAS
write_db $build/6_0_metal_first_route.odb
repair_metal_antennas $block $build 6 $build/reports/metal_drc.rpt
puts "METAL rerouted_nets [dict size $touched]"
puts "METAL route_s [expr {[clock seconds] - $started}]"
write_db $build/6_0_metal_routed.odb

# BASE LAYERS
set after [snapshot $block]
set cells_changed 0
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    incr cells_changed
    if {$cells_changed <= 10} { puts "METAL cell changed: $name $state -> [expr {[dict exists $after $name] ? [dict get $after $name] : {removed}}]" }
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} { incr cells_changed; puts "METAL cell added: $name $state" }
}
puts "METAL cells_changed $cells_changed cells [dict size $after]"
set markers 0
set handle [open $build/reports/metal_drc.rpt]
while {[gets $handle line] >= 0} { if {[string match "violation type*" $line]} { incr markers } }
close $handle
set antennas [check_antennas -report_file $build/reports/metal_antennas.rpt]
puts "METAL router_violations $markers"
puts "METAL antenna_violations $antennas"
if {$cells_changed || $markers || $antennas} { error "metal_eco: $cells_changed cells changed, $markers router and $antennas antenna violations" }

# DATABASE, NETLIST AND GDS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set streams [list $platform/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lefs $sram_views/lef/$master.lef
  lappend streams $sram_views/gds/$master.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/sg13g2.lyt --output $build/klayout.lyt \
  --lef-files {*}[lmap lef $lefs { file normalize $lef }] --reference-dir $build --map-files $platform/sg13g2.map
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def -rd in_files=[join $streams " "] -rd seal_file= \
  -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# TIMING
# On the stage's own extraction, the worst paths through each used spare and the worst of each clock.
extract_routed $build/6_final.odb $build/6_final.spef
foreach item $chosen {
  lassign $item inst kind output
  set pin [get_pins [$inst getName]/[dict get $outputs $kind]]
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    puts "METAL ${check}_slack_ns [$inst getName] $output $slack"
  }
}
foreach clock {clk hclk tck} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    puts "METAL worst_${check}_ns $clock $slack"
  }
}

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "METAL done_s [expr {[clock seconds] - $started}]"
