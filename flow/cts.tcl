source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl

read_stage $build/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set started [clock seconds]

# CLOCK SETTINGS
set trunk_master sg13g2_buf_16
set trunk_step 800.0                    ;# um between trunk buffers
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_lead 0.35                      ;# SRAM clock pins ahead of the register mean
set sram_window 0.05
set sram_final_window 0.07              ;# after the fanout split, half the shortest step
set half_tolerance 0.05                 ;# north against south register mean
set gate_window 0.05                    ;# gated against free register mean
set routing_margin 0.5                  ;# setup margin for the wires still to come
set hold_margin 0.05
set insertion_limit 2.9                 ;# latest register of hclk and tck, 0.1 ns inside the 3.0 ns limit

# TAP POSITIONS
# The taps sit in the middle of each band, between the edge and centre rows of SRAMs.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set edge_gap [ord::microns_to_dbu 1.0]
set south_top [$core yMin]
set center_low [$core yMax]
set center_high [$core yMin]
set north_low [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} {
    if {[$box yMin] - [$core yMin] < $edge_gap} { set south_top [expr {max($south_top, [$box yMax])}] } else { set center_low [expr {min($center_low, [$box yMin])}] }
  } else {
    if {[$core yMax] - [$box yMax] < $edge_gap} { set north_low [expr {min($north_low, [$box yMin])}] } else { set center_high [expr {max($center_high, [$box yMax])}] }
  }
}
set tap_x [expr {([$core xMin] + [$core xMax]) / 2}]
set tap_south_y [expr {($south_top + $center_low) / 2}]
set tap_north_y [expr {($center_high + $north_low) / 2}]
puts "FLOW clock_taps_um x [ord::dbu_to_microns $tap_x] south [ord::dbu_to_microns $tap_south_y] north [ord::dbu_to_microns $tap_north_y]"

proc blocked {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

proc add_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.48]
  set row [ord::microns_to_dbu 3.78]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# SINKS
# The SRAM clock pins leave the net before the tree is built and are hung on it afterwards, earlier than the registers.
set clock_net [port_net clk]
set tap_south_net [odb::dbNet_create $block clock_tap_south]
set tap_north_net [odb::dbNet_create $block clock_tap_north]
foreach net [list $tap_south_net $tap_north_net] { $net setSigType CLOCK }
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
    continue
  }
  set box [$inst getBBox]
  $iterm disconnect
  $iterm connect [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? $tap_south_net : $tap_north_net}]
}

# TRUNK
# Buffers run north from the clock pin, east through band 1 to its tap, and north across the centre rows to band 0's tap.
# Points that fall on an SRAM or its keep-out are skipped, so the centre rows are crossed by one wire.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {[$core xMin] + [ord::microns_to_dbu 10.0]}]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set corners [list [list $start_x $start_y] [list $start_x $tap_south_y] [list $tap_x $tap_south_y] [list $tap_x $tap_north_y]]
set step [ord::microns_to_dbu $trunk_step]

proc trunk_points {corners step} {
  set points {}
  set carry 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set at $carry} {$at < $length} {incr at $step} {
      set x [expr {$x0 + ($x1 > $x0 ? $at : ($x1 < $x0 ? -$at : 0))}]
      set y [expr {$y0 + ($y1 > $y0 ? $at : ($y1 < $y0 ? -$at : 0))}]
      if {![blocked $x $y]} { lappend points [list $x $y] }
    }
    set carry [expr {$at - $length}]
  }
  return $points
}

