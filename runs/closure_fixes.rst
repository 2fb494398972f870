Closure fixes
=============

Run 10 took the RTL of run 9 (commit 9c40fc7) through every stage of the make flow again, with the fixes
that run 9's reports pointed to (:doc:`closure_pass`, What is left), and `signoff run` judged the result in
every mode. The flow is that of commit 7a0a146.

Causes and fixes
----------------

Scan ports and shift-mode hold
  buffer_ports runs before the chains are stitched, when scan_in has no load and scan_out a tie cell, so
  stitching joined its scan gates straight to the 32 scan ports. Each scan port now gets a buf_4 at its pin
  right after stitching, before the stage's last repair_design. The buffer also adds the delay that the
  shift paths from scan_in to the first flop of a chain missed at the fast corner (-0.029 ns in run 9).
  The flow's constraint check now looks through a port's buffer when it asks whether an input reaches
  only constant logic, and a new fault (cb_valid without its input delay) shows that it still fails.

Chain heads
  In run 9 the test pins stood at the west end of the south edge, where placement leaves few flip-flops
  (23 within 250 um of the pins), and ten chains began more than 250 um from their scan_in pin. The test
  pin group now ends 20 um west of the keep-out of lane 1's segment rings, next to lane 1's SP and MR
  engines. The chain order of the global stage has its longest hop at 232.5 um (run 9: 380.5 um).

Row ends at the centre keep-outs
  The 8 pSD.k markers of run 9 sat on lone sg13g2_fill_1 cells at x = 1356.96 um, in the one free site that
  each row above lane 0's state SRAM kept between its keep-out (ending at 1356.91 um) and the bit-plane
  SRAM's (starting at 1357.46 um). Keep-outs that face each other across less than 5 um are now joined.

SRAM output buffers
  In run 9 a setup repair that may remove buffers took out the output buffer of lane 1's bit-plane SRAM
  A_DOUT[41], and repair_design put a buf_8 repeater 155 um away, which left the pin at 65.3 fF against
  64 fF. From placement to the tree, the output buffers and their input nets are now dont_touch. They are
  released at the route stage, where no repair removes a buffer, because a dont_touch net takes no antenna
  diode (ODB-0373, seen in the first attempt of this run).

SRAM antenna diodes and slew
  The route stage put a diode beside every SRAM input after its repair_design, so 37 SRAM BIST data inputs
  with a diode broke the slew limit once routed (0.628 ns against 0.595 ns). The diodes now go in first,
  and that repair_design keeps the 20% slew and capacitance margins of the global stage.

SRAM clock lead
  Run 9's SRAM branches were lengthened with a 0.65 ns delay cell or a buf_4 (0.17 ns), so they overshot
  their target by up to 0.14 ns, and the later fanout split of the taps moved the register mean by another
  0.1 ns. Each step now takes the longest of three delay cells and buf_2 that does not pass the gap by more
  than 0.04 ns, the branches are lengthened again after the split to the new register mean, and a branch
  still more than 0.03 ns early gets a buf_4 for its last buffer. A first attempt stopped at the hclk
  balance with EST-0104, because the buffer swap left the estimate stale, so the estimate is now made
  again after it.

TAP clock branch
  With the test pins further east, the TAP's inverted clock branch (from the tck pin in the southwest
  corner to the inverter beside the TAP, about 3,500 um) was one wire, which the branch's last buffer
  drove at 2.37 ns. The falling-edge registers then came 1.9 ns after tck's register mean, and tdo missed
  its output budget by 0.450 ns at the tree. The route stage now puts buf_16 repeaters every 400 um on that
  wire (8 on this run), which gives tdo +0.417 ns at the tree.

Margins
  The tree stage repairs setup with a margin of 0.3 ns (run 9: 0.2), and the tree and route stages repair
  hold with 0.05 ns (run 9: 0.03, which left -0.003 ns at sign-off).

Outline, not changed
  A first attempt of this run took the largest die that the outline limits allow (3096.96 x 2101.68 um,
  6.509 mm2). Its globally placed design came to 49.6%, below the 50% that the flow's CI check allows
  there, so run 10 keeps run 9's outline (see Utilization below).

Stages of run 10
----------------

