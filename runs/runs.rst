Runs
====

The runs P1 to P13 and T1 to T7 stopped after detailed placement, so they
have no routing and no DRC count. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV,
0.25 ns setup uncertainty, ideal clocks and wires estimated from the
placement. WNS is the worst setup slack of all paths. Data WNS leaves out the
paths from ports and partition pins into the falling-edge SRAM input registers
(resets, scan enable and scan data), which have half a period against a port
budget of 40% (see part_place_final). Hold is the worst hold slack over both
corners. Overflow counts the gcell edges over their capacity in a global
route at a uniform layer adjustment of 0.3 (all with free tracks), with the
tracks missing in brackets. Area is that of all cells and macros in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - data WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - P1
     - partition
     - place
     - -0.328
     - -0.328
     - -19.8
     - 0.100
     - 107 (117)
     - not routed
     - 1,250,681
     - 37,123
     - part_sram_capture
   * - P2
     - partition
     - place
     - -1.836
     - -0.606
     - -368.0
     - 0.090
     - not read
     - not routed
     - 1,248,536
     - 36,962
     - part_sram_capture
   * - P3
     - partition
     - place
     - -2.188
     - -0.997
     - -327.2
     - 0.087
     - not read
     - not routed
     - 1,248,533
     - 36,784
     - part_sram_capture
   * - P4
     - partition
     - place
     - -9.362
     - -9.362
     - -711.5
     - 0.087
     - not read
     - not routed
     - 1,247,027
     - 36,639
     - part_inverter_chains
   * - P5
     - partition
     - place
     - -3.259
     - 0.101
     - -439.6
     - 0.087
     - not read
     - not routed
     - 1,228,083
     - 34,863
     - part_inverter_chains
   * - P6
     - partition
     - place
     - -6.316
     - -5.077
     - -1291.4
     - 0.087
     - not read
     - not routed
     - 1,233,040
     - 35,306
     - part_inverter_chains
   * - P7
     - partition
     - place
     - -2.879
     - -0.248
     - -481.1
     - 0.087
     - 3831 (6887)
     - not routed
     - 1,232,196
     - 34,072
     - part_band_regions
   * - P8
     - partition
     - place
     - -3.504
     - -0.302
     - -456.4
     - 0.087
     - 778 (1224)
     - not routed
     - 1,232,577
     - 34,103
     - part_band_regions
   * - P9
     - partition
     - place
     - -3.091
     - -1.151
     - -522.6
     - 0.087
     - 653 (1070)
     - not routed
     - 1,232,147
     - 34,086
     - part_inverter_chains
   * - P10
     - partition
     - place
     - -1.400
     - 0.261
     - -291.8
     - 0.087
     - 856 (1368)
     - not routed
     - 1,227,232
     - 34,143
     - part_inverter_chains
   * - P11
     - partition
     - place
     - -1.175
     - 0.266
     - -252.6
     - 0.087
     - 858 (1333)
     - not routed
     - 1,226,482
     - 34,059
     - part_outline
   * - P12
     - partition
     - place
     - -1.200
     - 0.249
     - -247.7
     - 0.086
     - not read
     - not routed
     - 995,859
     - 21,800
     - part_outline
   * - P13
     - partition
     - place
     - -1.113
     - 0.264
     - -238.3
     - 0.088
     - 3 (3)
     - not routed
     - 994,836
     - 21,624
     - part_place_final
   * - T1
     - top
     - place
     - -2.473
     - 0.241
     - -163.3
     - 0.092
     - 2186 (4369)
     - not routed
     - 9,577,795
     - 66,378
     - top_channel
   * - T2
     - top
     - place
     - -3.660
     - -0.003
     - -513.2
     - 0.098
     - 181 (202)
     - not routed
     - 9,578,689
     - 66,084
     - top_channel
   * - T3
     - top
     - place
     - -4.192
     - -0.023
     - -504.6
     - 0.092
     - 597 (698)
     - not routed
     - 9,576,735
     - 66,286
     - top_halo_rows
   * - T4
     - top
     - place
     - -2.453
     - 0.616
     - -309.0
     - 0.091
     - 597 (877)
     - not routed
     - 9,578,618
     - 65,833
     - part_inverter_chains
   * - T5
     - top
     - place
     - -1.892
     - 0.444
     - -275.2
     - 0.091
     - 210 (220)
     - not routed
     - 9,401,738
     - 65,058
     - part_outline
   * - T6
     - top
     - place
     - -1.739
     - -0.586
     - -269.4
     - 0.089
     - 1273 (1637)
     - not routed
     - 7,955,632
     - 65,383
     - top_place_final
   * - T7
     - top
     - place
     - -2.633
     - 0.312
     - -321.4
     - 0.091
     - 585 (746)
     - not routed
     - 7,957,450
     - 65,495
     - top_place_final

