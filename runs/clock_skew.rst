Core clock skew across the hierarchy (K1 to K8)
===============================================

``make flat-timing`` reads both routed levels as one netlist, with each
partition's own parasitics under its instance, at the slow and fast corners in
both modes, and measures ``core_clk`` from the port to every register and macro
clock pin. On T13 (P16's partition) it gave insertion 2.521 to 3.324 ns and a
skew of 0.804 ns at the slow corner (0.330 fast), against 0.7. The SRAM clock
pins are taken early on purpose (R6), so the registers' own spread has to stay
near 0.3 ns.

The causes found in the trees:

* The tree builder balances an inverter or a clock gate at its input, so the
  falling-edge registers behind their inverters came up to 0.3 ns late in the
  partition, and the registers behind the top's clock gates up to 0.15 ns.
* Branches behind ``sg13g2_buf_1`` routed up to 0.2 ns later than their
  estimate and held the latest registers of both levels.
* SRAM clock buffers joined nets up to 1,100 um away along a macro edge, which
  the estimate leads round the macro, and each buffer stood on its driver, so
  legalizing moved the driver after the join was aimed. The SRAM lead spread
  from 0.23 to 0.47 ns.
* The chains in front of the partitions' clock pins fell short of their aim.

The fixes, all in ``flow/clock_finish.tcl`` and the tree settings: late
inverters, gates and leaf buffers move up to 200 um to an earlier tree net or
are sized up, with the falling-edge registers aimed 0.1 ns early; no cell
joins a net driven by a drive-1 or drive-2 cell, and the builder has no
drive-1 cell (``CTS_BUF_LIST``); an SRAM buffer goes beside its driver, in
the size of 4, 8 or 16 that comes closest, with a penalty on slow stages, and
is aimed again after legalizing; the partition pins' chains take one to three
buffers, aimed 0.05 ns past the estimate. The SRAM lead went from 0.3 to
0.35 ns.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slow insertion (ns)
     - slow skew (ns)
     - fast skew (ns)
     - partition setup slow (ns)
     - top setup slow (ns)
   * - T13
     - before
     - 2.521 to 3.324
     - 0.804
     - 0.330
     - 0.354
     - 0.067
   * - K2
     - cell moves, leaf sizing, nearer SRAM joins, longer chains
     - 2.736 to 3.604
     - 0.868
     - 0.316
     - 0.350
     - 0.138
   * - K3
     - no joins on weak drivers, chain margin
     - 2.781 to 3.385
     - 0.604
     - 0.256
     - 0.009
     - 0.083
   * - K4
     - no drive-1 buffers in the tree, SRAM buffer sizes
     - 2.563 to 3.255
     - 0.691
     - 0.306
     - 0.099
     - 0.067
   * - K5
     - wire penalty on SRAM joins, three-buffer chains
     - 2.445 to 3.088
     - 0.643
     - 0.283
     - 0.134
     - 0.010
   * - K6
     - stage penalty
     - 2.428 to 3.210
     - 0.782
     - 0.297
     - 0.118
     - 0.061
   * - K7
     - buffer beside its driver, aimed again after legalizing, lead 0.3 ns
     - 2.453 to 2.990
     - 0.537
     - 0.222
     - 0.093
     - 0.139
   * - K8
     - lead 0.35 ns
     - 2.425 to 3.031
     - 0.606
     - 0.273
     - 0.172
     - 0.051

K3 showed what the lead protects: at a lead of 0.28 ns the partition's worst
setup fell to 0.009 ns on ``u_ring1``'s read path. K8 was kept over K7, whose
skew margin is larger, since its leads (0.35 to 0.40 ns) are nearer the plan's
0.4 and its read paths have 0.172 ns. In K8 the partition's registers arrive
at 0.959 to 1.391 ns from its pin and its SRAMs at 0.854 to 0.904; the top's
registers at 2.750 to 3.009 and the partitions' mean at 2.863, equal to the
top's.

Open: near-equal settings gave 0.54 to 0.78 ns, since routing moves branches by
0.03 to 0.19 ns against their estimate, so the 0.094 ns of margin in K8 is not
robust. The flat check in shift mode also reads the recovery path from
``core_rst_n`` to the partitions' reset pins, which swung from -1.23 to
+0.47 ns over these runs (-0.583 in K8): the top's repair judges that path by
the partition's timing view, which credits the partition's own clock latency,
so the top's reset distribution is not held to what the partition needs.

K9: estimates from the extraction rules
---------------------------------------

The tree's estimates were compared with the extracted layout at every
register clock pin of T16 and P18 (slow corner, the same tree, estimates from
the placement). In the partition the routed arrivals lay within -0.07 to
+0.06 ns of the estimate. At the top they lay 0.16 ns later on average and up
to 0.34 ns later, growing by about 0.015 ns a stage down the tree, so the
deepest branches of the strip, the direction vectors' registers among them,
came last. The router had priced wires by the platform's layer values alone
and a single clock wire value taken from other designs.

The router now reads the kit's extraction rules in every layout stage, so
that placement, the tree and the repairs estimate the wires that extraction
gives. On T17 the partition's arrivals lie 0.01 to 0.06 ns after the
estimate. The top's still lie 0.21 ns later on average (0.01 to 0.33 ns), so
the rules are not the whole cause there. The top's clock nets are routed
1.22 times their pin box in total, like the partition's, but single branches
of the gated trees detour to 2.5 to 3.6 times it on Metal4 and Metal5, and the
top's tree carries no spacing rule. This part is still open.

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - insertion (ns)
     - skew (ns)
     - SRAM lead, partitions (ns)
     - SRAM lead, top (ns)
     - flat setup, func / shift (ns)
   * - T16 (before)
     - slow
     - 2.603 to 3.215
     - 0.612
     - 0.36
     - 0.38
     - 0.083 / -0.155
   * - T16 (before)
     - fast
     - 1.051 to 1.276
     - 0.226
     - 0.15
     - 0.16
     - 2.742 / 4.594
   * - T17
     - slow
     - 2.538 to 3.104
     - 0.566
     - 0.33
     - 0.37
     - 0.075 / 4.639
   * - T17
     - fast
     - 1.011 to 1.273
     - 0.261
     - 0.14
     - 0.16
     - 2.721 / 6.582

The figures come from ``make flat-timing`` on each layout. The SRAM lead is
the mean arrival of a level's registers less that of its SRAM clock pins.
Insertion and skew are the same in both modes, since only the resets and the
scan enable differ. T17's shift setup is no longer the reset path: shift mode
holds the resets high, as the tester does (specification, Clocks and resets).
The skew of 0.566 ns lies within the specification's 0.7 ns but above the aim
of 0.55 ns, which would leave room for the kit update.

K10 and K11: port buffers at their pins, and a shorter SRAM lead
-----------------------------------------------------------------

T17 failed sign-off's capacitance limit at two output buffers of drive 1
(``tap_data[120]`` and ``tap_data[75]``, 328 and 304 fF against 300), which
global placement had left up to 1.2 mm from their pins, where the held
buffers could not be repaired. Every held port buffer now stands at its pin
at drive 4 (T18, P20). The layout changed throughout, and the skew rose to
0.653 ns at the slow corner, which shows again how far near-equal layouts
spread.

K11 tried a lead of 0.30 ns for the SRAM clock pins on T18's scripts (a
layout of its own, not kept). The skew fell to 0.593 ns, but the partition's
setup slack fell from 0.179 to 0.062 ns on the SRAM read paths, which the
lead protects.

