Release 1.1 sign-off from a clean checkout (P22, T20, P22E, T20E)
===================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ea0ffdc with an
empty build folder, on 2026-12-25 from 13:24 to 17:27 UTC. It built both levels
to GDS with the spare clusters, took the kit update by ECO, and ran the four
sign-offs one at a time with ``--record``, each partition again at the release
bars, beside the project's checks on both databases. The working tree,
built the same day on the same machine, gave the same DEF byte for byte for
all four layouts and for the top's trial of the metal-only stage.

Sign-off
--------

::

  SIGNOFF PASS sct_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sct_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN sct_top (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record
  SIGNOFF PASS sct_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sct_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF OPEN sct_top_eco (not signed off): 31 passed; open: mutants; not applicable: faults, record

The second line of each partition is its release run. The tops end open on
``mutants:all`` alone, 25 of 30 against 26 as on 1.0 (listed), so their
release runs were not made. The tops' DRC took 5,034 s (frozen) and
6,490 s (ECO) of runs of about 90 minutes each.

An earlier start of the same run in another clone of ea0ffdc, from 10:23 UTC
the same day, was cut off by a machine stop during the ECO top's sign-off,
with the build folder lost. Its three finished sign-offs had given the same
lines and the same figures in ``runs/signoff.csv``. This run was made again
from the start, and only its results are used here.

The ECO top's report, as printed::

  PASS  frozen       5 of 5 items passed, 478 s
  PASS  slack        42 of 42 items passed, 193 s
  PASS  electrical   19 of 19 items passed, 188 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  mutants      1 of 2 items passed, 1061 s
  PASS  lvs          12 of 12 items passed, 1469 s
  PASS  drc          3 of 3 items passed, 6490 s
  SIGNOFF OPEN sct_top_eco (not signed off): 31 passed; open: mutants; not applicable: faults, record

Its ``frozen`` check against T20 found 0 changes to logic, ports, pins, pin
order and outline, with 1,075 cells added, 0 removed, 12,158 resized, 7,641
moved and 20,265 nets rerouted. Each DRC report notes "density was not
checked": the kit's density rules run only after metal fill when the
configuration asks for them, and no level carries fill, at 1.0 as now.

Before and after
----------------

Sign-off's figures of each level, release 1.0 (run record "Sign-off of P21,
T19 and their kit update from a clean checkout") against 1.1, and the flat
figures of ``make flat-timing`` on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - P21
     - P22
     - T19
     - T20
     - P21E
     - P22E
     - T19E
     - T20E
   * - placed cells
     - 23,207
     - 23,972
     - 70,231
     - 70,268
     - 23,377
     - 24,082
     - 71,231
     - 71,343
   * - utilization (%)
     - 64.2
     - 65.2
     - 88.5
     - 88.7
     - 64.8
     - 65.8
     - 88.9
     - 89.0
   * - setup slack (ns)
     - 0.094
     - 0.074
     - 0.079
     - 0.481
     - 0.044
     - 0.057
     - 0.093
     - 0.326
   * - hold slack (ns)
     - 0.090
     - 0.090
     - 0.090
     - 0.087
     - 0.102
     - 0.073
     - 0.099
     - 0.093
   * - flat insertion, slow (ns)
     -
     -
     - 2.747 to 3.337
     - 2.605 to 3.205
     -
     -
     - 2.843 to 3.483
     - 2.709 to 3.330
   * - flat skew, slow and fast (ns)
     -
     -
     - 0.591, 0.308
     - 0.600, 0.301
     -
     -
     - 0.639, 0.336
     - 0.622, 0.310
   * - power (mW)
     - 22.1
     - 22.9
     - 128.4
     - 131.5
     - 22.5
     - 23.3
     - 130.6
     - 133.8
   * - IR drop (%)
     - 0.049
     - 0.099
     - 0.033
     - 0.029
     - 0.049
     - 0.101
     - 0.042
     - 0.036

The top's power counts each partition with its own run. The spares carry no
switching, and leakage rose by 0.0003 mW a partition. The partition's power
rose with its clock network, which the tree builder rebuilt around the spares
with stronger root stages (run record "Spare cells in the base layers"). The
top's rose by 3.1 mW, about four times the partition's rise, while its own
clock network drew 14.05 mW against 14.10 mW. The top was synthesized again, since its
synthesis reads the partition's slow view, which changed, and was laid out
anew. Its worst setup path in the flow's figures now runs inside the
covariance unit at 0.460 ns, where 1.0's was the channel output's at 0.078
ns. The ECO partition's hold slack, 0.073 ns, is at the fast corner.

Project checks
--------------

Every project check passed on both databases in the same run: route checks,
floorplan and scan targets (the spare flops left out and counted, 78 a
partition and 72 at the top), TopMetal2 spacing on the database and the GDS,
scan shift through all 12 and 16 chains (384 spare flops left out at the top,
72 of its own and 78 in each partition), the four-state reset simulation,
equivalence of the routed netlists with the RTL, banned instances 0 and 0
(of 68,194 and 156,230), flat timing in both modes at both corners, the
spare check on all four layouts and the antenna check at the partitions'
pins (0 items in 31 rules on both top GDS).

``make handoff`` then ran in the same clone from 14:45 to 15:24 UTC and
passed: it rebuilt every view of the four layouts, each level's slack from
its own constraints equalled that from its hand-off views in all 24 cases of
level, mode and corner (largest port difference 0.1 ps), and the
joint-detector pin order and black box were equal to ``views/`` for both
tops.

Not run or left out
-------------------

- Release runs of the tops, since a release fails on any pending item.
- At the release bars sign-off leaves out the kit's extra DRC rules for over
  10,000 cells; the working runs ran them (862 rules against 590).
- The kit's density rules, in every run: no level carries metal fill.

The top's metal-only trial was signed off in the same clone after this run,
from 17:28 to 18:57 UTC (run record "Metal-only change trial").
