source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl
source $flow_dir/extract.tcl

set ::clock_tree_built 1
read_stage $build/5_2_eco_5.odb
set started [clock seconds]

# FINAL VIEWS
# Everything is written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is written next to the DEF.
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
puts "FLOW gds_s [expr {[clock seconds] - $started}]"

# FIGURES
# Parasitics extracted with the platform's rules, at the slow and fast corners alike.
extract_routed $build/6_final.odb $build/6_final.spef
report_figures 6_final
set markers 0
set handle [open $build/reports/5_2_eco_5_drc.rpt]
while {[gets $handle line] >= 0} { if {[string match "violation type*" $line]} { incr markers } }
close $handle
puts "FLOW router_violations $markers"
puts "FLOW finish_s [expr {[clock seconds] - $started}]"

# IMAGE
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/layout.png