.. list-table::
   :header-rows: 1

   * - run
     - insertion, slow (ns)
     - skew, slow (ns)
     - skew, fast (ns)
     - partition setup, slow (ns)
     - top setup, slow (ns)
   * - T18, lead 0.35 ns
     - 2.486 to 3.139
     - 0.653
     - 0.280
     - 0.179
     - 0.641
   * - K11, lead 0.30 ns
     - 2.678 to 3.271
     - 0.593
     - 0.287
     - 0.062
     - 0.416

In T18 the earliest pins are the top's SRAMs (2.486 ns) and the latest the
SRAM read-capture registers of ``u_part3`` (3.139 ns). Inside a partition
the registers spread over about 0.5 ns, from the falling-edge SRAM input
registers, aimed early, to the read-capture registers at the far end of the
SRAM column from the partition's clock pin. That spread, not the top's
balance, now sets the skew. The aim of 0.55 ns is not reached, and T18 is
kept with the plan's lead of 0.35 ns.

K12: vias at their real resistance, and the partition's tree evened out
------------------------------------------------------------------------

The kit update's ECO, which extracts with the technology LEF's via
resistance as sign-off does, read 0.728 ns of flat skew on its own databases
where the frozen flow read 0.653 ns. The platform's layer settings put every
via at a tenth of the LEF's resistance in the estimates, and also overwrite
the LEF's value that extraction reads, in kilohms where it reads ohms. The
flow therefore extracted its vias with almost no resistance, and its own
flat check read the clock 0.1 to 0.2 ns early on leaves with many vias. Re-
extracted with the LEF's values, T18 gave a skew of 0.699 ns at the slow
corner and a fast hold slack of 0.057 ns.

