Closure pass
============

Run 9 took the RTL of commit 9c40fc7 through every stage of the make flow on the locked outline, and
`signoff run` judged the result in every mode. The RTL differs from the frozen one (9d3a2f3) by the
registered lane availability (review row S10) and the port-B BIST step (S7). Run 8 (:doc:`routed_pass`) is
the reference of the tables below. The flow and RTL are those of commit 17dae04; later commits change only
documents, records and the own checks' lists.

Causes and fixes
----------------

Outline and seam
  The locked outline asks for 53% of run 8's 3.093 mm2 of cells and SRAMs on a 1.5 to 1 core. The core is
  2958.72 x 1969.38 um and the die 3078.72 x 2090.34 um (6.436 mm2, aspect 1.473). The two centre SRAM
  rows stand 3.0 um apart. :doc:`centre_seam` shows the flat deck's 1,810 M2.b and 4 NW.b markers on the
  abutted seam and none at 3.0 um, and scripts/check_seam passes on run 9's placement.

Flow timing against sign-off timing
  Sign-off scales the nominal extraction's capacitance by 1.12 at the slow corner and 0.88 at the fast
  one, and sets its own cut resistances. Run 8's flow did neither and read its routed database 0.40 ns
  better than sign-off (-0.549 against -0.945 ns). Placement, the tree and global routing now scale the
  kit's layer capacitance alike, and the flow's extraction sets the same cut resistances and reads each
  corner through a SPEF whose capacitance unit carries the scale. On run 9's final database the flow and
  sign-off agree to the picosecond:

  .. list-table::
     :header-rows: 1

     * - final database of run 9
       - slow setup WNS / TNS ns
       - fast hold WNS ns
     * - flow extraction (finish stage, 6_final)
       - -0.067 / -0.5
       - -0.003
     * - sign-off, func mode
       - -0.067 / -0.54
       - -0.003

Lane availability
  113 of run 8's 1,266 failing endpoints, and the worst (-0.945 ns), ran from a lane's BIST busy flag
  through the loader's lane choice into its op queue, 8.56 ns from the north band to the west column.
  The loader now registers the lanes' rotation flags (S10). No path of run 9 starts at a BIST flag.

SRAM pins and ports
  Run 8's repair gave each half of an SRAM's BIST mask bus one buf_1, which drove eight mask pins at
  1.022 ns once routed, and left each SRAM data output with a capture register up to 270 um away (94 fF
  against 64 fF). buf_1 is now kept out of repair, repair_design runs with 20% slew and capacitance
  margins, and every SRAM output drives a buffer started outside its pin-edge keep-out. buffer_ports puts
  a buffer on every switching port. Both kinds of buffer go in ahead of global placement and repair ahead
  of chain stitching: put in after placement, in the first attempt of this run, their legalization moved
  scanned flops by up to 200 um.

Clock roots and shift-mode hold
  The tree builder's hclk and tck roots and the two taps drove 13 to 16 loads. Every clock net over 8
  loads is now split behind copies of its driver, and the halves are balanced again. In shift mode every
  clock runs in phase, and hclk's 0.6 ns tree met clk's 2.5 ns one. Delay cells at the hclk and tck pins
  now bring their register means to clk's within a 2.9 ns latest arrival, and a session with shift.sdc
  repairs hold after the tree (-0.471 to +0.050 ns at the tree). shift.sdc counts the AHB-Lite ports from
  hclk. A first attempt kept a 1.5 ns delay cell on tck and put its insertion at 3.4 ns, so a delay cell
  that overshoots is now taken out again and a shorter one tried.

Stages of run 9
---------------

Func mode, 5% derates, capacitance scaled as sign-off scales it. Placement estimates up to the tree,
global-route estimates at global route, then extraction.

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
     - 106,438
     - 50.4
     - -0.388 / -88
     -
     -
     -
     -
   * - tree, before repair
     - 110,437
     - 53.1
     - -0.541 / -216
     - -0.402
     - -0.212
     - 2.744 / 0.480
     - 0
   * - tree, repaired (shift hold -0.471 to 0.050)
     - 111,026
     - 53.3
     - -0.094 / -2.0
     - 0.045
     - 0.031
     - 2.744 / 0.480
     - 0.38%
   * - global route
     - 114,526
     - 53.9
     - -0.956 / -662
     - -0.061
     - -0.016
     - 3.020 / 0.642
     - 0.82%
   * - detailed route, extracted
     - 114,526
     - 53.9
     - -0.067 / -0.5
     - 0.057
     - -0.003
     - 2.715 / 0.479
     - 0.82%

