GANDER-T1D chip integration
===========================

GANDER-T1D is delivered as one hard block, ``gander_t1d``, for the IHP SG13G2
chip. It has three clocks of its own (clk, hclk, tck), one supply pair (VDD,
VSS) entering on TopMetal1 at ten pins, and signal pins on Metal2 and Metal3 at
the die edge. Everything from Metal1 to TopMetal1 inside the outline belongs to
the block, and TopMetal2 belongs to the chip. The port protocols and registers
are in :doc:`interface`, and the design behind the numbers here is in
:doc:`plan`.

Figures that come from a layout run are given in tables with the run that made
them. The block is handed over as release 1.4 (commit c45faf9,
:doc:`../runs/release`, Release 1.4 layout), a new layout of the whole block
from rtl/ on release 1.2's outline, floorplan and supply taps, signed off with
``make signoff``; its verdict stands in the README. Releases 1.0 to 1.3 are
earlier databases and are not to be used. Where release 1.4 did not measure a
figure, the figure of an earlier run is given and marked with that run.

Hand-off views
--------------

``make views`` writes the views into build/views from the final database, one
OpenROAD session per corner, mode or view.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - gander_t1d.gds
     - layout, with the standard cells' and SRAMs' own layouts merged in
   * - gander_t1d.lef
     - abstract: size, pins with their layers, obstructions on Metal1 to TopMetal1
   * - gander_t1d.v, gander_t1d_pg.v
     - netlist without and with supply pins
   * - gander_t1d_typ.lib, _slow.lib, _fast.lib
     - timing models at typ_1p20V_25C, slow_1p08V_125C and fast_1p32V_m40C, in func mode
   * - gander_t1d_typ.spef, _slow.spef, _fast.spef
     - extracted parasitics; one extraction at nominal capacitance, with ``*C_UNIT`` 1, 1.12 and 0.88 PF
   * - gander_t1d_func.sdc, _shift.sdc, _capture.sdc, _mbist.sdc, _jtag.sdc
     - constraints per mode, with propagated clocks and the port budgets referred to their registers
   * - gander_t1d_chains.txt
     - scan chains, element by element (see :doc:`test`)
   * - gander_t1d_bist.txt
     - memory BIST per macro, generated from the RTL (see :doc:`test`)
   * - gander_t1d_spares.txt
     - spare cells, one line each: instance, master, lower-left corner, orientation, and the net and
       driving cell of every pin (see Spare cells below)

The timing models carry the clocks, case analysis and crossing exceptions of
func mode. They leave out the port budgets and the driving cells and loads of
the block's own constraints, so the chip applies its own.

The flow checks the abstract as it writes it. Metal1 to TopMetal1 must each be
obstructed over the whole outline, TopMetal2 and TopVia2 must be free, every
pin must be on the layer it has in the database, and the supplies must be on
TopMetal1. ``make views-fault`` shows that the check rejects an abstract with
the TopMetal1 obstruction moved to TopMetal2.

Outline
-------

The block is a rectangle of about 1.5 to 1, long east-west, with the core ring
in a 60 um margin on every side. The core follows from the placed area at 53%
utilization, as the plan's Floorplan section derives it.

.. list-table::
   :header-rows: 1

   * - outline
     - die um
     - core um
     - from
   * - release 1.2
     - 3100.80 x 2094.12 (6.493 mm2, aspect 1.481)
     - 2980.80 x 1973.16 (aspect 1.511)
     - release 1.2's database, grown by 22.08 x 3.78 um for the spare cells
   * - release 1.1
     - 3078.72 x 2090.34 (6.436 mm2, aspect 1.473)
     - 2958.72 x 1969.38 (aspect 1.502)
     - release 1.1's database, not to be used

The origin is the lower-left corner of the die. The centre SRAM rows stand
3.0 um apart, so they no longer abut on the horizontal centre line.

Pin map
-------

