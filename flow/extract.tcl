# Extraction with both corners defined annotates neither of them, so the parasitics go through a SPEF
# that is read for each corner.
proc extract_routed {spef} {
  global platform corner_names
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $corner_names] { read_spef -corner $corner $spef }
}
