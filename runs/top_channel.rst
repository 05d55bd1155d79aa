AHB-Lite and scan through the center channel
============================================

Run T1 placed the AHB-Lite, fabric clock and scan pins (123 in all) on the
south edge at the mouth of the center channel. The channel between the
southern partitions is 39.4 um wide, which gives about 82 upright tracks on
each of Metal2 and Metal4, or about 115 at the layer adjustment of 0.3, and
the global route showed 2,186 gcell edges over capacity (4,369 tracks), 1,200
of the violations upright in the channel from y 0 to 1,155 um.

Fix: the 89 AHB-Lite and fabric pins stay at the channel's mouth, and the 34
scan pins move to the south edge beside the core clock and reset at the
southwest corner, from where they reach the strip through the west margin,
which carries the clock trunk and little else.

.. list-table::
   :header-rows: 1

   * - run
     - south pins at the channel
     - overflow (edges, tracks)
     - violations at x 1,800 to 2,000 um
   * - T1
     - 123
     - 2186, 4369
     - 941
   * - T2
     - 89
     - 181, 202
     - 106

The floorplan check of T1 also failed twice (see top_halo_rows).
