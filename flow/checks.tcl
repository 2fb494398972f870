source [file join [file dirname [info script]] setup.tcl]

set mode $::env(CHECK_MODE)
set odb [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_1_global.odb"}]
set failures {}
file mkdir $build/reports
set report [open $build/reports/checks_$mode.txt w]

proc fail {what} {
  global failures report
  lappend failures $what
  puts $report "FAIL $what"
}

read_kit
read_db $odb
source $platform/setRC.tcl

# CONSTRAINTS AS READ
# Queries that find nothing are noted, and exceptions are held back until each is shown to cover a path.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::flow_$command
  proc ::$command {args} [string map [list @ $command] {
    set found [::flow_@ {*}$args]
    if {![llength $found]} { lappend ::unmatched "@ $args" }
    return $found
  }]
}
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::flow_$command
  proc ::$command {args} [string map [list @ $command] {
    set frame [info frame -1]
    set site [expr {[dict exists $frame file] ? "[file tail [dict get $frame file]]:[dict get $frame line]" : "?"}]
    lappend ::exceptions [list @ $site $args]
  }]
}

# A deliberate fault shows that each check below can fail: a misspelt port, an exception over no path, a
# lost output budget, a lost input budget behind a port buffer, an SRAM off the core, a cell off its supply.
set fault [expr {[info exists ::env(FLOW_FAULT)] ? $::env(FLOW_FAULT) : ""}]
if {$fault eq "budget"} {
  rename ::set_output_delay ::flow_set_output_delay
  proc ::set_output_delay {args} {
    set ports [lmap port [lindex $args end] { if {[get_full_name $port] eq "cf_valid"} continue; set port }]
    ::flow_set_output_delay {*}[lrange $args 0 end-1] $ports
  }
} elseif {$fault eq "input"} {
  rename ::set_input_delay ::flow_set_input_delay
  proc ::set_input_delay {args} {
    set ports [lmap port [lindex $args end] { if {[get_full_name $port] eq "cb_valid"} continue; set port }]
    ::flow_set_input_delay {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
switch $fault {
  name { get_ports cb_dta }
  exception { lappend exceptions [list set_false_path fault [list -from [::flow_get_ports cf_ready] -to [::flow_get_ports tdo]]] }
  macro {
    set sram [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }] 0]
    $sram setPlacementStatus PLACED
    $sram setLocation 0 0
  }
  supply { [[lindex [$block getInsts] 0] findITerm VDD] disconnect }
}

foreach query $unmatched {
  fail "$mode: $query matches nothing"
}

proc path_options {arguments} {
  set options {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend options $word [lindex $arguments [incr at]]
    }
  }
  return $options
}

foreach exception $exceptions {
  lassign $exception command site arguments
  set paths [sta::find_timing_paths {*}[path_options $arguments] -path_delay min_max -unconstrained -group_path_count 1 -endpoint_path_count 1]
  puts $report "exception $command at $site covers [expr {[llength $paths] ? {paths} : {nothing}}]"
  if {![llength $paths]} { fail "$mode: $command at $site matches no path" }
}
foreach exception $exceptions {
  lassign $exception command site arguments
  ::flow_$command {*}$arguments
}

# UNCONSTRAINED
# A pin held constant, or checked only against a stopped clock, is idle in this mode and not counted.
proc idle {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { return 1 }
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set checks 0
  set stopped 0
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {setup recovery}} continue
    incr checks
    if {[sta::pin_sim_logic_value [$edge from_pin]] in {0 1}} { incr stopped }
  }
  $edges finish
  return [expr {$checks && $checks == $stopped}]
}

# Endpoints and registers untimed here are listed, and the Makefile fails those untimed in every mode.
set untimed [open $build/reports/untimed_$mode.txt w]
foreach {kind flags} {
  "unconstrained endpoint" {0 0 0 0 1 0 0}
  "register without a clock" {0 0 0 1 0 0 0}
} {
  set count 0
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} { set pin [sta::find_port $name] }
      if {$pin ne "NULL" && $pin ne "" && [catch {idle $pin} held] == 0 && $held} continue
      incr count
      puts $untimed "$kind $name"
    }
  }
  puts $report "$kind: $count"
}
close $untimed
foreach finding [sta::check_timing_cmd 0 0 0 0 0 0 1] {
  fail "$mode: generated clock without its master: [lrange $finding 1 end]"
}
# A port needs a delay in every mode, unless it is held constant, bounded by an exception from it, or an
# input whose every load drives a constant. The port's own buffer is looked through.
set bounded {}
foreach exception $exceptions {
  set arguments [lindex $exception 2]
  set at [lsearch -exact $arguments -from]
  if {$at >= 0} { foreach object [lindex $arguments [expr {$at + 1}]] { catch { lappend bounded [get_full_name $object] } } }
}
proc blocked {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 1 }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    if {$net eq "NULL"} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal]} continue
      if {[sta::pin_sim_logic_value [sta::find_pin "[[$iterm getInst] getName]/[[$output getMTerm] getName]"]] ni {0 1}} { return 0 }
    }
  }
  return 1
}
foreach {kind flags} {"input without a delay" {1 0 0 0 0 0 0} "output without a delay" {0 1 0 0 0 0 0}} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      if {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1} || $name in $bounded} continue
      if {$kind eq "input without a delay" && [blocked $name]} continue
      fail "$mode: $kind $name"
    }
  }
}

# MACROS AND SUPPLIES
if {$mode eq "func"} {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
  }
  puts $report "macros checked: [llength $macros]"
  if {[catch {check_placement} message]} { fail "placement: $message" }

  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr loose
        if {$loose <= 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
      }
    }
  }
  puts $report "supply pins off their net: $loose"
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || $message == 0} { fail "$net grid: check_power_grid found unconnected shapes or instances" }
    if {![llength [[$block findNet $net] getBTerms]]} { fail "$net has no supply pins" }
  }
}

close $report
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "checks $mode: pass"