Func mode, 5% derates, capacitance scaled as sign-off scales it. Placement estimates up to the tree,
global-route estimates at global route, then the flow's extraction.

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
     - 106,482
     - 50.4
     - -0.443 / -173
     -
     -
     -
     -
   * - tree, before repair
     - 110,642
     - 53.2
     - -0.629 / -323
     - -0.412
     - -0.174
     - 2.668 / 0.408
     - 0
   * - tree, repaired (shift hold -0.504 to 0.050)
     - 111,346
     - 53.5
     - -0.277 / -4.2
     - 0.091
     - 0.046
     - 2.668 / 0.408
     - 0.41%
   * - global route
     - 114,807
     - 54.1
     - -1.120 / -421
     - -0.050
     - -0.005
     - 3.004 / 0.612
     - 0.74%
   * - detailed route, extracted
     - 114,807
     - 54.1
     - -0.110 / -0.6
     - -0.029
     - 0.004
     - 2.705 / 0.419
     - 0.74%

Global routing had no overflow, with 52.9% of the adjusted Metal2 and 51.8% of Metal3 in use and 9.40 m of
wire. Detailed routing reached zero violations in 19 minutes on 12 threads and took two antenna rounds (23
and 3 nets), 37 minutes in all. The tree stage took 36 minutes: its setup repair with the 0.3 ns margin
ran 16 minutes and still ended at -0.277 ns.

