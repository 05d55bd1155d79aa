Partition and die outline from synthesis
========================================

The plan sized the partition at 1,550 x 1,065 um for about 25,000 cells and
0.5 mm2 of logic at 63% utilization. The outline is derived here from the
floorplan area after the scan swap, with the partition at 63% including its
SRAMs, the top's strip at 63% of its cells and SRAMs, the 40 um margins and
center channel kept, and the die at 1.2 to 1. The partition's width is a
multiple of the 0.48 um site and its height a multiple of the 3.78 um row,
so that the mirrored copies keep the top's track grid.

.. list-table::
   :header-rows: 1

   * - synthesis
     - partition cells (registers)
     - partition at the floorplan (mm2)
     - top cells (registers)
     - top cells at the floorplan (mm2)
   * - first, ``LANES`` 16
     - 32,008 (6,638)
     - 1.263
     - 76,734 (13,317)
     - not placed
   * - revised RTL, ``LANES`` 16
     - 30,224 (6,634)
     - 1.226
     - 56,865 (12,543)
     - 1.282
   * - ``LANES`` 8
     - 18,552 (4,586)
     - 0.999
     - 56,704 (12,543)
     - 1.285

The partition area includes its four SRAMs (0.543 mm2), the top's cell area
neither the partitions nor its four SRAMs (0.263 mm2).

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - P1 to P5
     - P6 to P10, T1 to T4
     - P11, T5
     - P13, T6 on
   * - partition (um)
     - 1,550 x 1,065
     - 1,700 x 1,190
     - 1,800 x 1,115.1
     - 1,750.08 x 1,122.66
     - 1,621.92 x 986.58
   * - SRAM bands (um)
     - 80
     - 120.96
     - 101.8
     - 101.8
     - 68.04
   * - strip height (um)
     - 475
     - 
     - 789
     - 691
     - 750
   * - die (um)
     - 3,220 x 2,685
     - 
     - 3,720 x 3,100
     - 3,620.16 x 3,016.8
     - 3,363.84 x 2,803.2
   * - partition utilization at the floorplan
     - 63%
     - 62%
     - 61%
     - 63.2%
     - 63%

At 1,550 x 1,065 um the first synthesis filled 78% of the partition, and
the top's cells need a strip about 1.6 times the plan's. The strip was first
sized from the larger top synthesis (T1 to T4).

The SRAM column takes the whole core height, so the bands under the SRAMs
are what the height leaves: 68.04 um with ``LANES`` at 8, against the plan's
80. The cells at the SRAM pins take five rows (19 um) of each band. Bands of
80 um would need a partition 1,020 um high, and with the die at 1.2 to 1 a
partition utilization near 58%.

The outline follows the synthesis until the RTL is frozen.
