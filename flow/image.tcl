source [file join [file dirname [info script]] setup.tcl]

read_kit
read_db $build/3_place.odb

# Cells are drawn only from about 850 pixels across; the supply grid is left out so that they show.
save_image -width 880 -display_option {Layers/* false} -display_option {Nets/* false} $build/reports/3_place_full.png
exec python3 $flow_dir/shrink_png.py $build/reports/3_place_full.png $build/reports/3_place.png