Global routing had no overflow, with 53.0% of the adjusted Metal2 and 51.7% of Metal3 in use and 9.42 m
of wire. Detailed routing reached zero violations in 20 minutes on 12 threads and took two antenna rounds
(24 and 1 nets), 37 minutes in all. hclk's registers arrive at 2.428 ns (skew 0.007 ns) and tck's at
2.524 ns (insertion 2.645 ns), against clk's mean of 2.534 ns.

The ECO stage repaired the routed database to -0.169 / -2.3 ns setup and 0.014 ns hold, with 3,789 nets
routed again. Setup came out worse than the routed database's -0.067 ns, so the stage kept that database.
The nets that it must route again (every SRAM pin and port net, against DRT-1010) are the largest share
of the change, and their new routes cost the SP1 context paths 0.1 ns.

Endpoint groups
---------------

Failing setup endpoints at the slow corner in func mode, grouped by the units of start and end point
(scripts/endpoint_groups on sign-off's timing/func/slow_1p08V_125C). Run 8's ten largest groups against
run 9:

.. list-table::
   :header-rows: 1

   * - start -> end
     - run 8 count / worst ns
     - run 9 count / worst ns
     - what changed for it
   * - lane.u_cu1 -> lane.u_cu1
     - 207 / -0.437
     - 0
     - RC scaling in the flow's repair, SRAM output buffers
   * - lane.u_cu0 -> lane.u_cu0
     - 207 / -0.409
     - 0
     - as above
   * - lane.u_sp1 -> lane.u_sp1
     - 205 / -0.393
     - 11 / -0.067
     - as above; the rest open
   * - lane.u_sp0 -> lane.u_sp0
     - 173 / -0.477
     - 0
     - as above
   * - lane.u_bist_state -> u_loader
     - 113 / -0.945
     - 0
     - rotation flags registered in the loader (S10)
   * - lane.bp_req[*] -> lane.u_cu1
     - 95 / -0.575
     - 0
     - repair with the scaled RC, fanout trees before the tree
   * - lane.u_mr1 -> lane.u_mr1
     - 69 / -0.359
     - 0
     - as for the engines
   * - lane.u_mr0 -> lane.u_mr0
     - 49 / -0.284
     - 0
     - as for the engines
   * - lane.u_bist_state -> blk[*]
     - 40 / -0.605
     - 0
     - S10
   * - lane.u_mr1 -> lane.g_handoff[*].u_fifo
     - 19 / -0.368
     - 0
     - as for the engines

Within each MQ decoder (start and end in the same u_mq) the worst setup slack of run 9 is +0.283 ns over
530 endpoints, against -0.284 ns in run 8. The 11 endpoints left run from SP1's Qe state register
(u_sp1.state_qe) to its context registers (right_sig), the MQ decision feeding the next context.

What is left
------------

Each item below was read in the reports of this run. None was changed after it, so the flow of this
record still builds run 9's database.

- Setup, 11 endpoints at -0.067 ns: SP1's Qe state register to its context registers in lane 1. The
  ECO stage repaired them but lost more on the SRAM and port nets that it must route again. An ECO that
  only resizes, on the routed database, is the next attempt.
- Hold, -0.003 ns in func at the fast corner on one scan input, and -0.029 ns in shift from three
  scan_in ports to the first flop of their chain. The scan ports have no buffer (below), and a buffer
  there adds the delay that the shift paths miss.
- Port buffers: buffer_ports runs before the chains are stitched, when scan_in has no load and scan_out
  is driven by a tie cell. Stitching then joins the scan input and output gates straight to the ports.
  A buffer on each scan port after stitching closes this item and the shift hold above.
- Slew on 37 SRAM BIST data inputs (0.628 ns against 0.595 ns): each net is driven by a buf_2 with
  seven SRAM pins and a gate, and the antenna diodes that the route stage puts beside every SRAM input
  come after repair_design, so the repair never saw their load. Putting the diodes in before the repair
  closes it.
- Capacitance on one SRAM output (65.3 fF against 64 fF): repair_design replaced the output buffer by a
  buf_8 repeater (wire13957), whose input and the diode beside it load the pin. The output buffers need
  to keep their size through repair.
- Chain hops: ten chains start more than 250 um from their scan_in pin (380.5 um at most). Placement
  left the area under the test pins, between the west edge and lane 1's segment rings, nearly empty
  (1 to 11% of its area in cells against 40 to 48% elsewhere), so the chains find no flip-flop near
  their pins. Moving the test pins east, nearer the flip-flops of lane 1's SP engines, is the next
  attempt.
- SRAM clock lead: 14 clock pins of four SRAMs lie up to 7 ps outside the 0.25 to 0.45 ns window. The
  fanout split of the taps came after the SRAM branches were lengthened; lengthening them again after
  the split closes it.
- DRC, 8 pSD.k markers at the row ends above lane 0's state SRAM (above). The cells at those row ends
  are the first thing to read.
- Utilization: 54.12% against 53% within 1%. Cell area grew 2.9% over run 8's with the port and SRAM
  output buffers and the repair margins. At the locked die area's upper end (6.51 mm2, a die of about
  3097 x 2102 um) the core holds 5.90 mm2, which gives 53.4% with this run's 3.153 mm2 of cells and
  SRAMs, just inside the band.

