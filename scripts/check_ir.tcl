source scripts/check_common.tcl

# TYPICAL CORNER
# Drop is judged at the typical corner, as sign-off judges power.
set corner $::env(CHECK_CORNER)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters { read_lef $sram_views/lef/$master.lef }
define_corners typ
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters { read_liberty $sram_views/lib/${master}_$corner.lib }
read_db $::env(CHECK_ODB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set supply 1.2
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
  verdict [expr {[llength $pins] == 5}] "$net has five supply taps"
}

# PARASITICS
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
  figure power_${run}_mw [format %.2f [expr {1e3 * $total}]]
  figure activity_${run}_annotated_pct [format %.1f $coverage]
  verdict [expr {$coverage >= 90.0}] "$run activity on [format %.1f $coverage]% of the pins"
}

# REFERENCE POWER
# Sign-off counts the whole workload run, in which lane 0's engines are clocked more often than in this
# check's window. The larger of the two decode powers is taken, and the BIST run is raised by the same ratio.
set decode [dict get $power workload]
if {$::env(CHECK_SIGNOFF_MW) ne ""} {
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
figure power_reference_mw [format %.2f [expr {1e3 * $reference}]]
figure power_peak_mw [format %.2f [expr {1e3 * $peak}]]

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

foreach run $runs {
  read_saif -scope $scope $::env(CHECK_SAIF_$run)
  set scale [expr {$margin * ($run eq "workload" ? $peak : [dict get $target $run]) / [dict get $power $run]}]
  foreach net {VDD VSS} {
    set file $output/$run.$net.csv
    file delete $file
    analyze_power_grid -net $net -corner typ -voltage_file $file
    lassign [worst_drop $file $net] drop where
    set pct [expr {100 * $scale * $drop / $supply}]
    figure ir_${run}_${net}_mv [format %.1f [expr {1e3 * $drop}]]
    figure ir_${run}_${net}_scaled_pct [format %.2f $pct]
    verdict [expr {$pct <= $limit_pct}] \
      "$run $net drop [format %.1f [expr {1e3 * $drop}]] mV, [format %.2f $pct]% at [format %.2f $scale] times its power, worst at [join $where { }]"
  }
}
puts DONE
