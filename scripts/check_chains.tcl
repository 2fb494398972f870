source scripts/check_common.tcl

read_kit
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set chains 16
set max_hop 250.0
set max_spread_pct 1.0
set lockup_master sg13g2_dllrq_1

# The scan enable as the port drives it and as the buffer tree that repair puts behind the port carries it.
set scan_enable {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set scan_enable $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm X] getNet]
    if {$output ne "NULL" && ![dict exists $scan_enable $output]} { lappend pending $output }
  }
}

# CLOCK DOMAINS
# A clock pin is followed back through buffers, inverters and clock gates to its port.
proc clock_domain {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] { return "[$bterm getName][expr {$inverted ? {/inverted} : {}}]" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
      sg13g2_inv_* { set iterm [$inst findITerm A]; set inverted [expr {!$inverted}] }
      default { return "[$inst getName]/[[$driver getMTerm] getName]" }
    }
  }
}

proc domain_of {inst} {
  global lockup_master
  clock_domain [$inst findITerm [expr {[[$inst getMaster] getName] eq $lockup_master ? "GATE_N" : "CLK"}]]
}

# CHAIN STEPS
# The next element loads a net on its scan input, perhaps behind buffers, inverters or the output gate.
proc successors {net inverted} {
  global lockup_master scan_enable
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    set onward {}
    if {$pin eq "SCD" || ($pin eq "D" && $master eq $lockup_master)} {
      lappend found [list inst $inst $inverted]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set onward [list [$inst findITerm X] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      set onward [list [$inst findITerm Y] [expr {!$inverted}]]
    } elseif {[string match sg13g2_and2_* $master] && [dict exists $scan_enable [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]]} {
      set onward [list [$inst findITerm X] $inverted]
    }
    if {[llength $onward] && [[lindex $onward 0] getNet] ne "NULL"} {
      lappend found {*}[successors [[lindex $onward 0] getNet] [lindex $onward 1]]
    }
  }
  return $found
}

proc port_place {name} {
  center [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
}

# FAULTS
# CHECK_FAULT=open leaves one scan input of chain 5 unconnected, and CHECK_FAULT=lockup joins the
# element after a lockup latch straight to the latch's input.
if {$fault eq "open"} {
  set net [[$block findBTerm {scan_in[5]}] getNet]
  for {set step 0} {$step < 100} {incr step} {
    set inst [lindex [successors $net 0] 0 1]
    set net [[$inst findITerm Q] getNet]
  }
  [$inst findITerm SCD] disconnect
  note "fault: [$inst getName]/SCD disconnected"
} elseif {$fault eq "lockup"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lockup_master || ![string match scan_* [$inst getName]]} continue
    set next [lindex [successors [[$inst findITerm Q] getNet] 0] 0 1]
    set input [$next findITerm [expr {[[$next getMaster] getName] eq $lockup_master ? "D" : "SCD"}]]
    set previous [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    $input disconnect
    $input connect $previous
    note "fault: [$inst getName] bypassed"
    break
  }
}