Signal pins are 0.2 um wide and reach 1 um into the die from its edge. The
positions along an edge are set as fractions of the core, so they move with the
outline. Pins of a group are evenly spaced in the listed order.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order from south or west
     - layer
     - stretch, core fraction
     - stretch in release 1.2, um
   * - west
     - clk, rst_n, tck, trst_n
     - Metal3
     - 0.02 to 0.05
     - y 99.5 to 158.8
   * - west
     - cb_valid, cb_ready, cb_last, cb_data[0] to [31]
     - Metal3
     - 0.44 to 0.56
     - y 928.6 to 1165.1
   * - east
     - cf_valid, cf_ready, cf_last, cf_data[0] to [63]
     - Metal3
     - 0.40 to 0.60
     - y 849.7 to 1244.0
   * - north
     - hclk, hresetn, hsel, htrans, hwrite, hsize, haddr, hready, hwdata,
       hrdata, hreadyout, hresp, irq
     - Metal2
     - east of the north SRAM row to 0.99
     - x 2228.2 to 3010.6
   * - south
     - tms, tdi, tdo, tdo_en, test_mode, scan_en, scan_in[0] to [15],
       scan_out[15] to [0]
     - Metal2
     - at 8.64 um, ending 20 um west of the keep-out of lane 1's segment rings
     - x 532.3 to 852.0
   * - north, south
     - VDD, VSS
     - TopMetal1
     - fixed x, see Supply taps
     -

Buses are placed in index order (cb_data[0] nearest cb_last). Chain k has its
scan_in and scan_out k pins from the two ends of the scan group, so the pair of
chain 15 sits in the middle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - drives
   * - clk
     - 8.695 ns (115 MHz)
     - west edge, southwest corner
     - loader, lanes, output unit, BIST, clk side of the registers
   * - hclk
     - 20 ns (50 MHz)
     - north edge, west end of the AHB-Lite group
     - AHB-Lite slave and its registers
   * - tck
     - 40 ns (25 MHz)
     - west edge, southwest corner
     - TAP

The three clocks are asynchronous to each other in every mode but shift. The
block needs no phase or frequency relation between them, and the chip must not
assume one between the block's ports either: the stream ports belong to clk,
the AHB-Lite ports and irq to hclk, and the TAP ports to tck. Every crossing
inside the block is a two-flop synchronizer or data held under a synchronized
handshake, and the constraints bound each crossing path by one clk period.
The block was timed at the periods above only. In shift mode the tester
drives clk and hclk from one 40 ns source, in phase, and holds tck low.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. The chip must therefore clock the registers
that face the block so that they see their edge at that mean arrival, which
means balancing its own tree against the block's insertion delay below.

.. list-table:: Clock arrival at the registers, measured from the block's clock pin
   :header-rows: 1

   * - clock
     - mean arrival, slow, ns
     - insertion / skew, slow, ns
     - run
   * - clk
     - 2.773
     - 2.980 / 0.441
     - release 1.4
   * - hclk
     - 2.798
     - 2.804 / 0.014
     - release 1.4
   * - tck
     - 2.607
     - 2.614 / 0.160
     - release 1.4

