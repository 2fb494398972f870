# Extraction with both corners defined annotates neither of them, and it drops the router's patches from the
# wires in memory. A session of its own extracts the database on disk at nominal capacitance, and each corner
# reads a copy whose capacitance unit carries sign-off's scale.
proc extract_routed {odb spef} {
  global cap_scale flow_dir
  file delete $spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit $flow_dir/extract_spef.tcl >@ stdout 2>@ stderr
  if {![file exists $spef] || [file size $spef] == 0} { error "extraction of $odb wrote no SPEF" }
  dict for {corner factor} $cap_scale {
    set scaled [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $factor PF\$" $scaled}]} { error "no *C_UNIT line to scale in $spef" }
    read_spef -corner $corner $scaled
  }
}
