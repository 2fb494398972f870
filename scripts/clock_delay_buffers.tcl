# Measured delay of each later-clock buffer that the ECO stage put on capturing registers (eco_clock_delay_*
# and eco2_clock_delay_*), on a finished database with a sign-off SPEF at one corner, against the 0.10 ns
# that flow/eco.tcl assumes.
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
# Pin properties crash until the timing graph is built.
report_wns -digits 3

set buffers [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  if {[string match eco*_clock_delay_* [$inst getName]]} { $inst getName } else continue }]]
if {![llength $buffers]} { puts "FAIL no eco*_clock_delay_* buffer in $database"; exit 1 }

set delays {}
foreach name $buffers {
  set input [get_pins $name/A]
  set output [get_pins $name/X]
  set rise [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  set fall [expr {[get_property $output arrival_max_fall] - [get_property $input arrival_max_fall]}]
  set sinks [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  lappend delays $rise
  puts "buffer $name sinks $sinks rise_ns [format %.3f $rise] fall_ns [format %.3f $fall]"
}
set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
puts "buffers [llength $delays] corner $corner rise_ns min [format %.3f [tcl::mathfunc::min {*}$delays]]\
  mean [format %.3f $mean] max [format %.3f [tcl::mathfunc::max {*}$delays]] assumed 0.100"
