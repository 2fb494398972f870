source scripts/check_common.tcl

read_db $::env(CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {lane[^0-9]*([0-9]+).*u_(state|bitplane)[./]u_mem$} [$inst getName] -> lane role]} continue
  set box [$inst getBBox]
  puts "MACRO $lane $role [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
}
puts DONE
