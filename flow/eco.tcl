source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl
source $flow_dir/antennas.tcl
source $flow_dir/extract.tcl
source $flow_dir/clock_branch.tcl
source $flow_dir/tap_feed.tcl

# ROUNDS
# The stage runs this script twice: 5_route to 5_2_eco_1, then 5_2_eco_1 to 5_2_eco, so that paths that
# the first round's edits leave failing once routed get a second round on their own wires.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_2_eco"}]
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]   ;# names of new cells and nets
puts "FLOW eco_round $eco_in to $eco_out"

set ::clock_tree_built 1
read_stage $build/$eco_in.odb

# As at the route stage, the SRAM output buffers are free for the antenna repair (ODB-0373).
set sram_output_buffers [get_cells sram_output_buffer_*]
unset_dont_touch $sram_output_buffers
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_output_buffers -filter "direction == input"]]
set block [ord::get_db_block]
set started [clock seconds]

# EXTRACTED TIMING
extract_routed $build/$eco_in.odb $build/$eco_in.spef
report_figures ${eco_out}_before

# TAP CLOCK FEED
# The detailed route stage hands on its database as first routed, with the TAP clock feed where route.tcl put
# it; in run 16 that left tck's latest register at 3.132 ns against the 3.0 ns limit. The feed's point is
# chosen here on this database's extraction, by the rule that the detailed route stage used up to run 16.
set insertion_limit 2.9                 ;# latest tck register, 0.1 ns inside the 3.0 ns limit
set feed_moves [tap_feed_moves $insertion_limit tap_clock_feed_eco]

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 150 ps of slew at the typical corner. Run 16's tree of sg13g2_buf_8
# left one over, g_lane[1].u_lane.bp_req[30] at 155 ps (215 ps at the slow corner), hung on a level buffer of
# lane 1's engine gate 2 with its three leaf buffers 500 to 600 um away. The flow times the slow and fast corners,
# so a clock pin over 0.18 ns at the slow corner (about 130 ps at the typical one) has its driving clock buffer
# sized to sg13g2_buf_16.
set clock_slew_limit 0.18
set clock_upsizes {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  set master [expr {$driver eq "" ? "-" : [[$driver getMaster] getName]}]
  puts "FLOW eco_clock_slew [get_full_name $pin] slow_ns [format %.3f $slew] driver [expr {$driver eq "" ? "-" : [$driver getName]}] $master"
  if {![regexp {^sg13g2_buf_(1|2|4|8)$} $master]} { error "eco.tcl: clock pin [get_full_name $pin] over $clock_slew_limit ns has no buffer to size up" }
  if {[lsearch -exact $clock_upsizes [$driver getName]] < 0} { lappend clock_upsizes [$driver getName] }
}

# SRAM INPUT SLEW
# The SRAMs' Liberty allows 0.595 ns of slew on their inputs at the slow corner. In release 1.4's first
# layout lane 1's MR segment SRAM read address bits 6 and 7 came out of the first route at 0.693 and 0.597 ns,
# each driven by an sg13g2_inv_1, and no later stage sizes a driver. A buffer or inverter of drive 1 or 2
# whose SRAM pin slews over $sram_slew_limit ns is sized to drive 4.
set sram_slew_limit 0.54
set sram_upsizes {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $sram_slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    set master [expr {$driver eq "" ? "-" : [[$driver getMaster] getName]}]
    puts "FLOW eco_sram_slew [get_full_name $pin] slow_ns [format %.3f $slew] driver [expr {$driver eq "" ? "-" : [$driver getName]}] $master"
    if {![regexp {^sg13g2_(buf|inv)_(1|2)$} $master -> kind]} { error "eco.tcl: SRAM pin [get_full_name $pin] over $sram_slew_limit ns has no buffer or inverter to size up" }
    if {![dict exists $sram_upsizes [$driver getName]]} { dict set sram_upsizes [$driver getName] sg13g2_${kind}_4 }
  }
}

