Top placed (T6, T7)
===================

``make top-place`` with ``LANES`` at 8: 56,704 cells after synthesis (12,543
registers, four SRAMs, four partitions as black boxes) and 65,495 after
placement, on a die of 3,363.84 x 2,803.2 um (1.2 to 1). The partitions sit
40.32 um from the die edges in their planned orientations (``u_part0`` R0,
``u_part1`` MX, ``u_part2`` R180, ``u_part3`` MY) with a 39.36 um channel
between them, and the strip between them is 750 um high. Cells take 54.2% of
the core that the partitions and SRAMs leave free, channels and margins
included, where soft blockages keep the placer out and leave room for repair
buffers. The four top chains hold 5,049 (core), 5,049 (core), 2,154 (link)
and 291 (fabric) flops, the core chains starting with 123 falling-edge flops
each. ``make top-check-floorplan`` passes.

In T6 the SRAM pairs started 120 um east of the center channel, as in T1 to
T5. On the narrower die the second pair then ended 71 um from the east end of
the strip, and the code generator and channel output, with the 198
joint-detector pins, crowded round it: 1,273 gcell edges over capacity, 219
violations at x 3,200 to 3,400 um, and a direction-tracking path spread out
over 0.085 pF wires (-0.586 ns). T7 puts one pair on each side of the
center column instead, which the channels, the AHB-Lite wires and the
clock's tap point keep free:

.. list-table::
   :header-rows: 1

   * - run
     - SRAM pairs (x, um)
     - overflow (edges, tracks)
     - data WNS (ns)
   * - T6
     - 1,821 and 2,478, east of the channel
     - 1273, 1637
     - -0.586
   * - T7
     - 1,025 and 1,742, astride the center
     - 585, 746
     - 0.312

The top's own data paths meet with 0.312 ns to spare in T7, the worst in
``u_cov_update``'s multiply-accumulate. The partition is timed by the views
of P13, written from its placement without clock tree, so paths into the
partitions count from an ideal clock.

Open: every violating path (TNS -321.4 ns, WNS -2.633 ns) ends on a
partition's ``scan_en`` or ``scan_in`` pin, whose views carry the
half-period paths to the falling-edge SRAM input registers inside (see
part_place_final). The power grid joins the partitions' TopMetal1 straps from
TopMetal2 by vias alone and ``check_power_grid`` finds every shape of VDD
and VSS connected; its TopMetal2 straps are 4 um wide and the ring 8 um wide
with 5 um spacing, which was not measured against the TM2.bR rule yet.
