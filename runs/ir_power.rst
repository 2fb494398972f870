Decode power in the IR check and at sign-off
============================================

On the routed database of run 8, scripts/check_ir read 127.8 mW for the decode workload, while sign-off's
power check read 161.9 mW. Both work at typ_1p20V_25C in func mode, which is also the corner at which the
drop is judged (1.2 V, 2% at 1.25 times peak power, held to 1.6% at the decode workload's power). The drop
that check_ir reports scales linearly with the power it assumes, so a 21% shortfall in power is a 21%
shortfall in the judged drop.

What sign-off's power is
------------------------

Sign-off builds the final netlist into the testbench, runs +test=workload from time zero to its end
(597.8 us, reset and the run-in included), counts the transitions and the time at 1 of every net, and
sets them with set_power_activity on every pin (100% of 414,993 pins). Its power session reads no mode
constraints, only the port loads, the typical SPEF of its own extraction and copies of the SRAM Liberty
files in which the clock-to-output arcs are turned into combinational ones.

Decomposition
-------------

Each session below changes one thing from the row above it. All ran in OpenROAD on the run 8 database
copy at typ_1p20V_25C. Rows 2 to 5 used the run 8 SPEF, and row 1 is the check_ir log of run 8 itself.

.. list-table::
   :header-rows: 1

   * - session
     - activity
     - clock tree
     - registers
     - SRAMs
     - total mW
   * - 1, check_ir in run 8
     - SAIF of 100 to 180 us, every time scaled by the window's share, RCX parasitics
     -
     -
     -
     - 127.8
   * - 2, run 8 SPEF
     - as row 1
     - 67.9
     - 61.3
     - 2.5
     - 141.2
   * - 3, T0 recomputed
     - SAIF of 100 to 180 us, with its duty cycles corrected
     - 67.9
     - 60.4
     - 9.5
     - 147.3
   * - 4, sign-off's activity
     - sign-off's counts over the whole run, with func.sdc and the kit's Liberty
     - 75.7
     - 65.8
     - 10.5
     - 162.9
   * - 5, sign-off's setup
     - sign-off's counts, port loads only, sign-off's SRAM Liberty copies
     - 75.1
     - 65.3
     - 10.5
     - 161.87

Row 5 gives sign-off's figure to 0.01 mW, so the gap is fully accounted for. The groups are those of
report_power, and in row 5 sign-off's own, which counts every instance with a clock on an output as clock
tree.

Causes
------

- The SAIF that check_ir wrote had wrong duty cycles. Verilator counts toggles and the time at 1 from
  $dumpvars, but it reports DURATION and T0 from time zero. The check scaled every time by the window's
  share, so a 50% clock read 22% high. Toggle rates were right. The SRAMs' clock-pin energy depends on
  MEN, WEN and REN through `when` conditions, so their power fell from 9.5 mW to 2.5 mW.
- Without a SPEF the check extracts with OpenRCX and its first model corner, which gave 13.4 mW less
  switching and internal power than the sign-off SPEF. The Makefile passes OWN_SPEF when it is set.
- The window of 100 to 180 us is not the busiest part of the workload. Lane 0's engine clocks run in 36% to
  50% of the cycles there, against 74% to 86% over the whole run. Lane 1's run in 96% to 100% of the cycles
  in both. This adds 15.7 mW at sign-off, mostly in the clock tree (7.8 mW) and the registers (5.4 mW).
- The constraints and the SRAM Liberty copies add about 1 mW. The corner is the same in both.

Change to check_ir
------------------

- T0 is recomputed as the rest of the window, and T1, TZ and TX are kept as Verilator counted them. The
  BIST run's power rises from 102.2 mW to 115.9 mW with the corrected duty cycles.
- The check reads sign-off's report.json (argument 3, CHECK_SIGNOFF_REPORT, or by default
  build/signoff/gander_t1d/report.json). The report must hold a passing power check of test=workload at
  typ_1p20V_25C. It must name the checked database among its inputs by SHA-256, or, when it names no
  database, be newer than it. Otherwise the check fails, and it still runs the analysis on its own power so
  that the other verdicts show.
- The decode drop is scaled to 1.25 times the larger of the two decode powers, or of the raised BIST power
  if that is heavier. The BIST run is raised by the same ratio as decoding, because its activity comes from
  the same kind of window.

Each failure of the report handling was tried on a bad input: a missing report, the report of run 8 against
build/flow/3_place.odb, a report without database hashes dated before the database, and a report without
its power check. Each gave a FAIL line. The corrected window was checked on a short SAIF of one 50% clock.

Results
-------

The analysis below ran scripts/check_ir.tcl on the run 8 database copy with the run 8 SPEF and the run 8
SAIF files corrected in the same way as the check now does, on one OpenROAD thread in 12 minutes. It was
not a full run of scripts/check_ir, which would also rebuild the netlist simulation and write new SAIF files.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - decode power, own
     - 127.8 mW (RCX)
     - 147.17 mW
   * - BIST power, own
     - 102.2 mW
     - 115.89 mW
   * - reference decode power
     - 127.8 mW
     - 161.87 mW, sign-off
   * - workload drop scale
     - 1.25
     - 1.37
   * - workload VDD
     - 5.4 mV, 0.56%
     - 6.9 mV, 0.79%
   * - workload VSS
     - 5.7 mV, 0.59%
     - 6.7 mV, 0.76%
   * - BIST drop scale
     - 1.25
     - 1.37
   * - BIST VDD
     - 3.9 mV, 0.41%
     - 5.1 mV, 0.58%
   * - BIST VSS
     - 4.6 mV, 0.48%
     - 5.2 mV, 0.60%

Open points
-----------

- The decode window should be moved to a stretch where both lanes decode, or widened, so that the check's
  own power no longer depends on sign-off's.
- Sign-off's drop (4.9 mV VDD, 5.87 mV VSS at 161.9 mW) is below the check's drop at a lower power. The two
  analyses place their sources and resistances differently, and the difference was not traced.
- A full run of scripts/check_ir with the change, and its CHECK_FAULT=one_tap run, have not been made yet.
  The tap code is unchanged, but the sign-off report is now read first, so a fault run on a database that
  sign-off has not seen fails on the report as well as on the taps.
- The split of a rail's current between its five taps is still not reported.

The slow corner
---------------

The specification states the drop at slow_1p08V_125C, while the analysis above works at typ_1p20V_25C.
Release 1.1's check_ir runs its analysis a second time at the slow corner: the slow Liberty, sign-off's slow
extraction (build/signoff/gander_t1d/parasitics/slow_1p08V_125C.spef), VDD set to 1.08 V in PDNSim, and
the drop taken as a share of 1.08 V. Sign-off gives no slow-corner power, so the slow decode power is raised
by the typical corner's ratio of sign-off's power to the check's own (1.2285 in release 1.1). A routed
database without the slow extraction fails the check. On the release 1.1 database the same activity drew
102.97 mW decoding and 86.12 mW in BIST at the slow corner, against 112.67 mW and 98.19 mW at typical, and
the drop at 1.25 times the heavier case came to 0.89% VDD and 0.81% VSS decoding, 0.79% and 0.71% in BIST
(:doc:`release`, Release 1.1). The slow corner's cells draw less internal power, but its rail current is
higher at the lower supply (146.4 mA against 144.2 mA) and its wires are read with 12% more capacitance.