set south_leg [trunk_points [lrange $corners 0 2] $step]
set north_leg [trunk_points [lrange $corners 2 3] $step]
set input $clock_net
set index 0
foreach point [concat $south_leg [list [lindex $corners 2]]] {
  set output [odb::dbNet_create $block clock_trunk_$index]
  $output setSigType CLOCK
  add_buffer clock_trunk_buffer_$index $trunk_master {*}$point $input $output
  set input $output
  incr index
}
set junction $input
add_buffer clock_tap_south_buffer $trunk_master {*}[lindex $corners 2] $junction $tap_south_net
foreach point [lrange $north_leg 1 end] {
  set output [odb::dbNet_create $block clock_trunk_$index]
  $output setSigType CLOCK
  add_buffer clock_trunk_buffer_$index $trunk_master {*}$point $input $output
  set input $output
  incr index
}
add_buffer clock_tap_north_buffer $trunk_master {*}[lindex $corners 3] $input $tap_north_net
puts "FLOW clock_trunk_buffers [expr {$index + 2}]"
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_t* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# TREE
# Each tap net, hclk, tck and every net behind a clock gate or the TAP's inverter gets its own tree.
set clock_nets [list clock_tap_south clock_tap_north [[port_net hclk] getName] [[port_net tck] getName]]
set inverters {}
foreach root [list $tap_south_net $tap_north_net [port_net tck]] {
  foreach iterm [$root getITerms] {
    set master [[$iterm getInst] getMaster]
    switch -glob [$master getName] {
      sg13g2_slgcp_* { lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName] }
      sg13g2_inv_* {
        set inverted [[[$iterm getInst] findITerm Y] getNet]
        lappend clock_nets [$inverted getName]
        lappend inverters [list [$iterm getInst] [$root getName] [lmap load [$inverted getITerms] { if {[$load isInputSignal]} { [$load getInst] getName } else continue }]]
      }
    }
  }
}
puts "FLOW clock_nets [llength $clock_nets]"
# Left to choose from the list, the tree builder took sg13g2_buf_16 at every level (3,126 buffers, 0.142 mm2)
# and added 949 dummy loads to balance levels, which put the routed block at 54.4% utilization against the
# specification's 53% (release 1.0). Level and leaf buffers of sg13g2_buf_8 and no dummy loads took 1.2 points
# off every stage in run 12, for 0.13 ns more clk insertion (2.890 ns of 3.0 once routed).
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf sg13g2_buf_16 -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -balance_levels -apply_ndr none -repair_clock_nets \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 -dont_use_dummy_load
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HALVES
# Band 0's tap comes later by the northern leg, so delay cells go in front of band 1's tap until the halves agree.
proc half_means {} {
  set sums {0.0 0.0}
  set counts {0 0}
  set middle $::middle
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13* [get_property $inst ref_name]]} continue
    set box [[sta::sta_to_db_inst $inst] getBBox]
    set half [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? 0 : 1}]
    lset sums $half [expr {[lindex $sums $half] + [get_property $pin arrival_max_rise]}]
    lset counts $half [expr {[lindex $counts $half] + 1}]
  }
  return [list [expr {[lindex $sums 0] / max(1, [lindex $counts 0])}] [expr {[lindex $sums 1] / max(1, [lindex $counts 1])}]]
}

proc balance_halves {pass} {
  global block half_tolerance
  set tap_box [[$block findInst clock_tap_south_buffer] getBBox]
  set tap_location [list [ord::dbu_to_microns [$tap_box xMin]] [ord::dbu_to_microns [expr {[$tap_box yMin] + [ord::microns_to_dbu 8.0]}]]]
  for {set round 0} {$round < 16} {incr round} {
    lassign [half_means] south north
    puts "FLOW clock_halves $pass round $round south_mean_ns [format %.3f $south] north_mean_ns [format %.3f $north]"
    set lag [expr {$north - $south}]
    if {$lag < $half_tolerance} break
    set master [expr {$lag > 0.4 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
    insert_buffer -buffer_cell $master -net [[[[$block findInst clock_tap_south_buffer] findITerm A] getNet] getName] \
      -load_pins [get_pins clock_tap_south_buffer/A] -location $tap_location -buffer_name clock_tap_delay_${pass}_$round
    estimate_parasitics -placement
  }
}
balance_halves tree

foreach clock {clk hclk tck} {
  lassign [clock_arrivals $clock] low mean high count
  puts "FLOW tree clock $clock sinks $count insertion_ns [format %.3f $high] mean_ns [format %.3f $mean] skew_ns [format %.3f [expr {$high - $low}]]"
}
foreach pin {clock_trunk_buffer_0/A clock_tap_south_buffer/A clock_tap_south_buffer/X clock_tap_north_buffer/X} {
  puts "FLOW tree $pin arrival_ns [format %.3f [get_property [get_pins $pin] arrival_max_rise]]"
}
write_db $build/4_1_tree.odb

# EARLY BRANCHES
# Each SRAM takes its clock from its half's tap through a driver near the tap and a chain near its pins,
# lengthened until its pins lead the register mean by the planned amount. The TAP's inverted branch is
# hung on the tck port the same way and lengthened to the tck register mean, since its registers sit at
# the far end of the die from the rest of the TAP.
proc pin_arrival {pins} {
  set latest 0.0
  foreach pin $pins { set latest [expr {max($latest, min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]))}] }
  return $latest
}

