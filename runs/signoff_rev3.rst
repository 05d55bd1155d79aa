Sign-off of revision 3 (P24, T23, T24, P25, T25)
================================================

Both revision-3 levels were signed off with ``--record`` in the working
tree, one at a time, on 2026-12-26: P24, the partition of 67a80f2 with the
flow of 64be0c9, from 10:18 to 10:33 UTC, and the top over it twice, T23 (RTL
of 4651538) from 10:33 to 11:50 UTC and T24 (RTL of eedb1da) from 12:16 to
13:42 UTC. These are not the release runs: release 1.3 needs one clean ``make
signoff``, which has not run.

Sign-off
--------

::

  SIGNOFF OPEN sct_partition_rev3 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL sct_top_rev3 (not signed off): 29 passed; failed: rtl; open: levels; not applicable: frozen, faults, record
  SIGNOFF FAIL sct_top_rev3 (not signed off): 30 passed; failed: levels; not applicable: frozen, faults, record

The partition ends open on ``mutants:all`` alone, 25 of 30 against 85%
(doc/verification.rst, Revision 3), listed in ``signoff/pending``. The top's
levels check reads the partition's report and takes it as open.

T23's rtl check could not read the RTL::

  error run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The link FIFO's three input stages, written from three gated clocks, left
their array a memory with three write clocks, which sign-off's reader keeps
as a memory cell. In eedb1da the stages share one gate and one process and
each still loads only with its valid, and T24's rtl check passed. T24's
levels check then failed::

  fail sct_partition: build/signoff/sct_partition_rev3/report.json says OPEN, but changed since: rev3/rtl/sct_link_fifo.sv

since the partition's design description lists the whole RTL, for its bench.
The partition's layout did not change, and its sign-off was run again after
T24, from 13:43 to 13:58 UTC, with the same verdict and figures (SIGNOFF
OPEN, 28 passed, only mutants open). The levels check of T24 alone
(``--only levels``, 14:00 UTC) then read it as open::

  OPEN  levels       0 of 1 items passed, 10 s

The whole top was not signed off again after that.

T24's report, as printed::

  PASS  slack        42 of 42 items passed
  PASS  power        5 of 5 items passed, 733 s
  PASS  mutants      2 of 2 items passed, 892 s
  PASS  rtl          7 of 7 items passed, 997 s
  PASS  ir           2 of 2 items passed, 1148 s
  PASS  lvs          12 of 12 items passed, 1333 s
  PASS  drc          3 of 3 items passed, 5122 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - P22E
     - P24
     - T20R2
     - T24
   * - placed cells
     - 24,082
     - 24,358
     - 71,343
     - 74,184
   * - setup, hold slack (ns)
     - 0.057, 0.073
     - 0.049, 0.094
     - 0.171, 0.068
     - 0.131, 0.085
   * - power on the workload (mW)
     - 23.28
     - 7.76
     - 133.83
     - 38.80
   * - clock, sequential, combinational, macro (mW)
     - 7.37, 13.02, 1.05, 1.83
     - 1.57, 3.34, 1.03, 1.82
     - 14.59, 24.74, 1.10, 93.40
     - 3.40, 2.76, 1.31, 31.33
   * - workload energy (nJ)
     - 48,484
     - 16,162
     - 278,756
     - 80,823
   * - static IR drop
     - 0.101%
     - 0.0265%
     - 0.197%
     - 0.068%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - flat core clock skew, slow and fast (ns)
     -
     -
     - 0.622, 0.311
     - 0.617, 0.245

The P22E and T20R2 figures are from the release 1.2 run. T24's flat figures
come from ``make rev3-checks`` on the same layouts (flat func setup 0.051 ns,
hold 0.089 ns, shift setup 3.498 ns), and the strict antenna deck found no
item on T23's GDS. Each DRC report notes "density was not checked", as for
the released levels.

After the mends (P25, T25)
--------------------------

Both levels were laid out again from the RTL of 4a49c3b, which carries the
mends made after release 1.2 (the abandoned slot, the copy order, the reset
crossings of the bridge) and ``scan_en`` repaired for mode ``capture``, and
signed off with ``--record`` on 2026-12-27, one at a time: P25 from 02:59 to
03:16 UTC and T25 over it from 03:16 to 04:52 UTC. Neither is a release
run.

::

  SIGNOFF OPEN sct_partition_rev3 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN sct_top_rev3 (not signed off): 30 passed; open: levels; not applicable: frozen, faults, record