All three are scripts/check_clock's figures on the extracted final database
at the slow corner. hclk and tck are delayed at their pins so that their
registers see the edge with clk's, which the chip must allow for when it
balances its own sinks of hclk and tck. In release 1.4 the SRAM clock pins
lead the clk register mean by 0.286 to 0.392 ns, inside the planned window of
0.35 +/- 0.1 ns (the plan's Clock tree section). This lead stays inside the
block. The ECO stage takes the clock of 9 registers from ahead of their leaf
buffers (two of them two levels ahead), as useful skew (the plan's Clock tree
section), and delays the branches of nine of the ten BIST clock gates, which the tree
left early, by 20 sg13g2_buf_8 in all. The figures above include both. clk's
latest register is 0.020 ns inside the 3.0 ns limit.

The two falling-edge TAP registers (tdo and tdo_en) are clocked through the
TAP's inverted branch, which runs about 3,500 um from the tck pin in the
southwest corner to the TAP with 8 sg13g2_buf_16 repeaters. Its feed takes
tck from the point of the pin's delay chain that brings those two registers
nearest tck's register mean, chosen again on the extracted wires at the
ECO stage (flow/tap_feed.tcl, and :doc:`../runs/release`, TAP clock branch).
In release 1.4 it takes tck at the pin, ahead of the delay chain, and six
sg13g2_buf_8 after the branch inverter bring the two registers to 0.136 ns
ahead of tck's mean. In run 10 the feed hung behind the whole chain, and tck
missed both its limits (3.396 / 0.924 ns).

Port timing
-----------

Each budget is the time that the chip may use outside the block, counted from
the mean clock arrival at the block's registers of the port's clock. Minimum
delays are 0 ns, so any hold the chip's registers need is the chip's to add.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, capture, mbist, jtag
     - shift
   * - cb_valid, cb_last, cb_data, cf_ready (in)
     - clk
     - input delay 3.9 ns
     - 16 ns against clk at 40 ns
   * - cb_ready, cf_valid, cf_last, cf_data (out)
     - clk
     - output delay 3.5 ns
     - 16 ns against clk at 40 ns
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hresetn (in)
     - hclk
     - input delay 11.0 ns
     - 16 ns against hclk at 40 ns
   * - hrdata, hreadyout, hresp, irq (out)
     - hclk
     - output delay 11.0 ns
     - 16 ns against hclk at 40 ns
   * - tms, tdi (in)
     - tck
     - input delay 16.0 ns, sampled on the rising edge
     - 16 ns against clk at 40 ns, TAP idle
   * - tdo, tdo_en (out)
     - tck
     - output delay 16.0 ns, changed on the falling edge
     - 16 ns against clk at 40 ns
   * - scan_in, scan_out
     - shift clock
     - not used (scan_en low gates them)
     - 16 ns against clk at 40 ns
   * - rst_n, trst_n
     - none
     - 8.695 ns to the first flop, no hold
     - held high
   * - test_mode, scan_en
     - none
     - constant 0
     - constant 1, see Test controls

Stream ports are registered next to their pins inside the block. The block's
models assume a sg13g2_buf_4 driving each input and 20 fF on each output, with
5% early and late derates. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
   * - rst_n
     - asynchronous, at any time
     - at any time; the block's own synchronizer releases the clk domain
   * - hresetn
     - asynchronous
     - synchronous to hclk, inside the 11 ns AHB-Lite input budget (timed as recovery)
   * - trst_n
     - asynchronous
     - with tms held high, so that the TAP stays in Test-Logic-Reset at the next tck edge

Each reset can be asserted and released alone. None of them depends on another
or on a clock running, and what each one does to the other domains is given in
the Resets section of :doc:`interface`. The system ties rst_n to the resets of
the tier-2 parser and the dequantizer, and hresetn to the fabric master's
reset. trst_n is the tester's or the chip TAP controller's.

In test_mode the reset synchronizer passes rst_n straight through, so in
capture rst_n behaves as a direct asynchronous reset under the tester's
control.

Test controls
-------------

test_mode and scan_en must both be 0 in functional use, with no glitch. They
are constants in every timing mode, so their transitions are not timed: the
chip's test controller changes them only with clk and hclk stopped. scan_in
and scan_out pass AND gates with scan_en, so scan_out reads 0 and scan_in is
ignored whenever scan_en is low. Every scan_in must still be driven, since an
input may never float. tdo_en is the output enable for a tdo pad or a shared
test data line.

Supply taps
-----------

VDD and VSS each enter at five pins on TopMetal1, three on the north edge and
two on the south edge. Each pin is a 16 x 10 um end of a vertical TopMetal1
strap, flush with the die edge. Their x positions are set in die coordinates
in flow/setup.tcl and stay put when the outline grows, and the floorplan stage
stops if the grid has no strap under one of them. They are the supply sources
of the block's drop analysis.

.. list-table::
   :header-rows: 1

   * - rail
     - north edge, x of the pin centre, um
     - south edge, x of the pin centre, um
   * - VDD
     - 525.00, 1545.00, 2505.00
     - 765.00, 2265.00
   * - VSS
     - 555.00, 1575.00, 2535.00
     - 795.00, 2295.00

The chip connects each pin on TopMetal1 at the die edge, or from TopMetal2
through TopVia2 onto the pin's own area. All ten pins must be connected.

The current per tap is taken at 1.25 times the peak power, where the peak is
the heavier of full-rate decoding and BIST on every macro at once. Power is
judged at the typical corner (1.2 V) and the drop also at the slow corner
(1.08 V, 125 C), where the specification states it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, decode workload, sign-off (typical)
     - 138.0 mW
     - release 1.2
   * - power, decode workload, scripts/check_ir
     - 112.7 mW
     - release 1.2
   * - power, BIST on every macro, scripts/check_ir
     - 98.3 mW
     - release 1.2
   * - 1.25 times the heavier (138.0 mW)
     - 172.6 mW, 143.8 mA per rail
     - release 1.2
   * - current per tap, 27% of the rail (largest share below, rounded up)
     - 38.8 mA
     - release 1.2
   * - power at slow_1p08V_125C, decode / BIST, scripts/check_ir
     - 102.8 mW / 86.0 mW
     - release 1.2
   * - slow decode raised by the typical ratio (1.2253), times 1.25
     - 157.4 mW, 145.7 mA per rail
     - release 1.2
   * - current per tap at the slow corner, 27% of the rail
     - 39.3 mA
     - release 1.2

scripts/check_ir computes both cases from their own switching activity, and
scales both by the factor that takes the decode workload to 1.25 times
sign-off's power, the heavier one. At the slow corner it powers the same
activity from the slow Liberty on sign-off's slow extraction and raises it by
the typical corner's ratio of sign-off's power to its own, since sign-off
gives no slow-corner power. The rail current there is the larger of the two,
so the slow-corner figure per tap is the one to size for.

The check also reads how each rail's current divides between its five taps
from PDNSim's solution of each case, and writes the split to its log. The
taps must deliver the current of the rail's sinks to within 1%, and the sinks
must match the analysed power to within 1%. In release 1.2 both held to 0.01 mA.
The shares below are of the rail current, so they hold at any scale. The last
column is the decode workload at 1.25 times sign-off's 138.0 mW (143.8 mA per
rail).

