Routed pass and first full sign-off
===================================

Run 8 took the frozen RTL (commit 9d3a2f3) from synthesis to GDS with every stage of the make flow, and
`signoff run` judged the result in every mode. Run 7 was the same flow on the netlist before the last RTL
change, and served to try the routing, ECO and finishing stages ahead of run 8.

What changed since the first pass
---------------------------------

- The rails reach the TopMetal1 straps through 2 um Metal4 stripes (:doc:`power_grid`). With the old
  16 um via stacks detailed routing stalled near 30,700 violations. Run 7 routed to zero in 26 minutes.
- Clock gates whose registers lag the free registers take an early branch off their tap. The register skew
  of clk fell from 0.647 ns to 0.551 ns after the tree in run 7 and to 0.460 ns in run 8.
- The SRAM clock branches get their delay ahead of the last buffer. A delay cell that drove the eight
  clock pins of a macro gave them a 0.42 ns edge and put them 0.07 ns behind the launching register once
  routed, which cost 0.23 ns of hold.
- The repair on global routes took over half an hour at this size and its incremental reroute stopped on a
  corrupt edge count (GRT-0228, usage 65535). The tree's setup repair keeps 0.2 ns of margin instead, and
  the last misses are repaired by a scripted ECO on the routed database.
- Detailed routing and the ECO repair antenna violations on the real wires in up to two rounds.

Traps met on the way
--------------------

- With the slow and fast corners both defined, `extract_parasitics` annotated neither. The first ECO saw
  114,093 unannotated drivers and read +1.14 ns setup where the wires give -0.28 ns. The SPEF is now
  written and read back for each corner.
- Extraction in the session also drops the router's patches from the wires in memory. The ECO's router
  then started from 918,590 violations, mostly Metal2 minimum area and Metal3 shorts. Extraction now runs
  in a session of its own on the database on disk, and the ECO's first pass starts from 265.
- The router joins the off-grid SRAM pins and ports with short jogs that it cannot read back (DRT-1010,
  non-orthogonal wire). The ECO reroutes those nets along with the ones that its repair touched, which it
  finds by master, place, orientation and pin connections, since pin swaps move a net's end too.

Stages of run 8
---------------

Func mode, 5% derates. Placement estimates up to the tree, global-route estimates at global route, then
extraction with the platform's rules.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - util %
     - slow WNS / TNS ns
     - slow hold ns
     - fast hold ns
     - clk insertion / skew ns
     - hold buffers
   * - placed
     - 105,211
     - 51.0
     - -0.775 / -305
     -
     -
     -
     -
   * - tree, before repair
     - 109,090
     - 53.7
     - -1.057 / -445
     - -0.457
     - -0.168
     - 2.673 / 0.460
     - 0
   * - tree, repaired
     - 109,665
     - 53.9
     - -0.756 / -108
     - 0.049
     - 0.023
     - 2.673 / 0.460
     - 0.37%
   * - global route
     - 113,015
     - 54.4
     - -1.168 / -1115
     - -0.055
     - -0.010
     - 2.706 / 0.467
     - 0.71%
   * - detailed route, extracted
     - 113,015
     - 54.4
     - -0.549 / -50.4
     - 0.021
     - 0.018
     - 2.585 / 0.405
     - 0.71%

Global routing had no overflow, with 53.6% of the adjusted Metal2 and 52.7% of Metal3 in use and 9.28 m
of wire. Detailed routing started from 25,899 violations, reached zero, and then took two antenna rounds
(34 and 4 nets) in 37 minutes on 12 threads.

ECO on the routed database
--------------------------

The ECO stage repairs setup at the slow corner and hold at both on the extracted wires, routes the touched
nets again and judges the result on new extraction. Neither of its two complete rounds on run 8 improved on
the routed database, so the stage kept that database unchanged.

.. list-table::
   :header-rows: 1

   * - ECO round
     - touched nets
     - slow WNS / TNS ns
     - slow / fast hold ns
   * - none (routed database)
     -
     - -0.549 / -50.4
     - 0.021 / 0.018
   * - repair_design and repair_timing
     - 4,179
     - -0.901 / -70.3
     - 0.033 / 0.032
   * - the same without buf_1
     - 4,238
     - -0.573 / -59.0
     - 0.015 / 0.032

The first round made the worst path worse. repair_design split the long nets of the cleanup engine's
context logic with chains of buf_1 (fanout20117 and fanout20118 in the report, 0.70 and 0.61 ns each), and
repair_timing sized against estimates that the routed wires then missed. Without buf_1 the loss was
0.024 ns. Repair without repair_design stopped on RSZ-0074, a tree that it could not build from the
incremental global routes.

