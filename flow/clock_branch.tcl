# The TAP's inverted clock branch: the feed buffer that route.tcl hangs on tck's port delay chain, the
# registers behind the branch's inverter, and the chain's points that the feed can take.

# Every *_clock_feed buffer that is neither an SRAM branch nor a clock gate branch.
proc tap_clock_feeds {} {
  set feeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *_clock_feed $name] && ![regexp {^(sram|gate)_clock_} $name]} { lappend feeds $inst }
  }
  return $feeds
}

# Register clock pins behind a net, through buffers, inverters and delay cells.
proc tap_clock_pins_behind {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins [sta::find_pin [$inst getName]/CLK]; continue }
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $pins
}

proc tap_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}] }
  return [expr {$total / max(1, [llength $pins])}]
}

# The branch's registers and tck's other registers, for one feed.
proc tap_branch_pins {feed} {
  set block [ord::get_db_block]
  set name [$feed getName]
  set inverter [$block findInst [string range $name 0 end-[string length _clock_feed]]]
  set branch [tap_clock_pins_behind [[$inverter findITerm Y] getNet]]
  set others [lmap pin [all_registers -clock tck -clock_pins] {
    if {[lsearch -exact $branch $pin] >= 0} continue
    set pin
  }]
  return [list $branch $others]
}

# The nets of tck's port delay chain, the port's own net first.
proc tck_chain {} {
  set chain [list [port_net tck]]
  while {1} {
    set next ""
    foreach iterm [[lindex $chain end] getITerms] {
      if {[$iterm isInputSignal] && [string match tck_delay_* [[$iterm getInst] getName]]} { set next [[[$iterm getInst] findITerm X] getNet] }
    }
    if {$next eq ""} break
    lappend chain $next
  }
  return $chain
}

# Arrival of tck's rising edge on a chain net: at its driver's output, or for the port's own net at the
# first delay cell's input.
proc tck_chain_arrival {net} {
  set iterm [driver_of $net]
  if {$iterm eq "NULL"} {
    foreach load [$net getITerms] { if {[$load isInputSignal]} { set iterm $load; break } }
  }
  if {$iterm eq "NULL"} { error "tck chain net [$net getName] has no pin to time" }
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