The partition is open on its listed mutant score alone, with P24's draw and
survivors, and the top's levels check reads that as open::

  fail sct_partition: build/signoff/sct_partition_rev3/report.json says OPEN [open: listed at the block's level]

A first run of the partition without ``--record`` (02:38 to 02:58 UTC)
failed only its record check, on the figures that mode ``capture`` adds::

  fail exceptions: 5, recorded as 4 (within 0.02)
  fail timed_endpoints: 33871, recorded as 19694 (within 394)

A layout of the top before 4a49c3b failed the scan-shift check on chain 12,
which gave no output: the bridge's new fabric synchroniser is a scan flop,
and its shifted value cleared the handshake flops of that chain. In test
mode the pin's reset now stands alone there, and the chain shifts through its
5,059 flops.

.. list-table::
   :header-rows: 1

   * - figure
     - P24
     - P25
     - T24
     - T25
   * - placed cells
     - 24,358
     - 24,061
     - 74,184
     - 74,284
   * - setup, hold slack (ns)
     - 0.049, 0.094
     - 0.083, 0.101
     - 0.131, 0.085
     - 0.076, 0.084
   * - ``capture`` setup slack, slow corner (ns)
     -
     - 1.363
     -
     - 2.388
   * - power on the workload (mW)
     - 7.76
     - 7.74
     - 38.80
     - 38.56
   * - clock, sequential, combinational, macro (mW)
     - 1.57, 3.34, 1.03, 1.82
     - 1.56, 3.35, 1.02, 1.81
     - 3.40, 2.76, 1.31, 31.33
     - 3.34, 2.77, 1.18, 31.27
   * - workload energy (nJ)
     - 16,162
     - 16,130
     - 80,823
     - 80,324
   * - static IR drop
     - 0.0265%
     - 0.0335%
     - 0.068%
     - 0.064%
   * - coverage, lines and branches
     - 100%, 98.3%
     - 100%, 98.3%
     - 99.2%, 98.2%
     - 99.2%, 98.2%
   * - mutants, all and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - flat core clock skew, slow and fast (ns)
     -
     -
     - 0.617, 0.245
     - 0.614, 0.284

T25's flat figures come from ``make rev3-flat-timing`` on the same layouts
(func setup 0.045 ns and hold 0.089 ns, shift setup 3.379 ns, ``capture``
setup 2.408 ns at the slow corner and ``scan_en`` hold 0.356 ns at the fast,
every one of the 31,258 checks that ``scan_en`` reaches timed). DRC found no
violation at either level (T25's deck ran 5,734 s), and LVS passed. The
strict antenna deck (``make antenna-sct_top_rev3``, 04:57 to 05:54 UTC)
found no item on T25's GDS in 31 rules.

Again after the test of a waiting midamble window
-------------------------------------------------

The bench gained ``abandon_pending``, a leave while a slot's midamble window
waits for its run, chained into its ``ahb`` and ``reset_link`` runs, and the
top's hand-off figure table gained the port budgets of mode ``capture``. Both
are inputs of sign-off (the bench at both levels), so P25 and T25 were
signed off again with ``--record`` on the tree of commit 5562880, their
layouts unchanged, one at a time on 2026-12-27: P25 from 08:25 to 08:42 UTC
and T25 from 08:42 to 10:19 UTC. Neither is a release run.

::

  SIGNOFF OPEN sct_partition_rev3 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN sct_top_rev3 (not signed off): 30 passed; open: levels; not applicable: frozen, faults, record

Every figure of the table above stands: power 7.74 and 38.56 mW, static IR
drop 0.0335% and 0.064%, setup and hold slack 0.083 and 0.101 ns (P25) and
0.076 and 0.084 ns (T25), ``capture`` setup 1.363 and 2.388 ns, mutants 25
and 27 of 30. The top's bench passed its 12 runs (17 items) and its branch
coverage rose to 98.4% (671 of 682): the new test holds ``tap_ready`` low
in the direction words, so the direction tracker waits in ``SEND`` with
``dir_ready`` low, the ``else`` of ``if (dir_ready)``. DRC again found no violation (T25's deck ran 5,799 s), and
LVS passed. The hand-off views were written again with mode ``capture``
(``make handoff``), and each capture file read back within 0.1 ps of the
level's own constraints, for example the top at the slow corner::

  sct_top_rev3 capture slow: setup 2.8585 / 2.8586 ns, hold 0.2562 / 0.2562 ns (own / hand-off); largest port difference 0.0 ps setup (dec_data[62]), 0.0 ps hold (ahb_hwdata[9])
