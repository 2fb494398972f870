source scripts/check_common.tcl

# CORNER
# check_ir runs this script at the typical corner, where sign-off judges power, and then at the slow corner,
# where the specification states the drop. CHECK_PREFIX names the second run's figures; CHECK_SUPPLY is the
# corner's supply, of which the drop is taken as a share.
set corner $::env(CHECK_CORNER)
set prefix $::env(CHECK_PREFIX)
set scene [lindex [split $corner _] 0]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters { read_lef $sram_views/lef/$master.lef }
define_corners $scene
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters { read_liberty $sram_views/lib/${master}_$corner.lib }
read_db $::env(CHECK_ODB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set supply $::env(CHECK_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply -corner $scene
note "corner $corner, supply $supply V"
set limit_pct 2.0
set margin 1.25
set runs {workload bist_all}
set output $::env(CHECK_OUTPUT)

# SOURCES
# The grid is fed only at the block pins of each rail, which the flow puts on TopMetal1 at the supply taps.
# CHECK_FAULT=one_tap keeps only the first of them, so that the tap count fails and the drop rises.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set pins [expr {$bterm eq "NULL" ? {} : [$bterm getBPins]}]
  if {$fault eq "one_tap"} {
    foreach pin [lrange $pins 1 end] { odb::dbBPin_destroy $pin }
    set pins [lrange $pins 0 0]
  }
  set places [lmap pin $pins { format "%.1f,%.1f" {*}[center [$pin getBBox]] }]
  note "$net fed at [llength $pins] pins: $places"
  set boxes [lmap pin $pins { set box [$pin getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  dict set taps $net [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $boxes]]
  verdict [expr {[llength $pins] == 5}] "$net has five supply taps"
}

# PARASITICS
# The slow corner reads sign-off's slow extraction; a routed database without it fails.
if {$prefix ne "" && $::env(CHECK_SPEF) eq "" && [routed]} {
  verdict 0 "no slow extraction for the routed database"
  puts DONE
  exit
}
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  note "parasitics from $::env(CHECK_SPEF)"
} elseif {[routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  note "parasitics extracted from the routing"
} else {
  estimate_parasitics -placement
  note "parasitics estimated from placement"
}

# POWER OF EACH RUN
# Nearly every pin must take its activity from the run; the timer propagates the rest.
set scope power_dump/bench/dut
foreach run $runs {
  read_saif -scope $scope $::env(CHECK_SAIF_$run)
  set annotated 0
  set pins [get_pins -hierarchical *]
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 2] eq "saif"} { incr annotated }
  }
  set coverage [expr {100.0 * $annotated / [llength $pins]}]
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  dict set power $run $total
  figure ${prefix}power_${run}_mw [format %.2f [expr {1e3 * $total}]]
  figure ${prefix}activity_${run}_annotated_pct [format %.1f $coverage]
  verdict [expr {$coverage >= 90.0}] "$scene $run activity on [format %.1f $coverage]% of the pins"
}

# REFERENCE POWER
# Sign-off counts the whole workload run, in which lane 0's engines are clocked more often than in this
# check's window. The larger of the two decode powers is taken, and the BIST run is raised by the same ratio.
# At the slow corner, where sign-off gives no power, both are raised by the typical corner's ratio (CHECK_RATIO).
set decode [dict get $power workload]
if {[info exists ::env(CHECK_RATIO)] && $::env(CHECK_RATIO) ne ""} {
  set reference [expr {$::env(CHECK_RATIO) * $decode}]
  note "decode power [format %.2f [expr {1e3 * $decode}]] mW here, raised by the typical corner's ratio $::env(CHECK_RATIO)"
} elseif {$::env(CHECK_SIGNOFF_MW) ne ""} {
  set signoff [expr {1e-3 * $::env(CHECK_SIGNOFF_MW)}]
  set reference [expr {max($decode, $signoff)}]
  note "decode power [format %.2f [expr {1e3 * $decode}]] mW here, [format %.2f [expr {1e3 * $signoff}]] mW at sign-off"
} else {
  set reference $decode
  note "no sign-off power, the decode power of this check is taken alone"
}
set ratio [expr {$reference / $decode}]
dict set target workload $reference
dict set target bist_all [expr {$ratio * [dict get $power bist_all]}]
set peak [tcl::mathfunc::max {*}[dict values $target]]
figure ${prefix}power_reference_mw [format %.2f [expr {1e3 * $reference}]]
figure ${prefix}power_peak_mw [format %.2f [expr {1e3 * $peak}]]

# DROP
# Static drop is linear in the currents, so each analysis runs at the run's own power and its drop is scaled:
# the workload's distribution to 1.25 times the peak power, the BIST run's to 1.25 times its own raised power.
proc worst_drop {file net} {
  global supply
  set handle [open $file]
  if {[gets $handle] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "unknown header in $file" }
  set worst 0.0
  set where {}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} { error "unread line in $file: $line" }
    set voltage [lindex $fields 5]
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    if {$drop > $worst} { lassign [list $drop [lrange $fields 0 4]] worst where }
  }
  close $handle
  return [list $worst $where]
}