# EARLY GATED BRANCHES
# The tree stage lengthens gated branches that lag the free registers, not those that lead them. In the first
# layout of release 1.4 the registers behind the BIST clock gates led the clk register mean by up to 0.47 ns,
# and with this stage's later clocks the register skew came to 0.726 ns against the 0.6 ns limit. A gate
# whose earliest register leads the mean by more than $early_limit ns gets sg13g2_buf_8 buffers in series at
# its output, one for each $buffer_delay ns of the excess, so that its whole branch moves later together.
# The TAP's inverted branch (tdo and tdo_en) is treated the same way against tck's mean: in that layout its
# feed at the tck port left it 0.751 ns ahead, a tck register skew of 0.703 ns, and the next point of the
# port delay chain gave 3.026 ns of insertion.
set early_limit 0.25
set buffer_delay 0.09                   ;# one sg13g2_buf_8 of the chain, slow corner
set clk_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  lappend clk_arrivals [get_property $pin arrival_max_rise]
}
set clk_mean [expr {[tcl::mathop::+ {*}$clk_arrivals] / [llength $clk_arrivals]}]
set gate_delays {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set pins [tap_clock_pins_behind [[$inst findITerm GCLK] getNet]]
  if {![llength $pins]} continue
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  set lead [expr {$clk_mean - $earliest}]
  if {$lead <= $early_limit} continue
  set count [expr {int(ceil(($lead - $early_limit) / $buffer_delay))}]
  lappend gate_delays [$inst getName] GCLK $count
  puts "FLOW eco_early_gate [$inst getName] registers [llength $pins] earliest_ns [format %.3f $earliest] lead_ns [format %.3f $lead] buffers $count"
}
foreach feed [tap_clock_feeds] {
  lassign [tap_branch_pins $feed] branch others
  if {![llength $branch]} continue
  set tck_mean [tap_mean_arrival [concat $branch $others]]
  set earliest [tcl::mathfunc::min {*}[lmap pin $branch { expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])} }]]
  set lead [expr {$tck_mean - $earliest}]
  set inverter [string range [$feed getName] 0 end-[string length _clock_feed]]
  puts "FLOW eco_early_feed $inverter registers [llength $branch] earliest_ns [format %.3f $earliest] lead_ns [format %.3f $lead] tck_mean_ns [format %.3f $tck_mean]"
  if {$lead <= $early_limit} continue
  set count [expr {int(ceil(($lead - $early_limit) / $buffer_delay))}]
  lappend gate_delays $inverter Y $count
  puts "FLOW eco_early_gate $inverter registers [llength $branch] earliest_ns [format %.3f $earliest] lead_ns [format %.3f $lead] buffers $count"
}
puts "FLOW eco_early_gates [expr {[llength $gate_delays] / 3}] clk_mean_ns [format %.3f $clk_mean]"

# A routed database that meets timing, needs no feed move, no clock or SRAM driver sized and no gate delayed goes through unchanged.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "FLOW eco_needed setup_wns_ns [format %.3f $setup] hold_wns_ns [format %.3f $hold] feed_moves [expr {[llength $feed_moves] / 3}] clock_upsizes [llength $clock_upsizes] sram_upsizes [dict size $sram_upsizes] early_gates [expr {[llength $gate_delays] / 3}]"
if {$setup >= 0.0 && $hold >= 0.0 && ![llength $feed_moves] && ![llength $clock_upsizes] && ![dict size $sram_upsizes] && ![llength $gate_delays]} {
  write_db $build/$eco_out.odb
  file copy -force $build/reports/${eco_in}_drc.rpt $build/reports/${eco_out}_drc.rpt
  exit
}

