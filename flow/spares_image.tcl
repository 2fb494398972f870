source [file join [file dirname [info script]] setup.tcl]

read_kit
read_db $build/3_place.odb

# The spare cells are highlighted over the SRAMs and the placed cells; the supply grid is left out.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
}
save_image -width 880 -display_option {Layers/* false} -display_option {Nets/* false} $build/reports/3_place_spares.png