.. list-table:: Share of the rail current per tap, release 1.2
   :header-rows: 1

   * - rail
     - tap, edge and x of the pin centre, um
     - decode workload
     - BIST on every macro
     - decode, scaled
   * - VDD
     - north 525.0
     - 20.0%
     - 19.4%
     - 28.7 mA
   * - VDD
     - north 1545.0
     - 22.1%
     - 25.9%
     - 31.9 mA
   * - VDD
     - north 2505.0
     - 15.7%
     - 13.1%
     - 22.6 mA
   * - VDD
     - south 765.0
     - 17.8%
     - 16.2%
     - 25.6 mA
   * - VDD
     - south 2265.0
     - 24.4%
     - 25.4%
     - 35.1 mA
   * - VSS
     - north 555.0
     - 20.7%
     - 20.3%
     - 29.8 mA
   * - VSS
     - north 1575.0
     - 20.9%
     - 24.2%
     - 30.1 mA
   * - VSS
     - north 2535.0
     - 15.7%
     - 13.3%
     - 22.6 mA
   * - VSS
     - south 795.0
     - 18.7%
     - 17.7%
     - 26.9 mA
   * - VSS
     - south 2295.0
     - 24.0%
     - 24.5%
     - 34.5 mA

The three north taps of a rail carry 57% to 58% of its current, and no tap
carries more than 25.9% (VDD north 1545.0, BIST on every macro). The chip
should size each tap's connection for the largest share rather than the even
fifth. The advice stays 27% of the rail current at 1.25 times the peak
power, which is 38.8 mA of release 1.2's 143.8 mA per rail at the typical
corner and 39.3 mA of 145.7 mA at the slow corner. At the slow corner the
largest share of each rail and case moves by at most 0.1 point (25.8%
against 25.9% for VDD in BIST).

IR budget
---------

The block takes 2% of the supply per rail (21.6 mV at the slow corner's
1.08 V, 24 mV at 1.2 V) as its share of the chip's static drop, from the tap
pins to any cell, at 1.25 times the peak power. Sign-off
holds the decode workload to 1.6% at its own power, which is the same limit.
The chip's grid must hold its drop up to the taps within the rest of the chip
budget.