# SETUP MOVES
# On each path within $setup_window ns of failing, a fanout buffer that is the only load of its driver and
# stands more than $buffer_reach um from it is moved next to the driver, so that the driver sees a short wire
# and the buffer, which can drive, takes the long one; where a logic cell's only load stands more than
# $wire_reach um away, an sg13g2_buf_8 is put next to the cell to drive that wire. Run 16's last misses at the
# first route were of both kinds: lane 1's MR byte feed (u_mr1.u_mq.code[1] to u_feed.tail_byte[*],
# -0.031 ns) runs through an sg13g2_a221oi_1, which has no larger size in the library, 83 um from its only
# load, the buffer fanout2177 (0.65 ns at a 0.61 ns slew), and lane 0's u_cu1 state_qe[1] to right_sign[1]
# (-0.005 ns, -0.010 ns once the moves were routed) through an sg13g2_mux2_2 with 275 um to its only load
# (0.45 ns). Sizing and pin swaps chosen on the routed wires did not hold once those nets were routed again
# (runs 13 and 14, and run 16's detailed route stage: +0.055 ns predicted, -0.092 ns routed), so the stage no
# longer runs repair_timing for setup; the edits are few, chosen before any edit on the timing of the
# database as read, and judged on the new wires below.
# A cell other than a buffer with several loads, the farthest over $wire_reach um away, gets an sg13g2_buf_8 next to
# it, which takes the loads beyond $buffer_reach um while the cell keeps the near ones. The spare cells'
# placement left such nets on the worst path after the tree: lane 1's g_handoff[2].u_fifo.in_valid to
# u_cu0.u_feed.read_pointer[2] runs through an sg13g2_nand3_1, an sg13g2_o21ai_1 and an sg13g2_a21oi_2, none
# with a larger size, each driving two or three loads 190 to 400 um away (0.74 to 1.27 ns each), which the
# tree stage's repair leaves once it takes out chains of its own buffers.
set buffer_reach 40.0
set wire_reach 150.0
set setup_window 0.02                   ;# paths within this of failing are looked at too, for the reroute's spread
set buffer_moves {}
set buffer_inserts {}
set buffer_splits {}
set weak_pins {}
set moved {}
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 10 -slack_max $setup_window] {
  # The path's pins run from its endpoint back to its clock's source (propagated clocks): the data pins end
  # at the first pin on a clock net, the launching register's clock pin. (A pin's clocks property, read here,
  # stopped OpenROAD with signal 11.)
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} break
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_(1|2)$} [[[$iterm getInst] getMaster] getName]]} { lappend weak_pins $pin }
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
    if {[dict exists $moved [$net getName]]} continue
    set driver [$iterm getInst]
    if {[llength [$net getITerms]] > 2} {
      # A cell other than a buffer with several loads, the farthest over $wire_reach um away: an sg13g2_buf_8 next to the
      # cell takes the loads beyond $buffer_reach um, and the cell keeps the near ones and a short wire.
      if {[string match sg13g2_buf_* [[$driver getMaster] getName]] || [$driver isFixed]} continue
      lassign [$driver getLocation] dx dy
      set far {}
      set farthest 0.0
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        lassign [[$load getInst] getLocation] lx ly
        set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double([$block getDefUnits])}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $buffer_reach} { lappend far [list [[$load getInst] getName] [[$load getMTerm] getName]] }
      }
      if {$farthest <= $wire_reach || ![llength $far]} continue
      lappend buffer_splits [$net getName] [$driver getName] $far
      puts "FLOW eco_buffer_split [$net getName] at [$driver getName] loads [llength $far] of [expr {[llength [$net getITerms]] - 1}] farthest_um [format %.1f $farthest] path_slack_ns [format %.3f [expr {[$path_end slack] * 1e9}]]"
      dict set moved [$net getName] 1
      continue
    }
    foreach load [$net getITerms] { if {$load ne $iterm} { set load_iterm $load } }
    set load_inst [$load_iterm getInst]
    if {[$load_inst isFixed] || [$driver isFixed] || [[$load_inst getMaster] isBlock]} continue
    lassign [$driver getLocation] dx dy
    lassign [$load_inst getLocation] lx ly
    set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double([$block getDefUnits])}]
    set slack_ns [format %.3f [expr {[$path_end slack] * 1e9}]]
    # A fanout buffer, which drives several loads and no port, is moved; a repeater (one load) belongs where
    # the repair put it, along its wire.
    set load_net NULL
    if {[string match sg13g2_buf_* [[$load_inst getMaster] getName]]} { set load_net [[$load_inst findITerm X] getNet] }
    if {$load_net ne "NULL"} {
      if {$distance <= $buffer_reach || [llength [$load_net getBTerms]] || [llength [$load_net getITerms]] < 3} continue
      lappend buffer_moves [$load_inst getName] [$driver getName]
      puts "FLOW eco_buffer_move [$load_inst getName] to [$driver getName] from_um [format %.1f $distance] path_slack_ns $slack_ns"
    } elseif {![string match sg13g2_buf_* [[$driver getMaster] getName]] && $distance > $wire_reach} {
      lappend buffer_inserts [$net getName] [$driver getName]
      puts "FLOW eco_buffer_insert [$net getName] at [$driver getName] to [$load_inst getName] um [format %.1f $distance] path_slack_ns $slack_ns"
    } else {
      continue
    }
    dict set moved [$net getName] 1
  }
}
puts "FLOW eco_buffer_moves [expr {[llength $buffer_moves] / 2}] inserts [expr {[llength $buffer_inserts] / 2}] splits [expr {[llength $buffer_splits] / 3}]"

