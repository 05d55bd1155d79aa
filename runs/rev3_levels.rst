Revision 3's levels in the flow (P23, T21, P24, T22, T23)
=========================================================

Both levels of revision 3 are built by ``make rev3`` in
``build/sct_partition_rev3`` and ``build/sct_top_rev3``, the top over the
revision-3 partition's own views. They run the released levels' stages with
the outline, places, pins, pin order and spare plan of their floorplan
scripts (``flow/sct_partition_rev3/config.mk`` and
``flow/sct_top_rev3/config.mk`` include the released settings and
``flow/rev3.mk``). What differs is the kit and the tree:

* The kit update's banned cells are kept out of synthesis and out of every
  layout step that adds or sizes cells, the timing ECO and the shift-mode hold
  repair included, which the released scripts left open.
* The estimates read the scaled nominal rules, and the route stage extracts
  each corner with its own scaled rules (``max``, ``nom``, ``min``), as
  sign-off does, in place of the released ±12% on one extraction.
* The tree's finishing step walks through clock gates
  (``flow/clock_finish_gated.tcl``), the slack left after repair goes to
  smaller cells, leaf clusters are at most 150 um wide, and the spare
  clusters stay out of the channels between partitions.
* The tree stage reports insertion, skew, the worst paths and the clock
  network by gate depth at both corners (``reports/cts_tree_*.txt``), and
  the top's flat figures at that stage come from the flat check over both
  levels (``make rev3-top-tree-flat``, ``reports/cts_flat.txt``).

Runs: P23 and T21 are the baseline, rev3/rtl of 8bd802c before any gate was
added (revision 2's RTL with the new ``ID``). P24 and T22 are the gated RTL
of 67a80f2 with the flow of 7fe7f3d. T23 is the top of 4651538 (the top's
SRAM wrappers gated) over P24, whose RTL that commit leaves as it was, with
the flow of 64be0c9. Every run was made from a copy of the RTL taken from
its commit, since the RTL moved in the working tree meanwhile.

Baseline: the updated kit alone
-------------------------------

Synthesis on the updated kit changed little against the levels that took the
update by ECO. The partition meets setup by 0.020 ns on the SRAM read path
into ``u_ring2.rdata[35]``, as P22E's 0.028 ns on the same kind of path, and
the flat skew is 0.583 ns against T20R2's 0.622 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - P22E (kit update by ECO)
     - P23
     - T20R2
     - T21
   * - slow setup after routing (ns)
     - 0.028
     - 0.020
     - 0.093
     - 0.320
   * - fast hold after routing (ns)
     - 0.069
     - 0.103
     - 0.073
     - 0.094
   * - cells
     - 24,082
     - 23,430
     - 70,268 (T20)
     - 71,825
   * - flat insertion, skew, slow (ns)
     -
     -
     - 3.330, 0.622
     - 3.255, 0.583
   * - flat skew, fast (ns)
     -
     -
     - 0.310
     - 0.340
   * - workload power (mW)
     - 23.28
     - 22.11
     - 133.83
     -

The ECO's figures are from run record "Spare cells in the base layers" and
rev2 and from the release 1.2 sign-off, the baseline's from
``reports/route_summary.txt``, ``make rev3-flat-timing`` and ``make
power-estimate`` on the routed database (the partition's own, in the top's
bench). Of the partition's 1.17 mW less, 1.12 mW is the clock tree's cells
(6.25 against 7.37 mW).

Two gate levels in the tree (G1)
--------------------------------

The tree builder balances the registers behind a gate against the rest of
the tree, so a coarse gate over fine gates adds both gates' delay (0.15 to
0.22 ns each at the slow corner) to the latest branch, and the rest of the
tree is delayed to match. The released finishing step then looks only along
buffers and inverters: no gate under a coarse gate is a candidate, and a
coarse gate is measured at its fine gates' clock pins.

The revision-3 copy walks through gates to the registers, takes the tree
one gate level at a time from the root, so that a coarse gate moves first,
early by its own delay and the late tree below it, and moves a cell only to a
net of its own gate's domain. A gate looks 400 um round, a leaf buffer 200.
The partition's tree of 9d60d0a, same placement, slow corner, tree stage:

.. list-table::
   :header-rows: 1

   * - finishing step
     - cells moved, resized
     - insertion (ns)
     - skew (ns)
   * - released (``flow/clock_finish.tcl``)
     - 0, 0
     - 2.035
     - 0.637
   * - through the gates
     - 4, 52
     - 1.998
     - 0.515