The outline changes between runs are recorded in part_outline. The top's area
includes the four partitions as placed views
(1,800 x 1,115.1 um each in T1 to T4, 1,750.08 x 1,122.66 um in T5 and
1,621.92 x 986.58 um from T6 on). P12, P13 and T6 on have ``LANES`` at 8, the
runs before them at 16. P12 placed the smaller partition on P11's outline.

Routed runs
-----------

The runs below go through the clock tree, repair, global and detailed routing,
antenna repair and fill cells to GDS. Timing is from the router's own
extraction of the final layout, with the rules' capacitance raised by 12% at
the slow corner and lowered by 12% at the fast one, propagated clocks and the
same derates and uncertainty. WNS is setup at the slow corner, hold the worst
hold slack at the fast corner. Overflow counts the gcell edges over their
adjusted capacity after the last global route, DRC the router's violations
after detailed routing. Insertion and skew are core_clk's at the slow corner
(see clock_tree), over the whole hierarchy at the top. T8 to T10 use the views
of the partition's routed run of their time.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - insertion, skew (ns)
     - cells
     - record
   * - P14
     - partition
     - route
     - -0.204
     - -0.31
     - 0.097
     - 0
     - 0
     - 1.93, 0.89
     - 22,954
     - clock_tree
   * - P15
     - partition
     - GDS
     - 0.427
     - 0
     - 0.063
     - 0
     - 0
     - 1.70, 0.60
     - 22,473
     - route_final
   * - T8
     - top
     - route
     - -0.576
     - -6.5
     - 0.073
     - 7766 tracks
     - 36
     - not measured
     - 71,121
     - top_routing
   * - T9
     - top
     - route
     - -0.285
     - -1.45
     - 0.084
     - 6
     - 0
     - 3.23, 0.82
     - 70,892
     - top_routing, clock_tree
   * - T10
     - top
     - GDS
     - 0.360
     - 0
     - 0.070
     - 0
     - 0
     - 3.29, 0.75
     - 70,247
     - route_final
   * - P16
     - partition
     - GDS
     - 0.354
     - 0
     - 0.098
     - 0
     - 0
     - not read
     - 22,730
     - signoff_part
   * - T11
     - top
     - GDS
     - -0.126
     - -0.21
     - 0.061
     - 0
     - 0
     - not read
     - 70,335
     - top_eco
   * - T12
     - top
     - GDS
     - -0.108
     - -0.20
     - 0.050
     - 0
     - 0
     - not read
     - not read
     - top_eco
   * - T13
     - top
     - ECO
     - 0.067
     - 0
     - 0.088
     - 0
     - 0
     - 3.31, 0.80
     - 70,344
     - top_eco
   * - P17
     - partition
     - GDS
     - 0.466
     - 0
     - 0.078
     - 0
     - 0
     - not read
     - not read
     - T14's views
   * - T14
     - top
     - ECO
     - 0.077
     - 0
     - 0.085
     - 0
     - 0
     - not read
     - not read
     - held port buffers
   * - P18
     - partition
     - GDS
     - 0.228
     - 0
     - 0.068
     - 0
     - 0
     - 1.55, 0.55
     - 23,318
     - clock_skew
   * - T15
     - top
     - ECO
     - 0.083
     - 0
     - 0.071
     - 0
     - 0
     - 3.22, 0.61 (flat)
     - 71,283
     - clock_skew
   * - T16
     - top
     - ECO
     - 0.083
     - 0
     - 0.071
     - 0
     - 0
     - 3.22, 0.61 (flat)
     - 71,283
     - clock_skew
   * - P19
     - partition
     - ECO
     - 0.075
     - 0
     - 0.102
     - 0
     - 0
     - 1.44, 0.53
     - 23,104
     - clock_skew
   * - T17
     - top
     - ECO
     - 0.168
     - 0
     - 0.086
     - 0
     - 0
     - 3.10, 0.57 (flat)
     - 69,756
     - clock_skew
   * - P20
     - partition
     - ECO
     - 0.179
     - 0
     - 0.101
     - 0
     - 0
     - 1.40, 0.57
     - 23,052
     - clock_skew
   * - T18
     - top
     - ECO
     - 0.641
     - 0
     - 0.094
     - 0
     - 0
     - 3.14, 0.65 (flat)
     - 71,041
     - clock_skew
   * - P21
     - partition
     - ECO
     - 0.050
     - 0
     - 0.091
     - 0
     - 0
     - 1.80, 0.47
     - 23,207
     - clock_skew
   * - T19
     - top
     - ECO
     - 0.078
     - 0
     - 0.090
     - 0
     - 0
     - 3.34, 0.59 (flat)
     - 70,231
     - clock_skew
   * - P21E
     - partition
     - kit update
     - 0.045
     - 0
     - 0.098
     - 0
     - 0
     - not read
     - see kit_eco
     - kit_eco
   * - T19E
     - top
     - kit update
     - 0.064
     - 0
     - 0.094
     - 0
     - 0
     - 3.48, 0.64 (flat)
     - see kit_eco
     - kit_eco
   * - P22
     - partition
     - ECO
     - 0.068
     - 0
     - 0.087
     - 4
     - 0
     - 1.45, 0.49
     - 23,972
     - spares
   * - T20
     - top
     - ECO
     - 0.460
     - 0
     - 0.087
     - 1
     - 0
     - 3.21, 0.60 (flat)
     - 70,268
     - spares
   * - P22E
     - partition
     - kit update
     - 0.028
     - 0
     - 0.069
     - 0
     - 0
     - not read
     - 24,082
     - spares
   * - T20E
     - top
     - kit update
     - 0.264
     - 0
     - 0.101
     - 0
     - 0
     - 3.33, 0.62 (flat)
     - see spares
     - spares
   * - P22M
     - partition
     - metal-only change
     - 0.028
     - 0
     - 0.069
     - 0
     - 0
     - not read
     - 24,082
     - metal_trial
   * - T20M
     - top
     - metal-only change
     - 0.264
     - 0
     - 0.101
     - 0
     - 0
     - 3.33, 0.62 (flat)
     - as T20E
     - metal_trial
   * - T20R2
     - top
     - revision 2, metal only
     - 0.093
     - 0
     - 0.073
     - 0
     - 0
     - 3.33, 0.62 (flat)
     - as T20E
     - rev2

   * - P23
     - partition
     - revision 3, baseline
     - 0.020
     - 0
     - 0.103
     - 1
     - 0
     - 1.59, 0.52
     - 23,430
     - rev3_levels
   * - T21
     - top
     - revision 3, baseline
     - 0.320
     - 0
     - 0.094
     - 1
     - 0
     - 3.26, 0.58 (flat)
     - 71,825
     - rev3_levels
   * - P24
     - partition
     - revision 3, gated
     - 0.051
     - 0
     - 0.096
     - 8
     - 0
     - 1.94, 0.58
     - 24,358
     - rev3_levels
   * - T22
     - top
     - revision 3, gated
     - 0.111
     - 0
     - 0.076
     - 4
     - 0
     - 3.75, 0.59 (flat)
     - 72,763
     - rev3_levels
   * - T23
     - top
     - revision 3, gated
     - 0.097
     - 0
     - 0.089
     - 1
     - 0
     - 3.88, 0.64 (flat)
     - 73,018
     - rev3_levels
   * - T24
     - top
     - revision 3, link FIFO stages on one gate
     - 0.084
     - 0
     - 0.089
     - 3
     - 0
     - 3.79, 0.62 (flat)
     - 74,184
     - signoff_rev3
   * - P25
     - partition
     - revision 3, mends and ``scan_en`` repair
     - 0.083
     - 0
     - 0.101
     - 2
     - 0
     - 1.91, 0.57
     - 24,061
     - signoff_rev3
   * - T25
     - top
     - revision 3, mends and ``scan_en`` repair
     - 0.076
     - 0
     - 0.084
     - 4
     - 0
     - 3.85, 0.61 (flat)
     - 74,284
     - signoff_rev3
   * - T26
     - top
     - frozen, mends
     - 0.085
     - 0
     - 0.063
     - not read
     - 0
     - 3.20, 0.56 (flat)
     - 73,046
     - mends_frozen
   * - T26E
     - top
     - kit update, mends
     - 0.187
     - 0
     - 0.096
     - not read
     - 0
     - 3.36, 0.62 (flat)
     - 75,807
     - mends_frozen
   * - T27
     - top
     - revision 3, bridge mend
     - 0.060
     - 0
     - 0.091
     - not read
     - 0
     - 3.86, 0.63 (flat)
     - 75,012
     - mends_frozen
   * - T28
     - top
     - frozen, mends, ``scan_en`` repair
     - 0.152
     - 0
     - 0.089
     - not read
     - 0
     - 3.12, 0.57 (flat)
     - 73,749
     - capture_frozen
   * - T28E
     - top
     - kit update of T28
     - 0.080
     - 0
     - 0.104
     - not read
     - 0
     - 3.27, 0.62 (flat)
     - 75,938
     - capture_frozen
   * - T29
     - top
     - frozen, mends, ``scan_en`` repair over views with its checks
     - 0.053
     - 0
     - 0.078
     - not read
     - 0
     - 3.26, 0.60 (flat)
     - 72,016
     - capture_frozen
   * - T29E
     - top
     - kit update of T29
     - 0.055
     - 0
     - 0.099
     - not read
     - 0
     - 3.38, 0.62 (flat)
     - 73,988
     - capture_frozen