.. list-table::
   :header-rows: 1

   * - analysis
     - worst drop
     - run
   * - sign-off, decode workload at 138.0 mW
     - 4.93 mV on the worst rail (0.41%)
     - release 1.2
   * - scripts/check_ir, decode at 1.25 times 138.0 mW (1.53 times its own power)
     - 0.59% VDD, 0.69% VSS
     - release 1.2
   * - scripts/check_ir, BIST on every macro at the same scale
     - 0.55% VDD, 0.66% VSS
     - release 1.2
   * - scripts/check_ir, slow corner, decode at 1.25 times 125.9 mW, share of 1.08 V
     - 5.6 mV at own power, 0.79% VDD; 6.2 mV, 0.88% VSS
     - release 1.2
   * - scripts/check_ir, slow corner, BIST on every macro at the same scale
     - 4.4 mV, 0.62% VDD; 5.8 mV, 0.83% VSS
     - release 1.2

Both analyses treat the five taps of a rail as ideal sources at one voltage.

Keep-outs and layers
--------------------

- No chip cell or wire may enter the outline on Metal1 to TopMetal1. The
  abstract obstructs these layers over the whole die, pins included, so
  every signal pin is reached from outside the outline on its own layer.
- TopMetal2 is free over the whole block for the chip's power and signals.
  TopVia2 may land on the block only on its supply pins.
- The 60 um margin holds the block's 24 um core ring (Metal5 on the north and
  south sides, TopMetal1 on the east and west sides), which is part of the
  block and not a chip routing channel.
- Signals of the block route on Metal2 to TopMetal1 and clocks on Metal3 to
  TopMetal1. Nothing of the block lies on TopMetal2.

Spare cells
-----------

The block carries 1,504 spare cells in 94 islands of 16 (:doc:`plan`, Spare cells), 19,443 um2 of cell
area, so that a late fix can be made in Metal1 to TopMetal1 and their vias with every base layer of the
released database unchanged. Each island holds one sg13g2_sdfrbpq_1 flip-flop, two each of sg13g2_nand2_1,
sg13g2_nor2_1 and sg13g2_inv_1, one each of sg13g2_mux2_1, sg13g2_a21oi_1, sg13g2_o21ai_1,
sg13g2_xnor2_1 and sg13g2_buf_8, and two each of sg13g2_tielo and sg13g2_tiehi. For chip integration:

- The spares are inside the outline and under the abstract's obstructions, so the LEF, the pins and the
  supply taps do not change when a fix uses them, and the chip's TopMetal2 is not touched.
- Every spare input is tied by a tie cell of its island and every spare output is open, and the spare
  flip-flops' clocks and resets are tied low. Nothing in a spare switches, so the spares add only leakage,
  which the power figures include, and no clock sink: the clock insertion and skew are those of the
  design's registers.
- A fix that uses a spare changes the netlist, the parasitics and the timing models. It comes as a new
  release of the block with new views, and the chip's timing must be run again with them; the LEF stays.
- The instances are named spare_NNN_KIND (NNN the island, KIND flop, nand_0, nor_1, tielo_0, ...), and
  gander_t1d_spares.txt lists each with its place and its tie connections. Equivalence of the netlist
  with the RTL holds with the spares in, since they drive nothing.

Release 1.3: what changes for the chip
--------------------------------------

Release 1.3 is release 1.2 changed in Metal1 to TopMetal1 and their vias
only, on the spare cells (:doc:`plan`, Release 1.3 change). The outline, the
pins, the LEF and every base layer stay as they are, so the chip's floorplan
and its base masks do not change. The netlist, the parasitics, the timing
models, the chain description and the spare list are new, and the chip's
timing and its test patterns must be run again with them.

- AHB-Lite: an access at an unlisted address (0x010 to 0x01C, and 0x030 to
  0xFFC) now ends with the two-cycle ERROR response, which the fabric reports
  to software as a bus fault. A driver written for release 1.2 that touched
  those addresses, expecting OKAY and zero read data, must be checked.
  STATUS bit 2 (ERR) is sticky, set by every ERROR response, cleared by
  writing 1 or by hresetn, and drives no interrupt (:doc:`interface`).
- Lanes: a lane whose BIST run found a fault in any of its macros stays out
  of the rotation until a new run of each failed macro passes, or rst_n. With
  one lane out the block decodes at half its rate, and with a failed macro in
  each lane the code-block stream stops (cb_ready low) until a rerun passes or
  rst_n. rst_n clears every FAIL and returns both lanes to the rotation
  untested. After a BIST has set a FAIL bit, and after every rst_n that
  follows it, software reruns the failed macros before the parser sends
  code-blocks.