# WALK
set lengths {}
set longest 0.0
set lockups 0
set changes 0
set chained {}
set description {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port "scan_in\[$chain\]"
  if {[$block findBTerm $port] eq "NULL"} {
    verdict 0 "chain $chain: no port $port"
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set where [port_place $port]
  set inverted 0
  set elements {}
  set hops {}
  set flops 0
  set latches 0
  set last_flop_domain {}
  set pending_latch {}
  set end {}
  set problems {}
  while {1} {
    set next [successors $net $inverted]
    if {[llength $next] != 1} {
      lappend problems "[expr {[llength $next] ? {forks} : {breaks}}] at net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind item inverted
    if {$kind eq "port"} {
      lappend hops [distance $where [port_place $item]]
      set end $item
      break
    }
    set name [$item getName]
    if {[dict exists $chained $name]} {
      lappend problems "loops back to $name"
      break
    }
    dict set chained $name $chain
    set place [center [$item getBBox]]
    lappend hops [distance $where $place]
    set where $place
    set domain [domain_of $item]
    if {[[$item getMaster] getName] eq $lockup_master} {
      incr latches
      set pending_latch $domain
      lappend elements [list lockup $name $domain {*}$place]
    } else {
      incr flops
      if {[string match tck* $domain]} { lappend problems "TAP flop $name on the chain" }
      if {$last_flop_domain ne "" && $domain ne $last_flop_domain} {
        incr changes
        if {$pending_latch eq ""} {
          lappend problems "no lockup latch from $last_flop_domain to $domain before $name"
        } elseif {$pending_latch ne $last_flop_domain} {
          lappend problems "lockup latch before $name is clocked by $pending_latch, not $last_flop_domain"
        }
      }
      set last_flop_domain $domain
      set pending_latch {}
      lappend elements [list flop $name $domain {*}$place]
    }
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "ends at $name with nothing on Q"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend problems "ends at $end" }
  set hop [expr {[llength $hops] ? [tcl::mathfunc::max {*}$hops] : 0.0}]
  set longest [expr {max($longest, $hop)}]
  if {$hop > $max_hop} { lappend problems "a hop over $max_hop um" }
  incr lockups $latches
  lappend lengths $flops
  set summary "chain $chain: $flops flops, $latches lockup latches, longest hop [format %.1f $hop] um"
  verdict [expr {![llength $problems]}] "$summary[expr {[llength $problems] ? ", [join [lrange $problems 0 2] {, }]" : ""}]"
  lappend description [list $chain $port $end $flops $latches $inverted $hop $elements]
}

# LENGTHS
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$shortest ? 100.0 * ([tcl::mathfunc::max {*}$lengths] - $shortest) / $shortest : 100.0}]
figure scan_chains [llength $lengths]
figure scan_chain_length_min $shortest
figure scan_chain_length_max [tcl::mathfunc::max {*}$lengths]
figure scan_length_spread_pct [format %.2f $spread]
figure scan_longest_hop_um [format %.1f $longest]
figure scan_lockup_latches $lockups
figure scan_domain_changes $changes
verdict [expr {$spread <= $max_spread_pct}] "chain lengths $shortest to [tcl::mathfunc::max {*}$lengths] within $max_spread_pct%"

# COVERAGE
set left {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  if {[dict exists $chained [$inst getName]]} continue
  if {[lindex [split [domain_of $inst] /] 0] in {clk hclk}} { lappend left [$inst getName] }
}
figure scan_unchained_flops [llength $left]
verdict [expr {![llength $left]}] "every clk and hclk flip-flop on a chain[expr {[llength $left] ? " ([llength $left] not, e.g. [lindex $left 0])" : ""}]"

# DESCRIPTION
set handle [open $::env(CHECK_CHAINS) w]
puts $handle "design [$block getName] from $::env(CHECK_ODB)"
puts $handle "shift with test_mode = 1 and scan_en = 1, clk and hclk in phase, tck held low"
puts $handle "element 1 is next to scan_in, and the first bit shifted in leaves scan_out after as many cycles as the chain has flops"
puts $handle ""
puts $handle [format "%-6s %-13s %-13s %7s %8s %9s" chain scan_in scan_out length lockups inverted]
foreach chain $description {
  lassign $chain index port end flops latches inverted
  puts $handle [format "%-6s %-13s %-13s %7s %8s %9s" $index $port $end $flops $latches $inverted]
}
foreach chain $description {
  lassign $chain index port end flops latches inverted hop elements
  puts $handle "\nchain $index $port $end length $flops lockups $latches inverted $inverted longest_hop_um [format %.1f $hop]"
  set position 0
  foreach element $elements {
    lassign $element kind name domain x y
    puts $handle [format "  %5d %-6s %-5s %8.1f %8.1f %s" [incr position] $kind $domain $x $y $name]
  }
}
close $handle
puts DONE