# TAP CURRENTS
# PDNSim reports no current per source, so the split is read from its own solution. The SPICE deck of the
# same grid names the source nodes and holds the sinks, and the EM report gives every resistor's current.
# The EM currents carry no sign. With sinks alone no node lies beyond the source voltage, so every resistor at
# a source node carries current away from it (towards it on VSS) and the magnitudes add up.
proc read_deck {file boxes} {
  set handle [open $file]
  set sinks 0.0
  set sources {}
  set ended 0
  while {[gets $handle line] >= 0} {
    switch -- [string index $line 0] {
      R - * - "" { continue }
      I {
        if {![regexp {^I\S+ \S+ 0 DC (\S+)$} $line -> value] || ![string is double -strict $value]} {
          error "unread sink in $file: $line"
        }
        set sinks [expr {$sinks + $value}]
      }
      V {
        if {![regexp {^V\S+ Node_(\S+)_(-?\d+)_(-?\d+) 0 DC \S+$} $line -> layer x y]} {
          error "unread source in $file: $line"
        }
        set inside [lmap box $boxes { lassign $box x0 y0 x1 y1; expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} }]
        set tap [lsearch -exact $inside 1]
        if {$tap < 0} { error "source node outside every supply pin in $file: $line" }
        dict set sources "$layer,$x,$y" $tap
      }
      . { if {$line eq ".END"} { set ended 1 } }
      default { error "unread line in $file: $line" }
    }
  }
  close $handle
  if {!$ended} { error "$file ends before .END" }
  if {[dict size $sources] == 0 || $sinks <= 0.0} { error "no sources or no sinks in $file" }
  return [list $sources $sinks]
}

proc tap_currents {file sources count dbu} {
  set currents [lrepeat $count 0.0]
  set handle [open $file]
  set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
  if {[gets $handle] ne $header} { error "unknown header in $file" }
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} { error "unread line in $file: $line" }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    set node0 "$layer0,[expr {round($x0 * $dbu)}],[expr {round($y0 * $dbu)}]"
    set node1 "$layer1,[expr {round($x1 * $dbu)}],[expr {round($y1 * $dbu)}]"
    set at0 [dict exists $sources $node0]
    set at1 [dict exists $sources $node1]
    if {$at0 == $at1} { continue }
    set tap [dict get $sources [expr {$at0 ? $node0 : $node1}]]
    lset currents $tap [expr {[lindex $currents $tap] + $current}]
  }
  close $handle
  if {[tcl::mathop::+ {*}$currents] <= 0.0} { error "no current at the source nodes in $file" }
  return $currents
}

proc tap_name {box middle} {
  lassign $box x0 y0 x1 y1
  format "%s %.1f" [expr {$y0 + $y1 > 2 * $middle ? "north" : "south"}] [um [expr {($x0 + $x1) / 2}]]
}

# DROP AND SPLIT
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach run $runs {
  read_saif -scope $scope $::env(CHECK_SAIF_$run)
  set scale [expr {$margin * ($run eq "workload" ? $peak : [dict get $target $run]) / [dict get $power $run]}]
  foreach net {VDD VSS} {
    set file $output/$prefix$run.$net.csv
    set deck $output/$prefix$run.$net.sp
    set em $output/$prefix$run.$net.em
    file delete $file $deck $em
    analyze_power_grid -net $net -corner $scene -voltage_file $file -enable_em -em_outfile $em
    write_pg_spice -net $net -corner $scene $deck
    lassign [worst_drop $file $net] drop where
    set pct [expr {100 * $scale * $drop / $supply}]
    figure ${prefix}ir_${run}_${net}_mv [format %.1f [expr {1e3 * $drop}]]
    figure ${prefix}ir_${run}_${net}_scaled_pct [format %.2f $pct]
    verdict [expr {$pct <= $limit_pct}] \
      "$scene $run $net drop [format %.1f [expr {1e3 * $drop}]] mV, [format %.2f $pct]% at [format %.2f $scale] times its power, worst at [join $where { }]"

    # CHECK_FAULT=cut_deck cuts the deck in half, so that the split must fail.
    if {$fault eq "cut_deck"} {
      set handle [open $deck r+]
      chan truncate $handle [expr {[file size $deck] / 2}]
      close $handle
      note "fault: $deck cut to half its size"
    }
    set boxes [dict get $taps $net]
    lassign [read_deck $deck $boxes] sources sinks
    set currents [tap_currents $em $sources [llength $boxes] $dbu]
    set sum [tcl::mathop::+ {*}$currents]
    set rail [expr {[dict get $power $run] / $supply}]
    puts "tap split, $scene $run $net, scaled by [format %.2f $scale]"
    puts [format "  %-14s %10s %8s %12s" tap mA share% "scaled mA"]
    foreach box $boxes current $currents {
      puts [format "  %-14s %10.2f %8.1f %12.2f" [tap_name $box $middle] [expr {1e3 * $current}] [expr {100 * $current / $sum}] \
              [expr {1e3 * $scale * $current}]]
    }
    puts [format "  %-14s %10.2f %8.1f %12.2f" total [expr {1e3 * $sum}] 100.0 [expr {1e3 * $scale * $sum}]]
    set largest [tcl::mathfunc::max {*}$currents]
    figure ${prefix}tap_${run}_${net}_largest_pct [format %.1f [expr {100 * $largest / $sum}]]
    figure ${prefix}tap_${run}_${net}_largest_scaled_ma [format %.2f [expr {1e3 * $scale * $largest}]]
    verdict [expr {abs($sum - $sinks) <= 0.01 * $sinks}] \
      [format "$scene %s %s taps deliver %.2f mA of the %.2f mA in the sinks" $run $net [expr {1e3 * $sum}] [expr {1e3 * $sinks}]]
    verdict [expr {abs($sinks - $rail) <= 0.01 * $rail}] \
      [format "$scene %s %s sinks draw %.2f mA, the power gives %.2f mA" $run $net [expr {1e3 * $sinks}] [expr {1e3 * $rail}]]
  }
}
puts DONE