- Masks: only the wiring layers change. The hand-off view
  gander_t1d_masks.txt lists the GDS layers whose shapes differ from release
  1.2's, from a per-layer XOR of the two GDS files; every base layer shows
  none. The sign-off of the base layers is the frozen check (base_layers,
  pins and outline kept against release 1.2's database).

What the neighbours must balance
--------------------------------

- The clocks of the registers facing the stream, AHB-Lite and TAP ports arrive
  at the block's mean register arrival (Clocks above), since every port
  budget counts from there.
- The tier-2 parser and the dequantizer register their ends of the streams
  and keep to the 3.9 ns and 3.5 ns budgets. The fabric keeps to 11 ns on
  AHB-Lite.
- The ten supply pins are fed at one voltage per rail. A difference between
  taps adds to the block's own drop, which was analysed with equal taps.
- Port hold is left to the chip, because the block's minimum budgets are 0 ns.

Open points
-----------

- Release 1.4 (commit c45faf9) is signed off (SIGNOFF PASS, every own check
  passing) and replaces release 1.3. It is a new layout of the whole block
  from its RTL (:doc:`plan`, Release 1.4 layout) on release 1.2's outline,
  pins and supply taps, with three repairs: the loader no longer stops on one
  lane's descriptor queues, STATUS and BAD_COUNT take a clk-domain event one
  hclk cycle later than before (so the CORE_RESET flag masks what rst_n
  clears), and request and response data of the crossings keep their values
  through the sender's reset. The chip sees the same outline, pins and LEF
  abstract (md5 745bd9156bb4ef1f17355e18651add27), new netlist, SPEF and
  Liberty views and new scan chains, and every spare unused again. Figures and
  the release record are in :doc:`../runs/release`, Release 1.4 layout. The
  power and IR tables below are still release 1.2's, as marked, since
  release 1.4's own checks were not written into them.
- Release 1.3 (commit d79937d) is signed off and replaces release 1.2. Against
  release 1.2 the chip sees the same outline, pins and abstract (the LEF's
  md5 is release 1.2's, 745bd9156bb4ef1f17355e18651add27) and base masks, a
  netlist with 36 spares in use (35 gates and spare_091_flop), new SPEF and
  Liberty views, chain 0 one flip-flop longer (993), hclk insertion 2.618 ns
  against 2.601 ns (spare_091_flop is the latest hclk register, its leaf's
  seven sinks within 2.609 to 2.618 ns), and the register and lane changes
  above. Figures and the release record are in :doc:`../runs/release`,
  Release 1.3.
- Release 1.2 is signed off (SIGNOFF PASS) and replaces release 1.1. Against
  release 1.1 the chip sees a die 22.08 um wider and 3.78 um taller
  (3100.80 x 2094.12 um), signal pins on the north, east and south edges and
  the three north supply taps of each rail moved with the outline (the taps
  keep their x positions), clk insertion 2.876 ns against 2.856 ns, and new
  views, among them the spare cell list.
- DRC of release 1.4 passes with the SRAMs read as black boxes and
  without the density rules. A flat run of the kit's deck with the macros'
  layouts on the centre SRAM rows finds nothing beyond the macros' own
  markers (scripts/check_seam).
- In release 1.4 setup at the slow corner is met by 0.010 ns and hold at the
  fast corner by 0.039 ns, and clk's insertion delay is 2.980 ns against
  3.0 ns. The chip's
  own derates and budgets must not assume more margin inside the block. The
  setup margin comes from the ECO stage's useful skew on the MQ state
  registers' paths (:doc:`../runs/release`, Second ECO pass).
- A metal-only fix on the spares was first tried on a copy of release 1.2's
  database (:doc:`../runs/eco_trial`); release 1.3 is the first made
  (:doc:`../runs/metal_eco`). The spares it used were the nearest to the
  AHB-Lite slave and to the lanes' BIST_FAIL read muxes, so for what is left
  14 of 33 kinds and domains lie over 200 um from some register, at most
  388.1 um (hclk registers to a free MUX2; scripts/check_spares). A further
  fix in those regions reaches farther.