proc hang_branch {name inst pins source feed_location location} {
  global block
  set feed [odb::dbNet_create $block ${name}_feed_net]
  set last [odb::dbNet_create $block ${name}_net_0]
  foreach net [list $feed $last] { $net setSigType CLOCK }
  add_buffer ${name}_feed sg13g2_buf_16 {*}$feed_location $source $feed
  add_buffer ${name}_0 sg13g2_buf_8 {*}$location $feed $last
  foreach pin $pins {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $last
  }
  return $last
}

# Delay goes in ahead of the branch's last buffer, so that a delay cell never drives the pins. One that did
# gave the SRAM clock pins a 0.42 ns edge and put them behind the registers once routed.
proc lengthen_branch {name stage inst pins last location gap} {
  global block
  set driver [$block findInst ${name}_0]
  set input [[$driver findITerm A] getNet]
  set next [odb::dbNet_create $block ${name}_net_$stage]
  $next setSigType CLOCK
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $next
  add_buffer ${name}_$stage [delay_master $gap] {*}$location $input $next
  return $last
}

# Each step takes the longest cell whose slow-corner delay at a light load passes the gap by at most 0.04 ns.
# With only the 0.65 ns delay cell and buf_4 (0.17 ns), run 9's branches overshot their targets by up to 0.14 ns.
proc delay_master {gap} {
  foreach {master delay} {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.28} {
    if {$delay <= $gap + 0.04} { return $master }
  }
  return sg13g2_buf_2
}

# GATED BRANCHES
# The tree builder balances each listed net on its own, so the registers behind a clock gate come later than
# the free ones by the gate and the tree below it. A gate whose registers' mean lags the free registers' mean
# takes its clock from an early branch off its half's tap, lengthened until its registers' mean meets the free mean.
# The dummy loads that the tree builder adds (clkload) have no output net and are passed over.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[tree_sinks $output] }
    } else {
      lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}] }
  return [expr {$total / max(1, [llength $pins])}]
}

# Tree buffers left without loads once a gate leaves its leaf net are taken out, up to the first shared one.
proc prune_branch {net} {
  while {$net ne "NULL" && ![llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock_t* [$inst getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
  dict set gates [$inst getName] $sinks
  foreach pin $sinks { dict set gated [get_full_name $pin] 1 }
}
set free_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {![dict exists $gated [get_full_name $pin]]} { lappend free_pins $pin }
}
set free_mean [mean_arrival $free_pins]
puts "FLOW gated_branches gates [dict size $gates] gated_registers [dict size $gated] free_registers [llength $free_pins] free_mean_ns [format %.3f $free_mean]"

set gate_branches {}
set number 0
dict for {name sinks} $gates {
  set lag [expr {[mean_arrival $sinks] - $free_mean}]
  puts "FLOW gate $name registers [llength $sinks] lag_ns [format %.3f $lag]"
  if {$lag <= $gate_window} continue
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set tap [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "south" : "north"}]
  set tap_box [[$block findInst clock_tap_${tap}_buffer] getBBox]
  set location [$inst getLocation]
  set leaf [[$inst findITerm CLK] getNet]
  set last [hang_branch gate_clock_$number $inst CLK [$block findNet clock_tap_$tap] [list [$tap_box xMin] [$tap_box yMax]] $location]
  prune_branch $leaf
  lappend gate_branches [dict create name gate_clock_$number inst $inst pins CLK last $last location $location measure $sinks]
  incr number
}
estimate_parasitics -placement
for {set stage 1} {$stage < 12} {incr stage} {
  set changed 0
  foreach index [lsearch -all $gate_branches *] {
    set branch [lindex $gate_branches $index]
    set gap [expr {$free_mean - [mean_arrival [dict get $branch measure]]}]
    if {$gap <= $gate_window} continue
    dict with branch {
      set last [lengthen_branch $name $stage $inst $pins $last $location $gap]
    }
    lset gate_branches $index $branch
    incr changed
  }
  puts "FLOW gated_branches round $stage lengthened $changed"
  if {!$changed} break
  estimate_parasitics -placement
}
foreach branch $gate_branches {
  puts "FLOW gate_branch [dict get $branch name] [[dict get $branch inst] getName] mean_ns [format %.3f [mean_arrival [dict get $branch measure]]]\
    target_ns [format %.3f $free_mean]"
}

lassign [clock_arrivals clk] low register_mean high count
set sram_target [expr {$register_mean - $sram_lead}]
lassign [clock_arrivals tck] low test_mean high count
puts "FLOW sram_clock_target_ns [format %.3f $sram_target] tck_mean_ns [format %.3f $test_mean]"
set branches {}
set pin_halo_dbu [ord::microns_to_dbu [expr {$pin_halo + 6.0}]]
set number 0
dict for {name pins} $sram_pins {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set tap [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "south" : "north"}]
  set x 0
  set y 0
  foreach pin $pins {
    set pin_box [[$inst findITerm $pin] getBBox]
    set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $pin_halo_dbu : [$box yMax] + $pin_halo_dbu}]
  set tap_box [[$block findInst clock_tap_${tap}_buffer] getBBox]
  set last [hang_branch sram_clock_$number $inst $pins [$block findNet clock_tap_$tap] [list [$tap_box xMax] [$tap_box yMin]] [list $x $y]]
  lappend branches [dict create name sram_clock_$number inst $inst pins $pins last $last location [list $x $y] \
    measure [lmap pin $pins { sta::find_pin $name/$pin }] target $sram_target tap $tap]
  incr number
}
foreach inverter $inverters {
  lassign $inverter inst source loads
  set pin_box [[lindex [[$block findBTerm $source] getBPins] 0] getBBox]
  set location [$inst getLocation]
  set last [hang_branch [$inst getName]_clock $inst A [$block findNet $source] [list [expr {[$core xMin] + [ord::microns_to_dbu 20.0]}] [$pin_box yMin]] $location]
  lappend branches [dict create name [$inst getName]_clock inst $inst pins A last $last location $location \
    measure [lmap load $loads { sta::find_pin $load/CLK }] target $test_mean]
}
estimate_parasitics -placement

