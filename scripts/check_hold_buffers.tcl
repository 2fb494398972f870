source scripts/check_common.tcl

read_kit
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set limit_pct 8.0
# repair_timing names the buffers and delay cells that it inserts for hold hold1, hold2 and so on.
set pattern hold*
set kinds {sg13g2_buf_* sg13g2_dlygate*}

# Delay cells added under the repair's names show that the check catches too many (CHECK_FAULT=many).
if {$fault eq "many"} {
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  for {set index 0} {$index < 20000} {incr index} { odb::dbInst_create $block $master hold_fault_$index }
  note "fault: 20000 unplaced sg13g2_dlygate4sd3_1 named hold_fault_*"
}

# AREAS
# Cell area as sign-off counts it, with no macro, fill, decap or tap.
set cells 0.0
set held 0.0
set count 0
set masters {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[$master getArea] / 1e6}]
  set cells [expr {$cells + $area}]
  if {![string match $pattern [$inst getName]]} continue
  if {![llength [lmap kind $kinds { if {[string match $kind [$master getName]]} { set kind } else continue }]]} {
    lappend strays [$inst getName]
    continue
  }
  set held [expr {$held + $area}]
  incr count
  dict incr masters [$master getName]
}
set share [expr {100 * $held / $cells}]
note "hold buffers are instances named $pattern of [join $kinds { or }]"
if {!$count} { note "no hold buffer in this database" }
dict for {master number} $masters { note "$number $master" }
if {[llength $strays]} { note "[llength $strays] other cells match $pattern, e.g. [lindex $strays 0]" }
figure hold_buffers $count
figure hold_buffer_area_um2 [format %.0f $held]
figure cell_area_um2 [format %.0f $cells]
figure hold_buffer_area_pct [format %.2f $share]
verdict [expr {$share < $limit_pct}] "hold buffers [format %.2f $share]% of the cell area, under $limit_pct%"
puts DONE