The vias now keep the LEF's resistance in every stage, for the estimates and
for extraction. With that alone (a layout of its own, not kept) the skew
was 0.717 ns: the partition's estimate itself placed the SRAM read-capture
registers 0.3 ns apart, so the tree, not the estimate, was unbalanced along
the SRAM column's pin band. The partition's tree is now evened out by the
router after the SRAM joins, by its own estimates and against the setup
slack, so that the SRAM lead stays where the read paths need it. At the top
the same step made the top's registers 0.3 ns later than the partitions'
(skew 0.728 ns), since it sees a partition only at its pin, so the top keeps
its own balance against the partitions' mean (P21 and T19).

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - insertion (ns)
     - skew (ns)
     - SRAM lead, partitions (ns)
     - SRAM lead, top (ns)
     - flat setup, func (ns)
     - flat hold (ns)
   * - T18, vias as the flow extracted them
     - slow
     - 2.486 to 3.139
     - 0.653
     - 0.34
     - 0.36
     - 0.179
     - 0.257
   * - T18, re-extracted with the LEF's vias
     - slow
     - 2.592 to 3.291
     - 0.699
     - 0.36
     - 0.37
     - 0.150
     - 0.271
   * - T18, re-extracted with the LEF's vias
     - fast
     - 1.117 to 1.448
     - 0.332
     -
     -
     - 2.764
     - 0.057
   * - vias fixed, partition tree as built
     - slow
     - 2.749 to 3.466
     - 0.717
     - 0.35
     - 0.35
     - 0.060
     - 0.286
   * - T19 (kept)
     - slow
     - 2.747 to 3.337
     - 0.591
     - 0.27
     - 0.37
     - 0.050
     - 0.270
   * - T19 (kept)
     - fast
     - 1.146 to 1.453
     - 0.308
     - 0.11
     - 0.16
     - 2.774
     - 0.078
   * - T19 after the kit update (ECO)
     - slow
     - 2.843 to 3.483
     - 0.639
     - 0.27
     - 0.39
     - 0.045
     - 0.293
   * - T19 after the kit update (ECO)
     - fast
     - 1.178 to 1.514
     - 0.336
     - 0.11
     - 0.17
     - 2.731
     - 0.083

The figures come from ``make flat-timing`` on each layout (the ECO's with
``PART_DIR`` and ``TOP_DIR`` set to its folders, as ``make eco-checks`` runs
it). The SRAM lead is the mean arrival of a level's registers less that of
its SRAM clock pins. Insertion and skew are the same in both modes.

T19 meets the specification's 0.7 ns with 0.109 ns to spare, and keeps
0.061 ns after the kit update, whose 10% of wire capacitance adds 0.05 ns
of skew. The aim of 0.55 ns for the frozen design, taken to leave room for
the update, is missed by 0.041 ns after four attempts (K9, K11, K12 and the
top's evening in K12). The skew is now set by the top's SRAM clock pins,
0.44 ns ahead of the latest partition registers, and by the partitions'
read-capture registers, which still arrive 0.38 ns after the earliest.