# An SRAM far from its tap arrived after its target before any delay went in (lane 1's CU ring in run 9, by
# 0.135 ns, and 0.10 ns late once routed), so such a branch takes its feed from ahead of the tap buffer.
foreach branch $branches {
  if {![dict exists $branch tap]} continue
  set late [expr {[pin_arrival [dict get $branch measure]] - [dict get $branch target]}]
  if {$late <= $sram_window} continue
  set feed [[$block findInst [dict get $branch name]_feed] findITerm A]
  set ahead [[[$block findInst clock_tap_[dict get $branch tap]_buffer] findITerm A] getNet]
  $feed disconnect
  $feed connect $ahead
  puts "FLOW early_branch [dict get $branch name] late_ns [format %.3f $late] fed ahead of the [dict get $branch tap] tap"
}
estimate_parasitics -placement

proc lengthen_branches {first window} {
  global branches
  for {set stage $first} {$stage < $first + 12} {incr stage} {
    set changed 0
    foreach index [lsearch -all $branches *] {
      set branch [lindex $branches $index]
      set gap [expr {[dict get $branch target] - [pin_arrival [dict get $branch measure]]}]
      if {$gap <= $window} continue
      dict with branch {
        set last [lengthen_branch $name $stage $inst $pins $last $location $gap]
      }
      lset branches $index $branch
      incr changed
    }
    puts "FLOW early_branches round $stage lengthened $changed"
    if {!$changed} break
    estimate_parasitics -placement
  }
  foreach branch $branches {
    puts "FLOW early_branch [dict get $branch name] [[dict get $branch inst] getName] arrival_ns [format %.3f [pin_arrival [dict get $branch measure]]]\
      target_ns [format %.3f [dict get $branch target]]"
  }
}
lengthen_branches 1 $sram_window

# FANOUT
# Liberty's fanout limit of 8 holds on clock nets too. The tree builder's roots and the taps with their early
# branches drive more, so their loads are split into groups of at most 8 behind copies of the driver. Every
# load of such a net gains the same stage, and the halves are balanced again after it.
proc split_fanout {net} {
  global block
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] <= 8} { return 0 }
  set driver [driver_of $net]
  set master [expr {$driver eq "NULL" ? "sg13g2_buf_16" : [[[$driver getInst] getMaster] getName]}]
  if {![string match sg13g2_buf_* $master]} { set master sg13g2_buf_16 }
  set loads [lsort -command {apply {{a b} { expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]} }}} $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $members]}]] [ord::dbu_to_microns [expr {$y / [llength $members]}]]]
    set pins [lmap iterm $members { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins $pins -location $location \
      -buffer_name clock_split_${name}_$group -net_name clock_split_${name}_$group
  }
  return $groups
}

