Spare cells at placement
========================

The branch spares adds islands of tied spare cells at the floorplan (doc/plan.rst, Spare cells) and grows
the core to 2980.80 x 1973.16 um for their area. Its flow was run in an empty build folder up to
placement with `make place FLOW_THREADS=4`, then `make flow-ci`, scripts/check_spares, scripts/check_chains
and scripts/check_outline on build/flow/3_place.odb, and `make spares-image`. Synthesis ran through the
stage script alone on one processor, with the inputs that make gives it, so make kept its netlist. The
stages took 130 s (synthesis), 17 s (floorplan), 504 s (global placement) and 1,234 s (placement) on four
threads, on a machine shared with two other flow runs, so the times do not compare with run 17's.

::

  spare islands: 92 on the lattice, 2 added, 94 in all, farthest point 179.8 um from an island centre
  FLOW spare_islands 94 spare_cells 1504 spare_area_um2 19443 island_um 27.84 x 7.56
  FLOW scan_chains 16 scan_longest_hop_um 247.0 scan_length_spread_pct 0.10
  FLOW core_um 2980.80 x 1973.16 cells 107918 cell_area_um2 1964574 macro_area_um2 992846 utilization_pct 50.3
  FLOW setup_wns_ns -0.545 setup_tns_ns -188.8

.. image:: spares.png
   :alt: SRAMs, their keep-outs and the 94 spare islands of the placed block

Placement
---------

No later run records its placed figures, so the table holds the branch against run 10, the last one that
does, on the same RTL and the outline before the spares. Slow corner, func mode, ideal clocks, placement
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10, placed
     - spares, placed
   * - core
     - 2958.72 x 1969.38 um
     - 2980.80 x 1973.16 um
   * - cells
     - 106,482
     - 107,918, of them 1,504 spares
   * - utilization
     - 50.4%
     - 50.3% (scripts/check_outline: 50.28%)
   * - setup WNS / TNS
     - -0.443 / -173 ns
     - -0.545 / -188.8 ns
   * - scan chains
     - 991 and 992 flops, 232.5 um longest hop (run 17)
     - 991 and 992 flops, 0.10%, 247.0 um longest hop

Global placement ended at an overflow of 0.0995 with 1,926,644 um2 of movable cells at a target density
of 0.447. The report lists the failing endpoints in the SP and CU engines of both lanes (most in lane 0's
SP0 and CU1) and four in the loader, the state link and MQ loop paths of the earlier placements. The worst
one runs 2,162 um from lane 0's state SRAM write address register across band 0 to
CU1's window (g_lane[0].u_lane.u_cu1.u_window.line[15]), mostly in wire and fanout buffers. Its cells lie
5 to 150 um from the nearest island, so it skirts islands but is not bent round them. Whether the
0.10 ns against run 10 comes from the islands or from placement alone cannot be told without placing the
same outline without spares, which was not run. The tree stage's repair is where run 10 and later runs
recovered such misses.

The longest chain hop, 246.9 um on chain 0 at the southwest corner (lane 1's SP1 MQ decoder, near the test
pins), is 14.4 um longer than run 17's and stays under the 250 um limit.

Checks
------

`make flow-ci` passed: every mode's checks, every endpoint and register timed in some mode (the spare
flops' tied clocks and inputs are constant, so they count as idle), and scripts/check_floorplan with the
placed utilization at 50.1% of the globally placed database, the macros on their rows and edges, and
the ten supply taps at their written x positions.

scripts/check_spares passed on 3_1_global.odb and 3_place.odb: all 1,504 spares at their recorded master,
place and orientation, LOCKED and dont_touch after global placement, repair, chain stitching, the
sizing round and mirroring; every input tied by a tie of its own island with at most 7 loads; the mix in
each of the 94 islands; and no other cell with tied inputs and no load. Spare cells are 19,443 um2, 0.99%
of the placed cell area. The largest distance from a register to the nearest spare of each kind, in um:

