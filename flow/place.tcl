source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/report.tcl

read_stage $build/3_1_global.odb

# TIMING REPAIR
# One bounded round of setup repair. It can string dozens of buffers on a side path of the MQ loop and then
# fail on that path, so chains of its buffers are taken out again, by name, since remove_buffers without
# names strips every buffer.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} { lappend chained [$inst getName] }
}
puts "FLOW chained_repair_buffers [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 20 -skip_buffering
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/3_place.odb
report_stage 3_place
