Release 1.2 sign-off from a clean checkout (P22, T20, P22E, T20E, T20R2)
========================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 972f9ee with an
empty build folder, on 2026-12-26 from 01:21 to 06:58 UTC. It built both
levels to GDS with their spare clusters, took the kit update by ECO, made
revision 2 from the top after the kit update by metal only, and ran the five
sign-offs one at a time with ``--record``, each partition again at the release
bars, beside the project's checks on every database. Last, it held the
integration notes' IR-drop and power figures to the sign-off reports. The
five layouts equal, byte for byte in their DEF, those that the working tree
had built on 2026-12-25.

Sign-off
--------

::

  SIGNOFF PASS sct_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sct_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN sct_top (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record
  SIGNOFF PASS sct_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sct_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF OPEN sct_top_eco (not signed off): 31 passed; open: mutants; not applicable: faults, record
  SIGNOFF OPEN sct_top_rev2 (not signed off): 31 passed; open: mutants; not applicable: faults, record

The second line of each partition is its release run. The three tops end
open on ``mutants:all`` alone, 25 of 30 against 26 as in 1.0 and 1.1, each
under a pending row of its own, so their release runs were not made. The
sign-offs took, one after the other, 15 minutes for P22 and 8 for its
release run, 75 for T20, 15 and 8 for P22E, 94 for T20E and 98 for
T20R2. The tops' DRC took 4,529 s (T20), 5,658 s (T20E) and 5,848 s
(T20R2).

The revision-2 top's report, as printed::

  PASS  frozen       5 of 5 items passed, 527 s
  PASS  slack        42 of 42 items passed, 208 s
  PASS  crossings    10 of 10 items passed, 267 s
  PASS  power        5 of 5 items passed, 796 s
  OPEN  mutants      1 of 2 items passed, 896 s
  PASS  ir           2 of 2 items passed, 1211 s
  PASS  lvs          12 of 12 items passed, 1371 s
  PASS  drc          3 of 3 items passed, 5848 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF OPEN sct_top_rev2 (not signed off): 31 passed; open: mutants; not applicable: faults, record

Against T20E its ``frozen`` check found 0 changes to base_layers, ports,
pins, pin_order and outline, with 0 cells added, removed, resized or moved and 70 nets rerouted, within its goals. Every top fed its IR drop at the
140 points of each net that ``power.sources`` gives, the two ends of every
TopMetal2 line. Each DRC report notes "density was not checked", since no
level carries metal fill.

Before and after
----------------

Sign-off's figures of each level in the release 1.1 run (run record "Release
1.1 sign-off from a clean checkout") and in this one, and the flat figures of
the project's checks on the same layouts. The four revision-1 layouts are
those of 1.1, and their recorded figures in ``runs/signoff.csv`` did not
change. Only the tops' IR drop moved, since sign-off now feeds them at the
line ends and no longer over the whole length of the straps. T20R2 is new
in 1.2 and is set beside T20E, from which it was made.

.. list-table::
   :header-rows: 1

   * - figure
     - P22
     - T20
     - P22E
     - T20E
     - T20R2
   * - placed cells
     - 23,972
     - 70,268
     - 24,082
     - 71,343
     - 71,343
   * - setup slack (ns)
     - 0.074
     - 0.481
     - 0.057
     - 0.326
     - 0.171
   * - hold slack (ns)
     - 0.090
     - 0.086
     - 0.073
     - 0.093
     - 0.068
   * - flat skew, slow and fast (ns)
     -
     - 0.600, 0.301
     -
     - 0.622, 0.310
     - 0.622, 0.311
   * - power (mW)
     - 22.9
     - 131.5
     - 23.3
     - 133.8
     - 133.8
   * - IR drop in 1.1 (%)
     - 0.099
     - 0.029
     - 0.101
     - 0.036
     -
   * - IR drop in 1.2 (%)
     - 0.099
     - 0.194
     - 0.101
     - 0.197
     - 0.197

Every figure but the tops' IR drop is the same in both runs. The release
1.1 record gave T20's hold slack as 0.087 ns. The recorded figure is
0.08646 ns in both runs, so 0.086 ns.

Project checks
--------------

Every project check passed on all five databases in the same run: route
checks, floorplan and scan targets, TopMetal2 spacing on the database and
the GDS, scan shift through all 12 and 16 chains, the four-state reset
simulation, equivalence of the routed netlists with the RTL, banned
instances, flat timing in both modes at both corners, the spare check and the
antenna check at the partitions' pins (0 items in 31 rules on each of the
three top GDS). On revision 2 equivalence was with the patched RTL, the scan
shift held the three used spare flip-flops on one chain of their clock each
(chains 12 and 15 at 5,051 and 292 flops), the reset check read ``ID`` as
0x53435402 on the patched RTL, its synthesis and the routed netlist, and
flat timing gave func setup 0.028 ns and hold 0.073 ns with core clock skew
0.622 ns (slow) and 0.311 ns (fast). The spare check noted the register
farthest from a complete cluster at 461.8 um once the four used clusters are
left out (listed). Each revision-2 probe failed on its fault:
NOT-EQUIVALENT against ``rtl/`` and with the ``FREEZE`` multiplexer's inputs
swapped, "ID reads 53435401" from ``rtl/``, "used spare
spare_c17_sdfrbpq_1_0 is on 0 chains" with its scan pins left tied, and 27
connected spares against an empty patch. The feed points of the three top
configurations equalled those that their layouts give (140 a net).
``make signoff-figures`` then held the integration notes' IR-drop and power
figures of the five configurations to their reports: all five equal to their reports.

``make handoff`` ran in the same clone from 03:30 to 04:10 UTC, beside the
sign-offs, and passed. It rebuilt every view of the five databases (GDS,
LEF, Liberty, netlist, SPEF and SDC). Each level's slack from its own
constraints equalled that from its hand-off views in all 30 cases of level,
mode and corner (largest port difference 0.1 ps), and the joint-detector pin
order, black box and figure table of each top were equal to ``views/``.

Not run or left out
-------------------

- Release runs of the three tops, since a release fails on any pending item.
- At the release bars sign-off leaves out the kit's extra DRC rules for over
  10,000 cells; the working runs ran them.
- The kit's density rules, in every run: no level carries metal fill.
