set design gander_t1d
set build $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]

# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1}
# The layout stages keep the smallest buffer out of repair. A buf_1 that repair_design gave each half of an
# SRAM's BIST mask bus drove it at 1.0 ns once routed, and on the routed database it split long nets into
# chains that cost the worst path 0.35 ns.
lappend dont_use sg13g2_buf_1

# The flow repeats exactly only at a fixed thread count.
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]

proc read_kit {} {
  global platform sram_views sram_masters corner_names sram_corner_names
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_views/lef/$master.lef
  }
  define_corners {*}[dict keys $corner_names]
  dict for {corner name} $corner_names {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$name.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_views/lib/${master}_[dict get $sram_corner_names $corner].lib
    }
  }
}

# Sign-off scales the nominal extraction's capacitance by 1.12 at the slow corner and 0.88 at the fast one,
# so the estimates of placement, the tree and global routing take the kit's values scaled alike.
set cap_scale {slow 1.12 fast 0.88}

proc scale_rc {} {
  global platform cap_scale
  set handle [open $platform/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  dict for {corner factor} $cap_scale {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $factor}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
        set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * $factor}]
      } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via ohms]} {
        set_layer_rc -corner $corner -via $via -resistance $ohms
      }
    }
  }
}

proc read_stage {odb {mode func}} {
  global platform dont_use
  read_kit
  read_db $odb
  read_sdc constraints/$mode.sdc
  source $platform/setRC.tcl
  scale_rc
  set_dont_use $dont_use
  # After global placement, repair neither removes nor resizes the SRAM output buffers, nor rebuffers their
  # inputs. In run 9 the tree stage's setup repair took one out, and a repeater 155 um from the pin left
  # A_DOUT[41] of lane 1's bit-plane SRAM at 65.3 fF against 64 fF once routed.
  set sram_output_buffers [get_cells -quiet sram_output_buffer_*]
  if {[llength $sram_output_buffers]} {
    set_dont_touch $sram_output_buffers
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_output_buffers -filter "direction == input"]]
  }
  # Spare cells are fixed from the floorplan on, and no repair may size, rewire or remove them.
  set spares [get_cells -quiet spare_*]
  if {[llength $spares]} { set_dont_touch $spares }
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
}

# FLOORPLAN
set target_utilization 0.53             ;# cells and SRAMs over the core, as placed
set core_width 2980.80                  ;# 3.12 mm2 of cells, spares and SRAMs at 53%, aspect 1.511
set core_height 1973.16                 ;# 522 rows, so that the die stays above 1.47 to 1 with the ring margin
set core_margin 60.0                    ;# room for the core ring
set pin_pitch 8.64                      ;# test access pins on the south edge
set pin_halo 40.0                       ;# keep-out on an SRAM's pin edge
set side_halo 10.0                      ;# keep-out on its other edges
set center_gap 20.0                     ;# between the state and bit-plane SRAMs of a center row, covered by their keep-outs
set center_row_gap 3.0                  ;# between the two center rows, over the 1.8 um that NW.b1 asks between the SRAMs' wells

# ROUTING
set min_routing_layer Metal1
set max_routing_layer TopMetal1         ;# TopMetal2 belongs to the chip

# POWER GRID
set rail_width 0.44
set strap_width 16.0                    ;# TopMetal1, vertical
set strap_pitch 60.0
set rail_strap_width 2.0                ;# Metal4, vertical, under the middle of each TopMetal1 strap
set cross_strap_width 2.6               ;# Metal5, horizontal, between two rails of every fourth row
set cross_strap_pitch 15.12
set sram_strap_width 6.0                ;# Metal5, horizontal, over the SRAMs
set sram_strap_pitch 30.0
set ring_width 24.0
set ring_spacing 3.0
set ring_offset 3.0
# Each supply enters at the centres of these straps, in um. Sign-off takes the pins as the grid's sources.
set supply_taps {
  VDD {north {525.00 1545.00 2505.00} south {765.00 2265.00}}
  VSS {north {555.00 1575.00 2535.00} south {795.00 2295.00}}
}

# SPARE CELLS
# Name, master and count of each kind in an island. The flop's pins and the inputs of the gates are tied.
set spare_mix {
  flop    sg13g2_sdfrbpq_1 1
  nand    sg13g2_nand2_1   2
  nor     sg13g2_nor2_1    2
  inv     sg13g2_inv_1     2
  mux     sg13g2_mux2_1    1
  aoi     sg13g2_a21oi_1   1
  oai     sg13g2_o21ai_1   1
  xnor    sg13g2_xnor2_1   1
  buffer  sg13g2_buf_8     1
  tielo   sg13g2_tielo     2
  tiehi   sg13g2_tiehi     2
}
set spare_rows 2                        ;# rows of an island
set spare_pitch 250.0                   ;# island lattice, both ways
set spare_reach 180.0                   ;# from any point outside the SRAM keep-outs to an island centre
set spare_clearance 10.0                ;# from SRAMs and keep-outs
set spare_strip_depth 40.0              ;# port-buffer strip along the core edge in front of each pin
set spare_strip_reach 40.0              ;# its extent on either side of the pin
set spare_tie_loads 7                   ;# one load below the Liberty fanout limit of 8

# PLACEMENT
set density_margin 0.05                 ;# target density over the cells' share of the free area
set scan_chains 16