The first gated partition (f13d443) came out of the tree 0.8 ns later than
the baseline (2.326 against 1.510 ns): the router's evening after the SRAM
joins added delay over three rounds to meet the SRAM read-capture registers
along the SRAM column, which the builder had left 0.2 ns late. With leaf
clusters at most 150 um wide the builder balances that column itself and the
tree came at 1.514 ns, skew 0.479 ns. Without the evening it came at 1.676
ns, skew 0.630 ns, so the evening stays.

``make rev3-tree-probe`` shows the tree-stage check failing on the fault:
the partition's tree built with each gate balanced at its input and finished
by the released step, timed flat under the routed top::

  FAIL slow func: core_clk skew 1.494 over 0.700, latest u_chan_out.relay_valid[1]$_DFFE_PP0P_/CLK at 3.813, earliest u_part3/lane_open$_DFF_PN0_/CLK at 2.318

and the flow's own partition tree under the same top passing at 0.593 ns.

The tree for power
------------------

With the gates of 67a80f2 almost the whole clock network lies behind a gate.
The builder takes the coarse gates early (``core_clk reaches a clock gate or
divider 1165.0 ps before its last register``, CTS-0927 on 9d60d0a), so they
stand near the root of the tree, and the fine gates stand with their
registers. The clock network by the number of gates above it, slow corner,
tree stage (``tree_depth`` lines):

.. list-table::
   :header-rows: 1

   * - level, run
     - above every gate
     - behind one gate
     - behind two gates
     - tree cells in all
   * - partition, P23
     - 538 cells, 20.96 pF
     - 482 cells, 20.34 pF
     -
     - 1,061
   * - partition, P24
     - 60 cells, 2.10 pF
     - 780 cells, 25.58 pF
     - 360 cells, 15.82 pF
     - 1,256
   * - top, T21
     - 877 cells, 33.93 pF
     - 1,407 cells, 78.36 pF
     -
     - 2,904
   * - top, T22
     - 201 cells, 11.06 pF
     - 731 cells, 32.70 pF
     - 1,652 cells, 82.16 pF
     - 3,217

Capacitance counts wire and pins of every net of the clock network, the
partitions' clock pins at the top. The network grew by 18% in cells at the
partition and 11% at the top, since the builder delays the ungated branches
to the gated ones, but what switches on every edge fell from 20.96 to
2.10 pF at the partition and from 33.93 to 11.06 pF at the top.

Workload power by ``make power-estimate`` on the routed databases, typical
corner (mW; the released levels' from the release 1.2 sign-off, run record
"Power on the workload"). The top's macro class holds its four partitions at
the partition's own estimate.

.. list-table::
   :header-rows: 1

   * - level, run
     - clock tree
     - registers
     - logic
     - macros
     - in all
     - goal
   * - partition, P22E (sign-off)
     - 7.37
     - 13.02
     - 1.05
     - 1.83
     - 23.28
     -
   * - partition, P23
     - 6.25
     - 12.98
     - 1.05
     - 1.83
     - 22.11
     -
   * - partition, P24
     - 1.61
     - 3.35
     - 1.04
     - 1.82
     - 7.82
     - 19.79
   * - top, T20R2 (sign-off)
     - 14.59
     - 24.74
     - 1.10
     - 93.40
     - 133.83
     -
   * - top, T23 over P24
     - 3.26
     - 2.80
     - 1.55
     - 31.56
     - 39.17
     - 113.76

The estimate read P22E at 23.41 mW against sign-off's 23.28, and T20R2 at
134.60 against 133.83 (run record "Workload power estimate before routing").
A whole sign-off run of P24's database (the same DEF by its SHA-256, 09:52
UTC) read 7.76 mW.

