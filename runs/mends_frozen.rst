Mends in the frozen and kit-update tops (T26, T26E, T27)
=========================================================

The frozen top and its kit update were laid out again from the mended RTL on
2026-12-27, together with revision 3's top, after a fault in the bridge's
reset handling was mended in the RTL of all three revisions. The partition's
RTL holds none of the mends, so its frozen and kit-update layouts (P22,
P22E) and revision 3's (P25) are unchanged.

Bridge opened before the core reset was sampled
-----------------------------------------------

With the fabric and core resets asserted together and ``core_rst_n`` released
one or two ``hclk`` cycles after ``hresetn``, a configuration word written in
the first cycles after the release could be lost: in one run ``MIDAMBLE3``
kept its reset value in the core, and slot 0's midamble record and every
record after it followed that value. No status bit showed it.

``u_core_up``, the ``hclk`` copy of the core reset that the fabric half reads,
resets to 1 with the fabric reset. When the fabric reset's synchroniser
released while ``core_ok`` was still low, ``core_up`` read 1 for two cycles,
the bridge opened on it and launched the first copy, and closed again when
``core_up`` fell, clearing ``bridge_req`` although the core half had come out
of reset and taken the word. The next launch then met the earlier
acknowledge, the four-phase handshake ran a phase out of step, and a later
launch overwrote ``bridge_word`` before the core half had taken it.

The bridge now opens on ``u_core_open``, a second copy of ``core_ok`` that
resets to 0, so it opens only on a sampled core state; ``core_up`` still
gives the ERROR response (commit be0e622, in ``rtl/``, revision 2's RTL patch
and ``rev3/rtl``). Release 1.2's bridge did not have the fault.

The bench test ``reset_release``, in the ``reset_fabric`` run of all three
tops, releases ``core_rst_n`` 10 to 20 ns after ``hresetn`` over the 25
phases of the core clock against ``hclk``, writes every configuration
register from the third ``hclk`` cycle after ``hresetn`` rises and checks slot
0's midamble and refined records. On the RTL before the mend it failed on
every revision, in two of its 25 iterations (256 words of slot 0's midamble
record wrong in each), and it passes on the mended RTL (verification plan, Runs).

Layouts
-------

``make gds eco`` built the frozen top from ``rtl/`` over the frozen
partition's views, and the kit-update ECO on it over the partition after the
kit update; ``make rev3`` built revision 3's top. The partition's synthesis
gave the same netlist, and ``make released-layouts`` found both partition
DEFs equal to release 1.2's. The figures are those of the flow's last
report and of the project's flat timing (``make flat-timing``,
``eco-checks``, ``rev3-flat-timing``), slow corner unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - T20 (release 1.2)
     - T26
     - T20E (release 1.2)
     - T26E
     - T25
     - T27
   * - placed cells
     - 70,268
     - 73,046
     - see T20
     - T26 and 2,761 added
     - 74,284
     - 75,012
   * - setup, flat, func
     - 0.068 ns
     - 0.068 ns
     - 0.028 ns
     - 0.028 ns
     - 0.045 ns
     - 0.060 ns
   * - hold, flat, fast corner
     - 0.087 ns
     - 0.063 ns
     - 0.092 ns
     - 0.096 ns
     - 0.089 ns
     - 0.088 ns
   * - core clock skew, flat
     - 0.600 ns
     - 0.562 ns
     - 0.622 ns
     - 0.619 ns
     - 0.614 ns
     - 0.632 ns
   * - ``scan_en`` setup in ``capture``, flat
     - -4.076 ns
     - -3.230 ns
     - -2.008 ns
     - -1.490 ns
     - 2.408 ns
     - 2.442 ns
   * - spare clusters, largest distance
     - 36, 241.0 um
     - 35, 231.8 um
     - 36, 241.0 um
     - 35, 231.8 um
     - 35, 207.2 um
     - 35, 243.4 um

The kit-update ECO on T26::

  kit_eco: frozen layout on the scaled wires, slow setup -0.371 tns -0.456 hold 0.234 tns 0.000, fast setup 2.706 tns 0.000 hold 0.055 tns 0.000, 0 slew, 0 capacitance, 0 fanout over a limit
  kit_eco: banned instances before 14447
  kit_eco: cells added 2761, removed 0, resized 14449, moved 8747
  kit_eco: banned instances after 0
  kit_eco: routed ECO on the scaled wires, slow setup 0.187 tns 0.000 hold 0.215 tns 0.000, fast setup 2.685 tns 0.000 hold 0.096 tns 0.000, 0 slew, 0 capacitance, 0 fanout over a limit

The frozen top's spare stage placed 35 clusters where T20 had 36, since the
new placement left no tile of the register area with more than 1.5 times the
mean register count in one place where T20 had one. Each of the 35 is
complete and the farthest register lies 231.8 um from one, within 250 um
(``make spare-check``).

The top's flat ``scan_en`` miss in ``capture`` stays on the released
partition's chain of drive-2 buffers to its falling-edge SRAM input
registers; the partitions are held byte for byte, so the misses stay listed
in ``signoff/pending`` with their new figures.

