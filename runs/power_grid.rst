Power grid and supply taps
==========================

The grid has to hold the static drop at the decode workload to 1.6% of 1.2 V, which is 19.2 mV per rail
at the typical corner. Each rail enters at five TopMetal1 pins only, three on the north edge and two on
the south edge, so most of the drop is spent spreading the current sideways from those pins, not in the
rails under the cells.

Estimate
--------

The grid was modelled as a resistive mesh: the TopMetal1 straps as vertical resistors (0.021 ohm/sq), the
Metal5 straps and the Metal1 rails with their via stacks (20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1)
as horizontal conductance between neighbouring straps, the ring on its north and south sides, a uniform
current over the 2916 x 1943 um core, and the taps as ideal sources. The power is the first estimate from
the placed netlist at typical with propagated default activity, 412 mW, until the workload figure from
sign-off replaces it.

The local drop from a strap down to a cell is small: a rail segment between two straps 60 um apart carries
about 15 uA and drops well under 0.1 mV, and a via stack of some 30 cuts per level adds about as much. The
spread from five points is what counts, and Metal1 alone spreads poorly, so the grid needs horizontal
Metal5.

.. list-table:: Worst drop per rail at 412 mW
   :header-rows: 1

   * - grid
     - model
     - PSM
   * - TopMetal1 10 um at 60 um, ring 14 um, no Metal5 over cells
     - 33.5 mV
     - 33.9 mV (47.2 mV at 573 mW)
   * - TopMetal1 16 um at 60 um, ring 24 um, no Metal5 over cells
     - 24.1 mV
     -
   * - as above, with Metal5 2.6 um at 15.12 um between rails
     - 12.7 mV
     - 15.0 mV VDD, 17.1 mV VSS (14.5 and 16.5 mV at 398 mW)

The model and PSM agree within a few percent on the first grid, so the rest was sized with the model. On the
final grid PSM reads 20% to 35% above the model, so the model's margins should not be taken at face value.

Choice
------

- Metal1 rails 0.44 um on every row boundary.
- TopMetal1 straps 16 um wide at 60 um per rail, VDD and VSS 30 um apart, 53% of TopMetal1, below its
  70% density limit.
- Metal5 straps 2.6 um wide at 15.12 um per rail, centred between two rails of every fourth row. A wider
  strap lies over a rail of the other supply and blocks that rail's via stacks along the whole row. The
  first try at 6 um left a fifth of the VSS rails with no via at all, and PSM read 148% on VSS.
- Metal5 straps 6 um at 30 um over the SRAMs, crossing their Metal4 VDD!, VDDARRAY! and VSS! pins.
- A ring of 24 um, Metal5 on the north and south sides and TopMetal1 on the east and west sides, in a
  60 um margin.

With the latest RTL, at 398 mW, PSM reads 1.21% on VDD and 1.38% on VSS. That leaves some 15% of power
in hand before VSS reaches 1.6%. Widening the TopMetal1 straps to 20 um would take about another 1 mV off,
at 67% TopMetal1 density.

Supply taps
-----------

Each pin is a 16 x 10 um stretch of its strap, carried on TopMetal1 from the ring to the edge of the
3036.0 x 2063.88 um die. The positions are pin centres in die coordinates and are the sources for
sign-off.

.. list-table::
   :header-rows: 1

   * - rail
     - north edge, x in um (y = 2058.88)
     - south edge, x in um (y = 5.00)
   * - VDD
     - 525.00, 1545.00, 2505.00
     - 765.00, 2265.00
   * - VSS
     - 555.00, 1575.00, 2535.00
     - 795.00, 2295.00

Moving the south taps out to a sixth of the width, or the north taps to a tenth, made the model worse or no
better, so they sit at a sixth, a half and five sixths on the north edge and at a quarter and three
quarters on the south edge.

Not checked: the drop at the real workload's power, which sign-off measures, and current density.

Narrow rail stacks
------------------

In the first pass to GDS (:doc:`first_full_pass`) the rails met the TopMetal1 straps directly, so pdngen
built every rail's via stack as wide as the 16 um strap. Those stacks covered Metal2 to Metal5 at every
other rail under half of the core, and detailed routing stalled near 30,700 violations, mostly Metal2 and
Metal3 shorts. The grid now joins the rails to a 2 um Metal4 stripe under the middle of each strap, and the
stripes to the Metal5 straps that already cross every fourth row.

From the floorplan database of run 7:

.. list-table::
   :header-rows: 1

   * - rail stack
     - Via1 to Via3 per rail
     - stack size
   * - rail to TopMetal1 (run 6)
     - 10,006 on VDD
     - 16.0 x 0.44 um on Metal2 to Metal5
   * - rail to Metal4 stripe (run 7)
     - 10,006 on VDD
     - 2.0 x 0.44 um on Metal2 and Metal3

Each stack carries the current of about 450 um2 of cells, some 30 uA at the decode power, through five cuts
a level, so the added drop is under 1 mV a rail. The drop on the routed database is sign-off's figure.
