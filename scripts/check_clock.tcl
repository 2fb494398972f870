source scripts/check_common.tcl
source flow/extract.tcl

read_kit
read_db $::env(CHECK_ODB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set max_insertion 3.0
set max_skew 0.6
set sram_advance 0.35
set sram_tolerance 0.1

# TREE
# A database from before the tree can be judged on a tree built here with stock settings (CHECK_TREE=estimate).
proc widest_clock_net {} {
  set widest 0
  foreach net [sta::find_all_clk_nets] {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  }
  return $widest
}
set widest [widest_clock_net]
if {$widest > 64 && [info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE) eq "estimate"} {
  note "no clock tree in the database (a clock net has $widest loads), so one is built here with stock settings"
  set_dont_use $dont_use
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100
  set widest [widest_clock_net]
}
figure clock_net_max_loads $widest
if {$widest > 64} {
  verdict 0 "a clock tree in the database (a clock net has $widest loads)"
  puts DONE
  exit
}

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef -corner slow $::env(CHECK_SPEF)
  note "parasitics from $::env(CHECK_SPEF)"
} elseif {[routed]} {
  extract_routed $::env(CHECK_ODB) build/checks/[file rootname [file tail $::env(CHECK_ODB)]].spef
  note "parasitics extracted from the routing"
} else {
  estimate_parasitics -placement
  note "parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# A heavy load on one leaf of the tree shows that the check catches skew (CHECK_FAULT=skew).
if {$fault eq "skew"} {
  set victim [get_nets -of_objects [lindex [all_registers -clock_pins -clock hclk] 10]]
  set_load 5.0 $victim
  note "fault: 5 pF on [get_full_name $victim]"
}

# REGISTERS
# Late arrivals at each clock pin; with both corners loaded the later one is the slow corner's. A pin behind
# an inverted clock sees its rising edge half a period after its falling edge, and that half period is taken
# off, so that every figure is an insertion delay.
proc latency {pin clock} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  expr {$rise > $fall ? $rise - [get_property $clock period] / 2 : $rise}
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  dict lappend arrivals [get_property $clocks name] [latency $pin $clocks]
}
dict for {clock values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set latest [tcl::mathfunc::max {*}$values]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$values]}]
  dict set means $clock $mean
  figure clock_${clock}_registers [llength $values]
  figure clock_${clock}_mean_ns [format %.3f $mean]
  figure clock_${clock}_insertion_ns [format %.3f $latest]
  figure clock_${clock}_skew_ns [format %.3f $skew]
  verdict [expr {$latest <= $max_insertion}] "$clock insertion delay [format %.3f $latest] ns, at most $max_insertion ns"
  verdict [expr {$skew <= $max_skew}] "$clock register skew [format %.3f $skew] ns, at most $max_skew ns"
}
verdict [dict exists $arrivals clk] "clk registers found"

# SRAMS
# Each macro clock pin against the mean of the clk registers, outside the register skew.
set offsets {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      if {[string match *CLK [get_full_name $pin]]} { note "[get_full_name $pin] has no clock" }
      continue
    }
    set clock [lindex $clocks 0]
    set offset [expr {[latency $pin $clock] - [dict get $means [get_property $clock name]]}]
    lappend offsets $offset
    if {abs($offset + $sram_advance) > $sram_tolerance} {
      verdict 0 "[get_full_name $pin] [format %+.3f $offset] ns from the register mean"
    }
  }
}
figure sram_clock_pins [llength $offsets]
figure sram_clock_offset_min_ns [format %.3f [tcl::mathfunc::min {*}$offsets]]
figure sram_clock_offset_max_ns [format %.3f [tcl::mathfunc::max {*}$offsets]]
verdict [expr {[llength [lmap offset $offsets { if {abs($offset + $sram_advance) > $sram_tolerance} { set offset } else continue }]] == 0}] \
  "SRAM clock pins [format %.3f [tcl::mathfunc::min {*}$offsets]] to [format %.3f [tcl::mathfunc::max {*}$offsets]] ns from the register mean, within $sram_tolerance ns of -$sram_advance ns"
puts DONE
