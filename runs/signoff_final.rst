Sign-off of P21, T19 and their kit update from a clean checkout
===============================================================

``make signoff THREADS=8`` ran in a clean clone of commit df5134e with an
empty build folder, on 2026-12-24 from 22:13 UTC. Commit e008794, which adds
only the ECO top's row to ``signoff/pending``, was pulled into the clone
before the first sign-off started. The target built both frozen levels (P21,
T19) and their kit update (P21E, T19E), the joint-detector views of both, and
then ran the four sign-offs one at a time with ``--record`` beside the
project's own checks on both databases. Every layout of the run is byte for
byte the one that the working tree built from the same commit, which the run
records and pictures in ``runs/`` come from.

Frozen levels
-------------

The partition ends SIGNOFF PASS with 29 checks passed (``levels``,
``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable), and the
top SIGNOFF OPEN with 30 checks passed and only the mutant score open, listed
in ``signoff/pending``. The top's DRC deck took 5,311 s of the run.

::

   figures: ... power_mw=22.098 period_ns=7.8125 setup_slack_ns=0.094309 hold_slack_ns=0.08973 timed_endpoints=19634
   SIGNOFF PASS sct_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1040 s
   PASS  drc          3 of 3 items passed, 5311 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=128.36 period_ns=7.8125 setup_slack_ns=0.078565 hold_slack_ns=0.090168 timed_endpoints=53603
   SIGNOFF OPEN sct_top (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sct_partition (P21)
     - sct_top (T19)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (mutants)
   * - setup, hold slack, all modes and corners (ns)
     - 0.094, 0.090
     - 0.079, 0.090
   * - static IR drop
     - 0.049%
     - 0.033%
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 98.3%, 99.1%
     - 99.1%, 98.7%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 25 of 30 (open), 17 of 20
   * - placed cells
     - 23,207
     - 70,231 (124,775 with the partitions' logic)
   * - power (workload)
     - 22.1 mW
     - 128.4 mW

The top's timing takes the partitions by their timing views. Flat timing
across the hierarchy is the project's own check (``make flat-timing``), which
passed in the same run: setup 0.050 ns and hold 0.270 ns at the slow corner,
hold 0.078 ns at the fast one, ``core_clk`` insertion 2.747 to 3.337 ns with
0.591 ns of skew (slow) and 1.146 to 1.453 ns with 0.308 ns (fast), and
shift setup 2.788 ns. The other project checks passed too: the route checks,
the floorplan check, the TopMetal2 spacing on the database and on the GDS,
scan shift through all 12 and 16 chains, the four-state reset simulation of
the RTL and the synthesized netlists, and equivalence of both routed
netlists with the RTL.

The partition's own bench (``tb/sct_partition_tb.sv``) was added as an extra
bench after this run. Its function checks ran alone on the same layout and
RTL (``signoff run signoff/sct_partition.toml --only bench,coverage,mutants
-j 3``): bench, coverage (100% of lines and branches) and mutants (29 of 30,
18 of 20) pass. The partition's whole sign-off was not run again with it.

Kit update
----------

The ECO partition ends SIGNOFF PASS with 30 checks passed, ``frozen``
among them (logic, ports, pins, pin order and outline unchanged against P21),
with the scaled extraction rules at every corner.

::

   PASS  frozen       5 of 5 items passed, 126 s
   PASS  drc          3 of 3 items passed, 800 s
   figures: ... power_mw=22.505 period_ns=7.8125 setup_slack_ns=0.04411 hold_slack_ns=0.10206 timed_endpoints=19634
   SIGNOFF PASS sct_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sct_partition_eco (P21E)
   * - setup, hold slack (ns)
     - 0.044, 0.102
   * - static IR drop
     - 0.049%
   * - DRC, LVS
     - 0, pass
   * - cells added, removed, resized, moved
     - 168, 0, 4,976, 2,986
   * - nets rerouted
     - 7,413
   * - placed cells
     - 23,377

The project's checks on both ECO databases passed in the same run: no
banned instance left at either level, the floorplan check, TopMetal2
spacing on the top's GDS, scan shift through every chain, the four-state
reset simulation of both final netlists, equivalence of both with the RTL,
and flat timing (setup 0.045 ns, hold 0.083 ns, ``core_clk`` insertion 2.843
to 3.483 ns with 0.639 ns of skew at the slow corner, 1.178 to 1.514 ns with
0.336 ns at the fast one).