The project's checks passed on all three new tops: route, floorplan,
TopMetal2 spacing on the database and the GDS, equivalence of every level's
routed netlist with its RTL, scan shift through every chain (after the figure
tables were renewed with the new chain lengths), the four-state reset check,
spares, banned cells, feed points, hand-off views and figure tables
(``make handoff``), and revision 3's macro clocks.

Sign-off
--------

Each level was signed off with ``--record`` in the working tree, one at a
time, each partition before its top, with the bench test above
(2026-12-27): P22E from 14:01 to 14:23 UTC and T26E from 14:23 to 15:44 UTC
(tree of commit 34997b8, partly beside a CI trial), P22 from 15:44 to 15:54
UTC and T26 from 15:54 to 17:06 UTC (tree of db09290, beside a CI trial)::

  SIGNOFF OPEN sct_partition_eco (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN sct_top_eco (not signed off): 30 passed; open: mutants, levels; not applicable: faults, record
  SIGNOFF OPEN sct_partition (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL sct_top (not signed off): 28 passed; failed: slack; open: mutants, levels; not applicable: frozen, faults, record

Each partition is open on its listed ``scan_en`` miss in mode ``capture``
alone, as released::

  OPEN  slack        50 of 51 items passed, 237 s
        fail setup/capture/slow_1p08V_125C: -1.9025 ns (at least 0), scan_en to u_tapstore.wdata_fall[0]$_DFF_N_/SCE; 75 of 14074 endpoints miss

T26E is open on its listed mutant score and on its levels check, which reads
P22E's open report::

  OPEN  mutants      1 of 2 items passed, 1380 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  coverage     3 of 3 items passed, 441 s
  PASS  ir           2 of 2 items passed, 1472 s
  PASS  lvs          12 of 12 items passed, 1607 s
  PASS  drc          3 of 3 items passed, 4832 s
  OPEN  levels       0 of 1 items passed, 0 s

T26 failed on a ``scan_en`` miss of its own in mode ``capture``::

  FAIL  slack        59 of 60 items passed, 310 s
        fail setup/capture/slow_1p08V_125C: -0.33208 ns (at least 0), scan_en to u_dir_track.u_dirvec.wdata_fall[45]$_DFF_N_/SCE; 8 of 38514 endpoints miss, by 2.417 ns in all

The path runs from ``scan_en`` through a chain of about thirty drive-1 load
buffers to the falling-edge input registers of the direction memory, which
take it half a tester period after the edge. The frozen flow repairs no path
under the capture constraints, since it was written before mode ``capture``
existed; T20 met it by its placement, and in T26E the kit update's swap of
every drive-1 buffer for a drive-2 one closes it. The miss is listed in
``signoff/pending``. Mending it takes the capture repair of revision 3's tree
stage in the frozen top's flow, a new T26 and a new kit update on it, and both
tops signed off again; that has not been done.
The slack group alone (``--only slack``, 17:06 to 17:09 UTC) then read the
item as open against the listed row, with the same figure.

.. list-table::
   :header-rows: 1

   * - figure
     - P22
     - T26
     - P22E
     - T26E
     - T20E (release 1.2)
   * - setup, hold (ns)
     - 0.074, 0.090; capture -2.908 (listed)
     - 0.094, 0.060; capture -0.332 (listed)
     - 0.057, 0.073; capture -1.902 (listed)
     - 0.232, 0.091
     - 0.326, not read here
   * - static IR drop
     - 0.099%
     - 0.197%
     - 0.101%
     - 0.212%
     - 0.197%
   * - power on the workload
     - 22.90 mW
     - 132.09 mW
     - 23.28 mW
     - 134.67 mW
     - 133.83 mW
   * - lines, branches
     - 100%, 100%
     - 99.2%, 98.9%
     - 100%, 100%
     - 99.2%, 98.9%
     - not read here
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 25 of 30, 17 of 20
     - 29 of 30, 18 of 20
     - 25 of 30, 17 of 20
     - 25 of 30
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

The tops' five surviving mutants are those listed for revision 1
(``doc/verification.rst``, Sign-off results). The strict antenna deck
(``make antenna-strict``) found no item in 31 rules on the GDS of T26 and
of T26E.

Revision 3's two levels followed: P25 from 17:06 to 17:17 UTC and T27 from
17:17 to 18:17 UTC (tree of 8855f68)::

  SIGNOFF OPEN sct_partition_rev3 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN sct_top_rev3 (not signed off): 30 passed; open: levels; not applicable: frozen, faults, record

P25's layout is unchanged, and its verdict and figures are those of its
earlier sign-offs (run record "Sign-off of revision 3"). T27 is open on its
levels check alone, which reads P25's open report.

.. list-table::
   :header-rows: 1

   * - figure
     - T25
     - T27
   * - setup, hold (ns)
     - 0.076, 0.084
     - 0.128, 0.087
   * - capture setup (ns)
     - 2.388
     - 2.393
   * - static IR drop
     - 0.064%
     - 0.067%
   * - power on the workload
     - 38.56 mW
     - 38.58 mW
   * - lines, branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - DRC, LVS
     - 0, pass
     - 0, pass

The strict antenna deck (``make antenna-sct_top_rev3``) found no item in 31
rules on T27's GDS. ``make signoff-figures`` then held the integration notes'
IR-drop and power figures of all six levels to these reports.