.. list-table::
   :header-rows: 1

   * - kind
     - clk
     - hclk
     - tck
   * - sg13g2_sdfrbpq_1
     - 181.5
     - 170.0
     - 162.2
   * - sg13g2_nand2_1
     - 178.0
     - 168.6
     - 163.2
   * - sg13g2_nor2_1
     - 176.7
     - 167.2
     - 162.0
   * - sg13g2_inv_1
     - 179.3
     - 167.7
     - 157.9
   * - sg13g2_mux2_1
     - 178.6
     - 167.6
     - 161.5
   * - sg13g2_a21oi_1
     - 179.9
     - 170.1
     - 164.5
   * - sg13g2_o21ai_1
     - 177.8
     - 171.4
     - 165.5
   * - sg13g2_xnor2_1
     - 181.1
     - 170.7
     - 164.5
   * - sg13g2_buf_8
     - 179.9
     - 165.3
     - 162.5
   * - sg13g2_tielo
     - 177.6
     - 167.4
     - 160.8
   * - sg13g2_tiehi
     - 178.6
     - 167.7
     - 159.7

On average a clk register has 2.16 islands within 200 um, an hclk register 1.52 and a tck register 2.30,
and every register at least one. The 92 hclk registers lie within 2391 to 2808 um in x and 1952 to
2028 um in y, and islands 090 to 093 lie within 200 um of them.

Both faults fail the check on 3_place.odb::

  check_spares island: CHECK FAIL check_spares every recorded spare present (16 not, e.g. spare_028_flop) (and 11 more)
  check_spares floating: CHECK FAIL check_spares no spare input floating (1 not, e.g. spare_093_flop/CLK)

With island 028 removed (106 registers within 100 um of it), clk registers lie up to 243 um from the
nearest spare of a kind. scripts/check_chains passed (16 chains, 991 and 992 flops, 2 lockup latches,
every clk and hclk flop on a chain, no spare). scripts/check_outline failed only on utilization, 50.28% of
the placed database against 53% within 1%, which holds the final database, where 53.05% is expected from
run 17's 2.108 mm2 of cells. The outline figures pass: die 3100.80 x 2094.12 um (6.493 mm2, aspect 1.481),
core aspect 1.511, margins 60.00 and 60.48 um.

A first run of scripts/check_spares on the floorplan database reached its 900 s time-out walking the
unbuffered clock nets for every register. The check now keeps each net's clock port and takes drivers from
the database, and runs in about 10 s.

Tree
----

`make cts FLOW_THREADS=4` then built and repaired the tree on the placed database in 1,525 s. The tree
builder did not stop on the dont_touch spare flops, since their clock pins sit on tie nets and are no
sinks: clk has 15,774 sinks against 15,773 clk flip-flops besides the 94 spares. scripts/check_spares passed on 4_cts.odb with
every figure unchanged from placement, so the tree, its setup repair, the chained-buffer removal, hold
repair, the shift-mode hold repair and their legalization left every spare in place.

::

  FLOW 4_cts cells 112036 cell_area_um2 2071462 utilization_pct 52.1 hold_buffer_area_um2 12835 hold_buffer_pct 0.62
  FLOW 4_cts slow setup_wns_ns -0.347 setup_tns_ns -16.3 hold_wns_ns 0.151
  FLOW 4_cts fast setup_wns_ns 1.404 setup_tns_ns 0.0 hold_wns_ns 0.048
  FLOW shift_hold after 0.050 setup 17.238

.. list-table::
   :header-rows: 1

   * - tree stage, repaired
     - run 17
     - spares
   * - cells, cell area, utilization
     - 110,644, 2,052,631 um2, 52.3%
     - 112,036, 2,071,462 um2, 52.1%
   * - slow setup WNS / TNS
     - -0.053 / -0.6 ns
     - -0.347 / -16.3 ns
   * - slow / fast hold
     - 0.121 / 0.042 ns
     - 0.151 / 0.048 ns
   * - clk insertion / skew
     - 2.805 / 0.507 ns
     - 2.796 / 0.451 ns
   * - tck insertion / skew
     - 2.920 / 0.357 ns
     - 2.935 / 0.368 ns

Setup after the tree is 0.29 ns worse than run 17's. The stage's repair removed 297 chained repair
buffers before its sizing round. As at
placement, the islands cannot be told apart from a different placement without a run of the grown outline
without spares. scripts/check_chains passed on 4_cts.odb (longest hop 247.0 um). scripts/check_clock,
run there on placement estimates, passed insertion and skew in all three domains (clk 1.961 / 0.389 ns)
and failed the SRAM clock lead, reading the SRAM pins 0.045 to 0.050 ns behind the register mean; its
figures differ from the flow's own (clk insertion 2.796 ns), and it has not been compared with run 17's
tree database.

