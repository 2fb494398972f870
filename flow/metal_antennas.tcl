# No diode can be added on a metal-only change, so a net that breaks the antenna rule is routed again with its
# layers steered. A gate that sees a long run on Metal4 or above is joined to its driver only through a higher
# layer, so such a net is first kept below Metal4 (down: Metal4 to TopMetal1 nearly closed to it). A gate that
# sees a long Metal2 or Metal3 run is first lifted off them (up). A net that still breaks the rule is tried the
# next way in the cycle down, up, low (low: Metal4 to TopMetal1 all but closed, Metal2 and Metal3 opened up),
# since the router repeats itself on the same inputs. The incremental global router reroutes only the nets
# whose pins changed, so one pin of each net is taken off and put back. The steering has been seen to leave a
# net's route as it was (the same ratios in three rounds), so a round whose report equals the last one's ends
# the rounds; the fix is then in the change data, such as a spare buffer at the far gate.
proc antenna_layers {report} {
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} { set net $name }
    if {[regexp {^\s*Layer: (\S+)} $line -> layer]} { set current $layer }
    if {[string match *VIOLATED* $line]} { dict lappend nets $net $current }
  }
  close $handle
  return $nets
}

proc steer_layers {way} {
  global max_routing_layer
  switch $way {
    down {
      set_global_routing_layer_adjustment Metal2 0.65
      set_global_routing_layer_adjustment Metal3 0.5
      set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.9
    }
    up {
      set_global_routing_layer_adjustment Metal2-Metal3 0.9
      set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
    }
    low {
      set_global_routing_layer_adjustment Metal2-Metal3 0.3
      set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.95
    }
    default { error "metal_eco: no antenna way $way" }
  }
}

proc repair_metal_antennas {block build rounds drc_report} {
  set tried {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set report $build/reports/metal_antennas_$round.rpt
    set antennas [check_antennas -report_file $report]
    puts "METAL antenna_round $round violations $antennas"
    if {$antennas == 0} { return 0 }
    # A round whose report equals the last one's has routed every net as before, and so would the next.
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {$round > 1 && $text eq $last_text} {
      puts "METAL antenna_round $round repeats round [expr {$round - 1}], no more rounds"
      break
    }
    set last_text $text
    set ways {down {} up {} low {}}
    dict for {name layers} [antenna_layers $report] {
      if {[dict exists $tried $name]} {
        set cycle {down up low}
        set way [lindex $cycle [expr {([lsearch $cycle [lindex [dict get $tried $name] end]] + 1) % 3}]]
      } else {
        set way [expr {[llength [lsearch -all -inline -regexp $layers {^(Metal[45]|TopMetal1)$}]] ? "down" : "up"}]
      }
      dict lappend tried $name $way
      dict lappend ways $way $name
      puts "METAL antenna_net $round $name [join [lsort -unique $layers] ,] $way"
    }
    dict for {way names} $ways {
      if {![llength $names]} continue
      steer_layers $way
      global_route -start_incremental
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "metal_eco: antenna report names no net $name" }
        touch $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
      }
      global_route -end_incremental -allow_congestion
    }
    detailed_route -output_drc $drc_report -verbose 1
  }
  return [check_antennas -report_file $build/reports/metal_antennas_[expr {$rounds + 1}].rpt]
}
