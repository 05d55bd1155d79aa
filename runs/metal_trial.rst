Metal-only change trial (P22M, T20M)
====================================

The metal-only stage (``make part-metal-trial``, ``make top-metal-trial``) was
tried on copies of P22E and T20E, the release 1.1 layouts after the kit
update, with the logic-neutral patches in ``eco/metal_trial/``. Each patch
puts two spare inverters in series on one named net and brings a spare
flip-flop onto the clock tree with its output unused. Each trial was signed
off by its own configuration in ``eco/metal_trial/``, whose ``[frozen]``
table keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline`` against the layout after the kit update, with the locked limits.
The trials are not released.

Patches
-------

In the partition the inverters go ahead of the D pin of
``u_ctrl.lane_delay[2]``, a configuration register, and the flip-flop of
cluster c14 joins the leaf of ``u_ctrl.lane_delay[20]``, which had seven
sinks. At the top the inverters go ahead of the scan input of
``u_cov_update.g_tap[5].stored[41]``. Every leaf within 70 um of cluster c18
already drives 8 sinks, so the cluster's spare ``sg13g2_buf_4`` takes the
flip-flop, and its input joins the parent of those leaves
(``clknet_4_2__f__000523_``, four sinks before).

Stage
-----

.. list-table::
   :header-rows: 1

   * - figure
     - P22M
     - T20M
   * - edits, nets touched
     - 8, 5
     - 11, 7
   * - spares used
     - 2 ``inv_2``, 1 ``sdfrbpq_1``
     - 2 ``inv_2``, 1 ``buf_4``, 1 ``sdfrbpq_1``
   * - nets held as special wiring
     - 23,609
     - 70,546
   * - new wiring, vias
     - 207 um, 50
     - 570 um, 68
   * - router markers on touched nets
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - components, special nets, untouched nets
     - unchanged
     - unchanged
   * - joined leaf: driver, sinks, slowest edge (slow)
     - ``sg13g2_buf_4``, 8, 0.090 ns
     - ``sg13g2_buf_4`` (spare), 1, 0.040 ns
   * - flow's slack after the change, slow setup and fast hold (ns)
     - 0.028, 0.069 (as P22E)
     - 0.264, 0.101 (as T20E)

The splice found every component, every special net and every untouched
net's wiring equal to the layout's before the change, so the router moved
nothing but the touched nets. In the scratch session the special copies of
two held top nets carried ``Metal Spacing`` markers of their own, which the
layout never gets. The stage now stops only on markers that name a touched
net, and an odd patch rectangle grows by one grid step in that copy (the
first partition run left 883 off-grid markers there when it grew by 1 nm).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - P22M
     - T20M
   * - sign-off
     - SIGNOFF PASS, 30 checks (with ``--record``)
     - SIGNOFF OPEN, 31 checks passed, only ``mutants:all`` open (listed, as T20E), with ``--record``
   * - ``frozen``: base_layers, ports, pins, pin_order, outline
     - 0 changes each; 0 added, removed, resized, moved; 5 nets rerouted
     - 0 changes each; 0 added, removed, resized, moved; 7 nets rerouted
   * - sign-off setup and hold slack (ns)
     - 0.057, 0.073
     - 0.326, 0.093
   * - DRC, LVS, antennas, IR drop
     - 0, pass, 0 nets, 0.101%
     - 0, pass, 0 nets, 0.036%
   * - equivalence with the RTL
     - EQUIVALENT
     - EQUIVALENT
   * - flat timing, func setup and hold (ns)
     - checked at the top only
     - 0.028, 0.092
   * - core clock insertion and skew, slow (ns)
     - checked at the top only
     - 2.709 to 3.330, 0.622 (28,463 sinks, one more than T20E)
   * - core clock insertion and skew, fast (ns)
     - checked at the top only
     - 1.149 to 1.460, 0.311

Sign-off of P22M, from its report::

  PASS  frozen       5 of 5 items passed, 139 s
  PASS  electrical   19 of 19 items passed, 90 s
  PASS  drc          3 of 3 items passed, 886 s
  PASS  lvs          11 of 11 items passed, 410 s
  SIGNOFF PASS sct_partition_metal: 30 passed; not applicable: rebuilt, levels, faults, record

