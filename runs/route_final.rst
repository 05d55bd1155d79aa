Both levels routed to GDS (P15, T10)
====================================

``make route gds`` builds the partition from its placement through the tree,
repair, routing, fill cells, extraction, GDS and its views, one session a
corner, then the top on those views. Router violations, antenna violations
and global-route overflow are 0 at both levels, and every setup and hold
check meets at both corners after extraction. ``make top-check-grid``
measures TopMetal2 against TM2.bR: 140 shapes, no miss (the ring is 8 um wide
with 5.0 um to its neighbour, the straps 4 um). It failed as it should on a
copy of the floorplan with a 6 um VSS line added 4 um beside the VDD ring::

   spacing 4.00 um over 200.0 um between VDD and VSS, line 8.00 um wide, at (7.24, 2785.74)

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells (no fill)
     - 22,473
     - 70,247
   * - utilization (cells and macros over the core)
     - 63.9%
     - 88.6%
   * - cells over the free core
     - 45.0%
     - 56.8%
   * - setup WNS slow, fast (ns)
     - 0.427, 2.745
     - 0.360, 2.825
   * - hold WNS slow, fast (ns)
     - 0.245, 0.063
     - 0.268, 0.070
   * - TNS setup and hold
     - 0
     - 0
   * - hold cells on macro inputs
     - 0
     - 0

Setup and hold at every macro pin after the tree (placement estimate,
``reports/cts_macros.txt``), ns, worst over the pins:

.. list-table::
   :header-rows: 1

   * - macro
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - ``u_ring0`` to ``u_ring2``, ``u_tapstore``
     - 2.36 to 2.70
     - 3.26 to 3.37
     - 3.06 to 3.46
     - 3.38 to 3.67
   * - ``u_cov0`` to ``u_cov2``, ``u_dirvec``
     - 2.28 to 2.75
     - 3.11 to 3.36
     - 3.05 to 3.53
     - 3.26 to 3.67
   * - ``u_part0`` to ``u_part3``
     - 0.63 to 1.30
     - 0.58 to 0.65
     - 4.69 to 4.97
     - 0.28 to 0.31

No hold cell stands in front of any macro input: the falling-edge launch
gives the SRAMs half a period of hold. The scan inputs' half-period paths,
the only misses of P13 and T7, met after repair in these runs; they still need
the exception asked for in part_place_final.

Stage times of the last full run on 8 threads (wall, from the flow's logs):

.. list-table::
   :header-rows: 1

   * - stage
     - partition (s)
     - top (s)
   * - floorplan
     - 1.6
     - 4.1
   * - placement
     - 7.5
     - 16.0
   * - tree and repair
     - 9.4
     - 29.1
   * - global route and repair
     - 3.0
     - 8.7
   * - detailed route
     - 2.3
     - 8.9
   * - fill cells and final report
     - 2.0
     - 5.8
   * - GDS
     - 5.1
     - 11.3

``make route gds`` from the partition's placement to both GDS took 3 min 5 s,
most of it in sessions that load the design for reports and views.

Open: the slow-corner skew across the hierarchy is 0.75 ns against 0.7
(clock_tree), and it rests on the partitions' own figures rather than flat
timing. Sign-off was not run on these layouts.
