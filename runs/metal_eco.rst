Metal-only change of release 1.3
================================

Release 1.3 is release 1.2's finished database (build/route/6_final.odb) with the change of function of
:doc:`../doc/plan` (Release 1.3 change) made on its spare cells in Metal1 to TopMetal1 and their vias.
`make metal-eco` runs flow/metal_eco.tcl, which reads the change as data from flow/metal_change.tcl, and
writes build/metal (6_final.odb, .def, .v, .gds, .sdc and metal_change.spares, the list of used spares).

The change
----------

Each line of flow/metal_change.tcl is one spare: its kind, the new net that its output drives, its inputs
and, where it replaces a register's input, the pins that it takes over. The stage looks each reference up in
the unchanged database and takes the free spare of the kind nearest to the cells that the line joins.

.. list-table:: Spares by change and kind
   :header-rows: 1

   * - change
     - NAND2
     - NOR2
     - inverter
     - OAI21
     - MUX2
     - BUF8
     - flip-flop
     - total
   * - unlisted address, ERROR response
     - 4
     - 1
     - 5
     - 1
     - 3
     - 0
     - 0
     - 14
   * - STATUS.ERR, set, clear and read
     - 3
     - 1
     - 1
     - 1
     - 1
     - 2
     - 1
     - 10
   * - lane 0 kept out after a failed BIST
     - 2
     - 3
     - 1
     - 0
     - 0
     - 0
     - 0
     - 6
   * - lane 1 kept out after a failed BIST
     - 2
     - 3
     - 1
     - 0
     - 0
     - 0
     - 0
     - 6
   * - total
     - 11
     - 8
     - 8
     - 2
     - 4
     - 2
     - 1
     - 36

The AHB-Lite slave's bus state is one-hot, with BUS_IDLE stored inverted because the scan flip-flop
sg13g2_sdfrbpq_1 has no set. The override for an unlisted address therefore sets BUS_ERROR's bit, clears
the other three, sets the stored-inverted idle bit through a MUX2 with a tie-high input, and does the same on
hresp and hreadyout. The STATUS read mux lies 250 um from the cells it joins, since the one mux of each
island by the bus registers is taken, so each of its two long nets ends at an sg13g2_buf_8: hrdata[2] takes
the mux through the buffer of the island nearest to that register, and the mux takes release 1.2's next
value of hrdata[2] through the buffer of its own island. The lanes' rule needs no register, since the loader's rotation flag and the lane's
rotation_left already store !in_rotation; one NAND2 a lane replaces the BUSY OR's drive of the wire buffer
chain that feeds both. The gates that take the FAIL nets sit by the lane's BIST_FAIL read muxes, where all
five nets of the lane meet, and take the two of lane 0 and the one of lane 1 that reach those muxes only
through a wire buffer from the buffer's output.

Bring-up
--------

- The first RTL of the change set the unlisted-address override inside the bus state machine's case. The
  equivalence check compares next states over every state of a one-hot register, reachable or not, and
  that form gave a different next state than release 1.2's logic plus a small override in states that the
  machine never reaches (hrdata[2], hreadyout, hresp and u_ahb.state[0]). The RTL now applies the override
  after the case statement (rtl/ahb_regs.sv), which is the structure that the spares build, and gives the
  same function in every reachable state.
- The router joins SRAM pins and ports, which lie off its grid, with short jogs that it cannot read back
  from a database (DRT-1010, non-orthogonal wire). The stage destroys the wires of those nets and routes
  them again with the nets that the change touches.
- The first placements of the lanes' gates took the spares nearest to the five BIST_FAIL flip-flops of
  each lane, far from the read mux that every FAIL net already reaches. The long new branches broke the
  antenna rule on the FAIL nets, and with no diode to add the gates were moved next to the lane's BUSY OR
  (-near in the data), beside that read mux.
- Nets whose pins do not change are not routed again by the incremental global router, so an antenna
  round that only destroyed a net's wire got the same guides, the same route and the same violation. Each
  round now takes one pin of every violating net off and puts it back, and steers the net by the layer on
  which it breaks the rule (flow/metal_antennas.tcl). A gate that sees a long run on Metal4 or above is
  joined to its driver only through a higher layer, so that net is kept below Metal4. A gate that sees
  a long Metal2 or Metal3 run gets the opposite treatment, and a net that still fails after one way is tried
  the other way.