The worst routed paths start in lane 0's MR engine (u_mr0.state_qe to u_feed.byte_count, -0.110 ns) and lane
1's (u_mr1 to u_feed.tail_byte, -0.06 ns). The one hold miss at the slow corner is lane 0's MR segment SRAM
A_DIN[24], whose ring write register sits 0.11 ns after the SRAM clock pin and drives it through one buf_8
(-0.029 ns against the SRAM's 0.96 ns hold time).

The ECO stage repaired the routed database to 0.049 ns hold (slow) and 0.026 ns (fast), with 3,285 nets
routed again, but setup came out at -0.155 / -1.9 ns, worse than the routed -0.110 ns. The stage's rule keeps
a result only if neither setup nor hold is worse, so it kept the routed database.

Clocks and scan (own checks on the final database)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - clk insertion / skew ns
     - 2.715 / 0.479
     - 2.705 / 0.419
   * - hclk insertion / skew ns
     - 2.431 / 0.007
     - 2.451 / 0.008
   * - tck insertion / skew ns
     - 2.728 / 0.211
     - 3.396 / 0.924 (missed)
   * - SRAM clock pins from the clk register mean ns
     - -0.457 to -0.247 (missed)
     - -0.401 to -0.351
   * - longest scan hop um
     - 380.5 (missed)
     - 232.5
   * - chain lengths, spread
     - 991 and 992, 0.10%
     - 991 and 992, 0.10%
   * - hold buffers, share of cell area
     - 0.81%
     - 0.74%
   * - utilization of the final database
     - 54.12%
     - 54.24% (missed)

tck misses both limits through its two falling-edge registers (tdo and tdo_en). The TAP's inverted branch
hangs on the tck pin's net after the delay cells that bring tck's register mean to clk's (1.25 ns), and its
own wire and repeaters add 1.9 ns, so those two registers arrive 0.9 ns after tck's mean. Hanging the branch
after the second of those delay cells instead of the last puts them near the mean.

Endpoint groups
---------------

Failing setup endpoints at the slow corner in func mode (scripts/endpoint_groups on sign-off's
timing/func/slow_1p08V_125C), against run 9:

.. list-table::
   :header-rows: 1

   * - start -> end
     - run 9 count / worst ns
     - run 10 count / worst ns
   * - lane.u_sp1 -> lane.u_sp1
     - 11 / -0.067
     - 0
   * - lane.u_sp0 -> lane.u_sp0
     - 0
     - 14 / -0.026
   * - lane.u_mr1 -> lane.u_mr1
     - 0
     - 7 / -0.063
   * - lane.u_mr0 -> lane.u_mr0
     - 0
     - 2 / -0.110

The MQ symbol loop inside each decoder is at +0.261 ns over 557 endpoints (run 9: +0.283 ns). The groups
are the engines' own logic, as in run 9, and move from engine to engine between runs with the same RTL,
so they come from placement and repair rather than from one long path in the RTL.

Sign-off run
------------

`signoff run signoff/gander_t1d.toml --record` on the final database of run 10 (build/route/6_final.odb,
the routed database that the ECO stage kept), every mode at the slow, typical and fast corners, with an
empty pending list. It took 100 minutes, most of them in the DRC deck.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  bench        17 of 17 items passed, 35 s
   PASS  placement    3 of 3 items passed, 63 s
   PASS  structure    7 of 7 items passed, 88 s
   FAIL  antenna      0 of 1 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  coverage     3 of 3 items passed, 275 s
   PASS  gatesim      24 of 24 items passed, 490 s
   PASS  grid         7 of 7 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 781 s
   PASS  parasitics   3 of 3 items passed, 945 s
   FAIL  electrical   41 of 46 items passed, 948 s
   PASS  macros       15 of 15 items passed, 956 s
   PASS  corners      21 of 21 items passed, 1105 s
   FAIL  slack        89 of 99 items passed, 1106 s
   PASS  power        5 of 5 items passed, 1107 s
   PASS  crossings    20 of 20 items passed, 1183 s
   PASS  exceptions   3 of 3 items passed, 1261 s
   PASS  clocks       52 of 52 items passed, 1263 s
   PASS  constrained  40 of 40 items passed, 1263 s
   PASS  sdc          54 of 54 items passed, 1264 s
   PASS  rtl          6 of 6 items passed, 1400 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  routing      6 of 6 items passed, 1586 s
   PASS  lvs          12 of 12 items passed, 1851 s
   PASS  drc          3 of 3 items passed, 5966 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gander_t1d (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack from the run's timing reports (timing/MODE/CORNER/sta.tsv), ns
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, capture, mbist, jtag
     - -0.110
     - 1.438
     - 1.906
     - -0.029
     - 0.052
     - 0.004
   * - shift
     - 17.700
     - 18.014
     - 18.222
     - -0.029
     - 0.003
     - -0.011

Capture, mbist and jtag read as func to the picosecond. The flow's extraction and sign-off agree on the
final database (-0.110 ns both). Against run 9:

.. list-table::
   :header-rows: 1

   * - item
     - run 9
     - run 10
   * - setup, slow, func
     - -0.067 ns, 11 endpoints
     - -0.110 ns, 23 endpoints
   * - hold, func
     - -0.003 ns fast (one scan input)
     - -0.029 ns slow (one SRAM data input), +0.004 ns fast
   * - hold, shift
     - -0.029 ns fast (3 scan_in paths)
     - -0.011 ns fast (7 scan_in paths), -0.029 ns slow (the SRAM input)
   * - slew / capacitance pins
     - 37 / 1
     - 0 / 1
   * - unbuffered ports
     - 32
     - 0
   * - antenna nets
     - 0
     - 1
   * - DRC markers
     - 8 (pSD.k)
     - 0
   * - power, decode workload
     - 165.5 mW
     - 168.1 mW
   * - sign-off IR, VDD / VSS
     - 0.41% / 0.49%
     - 0.41% / 0.51%

The DRC deck read the SRAMs as black boxes and did not check density. The pending list was written
after the run from its fail lines. A second run, `signoff run signoff/gander_t1d.toml --only
antenna,slack,electrical` against that list, gives OPEN for all three (0 of 1, 89 of 99 and 41 of 46 items
pass, the rest listed), so a full run on this database would end SIGNOFF OPEN. No full run has read the
list.

What is left
------------

Each item below was read in the reports of this run. None was changed after it, so the flow of this
record still builds run 10's database.

- Setup, 23 endpoints at up to -0.110 ns in the MR and SP engines. The tree stage's repair ended at
  -0.277 ns with the 0.3 ns margin, and global-route estimates are 0.8 to 1.0 ns more pessimistic than the
  extraction. The ECO stage must route every SRAM pin and port net again (DRT-1010) and loses more than it
  gains. An ECO that runs in the detailed route session, before the database is written, would keep
  those wires.
- Hold, -0.029 ns at the slow corner on lane 0's MR segment SRAM A_DIN[24]. The ECO stage fixed it and was
  dropped for its setup. The ECO's rule should keep a result that clears every hold miss and loses less
  setup than it gains in hold.
- Shift-mode hold, -0.011 ns at the fast corner on 7 scan_in paths. Only the tree stage repairs hold with
  shift.sdc, so the route stage needs that session too.
- Capacitance on lane 1's bit-plane SRAM A_DOUT[57] (66.03 fF against 64 fF). Global placement moved its
  output buffer 232 um from the pin, and dont_touch then held it there. The output buffers belong at their
  pins after global placement and before dont_touch.
- Antenna, one net (u_loader.op_block[22], Metal3, ratio 376.6 against 200). The detailed route stage's
  second antenna round left it, so that stage needs a third round or a last check that fails the stage.
- tck insertion and skew (own check): the TAP's inverted branch hangs after all of tck's delay cells.
  Hanging it after the second of them puts tdo and tdo_en near tck's mean.
- Utilization: 54.24% of the final database against 53% within 1%. The die cannot grow without taking
  the globally placed design below the CI check's 50%, so the cell area growth after global placement
  (12%, from 1.936 to 2.168 mm2) is what must come down.
