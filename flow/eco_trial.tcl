# Trial metal-only change on a routed database, not released: one spare NAND2 and one spare flip-flop of the
# island nearest an AHB-Lite slave register are wired into that register's input in Metal1 to TopMetal1, with
# every cell left where it is. The register then takes NAND(d, d one hclk cycle earlier) in place of d: a change
# of function of the size that a late fix brings, made only to show that the spares can be reached and routed
# and that the frozen check can judge the result (signoff/eco_trial.toml).
#
# Steps, as 'signoff help closing' gives them for a metal-only change: global_route -start_incremental, the
# spares reconnected, odb::dbWire_destroy on each touched net, global_route -end_incremental, detailed_route.
# No cell is added, moved, resized or removed, so antenna repair by diodes is not run; check_antennas reports.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/extract.tcl

set start_db $::env(TRIAL_START)
set target_name $::env(TRIAL_REGISTER)
set ::clock_tree_built 1
read_stage $start_db
set block [ord::get_db_block]
set started [clock seconds]

proc um {value} { ord::dbu_to_microns $value }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# TARGET AND SPARES
set target [$block findInst $target_name]
if {$target eq "NULL"} { error "eco_trial: no register $target_name" }
set d_net [[$target findITerm D] getNet]
set clock_net [[$target findITerm CLK] getNet]
set reset_net [[$target findITerm RESET_B] getNet]
foreach {pin net} [list D $d_net CLK $clock_net RESET_B $reset_net] {
  if {$net eq "NULL"} { error "eco_trial: $target_name/$pin has no net" }
}
lassign [centre $target] tx ty
set best {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop$} [$inst getName] -> island]} continue
  lassign [centre $inst] x y
  set gap [expr {abs($x - $tx) + abs($y - $ty)}]
  if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $island] }
}
if {$best eq ""} { error "eco_trial: no spare flip-flop in the database" }
lassign $best gap island
set flop [$block findInst spare_${island}_flop]
set nand [$block findInst spare_${island}_nand_0]
if {$nand eq "NULL"} { error "eco_trial: island $island has no spare_${island}_nand_0" }
puts "TRIAL register $target_name island $island distance_um [format %.1f [um $gap]] flop [$flop getName] nand [$nand getName]"

# Every cell's master and place, to show afterwards that none changed.
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set before [snapshot $block]

# CHANGE
# The spares' dont_touch comes off for the two cells that are used. The nets that lose or gain a pin are
# collected, with the island's tie nets, whose pins the spares leave.
set touched {}
proc touch {net} { if {$net ne "NULL"} { dict set ::touched [$net getName] $net } }
unset_dont_touch [get_cells [list [$flop getName] [$nand getName]]]
foreach inst [list $flop $nand] { $inst setDoNotTouch 0 }
foreach inst [list $flop $nand] {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
foreach net [list $d_net $clock_net $reset_net] { touch $net }

global_route -start_incremental
set q_net [odb::dbNet_create $block trial_spare_q]
set y_net [odb::dbNet_create $block trial_spare_y]
foreach {inst pin net} [list $flop D $d_net $flop CLK $clock_net $flop RESET_B $reset_net $flop Q $q_net \
                            $nand A $d_net $nand B $q_net $nand Y $y_net] {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $net setDoNotTouch 0
  $iterm connect $net
}
[$target findITerm D] disconnect
$y_net setDoNotTouch 0
[$target findITerm D] connect $y_net
touch $q_net
touch $y_net
puts "TRIAL [$flop getName] D=[$d_net getName] CLK=[$clock_net getName] RESET_B=[$reset_net getName] Q=[$q_net getName]"
puts "TRIAL [$nand getName] A=[$d_net getName] B=[$q_net getName] Y=[$y_net getName] -> $target_name/D"

# The router joins SRAM pins and ports, which lie off its grid, with short jogs that it can't read back from a
# database (DRT-1010, non-orthogonal wire), so those nets are routed afresh too, as in the ECO stage.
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
puts "TRIAL touched_nets [dict size $touched]"
global_route -end_incremental -congestion_report_file $build/reports/trial_congestion.rpt -allow_congestion
set_thread_count $route_threads
detailed_route -output_drc $build/reports/trial_drc.rpt -verbose 1
puts "TRIAL route_s [expr {[clock seconds] - $started}]"

# BASE LAYERS
# Every cell, fill included, must have its master, place and orientation of the start database.
set after [snapshot $block]
set changed 0
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    incr changed
    if {$changed <= 10} { puts "TRIAL cell changed: $name $state -> [expr {[dict exists $after $name] ? [dict get $after $name] : {removed}}]" }
  }
}
dict for {name state} $after { if {![dict exists $before $name]} { puts "TRIAL cell added: $name $state" } }
puts "TRIAL cells_changed $changed cells_before [dict size $before] cells_after [dict size $after]"
set markers 0
set handle [open $build/reports/trial_drc.rpt]
while {[gets $handle line] >= 0} { if {[string match "violation type*" $line]} { incr markers } }
close $handle
puts "TRIAL router_violations $markers"
puts "TRIAL antenna_violations [check_antennas -report_file $build/reports/trial_antennas.rpt]"

# TRIAL DATABASE AND GDS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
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

# TIMING OF THE CHANGED PATHS
# On the trial's own extraction, at the slow and fast corners, through the new NAND.
extract_routed $build/6_final.odb $build/6_final.spef
foreach {kind flag} {setup -max hold -min} {
  set path [lindex [find_timing_paths -through [get_pins [$nand getName]/Y] -path_delay [string range $flag 1 end] -group_path_count 1] 0]
  puts "TRIAL ${kind}_slack_through_nand_ns [format %.3f [get_property $path slack]]"
}
puts "TRIAL done_s [expr {[clock seconds] - $started}]"
