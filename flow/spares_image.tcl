source [file join [file dirname [info script]] setup.tcl]

read_kit
read_db $build/3_place.odb

# The picture shows the SRAMs, their keep-outs and the spare islands alone. The other cells are taken off
# their places in this session only, since save_image cannot highlight without the GUI.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} { $inst setPlacementStatus UNPLACED }
}
save_image -width 1200 -display_option {Layers/* false} -display_option {Nets/* false} $build/reports/3_place_spares.png