# WEAK BUFFERS
# A buffer of drive 1 or 2 on such a path whose output slews over $weak_slew ns is sized to sg13g2_buf_8 in
# place, since none of the rules above takes a chain of weak buffers. In release 1.4's layout it found none.
set weak_slew 0.4
set weak_upsizes {}
foreach pin $weak_pins {
  set slew [get_property $pin slew_max]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {$slew <= $weak_slew || [$inst isFixed] || [lsearch -exact $weak_upsizes [$inst getName]] >= 0} continue
  lappend weak_upsizes [$inst getName]
  puts "FLOW eco_weak_buffer [$inst getName] [[$inst getMaster] getName] slow_slew_ns [format %.3f $slew]"
}
puts "FLOW eco_weak_buffers [llength $weak_upsizes]"

# HOLD CHAINS
# A hold chain that the repair put at a driver delays every load behind it. In release 1.4's layout the worst
# path at the first route, lane 1's state_read_addr[7] to u_cu1.u_feed.tail_byte[4] (-0.459 ns), passed two
# sg13g2_dlygate4sd3_1 (1.31 ns), of which the logic behind them needs less than half for its own hold. On a
# failing path, the first logic pin behind such a chain and its buffers moves up the chain to the earliest
# net where its own hold slack still covers the delay taken out with $hold_keep ns to spare; the paths
# through it then drop from the capture moves below, which are chosen on the timing as read.
set hold_keep 0.15
set bypass_candidates {}
set bypass_endpoints {}
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 10 -slack_max 0.0] {
  set chain {}
  set endpoint ""
  set forward {}
  foreach pin [[$path_end path] pins] { set forward [linsert $forward 0 $pin] }
  set last [sta::sta_to_db_pin [lindex $forward end]]
  if {$last ne "NULL" && [[$last getMTerm] getName] eq "D"} { set endpoint [[$last getInst] getName] }
  foreach pin $forward {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set delay_cell [expr {[string match hold* [$inst getName]] && [string match sg13g2_dlygate* $master]}]
    if {![llength $chain] && !$delay_cell} continue
    if {$delay_cell || [string match sg13g2_buf_* $master]} {
      lappend chain [list $pin [[$iterm getNet] getName]]
      continue
    }
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} break
    set name [get_full_name $pin]
    if {![dict exists $bypass_candidates $name]} { dict set bypass_candidates $name $chain }
    if {$endpoint ne ""} { dict lappend bypass_endpoints $name $endpoint }
    break
  }
}
set bypasses {}
set bypassed_endpoints {}
dict for {name chain} $bypass_candidates {
  set pin [sta::find_pin $name]
  set arrival [get_property $pin arrival_max_rise]
  set hold_slack [get_property $pin slack_min]
  set chosen ""
  foreach point $chain {
    lassign $point chain_pin chain_net
    set gain [expr {$arrival - [get_property $chain_pin arrival_max_rise]}]
    if {$hold_slack - $gain >= $hold_keep && $gain > 0.1} { set chosen [list $chain_net $gain]; break }
  }
  if {$chosen eq ""} {
    puts "FLOW eco_hold_bypass_refused $name chain [llength $chain] hold_slack_ns [format %.3f $hold_slack]"
    continue
  }
  lassign $chosen chain_net gain
  lappend bypasses $name $chain_net
  if {[dict exists $bypass_endpoints $name]} { foreach endpoint [dict get $bypass_endpoints $name] { dict set bypassed_endpoints $endpoint 1 } }
  puts "FLOW eco_hold_bypass $name to $chain_net gain_ns [format %.3f $gain] hold_slack_ns [format %.3f $hold_slack]"
}
puts "FLOW eco_hold_bypasses [expr {[llength $bypasses] / 2}]"

