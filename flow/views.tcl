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

# ABSTRACT CHECK
# The chip routes TopMetal2 over the block and must see every layer below it closed, with each pin on
# the layer it has in the database and the supplies on TopMetal1.
proc check_abstract {lef} {
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle

  set size {}
  set pin ""
  set layer ""
  set in_obs 0
  set pin_layers {}
  set obs_layers {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pin_layers $pin {}
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$pin ne ""} { dict lappend pin_layers $pin $layer }
    } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend obs_layers $layer [list $x0 $y0 $x1 $y1]
    }
  }
  if {$size eq ""} { error "views: $lef has no SIZE" }
  if {![dict size $pin_layers]} { error "views: $lef has no pins" }

  set failures {}
  lassign $size width height
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set closed 0
    if {[dict exists $obs_layers $layer]} {
      foreach rect [dict get $obs_layers $layer] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001} { set closed 1 }
      }
    }
    if {!$closed} { lappend failures "$layer is not obstructed over the whole block" }
  }
  if {[dict exists $obs_layers TopMetal2] || [dict exists $obs_layers TopVia2]} {
    lappend failures "TopMetal2 or TopVia2 is obstructed"
  }

  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_layers $name]} { lappend failures "pin $name is missing"; continue }
    set expected {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend expected [[$box getTechLayer] getName] }
    }
    set written [lsort -unique [dict get $pin_layers $name]]
    if {$written ne [lsort -unique $expected]} { lappend failures "pin $name is on $written, not [lsort -unique $expected]" }
    if {[$bterm getSigType] in {POWER GROUND} && $written ne "TopMetal1"} { lappend failures "supply $name is not on TopMetal1" }
    dict unset pin_layers $name
  }
  if {[dict size $pin_layers]} { lappend failures "pins not in the database: [dict keys $pin_layers]" }

  if {[llength $failures]} {
    foreach failure $failures { puts "views: FAIL $failure" }
    error "views: $lef is no abstract for the chip ([llength $failures] failures)"
  }
  puts "views: $lef obstructs Metal1 to TopMetal1 and leaves TopMetal2 free"
}

# KIT AND DATABASE
# A corner session loads its own corner alone. With both loaded, write_timing_model gives the fast model the
# slow corner's clock-to-output, which would hide hold misses at the top.
# The typical corner exists only here, for the hand-off model.
if {$step eq "typ"} {
  set corner_names {typ typ_1p20V_25C}
  set sram_corner_names {typ typ_1p20V_25C}
}
set corner [expr {[dict exists $corner_names $step] ? $step : ""}]
if {$corner ne ""} {
  set corner_names [dict filter $corner_names key $corner]
  set sram_corner_names [dict filter $sram_corner_names key $corner]
}
read_kit
read_db $database

