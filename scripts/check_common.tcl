source flow/setup.tcl
set_thread_count $::env(CHECK_THREADS)
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]

proc figure {name value} { puts "FIGURE $name $value" }
proc note {text} { puts "note: $text" }
proc verdict {ok text} { puts "[expr {$ok ? {PASS} : {FAIL}}] $text" }
proc um {value} { ord::dbu_to_microns $value }

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

proc center {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}