The worst paths of the routed database run from the busy flag of lane 0's state-SRAM BIST controller
(g_lane[0].u_lane.u_bist_state.busy) through the lane's availability and the loader's lane choice to its
operation queue (u_loader.op_queue[36] and neighbours, -0.55 ns). The path crosses from the north band to
the loader in the west and takes 8.56 ns from clock pin to data pin. The availability changes only when a BIST run
starts or ends, so a register between the lane and the loader would take it off the cycle. That is an RTL
change, which needs its own review after the freeze, and it has not been made.

Sign-off run
------------

`signoff run signoff/gander_t1d.toml --record` on the final database of run 8 (build/route/6_final.odb,
the routed database that the ECO stage kept), every mode at the slow, typical and fast corners:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        17 of 17 items passed, 41 s
   PASS  placement    3 of 3 items passed, 69 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  antenna      1 of 1 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  gatesim      24 of 24 items passed, 487 s
   PASS  grid         7 of 7 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 669 s
   PASS  parasitics   3 of 3 items passed, 761 s
   FAIL  electrical   5 of 46 items passed, 766 s
   PASS  power        5 of 5 items passed, 767 s
   PASS  corners      21 of 21 items passed, 820 s
   FAIL  slack        89 of 99 items passed, 862 s
   PASS  macros       15 of 15 items passed, 958 s
   PASS  crossings    20 of 20 items passed, 960 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  rtl          6 of 6 items passed, 1096 s
   PASS  exceptions   3 of 3 items passed, 1185 s
   PASS  clocks       52 of 52 items passed, 1186 s
   PASS  constrained  40 of 40 items passed, 1186 s
   PASS  sdc          54 of 54 items passed, 1187 s
   PASS  routing      6 of 6 items passed, 1200 s
   PASS  lvs          12 of 12 items passed, 1630 s
   PASS  drc          3 of 3 items passed, 5549 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gander_t1d (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The run took 93 minutes, 62 of them in the DRC deck, which reads the SRAMs as black boxes and did not check
density. That deck, run flat, also marks 1,814 M2.b (Metal2 space) and 262 NW.b1 (PWell width between
NWells) shapes along y = 1031.94 um, the line where the two lanes' centre SRAM rows abut back to back.
Sign-off leaves them to the macros, but they point at the abutment, and a gap of a few microns between the
rows would remove the question. The floorplan has not been changed.

Worst register-to-register slack from the run's timing reports (timing/MODE/CORNER/sta.tsv), in ns. The
output hold misses of shift mode on hrdata (-1.352 ns slow, -0.660 ns fast) come on top.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, capture, mbist, jtag
     - -0.945
     - 2.006
     - 2.955
     - 0.068
     - 0.051
     - 0.020
   * - shift
     - 16.032
     - 16.992
     - 17.547
     - -1.409
     - -0.982
     - -0.741

Setup reads 0.40 ns worse than the flow's own extraction (-0.549 ns), because sign-off takes the nominal
rules' capacitance times 1.12 for maximum RC.

The own checks ran beside it on the same database, by `make -k` on their targets:

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - limit
     - verdict
   * - check_chains
     - 16 chains of 991 and 992, spread 0.10%, longest hop 231.4 um, 2 lockup latches, no flop left out
     - 1%, 250 um
     - pass
   * - sim_scan_shift
     - 31,771 bits through every chain of the final netlist in 2,976 cycles, none wrong
     - none wrong
     - pass
   * - sim_four_state
     - no unknown control output after reset, RTL and final netlist, 3,052 ns watched
     - none
     - pass
   * - check_clock
     - clk insertion 2.585 ns, skew 0.405 ns; hclk 0.618 / 0.072 ns; tck 1.365 / 0.053 ns; SRAM clock
       pins 0.300 to 0.435 ns ahead of the clk register mean
     - 3.0 ns, 0.6 ns, 0.35 +/- 0.1 ns
     - pass
   * - check_hold_buffers
     - 908 hold buffers, 14,827 um2, 0.71% of the cell area
     - 8%
     - pass
   * - check_ir
     - decode 127.8 mW, BIST on every macro 102.2 mW; drop at 1.25 times the heavier 0.56% on VDD and
       0.59% on VSS, BIST case 0.41% and 0.48%
     - 2%
     - pass
   * - check_outline
     - die 3036.0 x 2063.9 um, core 2916.0 x 1942.9 um, placed utilization 54.60%
     - 53% +/- 3 points, 1.5 to 1
     - pass

Outline
-------

The placed area of run 8 is 2,100,498 um2 of cells and 992,846 um2 of SRAMs, 3,093,344 um2 in all. At 53%
utilization that needs a core of 5,836,498 um2, which at 1.5 to 1 is 2958.8 x 1972.6 um. With the 60 um
margin for the ring the die is 3078.8 x 2093.5 um, 6,445,622 um2. The current die of 3036.0 x 2063.9 um
(6.27 mm2) holds the design at 54.6%, inside the 3-point band, so the outline stays as it is.