Settings tried on P23's placement and not kept, with the router's power
report at the typical corner by its default activity (``Clock`` is the
tree's cells; figures for comparison only):

.. list-table::
   :header-rows: 1

   * - tree setting
     - insertion, skew, slow (ns)
     - clock cells' power (mW)
     - why not kept
   * - as released
     - 1.510, 0.426
     - 7.65
     -
   * - no drive-16 cells
     - 1.773, 0.477
     - 8.29
     - later and more power
   * - slew aim 0.20 ns
     - 1.883, 0.527
     - 7.04
     - aims past the 0.18 ns that holds 150 ps at the typical corner (kit update), and skew
   * - slew aim 0.25 ns
     - 2.280, 0.476
     - 6.59
     - as above, and insertion

Repair after the tree now gives the slack left to power
(``repair_timing -recover_power 100`` with a margin of 0.1 ns). On the
partition it changes nothing, since the SRAM read path sits below the margin
and the router takes every step back; on T21's placement it sized 1,656
cells down. The registers of one gate are placed by wire length as before;
on P23 a lane's gates spread their 48 registers over 230 to 500 um by 30 to
160 um, and no grouping was tried.

Spares at the top
-----------------

On 6dc0807 the top's spare check failed twice. Global placement had left a
few top registers over partition ``u_part0``: a cluster anchored on one was
legalized into the channel between ``u_part0`` and ``u_part3`` (44 cells),
and the bus registers ``u_ahb_slave.data_index`` were legalized into that
channel, 437 um from the nearest cluster, where no cluster may stand. The
revision-3 spare stage (``flow/spares_rev3.tcl``) moves registers that lie
over a block or in a channel out to the nearest place clear of both before
the clusters go in (13 on 67a80f2), and anchors no cluster within reach of a
channel. Both levels then pass with 38 and 36 clusters, largest distances
201.6 and 233.2 um.

Stage figures
-------------

Placement figures are the flow's (``reports/place_summary.txt``), ideal
clocks; the tree stage's are at each corner with the wires estimated by that
corner's rules, port budgets after the tree; routing's are on the flow's
extraction at each corner. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - place: setup, hold (ns)
     - tree: setup slow, hold fast (ns)
     - route: setup slow, hold fast (ns)
     - overflow, DRC
     - cells, area (um2)
   * - P23
     - 0.240, 0.090
     - -0.083, 0.103
     - 0.020, 0.103
     - 1, 0
     - 23,430, 1,014,586
   * - T21
     - 0.757, -0.594
     - 0.423, 0.079
     - 0.320, 0.094
     - 1, 0
     - 71,825, 7,987,658
   * - P24
     - 0.265, 0.054
     - 0.087, 0.039
     - 0.051, 0.096
     - 8, 0
     - 24,358, 1,016,720
   * - T22
     - 0.659, -0.864
     - 0.168, 0.095
     - 0.111, 0.076
     - 4, 0
     - 72,763, 7,981,691
   * - T23
     - 0.423, -0.855
     - -0.068, 0.094
     - 0.097, 0.089
     - 1, 0
     - 73,018, 7,991,592

The top's placement hold is before the tree, with ideal clocks. Cells and
area are those after routing and after placement.

Worst paths:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup
     - hold
   * - P24
     - place
     - ``u_ring0.u_macro/A_DOUT[39]`` to ``u_ring0.rdata[39]``, 0.265
     - 0.054
   * - P24
     - tree
     - ``u_ring1.u_macro/A_DOUT[28]`` to ``u_ring1.rdata[28]``, 0.087
     - ``smp_slot`` to ``smp_slot_q``, 0.039 (fast)
   * - P24
     - route
     - ``u_ring2.u_macro`` to ``u_ring2.rdata[8]``, 0.051
     - ``u_delay_line.taps[214]`` to ``g_lane[1].g_antenna[1].u_lane.operand_i[7]``, 0.096
   * - T22
     - place
     - ``u_ahb_slave.ready`` to ``ahb_hrdata[23]``, 0.659
     - -0.864 (ideal clocks)
   * - T22
     - tree
     - ``u_dir_track.step[1]`` to ``u_dir_track.divisor[13]``, 0.168
     - ``u_chan_out.g_stage[0].pin_skid_data[4]`` to ``u_code_gen.pending_age[3]`` (scan data), 0.095
   * - T22
     - route
     - ``u_dir_track.step[0]`` to ``u_dir_track.vec_wdata[32]``, 0.111
     - ``u_cov_update.g_tap[4].stored[82]`` to ``g_tap[6].stored[82]`` (scan data), 0.076
   * - T23
     - tree
     - ``u_cov_update.op_row[0][18]`` to ``u_cov_update.im_high[0][24]``, -0.068
     - ``u_dir_track.u_dirvec.rdata[2]`` to ``u_chan_out.tap_data[42]`` (scan data), 0.094
   * - T23
     - route
     - ``u_cov_update.re_low[1][0]`` to ``u_cov_update.re_pair[0][33]``, 0.097
     - ``u_code_gen.symbol_word[19][8]`` to ``symbol_word[18][8]``, 0.089

Tree and flat clock figures (core_clk; the partition's own from its tree and
route reports, the top's flat over both levels):

.. list-table::
   :header-rows: 1

   * - run
     - tree, slow: insertion, skew (ns)
     - tree, fast
     - routed, slow
     - routed, fast
   * - P23
     - 1.510, 0.426
     - 0.656, 0.209
     - 1.587, 0.515
     - 0.741, 0.288
   * - T21 (flat)
     - 2.592 to 3.148, 0.556
     - 1.063 to 1.403, 0.339
     - 2.671 to 3.255, 0.583
     - 1.112 to 1.452, 0.340
   * - P24
     - 1.928, 0.563
     - 0.755, 0.173
     - 1.940, 0.584
     - 0.779, 0.182
   * - T22 (flat)
     - 2.924 to 3.518, 0.594
     - 1.213 to 1.468, 0.255
     - 3.160 to 3.751, 0.591
     - 1.326 to 1.604, 0.278
   * - T23 (flat)
     - 3.090 to 3.699, 0.609
     - 1.321 to 1.570, 0.249
     - 3.245 to 3.883, 0.637
     - 1.409 to 1.681, 0.271

Insertion is within 5.1 ns and skew within 0.7 ns at both corners in every
run. The aim of 0.55 ns is missed (T22 0.591 ns, T23 0.637 ns). The earliest
pins are the top's SRAM clock pins, taken early on purpose; the latest are
the partitions' SRAM input registers behind their wrappers' gates in T22 and
the direction tracker's vector registers behind ``g_vector[3].u_w_gate`` in
T23, whose registers the finishing step found 0.238 ns late with no earlier
net of its domain within reach. Near-equal layouts spread by about 0.04 ns
(T23 with its first spare placement read 0.599 ns).

The tree stage's setup figures are on wires estimated from the placement; the
timing ECO after routing closes them (T23: -0.068 ns at the tree stage, 0.097
ns routed).

Checks
------

The checks of ``make rev3-checks``, each run on its own on P24 and T23 (RTL
of 4651538): route checks,
floorplan and scan targets, spares, banned instances (0 at each level),
TopMetal2 spacing on the database and the GDS, feed points, flat timing in
both modes at both corners (setup 0.051, hold 0.089 ns), the tree-stage flat
check, equivalence of both routed netlists with the RTL (EQUIVALENT), the
four-state reset of RTL, synthesis and routed netlists (``ID`` 0x53435403,
``CTRL`` 0), scan shift through all 16 chains against the figure table, and
the figure table (``views/sct_top_rev3_figures.rst``) passed. ``make
handoff-rev3-levels`` rebuilt every view of both levels; the hand-off
constraints read alone agree with the levels' own within 0.1 ps, and the
joint-detector pin order and black box equal ``views/``. Sign-off's timing
group (``signoff run --only timing``) passed on P24 (setup 0.049, hold 0.094
ns) and on T23 (setup 0.148, hold 0.088 ns). The whole sign-off run of P24
above failed only the mutant score (25 of 30, RTL) and the record row, which
a run with ``--record`` writes. The strict antenna deck at the partitions'
pins (``make antenna-sct_top_rev3``) passed on T23 in 30 minutes (``PASS: no
antenna item``).

``make rev3`` from rev3/rtl at 4651538 synthesizes both levels again, finds
the same netlists and leaves P24 and T23 as they are. The layouts are the
same at 8 threads (``THREADS``, the default); other counts were not tried.

The pictures ``sct_partition_rev3_route.png`` and ``sct_top_rev3_route.png``
are the route stage's (``flow/picture.tcl``) of P24 and T23.

Open
----

* The top's workload power is the flow's estimate (39.17 mW); sign-off
  measures it in the release run.
* The partition's mutant score (25 of 30 with the whole bench, 73.3% by its
  own) is the RTL's, and fails sign-off as it stands.
* The skew aim of 0.55 ns is missed (0.637 ns, T23), with 0.063 ns to the
  limit.
* A later RTL commit changes the top's clock figures, so the figure table
  must be made again from its layout (``make rev3-figures-update``).
