Seam between the centre SRAM rows
=================================

The state and bit-plane SRAMs of the two lanes stand in two centre rows. Lane 0's row lies above the
horizontal centre line in MX and lane 1's below it in R0, so the two rows face each other with the macros'
top edges, which carry no pins. In run 8 the rows abutted at y = 1031.94 um, and the macros' NWell and
Metal2 shapes along those edges came closer than the kit's rules allow. The floorplan now parts the rows by
center_row_gap (3.0 um in flow/setup.tcl), above the 1.8 um that NW.b1 asks between NWells of different
nets.

Check
-----

scripts/check_seam builds a clip GDS with the four centre macros from the kit's SRAM GDS, placed and turned
relative to each other as in the floorplan. With a database as its argument it takes the macros' boxes and
orientations from it (scripts/seam_macros.tcl), and without one it computes them from flow/setup.tcl and
the LEF sizes in the same way as flow/floorplan.tcl. The kit's KLayout deck then runs flat on the clip, and
on each of the two masters alone at the origin. The lone markers are moved onto every instance of their
master, and a clip marker of the same rule and box counts as the macro's own. Every other marker is new.
The check fails on any new marker, and reports those within 5 um of the rows' facing edges apart from the
rest. CHECK_FAULT=abut moves lane 1's row up against lane 0's.

The deck runs through the kit's run_drc.py with --run_mode=flat, --mp=3, --no_density and
--disable_extra_rules. Density is a chip-level rule and the clip is no fill window. The residual rule set
(sg13g2_maximal.drc) is marked in the kit as unverified and ran for over 12 minutes on the bit-plane macro
alone, so it was left out. A table that ends without its completion line, or a run without a merged report,
stops the check.

Runs
----

The fault run took the macro positions from the run 8 database copy, where the rows already abut. The
clean run computed them from flow/setup.tcl with the 3.0 um gap and reused the lone reports of the fault
run.

.. list-table::
   :header-rows: 1

   * - run
     - row gap
     - clip markers
     - own markers
     - new at the seam
     - clip run time
     - verdict
   * - CHECK_FAULT=abut, run 8 database
     - 0.000 um
     - 3862
     - 2048 (metal1_pin_Offgrid)
     - 1810 M2.b, 4 NW.b
     - 1470 s
     - FAIL
   * - clean, flow/setup.tcl
     - 3.000 um
     - 2048
     - 2048 (metal1_pin_Offgrid)
     - none
     - 1358 s
     - PASS

The lone runs took 479 s for RM_IHPSG13_1P_512x64_c2_bm_bist and 144 s for RM_IHPSG13_2P_256x16_c2_bm_bist.
The 256 x 16 macro is clean on its own, and the 512 x 64 macro has 1024 metal1_pin_Offgrid markers of its
own, 2048 for its two instances. The whole fault run took 35 minutes on three workers.

In the clean run lane 1's row ends at 1043.67 um and lane 0's row starts at 1046.67 um. The run took
23 minutes.

From the fault run::

    FIGURE seam_new_markers 1814
    FIGURE seam_new_markers_at_seam 1814
    note: new markers by rule: M2.b 1810, NW.b 4
    FAIL 1814 new markers within 5.0 um of the rows at 1031.940 to 1031.940 um (M2.b 1810, NW.b 4)

From the clean run::

    FIGURE seam_new_markers 0
    PASS 0 new markers within 5.0 um of the rows at 1043.670 to 1046.670 um (none)
    CHECK PASS check_seam

Of the fault run's M2.b markers, 522 lie between the two state macros and 1288 between the two bit-plane
macros. The four NW.b markers are 10 nm slivers between the state macros' wells.

Notes
-----

- The deck reports the abutted wells as NW.b (0.62 um, space or notch within one net) and not as NW.b1.
  Most NWell strips of the two facing macros touch across the seam and merge, so the deck takes both
  macros' wells as one net, and the four strips that stop 10 nm short of each other become notches. No
  NW.b1 marker was seen in this run. The 3.0 um gap clears the 1.8 um of NW.b1 as well.
- Only the relative placement of the four macros matters to the deck. The clip holds no standard cells,
  grid or routing, so spacing from the SRAMs to the core's own shapes is left to the full-chip deck.
- The clean floorplan has not been through the layout flow yet, so no database with the gap exists, and
  the clean run takes its positions from the setup values.
