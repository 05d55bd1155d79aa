Kit update by ECO (P21E, T19E)
==============================

The kit update bans the drive-1 buffer and inverter and the three delay cells
(``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and
``sd3_1``, found by ``scripts/kit_update.py`` in the kit's Liberty) and raises
Metal1 to Metal5 capacitance by 10%. It was taken by ``make eco`` on the
frozen layouts P21 and T19, partition first, in ``build/sct_partition_eco``
and ``build/sct_top_eco``. The ECO took about 20 s for the partition and 50 s
for the top on 8 threads, and ``make eco`` about 90 s with both GDS and the
partition's views.

Cause and fix
-------------

On the scaled wires the frozen partition misses setup at the slow corner by
0.099 ns and the frozen top by 0.397 ns, on paths into the direction tracker
and the covariance unit. Every banned instance is swapped in place for the
next drive up, a delay cell for ``sg13g2_buf_2``, and timing is repaired at
both corners with the banned cells as don't-use: setup to 0.05 ns and hold to
0.05 ns, since sign-off read the top's input hold 40 ps below the router's
figure when hold was repaired to 0 in a first trial. Two partition clock
leaves over 180 ps of slew at the slow corner take a stronger driver. Only
new and resized cells are placed again, and only nets whose pins changed are
routed again.

A first trial on the layouts before K12 (T18) ended with a flat skew of
0.728 ns, over the limit. Its extraction, unlike the flow's then, kept the
vias at the technology LEF's resistance, which led to the fix of K12
(clock_skew). On T19 the ECO keeps 0.639 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, frozen
     - partition, ECO
     - top, frozen
     - top, ECO
   * - banned instances
     - 4,821
     - 0
     - 12,769
     - 0
   * - ``sg13g2_buf_1``, ``sg13g2_inv_1`` swapped
     -
     - 2,389, 2,330
     -
     - 6,104, 6,211
   * - delay cells swapped (sd1, sd2, sd3)
     -
     - 99, 3, 0
     -
     - 281, 77, 96
   * - cells added, resized, moved (the ECO's count)
     -
     - 170, 4,976, 2,986
     -
     - 1,000, 12,780, 8,001
   * - cells added, removed, resized, moved (sign-off's ``frozen``)
     -
     - 168, 0, 4,976, 2,986
     -
     - 1,000, 0, 12,780, 8,001
   * - slow setup on the scaled wires (ns)
     - -0.099
     - 0.045
     - -0.397
     - 0.064
   * - fast hold on the scaled wires (ns)
     - 0.093
     - 0.098
     - 0.093
     - 0.094
   * - router DRC, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - flat core_clk insertion, skew, slow (ns)
     - 2.747 to 3.337, 0.591 (both levels)
     -
     - 
     - 2.843 to 3.483, 0.639 (both levels)

The slack figures are the ECO's own, at both corners on its extraction with
the scaled rules (``build/*_eco/reports/kit_eco_summary.txt``). The top's
figures take the partitions by their timing views. ``make check-banned``
counts 0 banned instances in both ECO layouts, and fails on the frozen ones
(4,821 and 12,769). ``make eco-checks`` passed on these layouts: floorplan,
TopMetal2 spacing on the top's GDS, scan shift through all 16 and 12 chains,
the four-state reset simulation of both final netlists, equivalence of both
ECO netlists with the RTL, and flat timing (slow setup 0.045 ns, fast hold
0.083 ns, skew 0.639 ns at the slow corner and 0.336 ns at the fast one).

The sign-off of both ECO levels in one ``make signoff`` on a clean checkout
of commit 4b0d9c8 (run record "Sign-off of P21, T19 and their kit update from
a clean checkout") gives the partition SIGNOFF PASS, at the release bars
too, and the top SIGNOFF OPEN with only the mutant score open, as on the
frozen top. Sign-off's ``frozen`` check passed at both levels and counted
20,927 nets rerouted at the top (7,413 in the partition). It read setup
0.093 ns and hold 0.099 ns at the top on the ECO partition's views, and a
static IR drop of 0.042%.
