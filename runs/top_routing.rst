Top routing: SRAM pairs, center column and layer adjustments
============================================================

Run T8 routed the top with the partition's settings (global-route
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the tree's rules
on every level) and ended with 36 router violations and 7,766 tracks of
overflow:

::

   violation type: Short
     srcs: net:VDD net:VSS
     bbox = (2044.4600, 1402.3800) - (2044.5600, 1402.3800) on Layer Metal4

The shorts lay along the common edge of ``u_cov2`` and ``u_dirvec``, which
stood back to back: unlike macros put VDD and VSS supply pins on Metal4 end to
end there. The two macros of a pair now stand 2 um apart.

The overflow was upright, in the strip's center column and the channel below
it: the SRAMs close Metal2 and Metal4, so every wire between the strip's two
bands that does not go round the pairs crosses the gap between them. The gap
went from 120 to 240 um, the tree's rules were dropped at the top (991 nets;
the trunk keeps its own), and the top's adjustments are 0.15 on Metal2, 0.2
on Metal3 and 0.05 above. The partition's are 0.5, 0.4 and 0.15, since 0.65,
0.5 and 0.15 left 28 edges over in one of its runs. Judged at global route on
the same tree:

.. list-table::
   :header-rows: 1

   * - top, change
     - edges over adjusted capacity
   * - T8 settings, gap 240
     - 3,992
   * - tree rules dropped
     - 3,141
   * - and adjustments 0.3, 0.3, 0.15
     - 130
   * - and adjustments 0.2, 0.2, 0.1
     - 5
   * - T10 (0.15, 0.2, 0.05, 100 rounds)
     - 0

Diodes (``sg13g2_antennanp``, 753) stand beside each partition input and
each gate that a partition drives, since the partition's abstract states no
antenna areas. Detailed routing took 9 s at the top.