Cells count placed instances without fill cells. T26 to T29E give the
flow's last report (the kit-update ECO's for T26E, T28E and T29E) and were
not routed at the uniform adjustment, so their overflow is not read. T28 and
T29 add revision 3's ``scan_en`` repair in mode ``capture`` to the frozen
top's tree stage, T29 over partition views that carry ``scan_en``'s checks;
T29 and T29E are the frozen and kit-update tops handed over. The negative WNS of P14, T8
and T9 are the scan inputs' paths into the falling-edge SRAM input registers
(see part_place_final).

From T13 on the route stage ends in the timing ECO on the extracted wires
(top_eco). P16 and T11 give every scan input a port buffer, P17 and T14 hold
every port buffer and give ``test_mode`` one. P18 and T15 have the balanced
trees (clock_skew) and the noise registers cleared in reset. T15's insertion
and skew are from the flat check (``make flat-timing``), the others from the
levels' own figures. T12 kept 0.15 ns of setup margin at the global route's
repair, which was taken out again. T16 is T15 with the chain nets named apart
from their buffers and the ECO's design repair, which sized up two cells
over their capacitance limit.

P19 and T17 take the router's wire estimates from the kit's extraction rules
in every stage (clock_skew, K9), and hold the resets high in shift mode.
P20 and T18 hold every port buffer at its pin at drive 4 (clock_skew, K10).
P21 and T19 keep the vias at the technology LEF's resistance in every stage
and even out the partition's tree (clock_skew, K12). They are the frozen
layouts that the sign-off records name, and P21E and T19E their kit update
by ECO (kit_eco). From P21 on the flow's slack is read with the vias at their
real resistance, so it is not comparable with the rows above.

P22 and T20 are P21 and T19 with the spare clusters, and the top's pins
placed from 1.0's table. They are the frozen layouts of release 1.1, P22E and
T20E their kit update, and P22M and T20M the trial of the metal-only stage on
copies of those (spares, metal_trial). Their overflow is the global router's
last count of gcell edges over the adjusted capacity, all with free tracks;
the ECO and the metal-only stage route incrementally and report none. The
metal-only rows give the ECO's figures, which the change left as they were.
T20R2 is revision 2, made from T20E by metal only (rev2); its WNS is the
fabric read path through the change to ``ahb_hrdata[0]``, and its hold the
new chain link into the core copy of ``FREEZE``.

P23 to T22 are revision 3's levels, built from synthesis on the updated kit
(rev3_levels): P23 and T21 on the RTL before any gate was added, P24 and T22
on the gated RTL of 67a80f2, T23 on that of 4651538 over P24, and P25 and
T25 on that of 4a49c3b, with the mends after release 1.2 and ``scan_en``
repaired for mode ``capture``, whose WNS and hold are sign-off's. Their timing is from the flow's extraction at
each corner with the updated kit's rules for that corner, in place of the
±12% on one extraction above.