Sign-off run
------------

`signoff run signoff/gander_t1d.toml --record` on the final database of run 9 (build/route/6_final.odb,
the routed database that the ECO stage kept), every mode at the slow, typical and fast corners. The
pending list was rewritten while the run went on, and the run judged against the list it read at its
start, the one of run 8.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  bench        17 of 17 items passed, 38 s
   PASS  placement    3 of 3 items passed, 63 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  antenna      1 of 1 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  gatesim      24 of 24 items passed, 494 s
   PASS  grid         7 of 7 items passed, 697 s
   PASS  crossings    20 of 20 items passed, 758 s
   PASS  mutants      2 of 2 items passed, 783 s
   PASS  parasitics   3 of 3 items passed, 879 s
   FAIL  electrical   35 of 47 items passed, 882 s
   PASS  power        5 of 5 items passed, 899 s
   FAIL  slack        89 of 100 items passed, 977 s
   PASS  corners      21 of 21 items passed, 1004 s
   PASS  macros       15 of 15 items passed, 1014 s
   PASS  exceptions   3 of 3 items passed, 1193 s
   PASS  constrained  40 of 40 items passed, 1194 s
   PASS  clocks       52 of 52 items passed, 1194 s
   PASS  sdc          54 of 54 items passed, 1196 s
   PASS  rtl          6 of 6 items passed, 1304 s
   PASS  ir           2 of 2 items passed, 1382 s
   PASS  routing      6 of 6 items passed, 1446 s
   PASS  lvs          12 of 12 items passed, 1765 s
   FAIL  drc          3 of 4 items passed, 6037 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gander_t1d (not signed off): 26 passed; failed: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

A second run, `signoff run signoff/gander_t1d.toml --only slack,electrical` against the rewritten list,
gives OPEN for both checks (89 of 99 and 35 of 46 items pass, the rest listed). DRC's row was added after
it and has not been read by a run.

Worst slack from the run's timing reports (timing/MODE/CORNER/sta.tsv), in ns. Capture, mbist and jtag
read as func to the picosecond.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
     - output hold fast
   * - func, capture, mbist, jtag
     - -0.067
     - 2.301
     - 3.133
     - 0.057
     - 0.043
     - -0.003
     - 0.152
   * - shift
     - 17.660
     - 17.992
     - 18.209
     - 0.006
     - -0.005
     - -0.029
     - 0.152

Against run 8, setup at the slow corner went from -0.945 to -0.067 ns (1,266 to 11 endpoints), shift-mode
hold from -1.409 to -0.029 ns, and shift-mode output hold on hrdata from -1.352 ns to +0.152 ns. The
electrical misses fell from 228 slew, 52 capacitance and 4 fanout pins and 186 unbuffered ports to 37,
1, 0 and 32. Power on the decode workload is 165.5 mW (run 8: 161.9 mW).

The run took 101 minutes, most of them in the DRC deck, which reads the SRAMs as black boxes and did not
check density. It marks 8 pSD.k shapes (pSD area under 0.25 um2) at x = 1357.20 um, y = 1194 to
1217 um: the east ends of the rows above lane 0's state SRAM, which stop at the keep-out of its
bit-plane SRAM. Run 8 had no such marker. The cells there have not been read yet.