- The first full run (below) left three nets over the rule. The lanes' gates then moved by the BIST_FAIL
  read muxes of their own FAIL nets, and two FAIL nets of lane 0 and one of lane 1 are taken after their wire
  buffers, where the copy reaches those muxes; the OR is grouped by which nets pass the same island, so that
  no FAIL net gains a branch longer than about 130 um. hrdata[2] took the STATUS read mux through the buffer
  of the island nearest to the register. A second run of the stage at commit 8f6c381 then left one net over
  the rule after the first route: _013139_, release 1.2's next value of hrdata[2], 619 um from its driver
  to the mux's A0, with a ratio of 257 on Metal3 against 200. Three antenna rounds, lifted, all but closed
  above Metal3 and kept below Metal4, gave the same report to the byte each time, so the steering through
  the global router's adjustments did not reach that net; the run was stopped. The mux now takes that
  value through the buffer of its own island (5.5 um away), so the long net ends at the buffer's gate
  (0.7254 um2 against the mux input's 0.2262), and a round whose report repeats the last one's ends the
  rounds.
- repair_antennas -jumper_only after the incremental global route left the design with 161,958 router
  violations in one trial and is not used.
- The detailed router's result depends on its thread count, so the stage is run at the flow's
  ROUTE_THREADS of 12 only.

First full run of the stage
---------------------------

A clean clone at commit 544870a rebuilt release 1.2 with `make finish FLOW_THREADS=8 ROUTE_THREADS=12`
from an empty build folder. Its digests equal release 1.2's: 1_synth.v 2c76e3ae6498eabc9bf79f00ad8eeda6,
3_place.odb a5fbae50b03e59ee770d28fe247fbc94, 4_cts.odb 9a8c30982eaca026c7da1389f94936b5, 5_route.odb
4583508bcaf5b473f8ae0c3a09146917 and 6_final.odb cf5bee981c1db88f23c40a6893723e59. Its 6_final.gds
(9727332ebc2f359fe654a718586f8595) differs from release 1.2's by md5, which the GDS time stamps can
explain; the date fields were not compared this time. `make metal-eco` then ran on that database and
stopped after 5,663 s:

::

  METAL spare_091_flop threaded into chain 0 (scan_in[0]) between u_ahb.g_done_sync\[1\].u_sync.q$_DFF_PN0_ and u_ahb.done_last\[1\]$_DFF_PN0_: hops 48.2 and 63.5 um, 96.5 um added
  METAL changed_nets 94 touched_nets 3261
  METAL antenna_round 1 violations 6
  METAL antenna_round 2 violations 4
  METAL antenna_round 4 violations 3
  METAL antenna_round 6 violations 3
  METAL antenna_net 6 g_lane\[0\].u_lane.g_bist_seg\[1\].u_bist.fail Metal3,Metal4 up
  METAL antenna_net 6 g_lane\[1\].u_lane.g_bist_seg\[2\].u_bist.fail Metal4 up
  METAL antenna_net 6 eco_rdata2 Metal4 up
  METAL cells_changed 0 cells 361365
  METAL router_violations 0
  METAL antenna_violations 3

Every one of the 361,365 instances kept its master, place and orientation, and the router left no
violation, but three nets still break the antenna rule, so the stage wrote no 6_final and nothing was
signed off. The 34 spares came from islands 043, 044, 051, 065, 078, 090, 091 and 092; the farthest
(spare_078_nand_0, eco_status_read_n) lies 427.6 um from the cells it joins. 3,261 nets were routed
again: 94 whose pins the change moved, and the SRAM and port nets.

The rounds cured _013139_ (a neighbour that the reroute disturbed) and two FAIL nets, but not the last
three. Each of them breaks the rule on Metal4 both after a round kept below Metal4 and after rounds lifted
off Metal2 and Metal3, so steering layers through the global router's adjustments does not reach them.
The choice of way also has a fault: a net that has been tried both ways is lifted in every later round,
which rounds 3 to 6 show. The stage took 93 minutes of routing while other runs shared the cores.

The stage in the release run
----------------------------

Release 1.3's run (runs/release.rst, Release 1.3) ran the stage at commit d79937d on the same rebuilt base,
in 1,237 s, 953 s of it routing. The 36 spares came from islands 043, 051, 052, 065, 066, 078, 090, 091 and
092; the farthest from the cells it joins is spare_078_nand_0 (eco_status_read_n, 427.6 um), and the
gates that take a FAIL net lie 70.6 to 177.3 um from the read muxes of their nets. spare_091_flop was
threaded into chain 0 between u_ahb.g_done_sync[1].u_sync.q and u_ahb.done_last[1] (hops 48.2 and 63.5
um). The first detailed route left no antenna violation, so no antenna round ran.

::

  METAL changed_nets 99 touched_nets 3266
  METAL antenna_round 1 violations 0
  METAL rerouted_nets 3266
  METAL route_s 953
  METAL cells_changed 0 cells 361365
  METAL router_violations 0
  METAL antenna_violations 0
  METAL worst_setup_ns clk 0.01
  METAL worst_hold_ns clk 0.041
  METAL worst_setup_ns hclk 1.973
  METAL worst_hold_ns hclk 0.145
  METAL worst_setup_ns tck 1.633
  METAL worst_hold_ns tck 0.067

3,266 nets were routed again: the 99 whose pins the change moved (the spares' new nets, the nets they
tap and the nets they take over) and the SRAM and port nets, whose off-grid jogs the router cannot read
back (DRT-1010). On the stage's own extraction (slow corner for setup, fast for hold, func mode), the
worst paths through the used spares have a setup slack of 1.973 ns (hclk, through eco_unlisted_n,
eco_error_start_n and eco_status_err_next) and a hold slack of 0.250 ns (at u_ahb.status_err); every
lane gate's paths keep 3.549 ns of setup and 0.502 ns of hold. clk's worst setup and hold, 0.010 and
0.041 ns, are release 1.2's. report_check_types lists nine fanout violators over the Liberty limit of 8
(fanout12008/X with 16 at most), all base-layer repair buffers and registers that the change does not
load; sign-off's electrical check, which applies the design's limits, passes.

What is open
------------

- The antenna rounds' steering through the global router's layer adjustments has not been seen to change a
  net's route in the runs above (the second run's three rounds gave the same report to the byte). The
  change needed none in the release run; a later change whose first route breaks the rule must be fixed in
  its data (a spare buffer at the far gate), and the rounds then end after the first repeat.
- The detailed router's result depends on its thread count, so the stage repeats exactly only at the
  flow's ROUTE_THREADS of 12.
- The remaining reach of the spares is over 200 um for 14 of 33 kinds and domains (scripts/check_spares,
  release run), since this change took the spares nearest to the AHB-Lite slave and to the lanes' BIST_FAIL
  read muxes.
