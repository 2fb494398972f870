source scripts/check_common.tcl

read_kit
read_db $::env(CHECK_ODB)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(CHECK_NETLIST)
puts DONE
