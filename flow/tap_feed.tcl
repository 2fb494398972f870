# The TAP clock feed's point on tck's port delay chain, chosen on extracted wires.
#
# The rule that the detailed route stage used up to run 16 (runs/utilization.rst, run 13): the branch's
# lateness at each other point is its present lateness plus the chain's delay between the two points, and so
# is the shift of its latest register. A point whose latest register would pass the insertion limit is taken
# only if every point does. The present point stays unless it passes the limit where the best doesn't, or the
# best is 0.05 ns nearer the mean. The ECO stage applies it, since the detailed route stage hands on its
# database as first routed, with the feed where route.tcl put it (run 16: tck insertion 3.132 ns).
#
# Returns a flat list {FEED FROM_NET TO_NET ...} of the moves to make; needs flow/clock_branch.tcl and a timed
# design with propagated clocks.
proc tap_latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins { set latest [expr {max($latest, min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]))}] }
  return $latest
}

proc tap_feed_moves {insertion_limit tag} {
  set feed_moves {}
  foreach feed [tap_clock_feeds] {
    set current [[$feed findITerm A] getNet]
    lassign [tap_branch_pins $feed] branch others
    set late [expr {[tap_mean_arrival $branch] - [tap_mean_arrival $others]}]
    set branch_latest [tap_latest_arrival $branch]
    set others_latest [tap_latest_arrival $others]
    set base [tck_chain_arrival $current]
    set options {}
    foreach point [tck_chain] {
      set shift [expr {[tck_chain_arrival $point] - $base}]
      set predicted [expr {$late + $shift}]
      set insertion [expr {max($others_latest, $branch_latest + $shift)}]
      set within [expr {$insertion <= $insertion_limit}]
      puts "FLOW $tag [$feed getName] from [$point getName] branch_late_ns [format %.3f $predicted] insertion_ns [format %.3f $insertion]"
      lappend options [list $point $predicted $insertion $within]
    }
    set any_within [expr {[llength [lsearch -all -index 3 $options 1]] > 0}]
    set best ""
    set now ""
    foreach option $options {
      if {[lindex $option 0] eq $current} { set now $option }
      if {$any_within && ![lindex $option 3]} continue
      if {$best eq "" || abs([lindex $option 1]) < abs([lindex $best 1])} { set best $option }
    }
    if {![lindex $now 3] && [lindex $best 3] || abs([lindex $best 1]) < abs([lindex $now 1]) - 0.05} {
      set chosen $best
    } else {
      set chosen $now
    }
    if {[lindex $chosen 0] ne $current} { lappend feed_moves $feed $current [lindex $chosen 0] }
    puts "FLOW $tag [$feed getName] chosen [[lindex $chosen 0] getName] branch_late_ns [format %.3f [lindex $chosen 1]] insertion_ns [format %.3f [lindex $chosen 2]]"
  }
  return $feed_moves
}
