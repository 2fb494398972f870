Outline from the first full pass
================================

The first full pass ran the RTL as it first synthesized through floorplan, scan replacement, grid, global
and detailed placement and repair_design, on the starting core of 2460 x 1640 um. The placed design came out
at 74% utilization, far above the 53% target, because the RTL is about twice the size the floorplan was
planned for:

::

   FLOW synth_cells 243713 synth_buffers 129000 cells_without_buffers 114713
   FLOW scan_flops 16617 unscanned_flops 107
   Design area 2999969 um^2 74% utilization.

The 129,000 buffers are ABC's and are removed before floorplanning. The placed area was 2.007 mm2 of cells
(scan flops and repair buffers included) and 0.993 mm2 of SRAMs. At 53% that needs a core of 5.66 mm2,
which at 1.5 to 1 is 2914 x 1943 um. The core was fixed at 2916 x 1942.92 um (the row pitch sets the
height). The core margin grew from 40 to 60 um later, for the wider supply ring, so the die is
3036.0 x 2063.88 um.

.. list-table::
   :header-rows: 1

   * - pass
     - core um
     - cells placed
     - cell area mm2
     - utilization
   * - first full pass
     - 2460 x 1640
     - 130,208
     - 2.007
     - 74%
   * - second pass
     - 2916 x 1942.92
     - 130,684
     - 2.013
     - 53.1%
   * - latest RTL
     - 2916 x 1942.92
     - 126,831
     - 1.941
     - 51.8%

The wider core leaves the southwest corner 767 um wide beside lane 1's segment rings, and 768 um beside
lane 0's rings in the northeast corner. The logic columns beside the center rows are 846 um wide on both
sides.

The RTL is still changing, and check_floorplan fails once the placed utilization leaves 50% to 56%. The
outline should then be derived again from that run's placed area.
