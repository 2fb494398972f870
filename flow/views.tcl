source [file join [file dirname [info script]] setup.tcl]

# Four threads leave room for the layout runs that share the machine.
set_thread_count 4

set views $::env(VIEWS_DIR)
set database $::env(VIEWS_DB)
set step $::env(VIEWS_STEP)
set parasitics $::env(VIEWS_PARASITICS)
if {$parasitics ni {extract placement}} { error "views: VIEWS_PARASITICS is $parasitics, not extract or placement" }

proc check_view {path} {
  if {![file exists $path] || [file size $path] == 0} { error "views: $path was not written" }
}

# KIT AND DATABASE
# A corner session loads its own corner alone. With both loaded, write_timing_model gives the fast model the
# slow corner's clock-to-output, which would hide hold misses at the top.
set corner [expr {[dict exists $corner_names $step] ? $step : ""}]
if {$corner ne ""} {
  set corner_names [dict filter $corner_names key $corner]
  set sram_corner_names [dict filter $sram_corner_names key $corner]
}
read_kit
read_db $database

if {$corner ne ""} {
  # PARASITICS
  # extract_parasitics only warns on nets without wires and write_spef then writes nothing or a partial file,
  # so the routing is checked first and the SPEF counted after.
  if {$parasitics eq "extract"} {
    set routed 0
    set open {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} { lappend open [$net getName] } else { incr routed }
    }
    if {!$routed} { error "views: $database has no routed wires, so there is nothing to extract" }
    if {[llength $open]} { error "views: [llength $open] nets of $database have no wires, such as [lrange $open 0 4]" }

    set rules $platform/rcx_patterns.rules
    if {![file exists $rules]} { error "views: extraction rules $rules are missing" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules

    set spef $views/${design}_$corner.spef
    write_spef $spef
    check_view $spef
    if {[catch {exec grep -c {^\*D_NET} $spef} spef_nets]} { set spef_nets 0 }
    if {$spef_nets < $routed} { error "views: $spef has $spef_nets nets of the $routed routed" }
    puts "views: $spef_nets nets in $spef"
    read_spef $spef
    report_parasitic_annotation
  } else {
    puts "views: parasitics estimated from placement, and no SPEF written"
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }

  # TIMING MODEL
  # The model is written from the clocks, case analysis and crossings of func.sdc. electrical.sdc is left out,
  # because write_timing_model counts the driving cell on clk into every arc and the top applies its own derates
  # and loads. interfaces.sdc is left out too, as write_timing_model replaces the port budgets with its own.
  read_sdc constraints/clocks.sdc
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  read_sdc constraints/crossings.sdc
  set_propagated_clock [all_clocks]
  set model $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model
  check_view $model

} elseif {$step eq "abstract"} {
  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  check_view $views/$design.lef

  # NETLISTS
  write_verilog $views/$design.v
  check_view $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_pg.v
  check_view $views/${design}_pg.v

} else {
  # PARASITICS
  # The port budgets refer to the register nearest the mean clock arrival, which is found on the extracted wires.
  if {$parasitics eq "extract"} {
    foreach name [dict keys $corner_names] {
      set spef $views/${design}_$name.spef
      if {![file exists $spef]} { error "views: $spef is missing (the $name corner session writes it)" }
      read_spef -corner $name $spef
    }
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }

  # CONSTRAINTS
  # The mode is read as after the clock tree, so the written file has propagated clocks and the budgets
  # referred to their registers, and needs none of the procs the source files call.
  set ::clock_tree_built 1
  read_sdc constraints/$step.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$step.sdc
  check_view $views/${design}_$step.sdc
}