T20M was first signed off in part, in the working tree on 2026-12-25
(``--only`` with every check but ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``drc`` and ``record``, in a folder of its own). Its 25 checks
passed, ``frozen`` with 0 changes to base_layers, ports, pins, pin_order and
outline, 0 cells added, removed, resized or moved and 7 nets rerouted, slack
0.326 ns setup and 0.093 ns hold, electrical, LVS, antennas, IR drop 0.036%
and power 133.8 mW among them. That run's verdict was SIGNOFF FAIL on
``goals`` alone, whose throughput figure comes from the bench that the run
left out. Its whole sign-off with ``--record`` then ran in the clone of the
release run once that run had ended, since sign-offs run one at a time, from
17:28 to 18:57 UTC (the clone's T20M DEF equal byte for byte to the working
tree's)::

  PASS  frozen       5 of 5 items passed, 801 s
  PASS  antenna      1 of 1 items passed, 153 s
  PASS  lvs          12 of 12 items passed, 1683 s
  PASS  drc          3 of 3 items passed, 5333 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF OPEN sct_top_metal (not signed off): 31 passed; open: mutants; not applicable: faults, record

Its ``frozen`` check against T20E found 0 changes to base_layers, ports,
pins, pin order and outline, 0 cells added, removed, resized or moved and 7
nets rerouted; slack 0.326 ns setup and 0.093 ns hold, 0 nets over an
antenna rule, IR drop 0.036%, power 133.8 mW, 0 DRC violations. The mutant
score over all modules is 25 of 30 against 26, as on T20E with the same RTL,
bench and draw, and stands as the pending row ``sct_top_metal:mutants:all``.
The top's trial therefore ends as the ECO top does: every check passes but
that listed item.

The partition trial's first sign-off ended SIGNOFF FAIL on ``record`` alone,
since ``runs/signoff.csv`` had no row for it, and was run again with
``--record``. The partition trial was signed off in the working tree, whose
P22E equals the clean run's, and the stage as committed gave the same DEF
byte for byte.

Equivalence and flat timing
---------------------------

``make metal-trial-checks`` runs what the trials' sign-off can't judge:
equivalence of both changed netlists with the RTL, and flat timing of T20M
over four copies of P22E, as T20M's sign-off configuration takes them. In the
working tree on 2026-12-25, on the same P22E and T20E as the clean run (T20M's
DEF equal byte for byte to the one built in the clean run's clone), both
levels were EQUIVALENT and flat timing passed at both corners in both modes:
func setup 0.028 ns and hold 0.092 ns, shift setup 3.802 ns, core clock
insertion 2.709 to 3.330 ns and skew 0.622 ns at the slow corner, 1.149 to
1.460 ns and skew 0.311 ns at the fast one, over 28,463 sinks, one more than
T20E. The flip-flop that joined the tree left the slow corner's insertion and
skew as they were and added 1 ps of skew at the fast one.

Antenna mending
---------------

Neither trial's route had an antenna violation, so the stage's mending by
spare diodes did not run in them. Two further runs were made for it on
2026-12-25:

- ``make antenna-probe`` draws 900 um of Metal2 on a spare inverter's input
  with no driver, in memory on P22E, and checks that the antenna report names
  that net in the form the stage parses (``Net: antenna_probe``, ratio 372.6
  against 200), and that a wire of 20 um is not named. Asked to find a
  violation on the 20 um wire, it fails.
- The patch ``eco/metal_trial/antenna/sct_partition.patch`` joins two spare
  inverter inputs in clusters c00 and c03, about 775 um apart, on one net
  with no driver, where nothing but a diode could protect the gates
  (``make part-metal-trial PART_METAL_DIR=build/sct_partition_antenna
  METAL_TRIAL=eco/metal_trial/antenna``). The router took the net up to
  Metal4 and broke its 763 um Metal4 run with short Metal5 jumps at both
  ends, so the antenna check found no violation and no diode was used; the
  splice and the final checks passed. This patch is an exercise only, never
  signed off, since its net has no driver.

The mending by spare diodes therefore stays untried on a real violation.

The stage's guards were seen to stop it: the splice fails on a patched
layout with one spare moved by one site and on one with one untouched net's
wiring changed, and the stage stops on a patch that makes a spare flip-flop
the ninth sink of a leaf (``1 fanout over a limit``).
