Clock trees of both levels
==========================

Each partition has its own tree from its ``core_clk`` pin. The top has a trunk
of six ``sg13g2_buf_16`` from the port at the southwest corner to a tap at the
die center (``flow/sct_top/clock_trunk.tcl``): the wire runs up the west
margin, which has no rows, to the first buffer at the strip's west end, then
along the strip's south band at 550 um pitch and up the center column. Its
nets carry a rule of double width and spacing and are routed on Metal4 and
Metal5. The tree is built from the tap. The SRAM clock pins leave the clock
for the tree build and join it again afterwards through a buffer beside a
tree net, about 0.3 ns ahead of the registers' mean.

Tree settings, partition, slow corner, placement estimate:

.. list-table::
   :header-rows: 1

   * - buffer distance (um)
     - levels
     - buffers
     - latency (ns)
   * - 200
     - 23
     - 1,097
     - 1.73 to 2.16
   * - 400
     - 12
     - 950
     - 0.94 to 1.35
   * - 600, skew limit
     - 9
     - 804
     - 1.43 to 1.55

Four faults were found in the routed figures (``reports/route_clock_*.txt``):

* The first SRAM joins loaded a tree net with up to 400 um of wire, which made
  the tap store's falling-edge registers 0.4 ns late (P14: registers 1.44 to
  1.93 ns, skew 0.89 ns). The SRAM now hangs on its own buffer beside the
  driver of the net it joins, and the repair after the tree keeps the tree's
  cells (``set_dont_touch``).
* ``clock_tree_synthesis -clk_nets`` with the tap net stopped with CTS-0900
  (tools/README.rst); the trunk is held and the builder starts at its end.
* At the top the builder balanced the partition pins against the latest
  register inside, which left the top's registers 0.18 ns behind the
  partitions' on average (T9, skew 0.82 ns). Each partition pin now gets the
  chain of buffers that brings the two means together, judged by the
  partition's own figures.
* The tree's rules on every level at the top (the builder's choice where
  blocks cover the core) took the center column's tracks (top_routing); the
  top's tree has none beside the trunk's.

Final figures (P15, T10), ns, from the port; at the top the partitions'
registers and SRAMs are counted as pin arrival plus the latency inside from
the partition's own run, which is an estimate of flat timing:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - registers
     - SRAMs
     - insertion
     - skew
   * - partition
     - slow
     - 1.50 to 1.70
     - 1.11 to 1.35
     - 1.70
     - 0.60
   * - partition
     - fast
     - 0.61 to 0.68
     - 0.46 to 0.55
     - 0.68
     - 0.22
   * - top
     - slow
     - 2.94 to 3.29
     - 2.54 to 2.85
     - 3.29
     - 0.75
   * - top
     - fast
     - 1.19 to 1.30
     - 1.04 to 1.15
     - 1.30
     - 0.27

Insertion is within 5.1 ns at every corner. The skew at the slow corner is
0.05 ns over the limit of 0.7 ns in T10 (0.65 to 0.66 ns in the two runs
before it, which differed only in the global route's settings), so it stands
open. The spread of the top's own registers (0.30 ns) and the SRAM lead
(0.28 to 0.31 ns ahead of the mean when joined) take most of it;
the partitions' SRAMs at the slow corner are the earliest pins.