if {$corner ne ""} {
  # PARASITICS
  # The typical session extracts at nominal capacitance. Slow and fast take its SPEF with the capacitance
  # unit scaled as sign-off scales it, so that all three carry the same wires.
  if {$parasitics eq "extract"} {
    set spef $views/${design}_$corner.spef
    set nominal $views/${design}_typ.spef
    if {$corner eq "typ"} {
      # extract_parasitics only warns on nets without wires and write_spef then writes nothing or a partial
      # file, so the routing is checked first and the SPEF counted after.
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
      write_spef $spef
      check_view $spef
      if {[catch {exec grep -c {^\*D_NET} $spef} spef_nets]} { set spef_nets 0 }
      if {$spef_nets < $routed} { error "views: $spef has $spef_nets nets of the $routed routed" }
      puts "views: $spef_nets nets in $spef"
    } else {
      if {![file exists $nominal]} { error "views: $nominal is missing (the typ session writes it)" }
      set factor [dict get $cap_scale $corner]
      exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $nominal > $spef
      check_view $spef
      if {[catch {exec head -40 $spef | grep -c "^\\*C_UNIT $factor PF\$"}]} { error "views: no *C_UNIT line to scale in $nominal" }
      puts "views: $spef is $nominal with *C_UNIT $factor PF"
    }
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
  check_abstract $views/$design.lef

  # NETLISTS
  write_verilog $views/$design.v
  check_view $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_pg.v
  check_view $views/${design}_pg.v

} elseif {$step eq "spares"} {
  # SPARE CELLS
  # One line a spare: instance, master, lower-left corner and orientation, then each signal pin with its net
  # and the cell or port that drives it (a tie of the island; CLK is tied low until a fix connects it).
  # Outputs are open. A spare that a metal-only change has connected ends in "used", and its output lists
  # the pins that it drives. A later fix reads its candidates here.
  set spares [lmap inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { set inst } else continue
  }]
  if {![llength $spares]} { error "views: no spare_* instance in $database" }
  proc island_of {name} { lindex [split $name _] 1 }
  set handle [open $views/${design}_spares.txt w]
  puts $handle "# spare cells of $design in [file tail $database], written by flow/views.tcl (make views)"
  puts $handle "# instance master x_um y_um orientation pin=net(driver) ... ; an open output reads pin=open"
  puts $handle "# a used spare's output reads pin=net(instance/pin,...), and its line ends in used"
  set kinds {}
  set connected {}
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr kinds $master
    lassign [$inst getLocation] x y
    set pins {}
    set nets {}
    set used 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} { lappend pins $pin=open; continue }
      dict set nets $pin [$net getName]
      set driver -
      set loads {}
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
        if {[$other isInputSignal]} { lappend loads [[$other getInst] getName]/[[$other getMTerm] getName] }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] } else { lappend loads [$bterm getName] }
      }
      if {[$iterm isOutputSignal]} {
        # A tie counts as used only when it drives more than the spares of its own island.
        set foreign [lmap load $loads { if {[string match spare_[island_of $name]_* $load]} continue; set load }]
        if {[string match sg13g2_tie* $master] ? [llength $foreign] : [llength $loads]} { set used 1 }
        dict set outputs $pin $loads
        lappend pins "$pin=[$net getName]([expr {[llength $loads] ? "[llength $loads] loads" : "open"}])"
      } else {
        if {![string match spare_[island_of $name]_tie* $driver]} { set used 1 }
        lappend pins "$pin=[$net getName]($driver)"
      }
    }
    if {$used} {
      dict set connected $name [list $nets [concat {*}[dict values $outputs]]]
      set pins [lmap entry $pins {
        set pin [lindex [split $entry =] 0]
        if {[dict exists $outputs $pin]} {
          set loads [dict get $outputs $pin]
          set entry "$pin=[dict get $nets $pin]([expr {[llength $loads] ? [join $loads ,] : "open"}])"
        }
        set entry
      }]
      lappend pins used
    }
    puts $handle "$name $master [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] [join $pins { }]"
  }
  dict for {master count} $kinds { puts $handle "# $master $count" }
  puts $handle "# [llength $spares] spares, [dict size $connected] used"
  close $handle
  check_view $views/${design}_spares.txt

  # USED SPARES AGAINST THE CHANGE
  # The spares marked used must be exactly those of the metal stage's list, each pin on the net that the list
  # gives and each pin that it drives among its output's loads. Without a list no spare may be marked used.
  set listed {}
  set change [expr {[info exists ::env(VIEWS_SPARES_CHANGE)] ? $::env(VIEWS_SPARES_CHANGE) : ""}]
  if {$change ne ""} {
    set handle [open $change]
    while {[gets $handle line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      if {![llength $words]} continue
      set name [lindex $words 0]
      if {[lindex $words 1] eq "chain"} {
        if {![regexp {^SCD=(\S+)$} [lindex $words end] -> scan_net]} { error "views: unreadable line in $change: $line" }
        dict set listed $name nets SCD $scan_net
        continue
      }
      set drives {}
      for {set index 2} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "drives" && $index + 1 < [llength $words]} {
          lappend drives [lindex $words [incr index]]
        } elseif {[regexp {^([A-Z0-9_]+)=(\S+)$} $word -> pin net]} {
          dict set listed $name nets $pin $net
        } else {
          error "views: unreadable line in $change: $line"
        }
      }
      dict set listed $name drives $drives
    }
    close $handle
    puts "views: [dict size $listed] spares in $change"
  }
  set failures {}
  dict for {name entry} $listed {
    if {![dict exists $entry drives]} { lappend failures "$name is threaded into a chain but has no line of its own"; continue }
    if {![dict exists $connected $name]} { lappend failures "$name is listed in the change, not marked used"; continue }
    lassign [dict get $connected $name] nets loads
    if {[lsort -stride 2 [dict get $entry nets]] ne [lsort -stride 2 $nets]} {
      lappend failures "$name is on [lsort -stride 2 $nets], listed [lsort -stride 2 [dict get $entry nets]]"
    }
    foreach spec [dict get $entry drives] {
      if {$spec ni $loads} { lappend failures "$name does not drive $spec" }
    }
  }
  dict for {name entry} $connected {
    if {![dict exists $listed $name]} { lappend failures "$name is marked used, not listed in the change" }
  }
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] { puts "views: FAIL $failure" }
    error "views: the spare list does not match the change ([llength $failures] failures)"
  }
  puts "views: [dict size $connected] spares marked used, as the change lists"

} elseif {$step eq "abstract_check"} {
  check_abstract $::env(VIEWS_LEF)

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
