# Extraction with both corners defined annotates neither of them, and it drops the router's patches from the
# wires in memory. A session of its own extracts the database on disk, and its SPEF is read for each corner.
proc extract_routed {odb spef} {
  global corner_names flow_dir
  file delete $spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit $flow_dir/extract_spef.tcl >@ stdout 2>@ stderr
  if {![file exists $spef] || [file size $spef] == 0} { error "extraction of $odb wrote no SPEF" }
  foreach corner [dict keys $corner_names] { read_spef -corner $corner $spef }
}