# USEFUL SKEW
# A failing path's launching register whose own inputs have room takes its clock one buffer earlier: its
# clock pin moves from its leaf net to the net ahead of the leaf buffer, where that net keeps at most 8
# pins. After the spare cells went in, the first round's edits left -0.187 ns on paths that all started at
# the MQ state registers of lane 1's SP0 and lane 0's CU1 and MR1 and at the loader's op_block, whose inputs
# had 0.37 to 2.2 ns of setup slack and whose leaf buffers' inputs drove three to five pins; moving one
# register of each (0.12 to 0.14 ns earlier) left the next bit of the same register (state_qe[2], [3]) as
# the worst, so every launching register of every failing path is taken, not only each endpoint's worst.
# Where an endpoint still misses after its launcher's move, its capturing register, if its own output has
# room, takes its clock one sg13g2_buf_4 later, with the other such registers of its leaf on the same
# buffer. Both keep each register's domain and gate and stay inside the tree's spread (the moved registers
# were 0.15 to 0.45 ns from the latest and earliest clk arrivals); scripts/check_clock holds skew and
# insertion, and hold after the moves is repaired below with the rest.
set skew_margin 0.05                    ;# setup slack kept at a moved register's own inputs or outputs
set capture_delay 0.15                  ;# an sg13g2_buf_4 on one to four clock pins, slow corner (0.144 to 0.147 measured)
set capture_group 4                     ;# clock pins on one capture buffer (seven took 0.170 ns)
set capture_latest 2.98                 ;# clk insertion a capture move may reach, inside the 3.0 ns limit
set skew_moves {}
set capture_moves {}
# The paths are read first and the pins queried after: with pin queries inside the loop over
# find_timing_paths' path ends, OpenROAD stopped with signal 11. The launching register is the owner of the
# first pin on a clock net, walking back from the endpoint.
set launchers {}
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 10 -slack_max 0.0] {
  set register ""
  set capture ""
  set first 1
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$first} {
      # The endpoint: a register's data pin, or a port or macro pin, which no clock move serves.
      set first 0
      if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "D"} { set capture [$iterm getInst] } else { set capture "-" }
    }
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set register [$iterm getInst]; break }
  }
  if {$register eq ""} continue
  set slack [expr {[$path_end slack] * 1e9}]
  if {![dict exists $launchers [$register getName]]} { dict set launchers [$register getName] $slack }
  if {$capture ne "-"} { dict lappend endpoints [$capture getName] [list [$register getName] $slack] }
}
set upper_loads {}
set savings {}
dict for {name slack} $launchers {
  set register [$block findInst $name]
  set clock_pin [$register findITerm CLK]
  set data_pin [$register findITerm D]
  if {$clock_pin eq "NULL" || $data_pin eq "NULL"} continue
  set leaf [$clock_pin getNet]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] } }
  if {$leaf_buffer eq "" || ![string match sg13g2_buf_* [[$leaf_buffer getMaster] getName]]} continue
  set upper [[$leaf_buffer findITerm A] getNet]
  if {$upper eq "NULL" || [llength [$upper getBTerms]]} continue
  if {![dict exists $upper_loads [$upper getName]]} { dict set upper_loads [$upper getName] [expr {[llength [$upper getITerms]] - 1}] }
  if {[dict get $upper_loads [$upper getName]] >= 8} continue
  set saving [expr {[get_property [sta::find_pin $name/CLK] arrival_max_rise] - [get_property [sta::find_pin [$leaf_buffer getName]/A] arrival_max_rise]}]
  set room [get_property [sta::find_pin $name/D] slack_max]
  if {$room - $saving < $skew_margin} {
    puts "FLOW eco_skew_refused $name path_slack_ns [format %.3f $slack] input_slack_ns [format %.3f $room] saving_ns [format %.3f $saving]"
    continue
  }
  dict incr upper_loads [$upper getName]
  dict set savings $name $saving
  lappend skew_moves $name [$leaf getName] [$upper getName]
  puts "FLOW eco_skew $name from [$leaf getName] to [$upper getName] path_slack_ns [format %.3f $slack] input_slack_ns [format %.3f $room] saving_ns [format %.3f $saving]"
}
dict for {name paths} $endpoints {
  set left 0.0
  foreach path $paths {
    lassign $path launcher slack
    set gain [expr {[dict exists $savings $launcher] ? [dict get $savings $launcher] : 0.0}]
    set left [expr {min($left, $slack + $gain)}]
  }
  if {$left >= 0.0} continue
  set register [$block findInst $name]
  set clock_pin [$register findITerm CLK]
  set output [$register findITerm Q]
  if {$clock_pin eq "NULL" || $output eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  if {[dict exists $savings $name] || [dict exists $bypassed_endpoints $name]} continue
  set room [get_property [sta::find_pin $name/Q] slack_max]
  set arrival [get_property [sta::find_pin $name/CLK] arrival_max_rise]
  if {$room - $capture_delay < $skew_margin || $arrival + $capture_delay > $capture_latest} {
    puts "FLOW eco_capture_refused $name left_ns [format %.3f $left] output_slack_ns [format %.3f $room] clock_ns [format %.3f $arrival]"
    continue
  }
  set leaf [[$clock_pin getNet] getName]
  set group 0
  while {[dict exists $capture_moves [list $leaf $group]] && [llength [dict get $capture_moves [list $leaf $group]]] >= $capture_group} { incr group }
  dict lappend capture_moves [list $leaf $group] $name
  puts "FLOW eco_capture $name left_ns [format %.3f $left] output_slack_ns [format %.3f $room] leaf [[$clock_pin getNet] getName]"
}
puts "FLOW eco_skew_moves [expr {[llength $skew_moves] / 3}] capture_leaves [dict size $capture_moves]"

# SNAPSHOT
# Every instance with its master, place, orientation and pin connections, so that the nets of new, resized,
# moved or rewired cells can be found after the repair. A net left with wires to a pin that moved stops the
# router (DRT-1010, non-orthogonal wire).
proc inst_state {inst} {
  set pins [lmap iterm [$inst getITerms] { set net [$iterm getNet]; expr {$net eq "NULL" ? "-" : [$net getName]} }]
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins
}

set before {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [inst_state $inst]
}

# REPAIR
# The feed move, the clock, SRAM-driving and weak buffers sized up, the delayed gates, the buffer moves and the new buffers, then hold at both corners, with the test controls free for the repair as
# at the earlier stages, so that shift paths keep their margin.
remove_fillers
global_route -start_incremental
foreach {feed from to} $feed_moves {
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect $to
}
foreach {buffer_name driver_name} $buffer_moves {
  set buffer [$block findInst $buffer_name]
  set driver [$block findInst $driver_name]
  $buffer setOrient [$driver getOrient]
  $buffer setLocation [expr {[lindex [$driver getLocation] 0] + [[$driver getMaster] getWidth]}] [lindex [$driver getLocation] 1]
}
foreach name $clock_upsizes { [$block findInst $name] swapMaster [[ord::get_db] findMaster sg13g2_buf_16] }
foreach name $weak_upsizes { [$block findInst $name] swapMaster [[ord::get_db] findMaster sg13g2_buf_8] }
dict for {name master} $sram_upsizes { [$block findInst $name] swapMaster [[ord::get_db] findMaster $master] }
set gate_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set chains 0
foreach {name pin count} $gate_delays {
  set gate [$block findInst $name]
  set gclk [[$gate findITerm $pin] getNet]
  set loads {}
  foreach iterm [$gclk getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  set from $gclk
  for {set index 0} {$index < $count} {incr index} {
    set net [odb::dbNet_create $block ${eco_prefix}_gate_delay_net_${chains}_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $gate_buffer ${eco_prefix}_gate_delay_${chains}_$index]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $net
    $buffer setOrient [$gate getOrient]
    $buffer setLocation [expr {$x + $index * [$gate_buffer getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set from $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
  incr chains
}
foreach {name net_name} $bypasses {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
foreach {name leaf upper} $skew_moves {
  set iterm [[$block findInst $name] findITerm CLK]
  set net [$block findNet $upper]
  $iterm disconnect
  $iterm connect $net
}
set delay_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set delays 0
dict for {group names} $capture_moves {
  set leaf [lindex $group 0]
  set first [$block findInst [lindex $names 0]]
  set new_net [odb::dbNet_create $block ${eco_prefix}_clock_delay_net_$delays]
  $new_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $delay_buffer ${eco_prefix}_clock_delay_$delays]
  incr delays
  [$buffer findITerm A] connect [$block findNet $leaf]
  [$buffer findITerm X] connect $new_net
  foreach name $names {
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setOrient [$first getOrient]
  $buffer setLocation [expr {[lindex [$first getLocation] 0] + [[$first getMaster] getWidth]}] [lindex [$first getLocation] 1]
  $buffer setPlacementStatus PLACED
}
set eco_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set count 0
foreach {net_name driver_name} $buffer_inserts {
  set net [$block findNet $net_name]
  set driver [$block findInst $driver_name]
  set load [lindex [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] ""] 0]
  set new_net [odb::dbNet_create $block ${eco_prefix}_net_$count]
  set buffer [odb::dbInst_create $block $eco_buffer ${eco_prefix}_buffer_$count]
  incr count
  $load disconnect
  $load connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setOrient [$driver getOrient]
  $buffer setLocation [expr {[lindex [$driver getLocation] 0] + [[$driver getMaster] getWidth]}] [lindex [$driver getLocation] 1]
  $buffer setPlacementStatus PLACED
}
foreach {net_name driver_name loads} $buffer_splits {
  set net [$block findNet $net_name]
  set driver [$block findInst $driver_name]
  set new_net [odb::dbNet_create $block ${eco_prefix}_net_$count]
  set buffer [odb::dbInst_create $block $eco_buffer ${eco_prefix}_buffer_$count]
  incr count
  foreach load $loads {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setOrient [$driver getOrient]
  $buffer setLocation [expr {[lindex [$driver getLocation] 0] + [[$driver getMaster] getWidth]}] [lindex [$driver getLocation] 1]
  $buffer setPlacementStatus PLACED
}
global_connect
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# A moved feed's old net has lost a pin, and is routed again with the rest.
set touched {}
foreach {feed from to} $feed_moves { dict set touched [$from getName] $from }
foreach {name leaf upper} $skew_moves { dict set touched $leaf [$block findNet $leaf] }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# The router joins SRAM pins and ports, which lie off its grid, with short jogs that it can't read back
# (DRT-1010, non-orthogonal wire), so those nets are routed afresh as well.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![$net isSpecial]} { dict set touched [$net getName] $net }
}

set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "FLOW eco_touched_nets [dict size $touched] removed_cells $removed"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/reports/${eco_out}_congestion.rpt -allow_congestion

# ROUTE AND FILL
# The touched nets are routed again; the rest of the routing stays.
set_thread_count $route_threads
detailed_route -output_drc $build/reports/${eco_out}_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
repair_routed_antennas $build/reports/${eco_out}_antennas.rpt $build/reports/${eco_out}_drc.rpt 3
puts "FLOW eco_s [expr {[clock seconds] - $started}]"
write_db $build/$eco_out.odb

extract_routed $build/$eco_out.odb $build/$eco_out.spef
report_figures $eco_out

# The repair is judged on the new wires. It stays if the sum of the worst setup and hold misses did not grow,
# so that a feed move alone stays too; otherwise the routed database goes on unchanged.
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set kept [expr {min($setup_after, 0.0) + min($hold_after, 0.0) >= min($setup, 0.0) + min($hold, 0.0)}]
puts "FLOW eco_result setup_wns_ns [format %.3f $setup_after] hold_wns_ns [format %.3f $hold_after] kept $kept"
if {!$kept} {
  file copy -force $build/$eco_in.odb $build/$eco_out.odb
  file copy -force $build/reports/${eco_in}_drc.rpt $build/reports/${eco_out}_drc.rpt
}