Global route
------------

`make route FLOW_THREADS=4 ROUTE_THREADS=4` ran the route stage's repairs, its shift-mode hold repair and
global routing with antenna repair and fill in 546 s. Global routing ended with no overflow on any layer
(Metal2 53.0% and Metal3 51.2% used), and fill took 243,320 filler cells around the islands.
scripts/check_spares passed on 5_1_grt.odb with every spare at its recorded place, master and status,
so neither the SRAM output cell moves, the antenna diodes nor fill took a spare's site.
scripts/check_outline passed there at 53.01%.

::

  FLOW 5_0_repair slow setup_wns_ns -0.342 setup_tns_ns -21.1 hold_wns_ns 0.200
  FLOW 5_1_grt cells 115968 cell_area_um2 2113941 utilization_pct 52.8 hold_buffer_area_um2 27385 hold_buffer_pct 1.30
  FLOW 5_1_grt slow setup_wns_ns -1.136 setup_tns_ns -500.8 hold_wns_ns 0.090
  FLOW 5_1_grt fast setup_wns_ns 1.840 setup_tns_ns 0.0 hold_wns_ns -0.009

Run 17 read -0.952 / -318 ns slow and -0.004 ns fast hold at global route, so the branch stays about
0.2 to 0.3 ns behind it in setup from the tree on.

Detailed route, stopped
-----------------------

`make detail-route FLOW_THREADS=4 ROUTE_THREADS=4` routed the block to zero violations in 2,052 s on four
threads (run 17: 1,491 s on twelve), with the spares' tie nets routed among the rest. Its antenna rounds
found 25 and then 4 nets, and the stage was stopped after 3,884 s in the reroute of the third round, for
lack of time, so it wrote no 5_route.odb and no extraction.

::

  FLOW detailed_route_s 2052
  FLOW antenna_round 1 violations 25
  FLOW antenna_round 2 violations 4

Tree-stage paths against the islands
-------------------------------------

The failing paths after the tree were compared with the islands by a scratch OpenROAD script (not
committed): on 4_cts.odb of this branch and of run 17 (release 1.1's build), func mode, slow corner,
propagated clocks and placement estimates, the worst path to each endpoint within 0.15 ns of failing, with
the place of every cell on it.

- This branch has 315 such endpoints (121 failing, JTAG's tdo and tdo_en aside) against run 17's 84. They
  are spread over both lanes' SP, CU and MR engines and the loader (worst per unit, in ns: lane 0 MR0
  -0.320, lane 1 MR1 -0.315, loader -0.294, lane 1 CU0 -0.281, lane 0 CU1 -0.266, lane 0 MR1 -0.242,
  lane 1 SP0 -0.230, lane 1 CU1 -0.136), where run 17's were in three units (lane 1 SP0 -0.052, lane 0 SP0
  -0.018, lane 0 CU1 -0.014).
- Of the 121 failing paths, 1 has a cell within 5 um of an island, 15 within 15 um and 77 none within
  30 um; 0.47% of the cells on these paths lie within 5 um of an island. The paths span a median of
  647 um from cell to cell (run 17: 676 um).

So the islands are not in these paths' way: the loss is spread over the block, as a different placement
gives. Thread count is not the cause: the release run's global placement on eight threads wrote a
3_1_global.odb equal by md5 to this branch's on four (47d73ca5d44c9ecdabb550a02a38f9ac).

The worst path after the tree (lane 1, g_handoff[2].u_fifo.in_valid to u_cu0.u_feed.read_pointer[2],
-0.35 ns) shows the kind of loss: three logic cells without a larger size in the library, an
sg13g2_nand3_1, an sg13g2_o21ai_1 and an sg13g2_a21oi_2, each drive two or three loads 190 to 400 um away
(0.07 to 0.10 pF, 0.74 to 1.27 ns each), along a line from x = 1432 to 2441 um. The tree stage's setup
repair buffers such nets, but takes out chains of its own buffers afterwards and repairs again without
buffering, which leaves them.

scripts/check_clock, run on run 17's 4_cts.odb with the same placement estimates, failed the SRAM clock
lead in the same way (-0.242 to +0.055 ns from the register mean, against -0.048 to +0.057 here), while
both flows' tree stages logged their SRAM branches at their targets (run 17: 2.318 ns, spares: 2.314 ns,
after the split). The check's estimate on an unrouted tree is not the flow's, so its SRAM figure is read on
the routed database with sign-off's extraction only, as in make signoff.

