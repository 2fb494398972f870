# Setup repair on the routed database, in a session of its own, for the detailed route stage.
#
# The detailed route stage keeps the router's wires in memory, so that only touched nets are routed again.
# Its repair, though, read its changed nets from routes that missed pins (EST-0026), and in run 13 it found
# only -0.216 to -0.197 ns, where the same moves on the same database read from disk found +0.039 ns
# (runs/utilization.rst). So the moves are chosen here, on the routed database read from disk and its
# extraction, and the detailed route stage applies them to the database in memory and routes the touched
# nets again. Moves are sizing and pin swaps only: a buffer move on routed wires can stop the repair
# (RSZ-0074).
#
# In:  ROUTE_EDITS_ODB    routed database
#      ROUTE_EDITS_SPEF   its extraction at nominal capacitance (each corner reads a scaled copy)
#      ROUTE_EDITS_FEEDS  file of clock feed moves, Tcl lists {INSTANCE NET} one a line (may be empty)
# Out: ROUTE_EDITS_OUT    Tcl lists, one a line, {master INSTANCE MASTER} and {pin INSTANCE PIN NET}, then
#                          {slack WNS TNS}; names keep their escapes
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/figures.tcl

foreach key {ROUTE_EDITS_ODB ROUTE_EDITS_SPEF ROUTE_EDITS_FEEDS ROUTE_EDITS_OUT} {
  if {![info exists ::env($key)]} { error "route_edits.tcl: $key is not set" }
}
set ::clock_tree_built 1
read_stage $::env(ROUTE_EDITS_ODB)
set block [ord::get_db_block]
set spef $::env(ROUTE_EDITS_SPEF)
dict for {corner factor} $cap_scale {
  set scaled [file rootname $spef]_$corner.spef
  if {![file exists $scaled]} { error "route_edits.tcl: $scaled is missing" }
  read_spef -corner $corner $scaled
}

# The clock feed moves that the detailed route stage chose on the same extraction.
set handle [open $::env(ROUTE_EDITS_FEEDS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line inst_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} { error "route_edits.tcl: no feed $inst_name or net $net_name" }
  set iterm [$inst findITerm A]
  $iterm disconnect
  $iterm connect $net
}
close $handle

proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
}
set before {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [pin_nets $inst]]
}
report_figures 5_route_edits_before

remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap" -setup_margin 0.05

set edits {}
set sized 0
set rewired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "route_edits.tcl: the repair added $name, which it must not" }
  lassign [dict get $before $name] master pins
  set now_master [[$inst getMaster] getName]
  if {$now_master ne $master} { lappend edits [list master $name $now_master]; incr sized }
  set now_pins [pin_nets $inst]
  if {$now_pins ne $pins} {
    incr rewired
    foreach pair $now_pins old $pins {
      if {$pair ne $old} { lappend edits [list pin $name {*}$pair] }
    }
  }
}
if {[dict size $before] != [llength [lsearch -all -not -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_fill*]]} {
  error "route_edits.tcl: the repair removed cells, which it must not"
}
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
lappend edits [list slack [format %.4f $wns] [format %.4f $tns]]
set handle [open $::env(ROUTE_EDITS_OUT) w]
puts $handle [join $edits "\n"]
close $handle
puts "FLOW route_edits sized $sized rewired $rewired setup_wns_ns [format %.3f $wns] setup_tns_ns [format %.3f $tns]"
