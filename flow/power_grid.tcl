# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
# A Metal5 strap over a rail would block that rail's vias up to TopMetal1 along the whole row, so the straps
# are narrow and run between rails. Extended to the ring they leave pdngen no room for those vias either.
add_pdn_stripe -grid core -layer Metal5 -width $cross_strap_width -pitch $cross_strap_pitch \
  -spacing [expr {$cross_strap_pitch / 2 - $cross_strap_width}] -offset [expr {$row_height / 2}]
# The rails reach TopMetal1 through narrow Metal4 stripes and the Metal5 straps. Rails joined straight to the
# 16 um straps gave via stacks as wide as the straps, which blocked Metal2 to Metal5 under half of the core,
# and the first detailed route stalled on Metal2 and Metal3 shorts there.
add_pdn_stripe -grid core -layer Metal4 -width $rail_strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $rail_strap_width}] -offset [expr {($strap_pitch / 2 + $strap_width - $rail_strap_width) / 2}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Metal5 straps cross the SRAMs' upright Metal4 supply pins, which the core grid never reaches.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY TAPS
# Each supply enters at TopMetal1 pins on the straps at the written positions, carried out to the die edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set tap_depth [ord::microns_to_dbu 10.0]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDY] > 10 * [$box getDX]} { lappend straps $box }
    }
  }
  set taps [odb::dbSWire_create $net ROUTED]
  dict for {edge positions} [dict get $supply_taps $name] {
    foreach x $positions {
      set strap ""
      foreach box $straps {
        if {abs(([$box xMin] + [$box xMax]) / 2 - [ord::microns_to_dbu $x]) <= 10} { set strap $box }
      }
      if {$strap eq ""} {
        set centres [lsort -real [lmap box $straps { format %.2f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] }]]
        error "no $name strap on TopMetal1 at x = $x um; straps nearby: [lmap c $centres { if {abs($c - $x) < 100} { set c } else continue }]"
      }
      if {$edge eq "north"} {
        set low [$strap yMax]
        set high [$die yMax]
        set pin_low [expr {$high - $tap_depth}]
      } else {
        set low [$die yMin]
        set high [$strap yMin]
        set pin_low $low
      }
      odb::dbSBox_create $taps $top_layer [$strap xMin] $low [$strap xMax] $high STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer [$strap xMin] $pin_low [$strap xMax] [expr {$pin_low + $tap_depth}]
      $pin setPlacementStatus FIRM
    }
  }
}