Routed, and the ECO stage with the spares
------------------------------------------

`make detail-route` (ROUTE_THREADS 12) then routed the branch's globally routed database again, to the
end this time: 1,659 s with three antenna rounds (2, 1 and 0 nets left). The ECO stage of commit 0f666ae
(release 1.1's rules) read it on its extraction:

::

  FLOW 5_2_eco_before slow setup_wns_ns -0.323 setup_tns_ns -6.9 hold_wns_ns 0.103
  FLOW 5_2_eco_before fast setup_wns_ns 2.002 setup_tns_ns 0.0 hold_wns_ns 0.013

Run 17 read -0.031 ns at the same point. The worst path is lane 1's MR1 byte feed again, now through
_084103_ (the sg13g2_a221oi_1 of run 17's fanout2177 move) with two loads 185 um away, which release 1.1's
rules, written for single-load nets, do not touch. Three changes to the ECO stage followed, each tried on
this routed database in the branch's build:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - edits
     - slow setup WNS / TNS after
     - fast hold after
   * - release 1.1's rules (not run on it)
     - --
     - -0.323 / -6.9 ns, as read
     - 0.013 ns
   * - a buffer for multi-load weak drivers (commit f0aae2d)
     - 4 buffers at single-load drivers, 6 at multi-load drivers; TAP feed moved
     - -0.187 / -2.6 ns
     - 0.039 ns
   * - the same, and the launching register one buffer earlier, first round of two (ccd958a)
     - the 10 buffers, 5 launching registers moved (0.12 to 0.14 ns each)
     - -0.137 / -1.6 ns
     - 0.039 ns
   * - every launcher of every failing path, and later captures (28d95f7), both rounds
     - the 10 buffers, 8 launching registers moved, 15 sg13g2_buf_4 clock delays for capturing registers;
       the second round found nothing to do
     - +0.010 / 0.0 ns
     - 0.041 ns

After the second row, 25 endpoints failed, every one on a path from one of four registers: lane 1's
u_sp0.state_qe[1] (-0.187 ns, to right_sign, right_word and right_sig), lane 0's u_cu1.state_qe[1]
(-0.165 ns, to right_sign), lane 0's u_mr1.u_mq.code[1] (-0.088 ns, to u_feed.tail_byte) and the loader's
op_block[4] (-0.061 ns, to writing[0]). Read on that database's extraction (scratch script), these
registers had 0.374 to 1.735 ns of setup slack at their own D input, and the capturing registers 0.55 to
7.3 ns at their outputs, while their leaf buffers' inputs drove three to five pins. The MQ state register
is where the time was: taking its clock from ahead of its leaf buffer gives the whole group its 0.12 to
0.14 ns. The first such round moved the worst register of each endpoint only, and the next bits of the same
registers (u_cu1.state_qe[2] at -0.137 ns, u_sp0.state_qe[3]) became the worst, so commit 28d95f7 moves
every launching register of every failing path, and gives a capturing register with room at its output a
clock one sg13g2_buf_4 later where the launcher's move does not cover its miss.

With it the first round met setup (+0.010 ns slow, hold 0.041 ns fast) and the second had nothing to do.
The flow's own clock figures moved to clk 2.876 ns insertion and 0.544 ns skew (from 2.798 and 0.467), inside
the 3.0 and 0.6 ns limits, since the delayed capturing registers are now the latest. The ECO stage took
1,391 s for both rounds on twelve routing threads.

The same routed database, read by `signoff run --only parasitics` (a copy of the configuration with
files.odb set to 5_route.odb), failed: 376 of 115,501 loaded nets with no or partial parasitics at each
corner, every one a spare tie net. Each tie net bore its tie cell's name (spare_066_tielo_1), so a SPEF
node such as spare_066_tielo_1:22 reads as pin 22 of the instance, and the reader drops it (the flow's own
reads showed 1,001 STA-1652 warnings on such nodes). Commit fc89c33 names the nets spare_NNN_tieKIND_K_net.

Not run
-------

On this branch's build: the finish stage and sign-off. Those are the release run's
(:doc:`release`, Release 1.2).
