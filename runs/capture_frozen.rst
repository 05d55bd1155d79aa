``scan_en`` in mode capture at the frozen top (T28, T29, T29E)
==============================================================

The frozen top T26 failed sign-off on a ``scan_en`` miss of its own in mode
``capture``, 0.332 ns at the direction memory's falling-edge input registers
behind a chain of drive-1 load buffers (run record "Mends in the frozen and
kit-update tops"). The frozen flow repaired no path under the capture
constraints. These runs, on 2026-12-27, give the frozen top the repair of
revision 3's tree stage and take the kit update on the result by the
project's ECO, as before. The partition's RTL, flow and layouts are
unchanged: P22 and P22E rebuild byte for byte as released
(``make released-layouts``).

T28: the repair alone
---------------------

The frozen top's tree stage ran ``flow/capture_setup_rev3.tcl`` under the
capture constraints with 1.0 ns of margin, after the shift-mode hold repair,
over the partition's views as they were then, written from the functional
constraints with ``scan_en`` held at 0. The repair found 12 endpoints within
the margin, all at the top's own falling-edge SRAM input registers, and left
none. T28 routed with setup 0.152 ns and hold 0.089 ns (flow's last report),
73,749 cells.

Flat timing (``make flat-timing``) still missed mode ``capture`` at the slow
corner, by 0.608 ns, at ``u_part1/u_tapstore.wdata_fall[0]``. The path takes
3.1 ns from the ``scan_en`` pin to the partition's pin, through drive-1 cells
that the repair had no reason to size, and 6.3 ns inside the released
partition. The partition's views held no check of ``scan_en``, since they
were written with it held at 0, so the top's repair could not see the
partition's share. The kit update on T28 met it flat by 0.797 ns.

T28's sign-off was started and stopped once T29 was built, so it has no
report. Before it was stopped its slack group had passed every item but the
pending row of T26's miss, which it asked to remove.

T29: partition views with the ``scan_en`` checks
------------------------------------------------

The partition's views, frozen and after the kit update, are now written from
the partition's constraints with ``scan_en`` free (``constraints/
sct_partition.views.sdc``), as revision 3's are. They carry a setup check of
``scan_en`` against each edge of ``core_clk`` at the partition's pin, 5.35 ns
before the falling edge at the slow corner. The layouts from which they are
written are unchanged.

The top's stamps for placement, tree and route did not list the partition's
views, so a change of the views alone stopped at the unchanged floorplan.
They list them now, at the frozen top and at revision 3's; revision 3's top
rebuilt to the same DEF with the new stamps.

With the new views the top's capture repair started from -3.376 ns at
``u_part1/scan_en`` (21 endpoints within the margin) and ended at 1.648 ns
above the margin. T29 routed with setup 0.053 ns and hold 0.078 ns, 72,016
cells, and the router's last count of violations was 0.

The kit-update ECO on T29::

  kit_eco: frozen layout on the scaled wires, slow setup -0.370 tns -1.081 hold 0.195 tns 0.000, fast setup 2.444 tns 0.000 hold 0.077 tns 0.000, 0 slew, 0 capacitance, 0 fanout over a limit
  kit_eco: banned instances before 12933
  kit_eco: cells added 1972, removed 0, resized 13196, moved 8013
  kit_eco: banned instances after 0
  kit_eco: routed ECO on the scaled wires, slow setup 0.055 tns 0.000 hold 0.271 tns 0.000, fast setup 2.642 tns 0.000 hold 0.099 tns 0.000, 0 slew, 0 capacitance, 0 fanout over a limit

``make top-gds eco`` in the working tree rebuilt T29 and T29E to the same
DEFs as a first build in a separate tree, both at eight threads.

Flat timing, slow corner unless named (``make flat-timing``, ``make
eco-checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - T26
     - T28
     - T29
     - T26E
     - T28E
     - T29E
   * - setup, func
     - 0.068 ns
     - 0.068 ns
     - 0.053 ns
     - 0.028 ns
     - 0.028 ns
     - 0.028 ns
   * - hold, fast corner
     - 0.063 ns
     - 0.089 ns
     - 0.078 ns
     - 0.096 ns
     - 0.104 ns
     - 0.099 ns
   * - setup, shift
     - 4.650 ns
     - 4.703 ns
     - 4.604 ns
     - 4.784 ns
     - 4.642 ns
     - 4.668 ns
   * - ``scan_en`` setup in ``capture``
     - -3.230 ns
     - -0.608 ns
     - 0.869 ns
     - -1.490 ns
     - 0.797 ns
     - 1.961 ns
   * - ``scan_en`` hold in ``capture``, fast corner
     - not read
     - 0.286 ns
     - 0.344 ns
     - not read
     - 0.273 ns
     - 0.327 ns
   * - core clock insertion, skew
     - 2.637 to 3.200, 0.562 ns
     - 2.547 to 3.115, 0.568 ns
     - 2.654 to 3.258, 0.604 ns
     - 2.738 to 3.357, 0.619 ns
     - 2.654 to 3.273, 0.619 ns
     - 2.757 to 3.381, 0.623 ns
   * - placed cells
     - 73,046
     - 73,749
     - 72,016
     - 75,807
     - 75,938
     - 73,988

Both new tops meet mode ``capture`` across the hierarchy, so the flat misses
of the frozen and kit-update tops are no longer listed. The released
partitions still miss the budget that their own constraints give ``scan_en``,
16 ns from the clock edge at their pin, by 2.908 ns (P22) and 1.903 ns
(P22E); the tops deliver it earlier than that budget, which is what the flat
figures show. Those partition rows stay listed in ``signoff/pending``.

The project's checks passed on T29 and T29E: route, floorplan, TopMetal2
spacing on the database and the GDS, scan shift, the four-state reset check,
equivalence of every routed netlist with its RTL, flat timing, spares (35
clusters, the farthest register 229.6 um from one, and every spare in place
after the kit update), banned cells (0 at both levels), the feed points of
both tops, and the partition's two layouts against release 1.2's digests.

Sign-off
--------

Each top was signed off with ``--record`` in the working tree, one at a
time, over the partition's sign-offs of earlier that day (run record "Mends
in the frozen and kit-update tops"), whose layouts, bench, RTL and design
files have not changed since. T29 ran from 19:45 to 21:00 UTC (tree of
12dd32d with the rows of its capture misses taken out of
``signoff/pending``)::

  PASS  slack        60 of 60 items passed, 204 s
  OPEN  mutants      1 of 2 items passed, 821 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  ir           2 of 2 items passed, 844 s
  PASS  lvs          12 of 12 items passed, 932 s
  PASS  drc          3 of 3 items passed, 4211 s
  OPEN  levels       0 of 1 items passed, 0 s
        fail sct_partition: build/signoff/sct_partition/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN sct_top (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, faults, record

The slack group now times ``scan_en`` into each partition by the partition's
views, so its capture figure, 0.869 ns at the slow corner, is the flat one.
That run started before the figure tables in ``views/`` were renewed for
T29, so its ``rebuilt`` group compared T26's table with itself and passed;
``signoff run --only rebuilt`` passed on the renewed tables at 22:47 UTC. A
second run, started at 22:27 UTC and stopped at once, emptied the level's
sign-off folder. After ``make handoff``, T29 was signed off again with
``--record`` from 03:36 to 05:00 UTC on 2026-12-28 (tree of c929730, the same
layout and views): ``rebuilt`` passed on the renewed tables, the verdict was
the same (SIGNOFF OPEN, 29 passed; open on mutants and levels), the 16
figures in ``runs/signoff.csv`` came out unchanged, and DRC took 5080 s.
``make signoff-figures`` then held the notes' figures of all six
configurations equal to their reports.

The first sign-off of T29E (21:01 to 22:27 UTC) read partition views after
the kit update that had not been remade with ``scan_en``'s checks, since
their rule went by file dates: it ended SIGNOFF OPEN on the mutant score and
levels, 30 passed, with capture setup 6.077 ns, which timed the top's share
alone. With the views remade (the ECO then gave the same DEF), T29E was
signed off again from 22:47 UTC to 00:24 UTC on 2026-12-28 (tree of 35271c2)::

  PASS  slack        60 of 60 items passed, 310 s
  OPEN  mutants      1 of 2 items passed, 1300 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  ir           2 of 2 items passed, 1445 s
  PASS  lvs          12 of 12 items passed, 1533 s
  PASS  drc          3 of 3 items passed, 5826 s
  OPEN  levels       0 of 1 items passed, 0 s
        fail sct_partition: build/signoff/sct_partition_eco/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN sct_top_eco (not signed off): 30 passed; open: mutants, levels; not applicable: faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T26 (earlier)
     - T29
     - T26E (earlier)
     - T29E
   * - setup, hold (ns)
     - 0.094, 0.060
     - 0.078, 0.079
     - 0.232, 0.091
     - 0.130, 0.096
   * - capture setup (ns)
     - -0.332 (the top alone)
     - 0.869
     - not read
     - 1.950
   * - static IR drop
     - 0.197%
     - 0.199%
     - 0.212%
     - 0.212%
   * - power on the workload
     - 132.09 mW
     - 132.19 mW
     - 134.67 mW
     - 134.44 mW
   * - lines, branches
     - 99.2%, 98.9%
     - 99.2%, 98.9%
     - 99.2%, 98.9%
     - 99.2%, 98.9%
   * - mutants, all and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

The strict antenna deck (``make antenna-strict``) found no item in 31 rules
on the GDS of T29 and of T29E.

Trials of CI from a clean clone with an empty ``HOME`` passed all 25 steps:
afd88e8 in 63 minutes (21:01 to 22:05 UTC, beside T29E's first sign-off and
the antenna deck) and 35271c2 in 62 minutes (22:48 to 23:50 UTC, beside
T29E's second sign-off).
