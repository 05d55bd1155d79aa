Sizing of the lane count
========================

``LANES`` was set from the first full-size synthesis of both levels (slow
corner, 7.8125 ns, registers kept by name). The top level does not depend on
the lane count. Each partition was synthesised again at two more lane counts
to find the cost of a lane.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - LANES
     - synthesised cells
     - registers
   * - S1
     - ``sct_partition``
     - 16
     - 30,224
     - 6,634
   * - S2
     - ``sct_partition``
     - 12
     - 24,381
     - 5,610
   * - S3
     - ``sct_partition``
     - 8
     - 18,552
     - 4,586
   * - S4
     - ``sct_top`` (partitions apart)
     - 16
     - 56,854
     - 12,543

Each step of one lane per antenna costs about 1,460 cells in a partition, so
the total is 131,062 + 5,832 (LANES - 8) cells. At 8 lanes the four partitions
and the top come to 131,062 cells, the nearest to 130,000 of the allowed
range (7 lanes gives 125,230). ``LANES`` is therefore 8, which makes a refined
run 16 passes of 718 read cycles.

The top is larger than its estimate of 30,000 cells, mainly because the
covariance unit needs four complex 16 x 16 multipliers to keep up with the
estimate stream (29,830 cells alone, down from 49,542 with eight) and the
direction unit holds its operands and a divider in registers (14,158 cells).
The partitions are correspondingly smaller than their estimate of 25,000.
