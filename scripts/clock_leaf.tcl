# Clock arrival of each spare flip-flop that a metal-only change wired to a clock leaf, against the other
# registers of its leaf net and of its clock, on a finished database with a sign-off SPEF at one corner.
# Usage: CHECK_ODB=... CHECK_SPEF=... [CHECK_CORNER=slow] openroad -exit scripts/clock_leaf.tcl
source flow/setup.tcl

set database $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
foreach file [list $database $spef] {
  if {![file exists $file]} { puts "FAIL $file is missing"; exit 1 }
}

set ::clock_tree_built 1
read_kit
read_db $database
read_sdc constraints/func.sdc
read_spef -corner $corner $spef
set_propagated_clock [all_clocks]
# Pin properties crash until the timing graph is built.
report_wns -digits 3

# Late arrival of the rising edge, as an insertion delay: a pin behind an inverted clock sees its rising edge
# half a period after its falling edge, and that half period is taken off, as in scripts/check_clock.tcl.
proc arrival {pin} {
  set clock [lindex [get_property $pin clocks] 0]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  expr {$rise > $fall ? $rise - [get_property $clock period] / 2 : $rise}
}

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [string match spare_* [$net getName]]} continue
  lappend flops $inst
}
if {![llength $flops]} { puts "FAIL no spare flip-flop on a clock in $database"; exit 1 }

foreach inst $flops {
  set name [$inst getName]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  set own [arrival [get_pins $name/CLK]]
  set clock [get_property [lindex [get_property [get_pins $name/CLK] clocks] 0] name]
  set on_leaf [lmap pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] { arrival $pin }]
  set on_clock {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend on_clock [arrival $pin]
  }
  puts "leaf $name clock $clock net $leaf corner $corner arrival_ns [format %.3f $own]\
    leaf_sinks [llength $on_leaf] leaf_min_ns [format %.3f [tcl::mathfunc::min {*}$on_leaf]]\
    leaf_max_ns [format %.3f [tcl::mathfunc::max {*}$on_leaf]]"
  puts "clock $clock registers [llength $on_clock] insertion_ns [format %.3f [tcl::mathfunc::max {*}$on_clock]]\
    skew_ns [format %.3f [expr {[tcl::mathfunc::max {*}$on_clock] - [tcl::mathfunc::min {*}$on_clock]}]]"
}