set split 0
set clock_ports [lmap port {clk hclk tck} { [port_net $port] getName }]
foreach net [$block getNets] {
  set driver [driver_of $net]
  set tree [expr {$driver ne "NULL" && [string match clk* [[$driver getInst] getName]]}]
  if {[$net getSigType] ne "CLOCK" && !$tree && [$net getName] ni $clock_ports} continue
  set groups [split_fanout $net]
  if {$groups} {
    puts "FLOW clock_fanout_split [$net getName] groups $groups"
    incr split
  }
}
estimate_parasitics -placement
balance_halves split

# The split stages put the registers later and left SRAMs up to 0.11 ns ahead of their window once routed
# (run 9), so the SRAM branches are lengthened again to the new register mean.
lassign [clock_arrivals clk] low register_mean high count
set branches [lmap branch $branches {
  if {![dict exists $branch tap]} continue
  dict set branch target [expr {$register_mean - $sram_lead}]
}]
puts "FLOW sram_clock_target_ns [format %.3f [expr {$register_mean - $sram_lead}]] after the split"
lengthen_branches 20 $sram_final_window

# The shortest step is about 0.14 ns, so a branch still more than 0.03 ns ahead of its target gets a buf_4
# for its last buffer, unless that puts it more than 0.04 ns behind.
foreach branch $branches {
  set gap [expr {[dict get $branch target] - [pin_arrival [dict get $branch measure]]}]
  if {$gap <= 0.03} continue
  set driver [$block findInst [dict get $branch name]_0]
  set previous [$driver getMaster]
  $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
  set trimmed [expr {[dict get $branch target] - [pin_arrival [dict get $branch measure]]}]
  if {$trimmed < -0.04} { $driver swapMaster $previous }
  puts "FLOW early_branch [dict get $branch name] trim gap_ns [format %.3f $gap] to [format %.3f $trimmed] kept [expr {$trimmed >= -0.04}]"
}
estimate_parasitics -placement

# TEST AND BUS CLOCKS
# In shift every clock runs in phase from the tester, and the paths between clk, hclk and tck then carry hold.
# hclk's and tck's trees are short, so delay goes in at their ports until their register means reach clk's.
lassign [clock_arrivals clk] low core_mean high count
foreach clock {hclk tck} {
  set port [port_net $clock]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {max([$core xMin], min([$core xMax] - [ord::microns_to_dbu 10.0], [$pin_box xMin]))}]]
  set y [ord::dbu_to_microns [expr {max([$core yMin], min([$core yMax] - [ord::microns_to_dbu 10.0], [$pin_box yMin]))}]]
  # A delay cell's delay follows its load, so each stage tries the longest cell first and takes it out
  # again if the register mean then passes clk's. One that stayed put tck's insertion at 3.4 ns.
  # The target stops short of clk's mean where the domain's latest register would pass the insertion limit.
  for {set stage 0} {$stage < 16} {incr stage} {
    lassign [clock_arrivals $clock] low mean high count
    set target [expr {min($core_mean, $insertion_limit - ($high - $mean))}]
    puts "FLOW clock_balance $clock stage $stage mean_ns [format %.3f $mean] target_ns [format %.3f $target] clk_mean_ns [format %.3f $core_mean]"
    if {$target - $mean < $half_tolerance} break
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8} {
      set name ${clock}_delay_$stage
      insert_buffer -buffer_cell $master -net [[port_net $clock] getName] -location [list $x $y] \
        -buffer_name $name -net_name $name
      estimate_parasitics -placement
      lassign [clock_arrivals $clock] low later high count
      if {$later <= $target + $half_tolerance || $master eq "sg13g2_buf_8"} break
      set inst [[lindex [lmap iterm [[port_net $clock] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getInst]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect [port_net $clock]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      estimate_parasitics -placement
    }
  }
}

detailed_placement
puts "FLOW cts_tree_s [expr {[clock seconds] - $started}]"

# REPAIR AFTER THE TREE
# The port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_figures 4_1_tree
repair_design
# The margin stands in for the repair on global routes, which took over half an hour at this size.
repair_timing -setup -setup_margin $routing_margin -repair_tns 20 -sequence "unbuffer,sizeup,swap,buffer,clone"
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} { lappend chained [$inst getName] }
}
puts "FLOW chained_repair_buffers [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $routing_margin -repair_tns 20 -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8
detailed_placement
check_placement -verbose
global_connect
puts "FLOW cts_s [expr {[clock seconds] - $started}]"

estimate_parasitics -placement
write_db $build/4_cts.odb
report_figures 4_cts
exec openroad -no_init -no_splash -exit $flow_dir/shift_hold.tcl >@ stdout 2>@ stderr
